#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   spare islands of the final layouts
# ------------------------------------------------------------------

set -uo pipefail

# With no arguments both levels' final layouts are checked. A level and
# a DEF check that layout alone, and a fix's record after them names the
# spares that the fix used.
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELL_LEF=${CELL_LEF:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef}

cannot_run() {
  echo "$1"
  echo "FAIL"
  exit 2
}

cd "$ROOT" || cannot_run "no repository root"
command -v python3 > /dev/null || cannot_run "python3 not found"
command -v tclsh > /dev/null || cannot_run "tclsh not found"
[ -f "$CELL_LEF" ] || cannot_run "no cell LEF at $CELL_LEF"

if [ $# -eq 2 ] || [ $# -eq 3 ]; then
  runs=("$*")
elif [ $# -eq 0 ]; then
  runs=("hbs_cluster build/hbs_cluster/11_final.def" "hbs_top build/hbs_top/11_final.def")
else
  cannot_run "usage: tests/spares/run.sh [LEVEL DEF [RECORD]]"
fi

status=0
for run in "${runs[@]}"; do
  read -r level layout record <<< "$run"
  used=()
  if [ -n "$record" ]; then
    echo "spares of $level in $layout, used as in $record"
    [ -f "$record" ] || cannot_run "missing file $record"
    used=(--used "$record")
  else
    echo "spares of $level in $layout"
  fi
  [ -f "$layout" ] || cannot_run "missing file $layout"
  python3 tests/spares/spares.py --level "$level" --def "$layout" --lef "$CELL_LEF" "${used[@]}"
  result=$?
  [ $result -gt $status ] && status=$result
done
exit $status
