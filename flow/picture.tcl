# Layout picture of a level

# Read the views and the final layout
set platform $::env(PLATFORM_LEF_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef] {
  read_lef $platform/$lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, the partitions and the top's signal wires, and leave out the supply mesh and fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Misc/Instances/names" visible true
if { [info exists ::env(PICTURE_HIDDEN_LAYERS)] } {
  foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible false
  }
}
save_image -area [list 0 0 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]] [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]] -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
