.. ===========================================================================
.. r39_canvas_port_cells.rst : canvas port logic at the pins, runs r39 to r54
.. ===========================================================================

=============================================
R39 to R54 Canvas port logic at the pins
=============================================

1 Cause
=======

Run r32's canvas outputs read -9.0 ps setup against the worst register near
the mean on sign-off's extraction (record r33_canvas_references.rst). Two
things made the outputs' window narrow. Synthesis had put the registered
ready behind a second select and a 32-bit fanout, about 40 ps at SS and
10 ps at FF, and the flags' registers and the east reset synchroniser
stood 150 um to 250 um west of the canvas pins, drawn there by the egress
control and by ``rst_n``. The port paths read as follows (sign-off's
extraction, r32's layout, SS, against the SDC's reference)::

   ready_port_q -> cv_tvalid              +4.5 ps
   u_reset_sync_east/stage2 -> cv_tvalid  +4.0 ps
   ready_lane_q -> cv_tdata              +10.8 ps
   slot_data -> cv_tdata                 +22.6 ps

A port's setup at SS plus 1.67 times its hold at FF stays about the same
when the lead moves, since a lead of 1 ps at SS is about 0.6 ps at FF. On r32 that
sum was +5.7 ps at the canvas outputs, against the +18.4 ps that the aims
of +5 ps and +8 ps need together, so no lead could meet both.

2 Attempts
==========

