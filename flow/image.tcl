# ============================================================================
# image.tcl  Picture of a saved layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set layout_def [flow_env IMAGE_DEF $flow_dir/3_place.def]
set image_file [flow_env IMAGE_FILE [file rootname $layout_def].png]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $layout_def

save_image -resolution 0.2 $image_file
