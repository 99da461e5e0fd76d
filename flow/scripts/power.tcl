# Taps and power grid
source [file join [file dirname [info script]] load.tcl]

load_stage 4_pins
set block [ord::get_db_block]

# Keep-outs carry wires only, so the rows that cross one are cut back to
# whole sites on either side of it
foreach keepout $keepouts {
  lassign [lmap value $keepout { expr {round($value * 1000)} }] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left_sites [expr {max(0, ($x0 - [$box xMin]) / $step)}]
    set right_x [expr {[$box xMin] + $step * int(ceil(double($x1 - [$box xMin]) / $step))}]
    set right_sites [expr {max(0, ([$box xMax] - $right_x) / $step)}]
    set left_x [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left_x $y $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $step
    }
  }
}

# Taps. Rows are cut around the macros and keep-outs first; every piece of
# row left beside a macro is at least 14 um long by the floorplan, so it
# gets its taps.
tapcell \
  -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level ne "vpu_top"} {
  # Partition: M1 and M2 rails, M5 and M6 straps, supply pins on M6.
  # The M5 straps also cross the SRAMs, whose supply pins are M4 bars.
  # The rails are thin, so a busy cell midway between straps 5.4 um apart
  # dropped 0.7% of the supply, over the 0.5% that a partition may lose.
  # The M5 straps are therefore twice as dense as the top's.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid sram -layers {M4 M5}
} else {
  # Top: rails and M5 and M6 straps in its own rows, M7 straps over all,
  # partitions included, and the M8 and M9 mesh. M6 and M8 both run
  # horizontally, so the partitions' M6 pins are reached from M7.
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  # The IR analysis draws each partition's current from its M6 pins at the
  # partition's middle, through the nearest M7 crossings, so the M7 straps
  # stand 2.7 um apart, close to that point in every placement. At 10.8 um
  # the lane groups' pins dropped 3.3% of the supply, and at 5.4 um 2.6%.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 2.7 -offset 2.0
  # M8 spreads the current from the M9 straps, 80 um apart for each net, to
  # the partitions' M7 feeds. At 21.6 um pitch it dropped 6% of the supply
  # (limit 2.5%) once the partitions drew their measured power, so the straps
  # stand as close as the wide-metal spacing (1.0 um) allows under the
  # 2.0 um width limit.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset $m8_offset

  # M9 runs under the bump columns, which alternate between the nets
  set m9_offset [expr {$bump_first - [lindex $core_margin 0]}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset $m9_offset -starts_with POWER
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {vpu_lane_group vpu_permute}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}
pdngen

save_stage 5_power
