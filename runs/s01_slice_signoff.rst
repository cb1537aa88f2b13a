.. ===========================================================================
.. s01_slice_signoff.rst : first whole sign-off runs of the routed slice
.. ===========================================================================

=========================================
S01 and S02 First whole slice sign-off
=========================================

1 Run s01
=========

The first whole sign-off run of the routed slice (commit 1bb44f2, run r07
of the flow) passed slack in every mode at both corners, clocks, the timing
checks of the constraints, routing, LVS, power, equivalence and coverage.
Setup slack was +31 ps and hold slack +8 ps. It failed on the items below.

* ``structure``: ``scan_mode`` is unread in the slice, whose reset enters
  through its own edge register on a chain. It is now listed under
  ``[[allow]]`` with that reason.
* ``electrical``: seven ports reached logic with no buffer (``bist_start``,
  ``dp_valid``, ``rd_req_valid``, ``scan_out[3:0]``). Every port now gets a
  buffer at placement.
* ``drc``: 25 markers of V1.S.3 (V1 corner spacing) at the M5 power straps,
  where the grid's via stacks went from M5 straight to the M1 rails::

      fail rule/V1.S.3: 25 of 'Min. corner-to-corner spacing between two V1
      instances ... : 30nm' at (45.95, 35.66) in pfn_slice ...

  The rails now run on M1 and M2 together, as in the platform's own grid.
* ``ir``: 3.26% on VDD and 7.41% on VSS against 0.6%, worst in a row that
  ends at the weight SRAM's halo, where a run of clock buffers was fed along
  the rails from the strap 10 um away alone. The straps came every 10.8 um.
* ``gatesim``: the BIST run with injected SRAM faults failed on both
  netlists, because the SRAM models did not find their own path among the
  netlist's escaped names and injected nothing.

2 Run s02
=========

Run s02 (commit 2ab90b3 with the port buffers) passed DRC, the port buffers
and 24 checks in all, and left the items below.

* ``ir``: 0.668% on VDD at the point SRAMs and 0.660% on VSS at cells beside
  their halo, with the M5 and M6 straps every 5.4 um.
* ``gatesim``: the BIST fault run still failed. The gate-level bench
  flattens the netlist and names the SRAM ``u_u_point_buffer.u_point0.u_macro``,
  which the models now also match (commit 70fb481).

The table gives the drop of each run.

=========  ===================  ===================  =========
Run        VDD drop             VSS drop             Limit
=========  ===================  ===================  =========
s01        3.26% (22.8 mV)      7.41% (51.9 mV)      0.6%
s02        0.668% (4.68 mV)     0.660% (4.62 mV)     0.6%
=========  ===================  ===================  =========

The M5 straps now come every 2.7 um over the cells and the SRAMs, so that a
row end beside a halo is at most 2.7 um from a strap.
