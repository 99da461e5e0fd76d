# Router hooks, called by name from the layout stages (run_hook NAME)

# The checked run ends on placement, the supply grid and constraints alone.
# Hold and the clock limits wait for the clock tree.
proc hook_check {} {
  check_run {placement power_grid clocked timed}
}

# The report also says whether the placed design will route clean, and
# where it is crowded
proc hook_report {} {
  global reports
  check_routability -report_file [file join $reports crowded.rpt]
}
