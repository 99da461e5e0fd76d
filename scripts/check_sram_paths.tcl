# Setup slack of the functional SRAM paths of one level, in OpenROAD at the slow corner
set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set sdc_file $::env(SDC_FILE)
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set report_file $::env(REPORT_FILE)
set limit_ps 45.0
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# Kit and macro views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_libs [glob $lib_dir/fakeram_256x*.lib]
foreach lib $macro_libs {
  read_lef $lef_dir/[file rootname [file tail $lib]].lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Layout and constraints. A SPEF comes from a routed layout, whose clock tree is built, so its clocks
# are propagated and the port budgets are taken from the tree's mean arrival.
read_def $def_file
if {[[ord::get_db_block] getName] ne $level} {
  error "$def_file holds [[ord::get_db_block] getName], not $level"
}
set ::env(SIGNOFF_MODE) func
if {$spef_file ne ""} {
  set clock_tree_built 1
}
read_sdc $sdc_file
if {$spef_file ne ""} {
  set_propagated_clock [all_clocks]
}

# Parasitics
source $platform/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "parasitics from [file tail $spef_file], propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates, ideal clocks"
}

# A SPEF of another layout leaves loaded nets without parasitics. Placement
# estimates leave the ideal clock nets out, the gated macro clocks among them.
if {$spef_file ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare 0
  set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)(?:Found|$)} $annotation] 1]
  foreach name [split [string trim $listing] "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [sta::get_port_pin [get_ports $name]]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      incr bare
    }
  }
  if {$bare} {
    error "$bare loaded drivers have no parasitics"
  }
}

# Functional SRAM paths of every macro
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    lappend macros [get_cells [$inst getName]]
  }
}
if {[llength $macros] == 0} {
  error "$level contains no SRAM macro"
}
# A path end is freed by the next search, so its slack is read at once
proc worst_slack_ps {name kind args} {
  set path [lindex [find_timing_paths -path_delay max {*}$args -sort_by_slack] 0]
  if {$path eq ""} {
    error "$name has no constrained $kind path"
  }
  return [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}]
}

set report [open $report_file w]
set gate_enables {}
set worst_read ""
set worst_pin ""
foreach macro $macros {
  set name [get_full_name $macro]
  set outputs [get_pins $name/rd_out*]
  set inputs [get_pins [list $name/addr_in* $name/wd_in* $name/we_in $name/ce_in]]
  set read_ps [worst_slack_ps $name "read data" -through $outputs]
  set pin_ps [worst_slack_ps $name "address, data or enable" -to $inputs]

  # The macro's clock gate: its enable is one of the macro's enable paths
  set gate_pins [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/clk]] -filter "direction == output"]
  if {[llength $gate_pins] != 1 || ![string match ICG* [get_property [get_cells -of_objects $gate_pins] ref_name]]} {
    error "$name/clk is not driven by a clock gate"
  }
  set gate [get_full_name [get_cells -of_objects $gate_pins]]
  set gate_ps [worst_slack_ps $name "gate enable" -to [get_pins $gate/ENA]]
  lappend gate_enables [get_pins $gate/ENA]
  puts $report [format "%s: read data %.1f ps, address, data and enables %.1f ps, gate enable %.1f ps at %s" \
    $name $read_ps $pin_ps $gate_ps $gate]
  set pin_ps [expr {min($pin_ps, $gate_ps)}]
  if {$worst_read eq "" || $read_ps < [lindex $worst_read 0]} {
    set worst_read [list $read_ps $name]
  }
  if {$worst_pin eq "" || $pin_ps < [lindex $worst_pin 0]} {
    set worst_pin [list $pin_ps $name]
  }
}
close $report
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] \
  -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input && name != clk"] \
  -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay max -to $gate_enables -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 >> $report_file

# The kit's SRAM views are typical-only, which the constraints cover with a 10% derate
set estimate ""
foreach lib $macro_libs {
  set file [open $lib]
  set text [read $file]
  close $file
  if {[regexp {default_operating_conditions\s*:\s*"?tt} $text]} {
    set estimate ", estimate (typical-only SRAM view)"
  }
}

set worst [expr {min([lindex $worst_read 0], [lindex $worst_pin 0])}]
set verdict [expr {$worst >= $limit_ps ? "PASS" : "FAIL"}]
puts [format "SRAM paths %s (func, SS, %s): read data %.1f ps at %s, address, data, enables and gate enables %.1f ps at %s%s (limit %.0f ps) %s" \
  $level $parasitics {*}$worst_read {*}$worst_pin $estimate $limit_ps $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
