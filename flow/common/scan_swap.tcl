# ===========================================================================
# scan_swap.tcl : DFFHQN flops on clk swapped for SDFH twins
# ===========================================================================

source flow/common/clock_source.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# The kit's scan flop SDFHx* has only QN, as DFFHQN does, so the swap keeps
# the stored polarity. Flops with an asynchronous reset (reset synchronisers
# and the TAP) have no twin and stay as they are, as do flops on tck.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }
  if {[clock_source [$inst findITerm CLK]] ne "clk"} {
    incr kept
    continue
  }

  set name   [$inst getName]
  set twin   [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets   [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]

  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $twin $name $module]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan swap: $swapped flops swapped to SDFH, $kept DFFHQN flops left off the chains"
