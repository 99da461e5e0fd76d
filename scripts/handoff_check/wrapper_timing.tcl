# The top's Liberty view in a one-instance wrapper, timed against the port budgets of its SDC
set result [open $::env(RESULT_FILE) w]
proc result {args} {
  puts $::result [join $args " "]
  flush $::result
}

# The view, and the kit's buffers for the driving cell that the SDC names
set tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
}
read_liberty $::env(LIB_FILE)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)

# Budgets and derates, without path exceptions, which name pins inside the unit. Where the SDC
# counts a budget from a register's clock pin (-reference_pin), that pin's clock arrival in the
# netlist is moved into the delay itself: later data at an input, a later requirement at an
# output. OpenSTA takes that pin's late arrival for setup and its early arrival for hold. The
# derates must stay, because the view's delay arcs are nominal and only its checks carry the OCV.
set latency $::env(LATENCY)
namespace eval ::budget {}
proc ::budget::shifted {command arguments} {
  set kept {}
  set reference ""
  set skip 0
  foreach word $arguments {
    if {$skip} {
      set reference [string range $word 10 end]
      set skip 0
      continue
    }
    if {$word eq "-reference_pin"} {
      set skip 1
      continue
    }
    lappend kept $word
  }
  if {$reference eq ""} {
    return [::sta::original_$command {*}$kept]
  }
  if {![dict exists $::latency $reference]} {
    error "$command: no clock arrival measured at $reference"
  }
  lassign [dict get $::latency $reference] early late
  set setup [expr {"-min" ni $kept}]
  set hold [expr {"-max" ni $kept}]
  set index [lsearch -regexp $kept {^-?[0-9.]+([eE][-+]?[0-9]+)?$}]
  if {$index < 0} {
    error "$command $arguments: no delay value"
  }
  set delay [lindex $kept $index]
  if {$setup && $hold} {
    error "$command $arguments: a budget counted from a register needs -max or -min"
  }
  set shift [expr {$setup ? $late : $early}]
  if {$command eq "set_output_delay"} {
    set shift [expr {-$shift}]
  }
  lset kept $index [expr {$delay + $shift}]
  ::sta::original_$command {*}$kept
}

# Pins inside the unit stand for themselves, to be looked up above
foreach space {::sta:: ::} {
  if {[info commands ${space}get_pins] ne ""} {
    rename ${space}get_pins {}
  }
  proc ${space}get_pins {args} {
    return "reference:[lindex $args end]"
  }
}

foreach name {set_input_delay set_output_delay} {
  rename ::sta::$name ::sta::original_$name
  proc ::sta::$name {args} "::budget::shifted $name \$args"
  if {[info commands ::$name] ne ""} {
    rename ::$name {}
  }
  interp alias {} ::$name {} ::sta::$name
}
foreach name {current_design set_max_delay set_min_delay set_false_path set_multicycle_path} {
  foreach space {::sta:: ::} {
    if {[info commands $space$name] ne ""} {
      rename $space$name {}
    }
    proc $space$name {args} {}
  }
}
read_sdc $::env(SDC_FILE)

# Port slacks, one path each way
proc ps {value} {
  if {$value eq "INF" || abs($value) > 1e20} {
    return none
  }
  format %.2f [expr {[sta::time_ui_sta $value] * 1e12}]
}
foreach port [get_ports -filter "direction == input"] {
  foreach delay {max min} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    set slack [expr {[llength $paths] ? [ps [get_property [lindex $paths 0] slack]] : "none"}]
    result slack [get_full_name $port] $delay $slack
  }
}
foreach delay {max min} {
  foreach path [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay $delay \
                  -group_path_count 100000 -endpoint_path_count 1] {
    result slack [get_full_name [get_property $path endpoint]] $delay [ps [get_property $path slack]]
  }
}
result done
close $result