Every run starts from commit 44e7fbb with the slice of run r32 and changes
the top only. Figures are the worst over every register within 1 ps of the
mean (``port_picks``, flow's extraction), setup at SS and hold at FF, for
``cv_tready`` (in) and the canvas outputs (out).

* r39 and r40 take the registered ready out of the outputs' path: the port
  registers hold what the registered ready would select in the next cycle,
  selected by ``cv_tready`` itself at their inputs. The flags come straight
  from registers and the data through one select. A review of the change by
  a reviewer who had no part in it found it equal at every port in every
  cycle: a side-by-side simulation of 3.4 million cycles over ten seeds and
  2,997 resets, which failed on each of three broken copies, and a
  two-state proof of equivalence from reset at the FIFO's depth of 19. It
  also found that synthesis folded ``cv_tready`` into the next-state logic,
  six gates deep, which the runs answer with kept select inputs. A first
  run without them read -198 ps at ``cv_tready`` after the tree and was
  stopped. The select then sat on the input
  path, where no clock path is shared with the reference: an AO32 of 44 ps
  at SS and 16 ps at FF, and an inverter on the slow side only. The inputs'
  setup plus 1.67 times hold fell by about 40 ps, as much as the outputs
  gained. With the port cells held beside the pins and leads of 12 and
  22 ps, r39 ended with hold -20.7 ps at ``cv_tready`` and r40 with setup
  -9.4 ps there.
* r41 keeps the two canvas words of r34 (one select after the registered
  ready, about 150 um2 more cells), sizes the spine at 61% density so that
  the die stays at 334,429 um2, and holds the 20 flag, slot-logic and reset
  synchroniser cells in an 8 x 40 um box at the canvas pins during the
  global placement. The east reset synchroniser leads by 25 ps, the other
  port registers by 21 ps. Outputs +11.8 ps and +7.0 ps, but ``ready_q``,
  not led, needed three hold buffers and read -4.5 ps setup.
* r42 is r41 with a 27 ps lead: outputs -7.9 ps setup on the slot data
  against a far register, input hold +1.3 ps.
* r43 leads ``ready_q`` with the other port registers, by 18 ps. Every
  figure is positive, and only the input's hold (+7.7 ps) is under its aim.
  This is the flow of commit 90f6d0c.
* r44 and r45 build r43's top on the slice's final views (item 2 of the
  job), with leads of 18 and 21 ps: outputs -6.4 ps and -0.1 ps setup, the
  worst on ``lane_sel_q`` against a far register.
* r46 and r47 also hold the 16 ``ready_lane_q`` copies in the box, and lead
  the registers that launch through two selects (``lane_sel_q`` and the
  flags) 10 ps further, with leads of 18 and 28 ps, then 21 and 31 ps.
  Outputs -3.3 ps, then input hold +1.2 ps.
* r48 and r49 are r43 with leads of 22 and 20 ps. r48 reads +4.7 ps hold at
  ``cv_tready`` and r49 -12.3 ps at the outputs: the tree, and with it the
  worst register near the mean, moves with the lead.
* r50 and r51 keep 6 ps more hold at ``cv_tready`` in the flow's SDC, with
  leads of 18 and 22 ps. The extra hold buffers moved the layout from the
  clock tree stage on, and the outputs read -4.5 ps and -14.1 ps.
* r52 takes r43's routed layout and keeps the 6 ps only in the finish
  stage's routed repair. The outputs stay at r43's figures, but the repair
  padded the input's common wire and left its setup at -3.8 ps.
* r53 is r43 with one more step in the finish stage instead. Sign-off's
  timing of r43 read hold +5.6 ps, at ``cv_tready`` against sign-off's own
  reference, and its extraction read the input's hold 4.4 ps below the
  router's. After the routed repair the buffers between the pin and the
  first fork step to a slower threshold voltage until the capture registers
  keep 13 ps of hold on the router's extraction while their setup keeps
  5 ps. One buffer went from LVT to RVT (hold 11.3 ps, setup 12.0 ps
  there). This is the flow of commit a24e132.
* r54 is r53 with cv_tready's 18 capture registers led by 22 ps and the
  other 38 by 18 ps, for more hold at the input without buffers. The tree
  moved with it: input +11.0 ps and +8.3 ps, outputs +3.4 ps setup on the
  flow's extraction, so it is not in the flow.

The table gives each run's canvas figures and its flow figures.

====  ======================  =======  =======  =======  =======  =======  ======  ========
Run   Change                  In       In       Out      Out      Flow     Flow    Overflow
                                       hold     setup    hold     WNS      hold
====  ======================  =======  =======  =======  =======  =======  ======  ========
r32   committed before        +5.0     +12.6    -9.0     +8.8     +6.5     +10.1   6
r39   selects by cv_tready    +5.1     -20.7    -4.8     +16.7    +9.2     -18.0   5
r40   same, lead 22           -9.4     -1.5     +4.2     +7.0     -7.0     +0.3    4
r41   kept words, box, 21     -4.5     +9.3     +11.8    +7.0     -3.2     +8.1    5
r42   lead 27                 +18.2    +1.3     -7.9     +18.3    +8.4     +2.5    1
r43   ready_q led, 18         +15.9    +7.7     +6.9     +13.1    +11.1    +7.2    2
r44   final views, 18         +1.7     +4.8     -6.4     +15.9    -5.7     +5.6    2
r45   final views, 21         +1.2     +2.3     -0.1     +20.2    +1.3     +4.7    2
r46   two leads, 18 and 28    +12.0    +5.8     -3.3     +8.6     +15.0    +7.5    6
r47   two leads, 21 and 31    +20.8    +1.2     +2.8     +11.5    +4.5     +3.4    2
r48   r43, lead 22            +22.9    +4.7     +7.6     +14.0    +13.3    +6.2    1
r49   r43, lead 20            +1.9     -1.7     -12.3    +23.1    +2.6     -0.3    --
r50   SDC hold guard, 18      +2.6     +11.2    -4.5     +14.9    -1.1     +5.8    5
r51   SDC hold guard, 22      +11.4    +8.1     -14.1    +10.4    +13.9    +4.3    5
r52   r43, guard in repair    -3.8     +13.6    +6.4     +10.8    +0.4     +10.3   2
r53   r43, input Vt step      +9.5     +9.7     +7.3     +13.1    +11.1    +7.2    2
r54   r53, capture lead 22    +11.0    +8.3     +3.4     +14.2    +6.2     +8.5    2
====  ======================  =======  =======  =======  =======  =======  ======  ========

r32's canvas figures are on sign-off's extraction (run t12's build), the
others on the flow's, which agreed with sign-off's within 0.7 ps on r32.
Every run's die is 334,429 um2. r49's routing log was not kept.

Sign-off's parasitics, slack and clocks checks ran alone on r43 and r53
(``--only``, output folder of their own, 26 minutes each), and
``port_picks`` on sign-off's extraction (functional mode) with them. The
table compares them with run t12.

==============================================  ==========  ==========  ==========  ====
Figure (top)                                    t12 (r32)   r43         r53         Aim
==============================================  ==========  ==========  ==========  ====
Sign-off setup, every mode                      +8.2 ps     +18.7 ps    +11.3 ps    +5
Sign-off hold, every mode                       +9.7 ps     +5.6 ps     +7.1 ps     +8
Port registers' skew at SS (func)               31.3 ps     15.2 ps     15.2 ps     28
Canvas setup at SS, every pick                  -9.0 ps     +4.9 ps     +4.9 ps     +5
Canvas hold at FF, every pick                   +8.8 ps     +3.3 ps     +5.2 ps     +8
Canvas input setup and hold, every pick         +5.0,       +16.5,      +9.1,       --
                                                +12.6 ps    +3.3 ps     +5.2 ps
Canvas output setup and hold, every pick        -9.0,       +4.9,       +4.9,       --
                                                +8.8 ps     +12.0 ps    +12.0 ps
Flat setup and hold                             +6.8,       --          +7.7,       +5,
                                                +8.1 ps                 +7.2 ps     +8
==============================================  ==========  ==========  ==========  ====

r53's sign-off hold and its flat hold come from one scan hop inside the
output slot, slot_data_0[499] to the scan input of slot_data_0[497], where
the routed repair reports that it cannot reach its 8 ps (RSZ-0064). r34's
sign-off hold (+7.9 ps) was a hop of the same register. The inputs' worst
hold on sign-off's extraction stays 4.5 ps below the flow's (+5.2 against
+9.7 ps), and the outputs' worst setup (slot_data_1[493] to cv_tdata[493])
is 1.6 ps below its figure against sign-off's own reference. The point
stream ports read +24.0 ps setup and +34.5 ps hold on sign-off's
extraction. ``make utilization slvt clock-report flat-timing`` passed on
r53's build: top SLVT share 13.59%, chip 8.76%, port registers' spread
20.6 ps over every mode. ``make port-picks`` on the same build, with the
partial sign-off's parasitics, passed in 17 minutes::

   INFO port_picks_canvas_setup_ps: 4.9 ps over every pick (aim +5 ps, missed)
   INFO port_picks_canvas_hold_ps: 5.2 ps over every pick (aim +8 ps, missed)
   INFO port_picks_canvas_setup_spread_ps: 33.9 ps between picks
   INFO port_picks_canvas_setup_extraction_ps: flow minus sign-off +2.0 ps (aim within 5 ps, met)
   INFO port_picks_canvas_hold_extraction_ps: flow minus sign-off +3.6 ps (aim within 5 ps, met)
   PASS port_picks_ps: every interface meets setup and hold against every pick on sign-off's extraction

The TAP and scan ports' extractions differ by up to 13.1 ps, far from
their limits. No whole sign-off run has been made of r43 or r53.

3 Outcome
=========

The flow is r53's (commits 9c1ea82 to 9a98e3e). A clean clone's ``make
route`` at commit 90f6d0c rebuilt r43 in 6.6 minutes with the top's DEF
byte-equal to r43's and the slice's to r32's. The outputs' setup plus 1.67 times hold rose from
+5.7 ps to +28.8 ps. The registers near the mean still spread the outputs'
setup over up to 34 ps, because the clock paths of the farthest of them
leave the egress registers' at the tree's first branch, and runs that
differ only in the lead or the slice views move the worst figure by up to
21 ps. The canvas figures of r53 on sign-off's extraction meet the limits
of 0 ps, and miss the aims by 0.1 ps (setup) and 2.8 ps (hold). Sign-off's
hold (+7.1 ps) and flat hold (+7.2 ps) miss the aim of +8 ps at the slot's
scan hop, which needs a hold cell that the routed repair does not place. The top
stays on the slice's views from before its ECO stage: on the final views
no run of four met the aims.
