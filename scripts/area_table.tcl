# Area of one level's layout by cell class and by floorplan region
set level $::env(LEVEL)
set report_file $::env(AREA_FILE)
source [file join $::env(FLOORPLAN_DIR) $level.tcl]
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $report_file w]
proc say {text} {
  puts $::report $text
  puts $text
}
proc fail {text} {
  say "area table $::level: FAIL, $text"
  close $::report
  exit 1
}

# Rectangles are {x0 y0 x1 y1} in um
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

# Area of the union of rects inside one window, on the grid of their edges
proc covered {rects window} {
  set xs [list [lindex $window 0] [lindex $window 2]]
  set ys [list [lindex $window 1] [lindex $window 3]]
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
    lappend ys [lindex $rect 1] [lindex $rect 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set piece [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      set x [expr {([lindex $piece 0] + [lindex $piece 2]) / 2}]
      set y [expr {([lindex $piece 1] + [lindex $piece 3]) / 2}]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set area [expr {$area + [overlap $piece $window]}]
          break
        }
      }
    }
  }
  return $area
}

proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}

# Outline
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {abs($die_x1 - [lindex $die_size 0]) > 0.001 || abs($die_y1 - [lindex $die_size 1]) > 0.001} {
  fail "the database's die [format {%.3f x %.3f} $die_x1 $die_y1] is not the floorplan's $die_size"
}
say "area table $level"
say "database $::env(ODB_FILE)"
say [format "die   %9.3f x %8.3f um  %10.1f um2" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_area]
say [format "core  %9.3f x %8.3f um  %10.1f um2" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area]

