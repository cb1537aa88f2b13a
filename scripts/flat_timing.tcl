# ===========================================================================
# flat_timing.tcl : setup and hold of the flat chip, every mode
# ===========================================================================

set_thread_count 8

source flow/common/libraries.tcl
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ---------------------------------------------------------------------------
# Estimated views of a placed level
# ---------------------------------------------------------------------------

# Until the routed views exist, MEASURE_EXPORT=LEVEL writes the netlist,
# DEF and estimated SPEF of LEVEL's layout database MEASURE_DB into
# MEASURE_EXPORT_DIR, with the flow's own wire values, and stops.
if {[info exists ::env(MEASURE_EXPORT)]} {
  set level $::env(MEASURE_EXPORT)
  set dir   $::env(MEASURE_EXPORT_DIR)
  source flow/$level/settings.tcl
  source flow/common/platform.tcl
  read_db $::env(MEASURE_DB)
  read_sdc constraints/$level/flow.sdc
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {$level eq "jacana_pfn"} {
    set_top_wire_rc
  }
  file mkdir $dir
  estimate_parasitics -placement -spef_file $dir/$level.spef
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $dir/$level.v
  write_def $dir/$level.def
  exit 0
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set out_dir     $::env(MEASURE_DIR)
set stage       $::env(MEASURE_STAGE)
set sdc_dir     $::env(MEASURE_SDC_DIR)
set modes       {func shift bist}

# One corner a session: with two corners loaded, the port budgets' reference
# register is chosen for both at once and sits off the mean of each, which
# is not the reference that sign-off times against.
if {![info exists ::env(MEASURE_CORNER)] || $::env(MEASURE_CORNER) ni {SS FF}} {
  puts "FAIL flat timing: MEASURE_CORNER must be SS or FF"
  exit 1
}
set corners     [list $::env(MEASURE_CORNER)]
set report_file $out_dir/flat_timing_$::env(MEASURE_CORNER).rpt

# Routed views are timed with the built tree; estimated views of a placed
# layout have none, so their clocks stay ideal unless MEASURE_CLOCK_TREE=1
set clock_tree [expr {$stage eq "final"}]
if {[info exists ::env(MEASURE_CLOCK_TREE)]} {
  set clock_tree $::env(MEASURE_CLOCK_TREE)
}

set keys {flat_wns_ps flat_whs_ps flat_arrival_offset_ps}
file mkdir $out_dir
foreach key $keys {
  file delete $out_dir/${key}_$::env(MEASURE_CORNER).txt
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
  set out [open $out_dir/${key}_$::env(MEASURE_CORNER).txt w]
  puts $out "$key $value"
  close $out
}

set files [dict create \
  slice_netlist $::env(MEASURE_SLICE_NETLIST) \
  slice_spef    $::env(MEASURE_SLICE_SPEF) \
  top_netlist   $::env(MEASURE_TOP_NETLIST) \
  top_spef      $::env(MEASURE_TOP_SPEF)]
foreach mode $modes {
  dict set files sdc_$mode $sdc_dir/jacana_pfn/$mode.sdc
}
dict for {name path} $files {
  if {![file readable $path]} {
    say "FAIL flat timing: no $name at $path"
    finish 1
  }
}

# ---------------------------------------------------------------------------
# Flat design
# ---------------------------------------------------------------------------

# The slice is linked as a module of the top from its own netlist, and each
# copy takes the slice's parasitics under its instance path.
proc load_flat {} {
  global files
  if {![link_design jacana_pfn]} {
    error "jacana_pfn does not link"
  }
  set slices [get_cells -quiet -filter "ref_name == pfn_slice" *]
  if {[llength $slices] == 0} {
    error "jacana_pfn holds no pfn_slice"
  }
  read_spef [dict get $files top_spef]
  foreach slice $slices {
    read_spef -path [get_full_name $slice] [dict get $files slice_spef]
  }
  return $slices
}

# Drivers of loaded nets that no SPEF annotates
proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend missing $name
    }
  }
  return $missing
}

# Mean latest arrival at the clock pins of the top's registers and of the
# slices' registers, SRAMs left out. The top's trunk is balanced so that
# the two meet, and the port budgets count from the mean over both.
proc register_arrivals {} {
  set sums   {top 0.0 slices 0.0}
  set counts {top 0 slices 0}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    set group [expr {[string match u_slice_* [get_full_name $cell]] ? "slices" : "top"}]
    dict set sums   $group [expr {[dict get $sums $group] + [get_property $pin arrival_max_rise]}]
    dict incr counts $group
  }
  foreach group {top slices} {
    if {[dict get $counts $group] == 0} {
      error "no $group register on clk"
    }
  }
  set pin_sum 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name == pfn_slice" *] -filter "name == clk"]
  foreach pin $pins {
    set pin_sum [expr {$pin_sum + [get_property $pin arrival_max_rise]}]
  }
  return [list [expr {[dict get $sums top] / [dict get $counts top]}] [dict get $counts top] \
               [expr {[dict get $sums slices] / [dict get $counts slices]}] [dict get $counts slices] \
               [expr {$pin_sum / [llength $pins]}]]
}

