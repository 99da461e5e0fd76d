# Layout picture of a stage's DEF: cells, macros and pins, without the
# supply straps and rails, which would hide them
foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$hidden $::env(IMAGE_FILE)
