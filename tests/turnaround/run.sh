#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   F2 turnaround and lane interval of the top
# ------------------------------------------------------------------

set -uo pipefail

# Turnaround counts from ret_valid of the last input to the sixth dispatch
# beat at the cluster port. The 14 cycles from the lane include one cycle
# before ret_valid and two after the sixth beat, so 11 remain.
TURNAROUND_LIMIT=11
LANE_INTERVAL=68

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tests/turnaround}
THREADS=${THREADS:-4}
CASE=${CASE:-keygen_a}
NETLIST=${NETLIST:-}
FOUR_STATE_SIM=${FOUR_STATE_SIM:-}

cannot_run() {
  echo "$1"
  echo "FAIL"
  exit 2
}

cd "$ROOT" || cannot_run "no repository root"
command -v python3 > /dev/null || cannot_run "python3 not found"

KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
MODELS=(
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# The RTL runs in Verilator, in the order of the design file. A netlist
# runs with the kit's cell models in the four-state simulator, because
# Verilator does not take those models on this kit, and the cluster's own
# netlist fills the top's black box.
if [ -z "$NETLIST" ]; then
  command -v verilator > /dev/null || cannot_run "verilator not found"
  mapfile -t DESIGN < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    designs/hbs_top.json) || cannot_run "designs/hbs_top.json cannot be read"
  SOURCE="RTL"
else
  [ -n "$FOUR_STATE_SIM" ] || cannot_run "FOUR_STATE_SIM is not set"
  command -v "${FOUR_STATE_SIM%% *}" > /dev/null || cannot_run "simulator hook $FOUR_STATE_SIM not found"
  CLUSTER_NETLIST=${CLUSTER_NETLIST:-build/hbs_cluster/$(basename "$NETLIST")}
  DESIGN=("rtl/hbs_pkg.sv" "$CLUSTER_NETLIST" "$NETLIST")
  SOURCE="netlist $NETLIST"
fi

for file in "${MODELS[@]}" "${DESIGN[@]}" tests/turnaround/hbs_turnaround_tb.sv \
            "tests/cases/$CASE.desc" "tests/cases/$CASE.end"; do
  [ -f "$file" ] || cannot_run "missing file $file"
done

# ------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------

mkdir -p "$BUILD_DIR" || cannot_run "cannot make $BUILD_DIR"
echo "turnaround of $CASE on $SOURCE"

if [ -z "$NETLIST" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
    -DFUNCTIONAL --top-module hbs_turnaround_tb --Mdir "$BUILD_DIR/obj" -o turnaround \
    --x-initial unique --x-assign unique -j "$THREADS" \
    "${MODELS[@]}" "${DESIGN[@]}" tests/turnaround/hbs_turnaround_tb.sv \
    > "$BUILD_DIR/build.log" 2>&1 || cannot_run "build failed, see $BUILD_DIR/build.log"
  "$BUILD_DIR/obj/turnaround" "+case=$CASE" +verilator+rand+reset+2 > "$BUILD_DIR/run.log" 2>&1
  status=$?
else
  {
    echo "+define+FUNCTIONAL"
    printf '%s\n' "${MODELS[@]}"
    printf '%s\n' "${DESIGN[@]/#/$ROOT/}"
    echo "$ROOT/tests/turnaround/hbs_turnaround_tb.sv"
  } > "$BUILD_DIR/files.f"
  $FOUR_STATE_SIM "$BUILD_DIR/files.f" hbs_turnaround_tb "+case=$CASE" > "$BUILD_DIR/run.log" 2>&1
  status=$?
fi

# An assertion of the design stops the run, which then fails
if [ "$status" -ne 0 ]; then
  grep -m 5 -i 'error' "$BUILD_DIR/run.log"
  echo "simulation stopped with exit $status, see $BUILD_DIR/run.log"
  echo "FAIL"
  exit 1
fi

# ------------------------------------------------------------------
# Figures and limits
# ------------------------------------------------------------------

grep '^ERROR' "$BUILD_DIR/run.log"
grep '^FIGURE ' "$BUILD_DIR/run.log"

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' \
    "$BUILD_DIR/run.log"
}

verdict=PASS
need() {
  local value
  value=$(figure "$1") || cannot_run "figure $1 missing from $BUILD_DIR/run.log"
  echo "$value"
}

[ "$(need errors)" -eq 0 ] || verdict=FAIL

free_total=0
for category in f2_last mask_last f1_last; do
  free=$(need "turnaround_${category}_free")
  free_total=$((free_total + free))
  if [ "$free" -gt 0 ]; then
    worst=$(need "turnaround_${category}_free_max")
    if [ "$worst" -gt "$TURNAROUND_LIMIT" ]; then
      echo "turnaround ${category}: $worst cycles at the ports, limit $TURNAROUND_LIMIT"
      verdict=FAIL
    fi
  fi
done
if [ "$free_total" -eq 0 ]; then
  echo "no F2 job ran without contention"
  verdict=FAIL
fi

intervals=$(need lane_intervals)
if [ "$intervals" -eq 0 ]; then
  echo "no saturated lane interval"
  verdict=FAIL
elif [ "$(need lane_interval_other)" -ne 0 ]; then
  echo "lane interval between $(need lane_interval_min) and $(need lane_interval_max), not $LANE_INTERVAL"
  verdict=FAIL
fi

echo "$verdict"
[ "$verdict" = PASS ]
