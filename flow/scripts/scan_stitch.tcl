# Scan stitching by location, after global placement. Chains follow clock
# domains, run from a free scan_in port to the scan_out port of the same
# index and hold at most scan_chain_limit flops each.
source [file join [file dirname [info script]] load.tcl]

load_stage 6_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock domain of a flop: the port that its clock pin traces back to,
# through buffers, inverters and clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "cannot trace the clock of [$inst getName]"
}

# Scan flops by domain and clock edge
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF([HL])} $master -> edge]} {
    dict lappend flops "[clock_domain $inst] $edge" $inst
  }
}

# Free chain ports: scan_in bits that drive nothing in this level, and the
# scan_out bits of the same index, which the RTL ties low
set free {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  if {[llength [[$bterm getNet] getITerms]] == 0} {
    lappend free $index
  }
}
set free [lsort -integer $free]

# Chains for each domain: one each, then every further free port to the
# domain with the longest chains. Chains over the planned length are
# reported here, and the floorplan check holds them to the specification's
# limit.
set keys [lsort [dict keys $flops]]
if {[llength $keys] > [llength $free]} {
  error "[llength $keys] clock domains need more than the [llength $free] free scan ports"
}
set chains {}
set total 0
foreach key $keys {
  dict set chains $key 1
  incr total
}
while {$total < [llength $free]} {
  set longest ""
  foreach key $keys {
    set length [expr {double([llength [dict get $flops $key]]) / [dict get $chains $key]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $key
      set longest_length $length
    }
  }
  dict incr chains $longest
  incr total
}
dict for {key count} $chains {
  set length [expr {int(ceil(double([llength [dict get $flops $key]]) / $count))}]
  if {$length > $scan_chain_limit} {
    puts "Scan stitch: $key needs chains of $length flops, over the planned $scan_chain_limit, with [llength $free] free ports"
  }
}

# Which edge the chain ports stand on: depth is the distance from that edge,
# and across runs along it
set pin_x 0
set pin_y 0
foreach index $free {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set pin_x [expr {$pin_x + [$box xMin]}]
  set pin_y [expr {$pin_y + [$box yMin]}]
}
set pin_x [expr {$pin_x / [llength $free]}]
set pin_y [expr {$pin_y / [llength $free]}]
set gaps [dict create \
  west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}] \
  south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}]]
set port_edge [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
puts "Scan stitch: chain ports on the $port_edge edge"

proc depth_across {inst} {
  global port_edge die
  lassign [centre $inst] x y
  switch $port_edge {
    west  { list [expr {$x - [$die xMin]}] $y }
    east  { list [expr {[$die xMax] - $x}] $y }
    south { list [expr {$y - [$die yMin]}] $x }
    north { list [expr {[$die yMax] - $y}] $x }
  }
}

# Each chain takes a band of flops across the port edge, runs out along one
# half of the band and comes back along the other, so it starts and ends
# near its ports
set order {}
foreach key $keys {
  set placed {}
  foreach inst [dict get $flops $key] {
    lappend placed [list $inst {*}[depth_across $inst]]
  }
  set placed [lsort -real -decreasing -index 2 $placed]
  set count [dict get $chains $key]
  set size [llength $placed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $placed [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set out [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 1 [lrange $band $half end]]
    set members [lmap entry [concat $out $back] { lindex $entry 0 }]

    # A synchronizer's first stage never ends a chain. The last flop that is
    # not one moves to the end, since two first stages can stand side by side.
    set last_index [expr {[llength $members] - 1}]
    while {$last_index >= 0 && [string match $scan_never_last [[lindex $members $last_index] getName]]} {
      incr last_index -1
    }
    if {$last_index >= 0 && $last_index < [llength $members] - 1} {
      set member [lindex $members $last_index]
      set members [concat [lreplace $members $last_index $last_index] [list $member]]
    }
    lappend order $key $members
  }
}

# Stitch
set buffer_master [$db findMaster $scan_out_buffer]
set report {}
set ports $free
foreach {key members} $order {
  set index [lindex $ports 0]
  set ports [lrange $ports 1 end]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_net_$index"]
    $scan_in connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $previous
    }
  }

  # The tie that held scan_out low gives way to a buffer from the last flop
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {[llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  lassign [centre [lindex $members end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net

  lappend report [format "scan_in\[%d\] -> scan_out\[%d\]  %-8s  %4d flops  %s ... %s" \
    $index $index $key [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
}

global_connect

set file [open [file join $build_dir scan_chains.txt] w]
puts $file [join $report "\n"]
close $file
puts "Scan stitch: [llength $report] chains"
puts [join $report "\n"]

save_stage 7_scan_stitch
write_verilog [file join $build_dir 7_scan_stitch.v]
