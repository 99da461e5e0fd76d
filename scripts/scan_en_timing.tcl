# scan_en setup and hold at the select pins of the clock gates and scan flops, shift clocks, one corner

# Each line reaches the log at once, so that a crash of the timer still shows how far it came
fconfigure stdout -buffering line

set level $::env(LEVEL)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set run $::env(RUN)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries of the corner. The sequential views come from the run's own copy, whose clock gate
# arcs carry no state condition (see scan_en_timing.py). The SRAM views are typical-only.
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# Netlists, linked under the level
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level

# Partition instances of a flat run
set instance_levels {}
if {$::env(INSTANCES) ne ""} {
  set placed {}
  foreach cell [get_cells *] {
    dict lappend placed [get_property $cell ref_name] [get_full_name $cell]
  }
  dict for {part names} $::env(INSTANCES) {
    if {![dict exists $placed $part]} {
      error "$level has no instance of $part"
    }
    if {[lsort [dict get $placed $part]] ne [lsort $names]} {
      error "$level places $part as [lsort [dict get $placed $part]], the parasitics as [lsort $names]"
    }
    foreach name $names {
      dict set instance_levels $name $part
    }
  }
}

# Parasitics before constraints, so that the port budgets take their mean arrival from the routed tree
read_spef $::env(SPEF_FILE)

# Shift constraints with scan_en released. test_mode stays at 1 unless the run frees it, which
# release 1.1 needs because its gates take scan_en through an OR with test_mode.
set ::env(SIGNOFF_MODE) shift
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# The top's SDC names no SRAM, so the partitions' 10% derate of the typical-only views is set here
foreach macro {fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
set scan_en [get_ports scan_en]
unset_case_analysis $scan_en
if {$::env(FREE_TEST_MODE)} {
  unset_case_analysis [get_ports test_mode]
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Port budget of scan_en as the constraints set it, read back from its reference register. The
# constraints' helper keeps the register that it chose for each clock in ::clock_arrival::chosen.
set budget {}
set budget_clock ""
array set ::clock_arrival::chosen {}
foreach delay {max min} {
  set ends [find_timing_paths -from $scan_en -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "scan_en reaches no timed endpoint"
  }
  set end [lindex $ends 0]
  set start [[[$end path] start_path] arrival]
  set budget_clock [get_name [get_property $end startpoint_clock]]
  set references [lsort -unique [lmap {label pin} [array get ::clock_arrival::chosen $budget_clock,*] {set pin}]]
  if {[llength $references] != 1} {
    error "scan_en is timed on $budget_clock, which has [llength $references] reference registers"
  }
  set reference [lindex $references 0]
  set edge_arrival [get_property $reference arrival_${delay}_rise]
  dict set budget $delay [expr {[ps $start] - $edge_arrival}]
}
puts [format "Scan enable budget: clock=%s min=%.1f max=%.1f reference=%s" $budget_clock \
  [dict get $budget min] [dict get $budget max] [get_full_name $reference]]

# A scan flop on another clock (hclk at the top) takes scan_en with the same budget against its
# own clock. The budget's clock then reaches it only across the asynchronous exceptions, so every
# path below is kept only where launch and capture clock agree.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name eq $budget_clock} {
    continue
  }
  set_input_delay {*}[at_mean_arrival $name] -max [dict get $budget max] -add_delay $scan_en
  set_input_delay {*}[at_mean_arrival $name] -min [dict get $budget min] -add_delay $scan_en
}

# Select pins by level and kind
set selects {}
foreach {kind pattern} {gate ICGx* flop SDFH* flop SDFL*} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"] {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SE"]
    if {$pin eq ""} {
      error "[get_full_name $cell] ([get_property $cell ref_name]) has no SE pin"
    }
    set owner $level
    set instance [lindex [split [get_full_name $cell] /] 0]
    if {[dict exists $instance_levels $instance]} {
      set owner [dict get $instance_levels $instance]
    }
    dict lappend selects [list $owner $kind] $pin
  }
}

