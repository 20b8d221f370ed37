===============================================
r15 Layer figures for the global-route estimate
===============================================

Run
===

Run r15 starts from run r14's clock tree database (same placement and
tree, copied with its stamps) and reruns the global route stage and the
stages after it, in three tries:

* try a (commit c4e6b03): layer figures fitted to extraction for the
  estimates of the global and detailed route stages, and a setup margin of
  0.3 ns for the global route stage's timing repair;
* try b (0dfbc24): also a second round of electrical repair after the
  timing repair's reroute (3a72ff9), and Metal5 closed in the SRAM pin
  strips besides Metal4;
* try c (bc39c3f): also the corner capacitance scale of sign-off.

12 threads, sharing the machine with run r14's ECO stage and sign-off.

Gap between global-route and extracted timing: cause
====================================================

In runs r13b and r14, setup read about 0.85 ns worse on extraction than on
the global route's estimate (r14: -0.392 ns at global route, -1.236 ns on
the routed database's extraction in the ECO stage). On r14, the 300 worst
endpoints of the extraction were taken and each was timed both ways on the
same netlist: on the extraction of the routed database (the ECO stage's
SPEF) and on a new global route of the global route stage's database with
the stage's settings (``scripts/path_parasitics.tcl``, compared by
``scripts/compare_paths.py``). Slow corner, func mode:

============================================  ===========  ============
Figure (extraction against estimate)          Platform     Fitted
============================================  ===========  ============
Endpoint slack, median                        -1.059 ns    -0.381 ns
  of it launch clock                          -0.081 ns    -0.118 ns
  of it capture clock                         -0.121 ns    -0.121 ns
  of it data path                             +1.037 ns    +0.376 ns
Net capacitance, nets of 0.01 to 0.03 pF      0.929        0.878
Net capacitance, nets of 0.10 to 0.20 pF      1.149        1.022
Net capacitance, nets over 0.20 pF            1.376        1.101
============================================  ===========  ============

(net capacitance as the ratio of extracted to estimated, median over the
drivers that both worst paths pass; 396 and 414 drivers)

The clock accounts for little of the gap: both clock paths come out about
0.1 ns early once extracted and cancel. The gap is in the data paths, and
it grows with the net: the long nets read up to 1.38 times their estimated
capacitance, and their single-strength drivers (``sg13g2_buf_1`` on 0.15
to 0.25 pF) then reach slews of 1.3 to 1.6 ns, above the 1.2 ns that the
electrical repair aims at, which it therefore never saw.

The per-layer fit (``scripts/fit_layer_rc.py``) on r14's routed database
and SPEF, with the global route's length of each net on each layer from
its guides, over the 18,872 signal nets of 200 um or more, gives:

=======  ============  ============  ===========  ===========
Layer    Platform R    Fitted R      Platform C   Fitted C
=======  ============  ============  ===========  ===========
Metal2   2.535         2.100         0.169        0.192
Metal3   1.543         1.014         0.183        0.181
Metal4   0.631         0.933         0.166        0.182
Metal5   0.684         0.747         0.086        0.177
=======  ============  ============  ===========  ===========

(R in ohm per um, C in fF per um of global route; the fit has no
intercept, its rms error is 16% on capacitance and 36% on resistance, and
the vias' resistance falls into the layers' figures as in the platform's
own correlation). The platform's Metal5 capacitance is half the extracted
one, and Metal5 carries 37% of the length of the nets over 500 um. The
global route's length per layer is within 7% of the routed length (0.93 to
1.02), so the estimate's lengths are not the cause. On the routed length
alone, every layer extracts at 0.177 to 0.182 fF per um.

With the fitted figures the same comparison leaves -0.38 ns (median) of
slack. Stage by stage, the delays of the cells and wires that both worst
paths share then agree within 1 ps on average (1,021 stages); the rest is
that the worst path of an endpoint is the one whose nets extract heaviest
(rms error 16% a net). The stage's setup repair therefore aims 0.3 ns above
zero (``route_setup_margin``).

