#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   four-state reset simulation of the top
# ------------------------------------------------------------------

set -uo pipefail

# FOUR_STATE_SIM is the simulator hook of the tool layer. It takes a file
# list, the top module and plusargs, and runs the bench in four states.
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tests/reset_x}
FOUR_STATE_SIM=${FOUR_STATE_SIM:-}
TOP_DESIGN=${TOP_DESIGN:-designs/hbs_top.json}
TESTS=(core_first host_first together)

cannot_run() {
  echo "$1"
  echo "FAIL"
  exit 2
}

cd "$ROOT" || cannot_run "no repository root"
[ -n "$FOUR_STATE_SIM" ] || cannot_run "FOUR_STATE_SIM is not set"
command -v "${FOUR_STATE_SIM%% *}" > /dev/null || cannot_run "simulator hook $FOUR_STATE_SIM not found"
command -v python3 > /dev/null || cannot_run "python3 not found"

KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
MODELS=(
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

# ------------------------------------------------------------------
# File list
# ------------------------------------------------------------------

mapfile -t DESIGN < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$TOP_DESIGN") || cannot_run "$TOP_DESIGN cannot be read"
[ ${#DESIGN[@]} -gt 0 ] || cannot_run "$TOP_DESIGN cannot be read"

for file in "${MODELS[@]}" "${DESIGN[@]}" tests/reset_x/hbs_reset_x_tb.sv; do
  [ -f "$file" ] || cannot_run "missing file $file"
done

mkdir -p "$BUILD_DIR" || cannot_run "cannot make $BUILD_DIR"
{
  echo "+define+FUNCTIONAL"
  printf '%s\n' "${MODELS[@]}"
  printf '%s\n' "${DESIGN[@]/#/$ROOT/}"
  echo "$ROOT/tests/reset_x/hbs_reset_x_tb.sv"
} > "$BUILD_DIR/files.f"

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

verdict=PASS
for test in "${TESTS[@]}"; do
  log=$BUILD_DIR/$test.log
  $FOUR_STATE_SIM "$BUILD_DIR/files.f" hbs_reset_x_tb "+test=$test" > "$log" 2>&1
  status=$?
  errors=$(grep -c '^RESET_X ERROR' "$log")
  grep '^RESET_X' "$log" | grep -v '^RESET_X ERROR' | sed 's/^RESET_X /  /'
  grep -m 5 '^RESET_X ERROR' "$log"
  echo "FIGURE reset_x_${test}_errors $errors"
  if ! grep -q "^RESET_X PASS $test\$" "$log"; then
    grep -q "^RESET_X FAIL $test" "$log" || cannot_run "run $test gave no verdict (exit $status), see $log"
    verdict=FAIL
  elif [ "$status" -ne 0 ]; then
    echo "run $test exited $status, see $log"
    verdict=FAIL
  fi
done

echo "$verdict"
[ "$verdict" = PASS ]
