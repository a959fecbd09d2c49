#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   F2 turnaround and lane interval of the top
# ------------------------------------------------------------------

set -uo pipefail

# Turnaround counts from ret_valid of the last input to the sixth dispatch
# beat at the cluster port. The 14 cycles from the lane include one cycle
# before ret_valid and two after the sixth beat, so 11 remain. The same
# limit holds whichever input arrives last.
TURNAROUND_LIMIT=${TURNAROUND_LIMIT:-11}
LANE_INTERVAL=68

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tests/turnaround}
THREADS=${THREADS:-4}
CASES=${CASES:-keygen_a verify_a tb_turnaround_sign tb_turnaround_pair}
NETLIST=${NETLIST:-}
BUILD_ROOT=${BUILD_ROOT:-build}
TOP_DESIGN=${TOP_DESIGN:-designs/hbs_top.json}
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
mapfile -t RTL < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$TOP_DESIGN") || cannot_run "$TOP_DESIGN cannot be read"
[ ${#RTL[@]} -gt 0 ] || cannot_run "$TOP_DESIGN cannot be read"
if [ -z "$NETLIST" ]; then
  command -v verilator > /dev/null || cannot_run "verilator not found"
  DESIGN=("${RTL[@]}")
  SOURCE="RTL"
else
  [ -n "$FOUR_STATE_SIM" ] || cannot_run "FOUR_STATE_SIM is not set"
  command -v "${FOUR_STATE_SIM%% *}" > /dev/null || cannot_run "simulator hook $FOUR_STATE_SIM not found"
  [ "$(basename "${RTL[0]}")" = hbs_pkg.sv ] || cannot_run "$TOP_DESIGN does not start with the package"
  CLUSTER_NETLIST=${CLUSTER_NETLIST:-$BUILD_ROOT/hbs_cluster/$(basename "$NETLIST")}
  DESIGN=("${RTL[0]}" "$CLUSTER_NETLIST" "$NETLIST")
  SOURCE="netlist $NETLIST"
fi

for file in "${MODELS[@]}" "${DESIGN[@]}" tests/turnaround/hbs_turnaround_tb.sv; do
  [ -f "$file" ] || cannot_run "missing file $file"
done
for name in $CASES; do
  for file in "tests/cases/$name.desc" "tests/cases/$name.end"; do
    [ -f "$file" ] || cannot_run "missing file $file"
  done
done

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

mkdir -p "$BUILD_DIR" || cannot_run "cannot make $BUILD_DIR"
echo "turnaround of $CASES on $SOURCE"

if [ -z "$NETLIST" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
    -DFUNCTIONAL --top-module hbs_turnaround_tb --Mdir "$BUILD_DIR/obj" -o turnaround \
    --x-initial unique --x-assign unique -j "$THREADS" \
    "${MODELS[@]}" "${DESIGN[@]}" tests/turnaround/hbs_turnaround_tb.sv \
    > "$BUILD_DIR/build.log" 2>&1 || cannot_run "build failed, see $BUILD_DIR/build.log"
else
  {
    echo "+define+FUNCTIONAL"
    printf '%s\n' "${MODELS[@]}"
    printf '%s\n' "${DESIGN[@]/#/$ROOT/}"
    echo "$ROOT/tests/turnaround/hbs_turnaround_tb.sv"
  } > "$BUILD_DIR/files.f"
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

verdict=PASS

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' \
    "$BUILD_DIR/run_$1.log"
}

# Every figure read below is looked for first, so that a run which ended
# early stops the script rather than reading as zero
FIGURES="errors run_cycles output_beats lane_intervals lane_interval_min lane_interval_max lane_interval_other"
for category in f2_last mask_last f1_last; do
  FIGURES="$FIGURES turnaround_${category}_jobs turnaround_${category}_free"
done

for name in $CASES; do
  log="$BUILD_DIR/run_$name.log"
  if [ -z "$NETLIST" ]; then
    "$BUILD_DIR/obj/turnaround" "+case=$name" +verilator+rand+reset+2 > "$log" 2>&1
  else
    $FOUR_STATE_SIM "$BUILD_DIR/files.f" hbs_turnaround_tb "+case=$name" > "$log" 2>&1
  fi
  status=$?

  # An assertion of the design stops the run, which then fails
  if [ "$status" -ne 0 ]; then
    grep -m 5 -i 'error' "$log"
    echo "case $name: simulation stopped with exit $status, see $log"
    verdict=FAIL
    continue
  fi
  for item in $FIGURES; do
    figure "$name" "$item" > /dev/null || cannot_run "figure $item missing from $log"
  done
  grep '^ERROR' "$log"
  [ "$(figure "$name" errors)" -eq 0 ] || verdict=FAIL
  line="case $name: $(figure "$name" run_cycles) cycles"
  for category in f2_last mask_last f1_last; do
    count=$(figure "$name" "turnaround_${category}_free")
    line="$line, ${category} $count of $(figure "$name" "turnaround_${category}_jobs") free"
    [ "$count" -eq 0 ] || line="$line at $(figure "$name" "turnaround_${category}_free_max")"
  done
  echo "$line"
done
[ "$verdict" = PASS ] || { echo "FAIL"; exit 1; }

# ------------------------------------------------------------------
# Figures and limits
# ------------------------------------------------------------------

# Every last-input case that the specification bounds must be seen at
# least once without contention, and its worst free count must meet the
# limit.
for category in f2_last mask_last f1_last; do
  jobs=0
  free=0
  worst=-1
  worst_case=none
  for name in $CASES; do
    jobs=$((jobs + $(figure "$name" "turnaround_${category}_jobs")))
    count=$(figure "$name" "turnaround_${category}_free")
    free=$((free + count))
    if [ "$count" -gt 0 ]; then
      value=$(figure "$name" "turnaround_${category}_free_max") || cannot_run "free_max of ${category} missing from case $name"
      if [ "$value" -gt "$worst" ]; then
        worst=$value
        worst_case=$name
      fi
    fi
  done
  echo "FIGURE turnaround_${category}_jobs $jobs"
  echo "FIGURE turnaround_${category}_free $free"
  if [ "$free" -eq 0 ]; then
    echo "turnaround ${category}: no F2 job without contention in $CASES"
    verdict=FAIL
    continue
  fi
  echo "FIGURE turnaround_${category}_free_max $worst"
  echo "turnaround ${category}: $worst cycles at the ports in $free free jobs, worst in $worst_case, limit $TURNAROUND_LIMIT"
  [ "$worst" -le "$TURNAROUND_LIMIT" ] || verdict=FAIL
done

intervals=0
others=0
low=0
high=0
for name in $CASES; do
  count=$(figure "$name" lane_intervals)
  [ "$count" -gt 0 ] || continue
  intervals=$((intervals + count))
  others=$((others + $(figure "$name" lane_interval_other)))
  value=$(figure "$name" lane_interval_min)
  { [ "$low" -eq 0 ] || [ "$value" -lt "$low" ]; } && low=$value
  value=$(figure "$name" lane_interval_max)
  [ "$value" -gt "$high" ] && high=$value
done
echo "FIGURE lane_intervals $intervals"
if [ "$intervals" -eq 0 ]; then
  echo "no saturated lane interval"
  verdict=FAIL
else
  echo "FIGURE lane_interval_min $low"
  echo "FIGURE lane_interval_max $high"
  echo "FIGURE lane_interval_other $others"
  if [ "$others" -ne 0 ]; then
    echo "lane interval between $low and $high, not $LANE_INTERVAL"
    verdict=FAIL
  fi
fi

echo "$verdict"
[ "$verdict" = PASS ]