Global route stage
==================

Try a (c4e6b03). On the fitted figures, setup read -4.771 ns (TNS -1,017
ns) before the stage's repair, against -1.606 ns on the platform's in r14.
repair_design fixed 699 slew, 86 fanout and 63 capacitance misses with 683
buffers, and setup repair reached -1.620 ns (TNS -22.9 ns), hold -0.156 ns
slow. The stage's electrical report still listed 371 slew misses after the
reroutes, the worst 3.16 ns at the input of a wire buffer that
repair_design had placed 600 um from its driver; the worst endpoint
(bank 0's descriptor word register) was reached through that net. The
detailed route was stopped at its start.

Try b (0dfbc24): electrical repair once more after the timing repair's
reroute (74 slew misses, 72 buffers), and Metal5 closed in the pin strips
(26 strip obstructions). No overflow after the first route and after each
of the three repair reroutes. Setup -0.951 ns (TNS -21.2 ns), hold -0.175
ns slow and -0.025 ns fast, on the fitted figures, and 1,277 antenna nets
on the global routes. The detailed route was started on it to measure the
pin strip closure and stopped after 15 minutes, when run r14's sign-off
showed the corner scale below; try c replaces it.

Corner capacitance scale
========================

Sign-off times the slow corner with the extraction's capacitance times
1.12 and the fast corner times 0.88, by SPEF files whose capacitance unit
carries the factor (its corners group: the platform's rules are nominal
only). The flow had timed nominal capacitance at both corners, at global
route and on extraction alike. On run r14's final database the ECO stage
read setup -0.675 ns and sign-off -1.295 ns on the same wires (record r14).
Commit bc39c3f scales the corners in the flow as sign-off does: per-corner
layer figures (``corner_cap_scale``) in the estimates of the global and
detailed route stages, and per-corner copies of the SPEF with the factor in
their unit in the ECO and finish stages (``flow/scripts/corner_spef.tcl``).

Check: run r14's final database extracted by a session script with the
flow's rules and read through ``read_corner_spef`` (func constraints, slow
and fast corners) gives setup -1.295 ns, TNS -572.8 ns, and hold -0.002 ns
at slow, the figures of r14's sign-off to the picosecond.

Try c
=====

Try c (bc39c3f) starts again from run r14's clock tree database with all
four changes. Global route stage (50 minutes, repair_design the longest,
since each repeater reroutes its nets globally):

* no overflow after the first route and after each of the three repair
  reroutes;
* setup -5.107 ns (TNS -2,752 ns) before repair on the scaled figures;
  repair_design fixed 1,385 slew misses with 973 buffers; setup repair
  took the worst from -2.118 ns to -1.178 ns and the missing endpoints from
  4,641 to 1,686; the second electrical repair fixed 103 slew misses;
* at the end setup -1.193 ns (TNS -186 ns), hold -0.085 ns slow and -0.039
  ns fast, 1,215 antenna nets on the global routes.

Setup is not nearly met, and the detailed route was started all the same,
to measure the pin strip closure and the extracted timing of a netlist
repaired on these figures. The placement and clock tree stages still
estimate with the platform's wire figures and no corner scale, on which
placement had met timing: run r16 takes that up.

Antenna repair on routed wires
==============================

Diode repair on the global route's guides, before the ECO stage's
reroute, had restarted without end on run r13b (GRT-0273). It was tried
instead on run r14's final routed database (9_eco.odb, 1,122 antenna
nets), by a session script with the stage's settings, 4 threads, beside
other runs: check_antennas, remove_fillers, repair_antennas with
sg13g2_antennanp and a ratio margin of 10, one iteration, then
filler_placement and detailed_route (at most 10 iterations).

* repair_antennas inserted 2,332 diodes for the 1,122 nets in 51 s
  (6,172 diode cells in all with the macro pin diodes);
* the router started again from its first pass over the whole die:
  31,274, 5,167, 4,538, 177, 19, 9, 9, 8, 8, 8, 8 violations, 55 minutes;
