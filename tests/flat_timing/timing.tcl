# ------------------------------------------------------------------
# timing.tcl   setup and hold of the flat design
# ------------------------------------------------------------------

source tests/flat_timing/flat_design.tcl

set label "$::env(MODE)_$::env(CORNER)"
set setup [worst_slack -max]
set hold  [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total  [total_negative_slack -min]

set setup_failing [llength [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max -1e-6]]
set hold_failing [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max -1e-6]]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $::env(WORK)/setup_$label.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $::env(WORK)/hold_$label.rpt

puts [format "RESULT %s setup %.4f %.4f %d hold %.4f %.4f %d" $label \
  $setup $setup_total $setup_failing $hold $hold_total $hold_failing]
