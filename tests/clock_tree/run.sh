#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   clock insertion, skew and slew, per level and flat
# ------------------------------------------------------------------

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tests/clock_tree}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD_ROOT=${BUILD_ROOT:-build}
TOP_BUILD=${TOP_BUILD:-$BUILD_ROOT/hbs_top}
CLUSTER_SIGNOFF=${CLUSTER_SIGNOFF:-$BUILD_ROOT/signoff/hbs_cluster}
TOP_SIGNOFF=${TOP_SIGNOFF:-$BUILD_ROOT/signoff/hbs_top}
CLUSTER_CONFIG=${CLUSTER_CONFIG:-signoff/hbs_cluster.toml}
TOP_CONFIG=${TOP_CONFIG:-signoff/hbs_top.toml}
TOP_DEF=${TOP_DEF:-}
CONSTRAINTS=${CONSTRAINTS:-constraints}
STA=${STA:-sta}
OPENROAD=${OPENROAD:-openroad}

# CPUS pins every tool run to those processors, as in the Makefile
PINNED=()
[ -n "${CPUS:-}" ] && PINNED=(taskset -c "$CPUS")
THREADS=${THREADS:-4}

INSERTION_LIMIT=5.1
CLUSTER_SKEW_LIMIT=0.6
HIERARCHY_SKEW_LIMIT=0.8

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
declare -A CLUSTER_VIEW=([slow]=$BUILD_ROOT/hbs_cluster/views/hbs_cluster_slow.lib
                         [fast]=$BUILD_ROOT/hbs_cluster/views/hbs_cluster_fast.lib)

# ------------------------------------------------------------------
# Inputs of both levels
# ------------------------------------------------------------------

CLUSTER_NETLIST=$CLUSTER_SIGNOFF/layout/final.v
for file in "$CLUSTER_NETLIST" "$CLUSTER_SIGNOFF/report.json" "${CLUSTER_VIEW[slow]}" "${CLUSTER_VIEW[fast]}" \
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
  LIBRARIES="${LIBRARIES[slow]} ${CLUSTER_VIEW[slow]}" \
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
# Clock-path slew limit of the constraints
# ------------------------------------------------------------------

