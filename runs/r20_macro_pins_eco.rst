=====================================================
r20 Macro pin nets and deeper setup repair in the ECO
=====================================================

Run
===

An ECO test on run r18's routed database (``8_detail_route.odb``, which
the release build reproduced bit for bit, record r19), in a checkout of
its own with the ECO stage and settings of this record, run outside make beside
the release build. It takes on three open rows of r18: electrical misses
at the SRAM macro pins, setup, and antenna. It did not finish: its routed
figures were measured on a fourth try, by the stage's own extraction (see
the end of this record); sign-off has not run on its result.

Electrical misses at the macro pins: diagnosis
==============================================

Sign-off of r18 left its electrical misses at macro pins only. The flow's
own report after the ECO stage (``eco_electrical.rpt``) lists the same
pins, so the ECO stage saw them and did not mend them. ``repair_design``
with the stage's margins, run again on r18's final database and its
extraction, left every one of them as it was (it repaired 172 other slew,
269 fanout and 23 capacitance misses). The nets, read from the database:

=========================================  =================================================
Pin (slow: figure against limit)           Net
=========================================  =================================================
bank 3 descriptor A_BM[19] (0.602 ns       tie cell (sg13g2_tiehi) 270 um away at the west
against 0.595), A_BIST_BM[21] (0.606 ns;   side of the cluster; 0.42 and 0.45 pF of wire;
0.479 ns against 0.38 at fast)             the pin's diode stands beside the pin
u_limit A_BIST_REN (0.616 against 0.595)   an sg13g2_inv_1 205 um from the pin, 68 fF
u_limit A_DOUT[30] (71.1 against 64 fF)    the macro drives a wire to an antenna diode 220 um
                                           away, which the global-route stage put beside
                                           the gate that the output then drove; repair later
                                           moved that gate to a new net behind a wire buffer
bank 3 descriptor A_DOUT[37] (76.0 fF)     the only load is a wire buffer 235 um from the pin
=========================================  =================================================

Over the whole die: 1,489 macro inputs are held by tie cells, one tie each
(``repair_tie_fanout`` at the floorplan, before the macros are placed), and
764 of those ties stand more than 20 um from their pin. Of the antenna
diodes on macro nets, 1,250 on macro inputs lie more than 30 um from their
pin (the legalizer found no site nearer in the crowded pin channels at
global route) and 65 on macro outputs more than 30 um from every gate of
their net.

Fix (``repair_macro_pins`` in the ECO stage, settings ``eco_macro_*``,
``eco_tie_distance``, ``eco_diode_distance``): a tie that holds one macro
input alone and stands over 20 um from it goes beside the pin, outside the
halo; a diode on a macro output over 30 um from every gate goes beside the
nearest gate; a gate that drives a macro input at over 0.40 ns at slow is
sized up by the slew's share (the macros' limits are 0.595, 0.476 and
0.38 ns at slow, typical and fast, and r18's worst tied input read 0.606
and 0.479 ns, so fast binds at about 0.8 of the slow slew); a hold delay
cell or a flop there gets an sg13g2_buf_4 beside the pin instead; and a
macro output over 57.6 fF (90% of 64 fF) at slow, with no diode moved,
gets an sg13g2_buf_4 beside its pin that takes every load. Diodes on macro
inputs are left where they are, since the legalizer would put them back in
the same crowded places. Every timing query is made before the first edit.

Setup repair: passes
====================

``repair_timing -setup`` on r18's routed database with its extraction,
changed nets timed on placement estimates, one thread (the stage times
them on global routes, which read worse):

