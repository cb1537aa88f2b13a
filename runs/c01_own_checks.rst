.. ===========================================================================
.. c01_own_checks.rst : the project's own checks seen to fail
.. ===========================================================================

==================================
c01 Own checks seen to fail
==================================

Each check that the project writes was run once on a bad input, and failed.

The floorplan and scan check (``scripts/check_floorplan.tcl``) was run on a
copy of the slice's placed DEF with the weight SRAM turned R180. It exited 1
with ``FAIL orientation ... u_mac_array/u_weight/u_macro R180``, while the
real DEF passes all seven items at both levels.

The placed-slack check (``scripts/check_slack.py``) was run on the slice's
report of run r02 before signoff/pending had a row for it. It exited 1 with
``FAIL pfn_slice_placed_wns: -118.7 ps and not listed in signoff/pending``.
It also fails on a report whose first line it cannot parse and on a pending
row under a non-negative slack.

The bench's additions were each run on a private copy of one RTL file with a
fault put in, and failed there while passing on the real file. The table
gives the fault and the message.

==========================================  ==============================================================
Fault in a private copy                     Bench message
==========================================  ==============================================================
egress slot flag kept through reset         ``BENCH FAIL reset: cv_tvalid 1 after rst_n with no canvas beat due``
requant prefix-adder bit inverted           ``BENCH FAIL config: canvas mismatch ... expected 30 got 0``
spine pair compare bit stuck at 0           ``BENCH FAIL split: canvas mismatch ... expected 127 got 112``
field counter bit 8 stuck at 0              ``BENCH FAIL errors: ... field expected 571 got 59``
slice configuration write always on         ``BENCH FAIL config: canvas mismatch ... expected 0 got 127``
point-buffer entry reset removed            ``BENCH FAIL reset: watchdog: test still running after 90000 clk cycles``
stuck-at-0 ones-compare in the BIST         ``MBIST_STATUS fail bits ... expected ...`` (fault run)
==========================================  ==============================================================
