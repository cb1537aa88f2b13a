# ===========================================================================
# corners.tcl : slow and fast corners for the stages after placement
# ===========================================================================

# Read after read_db, which brings the physical views. From the clock tree
# on, setup is repaired at SS and hold at FF in one session.
set_thread_count 8

source flow/common/libraries.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

define_corners SS FF

foreach corner {SS FF} {
  foreach file [cell_libraries $libdir $corner] {
    read_liberty -corner $corner $file
  }

  # Typical SRAM views serve at both corners, derated in the SDC
  read_liberty -corner $corner $libdir/fakeram7_64x256.lib
  read_liberty -corner $corner $libdir/fakeram_256x64.lib

  # A level above the slice reads the slice's view of the same corner
  if {[info exists block_lib_pattern]} {
    read_liberty -corner $corner [format $block_lib_pattern [string tolower $corner]]
  }
}

# ---------------------------------------------------------------------------
# Wire values and cells kept out of repair
# ---------------------------------------------------------------------------

source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}
