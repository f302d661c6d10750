# Before the top's global route. The stock step repairs setup after global route with no bound on its
# rounds, and after the tree the top's repair gained nothing in 950 rounds past its first 60 (top-cts-3),
# so every repair in this step gets the same bound of 1,000 rounds as the tree step's.
proc ::repair_timing_helper {args} {
  set additional_args {}
  append_env_var additional_args SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var additional_args HOLD_SLACK_MARGIN -hold_margin 1
  append_env_var additional_args TNS_END_PERCENT -repair_tns 1
  lappend additional_args {*}$args -max_iterations 1000 -verbose
  log_cmd repair_timing {*}$additional_args
}
