================================
r10 First routed pass to the GDS
================================

Run
===

``make final`` on commit bef0ce0, from the synthesis, floorplan and grid of
run r09 (same RTL and settings, reused by their stamps). The run adds the
placement blockages at the ends of the bank cluster and frees the scan pins
before the clock tree stage's repairs. Global placement, placement and the
clock tree ran with 8 threads. The global route stage was started three
times: hold repair on routing parasitics was switched off in commit 22a3b97,
and antenna repair in commit a0c0d1c, after each had run far longer than the
rest of the stage. Global routing, detailed routing and the finish stage then
ran with 12 threads on commit 1ca02f5, which also bounds detailed routing to
10 iterations.

Result
======

The stages report the following figures, setup at the slow corner and hold at
both corners, on placement parasitics up to the clock tree and on global
route parasitics after it.

==========================  ==============  ================  ==================
Figure                      place           clock tree        global route
==========================  ==============  ================  ==================
Setup WNS / TNS (ns)        -1.313 / -8.97  -1.601 / -38.3    -5.519 / -425.6
Hold WNS slow / fast (ns)   -0.684          +0.019 / +0.020   -2.071 / -1.809
Utilization                 55%             62%               .
Buffers                     11,986 repair   4,765 hold        530 repair
Overflow, 15 passes         .               .                 349
==========================  ==============  ================  ==================

The cluster-end blockages took the worst placed slack from -0.105 ns (r09) to
-1.313 ns. The worst path runs from the time base through the checker's
compare of the wanted stream. Part of that cone now stands beside the limit
macro at the north edge (1285, 2120 um), and the path crosses from the core
centre to there and back, with an ``sg13g2_xor2_1`` that drives 0.165 pF in
1.73 ns and an ``sg13g2_nand3b_1`` that drives 0.113 pF in 1.27 ns. Thirteen
endpoints miss, all in the checker's wanted copies, its fit flags, the queue
table's bypass flag and one bank row register.

The project's clock tree script reads the clock tree database as follows::

   clk insertion, latest flip-flop          <= 3.00 ns         4.370 ns (mean 3.907)      FAIL
   clk skew, flip-flops and SRAMs           <= 0.60 ns         0.952 ns                   FAIL
   clk_reg insertion, latest flip-flop      <= 3.00 ns         0.973 ns (mean 0.939)      PASS
   tck insertion, latest flip-flop          <= 3.00 ns         1.984 ns (mean 1.938)      PASS
   SRAM clock lead on flip-flop mean        0.30 +/- 0.15 ns   0.158 to 0.328 ns          PASS
   clk port registers (245) from mean       <= 0.30 ns         0.234 ns                   PASS
   tck port registers (52) from mean        <= 0.30 ns         0.302 ns                   FAIL

The register half of the tree is balanced to the clock gate half by a string
of up to 14 ``sg13g2_buf_16`` delay buffers at its root, so the ungated
flip-flops arrive as late as the gated ones, and the spread of the gated
branches sets the skew.

With the scan pins free, hold repair after the tree met both corners with a
0.03 ns margin and 4,765 buffers, shift paths included. Global routing then
read hold at -2.07 ns on 2,694 endpoints. In the worst case the capture
flip-flop's leaf buffer, ``clkbuf_leaf_134_clk_regs`` in the pin channel
between bank rows 0 and 1, drives seven sinks within 75 um, but its delay
grew from 0.198 ns on placement parasitics to 0.959 ns on the global routes,
which detour around the congested channel. A trial that kept clock nets on
Metal4 and Metal5 reduced that path to -0.607 ns, but left the worst hold at
-1.55 ns, setup at -7.59 ns and 380 overflow, so it was not taken.

Clock tree trials
=================

Trials of the clock tree stage on r09's placement, which has the same netlist
without the cluster-end blockages, looked for the causes of the late and
spread arrivals. They were judged by the project's clock tree script on the
tree before repair, with placement parasitics.

* The clk port, driven by the constraints' ``sg13g2_buf_2``, pulls 1.28 mm of
  unbuffered wire to the root buffer, so the first buffer sees the clock at
  0.40 to 0.67 ns.
* The registers of one clock gate span 591 um at the median. The checker's
  head stage gate drives 1,059 flip-flops across the die, 1.85 ns below the
  gate, and the rest of the tree is padded to match.
* The tree builder treats gate clock pins as macro sinks, and some of their
  leaf buffers stand up to 1 mm from their parent.

A root buffer at the port with a repeated trunk to the sinks' centroid, one
copy of each clk gate for every group of up to 8 of its registers within
150 um (7,791 gates in all), a tree built over the listed nets alone without
obstruction avoidance, and late or early sinks moved to nearer tree buffers
gave the figures in the following table.

=======================================  ===================  ===================
Figure                                   r10 stage script     Trial recipe
=======================================  ===================  ===================
clk insertion, latest (mean), ns         3.845 (3.588)        2.988 (2.738)
Skew over flip-flops and SRAMs, ns       0.593                0.583
SRAM lead, ns                            0.207 to 0.335       0.122 to 0.333
Clock buffers                            7,323                2,921 and 2,948 buf_4
Hold buffers                             4,184                1,780
Setup after repair, WNS / TNS (ns)       -0.743 / -17.9       -0.347 / -37.0
Typical clock pin slew over 150 ps       73 pins              620 pins
=======================================  ===================  ===================

