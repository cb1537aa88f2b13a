# ===========================================================================
# picture.tcl : picture of the routed slice from its DEF
# ===========================================================================

source flow/pfn_slice/settings.tcl

set lefdir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefdir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lefdir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lefdir/fakeram7_64x256.lef
read_lef $lefdir/fakeram_256x64.lef

read_def $build_dir/final.def

# Cells, SRAMs, pins and the signal and clock wires on M4 to M6. The rails,
# the supply straps and the crowded lower layers would hide the rest.
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
# The committed copy in doc/images is drawn smaller, by make images
set width 2400
set picture $build_dir/final.png
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width   $::env(PICTURE_WIDTH)
  set picture $::env(PICTURE_FILE)
}
save_image -width $width {*}$options $picture
