=============================================
r13 Pin channels, SRAM taps, ECO stage
=============================================

Run
===

The flow from synthesis on, on a new machine with an empty build folder,
at commit 217e494 for run r13a (make chain, 12 threads) and with the pin
channel density cap of P6 on top for run r13b (a separate build folder, 4
threads up to the clock tree, 6 for global routing, 12 for its detailed
route). Both use the frozen RTL and the floorplan and
grid of runs r11 and r12. The placement repeats run r12's: its repair_design
inserted the same 12,969 buffers in 3,804 nets, and r13b's global placement
gave the same final placement area (2,959,910 um2, +6.40%) as the channel
trial below, which ran on a copy of r13a's grid database.

Global route trials on the global placement
===========================================

Three questions from run r12 were put to the global router on a copy of
r13a's global placement (``4_global_place.odb``, before repair and clock
tree), with the stage's own layer and macro region adjustments, 30 overflow
passes and two threads, in a scratch folder outside the repository. Each
first route took about 7 minutes. The congestion values come from
``gui::dump_heatmap`` in the GUI mode (offscreen), which is what
``make congestion-map`` now runs.

Metal4 in the pin strip
-----------------------

Run r12's record gave as the likely cause of its detailed routing shorts
that global routing keeps the whole Metal4 capacity in the 15 um pin strip
of each macro. From the abstract of RM_IHPSG13_1P_512x64, Metal4 in the
strip is 42% obstruction and 49% upright supply pins (VDD! from the pin edge
to 38.8 um, VSS! over the full height, 2.81 um wide every 5.62 um), so
about 9% is free. A trial that took Metal4 out of the strip as well as the
rest of each macro lowered the router's Metal4 resource only from 980,714
to 980,357, and both routes ended at the same 5 overflow. The router
already counts the supply pins in the strip, so that cause is withdrawn and
the change was not kept.

SRAM masters as blocks
----------------------

With the SRAM masters left as blocks for the first pass, the router blocks
Metal5 over every macro (Metal5 resource 1,127,557 against 1,252,808) and
the macro region adjustment on Metal5 then drives the sum negative (the
router read 107,866,089, -6157%). A region adjustment on a layer that
obstructions have already taken thus wraps the router's capacity, which is
very likely also what happened in run r12's strip trial. Without the region adjustments,
the route as blocks ended at 688 overflow against 5, so the first pass
keeps treating the masters as core cells.

Pin channel density
-------------------

The congestion map of the baseline shows the two pin channels between
facing bank rows as the most used part of the die. A trial global
placement with a partial placement blockage at 30% over each channel (less
the halos) lowered their use as follows.

=====================================  ==========  ==========
Global routing cells in the channel    baseline    30% cap
=====================================  ==========  ==========
rows 0 and 1, mean use                 79.6%       66.4%
rows 0 and 1, 90th percentile          88.2%       76.7%
rows 2 and 3, mean use                 87.6%       70.3%
rows 2 and 3, 90th percentile          94.1%       85.3%
rows 2 and 3, cells at 95% or more     377         160
cells at the pin rows, rows 2 and 3    89.7%       76.0%
total wire length                      13.79 m     13.34 m
overflow                               5           4
=====================================  ==========  ==========

Each overflow is one track in one global routing cell. The baseline's five
lie inside macros, three in a count macro on nets to south ports and two in
a link macro; the trial's four were not located. The cap went into run r13b
(P6).

Run r13a: placement, clock tree, global route
=============================================

Placement met setup at the slow corner (0.000 ns), as in run r12. The clock
tree stage now costs an SRAM tap 0.5 ns per mm of distance (was 0.1) and
logs each pick; every tap lies 0.023 to 0.376 mm from its SRAM's clock
buffer, the residence-limit macro's at 0.376 mm. On placement parasitics
the tree reads insertion 2.884 ns, skew 0.557 ns (r12: 0.593 ns) and SRAM
leads of 0.266 to 0.371 ns, within 0.30 +/- 0.15 ns.
After the stage's repairs setup reads -0.369 ns (TNS -2.2 ns) and hold
+0.037 ns slow and +0.030 ns fast, with 864 hold buffers.

Global routing:

