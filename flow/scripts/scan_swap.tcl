# Scan flops: each plain flop becomes the kit's mux-D scan flop of the same
# clock edge and drive. The scan flops have only QN, as the plain ones do, so
# the swap keeps the function, and the chains invert at every flop.
source [file join [file dirname [info script]] load.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_.*)$} $name -> edge drive suffix]} {
    if {[regexp {^DFF} $name]} {
      lappend kept "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }

  # The scan flop has two pins more, so the instance is made anew under the
  # same name and wired to the nets of the plain one
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# The reset synchronizer's flops have an asynchronous clear and no scan twin
puts "Scan swap: $swapped flops swapped, [llength $kept] kept"
foreach entry $kept {
  puts "  kept $entry"
}

save_stage 2_scan_swap
