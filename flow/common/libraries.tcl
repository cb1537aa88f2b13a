# ===========================================================================
# libraries.tcl : ASAP7 Liberty files of one corner
# ===========================================================================

# The platform holds two releases of some fast-corner files, so every file
# is named by its release rather than found by pattern.
proc cell_libraries {libdir corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend files $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}
