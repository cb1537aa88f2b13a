# ===========================================================================
# check_floorplan.tcl : placed DEF against floorplan and scan targets
# ===========================================================================
#
# CHECK_LEVEL=pfn_slice|jacana_pfn CHECK_DEF=placed.def openroad -exit THIS

set failures 0
proc item {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Anything that cannot be read or worked out fails the check
proc guarded {name body} {
  if {[catch {uplevel 1 $body} message]} {
    item $name 0 "cannot be checked: $message"
  }
}

if {[catch {
  set level $::env(CHECK_LEVEL)
  set def   $::env(CHECK_DEF)
  if {$level ni {pfn_slice jacana_pfn}} {
    error "unknown level $level"
  }
  source flow/$level/settings.tcl

  set lefdir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lefdir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lefdir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lefdir/fakeram7_64x256.lef
  read_lef $lefdir/fakeram_256x64.lef
  if {$level eq "jacana_pfn"} {
    read_lef build/pfn_slice/pfn_slice.lef
  }
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    error "$def holds no design $level"
  }
} message]} {
  puts "FAIL read                   $message"
  exit 1
}

set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Utilization, keep-outs, orientations and layers as the specification sets
# them for each level
if {$level eq "pfn_slice"} {
  set utilization_range {59.0 65.0}
  set halo_target  [list $macro_halo $macro_halo]
  set orientations {R0 MY}
  set layer_target {M6 M6}
  set first_chain  0
} else {
  set utilization_range {}
  set halo_target  [list $slice_halo_x $slice_halo_y]
  set orientations {R0 MX}
  set layer_target {M7 M9}
  set first_chain  $scan_first_chain
}
set chain_count $scan_chains
set channel_limit 12.0

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

guarded utilization {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  # The top's core is its spine, beside which the slices stand
  set outline [expr {$level eq "pfn_slice" ? $core : $die}]
  set core_area [expr {[um [$outline dx]] * [um [$outline dy]]}]
  set percent [expr {100.0 * $area / $core_area}]
  if {[llength $utilization_range] == 2} {
    lassign $utilization_range low high
    item utilization [expr {$percent >= $low && $percent <= $high}] \
      [format "%.1f%% of %.0f um2 (cells, taps and macros), target %.0f to %.0f%%" $percent $core_area $low $high]
  } else {
    item utilization 1 [format "%.1f%% of the %.0f um2 die, no target at this level" $percent $core_area]
  }
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

guarded keep-outs {
  lassign $halo_target halo_x halo_y
  set short {}
  set intruders 0
  set row_hits 0
  foreach macro $macros {
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
      lappend short "[$macro getName] (none)"
      continue
    }
    if {[um [$halo xMin]] < $halo_x - 0.001 || [um [$halo xMax]] < $halo_x - 0.001 ||
        [um [$halo yMin]] < $halo_y - 0.001 || [um [$halo yMax]] < $halo_y - 0.001} {
      lappend short [$macro getName]
    }
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set y1 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set x2 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y2 [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
        incr intruders
      }
    }
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
        incr row_hits
      }
    }
  }
  item keep-outs [expr {[llength $short] == 0 && $intruders == 0 && $row_hits == 0}] \
    "[llength $macros] macros, halo target $halo_x x $halo_y um: [llength $short] short, $intruders cells and $row_hits rows inside"
}

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

# Along a line at height y from x1 to x2, the longest stretch that neither a
# row nor a macro covers
proc plain_width {x1 x2 y} {
  global block macros
  set areas {}
  foreach row [$block getRows] {
    lappend areas [$row getBBox]
  }
  foreach macro $macros {
    lappend areas [$macro getBBox]
  }
  set covered {}
  foreach area $areas {
    if {[$area yMin] <= $y && [$area yMax] > $y && [$area xMax] > $x1 && [$area xMin] < $x2} {
      lappend covered [list [expr {max([$area xMin], $x1)}] [expr {min([$area xMax], $x2)}]]
    }
  }
  set widest 0
  set reach $x1
  foreach piece [lsort -integer -index 0 $covered] {
    lassign $piece start end
    set widest [expr {max($widest, $start - $reach)}]
    set reach  [expr {max($reach, $end)}]
  }
  return [expr {max($widest, $x2 - $reach)}]
}

