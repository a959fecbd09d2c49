#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh   equivalence proofs of the surviving mutants
# ------------------------------------------------------------------

set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build/tests/mutants}
JOBS=${JOBS:-3}
CASES=$ROOT/tests/cases/mutants

cannot_run() {
  echo "$1"
  echo "FAIL"
  exit 2
}

cd "$ROOT" || cannot_run "no repository root"
for tool in yosys sby yosys-smtbmc z3 patch; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

INPUTS=$BUILD_DIR/inputs
rm -rf "$BUILD_DIR" && mkdir -p "$INPUTS" || cannot_run "cannot make $BUILD_DIR"

for file in rtl/*.sv tests/mutants/*.sv tests/mutants/*.sby; do
  cp "$file" "$INPUTS/" || cannot_run "missing file $file"
done

# The formal front end cannot read the RTL's concurrent assertions, which
# hold no logic, so they are cut from the copies.
for file in hbs_queue.sv hbs_cluster.sv; do
  awk '/: assert property \(/ { skip = 1 } !skip { print } skip && /^ *\);/ { skip = 0 }' \
    "rtl/$file" > "$INPUTS/$file"
  grep -q 'assert property' "$INPUTS/$file" && cannot_run "assertions left in $file"
done

# Patched copy of one module, renamed when it sits beside the original
#   $1 patch, $2 module, $3 output, $4 new module name or empty
patched_module() {
  local tree=$BUILD_DIR/patch_tree
  rm -rf "$tree" && mkdir -p "$tree" && cp -r rtl "$tree/"
  (cd "$tree" && patch -s -p1 < "$CASES/$1") || cannot_run "patch $1 does not apply"
  cmp -s "rtl/$2.sv" "$tree/rtl/$2.sv" && cannot_run "patch $1 leaves $2 unchanged"
  if [ -n "$4" ]; then
    sed "s/^module $2\$/module $4/" "$tree/rtl/$2.sv" > "$INPUTS/$3"
    grep -q "^module $4\$" "$INPUTS/$3" || cannot_run "module $2 not renamed in $3"
  else
    cp "$tree/rtl/$2.sv" "$INPUTS/$3"
  fi
}

patched_module release101_mutant10.patch    hbs_lane       mutant_row4.sv             hbs_lane_mutant
patched_module release11_mutant11.patch     hbs_lane       mutant_row4_release11.sv   hbs_lane_mutant
patched_module release11_mutant93.patch     hbs_end_output mutant_mutant93.sv         hbs_end_output_mutant
patched_module bad_h0_gate_clock.patch      hbs_lane       mutant_h0_gate.sv          hbs_lane_mutant
patched_module bad_final_read_stuck.patch   hbs_end_output mutant_final_read.sv       hbs_end_output_mutant
patched_module bad_start_on_any_row.patch   hbs_lane       mutant_start_on_any_row.sv ""
patched_module release20_cluster_mutant99.patch hbs_queue  mutant_mutant99.sv         hbs_queue_mutant
patched_module bad_tag_at_read_slot.patch   hbs_queue      mutant_tag_at_read_slot.sv ""
patched_module bad_row_tag_late.patch       hbs_queue      mutant_row_tag_late.sv     hbs_queue_mutant

# The patched queues carry the RTL's concurrent assertions too
for file in mutant_mutant99.sv mutant_tag_at_read_slot.sv mutant_row_tag_late.sv; do
  awk '/: assert property \(/ { skip = 1 } !skip { print } skip && /^ *\);/ { skip = 0 }' \
    "$INPUTS/$file" > "$INPUTS/$file.cut" && mv "$INPUTS/$file.cut" "$INPUTS/$file" \
    || cannot_run "cannot cut the assertions of $file"
  grep -q 'assert property' "$INPUTS/$file" && cannot_run "assertions left in $file"
done

# Mutants 10 and 11 are one change drawn twice, so one proof covers both
cmp -s "$INPUTS/mutant_row4.sv" "$INPUTS/mutant_row4_release11.sv" \
  || cannot_run "mutants 10 and 11 differ, each needs a proof of its own"

# ------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------

# Each entry is: file, task, expected verdict. A proof must pass, and a bad
# input must fail with a trace from the base case, that is a real
# counterexample from the start state.
RUNS=(
  "end_output.sby mutant93         PASS"
  "end_output.sby final_read       FAIL"
  "start_rule.sby cluster          PASS"
  "start_rule.sby start_on_any_row FAIL"
  "lane.sby       control          PASS"
  "lane.sby       rows             PASS"
  "lane.sby       tags             PASS"
  "lane.sby       h0               PASS"
  "lane.sby       round            PASS"
  "lane.sby       ports            PASS"
  "lane.sby       h0_gate          FAIL"
  "lane.sby       h0_gate_group    FAIL"
  "lane.sby       no_start_rule    FAIL"
  "queue.sby      tag_rule         PASS"
  "queue.sby      mutant99         PASS"
  "queue.sby      tag_at_read_slot FAIL"
  "queue.sby      row_tag_late     FAIL"
)

# The proofs of a file run side by side in one SymbiYosys call. Each bad
# input runs in a call of its own: SymbiYosys does not give back the job
# slot of an engine that it stops when another engine of the task has
# failed, so with JOBS=2 the second such task left the call waiting
# forever, and a call of its own takes the lost slot with it.
cd "$INPUTS" || cannot_run "cannot enter $INPUTS"
for file in end_output.sby start_rule.sby lane.sby queue.sby; do
  log=$BUILD_DIR/${file%.sby}.log
  : > "$log"
  mapfile -t tasks < <(printf '%s\n' "${RUNS[@]}" | awk -v file="$file" '$1 == file && $3 == "PASS" { print $2 }')
  sby -f -j "$JOBS" --prefix "$BUILD_DIR/${file%.sby}" "$file" "${tasks[@]}" >> "$log" 2>&1
  mapfile -t tasks < <(printf '%s\n' "${RUNS[@]}" | awk -v file="$file" '$1 == file && $3 == "FAIL" { print $2 }')
  for task in "${tasks[@]}"; do
    sby -f -j "$JOBS" --prefix "$BUILD_DIR/${file%.sby}" "$file" "$task" >> "$log" 2>&1
  done
done

verdict=PASS
for entry in "${RUNS[@]}"; do
  read -r file task expected <<< "$entry"
  work=$BUILD_DIR/${file%.sby}_$task
  [ -f "$work/status" ] || cannot_run "no status for $file $task, see $BUILD_DIR/${file%.sby}.log"
  status=$(awk '{ print $1; exit }' "$work/status")
  seconds=$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: .* (\([0-9]*\))$/\1/p' "$work/logfile.txt" | tail -n 1)
  echo "FIGURE mutant_proof_${task}_seconds ${seconds:-0}"
  trace=$(ls "$work"/engine_*/trace.vcd 2> /dev/null | head -n 1)
  if [ "$expected" = PASS ] && [ "$status" = PASS ]; then
    echo "  $file $task: proved"
  elif [ "$expected" = FAIL ] && [ "$status" = FAIL ] && [ -n "$trace" ]; then
    echo "  $file $task: failed as it must, counterexample in ${trace#"$ROOT"/}"
    grep -m 3 'Assert failed' "$work/logfile.txt" | sed 's/^.*Assert failed/    assert failed/'
  else
    echo "  $file $task: $status, expected $expected, see ${work#"$ROOT"/}/logfile.txt"
    verdict=FAIL
  fi
done

echo "$verdict"
[ "$verdict" = PASS ]
