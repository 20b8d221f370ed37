=============================================
r14 Clock chain estimate, pin strip Metal4
=============================================

Run
===

Run r14 starts from run r13b's placement (same build, copied) and reruns
the clock tree, global route, detailed route and ECO stages with two fixes:
the clock tree stage corrects the placement estimate of its buffer chains
(commit bc9ec0b), and the global route stage closes Metal4 in each SRAM's
pin strip (same commit). Both fixes come from the diagnosis below, made on
run r13a's and r13b's routed databases. 12 threads, shared with r13b's
detailed route and ECO stage.

Clock: cause
============

On run r13a's routed and extracted database the residence-limit macro's
clock pin arrived at 1.878 ns against 2.379 ns on placement parasitics. Its
clock path, stage by stage, from the clock tree database (placement
parasitics) and from the routed database (its SPEF), both at the slow
corner without derate:

=====================================  ==========  ==========
Pin                                    Placement   Routed
=====================================  ==========  ==========
clk_root/X                             0.241       0.231
clk_tile_0_3_chain_buffer_0/X          0.399       0.390
clk_tile_0_3_chain_buffer_4/X          1.129       0.987
clk_tile_0_3_chain_buffer_8/X          1.975       1.522
clkbuf_1_1_0_clk_tile_0_3/X            2.194       1.742
u_limit.u_macro/A_CLK                  2.379       1.878
=====================================  ==========  ==========

All of the 0.50 ns is in the nine-stage chain to tile 0_3, the farthest
tile (3,469 um of chain, about 430 um a stage). Each stage came out 0.04 to
0.09 ns faster routed, with input slews of 0.05 to 0.07 ns against 0.09 to
0.17 ns estimated. Below the chain, the tile's own tree agreed within 0.02
ns. The macro was not the cause: it hangs on tile 0_3's tree, and the
whole tile was early.

