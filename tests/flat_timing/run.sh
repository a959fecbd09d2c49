#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   setup and hold over both levels, flat
# ------------------------------------------------------------------

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tests/flat_timing}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD_ROOT=${BUILD_ROOT:-build}
TOP_BUILD=${TOP_BUILD:-$BUILD_ROOT/hbs_top}
CLUSTER_SIGNOFF=${CLUSTER_SIGNOFF:-$BUILD_ROOT/signoff/hbs_cluster}
TOP_SIGNOFF=${TOP_SIGNOFF:-$BUILD_ROOT/signoff/hbs_top}
CLUSTER_CONFIG=${CLUSTER_CONFIG:-signoff/hbs_cluster.toml}
TOP_CONFIG=${TOP_CONFIG:-signoff/hbs_top.toml}
TOP_DEF=${TOP_DEF:-}
STA=${STA:-sta}
OPENROAD=${OPENROAD:-openroad}

# CPUS pins every tool run to those processors, as in the Makefile
PINNED=()
[ -n "${CPUS:-}" ] && PINNED=(taskset -c "$CPUS")
THREADS=${THREADS:-4}

cannot_run() {
  echo "$1"
  echo "FAIL"
  exit 2
}

cd "$ROOT" || cannot_run "no repository root"
command -v "$STA" > /dev/null || cannot_run "no timer $STA"
mkdir -p "$BUILD_DIR" || cannot_run "cannot make $BUILD_DIR"

PLATFORM=$FLOW_HOME/platforms/ihp-sg13g2
SRAM=RM_IHPSG13_1P_256x64_c2_bm_bist
declare -A LIBRARIES=(
  [slow]="$PLATFORM/lib/sg13g2_stdcell_slow_1p08V_125C.lib $PLATFORM/lib/${SRAM}_slow_1p08V_125C.lib"
  [fast]="$PLATFORM/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $PLATFORM/lib/${SRAM}_fast_1p32V_m55C.lib"
)
declare -A EXTRACTION=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)

# ------------------------------------------------------------------
# Inputs of both levels
# ------------------------------------------------------------------

# A sign-off folder is used only if its run read the layout that is in
# the build now, so that a stale extraction is never timed.
for file in "$CLUSTER_SIGNOFF/layout/final.v" "$CLUSTER_SIGNOFF/report.json" \
            "$CLUSTER_SIGNOFF/parasitics/${EXTRACTION[slow]}.spef" \
            "$CLUSTER_SIGNOFF/parasitics/${EXTRACTION[fast]}.spef"; do
  [ -f "$file" ] || cannot_run "missing file $file"
done
reason=$(python3 tests/signoff_current.py "$CLUSTER_SIGNOFF" "$CLUSTER_CONFIG" "$BUILD_ROOT/hbs_cluster/11_final.def") || \
  cannot_run "$reason"

# Before the top is routed, its netlist and placement parasitics are
# taken from TOP_DEF, and the same parasitics serve both corners.
declare -A TOP_SPEF
if [ -n "$TOP_DEF" ]; then
  [ -f "$TOP_DEF" ] || cannot_run "missing file $TOP_DEF"
  command -v "$OPENROAD" > /dev/null || cannot_run "no $OPENROAD"
  TOP_NETLIST=$BUILD_DIR/hbs_top.v
  estimated=$BUILD_DIR/hbs_top_placement.spef
  TOP_SPEF=([slow]=$estimated [fast]=$estimated)
  TECH_LEF=$PLATFORM/lef/sg13g2_tech.lef \
  CELL_LEF=$PLATFORM/lef/sg13g2_stdcell.lef \
  MACRO_LEF="$PLATFORM/lef/$SRAM.lef $BUILD_ROOT/hbs_cluster/views/hbs_cluster.lef" \
  LIBRARIES="${LIBRARIES[slow]} $BUILD_ROOT/hbs_cluster/views/hbs_cluster_slow.lib" \
  WIRE_RC=$PLATFORM/setRC.tcl TOP_DEF=$TOP_DEF OUTPUT_NETLIST=$TOP_NETLIST OUTPUT_SPEF=$estimated \
    "${PINNED[@]}" "$OPENROAD" -no_init -no_splash -threads "$THREADS" -exit \
    tests/flat_timing/top_database.tcl > "$BUILD_DIR/top_database.log" 2>&1 || \
    cannot_run "no netlist from $TOP_DEF, see $BUILD_DIR/top_database.log"
  echo "note: top from $TOP_DEF with placement parasitics, so its figures are estimates"
else
  TOP_NETLIST=${TOP_NETLIST:-$TOP_SIGNOFF/layout/final.v}
  TOP_SPEF=([slow]=$TOP_SIGNOFF/parasitics/${EXTRACTION[slow]}.spef
            [fast]=$TOP_SIGNOFF/parasitics/${EXTRACTION[fast]}.spef)
  for file in "$TOP_NETLIST" "$TOP_SIGNOFF/report.json" "${TOP_SPEF[slow]}" "${TOP_SPEF[fast]}"; do
    [ -f "$file" ] || cannot_run "missing file $file"
  done
  reason=$(python3 tests/signoff_current.py "$TOP_SIGNOFF" "$TOP_CONFIG" "$TOP_BUILD/11_final.def") || \
    cannot_run "$reason"
fi

# ------------------------------------------------------------------
# Timing by mode and corner
# ------------------------------------------------------------------

verdict=PASS
for mode in func shift; do
  for corner in slow fast; do
    label=${mode}_$corner
    echo "flat timing, $mode mode, $corner corner"
    LIBRARIES=${LIBRARIES[$corner]} \
    CLUSTER_NETLIST=$CLUSTER_SIGNOFF/layout/final.v \
    CLUSTER_SPEF=$CLUSTER_SIGNOFF/parasitics/${EXTRACTION[$corner]}.spef \
    TOP_NETLIST=$TOP_NETLIST TOP_SPEF=${TOP_SPEF[$corner]} \
    SDC=constraints/hbs_top_$mode.sdc MODE=$mode CORNER=$corner WORK=$BUILD_DIR \
      "${PINNED[@]}" "$STA" -no_init -no_splash -threads "$THREADS" -exit \
      tests/flat_timing/timing.tcl > "$BUILD_DIR/$label.log" 2>&1
    result=$(grep "^RESULT $label " "$BUILD_DIR/$label.log") || \
      cannot_run "no result for $label, see $BUILD_DIR/$label.log"
    read -r _ _ _ setup setup_total setup_failing _ hold hold_total hold_failing <<< "$result"
    echo "FIGURE flat_setup_slack_${label}_ns $setup"
    echo "FIGURE flat_setup_tns_${label}_ns $setup_total"
    echo "FIGURE flat_setup_failing_${label} $setup_failing"
    echo "FIGURE flat_hold_slack_${label}_ns $hold"
    echo "FIGURE flat_hold_tns_${label}_ns $hold_total"
    echo "FIGURE flat_hold_failing_${label} $hold_failing"
    if [ "$setup_failing" -ne 0 ] || [ "$hold_failing" -ne 0 ]; then
      echo "$label fails, see $BUILD_DIR/setup_$label.rpt and hold_$label.rpt"
      verdict=FAIL
    fi
  done
done

echo "$verdict"
[ "$verdict" = PASS ]