# Cell classes. Clock cells drive a clock net or gate a clock. Hold cells
# are the repair's hold buffers (hold*), whether buffers or delay cells, and
# the delay cells that repair puts on ports and long wires count as buffers.
set classes {logic hold buffer clock tap fill decap}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set macros {}
set halos {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set rect [box_um [$inst getBBox]]
  if {[$master isBlock]} {
    lassign $rect x0 y0 x1 y1
    lappend macros $rect
    lappend halos [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    set owned 0
    foreach {owner place} $macro_places {
      if {[$inst getName] eq $owner || [regexp "^$owner\[./\]" [$inst getName]]} {
        lassign $place x y
        if {abs($x - $x0) > 0.001 || abs($y - $y0) > 0.001} {
          fail [format "%s stands at %.3f %.3f, the floorplan settings put it at %.3f %.3f" [$inst getName] $x0 $y0 $x $y]
        }
        incr owned
      }
    }
    if {$owned != 1} {
      fail "[$inst getName] has no place of its own in the floorplan settings"
    }
    continue
  }
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {[string match FILLER* $name]} {
    set class fill
  } elseif {[string match DECAP* $name]} {
    set class decap
  } elseif {[string match TAPCELL* $name]} {
    set class tap
  } elseif {$clock_driver || [string match ICG* $name] || [string match CKINV* $name]} {
    set class clock
  } elseif {[string match hold* [$inst getName]]} {
    set class hold
  } elseif {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
    set class buffer
  } else {
    set class logic
  }
  incr count($class)
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set area($class) [expr {$area($class) + $cell_area}]
  if {$class ni {fill decap}} {
    lappend cells $rect
  }
}
if {[llength $macros] == 0} {
  fail "no macros"
}

set macro_area 0.0
foreach rect $macros {
  set macro_area [expr {$macro_area + [overlap $rect $die]}]
}
set blocked_area [covered [concat $macros $halos] $core]
say [format "macros %d  %10.1f um2, halos of %.3f um %8.1f um2 in the core" [llength $macros] $macro_area $macro_halo [expr {$blocked_area - $macro_area}]]

say ""
say "class      cells     area_um2"
set cell_area 0.0
set cell_count 0
foreach class $classes {
  say [format "%-8s %7d %12.1f" $class $count($class) $area($class)]
  if {$class ni {fill decap}} {
    set cell_area [expr {$cell_area + $area($class)}]
    incr cell_count $count($class)
  }
}
say [format "%-8s %7d %12.1f  (fill and decap apart)" cells $cell_count $cell_area]
set free_area [expr {$core_area - $blocked_area}]
say [format "utilization %.2f%% (cells and macros over the core)" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
say [format "density %.2f%% (cells over the %.1f um2 that macros and halos leave free)" [expr {100 * $cell_area / $free_area}] $free_area]

# Regions, from the floorplan settings; together they must tile the die
set margins [list \
  [list $die_x0 $die_y0 $die_x1 $core_y0] [list $die_x0 $core_y1 $die_x1 $die_y1] \
  [list $die_x0 $core_y0 $core_x0 $core_y1] [list $core_x1 $core_y0 $die_x1 $core_y1]]
switch $level {
  vpu_lane_group {
    set band_y0 [expr {$column_y - $macro_halo}]
    set band_y1 [expr {$upper_y + $sram_h + $macro_halo}]
    set band_x1 [expr {[lindex $column_x 2] + $sram_w + $macro_halo}]
    set collar_x0 [expr {[lindex $column_x 0] + $sram_w + $macro_halo}]
    set collar_x1 [expr {[lindex $column_x 1] - $macro_halo}]
    set regions [list \
      "macro columns" [list [list $core_x0 $band_y0 $collar_x0 $band_y1] [list $collar_x1 $band_y0 $band_x1 $band_y1]] \
      "collar channel" [list [list $collar_x0 $band_y0 $collar_x1 $band_y1]] \
      "north rows" [list [list $core_x0 $band_y1 $band_x1 $core_y1]] \
      "south rows" [list [list $core_x0 $core_y0 $band_x1 $band_y0]] \
      "lanes" [list [list $band_x1 $core_y0 $core_x1 $core_y1]] \
      "margins" $margins]
  }
  vpu_permute {
    set band_y0 [expr {$column_y - $macro_halo}]
    set band_y1 [expr {$upper_y + $sram_h + $macro_halo}]
    set columns_x0 [expr {$west_x - $macro_halo}]
    set columns_x1 [expr {$west_x + 2 * $sram_w + $macro_halo}]
    set regions [list \
      "macro columns" [list [list $columns_x0 $band_y0 $columns_x1 $band_y1]] \
      "west network" [list [list $core_x0 $band_y0 $columns_x0 $band_y1]] \
      "east network" [list [list $columns_x1 $band_y0 $core_x1 $band_y1]] \
      "north rows" [list [list $core_x0 $band_y1 $core_x1 $core_y1]] \
      "south rows" [list [list $core_x0 $core_y0 $core_x1 $band_y0]] \
      "margins" $margins]
  }
  vpu_top {
    set partitions {}
    foreach {owner place} $macro_places {
      lassign $place x y
      set size [expr {$owner eq "u_permute" ? $permute_die : $lane_group_die}]
      lappend partitions [list $x $y [expr {$x + [lindex $size 0]}] [expr {$y + [lindex $size 1]}]]
    }
    set lower_top [expr {$margin_y + $lane_group_h}]
    set regions [list \
      "strip" [list [list $core_x0 $channel_top $core_x1 $core_y1]] \
      "lane group channels" [list [list $margin_x $lower_top [expr {$margin_x + $lane_group_w}] $upper_y] \
                                  [list $east_x $lower_top [expr {$east_x + $lane_group_w}] $upper_y]] \
      "plain channels" $keepouts \
      "partitions" $partitions \
      "margins" $margins]
  }
  default {
    fail "no regions for this level"
  }
}

say ""
say "region                 area_um2  blocked_um2  free_um2  cells_um2  density"
set sum_area 0.0
set sum_blocked 0.0
set sum_cells 0.0
foreach {region rects} $regions {
  if {[llength $rects] == 0} {
    fail "region $region has no rectangles"
  }
  set region_area 0.0
  set region_blocked 0.0
  set region_cells 0.0
  foreach window $rects {
    lassign $window x0 y0 x1 y1
    set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
    set region_blocked [expr {$region_blocked + [covered [concat $macros $halos] $window]}]
    foreach rect $cells {
      set region_cells [expr {$region_cells + [overlap $rect $window]}]
    }
  }
  set region_free [expr {$region_area - $region_blocked}]
  set density [expr {$region_free > 0.001 ? [format %.2f%% [expr {100 * $region_cells / $region_free}]] : "-"}]
  say [format "%-20s %10.1f %12.1f %9.1f %10.1f  %s" $region $region_area $region_blocked $region_free $region_cells $density]
  set sum_area [expr {$sum_area + $region_area}]
  set sum_blocked [expr {$sum_blocked + $region_blocked}]
  set sum_cells [expr {$sum_cells + $region_cells}]
}
say [format "%-20s %10.1f %12.1f %9.1f %10.1f" "sum of regions" $sum_area $sum_blocked [expr {$sum_area - $sum_blocked}] $sum_cells]

# Sums. Macros and halos may stand beyond the core, so the blocked total is
# taken over the die here.
set die_blocked [covered [concat $macros $halos] $die]
foreach {what sum total} [list "die area" $sum_area $die_area "blocked area" $sum_blocked $die_blocked "cell area" $sum_cells $cell_area] {
  if {abs($sum - $total) > 0.1} {
    fail [format "the regions' %s is %.2f um2, the level's %.2f um2" $what $sum $total]
  }
}

# Nets in the top's channels, from the global route's guides that the
# database keeps. A net crosses a channel when its guides there reach both
# long edges, and any other net there runs along it or ends in it.
if {$level eq "vpu_top"} {
  set channels [list "west lane group channel" [lindex $regions 3 0] "east lane group channel" [lindex $regions 3 1] \
                     "west plain channel" [lindex $keepouts 0] "east plain channel" [lindex $keepouts 1]]
  say ""
  say "channel                    width_um  nets  crossing  along"
  set guided 0
  foreach {channel window} $channels {
    lassign $window x0 y0 x1 y1
    set vertical [expr {$y1 - $y0 > $x1 - $x0}]
    set nets 0
    set crossing 0
    foreach net [$block getNets] {
      set low {}
      set high {}
      foreach guide [$net getGuides] {
        lassign [box_um [$guide getBox]] gx0 gy0 gx1 gy1
        set x [expr {($gx0 + $gx1) / 2}]
        set y [expr {($gy0 + $gy1) / 2}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
          continue
        }
        set step [expr {$vertical ? $gx1 - $gx0 : $gy1 - $gy0}]
        set across [expr {$vertical ? $x : $y}]
        if {$low eq {} || $across < $low} { set low $across }
        if {$high eq {} || $across > $high} { set high $across }
      }
      if {$low eq {}} {
        continue
      }
      incr nets
      set edge0 [expr {$vertical ? $x0 : $y0}]
      set edge1 [expr {$vertical ? $x1 : $y1}]
      if {$low - $edge0 < $step && $edge1 - $high < $step} {
        incr crossing
      }
    }
    incr guided $nets
    say [format "%-24s %10.3f %5d %9d %6d" $channel [expr {$vertical ? $x1 - $x0 : $y1 - $y0}] $nets $crossing [expr {$nets - $crossing}]]
  }
  if {$guided == 0} {
    fail "the database holds no global-route guides in the channels"
  }
}
say "area table $level: PASS, every region sum within 0.1 um2 of its total"
close $report
