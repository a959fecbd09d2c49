#!/bin/bash
# ------------------------------------------------------------------
# check_sdc.sh   hand-off constraints against the committed ones
# ------------------------------------------------------------------

# Usage: check_sdc.sh LEVEL MODE HANDOFF_SDC
# Needs NETLIST, SPEF and CORNER_LIBS_slow, _typ and _fast of the level.
set -uo pipefail

level=$1
mode=$2
handoff_sdc=$3
committed_sdc=constraints/${level}_$mode.sdc
work=${WORK:-build/handoff/check}/${level}_$mode
timer=${TIMER:-sta -no_init -exit}

fail() {
  echo "FAIL $level $mode: $*"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
[ -s "$handoff_sdc" ] || fail "$handoff_sdc is missing or empty"
[ -s "$committed_sdc" ] || fail "$committed_sdc is missing or empty"

# ------------------------------------------------------------------
# Stand-alone text
# ------------------------------------------------------------------

if grep -n -e source -e /opt "$handoff_sdc"; then
  fail "$handoff_sdc sources a file or names an installed tool"
fi

# ------------------------------------------------------------------
# Timer sessions
# ------------------------------------------------------------------

for role in committed handoff; do
  constraints=$committed_sdc
  [ $role = handoff ] && constraints=$handoff_sdc
  ROLE=$role LEVEL=$level CONSTRAINTS=$constraints WRITTEN=$work/$role.sdc \
    $timer handoff/check_sdc.tcl > "$work/$role.log" 2>&1
  grep -q "^session complete" "$work/$role.log" || fail "the $role session stopped, see $work/$role.log"
done

# The hand-off session must read without a message of any kind
if grep -n -i -E 'warning|error' "$work/handoff.log"; then
  fail "reading $handoff_sdc gave messages, see $work/handoff.log"
fi

# ------------------------------------------------------------------
# Same constraints
# ------------------------------------------------------------------

# The timer writes both sets in one order, so any difference is one. The
# register that the port delays refer to is compared by its clock arrival
# instead of its name, since registers within a few picoseconds of each
# other change places between sessions.
for role in committed handoff; do
  sed -E 's/-reference_pin \[get_pins \{[^}]*\}\]/-reference_pin REFERENCE/' "$work/$role.sdc" > "$work/$role.compared"
done
if ! diff "$work/committed.compared" "$work/handoff.compared" > "$work/constraints.diff"; then
  head -20 "$work/constraints.diff"
  fail "the constraints differ from the committed ones, see $work/constraints.diff"
fi
if ! diff "$work/committed.sdc.endpoints" "$work/handoff.sdc.endpoints" > "$work/endpoints.diff"; then
  fail "the unconstrained endpoints differ, see $work/endpoints.diff"
fi

# The two sessions time the clock tree with different delay calculators,
# which put the reference registers up to 2 ps apart on the same layout.
# Port budgets are given to 0.1 ns, so 5 ps is far inside them.
tolerance=0.005
if ! awk -v tolerance=$tolerance '
  NR == FNR { committed[$1 " " $2] = $4; pin[$1 " " $2] = $3; next }
  { key = $1 " " $2; seen[key] = 1
    if (!(key in committed)) { print "no committed reference for " key; bad = 1; next }
    gap = $4 - committed[key]; if (gap < 0) gap = -gap
    printf "%-9s %-5s %.4f ns at %s, %.4f ns at %s\n", $1, $2, $4, $3, committed[key], pin[key]
    if (gap > tolerance) bad = 1 }
  END { for (key in committed) if (!(key in seen)) { print "no hand-off reference for " key; bad = 1 }
        if (NR == 0) bad = 1
        exit bad }' "$work/committed.sdc.references" "$work/handoff.sdc.references" > "$work/references.txt"; then
  cat "$work/references.txt"
  fail "a port delay reference lies more than $tolerance ns from the committed one's"
fi

count() {
  grep -c -E "^$1 " "$work/handoff.sdc" || true
}
echo "PASS $level $mode: $handoff_sdc reads alone and equals $committed_sdc as the timer writes them:" \
  "$(count set_input_delay) input and $(count set_output_delay) output delays," \
  "$(( $(count set_max_delay) + $(count set_false_path) + $(count set_multicycle_path) )) exceptions," \
  "$(count set_case_analysis) case settings"
