.. ===========================================================================
.. r07_first_route.rst : first clock trees and routes of both levels
.. ===========================================================================

=====================================
R07 First clock trees and routes
=====================================

1 Slice
=======

The first slice tree was built with the SRAMs as ordinary sinks, and each
SRAM clock pin was then moved one buffer up its branch. The SRAMs came out
between 18 ps early and 25 ps late against the registers' mean, and moving
pins further up loaded the upper nets so much that the registers' mean rose
from 230 to 407 ps. The SRAM clock pins are now taken off the clock net
before the tree is built, and each SRAM gets a buffer of its own beside a
tree buffer whose input arrives about 30 ps ahead of the registers. Only
nets that no clock gate drives are used as feeds.

The first detailed route left 8 markers, all at the joints of the stacked
SRAM columns::

   violation type: Short
       srcs: net:_06853_ inst:u_tile_buffer/g_bank\[0\].u_low/u_macro
       bbox = (33.2050, 61.9680) - (33.2500, 61.9920) on Layer M4

A pin next to the joint of two abutting SRAMs cannot be reached without
touching the other SRAM's obstruction. The SRAMs of each column now stand
0.96 um apart, and the route closes with no marker.

The table gives the routed slice by the router's own extraction, at SS for
setup and FF for hold.

==========================  ================  ================
Figure                      Before the gap    Run r07
==========================  ================  ================
Router markers              8                 0
Setup slack (ps)            --                +27.3
Hold slack (ps)             --                +8.7
Register clock mean (ps)    232               215 (extracted)
SRAM clock lead (ps)        --                22 to 51
==========================  ================  ================

2 Top
=====

The first top route read the slice through an abstract that closes every
layer up to M6 over the whole slice. It left 4,095 markers, 2,096 of them
shorts where the top's wires reached the slice pins::

   violation type: Short
       srcs: net:net1567 inst:u_slice_1
       bbox = (84.0480, 158.4060) - (84.0720, 158.5320) on Layer M5

The closed layers overlapped the pins, so any wire that ended on a pin
shorted to the obstruction. With the real shapes kept within 2 um of the
slice edge, 146 markers were left, all metal spacing on M5 beside readout
pins. Those pins were centred on the slice edge and stuck out of it by
0.042 um. Placed wholly inside the edge, 101 markers were left, 94 of them
beside the pins of the four mirrored slices, where the abstract showed the
slice's own wires 0.024 um from a pin::

   PIN rd_data[3]            RECT  2.064 0 2.088 0.084
   OBS M5                    RECT  2.112 0.084 3.912 1.189

The slice now keeps a 0.6 um band along its pin edge free of M4 and M6, and
of M5 but for each pin's own track, so the top reaches every pin straight
on its track with nothing of the slice beside it.

=========================  =====================  ================  =============
Abstract                   Closed layers          Real shapes 2 um  Pins inside
=========================  =====================  ================  =============
Router markers             4,095                  146               101
Setup slack (ps)           +6.1 (global route)    --                -30.4
=========================  =====================  ================  =============

The -30.4 ps of the last top route are scan inputs that feed slice scan
inputs across the die, timed against the functional clock in the flow's
constraints, and the egress outputs at -14.6 ps. The scan ports switch only
in shift, at 200 MHz, so the flow no longer repairs their setup against the
functional clock. The egress outputs gained a port buffer in this run.
