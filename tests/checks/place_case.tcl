# Placed DEF of a small test netlist, for the timing checks' tests
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/fakeram_256x64.lef
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design $::env(TOP)
set size $::env(DIE_SIZE)
initialize_floorplan -die_area "0 0 $size $size" -core_area "1.08 1.08 [expr {$size - 1.08}] [expr {$size - 1.08}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Macros at fixed places, then pins and cells
set block [ord::get_db_block]
foreach {name x y} $::env(MACRO_PLACES) {
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_initial_place -density 0.6
detailed_placement
write_def $::env(DEF_FILE)
if {$::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef $::env(ABSTRACT_LEF)
}
