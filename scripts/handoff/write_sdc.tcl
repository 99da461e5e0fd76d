# Constraints of one level, mode and corner as the sign-off reads them, written back by the timer
set out $::env(OUT)

# Final layout at the corner
read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def [file join $::env(LAYOUT) final.def]
read_spef [file join $::env(LAYOUT) final.spef]

# Committed constraints in the mode, after the clock tree
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
source $::env(SDC_FILE)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# The SDC asked for arrivals before its loads were final, so the parasitics are read again, as the
# sign-off does
read_spef [file join $::env(LAYOUT) final.spef]

set_cmd_units -time ps -capacitance fF
write_sdc -no_timestamp -digits 3 $out.sdc

# Every port, so that whole buses can be written as one pattern
set file [open $out.ports w]
foreach port [get_ports *] {
  puts $file [get_full_name $port]
}
close $file

# Clock gates, for the modes that hold their test enable
set file [open $out.gates w]
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    puts $file [get_full_name $cell]
  }
}
close $file

# Reference pins and the input ports that count from each
set file [open $out.sdc]
set referenced {}
foreach line [split [read $file] \n] {
  if {[regexp {^set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} $line -> clock pin port]} {
    dict lappend referenced [list $clock $pin] $port
  }
}
close $file

# Arrival of a reference pin, read off the input external delay of a path from one of its ports
proc reference_arrival {port side} {
  set report $::out.path
  report_checks -from [get_ports $port] -path_delay $side -format full -digits 3 > $report
  set file [open $report]
  set text [read $file]
  close $file
  file delete $report
  set edge ""
  foreach line [split $text \n] {
    if {$edge eq "" && [regexp {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      set edge $time
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S*\s*input external delay} $line -> delay time]} {
      return [format %.3f [expr {$time - $delay - $edge}]]
    }
  }
  return ""
}

set table [open $out.tsv w]
puts $table "clock\tpin\tearly_ps\tlate_ps\tport"
dict for {key ports} $referenced {
  lassign $key clock pin
  set found 0
  foreach port $ports {
    set early [reference_arrival $port min]
    set late [reference_arrival $port max]
    if {$early ne "" && $late ne ""} {
      puts $table "$clock\t$pin\t$early\t$late\t$port"
      set found 1
      break
    }
  }
  if {!$found} {
    error "no timed path from any input port that counts from $pin"
  }
}
close $table
