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

# Cells and macros over the upper grid only, so the rails do not hide the
# placement.
set hidden {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width [flow_env IMAGE_WIDTH 2000] {*}$options $image_file
