# ------------------------------------------------------------------
# report.tcl  Timing summary after a stage
# ------------------------------------------------------------------

proc report_stage {stage} {
  report_design_area
  report_clock_skew -digits 1
  puts "$stage: worst slack"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
  report_checks -path_delay min -corner slow -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
