# ==============================================================================
# picture.tcl
# Picture of the placed block
# ==============================================================================

foreach path $::env(FLOW_LEFS) {
  read_lef $path
}
read_def $::env(PICTURE_DEF)

# Rails and straps would hide the cells, so only cells, pins and the signal
# layers' blockages are drawn.
set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M9 Layers/V1 Layers/V2 Layers/V3 Layers/V4
  Layers/V5 Layers/V6 Layers/V7 Layers/V8 Layers/M8}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