The recipe is not in the flow. It breaks the clock slew limit on 620 pins,
one SRAM leads by only 0.122 ns, and it was not taken through routing or the
equivalence check with its gate copies. A shorter reach for the moved sinks
(500 um) cut the slew misses to 65 pins at 3.021 ns and 0.629 ns.

Routing and finish
==================

Detailed routing took 51 minutes with 12 threads (peak 10.2 GB) and wrote
16.1 m of wire and 1.15 million vias. Its violation count fell as follows
over the first pass and ten repair iterations::

   101,571  33,653  30,935  3,481  2,652  2,584  2,538  2,505  2,444  2,350  2,165

The 2,165 that remain are 1,999 shorts, 159 metal spacing and 7 cut spacing
violations. Of the shorts, 1,389 are between signals on Metal5 and 581 join
a signal to a supply net on Metal4, both over the bank cluster. Global
routing reads the SRAM masters as core cells, which lets it count Metal4
capacity beside their upright Metal4 supply pins and Metal5 capacity that the
straps also take, so it plans more wire over the macros than the detailed
router can place. ``check_antennas`` finds 1,247 nets and 1,483 pins in
violation, since antenna repair was off.

The finish stage extracted the routed wires and reports::

   setup  slow   wns    -8.364  tns    -1256.241
   hold   slow   wns    -1.888  tns     -591.754
   setup  fast   wns     0.490  tns        0.000
   hold   fast   wns    -1.588  tns     -657.073

The worst setup path ends at a bank row register. An ``sg13g2_o21ai_1``
drives 0.503 pF there, with a 7.46 ns slew, on a net that was routed around
the bank cluster. 327 slew, 266 capacitance and one fanout limit are missed.
The latest clk flip-flop arrives at 5.61 ns and the earliest at 3.09 ns on
extracted parasitics.

Sign-off
========

``signoff run signoff/yoakum_qm.toml --out build/signoff/yoakum_qm -j 12``
ran on the final database and GDS of this run from 07:07 UTC, with the
checkout at commit 1ca02f5. Its group lines are kept in ``r10_signoff.txt``
beside this record. The groups ended as in the following table.

=============  ==================================================================
Result         Groups
=============  ==================================================================
PASS           lock, design, size, structure, placement, bench, equiv, grid,
               coverage, parasitics, corners, power, macros, exceptions, rtl,
               constrained, sdc, ir
OPEN           mutants (23 of 30, pending row)
FAIL           antenna, crossings, gatesim, electrical, slack, clocks, lvs,
               routing, drc, record (no runs/signoff.csv yet)
N/A            frozen, rebuilt, levels, faults
=============  ==================================================================

The run took 102 minutes. DRC ran from the start for all of that time, so it
set the run's length. DRC found 2 M2.b, 39 M4.b, 12 M4.e and 30 M5.b
spacing faults over the bank macros, which follow from the router's
violations, and 32 TopMetal1 supply pin shapes off the 5 nm grid. LVS found
12 shorts, VDD to VSS among them. The power check gives 133.6 mW at the
workload's activity.

The static drop at the workload's power, with the five VDD and five VSS taps
of the floorplan as sources, is 16.27 mV on VDD and 15.64 mV on VSS, both in
the north-east corner farthest from the taps, against 19.2 mV. The IR map
``figures/ir_map_r10.png`` is the map before any grid change.

Two failures came from the project's own files rather than the layout. The
crossings entry for the BIST status levels named ``bist_active``, which an
older synthesis kept in place of ``busy``. Every gate-level run failed at
cycle 0 because the bench judged ``reg_acknowledge`` before the register port
reset had met a clock edge, which a netlist started from random values needs.
Both are corrected after this run. With the corrected configuration a run of
``--only lock,gatesim,crossings`` on the same netlists, with the corrected
bench and configuration, passed every gate-level run (24 items) and every
crossing (14 items). Each group failed only on its pending row, which
nothing failed under any more and which has since been removed.

The project's own checks on the routed netlist (``make netsim`` on
``final.odb``) passed: the scan shift through all 16 chains (3,872 shifts),
the memory BIST of all 13 macros and one run of all with the expected
signatures, and the four-state reset check with no control output unknown.
The clock tree script first measured the routed database without its wires
(2.797 ns insertion), since it never read back the parasitics it extracted.
With the SPEF it reads::

   clk insertion, latest flip-flop          <= 3.00 ns         5.610 ns (mean 3.757)      FAIL
   clk skew, flip-flops and SRAMs           <= 0.60 ns         2.523 ns                   FAIL
   SRAM clock lead on flip-flop mean        0.30 +/- 0.15 ns   -0.765 to 0.613 ns         FAIL
   clk port registers (245) from mean       <= 0.30 ns         0.919 ns                   FAIL

``make failure-cases`` on r10's databases made each own check fail on its
planted fault, as it must.

Open
====

Hold repair on routing parasitics and antenna repair are off in this run, and
the ECO stage was not run, so the routed timing, electrical, antenna and
router misses above all stand. The common cause is the routing demand over
and between the bank macros: the pin channels detour clock leaves and long
nets, and global routing plans more wire over the macros than fits.
