# Placement estimate of one level's wire parasitics, written as SPEF for the flat timing run
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

# Kit, SRAM and partition abstracts
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_lef $lef_dir/$macro.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

read_def $::env(DEF_FILE)
if {[[ord::get_db_block] getName] ne $::env(LEVEL)} {
  error "$::env(DEF_FILE) holds [[ord::get_db_block] getName], not $::env(LEVEL)"
}
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
