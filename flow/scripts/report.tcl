# Placed timing, area and a trial global route
source [file join [file dirname [info script]] load.tcl]

load_stage 8_placed
set reports [file join $build_dir reports]
file mkdir $reports

estimate_parasitics -placement

# Timing at the slow corner, ideal clocks
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
report_worst_slack -max -digits 1
report_tns -digits 1

# Area and utilization, cells and macros over the core
report_design_area
report_cell_usage > $reports/cells.txt

# Threshold voltage mix; the specification allows at most 32% SLVT cells
set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
  incr cells
}
dict for {vt count} $counts {
  puts [format "cells %sVT: %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}

# Scan enable tree: buffers, the largest fanout of any of its nets and the
# scan flops that it reaches
set nets [list [$block findNet scan_en]]
set buffers 0
set widest 0
set reached 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
puts "scan_en tree: $buffers buffers, largest fanout $widest, $reached scan enables reached"

# Trial global route on the flow's layers
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
run_hook report
