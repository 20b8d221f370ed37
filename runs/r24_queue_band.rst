===========================================================================
r24 Queue table band held at global placement: to the ECO stage
===========================================================================

Run
===

``make global-route`` and then ``make eco`` at commits a3c711c and
0ae8222 in the main checkout, flow stages with 12 threads, on the RTL of run r23 (the five mends of record r23). The
new settings are in the placement section, which the floorplan, grid and
global placement stages hash, so make ran those stages and then the place,
clock tree and global route stages. Synthesis ran again before the global
route stage's second try, since c28f0ed changed what its stamp hashes
(design.json's file list in place of the whole file), and wrote the same
netlist as run r23 (``cmp``).

The machine was replaced while the second try's global route stage ran,
and its build folder was lost with it. The run was made again at 0ae8222
from synthesis into an empty build folder, at the same 12 threads. Every
figure quoted below for global placement, the place stage, the clock tree
stage and the global route stage up to its first repair came out the same
in both (the place stage took 110 minutes the second time, with the
landing checks running beside it for 15 of them); the figures after that
are of the second.

The change (design review P18): run r23's global route stage ended with
241 overflow within 300 um of the core's bottom edge at x 1,800 to
2,600 um, where the queue table's cells had grown from 55 to 65% of each
100 x 50 um bin at global placement to 68 to 90%, and with setup
-5.892 ns on global-route parasitics (record r23, section Global route
stage: causes). Global placement now holds that band with a partial
blockage that leaves 65% of its area free. The placer fills a partial
blockage's free share to its own target density (0.68 here), so the first
try, a3c711c's parent a2ddabc with 45% free, held the band's cells to 25
to 30% and was stopped after global placement; 65% free holds them to
about 40%.

Cell area in the band's 100 x 50 um bins (cells other than fillers, decaps
and macros, each counted in the bin of its centre, over the core area of
the bin), from x 1,800 to 2,500 um and y 0 to 250 um:

==========================  ===============  ===============
Database                    r23              r24
==========================  ===============  ===============
global placement            55 to 71%        30 to 44%
place stage                 54 to 71%        31 to 56%
global route stage          68 to 90%        36 to 85%
==========================  ===============  ===============

The r24 column was read on the second build (see Run) with a probe that
divides by each bin's core area; r23's column and the first build's
readings (31 to 44% and 34 to 50% for the same placements) came from an
earlier probe that was not kept, so the columns compare only roughly. On
r24's global route database the two bins above 70% lie at x 1,800 to
2,000 um and y 0 to 50 um (73 and 85%), beside the register and test
ports, and every bin from x 2,000 um on reads 36 to 64%. The region right
of the band (x 2,600 to 2,900 um, y 150 to 250 um) reads 22 to 53%.

Figures by stage
================

- Global placement: utilization of the free area 67.2% (r23: 65.9%), target
  density 0.68 (r23: 0.66), 672 read capture registers fixed at their
  macro pins and released after placement, as in r23.
- Place stage (93 minutes): repair_design 12,699 buffers in 3,787 nets
  (3,215 slew, 1,988 fanout and 78 capacitance misses; r23: 12,696 in
  3,771); setup repair from -3.683 ns on 1,560 endpoints, left 5 endpoints
  at -0.195 ns (RSZ-0062), and a second round ended at 0.000 ns on its
  reading. Placed setup -0.070 ns, TNS -0.155 ns, hold -0.640 ns before the
  tree (r23: -0.092 ns, -0.209 ns, -0.632 ns); design area 3,833,624 um2,
  56% (r23: 3,830,636 um2).
- Clock tree stage (9 minutes): 24 clk tiles, 110 chain buffers for
  balance, flip-flop mean arrival 2.389 ns; 864 hold buffers. Setup
  -0.309 ns, TNS -3.69 ns at slow on the platform estimate (r23: -0.452 ns,
  -7.64 ns), hold +0.038 ns at slow and +0.027 ns at fast (r23: +0.035 and
  +0.024 ns); design area 4,316,881 um2, 63% (r23: 4,307,192 um2).
- Global route stage, first try (a3c711c): stopped two minutes in on
  DPL-0036. 17 of the 3,840 macro pin diodes, all at inputs of the
  residence-limit macro at x 453 to 559 um, found no free site in its pin
  channel (y 1,970 to 2,030 um) while every other cell was locked; r23's
  placement had left room there. Fix (0ae8222): when that legalization
  fails, the stage legalizes all cells within its usual reach ({600 400}
  um). The stage then ran again from the clock tree's database.