======================================  ===========  ==========  ==========
Setting                                 WNS (ns)     TNS (ns)    Time
======================================  ===========  ==========  ==========
before repair (after repair_design)     -1.31        .           .
-max_passes 2 (r18's stage)             -0.612       -1.64       52 s
-max_passes 20                          -0.476       -0.58       89 s
-max_passes 20, -setup_margin 0.2       -0.476       -0.67       159 s
-max_passes 100                         0.000        0.00        105 s
======================================  ===========  ==========  ==========

r18's stage ran 2 passes and read -1.018 ns at the repair's end on global
routes, 311 iterations; the worst path runs through an sg13g2_buf_2 on
219 fF, an sg13g2_o21ai_1 at 1.02 ns of slew and an sg13g2_buf_4 on
350 fF, which deeper passes size up. The stage now runs 100 passes.

Stops on the way
================

The ECO test stopped four times before it ran through, each read from its
log:

- ``[ERROR EST-0005] Run global_route before estimating parasitics for
  global routing.`` twice, with the macro pin edits made before the
  stage's estimate (before and after ``global_route -start_incremental``).
  A probe on the same database without the extraction (edits after the
  first use of the global router) did not stop: the router reads the
  database's guides at its first use, and with the edits made first it
  found no routes.
- ``[ERROR EST-0104] inconsistent parasitics state``, with the edits made
  between the estimate and ``repair_design``. r18's record found the same
  stop for a cell swap made under the estimate, which is why leaf clock
  buffers are resized on the extraction alone.
- ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  'wire20679/X' ... found route to 2 pins, expected 4``, a net that no edit
  touched, with the guides read ahead of the edits
  (``grt::have_routes``) and the edits made inside the incremental route.
- ``[ERROR GRT-0703] No segment was found in the routing that connects to
  the pin position.``, in setup repair with 100 passes and the edits after
  the resizer. r18's 2 passes removed 13 buffers without a stop; a removal
  merges two nets' global routes. Setup repair now runs with
  ``-skip_buffer_removal``.

The edits now come after the resizer, inside the incremental route, which
routes their nets at its end.

The ECO test
============

A first try with 3 threads ran through the repair and was stopped in its
detailed route, to run again with 8 threads once the release build's ECO
stage was done. The repair gave the same figures in both:

======================================  =======================  =======================
Figure (slow, scaled)                   r18 ECO stage            ECO test
======================================  =======================  =======================
before repair                           -1.308 ns, TNS -125.8    -1.308 ns, TNS -125.8
repair_design                           740 resized, 261 bufs    740 resized, 261 bufs
setup repair, its own reading           -1.018 ns, 31 endpoints  -0.330 ns, 13 endpoints
setup repair moves                      13 removed, 56 resized,  0 removed, 192 resized,
                                        11 inserted, 29 swaps    62 inserted, 61 swaps
hold repair                             9 buffers                126 buffers, +0.030 ns
macro pins                              .                        386 ties, 65 diodes
                                                                 moved; 101 sized; 46
                                                                 input and 17 output
                                                                 buffers
nets touched / wires removed            7,239 / 4,496            8,175 / 5,041
======================================  =======================  =======================

The try with 8 threads rerouted the 8,175 touched nets to zero violations
in 8 iterations and 35 minutes 46 seconds (44,483 after the first, 8,944,
7,908, 186, 15, 9, 9, 0; r18's stage: 42,758 first, 0 after 6). Its
antenna round found 1,117 antenna nets on the global routes (r18's:
1,114), inserted diodes, and was 2 minutes into its detailed route when a
watchdog stopped the test at 1 to 2 GB of free memory, to keep the release
build's sign-off (drc with 6 jobs, about 30 GB with the sign-off process)
from running out. A third try, with one antenna round, was stopped the
same way in its first detailed route.

The fourth try, again with one antenna round (the stage runs up to three),
started once the release run's drc had only two decks left and ran through
in 70 minutes with 8 threads. Its closing report, on the stage's own
extraction with sign-off's corner scale (which read r18's sign-off setup
exactly):

======================================  =======================  =======================
Figure                                  r18 ECO stage            ECO test, fourth try
======================================  =======================  =======================
setup slow                              -0.867 ns, TNS -14.519   -0.426 ns, TNS -7.521
hold slow / fast                        +0.131 / +0.009 ns       +0.086 / -0.004 ns
                                                                 (TNS -0.009 ns)
router violations                       0                        0
antenna nets after one round            152                      143
macro pins in the stage's electrical    5 slew, 5 capacitance    2 capacitance (A_DOUT[33]
report (slow and fast loaded)                                    of bank 3's and A_DOUT[35]
                                                                 of bank 2's descriptor
                                                                 macro, 0.07 against
                                                                 0.064 pF), no slew
======================================  =======================  =======================

So the deeper setup repair halves the miss, the macro pin edits clear
every slew miss and three of the five capacitance misses that the stage
reports, and a hold miss of 4 ps appears at fast, from the 126 hold buffers
and the resized gates. Not measured: sign-off on this database (typical
corner, scan and mbist modes), the two or three antenna rounds that the
stage now runs, and which cell the first try's legalization moved by
253 um. The two remaining macro outputs carry no moved diode and were
under 57.6 fF on the repair's global-route reading, so the output target's
margin is too small for the routed wire; the fast hold miss needs a hold
margin at fast. Both are for the next run, with the figures above as its
starting point. The settings in main are those of the first two tries
(three antenna rounds).