==============================  ==================================
Step                            Overflow (Metal2, 3, 4, 5)
==============================  ==================================
first route                     69 (2, 5, 35, 27)
after repair_design reroute     177
after setup repair reroute      181
==============================  ==================================

63 of the first 69 lie between y = 1,290 and 1,530 um, at the pin edges
of bank rows 2 and 3 and in the channel between them. On global-route
parasitics setup reads -4.093 ns before the stage's repair and -1.262 ns
(TNS -8.28 ns) after it, hold -0.238 ns slow and -0.226 ns fast. Run r12
read 60, 98 and 102 overflow and -0.976 ns on a placement with the same
repair figures; the clock tree stage differs only in the SRAM tap choice
(864 hold buffers against 829), and the rest of the difference was not
traced. ``make congestion-map`` on this database drew
``runs/figures/congestion_r13a.png``: 164 global routing cells over
capacity, along both pin edges of the channel between rows 2 and 3 and a
few along rows 0 and 1.

Run r13a: detailed route
========================

Started at 181 overflow, as the make chain allows (the stage's setting
``route_allow_overflow``). It took 80 minutes with 12 threads, beside run
r13b's placement (peak 11.0 GB). Violations over the first pass and ten
repair iterations::

   106,313  39,122  35,091  2,550  1,367  1,303  1,269  1,218  1,164  1,016  919

==============================  ========  ========  ========
Violation                       Metal4    Metal5    Other
==============================  ========  ========  ========
Short                           284       542       .
Metal spacing                   70        10        4 (Metal2)
Cut spacing (Via4)              .         .         9
==============================  ========  ========  ========

323 of them involve a supply net. By height, in bins of 25 um: 167 at the
top of bank row 0 (y about 640 to 690 um), 44 at the bottom of row 1 (840
to 890 um), 410 at the top of row 2 (1,290 to 1,340 um, one a little lower)
and 298 at the bottom of row 3 (1,490 to 1,560 um), so all lie within about
60 um of the pin edges of the descriptor and link macros in the two
channels, as in run r12 (722). check_antennas finds 1,227 nets.

Run r13a: ECO stage
===================