* check_antennas then found 127 nets, and the router left 8 violations
  (all Metal4, at the pin strips), against 21 before.

The ECO stage now runs such rounds after its reroute
(``eco_antenna_rounds``, one round; commit 4c8f02b). Not measured in a
stage run yet, and the diodes' effect on timing was not read.

Try c, detailed route: 74 minutes with 12 threads, beside sign-off and
placement runs, ten iterations at most:

   107,066  39,596  36,242  948  42  3  2  2  0

The detailed route converged to zero violations in nine iterations, the
first of the project (run r14, with only Metal4 closed in the pin strips:
21). check_antennas finds 1,079 nets; the stage's report on the global
route's estimate repeats the global route stage's figures (setup -1.193
ns, hold -0.085 ns slow and -0.039 ns fast).

The routed database, extracted with the flow's rules and each corner's
capacitance scale by a session script (the ECO stage's extraction, without
its repairs): setup -0.816 ns (TNS -104.9 ns) and hold -0.245 ns at slow,
setup +2.106 ns and hold -0.123 ns at fast. The worst setup endpoints are
bank 2's descriptor row register and head_store's gate copies of queue 34,
from the decision checker. 50 pins miss a Liberty slew or capacitance
limit at slow, the worst 3.23 ns at a fanout buffer's input against 2.51
ns. Against run r14 (global route -0.392 ns on the platform's figures,
extracted -1.236 ns on nominal capacitance, which sign-off's scale makes
worse), the estimate now errs on the safe side by 0.38 ns and the routed
setup is 0.42 ns better at least. Hold is left to the ECO stage, which has
not run on this database: the session ended first.

The project's clock tree script on the same routed database, with the
slow corner's scaled SPEF (the tree is r14's): clk insertion 2.511 ns
(mean 2.326 ns), skew 0.628 ns against 0.6 ns (miss by 28 ps; r14 on
nominal capacitance: 0.615 ns), SRAM lead 0.265 to 0.444 ns (passes; the
residence-limit macro 0.444 ns), clk, clk_reg and tck port registers within
0.144, 0.200 and 0.232 ns, clk_reg 0.858 ns and 0.239 ns, tck 1.213 ns and
0.371 ns: 9 of 10 targets.

Try c, ECO stage and sign-off
=============================

The ECO stage of commit 4c8f02b (whole-die reroute, scan input hold bound,
one antenna round) ran on try c's routed database with 8 threads, beside
the global route of run r17 and a session test. Its repair, on the
extraction with each corner's scale:

* repair_design fixed 356 slew and 24 capacitance misses with 96 buffers;
* setup repair took 80 of 400 missing endpoints and read -0.356 ns at its
  end, with the resizer on wire load models for changed nets
  (``EST-0027 no estimated parasitics``);
* hold repair inserted 119 buffers, 602 cells changed in all.

The whole-die reroute converged in 92 minutes (107,705, 40,056, 37,719
and so on to 2 and 0 violations), and the antenna round inserted its
diodes and rerouted in 35 minutes (49,638 to 310 to 0). The stage ended
with no router violation and 140 antenna nets, in 2 h 19 min. On the
extraction of its rerouted wires: setup -0.874 ns (TNS -26.7 ns), hold
+0.060 ns slow and +0.010 ns fast.

Partial sign-off of the final database, every layout, logic and timing
group except drc, 51 minutes with 6 jobs (lines in r15_signoff.txt):

============================  ==========================  ==========================
Group                         r14 after ECO               r15 try c after ECO
============================  ==========================  ==========================
routing                       21 violations, 6 shorts     clean
lvs                           3 shorts                    clean
slack, setup (slow)           -1.295 ns, 2,216 endpoints  -0.874 ns, 165 endpoints
slack, hold                   -0.063 ns (scan_in[5])      met (+0.014 ns)
electrical, slow              49 slew, 67 capacitance     27 slew, 37 capacitance
clocks, typical slew          5 pins over                 27 pins over
antenna                       1,122 nets                  140 nets
============================  ==========================  ==========================

