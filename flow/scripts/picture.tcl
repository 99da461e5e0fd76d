# Layout picture of a stage's DEF, drawn by OpenROAD's viewer
foreach lef [concat [list $::env(TECH_LEF)] $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 $::env(IMAGE_FILE)
