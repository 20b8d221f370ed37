=====================================================
r18 SRAM clock lead 0.25 ns and the incremental ECO
=====================================================

Run
===

Run r18 is the first run of the reworked ECO stage under make, from a new
clock tree with the SRAM taps aimed at a 0.25 ns lead (commit bfa79b2).
Its placement is run r14's: the build folder was seeded with r14's
results 1 to 5 and their input stamps, after the stamps computed from
main's files were found equal to r14's. A clean checkout of main, built
from synthesis in a folder of its own beside the run, later gave the same
files bit for bit from synthesis to the clock tree database (sha256 of
``1_synth.v`` to ``6_cts.odb``), so r18 is what a clean build gives.

The clock tree, global route and detailed route stages ran at commit
343d433; the ECO and final stages at commit 39cc2a9. The commits between
them change only the ECO stage, its settings section and the Makefile,
which no earlier stage hashes. 12 threads, beside a DRC run on try c's GDS
(4 jobs), an ECO test (4 threads, stopped) and the clean build.

Clock tree and global route
===========================

======================================  ====================  ====================
Stage figures (slow, scaled)            r15 try c / r14 tree  r18
======================================  ====================  ====================
Clock tree: setup / TNS                 -0.399 / -4.5 ns      -0.399 / -4.5 ns
Clock tree: hold slow / fast            +0.028 / +0.029 ns    +0.030 / +0.029 ns
Clock tree estimate: insertion / skew   2.835 / 0.875 ns      2.806 / 0.794 ns
Clock tree estimate: residence-limit    0.081 ns              -0.029 ns
macro lead
Global route: setup before repair       -5.107 ns             -4.351 ns
Global route: setup at the end / TNS    -1.193 / -186 ns      -1.619 / -224 ns
Global route: hold slow / fast          -0.085 / -0.039 ns    -0.211 / -0.095 ns
Overflow                                0                     0
Antenna nets on the global routes       1,215                 1,274
Detailed route, iterations to 0        9 (107,066 first)     8 (108,143 first),
                                                              66 min
======================================  ====================  ====================

The placement estimate of the clock tree reads the SRAM leads 0.3 to 0.4 ns
short of their routed values (r14 and try c), so the residence-limit
macro's -0.029 ns here is expected near 0.33 ns once routed. The worst
path at the end of global route runs from the decision checker's
grant_pending to bank 2's descriptor row register desc_row[4], through
three wire buffers on nets of 0.42 pF, with the launch clock 0.155 ns later
than the capture clock; try c ended its global route at -1.193 ns on
another path. Setup is 0.43 ns worse at the end of the stage than in try
c, with the same placement, from the new tree and what the repair did on
it; no cause in the SRAM lead itself was found.

ECO stage
=========

Three tries. The first two stopped on the detailed router's refusal of
guides marked congested::

    [ERROR DRT-0352] Input route guides are congested.

The first stopped at the reroute of the touched nets, after
``global_route -end_incremental -allow_congestion``. The second try, with
the same inputs and the same counts up to that point, found no marked guide
there (commit 0b696d4 rewrites any marked guide unmarked before the
route), rerouted the touched nets to zero violations, and stopped in the
antenna round, whose diodes the global router had routed incrementally.
The third try rewrites marked guides before that route as well (commit
39cc2a9).

The repair, on the extraction of r18's routed wires with each corner's
scale and the global routes under changed nets:

* before it: setup -1.308 ns (TNS -125.8 ns), hold -0.393 ns slow and
  -0.190 ns fast;
* 8 leaf clock buffers resized to sg13g2_buf_4;
* repair_design with 10% slew and capacitance margins: 956 slew and 41
  capacitance misses, 740 cells resized and 261 buffers in 532 nets;
* setup repair on all 249 missing endpoints (repair_tns 100): -1.018 ns,
  31 endpoints left, worst at bank 2's desc_row[4];
* hold repair: 191 endpoints, 9 buffers;
* 7,239 nets touched, 4,496 of them with wires removed; reroute
  42,758, 8,506, 7,230, 210, 4 and 0 violations in 17 min 41 s.

