# Mean clock arrival at a routed partition's registers, from its clk pin, for the top's tree
source [file join [file dirname [info script]] load.tcl]

set corner $::env(SEGMENT_CORNER)
if {$corner eq "fast"} {
  set ::env(LIB_FILES) $::env(FAST_LIB_FILES)
}
set ::clock_tree_built 1
load_stage final
read_spef [file join $build_dir final.spef]

set lates {}
set earlies {}
foreach pin [all_registers -clock_pins -clock clk] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} {
    continue
  }
  lappend lates [get_property $pin arrival_max_rise]
  lappend earlies [get_property $pin arrival_min_rise]
}
if {![llength $lates]} {
  error "no registers on clk"
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
puts [format "partition clock %s %s: %d registers, late mean %.1f ps (%.1f to %.1f), early mean %.1f ps" \
  $level $corner [llength $lates] [mean $lates] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] [mean $earlies]]
