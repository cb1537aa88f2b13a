# ===========================================================================
# handoff_sdc.tcl : stand-alone SDC of one mode and corner
# ===========================================================================

proc fail {text} {
  puts "FAIL handoff sdc: $text"
  exit 1
}

foreach name {HANDOFF_STEP HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_NETLIST HANDOFF_SPEF
              HANDOFF_SDC HANDOFF_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set step    $::env(HANDOFF_STEP)
set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set sdc     $::env(HANDOFF_SDC)
set slack   $::env(HANDOFF_SLACK)
set tag     "$level $mode $corner"

if {$step ni {write check}} {
  fail "HANDOFF_STEP must be write or check"
}
if {$corner ni {SS TT FF}} {
  fail "HANDOFF_CORNER must be SS, TT or FF"
}

# ---------------------------------------------------------------------------
# Final layout at one corner
# ---------------------------------------------------------------------------

# One corner a session: with several loaded, the port budgets' reference
# register is chosen for all of them at once and sits off the mean of each.
if {[catch {
  source flow/common/libraries.tcl
  set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach file [cell_libraries $libdir $corner] {
    read_liberty $file
  }
  read_liberty $libdir/fakeram7_64x256.lib
  read_liberty $libdir/fakeram_256x64.lib
  if {[info exists ::env(HANDOFF_BLOCK_LIB)] && $::env(HANDOFF_BLOCK_LIB) ne ""} {
    read_liberty $::env(HANDOFF_BLOCK_LIB)
  }
  read_verilog $::env(HANDOFF_NETLIST)
  if {![link_design $level]} {
    error "$level does not link"
  }
  read_spef $::env(HANDOFF_SPEF)
} message]} {
  fail "$tag: cannot read the views: $message"
}

# Slack is compared in ps
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  fail "$tag: the session's time unit is not ps"
}

# Size and date of each view, so that the check sees a layout rebuilt in
# between
proc fingerprint {} {
  set files [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)]
  if {[info exists ::env(HANDOFF_BLOCK_LIB)] && $::env(HANDOFF_BLOCK_LIB) ne ""} {
    lappend files $::env(HANDOFF_BLOCK_LIB)
  }
  return [lmap file $files { list $file [file size $file] [file mtime $file] }]
}

proc worst {tag} {
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    fail "$tag: nothing is timed"
  }
  return [list $setup $hold]
}

# ---------------------------------------------------------------------------
# Write
# ---------------------------------------------------------------------------

if {$step eq "write"} {
  if {![info exists ::env(HANDOFF_PROJECT_SDC)] || ![file readable $::env(HANDOFF_PROJECT_SDC)]} {
    fail "$tag: HANDOFF_PROJECT_SDC names no readable file"
  }

  # Clocks propagated through the built tree, as in the routed flow
  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(HANDOFF_PROJECT_SDC)} message]} {
    fail "$tag: $::env(HANDOFF_PROJECT_SDC): $message"
  }
  lassign [worst $tag] setup hold

  set references {}
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lappend references [split $key ,]
    }
  }
  if {[llength $references] == 0} {
    fail "$tag: no port budget was given a reference register"
  }

  file mkdir [file dirname $sdc]
  write_sdc -no_timestamp -digits 6 $sdc
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  foreach word {source at_mean_arrival mean_clock_arrival clock_tree_built} {
    if {[string first $word $text] >= 0} {
      fail "$tag: the written SDC still holds $word"
    }
  }
  if {[string first -reference_pin $text] < 0} {
    fail "$tag: the written SDC holds no reference pin"
  }

  set handle [open $slack w]
  puts $handle [format "setup %.6f" $setup]
  puts $handle [format "hold %.6f" $hold]
  foreach view [fingerprint] {
    puts $handle "view $view"
  }
  foreach reference $references {
    puts $handle "reference [lindex $reference 0] [lindex $reference 1]"
  }
  close $handle
  puts [format "INFO handoff sdc %s: written, setup %.2f ps, hold %.2f ps" $tag $setup $hold]
  foreach reference $references {
    puts "INFO handoff sdc $tag: [lindex $reference 0] counts from [lindex $reference 1]"
  }
  exit 0
}

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

if {[catch {
  set handle [open $slack]
  set lines [split [read $handle] \n]
  close $handle
} message]} {
  fail "$tag: $message"
}
foreach line $lines {
  if {[regexp {^(setup|hold) (-?[0-9.]+)$} $line -> side value]} {
    set project($side) $value
  }
}
if {![info exists project(setup)] || ![info exists project(hold)]} {
  fail "$tag: $slack holds no setup and hold slack"
}
set written [lmap line $lines { if {[string match "view *" $line]} { lrange $line 1 end } else continue }]
if {$written ne [fingerprint]} {
  fail "$tag: the views changed after the SDC was written"
}

if {[catch {read_sdc $sdc} message]} {
  fail "$tag: $sdc: $message"
}
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail "$tag: $sdc loads the sign-off helper"
}
lassign [worst $tag] setup hold

set status PASS
foreach side {setup hold} {
  set difference [expr {[set $side] - $project($side)}]
  if {abs($difference) > 0.1} {
    set status FAIL
  }
  set row($side) [format "%9.2f %9.2f %6.2f" $project($side) [set $side] $difference]
}
puts [format "%s handoff sdc %-10s %-5s %-2s setup %s hold %s" $status $level $mode $corner $row(setup) $row(hold)]
exit [expr {$status eq "PASS" ? 0 : 1}]