guarded channels {
  set worst 0
  set worst_pair ""
  foreach a $macros {
    foreach b $macros {
      if {[$a getName] >= [$b getName]} {
        continue
      }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      set low  [expr {max([$box_a yMin], [$box_b yMin])}]
      set high [expr {min([$box_a yMax], [$box_b yMax])}]
      if {$high > $low} {
        set left  [expr {min([$box_a xMax], [$box_b xMax])}]
        set right [expr {max([$box_a xMin], [$box_b xMin])}]
        if {$right > $left} {
          set plain [plain_width $left $right [expr {($low + $high) / 2}]]
          if {$plain > $worst} {
            set worst $plain
            set worst_pair "[$a getName] and [$b getName]"
          }
        }
      }
      set low  [expr {max([$box_a xMin], [$box_b xMin])}]
      set high [expr {min([$box_a xMax], [$box_b xMax])}]
      if {$high > $low} {
        set bottom [expr {min([$box_a yMax], [$box_b yMax])}]
        set top    [expr {max([$box_a yMin], [$box_b yMin])}]
        if {$top > $bottom} {
          # Rows run east-west, so a channel across them is plain where no
          # row crosses its middle
          set plain 0
          set run 0
          set x [expr {($low + $high) / 2}]
          set pitch [expr {round(0.27 * $dbu)}]
          for {set y $bottom} {$y < $top} {incr y $pitch} {
            if {[plain_width $x [expr {$x + 1}] $y] > 0} {
              incr run $pitch
              set plain [expr {max($plain, $run)}]
            } else {
              set run 0
            }
          }
          if {$plain > $worst} {
            set worst $plain
            set worst_pair "[$a getName] and [$b getName]"
          }
        }
      }
    }
  }
  item channels [expr {[um $worst] <= $channel_limit}] \
    [format "widest plain channel %.2f um%s, limit %.0f um" [um $worst] \
      [expr {$worst_pair eq "" ? "" : " ($worst_pair)"}] $channel_limit]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc pin_edge {bterm} {
  global die
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] <= [$die yMin]} { lappend edges south }
      if {[$box yMax] >= [$die yMax]} { lappend edges north }
      if {[$box xMin] <= [$die xMin]} { lappend edges west }
      if {[$box xMax] >= [$die xMax]} { lappend edges east }
    }
  }
  return [lsort -unique $edges]
}

guarded pins {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    if {$level eq "pfn_slice"} {
      set edge south
    } elseif {[string match pt_* $name]} {
      set edge west
    } elseif {[string match cv_* $name]} {
      set edge east
    } elseif {[regexp {^(tap_|scan_|clk$|rst_n$)} $name]} {
      set edge south
    } else {
      set edge unknown
    }
    if {[pin_edge $bterm] ne $edge} {
      lappend wrong "$name ([join [pin_edge $bterm] ,] for $edge)"
    }
  }
  item pins [expr {[llength $wrong] == 0 && $count > 0}] \
    "$count signal pins, [llength $wrong] off their edge [lrange $wrong 0 4]"
}

# ---------------------------------------------------------------------------
# Macro orientation
# ---------------------------------------------------------------------------