proc path_line {end} {
  return [format "%9.1f  %s -> %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

if {[catch {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [cell_libraries $libdir $corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner $libdir/fakeram7_64x256.lib
    read_liberty -corner $corner $libdir/fakeram_256x64.lib
  }
  read_verilog [dict get $files slice_netlist]
  read_verilog [dict get $files top_netlist]
} message]} {
  say "FAIL flat timing: cannot read the views: $message"
  finish 1
}

say "stage        $stage, clocks [expr {$clock_tree ? "propagated" : "ideal"}]"
dict for {name path} $files {
  say [format "%-12s %s" $name $path]
}

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

set results {}
foreach mode $modes {
  if {[catch {
    set slices [load_flat]
    set ::clock_tree_built $clock_tree
    read_sdc [dict get $files sdc_$mode]

    # The slice's constraints derate its typical-only SRAM views by 10%.
    # The top's constraints never name the SRAMs, so the derate is set here.
    set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late  1.10 $sram_cells

    set missing [unannotated]
    if {[llength $missing] > 0} {
      set text "[llength $missing] loaded nets without parasitics in $mode: [lrange $missing 0 4]"
      if {$stage eq "final"} {
        error $text
      }
      say "note: $text"
    }

    if {$mode eq "func" && $clock_tree} {
      set arrivals [register_arrivals]
    }

    set boundary [get_pins -of_objects $slices -filter "is_clock == 0"]
    foreach corner $corners {
      set setup [worst_slack -max -scene $corner]
      set hold  [worst_slack -min -scene $corner]
      set tns   [total_negative_slack -max -scene $corner]
      set worst {}
      foreach side {max min} {
        set ends [find_timing_paths -through $boundary -path_delay $side -scenes $corner \
          -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
          error "no timed path crosses the slice boundary in $mode at $corner"
        }
        dict set worst crossing_$side [get_property [lindex $ends 0] slack]
        dict set worst crossing_${side}_path [path_line [lindex $ends 0]]
        set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
        dict set worst all_${side}_path [path_line [lindex $ends 0]]
      }
      if {abs($setup) > 1e20 || abs($hold) > 1e20} {
        error "nothing is timed in $mode at $corner"
      }
      lappend results [list $mode $corner $setup $tns $hold \
        [dict get $worst crossing_max] [dict get $worst crossing_min] $worst]
    }
  } message]} {
    say "FAIL flat timing: $mode: $message"
    finish 1
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

say ""
say "Worst slack in ps, all paths and paths through the pins of [llength $slices] slices"
say [format "  %-6s %-4s %9s %11s %9s %14s %13s" mode corner setup "setup TNS" hold "crossing setup" "crossing hold"]
set wns 1e30
set whs 1e30
foreach row $results {
  lassign $row mode corner setup tns hold cross_setup cross_hold
  say [format "  %-6s %-4s %9.1f %11.1f %9.1f %14.1f %13.1f" $mode $corner $setup $tns $hold $cross_setup $cross_hold]
  set wns [expr {min($wns, $setup)}]
  set whs [expr {min($whs, $hold)}]
}

say ""
say "Worst paths"
foreach row $results {
  lassign $row mode corner setup tns hold cross_setup cross_hold worst
  say "  $mode $corner"
  say "    setup    [dict get $worst all_max_path]"
  say "    crossing [dict get $worst crossing_max_path]"
  say "    hold     [dict get $worst all_min_path]"
  say "    crossing [dict get $worst crossing_min_path]"
}

if {[info exists arrivals]} {
  lassign $arrivals top_mean top_count slice_mean slice_count pin_mean
  say ""
  say "Mean clock arrival of clk at register clock pins, func"
  say [format "  top     %8.1f ps over %d registers" $top_mean $top_count]
  say [format "  slices  %8.1f ps over %d registers, %.1f ps at their clock pins" $slice_mean $slice_count $pin_mean]
  say [format "  slices minus top %+.1f ps" [expr {$slice_mean - $top_mean}]]
  figure flat_arrival_offset_ps [format %.1f [expr {$slice_mean - $top_mean}]]
}

figure flat_wns_ps [format %.1f $wns]
figure flat_whs_ps [format %.1f $whs]

say ""
set corner $::env(MEASURE_CORNER)
say [format "%s flat_wns_ps at %s: %.1f ps" [expr {$wns >= 0 ? "PASS" : "FAIL"}] $corner $wns]
say [format "%s flat_whs_ps at %s: %.1f ps" [expr {$whs >= 0 ? "PASS" : "FAIL"}] $corner $whs]
finish [expr {$wns >= 0 && $whs >= 0 ? 0 : 1}]
