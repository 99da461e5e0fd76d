# Test-enable ECO, first session: the clock gates, their test-enable nets
# and the scan_en pins that a jumper may land on
source [file join [file dirname [info script]] load.tcl]

read_physical
read_def $::env(START_DEF)
set block [ord::get_db_block]
set plan_file $::env(PLAN_FILE)

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

# Clock gates and their test-enable nets
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICGx* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "no clock gate found"
}
set test_nets {}
foreach gate $gates {
  set net [[$gate findITerm SE] getNet]
  if {[lsearch -exact $test_nets $net] < 0} {
    lappend test_nets $net
  }
}

# scan_en and its repeaters; an inverter flips the polarity, and the hold
# delay cells on the way are counted
set polarity [dict create]
set delays [dict create]
set queue [list [list [$block findNet scan_en] 0 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted delay
  set queue [lrange $queue 1 end]
  if {[dict exists $polarity [$net getName]]} {
    continue
  }
  dict set polarity [$net getName] $inverted
  dict set delays [$net getName] $delay
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [$master getName]]} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$inverted ^ [string match INV* [$master getName]]}] \
          [expr {$delay + [string match HB* [$master getName]]}]]
      }
    }
  }
}

# Scan_en pins of true polarity that a jumper may land on. Weak drivers are
# left out, since the jumper brings the gates' old test-enable wiring along.
set landings {}
dict for {name inverted} $polarity {
  if {$inverted || $name eq "scan_en"} {
    continue
  }
  set net [$block findNet $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "NULL" || [regexp {^HB|xp|^INVx1_|^BUFx2_} [$driver getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend landings $iterm
  }
}

# The test-enable nets with their drivers and loads, and every landing, for
# the cut and the choice of landing
set plan [open $plan_file w]
foreach net $test_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [pin_name $iterm]
    }
  }
  if {$driver eq ""} {
    error "test-enable net [$net getName] has no driver"
  }

  # The scan_en nets that fed the old driver's cone. The gates keep taking
  # scan_en from there, so its arrival changes only by the cone's delay.
  set sources {}
  set visited {}
  set queue [list [$driver getInst]]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $visited $inst] >= 0} {
      continue
    }
    lappend visited $inst
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {![$iterm isInputSignal] || $input_net eq "NULL"} {
        continue
      }
      if {[dict exists $polarity [$input_net getName]]} {
        if {![dict get $polarity [$input_net getName]]} {
          lappend sources [$input_net getName]
        }
      } else {
        foreach source [$input_net getITerms] {
          if {[$source isOutputSignal] && [llength $visited] < 8} {
            lappend queue [$source getInst]
          }
        }
      }
    }
  }
  set box [$driver getBBox]
  puts $plan [list net [$net getName] driver [pin_name $driver] \
    driver_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] loads $loads sources [lsort -unique $sources]]
}
foreach landing $landings {
  set box [$landing getBBox]
  puts $plan [list landing [pin_name $landing] scan_net [[$landing getNet] getName] center [pin_center $landing] \
    box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] delays [dict get $delays [[$landing getNet] getName]]]
}
close $plan
