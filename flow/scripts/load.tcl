# Set-up shared by the layout stages

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source [file join $::env(FLOORPLAN_DIR) $level.tcl]

# Stage hooks of the layout tool, if the make include names a file of them
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

proc run_hook {name} {
  if {[llength [info procs hook_$name]]} {
    hook_$name
  }
}

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE)
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Timing set-up: the level's constraints, with their on-chip variation, at
# the slow corner, and the platform's wire values
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source [file join $::platform_dir setRC.tcl]

  # The platform gives M8 and M9 no resistance, which stops the analysis of
  # the top's grid, so the extraction rules' values stand in
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc load_stage {stage} {
  read_libraries
  read_db [file join $::build_dir $stage.odb]
  read_constraints
}

proc save_stage {stage} {
  write_db [file join $::build_dir $stage.odb]
  write_def [file join $::build_dir $stage.def]
}
