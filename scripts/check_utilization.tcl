# ===========================================================================
# check_utilization.tcl : slice utilization and plain channels
# ===========================================================================

set level         pfn_slice
set def           $::env(MEASURE_DEF)
set out_dir       $::env(MEASURE_DIR)
set report_file   $out_dir/${level}_utilization.rpt

set utilization_target 62.0
set utilization_low    60.0
set utilization_high   62.5
set channel_limit      12.0

set utilization_key ${level}_utilization_pct
set channel_key     ${level}_plain_channel_um

# A figure left from an earlier run must not pass for this one
file mkdir $out_dir
foreach key [list $utilization_key $channel_key] {
  file delete $out_dir/$key.txt
}

set lines {}
proc say {text} {
  global lines
  lappend lines $text
  puts $text
}

proc finish {status} {
  global lines report_file
  set out [open $report_file w]
  puts $out [join $lines \n]
  close $out
  exit $status
}

proc figure {key value} {
  global out_dir
  set out [open $out_dir/$key.txt w]
  puts $out "$key $value"
  close $out
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

if {[catch {
  if {![file readable $def]} {
    error "no DEF at $def"
  }
  set lefdir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lefdir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lefdir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lefdir/fakeram7_64x256.lef
  read_lef $lefdir/fakeram_256x64.lef
  read_def $def
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    error "$def holds no design $level"
  }
} message]} {
  say "FAIL $utilization_key: cannot read the layout: $message"
  finish 1
}

say "layout  $def"

set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------------------
# Cells by kind
# ---------------------------------------------------------------------------

# Fill, decap and tap cells take no part, tie cells count as logic
set macros     {}
set cell_boxes {}
set cell_area  0.0
set macro_area 0.0
set skipped    0
set problems   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  set box    [$inst getBBox]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend problems "[$inst getName] is not placed"
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {$type in {CORE_SPACER CORE_WELLTAP}} {
    incr skipped
  } elseif {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend problems "[$inst getName] is a $type ([$master getName])"
  }
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[llength $macros] == 0} {
  lappend problems "no SRAM macro"
}
if {[llength $cell_boxes] == 0 || $core_area <= 0} {
  lappend problems "no standard cells or no core"
}
if {[llength $problems] > 0} {
  say "FAIL $utilization_key: [llength $problems] instances or areas cannot be counted: [lrange $problems 0 4]"
  finish 1
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization_ok [expr {$percent >= $utilization_low && $percent <= $utilization_high}]
figure $utilization_key [format %.2f $percent]

say ""
say "Utilization (fill, decap and tap cells left out)"
say [format "  %-22s %12.1f um2  %6d cells" "standard cells" $cell_area [llength $cell_boxes]]
say [format "  %-22s %12.1f um2  %6d macros" "SRAM macros" $macro_area [llength $macros]]
say [format "  %-22s %12.1f um2  %6d left out" "core" $core_area $skipped]
say [format "  %-22s %12.2f %%     target %.0f%%, pass from %.1f to %.1f%%" "utilization" $percent \
  $utilization_target $utilization_low $utilization_high]

# ---------------------------------------------------------------------------
# Channels
# ---------------------------------------------------------------------------

# A channel is the gap between two facing macros with no other macro in
# it, or between a macro and the die edge. It is plain when no logic cell
# overlaps it.
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc short_name {inst} {
  return [string map {\\ {} /u_macro {}} [$inst getName]]
}

# Channels across x take their width from x, and the others from y
set channels {}
proc add_channel {name box across owners} {
  global macros channels
  foreach macro $macros {
    if {$macro ni $owners && [overlaps $box [macro_box $macro]]} {
      return
    }
  }
  lassign $box x1 y1 x2 y2
  if {$across eq "x"} {
    lappend channels [list $name $box [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  } else {
    lappend channels [list $name $box [expr {$y2 - $y1}] [expr {$x2 - $x1}]]
  }
}

set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
  set a [lindex $macros $i]
  lassign [macro_box $a] ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    set b [lindex $macros $j]
    lassign [macro_box $b] bx1 by1 bx2 by2
    set pair "[short_name $a] and [short_name $b]"
    set low  [expr {max($ay1, $by1)}]
    set high [expr {min($ay2, $by2)}]
    if {$high > $low} {
      if {$bx1 > $ax2} {
        add_channel $pair [list $ax2 $low $bx1 $high] x [list $a $b]
      } elseif {$ax1 > $bx2} {
        add_channel $pair [list $bx2 $low $ax1 $high] x [list $a $b]
      }
    }
    set low  [expr {max($ax1, $bx1)}]
    set high [expr {min($ax2, $bx2)}]
    if {$high > $low} {
      if {$by1 > $ay2} {
        add_channel $pair [list $low $ay2 $high $by1] y [list $a $b]
      } elseif {$ay1 > $by2} {
        add_channel $pair [list $low $by2 $high $ay1] y [list $a $b]
      }
    }
  }

  set edges [list \
    west  x [list [$die xMin] $ay1 $ax1 $ay2] \
    east  x [list $ax2 $ay1 [$die xMax] $ay2] \
    south y [list $ax1 [$die yMin] $ax2 $ay1] \
    north y [list $ax1 $ay2 $ax2 [$die yMax]]]
  foreach {edge across box} $edges {
    lassign $box x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} {
      add_channel "[short_name $a] and the $edge edge" $box $across [list $a]
    }
  }
}

if {[llength $channels] == 0} {
  say "FAIL $channel_key: no channel found between [llength $macros] macros"
  finish 1
}

say ""
say "Channels"
say [format "  %8s %8s %6s  %-6s %s" width length cells plain between]
set widest_plain 0.0
set worst_name   ""
foreach channel [lsort -index 0 $channels] {
  lassign $channel name box width length
  set width  [um $width]
  set length [um $length]
  set inside 0
  foreach cell $cell_boxes {
    if {[overlaps $cell $box]} {
      incr inside
    }
  }
  set plain [expr {$inside == 0}]
  if {$plain && $width > $widest_plain} {
    set widest_plain $width
    set worst_name   $name
  }
  say [format "  %8.2f %8.2f %6d  %-6s %s" $width $length $inside [expr {$plain ? "yes" : "no"}] $name]
}

set channel_ok [expr {$widest_plain <= $channel_limit}]
figure $channel_key [format %.2f $widest_plain]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

say ""
say [format "%s %s: %.2f%% (pass from %.1f to %.1f%%)" [expr {$utilization_ok ? "PASS" : "FAIL"}] \
  $utilization_key $percent $utilization_low $utilization_high]
say [format "%s %s: %.2f um%s (limit %.0f um)" [expr {$channel_ok ? "PASS" : "FAIL"}] \
  $channel_key $widest_plain [expr {$worst_name eq "" ? "" : ", $worst_name"}] $channel_limit]
finish [expr {$utilization_ok && $channel_ok ? 0 : 1}]