The ECO stage (``make eco``) ran on r13a's routed database. Its own
extraction read setup -1.788 ns (TNS -368 ns) and hold -0.313 ns slow and
-0.110 ns fast at the start. repair_design fixed 474 slew and 34
capacitance misses (127 buffers, 324 resized cells), setup repair took the
worst slack to -0.890 ns with 7 endpoints left, and hold repair met hold
(+0.031 ns) with 83 buffers. 780 cells changed and 1,748 nets lost their
wires. The detailed router then stopped in its first iteration with
DRT-1010 (unsupported non-orthogonal wire), 79 times on nets that it had
routed itself and had not been asked to reroute: 60 at SRAM pin edges (59
on Metal2) and 19 on port nets, such as ``tx_class[0]`` at the east edge.
The stage now takes the wires off every net on a macro pin or a port as
well (3,494 more nets, 5,242 in all), and was run again with 4 threads,
beside run r13b and a CI rehearsal. The router passed the point of the
errors, but its first pass worked through the whole die: at 20% after 12
minutes it counted no violation, at 30% and 40% (20 minutes) 830,526. It
was stopped there, so there is no ECO database, final stage, GDS or
sign-off run for r13a. An incremental route of a few thousand nets costs
here about as much as the detailed route itself, and how to bound it (for
example destroying every wire and keeping the guides, or routing only the
changed nets' regions) is open.

Run r13b: pin channels held to 30%
==================================

Commit 52da400: global placement holds the two pin channels to 30% cell
density by a partial blockage. The first try stopped in the placement
stage with DPL-0036: the detailed placer reads a partial blockage as a
full one and could not legalize the cells that global placement had left
in the channels. The blockages are now removed once global placement has
spread the cells.

Placement read -0.013 ns of setup at the slow corner (r13a: 0.000 ns) for
a design area of 3.822 mm2 (r13a: 3.830 mm2); repair_design inserted
12,764 buffers in 3,952 nets. After the clock tree, on placement
parasitics: insertion 2.843 ns, skew 0.570 ns, SRAM leads 0.208 to 0.394
ns, setup -0.333 ns (TNS -3.1 ns), hold +0.035 ns slow and +0.030 ns fast
with 700 hold buffers.

The first global route ended with no overflow on any layer (demand
2,110,086 against r13a's 2,188,644 of the same 4,406,237 resource). On
global-route parasitics before the stage's repair, setup read -1.826 ns
(r13a: -4.093 ns) and hold -0.117 ns slow and -0.044 ns fast. The stage
then stopped in the legalization after repair_design with DPL-0036 on one
flip-flop, ``u_gate_control.g_engine[7].u_engine.g_class[6].window_end[29]``,
which stands at (534, 2000) um in the 50 um band between the cluster's
north blockage and the residence-limit macro. Bounded by the blockage below
and the macro above, the band opens only 261 um to the east and 324 um to
the west, beyond the detailed placer's default reach. With the legalizations after
the repairs given a reach of 600 um across and 100 um up, the stage's
second try (6 threads) repeated the same first route and stopped at the
same legalization, now on three repair buffers (``wire42086``,
``wire42087``, ``wire42197``), so 100 um upright was probably shorter
than the default reach. The third try reaches 400 um upright.

Run r13b: third try of the global route stage
=============================================

With the legalizations after the repairs reaching 600 um across and 400 um
up (commit 9b080c9), the stage completed (6 threads, about 21 minutes). Its
first route was the same as before, and every route of the stage ended
without overflow:

==============================  ==========  ==========
Step                            Overflow    Demand
==============================  ==========  ==========
first route                     0           2,110,086
after repair_design reroute     0           2,110,992
after setup repair reroute      0           2,111,490
==============================  ==========  ==========

repair_design fixed 284 slew and 32 capacitance misses (406 buffers in
343 nets, 118 resized), and no cell failed to legalize. On global-route
parasitics at the end of the stage setup reads -0.421 ns (TNS -2.64 ns;
r13a: -1.262 ns) and hold -0.352 ns slow and -0.132 ns fast (hold repair
is off in this stage, as before); 3,840 macro pin diodes were placed and
check_antennas finds 1,264 nets on the global routes. The congestion map
(``make congestion-map``, ``runs/figures/congestion_r13b.png``) has no
cell over capacity; the channels are yellow to orange, and the logic east
of the cluster, which took the cells held out of the channels, is the most
used part of the die (up to 100%). This is the first global route of the
full design that meets the rule for starting detailed routing: no overflow
and setup within 0.5 ns.

The detailed route of r13b was started with 12 threads at the end of the
session and stopped after 44 minutes, at the start of its second repair
iteration, to leave the session's end free of runs. Its first pass counted
107,593 violations and its first repair iteration 40,945 (r13a: 106,313
and 39,122), so it had not yet shown whether it converges; that is the
first step of the next run.

Run r13b: detailed route, second start
======================================

The detailed route of r13b was started again from its global route
database, with 12 threads (71 minutes, shared for part of the time with run
r14's clock tree and global route). It repeated the first pass and first
repair iteration exactly (107,593 and 40,945) and converged:

   107,593  40,945  37,071  (iterations 3 to 7 not noted)  63  59  59  57

The 57 left are 55 shorts and 2 Metal3 spacing faults:

==============================================  =====  ======================
Place                                           Count  Layers
==============================================  =====  ======================
descriptor macro of bank 2, pin strip           36     Metal4 22, Metal5 14
(y 1,307 to 1,321.56 um)
descriptor macro of bank 0, pin strip           16     Metal4 8, Metal5 5,
(y 671 to 675.18 um)                                   Metal3 3
three other macro edges                         5      Metal4 3, Metal5 2
==============================================  =====  ======================

Every one of the 33 Metal4 shorts joins a signal wire with an upright VDD!
or VSS! pin of a macro, on a segment that runs from the pin edge 2.9 um
into the macro. The macro's signal pins are Metal2 squares at the edge, and its
supply pins cover Metal4 from the edge up, so a Metal4 wire in that strip
has almost no legal track. The Metal5 shorts are vias and short wrong-way
pieces over the same strip. The router had left 919 violations in r13a,
whose global route overflowed; with the channel cap it left 57.
check_antennas finds 1,102 nets.

Run r13b: ECO stage
===================

The ECO stage (commit 4203468) now removes every signal wire after its
repairs and routes the die again from the guides. Its extraction of r13b's
routed database read setup -1.366 ns (TNS -499 ns, 1,131 endpoints) and
hold -0.337 ns slow and -0.144 ns fast, against -0.421 ns and -0.352 ns on
global-route parasitics. The worst path runs from the decision checker in
tile 5_1 to a descriptor row register of bank 2 in tile 0_2: its last two
gates drive 0.083 pF at 1.26 ns slew and 0.363 pF at 1.86 ns slew (1.97 ns
of delay), and its capture clock arrives 0.27 ns before its launch clock
(the chain error of run r14's record). repair_design fixed 537 slew and 40
capacitance misses, and hold repair inserted 99 buffers.

Its first try also ran three diode passes on the guides before routing.
The guides showed 1,930 antenna nets, the first pass inserted 7,057
diodes, and the reroute that followed took the double spacing off clock
nets one at a time (GRT-0273), which restarts the router's overflow loop
each time (run r12). It had not ended after about 15 minutes and was
stopped. The diode passes are off again (47937f6), and the second try
runs the repairs and the full reroute alone.

In the second try setup repair took the worst slack to -0.720 ns (5
endpoints, TNS -1.9 ns) and hold repair met hold (+0.030 ns) with 99
buffers, on the stage's extraction. 861 cells changed and all 143,094
signal wires were removed. The detailed route from the guides took 114
minutes with 12 threads beside run r14's detailed route and ECO stage, and
converged as the stage's own did:

   109,419  40,543  37,410  1,437  154  105  92  50  50  37  37

check_antennas finds 1,074 nets. The stage's closing slack report reads
global-route parasitics (setup +0.090 ns, hold -0.726 ns slow), which do
not describe the routed wires, so it is not quoted as a result; the
sign-off run below times the routed database.

Not run or not checked
======================

* No final stage, GDS, sign-off run, ``--record``, IR map, hand-off view
  or netlist simulation on r13a's database.
* The equivalence of the tree and the sign-off timing of both runs were not
  checked; the figures above come from the flow's own reports, on
  placement, global-route or the ECO stage's extracted parasitics.
* Two manual restamps of the build folder went wrong and were stopped. A
  stamp made through make rebuilt r13a's clock tree database (its log
  reports the same figures as the first) and started a global route, which
  was killed, after r13a's detailed route had been made from the first
  clock tree database. In r13b's folder, bringing in main's later comment
  changes started the clock tree stage again; it was killed within two
  minutes and the first database kept.
* r13b ran with 4 and 6 threads, and r13a's second ECO try with 4, not the
  flow's pinned 12, since the runs shared the machine.

Run r13b: partial sign-off
==========================

``make final`` and then ``signoff run`` with every layout, logic and timing
group but drc (and without the function groups, which CI runs on the
frozen RTL) ran on r13b's ECO database in its build folder, not on a clean
checkout, with 8 jobs. It was stopped at the end of the session while drc
still ran, so drc, goals and the record are not measured.

Fifteen groups passed every item: size, structure, equiv, rtl, crossings,
grid, placement, macros, power, ir, parasitics, corners, sdc, constrained
and exceptions. The open groups are given in the following table.

==============  ========  ==============================================================
Group           Result    Figure
==============  ========  ==============================================================
antenna         OPEN      1,074 nets
electrical      OPEN      47 slew and 51 capacitance misses at slow, 4 and 24 at typical
slack           OPEN      setup -1.837 ns, 2,192 endpoints (func and mbist, slow); hold -0.027 ns fast func, -0.176 ns scan
clocks          OPEN      5 clock pins over 150 ps typical slew (worst 210 ps)
lvs             OPEN      one short, VDD, VSS and desc_write_data[144]
routing         OPEN      27 Metal4 and 10 Metal5 shorts in the pin strips of banks 0 and 2
==============  ========  ==============================================================

The ECO stage had read -0.720 ns after its setup repair and before its
reroute; sign-off reads -1.837 ns on the rerouted database, so the reroute
and sign-off's own extraction took about 1.1 ns back. The IR check passes
with the grid's east straps at the workload's power.
