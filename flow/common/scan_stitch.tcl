# ===========================================================================
# scan_stitch.tcl : scan chains stitched by location
# ===========================================================================

# Needs scan_chains and build_dir from the level's settings, and a placed
# block whose clk flops were swapped for SDFH by scan_swap.tcl. A level
# whose own chains do not start at scan_in[0] sets scan_first_chain.
source flow/common/clock_source.tcl

if {![info exists scan_first_chain]} {
  set scan_first_chain 0
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Flops on the chains
# ---------------------------------------------------------------------------

# Every SDFH, all on clk, since the swap left the reset synchronisers and the
# tck flops as they were
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_source [$inst findITerm CLK]] ne "clk"} {
    error "scan stitch: [$inst getName] is a scan flop off clk"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan stitch: $count scan flops for $scan_chains chains"
}

# The first stage of a two-flop synchroniser must not end a chain, or the
# crossing check finds a path from the metastable flop to a port.
proc first_stage {inst} {
  set module [$inst getModule]
  set module_name [expr {$module eq "NULL" ? "" : [$module getName]}]
  return [expr {[regexp {stage1} [$inst getName]] && ([regexp {^pfn_sync} $module_name] || [regexp {sync} [$inst getName]])}]
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------

# The die is cut into as many vertical bands as chains, each with the same
# number of flops (to one). A chain runs north through the west half of its
# band and back south through the east half, in 5.4 um rows that alternate
# direction, so it starts and ends near the scan pins on the south edge.
set by_x  [lsort -integer -index 1 $flops]
set step  [expr {5.4 * $dbu}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band  [lrange $by_x $first $last]
  set half  [expr {[llength $band] / 2}]

  set order {}
  foreach {side rows} [list [lrange $band 0 [expr {$half - 1}]] increasing [lrange $band $half end] decreasing] {
    set keyed {}
    foreach flop $side {
      set row [expr {int([lindex $flop 2] / $step)}]
      set x   [lindex $flop 1]
      set key [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $row $key [lindex $flop 0]]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 -$rows $keyed]
    foreach item $keyed {
      lappend order [lindex $item 2]
    }
  }

  set end [expr {[llength $order] - 1}]
  set last $end
  while {$last >= 0 && [first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "scan stitch: chain $chain holds only first synchroniser stages"
  }
  if {$last != $end} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  lappend chains $order
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

# Removes a net that only carried a constant to a scan output, with the tie
# cell and port buffers behind it once nothing else reads them.
proc remove_constant {net port} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[$pin isInputSignal]} {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^TIE} $master]} {
    odb::dbInst_destroy $driver
  } elseif {[regexp {^BUF} $master]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    remove_constant $input $port
  } else {
    error "scan stitch: $port was driven by [$driver getName] ($master)"
  }
}

# Each SI takes the QN of the flop before it, so the data inverts at every
# flop (SDFH has no Q). scan_in[i] feeds the first SI, and the last QN drives
# scan_out[i] in place of the tie cell that the netlist left there.
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain position instance (scan_in\[chain\] to scan_out\[chain\])"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set bit   [expr {$scan_first_chain + $chain}]

  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set position 0
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$bit $position [$inst getName]"
    incr position
  }

  set port [$block findBTerm "scan_out\[$bit\]"]
  set old  [$port getNet]
  $port disconnect
  remove_constant $old "scan_out\[$bit\]"
  $port connect $previous

  puts "scan stitch: chain $bit has [llength $order] flops"
}
close $report