guarded orientation {
  set wrong {}
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach macro $macros {
    set orient [$macro getOrient]
    if {$orient ni $orientations} {
      lappend wrong "[$macro getName] $orient"
    }
    # At the top every slice faces the spine: R0 north of it, MX south
    if {$level eq "jacana_pfn"} {
      set box [$macro getBBox]
      set north [expr {([$box yMin] + [$box yMax]) / 2 > $die_middle}]
      if {($north && $orient ne "R0") || (!$north && $orient ne "MX")} {
        lappend wrong "[$macro getName] $orient faces away from the spine"
      }
    }
  }
  item orientation [expr {[llength $wrong] == 0 && [llength $macros] > 0}] \
    "[llength $macros] macros in [join $orientations /], [llength $wrong] wrong [lrange $wrong 0 3]"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The port that clocks a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[regexp {^ICG} [$master getName]]} {
        set next [[[$pin getInst] findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        set next [[[$pin getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# The scan input that a net reaches, through buffers and inverters
proc next_scan {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[[$pin getMTerm] getName] eq "SI"} {
        lappend found [list inst $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

guarded scan {
  set clk_flops [dict create]
  set plain_flops {}
  foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential] || ![regexp {^(DFF|SDF)} [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [clock_port $clock] ne "clk"} {
      continue
    }

    # Spare flops stay off the chains until a change uses them
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[regexp {^SDFH} [$master getName]]} {
      dict set clk_flops [$inst getName] 0
    } elseif {[regexp {^DFFASRHQN} [$master getName]] && [regexp {reset_sync} [$inst getName]]} {
      continue
    } else {
      lappend plain_flops [$inst getName]
    }
  }

  set lengths {}
  set problems {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bit [expr {$first_chain + $chain}]
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL"} {
      lappend problems "no scan_in\[$bit\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
      set next [next_scan $net]
      if {[llength $next] != 1} {
        lappend problems "chain $bit forks or stops after [expr {$last eq "" ? "scan_in" : $last}]"
        break
      }
      lassign [lindex $next 0] kind target
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$bit\]"} {
          lappend problems "chain $bit ends at $target"
        }
        break
      }
      set name [$target getName]
      if {![dict exists $clk_flops $name]} {
        lappend problems "chain $bit passes $name, no scan flop on clk"
        break
      }
      if {[dict get $clk_flops $name]} {
        lappend problems "$name is on two chains"
        break
      }
      dict set clk_flops $name 1
      incr length
      set last $name
      set net [[$target findITerm QN] getNet]
    }
    if {$last ne "" && [regexp {sync[^/]*/stage1} $last]} {
      lappend problems "chain $bit ends on the first stage $last"
    }
    lappend lengths $length
  }

  set missing 0
  dict for {name on} $clk_flops {
    if {!$on} {
      incr missing
    }
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]

  # The chain order that the flow wrote must name the same flops. The DEF
  # escapes brackets in names and the list does not.
  set plain_names [dict create]
  dict for {name on} $clk_flops {
    dict set plain_names [string map {\\ {}} $name] 1
  }
  set listed 0
  set file [file join [file dirname $def] scan_chains.txt]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] eq "#" || $line eq ""} {
      continue
    }
    lassign [split $line] bit position name
    if {![dict exists $plain_names [string map {\\ {}} $name]]} {
      lappend problems "scan_chains.txt names $name"
    }
    incr listed
  }
  close $stream

  item scan [expr {[llength $lengths] == $chain_count && [llength $problems] == 0 && $missing == 0 &&
                   [llength $plain_flops] == 0 && $spread <= 1 && $listed == [dict size $clk_flops]}] \
    "[llength $lengths] of $chain_count chains, lengths [join $lengths /], [dict size $clk_flops] clk flops, $missing off the chains, [llength $plain_flops] not swapped, $listed listed [lrange $problems 0 3]"
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

guarded layers {
  lassign $layer_target signal_target supply_target
  set tech [[ord::get_db] getTech]
  set signal_limit [[$tech findLayer $signal_target] getRoutingLevel]
  set supply_limit [[$tech findLayer $supply_target] getRoutingLevel]
  set over {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set routing_level [[$box getTechLayer] getRoutingLevel]
        if {$routing_level > ($supply ? $supply_limit : $signal_limit)} {
          lappend over "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_limit} {
          lappend over "[$net getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  set over [lsort -unique $over]
  item layers [expr {$top_layer eq $signal_target && $supply_layer eq $supply_target && [llength $over] == 0}] \
    "flow signals up to $top_layer and supply up to $supply_layer (targets $signal_target, $supply_target), [llength $over] shapes above [lrange $over 0 3]"
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Every spare input on a tie-low cell, except the flops' clock, which must
# come from clk
guarded spares {
  set spares  0
  set flops   0
  set untied  {}
  foreach inst $cells {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    incr spares
    if {[[$inst getMaster] isSequential]} {
      incr flops
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [clock_port $clock] ne "clk"} {
        lappend untied "$name/CLK"
      }
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend untied "$name/[$mterm getName]"
      }
    }
  }
  item spares [expr {$spares > 0 && [llength $untied] == 0}] \
    "$spares spare cells, $flops flops, [llength $untied] inputs not tied [lrange $untied 0 3]"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts "$level: $failures of 8 items failed"
exit [expr {$failures > 0 ? 1 : 0}]
