#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   mask layers that differ between two GDS files of the top
# ------------------------------------------------------------------
#
# usage: run.sh [BASE_GDS [NEW_GDS [REPORT]]]
#
# Exits with 0 when only Metal1 to TopMetal1 and their vias differ, with 1
# when another layer differs and with 2 when the check cannot run.

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_ROOT=${BUILD_ROOT:-build}
BASE_GDS=${1:-${BASE_GDS:-$BUILD_ROOT/hbs_top/hbs_top.gds}}
NEW_GDS=${2:-${NEW_GDS:-$BUILD_ROOT/hbs_top_eco/hbs_top.gds}}
REPORT=${3:-${REPORT:-$BUILD_ROOT/tests/masks/hbs_top.txt}}
KIT_TECH=${KIT_TECH:-/opt/orfs/flow/platforms/ihp-sg13g2/sg13g2.lyt}
KLAYOUT_PYTHON=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}

# CPUS pins the run to those processors, as in the Makefile
PINNED=()
[ -n "${CPUS:-}" ] && PINNED=(taskset -c "$CPUS")

cd "$ROOT" || { echo "no repository root"; echo FAIL; exit 2; }
"$KLAYOUT_PYTHON" -c "import klayout.db" 2> /dev/null \
  || { echo "cannot run: no klayout module in $KLAYOUT_PYTHON"; echo FAIL; exit 2; }

"${PINNED[@]}" "$KLAYOUT_PYTHON" tests/masks/compare_masks.py "$BASE_GDS" "$NEW_GDS" \
  --tech "$KIT_TECH" --report "$REPORT"
status=$?
# Anything but a plain pass or fail, a crash included, is a check that did not run
case $status in
  0|1|2) exit $status ;;
  *) echo "cannot run: compare_masks.py ended with status $status"; echo FAIL; exit 2 ;;
esac
