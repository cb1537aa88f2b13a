# ===========================================================================
# scan_stitch.tcl : top stage that stitches the top's scan chains
# ===========================================================================

source flow/jacana_pfn/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/4_1_global.odb
read_sdc $::env(FLOW_SDC)

source flow/common/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Chain ports below the chain ends
# ---------------------------------------------------------------------------

# The top's chain ports were placed before the chains existed. Each moves
# along the south edge to below the flop at its end of the chain, so that
# only the 155 um across the south slice row lies between them.
set block [ord::get_db_block]

proc move_below {port inst} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set box   [$inst getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin   [lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
}

for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chains} {incr chain} {
  set first ""
  foreach iterm [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      set first [$iterm getInst]
    }
  }
  set last ""
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set last [$iterm getInst]
    }
  }
  if {$first eq "" || $last eq ""} {
    error "scan stitch: chain $chain has no flop at one of its ends"
  }
  move_below "scan_in\[$chain\]"  $first
  move_below "scan_out\[$chain\]" $last
}

write_db $build_dir/4_2_scan_stitch.odb
