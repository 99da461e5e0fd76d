# Flat timing of the top with every partition's netlist and parasitics, in one mode, at SS and FF
set top $::env(TOP)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries of both corners. The SRAM views are typical-only, so both corners read the same one.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Netlists of every level, linked under the top
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $top

# Constraints. The top's SDC names no SRAM, so the partitions' 10% derate for the typical-only
# views is set here again.
set ::env(SIGNOFF_MODE) $mode
if {$::env(PROPAGATED)} {
  set clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$::env(PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Parasitics of the whole unit, with every net across a partition pin joined into one network
set instances {}
foreach cell [get_cells *] {
  dict lappend instances [get_property $cell ref_name] [get_full_name $cell]
}
set partitions {}
dict for {level names} $::env(INSTANCES) {
  if {![dict exists $instances $level]} {
    error "$top has no instance of $level"
  }
  if {[lsort [dict get $instances $level]] ne [lsort $names]} {
    error "$top places $level as [lsort [dict get $instances $level]], the parasitics as [lsort $names]"
  }
  lappend partitions "[llength $names] x $level"
}
read_spef $::env(SPEF_FILE)
puts "Flat $mode: partitions [join $partitions {, }]"

# Setup at SS, hold at SS and FF. Path ends are freed by the next search, so each slack is read at once.
proc worst {delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0]
  set count 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr count
    }
  }
  if {[llength $paths] == 0} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack]
  }
  if {[llength $paths] == 0} {
    error "no constrained $delay path at $scene"
  }
  list [expr {[sta::time_ui_sta [get_property [lindex $paths 0] slack]] * 1e12}] $count
}

set results {}
foreach {check delay scene} {setup max ss hold min ss hold min ff} {
  lassign [worst $delay $scene] slack count
  report_checks -path_delay $delay -scenes $scene -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $report_dir/$mode.$check.$scene.txt
  lappend results [format "%s %s %.1f ps (%d negative)" $check [string toupper $scene] $slack $count]
}
puts "Flat $mode: [join $results {, }]"

# Drivers whose net has loads but no parasitics, and drivers whose network misses a load. With the
# networks joined at the partition pins, a net across a pin with one side missing is partial.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set partial {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$section eq "partially unannotated"} {
    lappend partial $name
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count
if {$partial_count != [llength $partial]} {
  error "read [llength $partial] of $partial_count partially annotated drivers"
}
puts "Flat $mode: annotation, [llength $bare] loaded drivers without parasitics, [llength $partial] drivers partly annotated"
if {[llength $bare]} {
  puts "Flat $mode: without parasitics: [lrange $bare 0 9]"
}
if {[llength $partial]} {
  puts "Flat $mode: partly annotated: [lrange $partial 0 9]"
}
