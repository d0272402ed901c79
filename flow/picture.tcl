# Layout picture of a stage, drawn by openroad from its DEF

source [file join [file dirname [info script]] settings.tcl]

set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_FILE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Cells and macros only: the grid and the taps would hide them. The
# display controls are out of reach without a window, so they go to
# save_image as options.
set grid_shown [expr {[info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID) ? "true" : "false"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
save_image -width $width \
  -display_option [list Nets/Power $grid_shown] \
  -display_option [list Nets/Ground $grid_shown] \
  -display_option {Instances/Physical/* false} \
  $image_file