# Worst path to each select pin, launched and captured on one clock. A search frees the path
# ends of the one before, so every figure is read out at once.
proc select_paths {pins delay} {
  set count [llength [all_clocks]]
  set ends [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay -sort_by_slack \
    -group_path_count [expr {[llength $pins] * $count}] -endpoint_path_count $count]
  set found {}
  foreach end $ends {
    set launch [get_name [get_property $end startpoint_clock]]
    set capture [get_name [$end target_clk]]
    if {$launch ne $capture} {
      continue
    }
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    if {[dict exists $found $pin] && $slack >= [dict get $found $pin slack]} {
      continue
    }
    dict set found $pin [dict create object [$end pin] slack $slack clock $capture arrival [$end data_arrival_time] \
      port [[[$end path] start_path] arrival] latency [$end target_clk_delay] library [$end margin]]
  }
  return $found
}

set clock_count [llength [all_clocks]]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 0 0 1 1 1 0 0
dict for {key pins} $selects {
  lassign $key owner kind
  set worst [dict create max [select_paths $pins max] min [select_paths $pins min]]

  # Pins that no path of either kind reaches, with their constant value if the case analysis gives one
  set unreached {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $worst max $name] || ![dict exists $worst min $name]} {
      lappend unreached $pin
    }
  }
  puts "Scan enable pins: level=$owner kind=$kind found=[llength $pins] unreached=[llength $unreached]"
  foreach pin [lrange $unreached 0 9] {
    puts "Scan enable unreached: level=$owner kind=$kind pin=[get_full_name $pin] value=[sta::pin_sim_logic_value $pin]"
  }

  # Groups by capture clock: worst slack and its endpoint, and the arrival range over every pin
  set groups {}
  foreach delay {max min} {
    dict for {pin path} [dict get $worst $delay] {
      set capture [dict get $path clock]
      set arrival [dict get $path arrival]
      dict update groups $capture group {
        dict incr group pins,$delay
        if {![dict exists $group worst,$delay] || [dict get $path slack] < [dict get $group worst,$delay slack]} {
          dict set group worst,$delay $path
          dict set group pin,$delay $pin
        }
        if {![dict exists $group early,$delay] || $arrival < [dict get $group early,$delay]} {
          dict set group early,$delay $arrival
        }
        if {![dict exists $group late,$delay] || $arrival > [dict get $group late,$delay]} {
          dict set group late,$delay $arrival
        }
      }
    }
  }

  dict for {capture group} $groups {
    if {![dict exists $group worst,max] || ![dict exists $group worst,min]} {
      puts "Scan enable one-sided: level=$owner kind=$kind clock=$capture"
      continue
    }
    set fields [list level=$owner kind=$kind clock=$capture \
      period=[format %.1f [get_property [get_clocks $capture] period]] \
      setup_pins=[dict get $group pins,max] hold_pins=[dict get $group pins,min]]
    foreach {check delay} {setup max hold min} {
      set path [dict get $group worst,$delay]
      lappend fields ${check}_slack=[ps [dict get $path slack]] ${check}_endpoint=[dict get $group pin,$delay] \
        ${check}_port=[ps [dict get $path port]] ${check}_latency=[ps [dict get $path latency]] \
        ${check}_library=[ps [dict get $path library]]
    }
    lappend fields arrival_min=[ps [dict get $group early,min]] arrival_max=[ps [dict get $group late,max]]
    puts "Scan enable group: [join $fields { }]"

    # The group's worst setup and hold paths in full
    set file $report_dir/$run.$owner.$kind.$capture.txt
    set out [open $file w]
    puts $out "$run: scan_en to the $kind select pins of $owner on $capture, [string toupper $corner]\n"
    close $out
    foreach delay {max min} {
      set ends [find_timing_paths -from $scan_en -to [dict get $group worst,$delay object] -path_delay $delay \
        -group_path_count $clock_count -endpoint_path_count $clock_count]
      set ends [lmap end $ends {
        if {[get_name [get_property $end startpoint_clock]] ne $capture} continue
        set end
      }]
      sta::redirect_file_append_begin $file
      sta::report_path_ends [lrange $ends 0 0]
      sta::redirect_file_end
    }
  }
}

# Drivers whose net has loads but no parasitics, and drivers whose network misses a load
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
puts "Scan enable annotation: bare=[llength $bare] partial=[llength $partial]"
foreach name [lrange [concat $bare $partial] 0 9] {
  puts "Scan enable unannotated: $name"
}
puts "Scan enable done: $run"