The antenna round found 1,114 antenna nets and inserted 2,290 diodes, and
33,190 guides came back marked congested from its incremental routes; once
rewritten, the router went 49,570, 7,972, 6,489, 222 and 0 violations in
18 min 25 s. The third try took 48 minutes with 12 threads (the second,
to its stop, 58 minutes beside the clean build).

======================================  ======================  ======================
ECO stage's own extraction (slow and    r15 try c, whole-die    r18, touched nets
fast, scaled)                           reroute (4c8f02b)       (39cc2a9)
======================================  ======================  ======================
Setup before repair (WNS / TNS)         -0.816 / -104.9 ns      -1.308 / -125.8 ns
Repair's own reading at its end         -0.356 ns               -1.018 ns
Setup after the stage (WNS / TNS)       -0.874 / -26.7 ns       -0.867 / -14.5 ns
Hold after, slow / fast                 +0.060 / +0.010 ns      +0.131 / +0.009 ns
Router violations                       0                       0
Antenna nets after one round            140                     152
Stage time                              2 h 19 min (8 thr)      48 min (12 thr)
======================================  ======================  ======================

The repair read -1.018 ns and the routed result is -0.867 ns, so the
repair's reading is now on the safe side (it was 0.52 ns optimistic on
try c). The stage takes 0.44 ns off the routed setup of r18 and halves its
TNS, but r18's routed database starts 0.49 ns worse than try c's.

Sign-off
========

Partial sign-off of the final database in main's build folder: every
layout, logic and timing group except drc, with the function groups left
to CI, 38 minutes with 6 jobs, without --record (lines in
r18_signoff.txt). 18 groups pass.

============================  ==========================  ==========================
Group                         r15 try c after ECO         r18 after ECO
============================  ==========================  ==========================
routing, lvs                  clean                       clean
slack, setup (slow)           -0.874 ns, 165 endpoints,   -0.867 ns, 128 endpoints,
                              TNS -26.7 ns                TNS -14.5 ns
slack, hold                   met (+0.014 ns)             met (+0.012 ns)
electrical, slow              27 slew, 37 capacitance     3 slew, 5 capacitance
electrical, typical / fast    2 slew, 19 cap / 2 slew,    3 slew, 2 cap / 4 slew,
                              9 cap                       0 cap
clocks                        27 pins over 150 ps         every item passes
antenna                       140 nets                    152 nets
ir, workload power (VDD/VSS)  14.1 / 14.0 mV              14.1 / 14.0 mV
============================  ==========================  ==========================

The worst setup path runs from the decision checker's decision_take[26]
to bank 2's descriptor row register desc_row[4] in the bank port, across
the die. Every electrical miss left is at an SRAM macro pin: slew at
macro inputs (worst u_limit.u_macro/A_BIST_REN, 0.616 ns against 0.595 ns
at slow; bank 3's descriptor macro at typical and fast) and load at macro
outputs (worst g_bank[3].u_desc.u_macro/A_DOUT[37], 76.1 fF against
64 fF). The clocks group fails only on its pending row, under which
nothing fails any more; the row is removed.

The project's clock tree script on the final database, on the finish
stage's slow SPEF (sign-off's slow corner scale), with the SRAM taps at
their 0.25 ns aim:

==================================  ==============  ==============  ========
Item                                Target          r18             try c
==================================  ==============  ==============  ========
clk insertion, latest flip-flop     3.0 ns or less  2.479 ns        2.512 ns
clk skew, flip-flops and SRAMs      0.6 ns or less  0.478 ns        0.620 ns
SRAM lead on the flip-flop mean     0.3 +/- 0.15    0.158 to 0.334  0.260 to
                                                                    0.440
Port registers from the mean,       0.3 ns or less  0.116 / 0.201 / 0.155 /
clk / clk_reg / tck                                 0.231 ns        0.202 /
                                                                    0.230 ns
clk_reg, tck insertion and skew     as clk          0.863 / 0.244,  met
                                                    1.221 / 0.381
==================================  ==============  ==============  ========

CLOCK TREE PASS; on the script's own nominal extraction the figures are
2.441 ns and 0.483 ns. The largest lead is now 0.334 ns, at count macro 1
(try c: 0.440 ns at the residence-limit macro), and the smallest 0.158 ns,
at bank 1's descriptor macro, 8 ps inside the bound.