- Global route stage, second try (0ae8222): the legalization with all cells
  placed every diode (maximum displacement 140.5 um). The first route
  ended with zero overflow (Metal2 55.9%, Metal3 66.0%, Metal4 35.0%,
  Metal5 37.7% of capacity; r23: 55.8, 65.4, 37.0, 38.6%) and 18.88 m of
  wire;
  on its parasitics setup read -3.625 ns, TNS -2,927 ns, hold +0.011 ns
  at slow and -0.046 ns at fast. The first electrical repair inserted 725
  buffers in 1,238 nets and resized 866 cells (1,201 slew, 88 fanout and
  26 capacitance misses); setup repair went from -1.858 ns on 4,552
  endpoints to -1.051 ns on 1,493 (RSZ-0062); the last electrical repair
  inserted 84 buffers. Each of the three incremental routes ended with
  zero overflow (r23: 4, 116 and 241), at 19.29 m of wire, and no clock
  net lost its spacing rule (r23: GRT-0273). The stage ended at setup
  -1.054 ns, TNS -210.6 ns, hold -0.062 ns at slow and -0.150 ns at fast
  (TNS -1.43 ns) on global-route parasitics, 1,337 antenna nets, a design
  area of 4,359,497 um2 (63%), and 238 lines of slew misses in its
  electrical report (r23: 760); 35 minutes to its database (r23: 71).

Global route stage: judgement
=============================

The band's hold removed the overflow of run r23: no route of the stage
left any, and setup ended at -1.054 ns (r23: -5.892 ns; r22 on the RTL
before the mends: -1.411 ns). The worst paths are the decision checker's
class comparison, from ``g_class[6].end_low[11]`` to ``u_wanted_stream``,
``u_wanted_fields`` and ``u_wanted_take``, with 0.42 ns less clock at the
capture flop than at the launch flop and a ``sg13g2_nand3b_1`` taking
0.905 ns into a chain of four wire buffers; then ``decision_take[4]`` to
bank 2's descriptor clock gate copies (-0.94 ns). These are the paths that
the ECO stage's setup repair took to -0.013 ns in run r22. Detailed
routing started from this database.

Detailed route
==============

``make eco`` at 0ae8222 ran the detailed route stage from the global route
stage's database (74 minutes, 12 threads, peak 10.9 GB). Violations over
the first pass and the repair iterations::

   106,632  39,551  37,039  962  9  3  3  0

It ended with no router violation, 15.81 m of wire and 1,233,209 vias,
and 1,203 antenna nets before the ECO stage's antenna rounds (r22:
0 violations in 53 minutes). Its slack lines come from the global
route estimate again (setup -1.054 ns at slow), since the stage does not
extract.

ECO stage: stopped on ODB-0373
==============================

The ECO stage (0ae8222, make's next target) ran one repair round on the
extraction of the routed wires: setup -1.161 ns, TNS -154.4 ns, hold
-0.229 ns at slow and -0.131 ns at fast at its start; 32 leaf clock
buffers resized; repair_design 223 buffers in 434 nets and 669 cells
resized (853 slew, 15 capacitance misses); setup repair on 399 endpoints
from -0.495 to -0.441 ns on its reading, 8 endpoints left (RSZ-0062);
40 hold buffers to +0.080 ns; weak drivers 10 sized and 21 buffered;
macro pins 572 ties moved, 108 diodes, 148 sized, 27 input and 41 output
buffers; 8,813 nets touched. Its detailed route ended at 0 violations
(45,510 in the first pass) after 29 minutes. The first antenna round then
found 1,178 antenna nets and stopped the stage 49 minutes in:
``ODB-0373 Attempt to connect iterm to dont_touch net tck_tap``. The
clock tree stage holds its trunk buffers' output nets (251 nets), and
``repair_antennas`` met a violation on one of them; runs r19 to r22 had
not stopped there. ``9_eco.odb`` was not written.

The fix lifts the hold for the diode insertion alone and sets it again
after it (``repair_antennas_on_held_nets`` in the ECO stage). A test on
r24's detailed route database (outside make, 4 threads; its 1,203
antenna nets include ``tck_tap``): one antenna round with the old call
stopped on the same ODB-0373; with the new call, after removing the
fillers as the stage does, the round ran through, inserted 2,678 diodes,
16 of them on ``tck_tap`` (7 pins before, 23 after), and all 251 nets were
held again after it. The diodes add their pin capacitance to that tck
trunk net, which the clocks group of sign-off will read; the ECO stage
with the change has not run.

