# One level's hand-off netlist with its SPEF and one mode's SDC, read in a fresh session
set level $::env(LEVEL)
set result [open $::env(RESULT_FILE) w]
proc result {args} {
  puts $::result [join $args " "]
  flush $::result
}

# Kit and view libraries of the corner
set tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

# Link. The physical-only cells have no timing view and become black boxes, which check.py allows
# by name; any other black box fails there.
puts "MARK link begin"
read_verilog $::env(NETLIST)
link_design $level
puts "MARK link end"
result linked

# Ports as the netlist declares them
set ports [[[sta::top_instance] cell] port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set bits [get_name $port]
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [get_name [$members next]]
    }
    $members finish
  }
  result port [get_name $port] [sta::port_direction $port] [llength $bits] {*}$bits
}
$ports finish

read_spef $::env(SPEF_FILE)

# Constraints. Every message between the marks counts against the SDC.
puts "MARK sdc begin"
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  puts "Error: $message"
}
puts "MARK sdc end"

# Completeness
puts "MARK check_setup begin"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "MARK check_setup end"

# A port without a delay passes only where a path constraint (set_max_delay) times it instead
sta::with_output_to_variable text {check_setup -verbose -no_input_delay -no_output_delay}
foreach line [split $text "\n"] {
  if {![string match "  *" $line]} {
    continue
  }
  set port [get_ports -quiet [string trim $line]]
  if {$port eq ""} {
    continue
  }
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $port -path_delay max -group_path_count 1]
  set timed [expr {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] ne "INF"}]
  result undelayed [get_full_name $port] $direction $timed
}

puts "MARK annotation begin"
report_parasitic_annotation -report_unannotated
puts "MARK annotation end"

# Drivers that the SPEF leaves out, and whether their nets have a load. The report lists them
# after its first count and the partially annotated ones, indented with their loads, after the second.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section 0
foreach line [split $text "\n"] {
  if {[string match "Found *" $line]} {
    incr section
    continue
  }
  if {$section != 1 || [string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  set net ""
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  }
  set loads -1
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  }
  result unannotated $name $loads
}

# Worst slacks, in ps
proc ps {value} {
  if {$value eq "INF" || abs($value) > 1e20} {
    return none
  }
  format %.2f [expr {[sta::time_ui_sta $value] * 1e12}]
}
proc worst_path_slack {paths} {
  if {[llength $paths] == 0} {
    return none
  }
  ps [get_property [lindex $paths 0] slack]
}
foreach delay {max min} {
  result worst $delay [worst_path_slack [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]]
}

# Worst hold path and the parts of its slack, read from its report: the launch side down to the
# data arrival, then the capture side down to the required time. A propagated clock is listed pin
# by pin, so the launch clock is the arrival just before the startpoint's own line, and the capture
# clock is taken from the path. The report frees the path, so that is read first.
set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
if {[llength $paths] > 0 && [ps [get_property [lindex $paths 0] slack]] ne "none"} {
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set parts [dict create launch_edge none launch_clock none input_delay 0 arrival none capture_edge none \
               capture_clock [sta::time_sta_ui [$path target_clk_delay]] uncertainty 0 crpr 0 hold_time 0 \
               output_delay 0 required none]
  sta::with_output_to_variable text {
    report_checks -path_delay min -sort_by_slack -group_path_count 1 -format full_clock -digits 3
  }
  puts "MARK hold path begin\n$text\nMARK hold path end"

  set side launch
  set previous none
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
      dict set parts arrival $time
      set side capture
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line -> time]} {
      dict set parts required $time
      break
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]?\s*(.*?)\s*$} $line -> delay time description]} {
      continue
    }
    if {$side eq "launch" && [string first "$start (" $description] == 0 && [dict get $parts launch_clock] eq "none"
        && $previous ne "none" && [dict get $parts launch_edge] ne "none"} {
      dict set parts launch_clock [expr {$previous - [dict get $parts launch_edge]}]
    }
    set previous $time
    switch -glob -- $description {
      "clock * edge)" {
        dict set parts ${side}_edge $time
      }
      "clock network delay*" {
        if {$side eq "launch"} {
          dict set parts launch_clock $delay
        }
      }
      "input external delay" {
        dict set parts input_delay $delay
      }
      "clock uncertainty" {
        dict set parts uncertainty $delay
      }
      "clock reconvergence pessimism" {
        dict set parts crpr $delay
      }
      "library hold time" {
        dict set parts hold_time $delay
      }
      "output external delay" {
        dict set parts output_delay $delay
      }
    }
  }

  set fields [list $start $end]
  dict for {name value} $parts {
    if {$value ne "none"} {
      set value [ps $value]
    }
    lappend fields $name $value
  }
  result hold_path {*}$fields
}

# Outputs timed one way only: a port that lost its -max or its -min budget is not unconstrained
set timed {}
foreach delay {max min} {
  foreach path [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay $delay \
                  -group_path_count 100000 -endpoint_path_count 1] {
    dict lappend timed [get_full_name [get_property $path endpoint]] $delay
  }
}
dict for {port delays} $timed {
  if {[llength $delays] == 1} {
    result one_sided $port $delays
  }
}

# Clock arrival at the registers that the SDC counts port budgets from, early and late
foreach name $::env(REFERENCE_PINS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    result reference $name missing
    continue
  }
  sta::with_output_to_variable text [list report_arrival $pin]
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    result reference $name $clock $early $late
  }
}

# Port slacks, one path each way, for the comparison with the wrapper around the Liberty view
if {$::env(PORT_SLACKS)} {
  foreach port [get_ports -filter "direction == input"] {
    foreach delay {max min} {
      result slack [get_full_name $port] $delay [worst_path_slack [find_timing_paths -from $port -path_delay $delay -group_path_count 1]]
    }
  }
  foreach delay {max min} {
    foreach path [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1] {
      result slack [get_full_name [get_property $path endpoint]] $delay [ps [get_property $path slack]]
    }
  }
}
result done
close $result
