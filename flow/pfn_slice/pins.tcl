# ===========================================================================
# pins.tcl : slice pins, all on the south edge
# ===========================================================================

source flow/pfn_slice/settings.tcl
source flow/common/platform.tcl

read_db $build_dir/3_1_pdn.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set middle     [expr {$core_width / 2}]

# Every pin faces the spine, on the south edge. The readout's 512 bits are
# spread along the edge below the SRAM columns that hold them (bytes 0 to 31
# west, 32 to 63 east). Dispatch and scan pins sit below the two point SRAMs
# in the middle, with clock, reset, read request and BIST beside them.
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# ---------------------------------------------------------------------------
# Readout
# ---------------------------------------------------------------------------

# The 512 readout bits are spread at an even step in bit order, on free M5
# tracks clear of the M5 straps. A mirrored copy south of the spine keeps
# the x of every pin, so each bit leaves both rows of slices at one x.
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5" || [$shape yMin] > 0} {
        continue
      }
      lappend straps [list [$shape xMin] [$shape xMax]]
    }
  }
}

set track_offset 0.012
set track_pitch  0.048
set clearance    [expr {round(0.096 * $dbu)}]
set used         [dict create]
proc free_track {x} {
  global track_offset track_pitch straps clearance dbu used
  set track [expr {round(($x - $track_offset) / $track_pitch)}]
  for {set step 0} {$step < 20} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      if {[dict exists $used $candidate]} {
        continue
      }
      set position [expr {round(($track_offset + $candidate * $track_pitch) * $dbu)}]
      set clear 1
      foreach strap $straps {
        if {$position > [lindex $strap 0] - $clearance && $position < [lindex $strap 1] + $clearance} {
          set clear 0
          break
        }
      }
      if {$clear} {
        dict set used $candidate 1
        return [expr {double($position) / $dbu}]
      }
    }
  }
  error "pins: no free M5 track near $x um"
}

# A pin's shape is 0.084 um long and lies wholly inside the edge, as
# place_pins leaves the others. Centred on the edge it would stick out, and
# the top's wires would pass it closer than the spacing rule allows.
set pin_centre 0.042

set readout_low_span  [list 1.0 [expr {$middle - 26.0}]]
set readout_high_span [list [expr {$middle + 20.0}] [expr {$core_width - 1.0}]]
foreach {first span} [list 0 $readout_low_span 256 $readout_high_span] {
  set step [expr {([lindex $span 1] - [lindex $span 0]) / 256.0}]
  for {set bit 0} {$bit < 256} {incr bit} {
    set x [free_track [expr {[lindex $span 0] + ($bit + 0.5) * $step}]]
    place_pin -pin_name "rd_data\[[expr {$first + $bit}]\]" -layer M5 -location [list $x $pin_centre]
  }
}

# ---------------------------------------------------------------------------
# Dispatch, scan and control
# ---------------------------------------------------------------------------

set dispatch [ports {^(dp_|scan_)}]
set control  [ports {^(clk|rst_n|rst_done|rd_req_|rd_tile_done|rd_merge_latency|bist_)}]

set_io_pin_constraint -pin_names $dispatch -region bottom:[expr {$middle - 26.0}]-[expr {$middle + 10.0}]
set_io_pin_constraint -pin_names $control  -region bottom:[expr {$middle + 10.0}]-[expr {$middle + 20.0}]

if {[llength $dispatch] + [llength $control] + 512 != [llength [ports .]]} {
  error "pins: [expr {[llength [ports .]] - [llength $dispatch] - [llength $control] - 512}] ports have no place on the edge"
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build_dir/3_2_pins.odb
