# ----------------------------------------------------------------------------
# detail_place_post.tcl: placed timing report
# ----------------------------------------------------------------------------
# POST_DETAIL_PLACE hook, after the stage's own reports. Ideal clocks at the
# slow corner, with scan flops, clock gates, derates and uncertainty of the
# mission-mode SDC. The test pins are held here as every timing mode holds
# them; the flow itself leaves them free.

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
sta::redirect_file_begin $report
puts "Placed timing, slow corner, ideal clocks, test_mode and scan_en low\n"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -corner slow -path_delay max -group_path_count 5 \
  -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
sta::redirect_file_end

puts [format "Placed timing: %.1f ps worst setup slack at slow, report in %s" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] $report]