# The tightest set_max_transition -clock_path of any mode, or none
SLEW_LIMIT=$(grep -h -E '^\s*set_max_transition\b.*-clock_path' "$CONSTRAINTS"/*.sdc |
  awk '{ for (i = 2; i <= NF; i++) if ($i ~ /^[0-9.]+$/) { print $i; break } }' | sort -g | head -1)

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

# One session at the slow corner in func for each level and flat, and
# with a slew limit every other corner and mode flat as well
sessions=("cluster func slow" "top func slow" "flat func slow")
if [ -n "$SLEW_LIMIT" ]; then
  sessions+=("flat func fast" "flat shift slow" "flat shift fast")
fi

run_session() {
  local level=$1 mode=$2 corner=$3
  local log=$BUILD_DIR/${level}_${mode}_$corner.log
  case $level in
    cluster)
      env LEVEL=hbs_cluster LIBRARIES="${LIBRARIES[$corner]}" NETLIST=$CLUSTER_NETLIST \
        SPEF=$CLUSTER_SIGNOFF/parasitics/${EXTRACTION[$corner]}.spef SDC=$CONSTRAINTS/hbs_cluster_$mode.sdc \
        "${PINNED[@]}" "$STA" -no_init -no_splash -threads "$THREADS" -exit \
        tests/clock_tree/tree.tcl > "$log" 2>&1 ;;
    top)
      env LEVEL=hbs_top LIBRARIES="${LIBRARIES[$corner]} ${CLUSTER_VIEW[$corner]}" NETLIST=$TOP_NETLIST \
        SPEF=${TOP_SPEF[$corner]} SDC=$CONSTRAINTS/hbs_top_$mode.sdc \
        "${PINNED[@]}" "$STA" -no_init -no_splash -threads "$THREADS" -exit \
        tests/clock_tree/tree.tcl > "$log" 2>&1 ;;
    flat)
      env LEVEL=flat LIBRARIES="${LIBRARIES[$corner]}" CLUSTER_NETLIST=$CLUSTER_NETLIST \
        CLUSTER_SPEF=$CLUSTER_SIGNOFF/parasitics/${EXTRACTION[$corner]}.spef \
        TOP_NETLIST=$TOP_NETLIST TOP_SPEF=${TOP_SPEF[$corner]} SDC=$CONSTRAINTS/hbs_top_$mode.sdc \
        "${PINNED[@]}" "$STA" -no_init -no_splash -threads "$THREADS" -exit \
        tests/clock_tree/tree.tcl > "$log" 2>&1 ;;
  esac
  grep -q '^SLEW ' "$log" || cannot_run "session $level $mode $corner gave no result, see $log"
}

verdict=PASS

judge() {
  local figure=$1 value=$2 limit=$3
  echo "FIGURE $figure $value"
  if awk -v value="$value" -v limit="$limit" 'BEGIN { exit !(value > limit) }'; then
    echo "$figure is over its limit of $limit"
    verdict=FAIL
  fi
}

# GROUP name count earliest latest first_pin last_pin
group_field() {
  awk -v group="$2" -v field="$3" '$1 == "GROUP" && $2 ~ "^" group "$" { print $field }' "$1"
}

for session in "${sessions[@]}"; do
  read -r level mode corner <<< "$session"
  label=${level}_${mode}_$corner
  echo "clock tree, $level, $mode mode, $corner corner"
  run_session "$level" "$mode" "$corner"
  log=$BUILD_DIR/$label.log
  grep '^GROUP ' "$log" | awk '{ printf "  %-12s %6d sinks, %.3f to %.3f ns, latest %s\n", $2, $3, $4, $5, $7 }'

  # Whole span of every group but the top level's cluster pins
  span=$(awk '$1 == "GROUP" && $2 != "cluster_pins" {
      if (first || $4 < low) low = $4
      if (first || $5 > high) high = $5
      first = 0
    }
    BEGIN { first = 1 }
    END { if (!first) printf "%.4f %.4f\n", low, high }' "$log")
  [ -n "$span" ] || cannot_run "session $label found no clock sinks"
  read -r earliest latest <<< "$span"
  skew=$(awk -v a="$latest" -v b="$earliest" 'BEGIN { printf "%.4f", a - b }')

  if [ "$mode $corner" = "func slow" ]; then
    case $level in
      cluster)
        echo "FIGURE clock_insertion_cluster_ns $latest"
        judge clock_skew_cluster_ns "$skew" "$CLUSTER_SKEW_LIMIT" ;;
      top)
        echo "FIGURE clock_insertion_cluster_pins_ns $(group_field "$log" cluster_pins 5)"
        judge clock_insertion_top_ns "$latest" "$INSERTION_LIMIT"
        judge clock_skew_top_ns "$skew" "$HIERARCHY_SKEW_LIMIT" ;;
      flat)
        judge clock_insertion_flat_ns "$latest" "$INSERTION_LIMIT"
        judge clock_skew_flat_ns "$skew" "$HIERARCHY_SKEW_LIMIT"
        clusters=$(grep -c '^GROUP u_cluster' "$log")
        [ "$clusters" -eq 4 ] || cannot_run "flat session found $clusters clusters with sinks, not 4"
        for index in 0 1 2 3; do
          low=$(group_field "$log" "u_cluster$index" 4)
          high=$(group_field "$log" "u_cluster$index" 5)
          judge "clock_skew_flat_u_cluster${index}_ns" \
            "$(awk -v a="$high" -v b="$low" 'BEGIN { printf "%.4f", a - b }')" "$CLUSTER_SKEW_LIMIT"
        done ;;
    esac
  fi

  # SLEW count worst pin, slews in ns
  read -r _ clock_pins slew slew_pin < <(grep '^SLEW ' "$log")
  echo "  worst clock slew of $clock_pins clock network pins at $slew_pin"
  if [ -n "$SLEW_LIMIT" ] && [ "$level" = flat ]; then
    judge "clock_slew_${label}_ns" "$slew" "$SLEW_LIMIT"
  else
    echo "FIGURE clock_slew_${label}_ns $slew"
  fi
done

if [ -z "$SLEW_LIMIT" ]; then
  echo "note: no constraint sets set_max_transition -clock_path, so clock slew is reported and not judged"
fi

echo "$verdict"
[ "$verdict" = PASS ]
