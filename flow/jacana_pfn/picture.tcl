# ===========================================================================
# picture.tcl : picture of the routed top from its DEF
# ===========================================================================

# Runs in openroad (QT_QPA_PLATFORM=offscreen), which cannot read the
# router's database, so the layout comes in as DEF.
source flow/jacana_pfn/settings.tcl

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $block_lef
read_def $build_dir/final.def

# Cells, slices and the top's signal and clock wires on M4 to M7. The
# supply mesh and the lower layers are left out, and the width is enough
# for single cells to be drawn.
set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M8 Layers/M9 Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

# The committed copy in doc/images is drawn smaller, by make images
set width 4000
set picture $build_dir/final.png
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width   $::env(PICTURE_WIDTH)
  set picture $::env(PICTURE_FILE)
}
save_image -width $width {*}$options $picture
