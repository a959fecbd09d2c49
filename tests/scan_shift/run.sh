#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   scan shift through the stitched chains of each level
# ------------------------------------------------------------------

set -uo pipefail

# FOUR_STATE_SIM is the simulator hook of the tool layer. It takes a file
# list, the top module and plusargs, and runs the bench in four states.
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tests/scan_shift}
FOUR_STATE_SIM=${FOUR_STATE_SIM:-}
STAGE=${STAGE:-6_stitch}
BUILD_ROOT=${BUILD_ROOT:-build}
TOP_BUILD=${TOP_BUILD:-$BUILD_ROOT/hbs_top}
CLUSTER_BUILD=$BUILD_ROOT/hbs_cluster
LEVELS=("$@")
[ ${#LEVELS[@]} -gt 0 ] || LEVELS=(hbs_cluster hbs_top)

cannot_run() {
  echo "$1"
  echo "FAIL"
  exit 2
}

cd "$ROOT" || cannot_run "no repository root"
[ -n "$FOUR_STATE_SIM" ] || cannot_run "FOUR_STATE_SIM is not set"
command -v "${FOUR_STATE_SIM%% *}" > /dev/null || cannot_run "simulator hook $FOUR_STATE_SIM not found"

KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
MODELS=(
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

verdict=PASS
for level in "${LEVELS[@]}"; do
  case $level in
    hbs_cluster)
      chains=20
      folder=$CLUSTER_BUILD
      netlists=("$CLUSTER_BUILD/$STAGE.v")
      define=""
      ;;
    hbs_top)
      chains=88
      folder=$TOP_BUILD
      netlists=("$CLUSTER_BUILD/$STAGE.v" "$TOP_BUILD/$STAGE.v")
      define="+define+SCAN_TOP"
      ;;
    *)
      cannot_run "unknown level $level"
      ;;
  esac

  # ----------------------------------------------------------------
  # Chain lengths and file list
  # ----------------------------------------------------------------

  report=$folder/scan_chains.rpt
  for file in "${MODELS[@]}" "${netlists[@]}" "$report" "$CLUSTER_BUILD/scan_chains.rpt" \
              tests/scan_shift/hbs_scan_shift_tb.sv; do
    [ -f "$file" ] || cannot_run "missing file $file"
  done

  work=$BUILD_DIR/$level
  mkdir -p "$work" || cannot_run "cannot make $work"

  # A report line is: index, clock, length, block passed through, first
  # and last flip-flop
  awk -v chains="$chains" '
    NF >= 4 && $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { length_of[$1] = $3; count++ }
    END {
      if (count != chains) exit 1
      for (chain = 0; chain < chains; chain++) {
        if (!(chain in length_of)) exit 1
        printf "%x\n", length_of[chain]
      }
    }' "$report" > "$work/lengths.hex" || cannot_run "$report does not list $chains chains"

  # A list written from another layout is refused. Its chains must hold
  # exactly the netlist's scan flip-flops, and a chain through a cluster
  # also counts that cluster's own chain.
  own=$(awk '
    FNR == NR && NF >= 4 && $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { cluster += $3; next }
    FNR != NR && NF >= 4 && $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ {
      total += $3
      if ($4 != "-") blocks[$4] = 1
    }
    END { print total - length(blocks) * cluster }' "$CLUSTER_BUILD/scan_chains.rpt" "$report")
  flops=$(grep -c '\.SCD(' "${netlists[-1]}")
  [ "$own" -eq "$flops" ] || \
    cannot_run "$report lists $own scan flip-flops of $level, ${netlists[-1]} holds $flops"

  {
    echo "+define+FUNCTIONAL"
    [ -n "$define" ] && echo "$define"
    printf '%s\n' "${MODELS[@]}"
    realpath -s "${netlists[@]}"
    echo "$ROOT/tests/scan_shift/hbs_scan_shift_tb.sv"
  } > "$work/files.f"

  # ----------------------------------------------------------------
  # Shift
  # ----------------------------------------------------------------

  echo "scan shift of $level, $STAGE netlist, $chains chains"
  $FOUR_STATE_SIM "$work/files.f" hbs_scan_shift_tb "+lengths=$work/lengths.hex" > "$work/run.log" 2>&1
  status=$?

  grep '^SCAN chain ' "$work/run.log" | head -20
  summary=$(grep '^SCAN chains ' "$work/run.log") || cannot_run "$level gave no summary (exit $status), see $work/run.log"
  read -r _ _ counted _ failing _ longest <<< "$summary"
  echo "FIGURE scan_shift_${level}_chains $counted"
  echo "FIGURE scan_shift_${level}_failing $failing"
  echo "FIGURE scan_shift_${level}_longest $longest"

  if ! grep -q '^SCAN PASS$' "$work/run.log" || [ "$status" -ne 0 ]; then
    echo "$level failed (exit $status), see $work/run.log"
    verdict=FAIL
  fi
done

echo "$verdict"
[ "$verdict" = PASS ]
