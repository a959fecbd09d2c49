#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   two key generations on the final routed netlists
# ------------------------------------------------------------------

set -uo pipefail

# The key generation bound holds for the first of the two jobs. Turnaround
# is counted at the cluster ports, 3 cycles short of the lane-to-queue
# count of 14.
KEYGEN_LIMIT=25000
TURNAROUND_LIMIT=${TURNAROUND_LIMIT:-11}
LANE_INTERVAL=68
JOBS=2
OUTPUT_BEATS=269

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tests/netlist_keygen}
BUILD_ROOT=${BUILD_ROOT:-build}
TOP_BUILD=${TOP_BUILD:-$BUILD_ROOT/hbs_top}
TOP_NETLIST=${TOP_NETLIST:-$TOP_BUILD/11_final.v}
CLUSTER_NETLIST=${CLUSTER_NETLIST:-$BUILD_ROOT/hbs_cluster/11_final.v}
TOP_DESIGN=${TOP_DESIGN:-designs/hbs_top.json}
CASE_DIR=${CASE_DIR:-tests/cases}
TIMEOUT=${TIMEOUT:-1200}
FOUR_STATE_SIM=${FOUR_STATE_SIM:-}
CASES=(keygen_a keygen_b)

cannot_run() {
  echo "$1"
  echo "FAIL"
  exit 2
}

cd "$ROOT" || cannot_run "no repository root"
[ -n "$FOUR_STATE_SIM" ] || cannot_run "FOUR_STATE_SIM is not set"
command -v "${FOUR_STATE_SIM%% *}" > /dev/null || cannot_run "simulator hook $FOUR_STATE_SIM not found"
command -v python3 > /dev/null || cannot_run "python3 not found"
command -v timeout > /dev/null || cannot_run "timeout not found"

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