The same comparison over all 24 tiles of r13a (mean clk arrival of each
tile's flip-flops, placement estimate against extraction) gives:

- the tile trees below each tap agree within -0.020 to +0.025 ns;
- the chains account for the rest, from -0.002 ns (tile 3_0, 328 um of
  chain in 25 um stages) to -0.451 ns (tile 0_3);
- per chain segment, the error grows with the square of the segment's
  length: 0.001 ns below 100 um, 0.008 ns at 200 to 250 um, 0.04 ns at
  400 to 450 um and 0.09 ns at 680 um (290 segments, fit 1.9e-7 ns per
  um2, 5.6 ps rms).

The routed chain nets run on Metal2 and Metal3 (tile 0_3: 1,611 um Metal2,
1,822 um Metal3, 645 um Metal4). Their extracted resistance is 0.85 ohm per
um and capacitance 0.118 fF per um, against the platform's clock wire
estimate of 2.49 ohm and 0.145 fF per um, which is fitted to short nets.
Since the error is in the wire's RC, it grows with the square of the
segment. The balance of run r13a thus padded every other tile up to a tile
that was 0.45 ns early once routed, and the flip-flops alone spread over
0.617 ns routed (tile 0_3 at 2.194 to 2.414 ns, latest 2.811 ns).

A uniform clock wire RC set to the chain nets' extracted values was tried on
the same clock tree database: the tile means then differed from the routed
ones by +0.044 to +0.230 ns, since the chains of the western tiles, which
cross the bank cluster, route with more vias and detours. That spread (0.19
ns) is worse than the segment model's, and it would also change the tree
builder's own buffering, so it was not used.

Clock: fix
==========

The clock tree stage takes each chain segment's estimate error as 2.0e-7
ns per um2 of its length squared (``cts_chain_wire_error``, fitted on the
24 tiles' chains of r13a, 30 ps rms per tile) and subtracts it:

- from each tile's mean arrival in the balance, so that tiles are balanced
  on the arrival expected after routing;
- from each tap candidate's arrival when SRAM taps are picked, using the
  segments above the candidate;
- from the flip-flop mean that sets the SRAM target, weighted by each
  tile's register count.

The tree itself, the tree builder's settings and the later repairs are
unchanged. Timing after the tree still reads the platform estimate, in
which the far tiles look late by their chain errors (up to 0.4 ns).

Pin strip Metal4: cause and fix
===============================

Run r13b's detailed route converged to 57 violations (record r13). 33 of
them were Metal4 shorts between a signal wire and an upright VDD! or VSS!
pin of a descriptor macro, each on a segment from the pin edge 2.9 um into
the macro. The abstract covers Metal4 in the 15 um pin strip with 42%
obstruction and 49% supply pins, and the signal pins are Metal2 squares at
the edge, so Metal4 in the strip serves no pin. The global route stage now
puts a Metal4 obstruction over each macro's pin strip
(``route_pin_strip_blocked_layers``), which the detailed router reads as
well. Global routing already ended without overflow and is unchanged by it.

Results
=======

Clock tree stage (placement parasitics). The balance now aims at a latest
corrected tile mean of 2.428 ns (r13a: 2.877 ns uncorrected) and adds 95
chain buffers (r13a: 165). The stage's own report, which reads the
uncorrected estimate, gives insertion 2.835 ns and skew 0.875 ns, with the
far tiles late by their chain errors (up to 0.395 ns, tile 0_3). Setup
-0.399 ns (TNS -4.47 ns), hold +0.028 ns slow and +0.029 ns fast with 695
hold buffers.

Global route stage: 13 strip obstructions, no overflow after the first
route and after both repair reroutes (20 minutes). Setup on global-route
parasitics -1.606 ns before the stage's repair and -0.392 ns (TNS -2.99 ns)
after it (r13b: -0.421 ns), hold -0.114 ns slow and -0.063 ns fast (r13b:
-0.352 ns and -0.132 ns), 1,250 antenna nets on the global routes.

Detailed route: 78 minutes with 12 threads, beside r13b's ECO stage.

   107,344  39,198  36,025  940  91  45  35  35  24  21  21

The 21 left are 16 Metal4 reports at four pin strip places (three at the
pin edge of bank 0's descriptor macro, one at bank 2's), where one Metal4
segment shorts to the obstruction and to a supply pin at once and each is
reported on two boxes, and five Metal5 shorts, two of them near the same
bank 0 places and three near the pin edge of bank row 3 (y about 1,506 to
1,512 um). The obstruction thus
took most Metal4 wires out of the strips, but the router still put four
there. check_antennas finds 1,102 nets.

Clock tree script on the routed database, extracted:

======================================  ==================  ==============  ==============
Target                                  Limit               r13a            r14
======================================  ==================  ==============  ==============
clk insertion, latest flip-flop         3.00 ns             2.811 ns        2.447 ns
clk skew, flip-flops and SRAMs          0.60 ns             0.933 ns        0.615 ns
SRAM lead on the flip-flop mean         0.30 +/- 0.15 ns    0.219 to 0.732  0.253 to 0.461
clk port registers from their mean      0.30 ns             0.196 ns        0.127 ns
clk_reg insertion and skew              3.00 and 0.60 ns    1.136, 0.269    0.848, 0.234
tck insertion and skew                  3.00 and 0.60 ns    1.277, 0.363    1.168, 0.359
clk_reg and tck port registers          0.30 ns             0.215, 0.271    0.195, 0.222
======================================  ==================  ==============  ==============

Insertion fell by 0.36 ns with the smaller padding. Skew misses by 15 ps and
the residence-limit macro's lead by 11 ps (0.461 ns); the other twelve
macros lead by 0.253 to 0.405 ns. The remaining spread is the model's
residual, which was largest for the western tiles whose chains cross the
bank cluster.

ECO stage. Its extraction read setup -1.236 ns (TNS -440 ns, 1,013
endpoints) and hold -0.178 ns slow and -0.067 ns fast (r13b: -1.366 ns and
-0.337 ns). Hold improved with the balanced tree, but setup on extracted
parasitics stays about 0.85 ns worse than on global-route parasitics, as in
r13b, so the clock was not the main cause of that gap. The worst endpoint
is again a descriptor row register of bank 3, reached from the decision
checker east of the cluster. repair_design fixed 531 slew and 50
capacitance misses, setup repair reached -0.784 ns with 4 endpoints (TNS
-1.0 ns), and hold repair met hold (+0.030 ns) with 54 buffers. 759 cells
changed, and every signal wire (143,234) was removed for the reroute.

Its reroute counted 108,771 and 40,252 violations in the first pass and
first repair iteration (r13b's ECO: 109,419 and 40,543) and was then
stopped, to leave the machine to r13b's sign-off run before the end of the
session.

ECO stage and sign-off, second try
==================================

The ECO stage ran again on the same routed database, with the closing
report on a fresh extraction (commit 42bf55c; the r14 worktree at 0596cd6
with eco.tcl of 7968120, whose global route stage differs only in a
comment). Its repairs matched the first try (531 slew and 50 capacitance
misses, 153 buffers, 379 resized; 54 hold buffers; 759 cells changed), and
its reroute from the guides took 69 minutes with 12 threads:

   108,771  40,252  ...  22  21

The 21 are 20 Metal4 reports at five pin strip places of the descriptor
macros of banks 0 and 2 (four reports each: one segment shorts to the
obstruction and to a supply pin) and one Metal5 short near bank 2's link
macro. check_antennas finds 1,122 nets. On the new wires, by the stage's
own extraction at nominal capacitance: setup -0.675 ns (TNS -8.5 ns), hold
-0.055 ns slow and +0.017 ns fast. So the reroute from the guides cost
little against the -0.784 ns before it. r13b's ECO stage had no such
report, and the step to its sign-off's -1.837 ns also holds the corner
scale described below.

The finish stage's layout picture, reduced to eight colours, is
``runs/figures/route_r14.png``; the sign-off group lines are in
``runs/r14_signoff.txt``.

Sign-off on the final database (``signoff run --only`` with every layout,
logic and timing group, without --record, in the r14 build folder, not a
clean checkout; the run was killed by the machine's memory limit after 40
minutes, with drc, routing and goals unfinished, and these three ran again
alone):

* pass: size, structure, equiv, placement, crossings, rtl, grid, power,
  parasitics, corners, macros, ir, exceptions, constrained, sdc;
* antenna: 1,122 nets (worst ratio 713 on Metal3);
* electrical: 49 slew misses at the slow corner (worst 0.970 ns at
  g_bank[2].u_desc.u_macro/A_DIN[23] against 0.595 ns) and 67 capacitance
  misses (worst load_slew42460/X 373.4 fF against 300 fF), 2 and 33 at
  typical, 2 and 8 at fast;
* slack: setup -1.295 ns in func and mbist at slow (2,216 endpoints, TNS
  -573 ns), from the decision checker to bank 3's descriptor row register;
  its last stage is an sg13g2_nand2_2 driving 333 fF at 1.63 ns slew.
  Hold -0.002 ns at slow in func and mbist (one endpoint, a count macro's
  write data), -0.063 ns (slow), -0.040 ns (typical) and -0.047 ns (fast)
  in scan, from scan_in[5];
* lvs: 3 shorts, VDD and VSS with four signal nets at the pin strips of
  the bank 0 and bank 2 descriptor macros and a signal short at bank 2's
  link macro, where the router's 21 violations are;
* clocks: 5 clock pins over 150 ps at typical (worst 188.7 ps at
  u_register_block.u_register_data/data_out[6]), port registers pass.
* routing (run again alone): 20 Metal4 shorts and 1 Metal5 short, the
  router's 21, and 6 net shorts (VDD and VSS with signals) at the same
  pin strips;
* drc (run again alone, 4 jobs, 2 hours 46 minutes): every rule deck
  finished without a violation, with the kit's SRAMs as black boxes not
  checked inside and density not checked (the group's own notes). The group's only failing item is that
  its pending row had nothing left to cover, so the row was removed: the
  metal spacing faults of run r10 and its 32 off-grid TopMetal1 pin
  shapes are gone;
* goals erred for want of the bench's figures, which this partial run
  did not measure.

Sign-off times the slow corner with the extraction's capacitance times
1.12 and the fast corner times 0.88 (its corners group: the platform's
rules are nominal only; the SPEF of each corner carries the factor in its
capacitance unit). The ECO stage timed nominal capacitance at both
corners, which explains much of the step from its -0.675 ns to sign-off's
-1.295 ns. The flow now scales its corners alike (commit bc39c3f, record
r15).

Not run or not checked
======================

* Sign-off ran on the r14 build folder, not a clean checkout, without the
  function groups and without --record; its first run was killed by the
  memory limit while two OpenROAD runs shared the machine.
* The clock tree script was not run again on the ECO database.
* Timing after the tree and at global route reads the platform's clock
  wire estimate, in which the far tiles are late by their chain errors;
  the hold and setup repairs of those stages were judged on it.
* The chain error constant was fitted on r13a's tree and checked only on
  r14's; the tile-level residual (30 ps rms, -0.09 to +0.06 ns) is the
  fit's own.
* The gap between global-route and extracted setup (-0.39 ns against
  -1.24 ns in r14, -0.42 ns against -1.37 ns in r13b) is not traced. The
  worst paths cross the die from the decision checker to the bank
  registers, with slews of 1.3 to 1.9 ns on their last nets once
  extracted.
* The global route stage's comment named 38 Metal4 shorts (commit
  bc9ec0b's message too); the count is 33, corrected in 105fa79.