ECO stage, second try
=====================

``make final`` in a clone of 7c7f764 with the held-net change (efc8332)
ran the ECO stage again from the detailed route database, beside other
work. Its repair round came out as in the first try. The first two antenna
rounds ran through the held nets (``Antenna repair: 251 held nets opened
for diodes and held again``, round 1 with 1,178 antenna nets, round 2 with
8,234 congested guides unmarked). The third round found 32 antenna nets,
inserted 27 diodes and stopped the stage 2 hours in, before
``9_eco.odb``: the repair's own legalization (500 sites, 100 rows) found no
site for ``ANTENNA_3105`` (DPL-0035, DPL-0036). The ECO stage now places
such a diode within the stage's usual reach with every other cell locked
(549fe4c), and the stage ran a third time with that change, in the same
clone with only ``eco.tcl`` taken from 549fe4c, on cores 0 to 4 beside run
r25 (held for 40 minutes while r25's place stage and a landing rehearsal
ran). Its third antenna round met the same DPL-0036 on ``ANTENNA_3105``;
the stage then placed the 27 diodes with every other cell locked (maximum
displacement 292.3 um, HPWL unchanged) and went on to the round's
detailed route, about 3 hours in. The clone's synthesis ran
once more on the way, since a pull of main had rewritten its synthesis
stamp, and wrote the same netlist (the floorplan stamp, which hashes the
netlist, did not change).

ECO stage, end of the third try
===============================

The third try ended after the landing of that session (about 4 hours in
all). Rounds 3, 4 and 5 each met DPL-0036, placed their diodes with every
other cell locked (maximum displacement 292.3, 297.4 and 370.9 um) and
left the same count:

==========  ==============  ================
Round       Antenna nets    Diodes inserted
==========  ==============  ================
1           1,178           2,649
2           196             377
3           32              60 (fallback)
4           32              60 (fallback)
5           32              60 (fallback)
==========  ==============  ================

The stage wrote ``9_eco.odb`` with 0 router violations and 32 antenna nets
(window register inputs of the gate engines, clock gate enables of the
gate engines and head store, fanout buffer inputs). On its extraction:

======  ======  ===========  ==========
Check   Corner  WNS (ns)     TNS (ns)
======  ======  ===========  ==========
setup   slow    -0.187       -4.949
hold    slow    +0.036       0.000
setup   fast    +2.032       0.000
hold    fast    -0.015       -0.015
======  ======  ===========  ==========

The stage's electrical report lists slew misses of up to 1.35 ns against
the repair's 1.20 ns on gate engine load nets. The final stage began and
was ended by the session's stop in its extraction, so r24 has no GDS.

The fallback placed each diode far from the gate that it was meant to
protect, so rounds 3 to 5 cost about 1.5 hours and changed nothing. The
ECO stage now removes only the diodes that the legalizer names as failed
(DPL-0035) and legalizes the rest in place, and stops the antenna rounds
once a round leaves as many nets as it found. A test of the new call on
r24's ``9_eco.odb`` (outside make, 3 threads): the repair inserted 70
diodes, two found no site and were removed, the other 68 legalized with
no displacement; the detailed route ended at 0 violations, and the
antenna check found 33 nets (32 before). These nets are not mended by
diodes at their gates, as the rounds before showed too. A look at three of
them in ``9_eco.odb``: ``net33931`` drives eight window registers of one
gate engine from x 454 to 1,568 um, ``net33859`` four from x 79 to
1,051 um, and the diodes of the three rounds stand within 50 um of the
violating register input, so the long nets come from registers of one
engine spread over a millimetre. Why a diode next to the gate leaves the
ratio at the limit for no diode (200) was not found; a diode joined to
the net only through a higher metal would do that.

Not run
=======

Sign-off and the own checks were not run on r24. r24's RTL is no longer main's: the layout of the
current RTL is run r25. The place stage picture is
``runs/figures/place_r24.png`` (half size, eight colours): the band right
of the bottom ports is lighter than the core round it.
