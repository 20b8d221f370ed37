==========================================
r17 Diode legalization and incremental ECO
==========================================

Run
===

Run r17 starts from run r14's clock tree database, like run r15, and
reruns the global route stage of commit 48b3932, in which the macro pin
diodes are legalized alone with every other cell locked (record r15, run
r16). Placement and clock tree inputs are r14's again after the revert of
the fitted placement figures (commit 9829cdd). 4 threads, beside run r15
try c's ECO stage and sign-off.

The ECO stage was reworked on run r15 try c's routed database, in session
tests with the stage's settings (4 and 8 threads, outside make).

Global route
============

==================================  ====================  ====================
Global route stage (slow, scaled)   r15 try c             r17
==================================  ====================  ====================
Diode legalization, largest move    286 um (all cells)    109 um (diodes only)
Setup before repair                 -5.107 ns             -3.758 ns
TNS before repair                   -2,752 ns             -2,816 ns
Setup at the end                    -1.193 ns             -1.358 ns
TNS at the end                      -186 ns               -165 ns
Hold at the end, slow / fast        -0.085 / -0.039 ns    -0.114 / -0.057 ns
Overflow                            0                     0
Antenna nets on the global routes   1,215                 1,202
==================================  ====================  ====================

The diodes no longer push cells away, and the worst path before repair is
1.35 ns better, but the stage ends where try c ended. Its detailed route
counted 107,735 violations after the first pass (try c: 107,066) and was
stopped in the second, to free the cores for the ECO tests below; run r17
has no routed database. The next full run starts from a new clock tree
(SRAM taps aimed at a 0.25 ns lead, commit bfa79b2).

ECO reroute
===========

The ECO stage removed every signal wire and routed the die again (92
minutes with 8 threads on try c), because an incremental reroute had
failed on run r13a: the router stopped on its own wires at macro pins and
ports (DRT-1010), and in a second try its first pass counted 830,526
violations at 40%.

Cause: the stage extracts parasitics before its repair, and extraction
rewrites every routed wire in driver order. The router reads a turn into an
extended point of such a wire back as one diagonal segment. On try c's
routed database no wire reads diagonal; after the extraction 468 do. The
wires are now copied aside before each extraction and put back after it
(commit 3435324), and only the nets that the repair touched (a cell on
them new, removed, moved or resized, or a pin moved to another net) lose
their wires.

======================================  ==================  =================
On try c's routed database, 4 threads   Wires as extracted  Wires put back
======================================  ==================  =================
Nets unrouted                           4,753 + 468         4,753
First pass                              818,280 at 30%      19,752
Passes                                  stopped             19,752, 4,303,
                                                            3,827, 109, 6, 0
Detailed route                          .                   46 min
Setup after, slow (WNS / TNS)           .                   -0.927 / -20.4 ns
Hold after, slow / fast                 .                   +0.037 / +0.018 ns
Antenna nets (no antenna round)         .                   1,065
======================================  ==================  =================

The whole-die reroute with the same repair took 92 minutes with 8 threads
and ended at -0.874 ns (TNS -26.7 ns). Both end at the same path, to a
head_store clock gate of queue 50 that the repair left alone.

Repair parasitics
=================

The repair read -0.356 ns before its reroute and -0.874 ns after it. The
stage had read only a SPEF, so the resizer timed each net it changed on
wire load models::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The stage now estimates every net from the global routes, with the fitted
layer figures and the corner scale, and then reads the SPEF over them, so
that only changed nets keep a global-route estimate (commit ae2d041). With
that, repair_design and setup repair ended at -0.618 ns on try c, where
they had read -0.356 ns. The repair's own incremental routes then left
overflow on the kept routes, and global_route -end_incremental stopped
(GRT-0116); it now passes the overflow to the detailed router (commit
b2e87f2). The repair was meant to run in two rounds, each on a fresh extraction (see below).

ECO test
========

The stage of commit 1f14d1b ran on try c's routed database outside make,
8 threads, with the antenna round left out for time (a session copy of
the settings with ``eco_antenna_rounds`` 0). A second repair round had
stopped the previous try (``EST-0005 Run global_route before estimating
parasitics``): the detailed route leaves no global routes to estimate from,
so the stage now runs one round (commit 18f2f91). A resize of the leaf
clock buffers under the global-route estimate had stopped repair_design
(``EST-0104 inconsistent parasitics state``); it now runs on the
extraction alone, before the estimate.

======================================  ======================  ======================
On try c's routed database              Whole-die reroute       Touched nets only
                                        (4c8f02b, sign-off)     (1f14d1b, no antenna
                                                                round)
======================================  ======================  ======================
Leaf clock buffers resized              .                       15
Repair's own reading, setup             -0.356 ns               -0.618 ns
Nets rerouted                           every net               4,716 touched, 3,561
                                                                with wires
Detailed route                          92 min                  25 min
Router violations                       0                       0
Setup, slow (WNS / TNS)                 -0.874 / -26.7 ns       -0.474 / -39.0 ns
Hold, slow / fast                       +0.060 / +0.010 ns      +0.035 / +0.026 ns
Antenna nets                            140 (one round)         1,062 (no round)
Stage time                              2 h 19 min              43 min
======================================  ======================  ======================

Setup improves by 0.40 ns on the worst path, and the repair's reading is
now 0.14 ns from the routed one instead of 0.52 ns. TNS is 12 ns worse,
since the repair still takes only 20% of the missing endpoints in its two
passes. The antenna round, measured on the whole-die reroute at 35 minutes
with 8 threads, still has to be added in a stage run.

The project's clock tree script on the test's database (slow corner scale):
insertion 2.519 ns (mean 2.324 ns), skew 0.640 ns, SRAM lead 0.265 to
0.445 ns, port registers within 0.144, 0.200 and 0.232 ns. The skew is 20
ps worse than after the whole-die reroute, with the same earliest SRAM (the
residence-limit macro) against a later latest flip-flop; the tree's taps
are unchanged until the next clock tree run (commit bfa79b2). Sign-off's
typical clock slew was not measured on this database.

Leaf clock buffers
==================

Sign-off of try c found 27 clock pins over the 150 ps typical slew limit,
the worst 233 ps at the register block's register_data flip-flops. Their
leaf buffer, an sg13g2_buf_1, stands 200 um from its two registers, where
legalization had moved it. On try c's ECO database, 14 leaf buffers drive
registers that see more than 0.22 ns at slow (about 150 ps at typical; the
worst 0.394 ns), and each ECO round now resizes them to sg13g2_buf_4
(commits b2e87f2 and 1f14d1b). Resized in a session test, the worst one's
registers read 0.120 ns on the placement estimate; 15 were resized in the
ECO test above.

Not run or not checked
======================

* Run r17 has no detailed route, ECO stage or sign-off.
* The ECO tests ran outside make, on try c's routed database, and were not
  signed off; their figures are the stage's own extraction with the corner
  scale, which equalled sign-off's on try c.
* The same test without the clock buffer resize (4 threads) was stopped
  unfinished at the end of the session.
* The ECO test's GDS, final stage and sign-off were not run, and drc has
  not run on any layout after r14.