# The design file gives the RTL, whose package comes first, and the
# top-level bench that the monitor is wrapped around
mapfile -t RTL < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$TOP_DESIGN") || cannot_run "$TOP_DESIGN cannot be read"
[ ${#RTL[@]} -gt 0 ] || cannot_run "$TOP_DESIGN cannot be read"
mapfile -t BENCH < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$TOP_DESIGN") || cannot_run "$TOP_DESIGN names no bench"
[ ${#BENCH[@]} -gt 0 ] || cannot_run "$TOP_DESIGN names no bench"
BENCH+=(tests/netlist_keygen/hbs_netlist_keygen_tb.sv)

# TOP_NETLIST=rtl runs the same bench on the RTL, for comparison
if [ "$TOP_NETLIST" = rtl ]; then
  DESIGN=("${RTL[@]}")
  SOURCE="RTL"
else
  [ "$(basename "${RTL[0]}")" = hbs_pkg.sv ] || cannot_run "$TOP_DESIGN does not start with the package"
  DESIGN=("${RTL[0]}" "$CLUSTER_NETLIST" "$TOP_NETLIST")
  SOURCE="netlists $TOP_NETLIST and $CLUSTER_NETLIST"
fi

for file in "${MODELS[@]}" "${DESIGN[@]}" "${BENCH[@]}"; do
  [ -s "$file" ] || cannot_run "missing file $file"
done
for name in "${CASES[@]}"; do
  for file in "$CASE_DIR/$name.desc" "$CASE_DIR/$name.end"; do
    [ -s "$file" ] || cannot_run "missing file $file"
  done
done

mkdir -p "$BUILD_DIR" || cannot_run "cannot make $BUILD_DIR"
BUILD_DIR=$(cd "$BUILD_DIR" && pwd)

# The bench reads its vectors from tests/cases below its working folder
WORK=$BUILD_DIR/work
rm -rf "$WORK"
mkdir -p "$WORK/tests/cases" || cannot_run "cannot make $WORK"
for name in "${CASES[@]}"; do
  cp "$CASE_DIR/$name.desc" "$CASE_DIR/$name.end" "$WORK/tests/cases/" || cannot_run "cannot copy case $name"
done

{
  echo "+define+FUNCTIONAL"
  for file in "${MODELS[@]}" "${DESIGN[@]}" "${BENCH[@]}"; do
    realpath "$file"
  done
} > "$BUILD_DIR/files.f"

echo "key generations ${CASES[*]} on $SOURCE"
verdict=PASS

# ------------------------------------------------------------------
# Vectors against the reference model
# ------------------------------------------------------------------

# The expected chain ends are compared with a fresh run of the model, and
# the compressions of both jobs are taken from it
model=$(python3 - "$CASE_DIR" "${CASES[@]}" <<'EOF'
import pathlib
import sys

sys.path.insert(0, "model")
import vectors

folder = pathlib.Path(sys.argv[1])
cases = vectors.build_cases()
total = 0
same = True
for name in sys.argv[2:]:
    descriptor, output, _ = vectors.render_case(cases[name])
    for suffix, text in ((".desc", descriptor), (".end", output)):
        if (folder / f"{name}{suffix}").read_text() != text:
            print(f"{folder / name}{suffix} differs from the model")
            same = False
    total += sum(job.run()[1] for job in cases[name])
print(total)
sys.exit(0 if same else 1)
EOF
)
status=$?
compressions=$(tail -n 1 <<< "$model")
[[ "$compressions" =~ ^[0-9]+$ ]] || cannot_run "the reference model gave no compression count: $model"
if [ "$status" -ne 0 ]; then
  head -n -1 <<< "$model"
  verdict=FAIL
fi
echo "FIGURE model_compressions $compressions"

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

log=$BUILD_DIR/run.log
start=$SECONDS
(cd "$WORK" && timeout "$TIMEOUT" $FOUR_STATE_SIM "$BUILD_DIR/files.f" hbs_netlist_keygen_tb +test=workload) \
  > "$log" 2>&1
status=$?
echo "FIGURE wall_seconds $((SECONDS - start))"

if [ "$status" -eq 124 ]; then
  echo "simulation timed out after $TIMEOUT s, see $log"
  echo "FAIL"
  exit 1
fi
grep -m 10 -e '^BENCH FAIL' -e '^MONITOR ERROR' "$log"
if [ "$status" -ne 0 ]; then
  grep -m 5 -i 'error' "$log"
  echo "simulation stopped with exit $status, see $log"
  echo "FAIL"
  exit 1
fi
grep -q '^BENCH PASS$' "$log" || { echo "the bench did not pass, see $log"; verdict=FAIL; }

figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' "$log"
}

FIGURES="keygen_cycles keygen_second_cycles lane_intervals lane_interval_min lane_interval_max lane_interval_other
         end_beats unknown_at_start unknown_cycles monitor_errors monitor_cycles"
for cluster in 0 1 2 3; do
  FIGURES="$FIGURES results_cluster$cluster"
done
for kind in f2_last mask_last f1_last; do
  FIGURES="$FIGURES turnaround_${kind}_jobs turnaround_${kind}_free turnaround_${kind}_queue_held"
done
# A figure that a run which ended early would lack stops the script, as a
# failure when the bench has already failed
for item in $FIGURES; do
  if ! figure "$item" > /dev/null; then
    [ "$verdict" = PASS ] || { echo "figure $item missing from $log"; echo "FAIL"; exit 1; }
    cannot_run "figure $item missing from $log"
  fi
done

# ------------------------------------------------------------------
# Figures and limits
# ------------------------------------------------------------------

for item in keygen_cycles keygen_second_cycles monitor_cycles end_beats unknown_at_start unknown_cycles monitor_errors; do
  echo "FIGURE $item $(figure $item)"
done

cycles=$(figure keygen_cycles)
echo "first key generation: $cycles cycles, limit $KEYGEN_LIMIT"
[ "$cycles" -le "$KEYGEN_LIMIT" ] || verdict=FAIL

[ "$(figure unknown_at_start)" -eq 1 ] || { echo "job_ready known before the first reset"; verdict=FAIL; }
[ "$(figure unknown_cycles)" -eq 0 ] || { echo "unknown chain-end outputs after reset"; verdict=FAIL; }
[ "$(figure monitor_errors)" -eq 0 ] || verdict=FAIL
[ "$(figure end_beats)" -eq $((JOBS * OUTPUT_BEATS)) ] || { echo "end beats not $((JOBS * OUTPUT_BEATS))"; verdict=FAIL; }

results=0
for cluster in 0 1 2 3; do
  results=$((results + $(figure results_cluster$cluster)))
done
echo "FIGURE results $results"
if [ "$results" -ne "$compressions" ]; then
  echo "$results results at the cluster ports, the model counts $compressions compressions"
  verdict=FAIL
fi

intervals=$(figure lane_intervals)
echo "FIGURE lane_intervals $intervals"
echo "FIGURE lane_interval_min $(figure lane_interval_min)"
echo "FIGURE lane_interval_max $(figure lane_interval_max)"
echo "FIGURE lane_interval_other $(figure lane_interval_other)"
if [ "$intervals" -eq 0 ]; then
  echo "no saturated lane interval"
  verdict=FAIL
elif [ "$(figure lane_interval_other)" -ne 0 ]; then
  echo "lane interval between $(figure lane_interval_min) and $(figure lane_interval_max), not $LANE_INTERVAL"
  verdict=FAIL
fi

# A key generation reaches the F1 case alone without contention, so that
# case must be seen free. The other two are judged where they are.
for kind in f2_last mask_last f1_last; do
  jobs=$(figure "turnaround_${kind}_jobs")
  free=$(figure "turnaround_${kind}_free")
  held=$(figure "turnaround_${kind}_queue_held")
  echo "FIGURE turnaround_${kind}_jobs $jobs"
  echo "FIGURE turnaround_${kind}_free $free"
  echo "FIGURE turnaround_${kind}_queue_held $held"
  line="turnaround ${kind}: $free of $jobs jobs free"
  if [ "$jobs" -gt 0 ]; then
    echo "FIGURE turnaround_${kind}_any_max $(figure "turnaround_${kind}_any_max")"
  fi
  if [ "$held" -gt 0 ]; then
    line="$line, $held held by the younger context's queue rule at up to $(figure "turnaround_${kind}_queue_held_max")"
  fi
  if [ "$free" -gt 0 ]; then
    worst=$(figure "turnaround_${kind}_free_max") || cannot_run "free_max of ${kind} missing from $log"
    echo "FIGURE turnaround_${kind}_free_max $worst"
    echo "$line, worst free $worst cycles, limit $TURNAROUND_LIMIT"
    [ "$worst" -le "$TURNAROUND_LIMIT" ] || verdict=FAIL
  else
    echo "$line, not reached without contention"
    [ "$kind" != f1_last ] || verdict=FAIL
  fi
done

echo "$verdict"
[ "$verdict" = PASS ]
