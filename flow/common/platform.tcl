# ===========================================================================
# platform.tcl : ASAP7 views, corner and wire values
# ===========================================================================

set_thread_count 8

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM
set lefdir   $platform/lef

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------

read_lef $lefdir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lefdir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lefdir/fakeram7_64x256.lef
read_lef $lefdir/fakeram_256x64.lef

# A level above the slice also reads the slice's own abstract
if {[info exists block_lef]} {
  read_lef $block_lef
}

# ---------------------------------------------------------------------------
# Timing views of one corner
# ---------------------------------------------------------------------------

# SS 0.63 V 100 C unless a stage asks for TT or FF
if {![info exists corner]} {
  set corner SS
}

source flow/common/libraries.tcl
foreach file [cell_libraries $libdir $corner] {
  read_liberty $file
}

# The SRAM views are typical only and serve at every corner
read_liberty $libdir/fakeram7_64x256.lib
read_liberty $libdir/fakeram_256x64.lib

if {[info exists block_lib]} {
  read_liberty $block_lib
}

# ---------------------------------------------------------------------------
# Wire values and cells kept out of repair
# ---------------------------------------------------------------------------

source $platform/setRC.tcl

# Clock wires are estimated as M5, whose 19 ohm/um is well under the
# platform's clock figure of 51 ohm/um
set_wire_rc -clock -layer M5

set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}