Power grid, before and after
============================

``make ir-before`` puts the uniform grid back on r18's final layout (54
east Metal5 straps and their 621 vias removed, the 85 TopMetal1 straps
narrowed from 6.4 to 3.2 um) and runs sign-off's power and IR checks on it alone
(19 minutes, 4 jobs). The after map is sign-off's IR check on the final
grid. Both at the workload's power, which is the power virus (173.6 mW),
drawn on one 20 mV scale (runs/figures/ir_map_before_r18.png and
ir_map_r18.png):

=========  ===================  ===================  ======================
Rail       Uniform grid         Final grid           Limit
=========  ===================  ===================  ======================
VDD drop   20.83 mV (1.74%)     14.06 mV (1.17%)     19.2 mV (1.6%)
VSS rise   20.58 mV (1.72%)     13.98 mV (1.16%)     19.2 mV (1.6%)
At 1.25    26.0 / 25.7 mV       17.6 / 17.5 mV       24 mV
times
=========  ===================  ===================  ======================

The uniform grid fails the limit at the east edge, farthest from the
taps: the worst VDD node is at (3088, 1119) um under the head_store clock
gate copy u_datapath.u_head_store.g_queue[40].g_entry[0].u_entry_gate.u_cell_copy_24,
and the worst VSS node at (3225, 1115) um under the leaf clock buffer
clk_leaf_buffer_1955. The east straps and the wider TopMetal1 straps take the worst drop
to 14.06 mV, now at (3222, 1520) um. The free Metal5 tracks across the bank
cluster are 1,659 on both grids (``make metal5-tracks``: the added straps
lie east of the cluster), and routing stays clean. The 1.25 times row is
the measured drop scaled linearly with power.

ECO test on try c
=================

The ECO stage of commit 1b91abf (repair on every missing endpoint, 10%
repair margins) ran on try c's routed database outside make with 4
threads, to its detailed route, and was stopped there to keep the memory
for run r18 and the DRC run. repair_design found 950 slew and 50
capacitance misses with the margins (356 and 24 without them) and inserted
265 buffers; setup repair took all 239 missing endpoints and ended at
-0.618 ns with 20 left (TNS -18.7 ns, against -23.0 ns at 20%). The
legalization of the new cells among locked cells then failed on four wire
buffers (DPL-0036); the stage now legalizes again with every cell free
(commit 1f7ab96), which moved cells by 16.6 um at most, and 7,427 nets
were touched.

DRC on try c
============

Sign-off's drc group on run r15 try c's final GDS (commit bc39c3f with the
ECO stage of 4c8f02b), alone with 4 jobs, 143.5 minutes: every rule deck
clean (3 of 4 items pass; the fourth names a pending row of that older
commit that nothing fails under, which main no longer has). The SRAMs
are black boxes and density is not checked, as the group notes.

Views and netlist simulations
=============================

On r18's final database, after the sign-off: ``make views`` built every
view (GDS, LEF, netlists with and without supply pins, SPEF and Liberty at
three corners, SDC by mode) in 13 min 54 s, and its check reported VIEWS
AGREE, 41 items. ``make netsim`` passed all three netlist simulations in
5 min 56 s: scan shift through all 16 chains (14 chains of 1,758 or 1,759
flip-flops on clk, 83 on clk_reg, 73 on tck; 24,776 flip-flops, 3,871
shifts), memory BIST of each of the 13 macros and of all at once through
the TAP data register with the expected signatures and no fail flag, and
the four-state reset check with no control output unknown after each
reset. These are r18's netlist, not a release run's. ``make outline`` on its global
placement database: OUTLINE PASS (die, taps and grid layers).

Not run or not checked
======================

* drc was not run on r18's GDS; on try c's GDS every deck is clean (above).
* The function groups (design, bench, coverage, mutants), gatesim, frozen,
  rebuilt, levels, faults and record were not run with this sign-off; CI
  runs the function groups on every landing.
* The ECO stage's second repair round still stops (EST-0005) and is not
  in the flow; only one antenna round runs.
* The cause of the electrical misses left at macro pins was not read.
* The clean-checkout build beside the run was stopped in its detailed
  route at the end of the session; it equals r18 through global route.
