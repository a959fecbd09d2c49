#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   drawing grid of the top's GDS outside the kit's SRAMs
# ------------------------------------------------------------------

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_ROOT=${BUILD_ROOT:-build}
TOP_BUILD=${TOP_BUILD:-$BUILD_ROOT/hbs_top}
TOP_GDS=${TOP_GDS:-$TOP_BUILD/hbs_top.gds}
KLAYOUT_PYTHON=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}

# CPUS pins the run to those processors, as in the Makefile
PINNED=()
[ -n "${CPUS:-}" ] && PINNED=(taskset -c "$CPUS")

cd "$ROOT" || { echo "no repository root"; echo FAIL; exit 2; }
[ -f "$TOP_GDS" ] || { echo "missing file $TOP_GDS"; echo FAIL; exit 2; }
"$KLAYOUT_PYTHON" -c "import klayout.db" 2> /dev/null \
  || { echo "no klayout module in $KLAYOUT_PYTHON"; echo FAIL; exit 2; }

echo "drawing grid of $TOP_GDS"
"${PINNED[@]}" "$KLAYOUT_PYTHON" tests/decks/offgrid.py "$TOP_GDS" hbs_top
case $? in
  0) echo PASS ;;
  1) echo FAIL; exit 1 ;;
  *) echo FAIL; exit 2 ;;
esac
