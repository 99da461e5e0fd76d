# Router hooks, called by name from the layout stages (run_hook NAME)

# The checked run ends on placement, the supply grid and constraints alone.
# Hold and the clock limits wait for the clock tree.
proc hook_check {} {
  check_run {placement power_grid clocked timed}
}