The worst setup path runs from the decision checker's decision_take[50] to
the enable of a head_store clock gate copy of queue 50. The worst clock
pin slew is 233.5 ps at the register block's register_data flops, against
150 ps. The project's clock tree script on the ECO database: insertion
2.512 ns, skew 0.620 ns (miss by 20 ps, the residence-limit macro's lead
of 0.440 ns against the latest flip-flop), SRAM lead 0.260 to 0.440 ns,
port registers within 0.155, 0.202 and 0.230 ns.

The repair's -0.356 ns against the routed -0.874 ns has two causes: the
resizer timed the nets it changed without wires, and the reroute moved
every wire that the repair had been timed on. Both are taken up in record
r17.

Run r16, placement with fitted wire figures
===========================================

Run r16 (commit e216519) rebuilds from run r14's synthesis with the fitted
signal wire figures (1.03 ohm and 0.178 fF per um) and the corner scale in
the placement and clock tree stages, 12 threads to the clock tree and 4
for the global route. The placement stage's electrical repair found 3,554
slew, 1,993 fanout and 332 capacitance misses and inserted 13,068 buffers
(+4.0% area; r14: 3,202, 1,993, 258 and 12,764, +3.8%). Its setup repair
started from -3.890 ns (TNS -1,938 ns, 1,706 endpoints; r14: -3.399 ns,
-1,412 ns, 1,340) and ended at -0.019 ns. The clock tree stage ended at
setup -0.389 ns (r14: -0.399 ns) and hold +0.028 ns.

The global route stage stopped at its first legalization, after the macro
pin diodes were placed (the tool's lines)::

    [INFO DPL-0034] Detailed placement failed on the following 12 instances:
    [INFO DPL-0035]  u_limit.u_macro_19804
    [INFO DPL-0035]  fanout31632
    [ERROR DPL-0036] Detailed placement failed.

All 12 stand in the pin channel under the residence-limit macro, which the
denser placement had filled. The stage now legalizes the 3,840 diodes
alone, with every other cell locked and no padding on the diodes (commit
48b3932). They then placed without failure (largest move 117 um), and no
other cell moved, where try c's legalization had moved cells up to 286 um.

=======================================  ====================  ====================
Global route stage (slow, scaled)        r15 try c             r16
=======================================  ====================  ====================
Setup before repair                      -5.107 ns             -3.786 ns
TNS before repair                        -2,752 ns             -1,356 ns
Setup at the end                         -1.193 ns             -2.486 ns
TNS at the end                           -186 ns               -104 ns
Hold at the end, slow / fast             -0.085 / -0.039 ns    -0.016 / -0.021 ns
Overflow at the end                      0                     3 (Metal4)
Antenna nets on the global routes        1,215                 1,298
=======================================  ====================  ====================

The worst path before repair runs from the aging sweep to the enables of
bank 2's descriptor clock gate copies. Its fanout buffers are placed in
the west corridor between banks 0 and 1 and drive sinks beside bank 2
(net22575: driver at 130, 716 um, sinks up to 767, 1,389 um). The global
route gives that net 0.723 pF and a slew of 2.2 ns, where its Steiner
length gives about 0.27 pF. A per-um figure does not describe a net that
detours round the bank rows, and the fitted figures only moved the
placement's repair elsewhere. The placement and clock tree stages go back
to the platform's figures (commit 9829cdd, a revert of e216519), so that
their inputs are again those of run r14, whose clock tree database the
best routed run started from. Run r16 was not routed further.

Not run or not checked
======================

* Try c's sign-off left out drc, and the function groups, which CI runs.
  It ran in the try's build folder, without --record.
* The diodes' effect on timing was not read apart from the stage's
  closing slack.
* The fit of the layer figures was made on one routed database (r14) and
  checked on its own netlist; try c is the first run built with it.
* The congestion map of try c was not drawn.
