# Worst setup and hold path of each corner, and the totals, at the end of a stage
# Setup is read with scan_en and test_mode at 0, as in func mode, and hold
# with both free, as the repairs see them.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
foreach scene {slow fast} {
  puts "stage slack: $scene setup, scan_en and test_mode at 0"
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end
}
report_tns -max
report_worst_slack -max
unset_case_analysis $test_ports
foreach scene {slow fast} {
  puts "stage slack: $scene hold"
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
}
report_tns -min
report_worst_slack -min
