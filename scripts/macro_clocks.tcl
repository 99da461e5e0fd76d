# Clock arrival at each SRAM macro and at the registers around it, in OpenROAD at the slow corner
# (CORNER=FF for the fast one)
set level $::env(LEVEL)
set def_file $::env(DEF_FILE)
set sdc_file $::env(SDC_FILE)
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set report_file $::env(REPORT_FILE)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS FF}} {
  error "CORNER is SS or FF, not $corner"
}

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
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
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

# Clock arrival at each macro's clock pin, and the mean over the registers
# that drive its pins and the one register that takes its read data
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram_* [[$inst getMaster] getName]]} {
    lappend macros [get_cells [$inst getName]]
  }
}
if {[llength $macros] == 0} {
  error "$level contains no SRAM macro"
}
# Clock arrival at a macro pin or register, as the capture clock's delay of a
# path that ends there
proc clock_arrival_ps {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$path eq ""} {
    error "[get_full_name $pin] ends no timed path"
  }
  return [expr {[$path target_clk_delay] * 1e12}]
}
# Registers behind or ahead of a macro pin, through buffers, inverters and
# delay cells (the scan flops have only an inverted output)
proc pin_registers {iterm forward} {
  set found {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pin [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        if {$forward && [$other getMTerm] ne "NULL" && [[$other getMTerm] getName] eq "D"} {
          lappend found "[$inst getName]/D"
        } elseif {!$forward} {
          lappend found "[$inst getName]/D"
        }
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend pending [$inst findITerm [expr {$forward ? "Y" : "A"}]]
      }
    }
  }
  return [lsort -unique $found]
}
set report [open $report_file w]
set lines {}
foreach macro $macros {
  set name [get_full_name $macro]
  set macro_ps [clock_arrival_ps [get_pins $name/ce_in]]
  set inst [[ord::get_db_block] findInst $name]
  set starts {}
  set ends {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[regexp {^(addr_in|wd_in|we_in|ce_in)} $pin_name]} {
      lappend starts {*}[pin_registers $iterm 0]
    } elseif {[string match rd_out* $pin_name]} {
      lappend ends {*}[pin_registers $iterm 1]
    }
  }
  set launch [lmap data [lsort -unique $starts] {clock_arrival_ps [get_pins $data]}]
  set capture [lmap data [lsort -unique $ends] {clock_arrival_ps [get_pins $data]}]
  if {![llength $launch] || ![llength $capture]} {
    error "$name: no register found before or after the macro"
  }
  set launch_ps [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  set capture_ps [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
  lappend lines [list $name $macro_ps $launch_ps $capture_ps]
  puts $report [format "%s: clock %.1f ps at the macro, %.1f ps mean at its %d pin registers, %.1f ps mean at its %d read registers" \
    $name $macro_ps $launch_ps [llength $launch] $capture_ps [llength $capture]]
}
close $report
set arrivals [lmap line $lines {lindex $line 1}]
set leads [lmap line $lines {expr {[lindex $line 2] - [lindex $line 1]}}]
puts [format "Macro clocks %s (func, %s, %s): %d macros, clock at the macros %.1f to %.1f ps (skew %.1f ps), ahead of their pin registers by %.1f to %.1f ps" \
  $level $corner $parasitics [llength $lines] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
  [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
