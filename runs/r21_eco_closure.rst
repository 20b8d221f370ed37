=====================================================
r21 ECO stage on the release layout, with sign-off
=====================================================

Run
===

Run r21 is ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` in the clean
clone of the release run r19, pulled to commit 4f78a03. That clone's build
folder held r19's results. The commits since e68c808 change the ECO stage
(``flow/scripts/eco.tcl`` and the ECO section of ``flow/settings.tcl``)
and no input of an earlier stage, so make took synthesis to detailed route
as r19 built them (run r18's layout bit for bit) and ran the ECO stage, the
final stage, sign-off and the project's own checks. Flow stages with 12
threads, as ``flow/flow.mk`` pins them; sign-off with 6 jobs. The clone has
no lock folder beside it, so the lock group compares nothing there (N/A).

It is the first run of the ECO stage of record r20 (macro pin nets, 100
setup passes without buffer removal, three antenna rounds) at full length
with sign-off, with the margins of commit 4f78a03: setup margin 0.10 ns,
hold margin 0.05 ns and a macro output target of 48 fF (75% of 64 fF).

ECO stage
=========

100 minutes with 12 threads. From the stage's log (``9_eco.log``):

- Electrical repair on the extraction, with global-route estimates for the
  nets it changes: 956 slew and 41 capacitance misses found, 740 cells
  resized, 261 buffers in 532 nets.
- Setup repair, 100 passes with a margin of 0.10 ns: 422 endpoints under
  the margin, worst -1.308 ns before, -0.331 ns after on its own reading,
  25 endpoints below zero; 236 cells sized up, 65 buffers, 71 pin swaps.
  RSZ-0062 (unable to repair all setup violations).
- Hold repair with a margin of 0.05 ns: 291 endpoints, 223 hold buffers,
  worst +0.051 ns on global-route estimates.
- Macro pins (``repair_macro_pins``): 386 tie cells moved beside their
  pins, 65 diodes moved beside the nearest gate, 101 drivers of macro
  inputs sized up, 40 buffers beside macro inputs, 59 buffers beside macro
  outputs.
- 10,761 nets touched, 5,005 of them with wires, which were removed and
  routed again: 58,249 violations after the first iteration, 4 after the
  tenth (the bound).
- Antenna rounds: 1,118 nets before the first (2,279 diodes), 151 before
  the second (287 diodes), 25 before the third, 5 after it. Router
  violations after the third round's detailed route: 9, all Metal2 spacing
  between a signal net and a clock net at two places (net29105 beside
  ``clknet_3_4_0_clk_tile_4_2`` at x 2508 um, y 1169 um; net27969 and
  ``u_datapath.head_word[4091]`` beside ``clknet_5_12__leaf_clk_tile_4_1``
  at x 2347 um, y 871 um). The clock nets carry the double-spacing rule.
- The stage's own extraction: setup -0.392 ns, TNS -5.301 ns at slow
  (r18: -0.867 ns, -14.5 ns); hold +0.085 ns at slow and +0.002 ns at fast
  (the ECO test of record r20: -0.004 ns at fast).

Sign-off
========

``signoff run --record`` with 6 jobs took about 130 minutes (drc 7,614 s, the
longest). The verdict, as the command printed it::

    SIGNOFF OPEN yoakum_qm (not signed off): 24 passed; open: mutants,
    antenna, slack, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

Every miss is under its pending row. Group lines in
``runs/r21_signoff.txt``; ``runs/signoff.csv`` holds the run's 18
figures (record N/A: written, not compared). Against release run r19:

===========  ================================  ================================
Group        r19 (e68c808)                     r21 (4f78a03)
===========  ================================  ================================
slack        setup -0.867 ns, TNS -14.5 ns,    setup -0.392 ns, TNS -5.30 ns,
             128 endpoints; hold +0.012 ns     68 endpoints (func and mbist at
                                               slow); hold +0.002 ns at fast
                                               (bank 3's link_b_row[7] to its
                                               macro's B_ADDR[7])
electrical   12 of 28 items: 3 slew and 5      21 of 28: one capacitance miss
             capacitance misses at macro       at g_count[1]'s B_DOUT[28]
             pins at slow, 3 and 2 at          (71.8 fF at slow, 64.8 fF at
             typical, 4 slew at fast;          typical, against 64 fF) in each
             port_buffers (126 ports)          mode; port_buffers (108 ports)
antenna      152 nets                          5 nets (worst ratio 268.9
                                               against 200, Metal2)
routing      pass                              pass (6 of 6); it holds nets
                                               with a non-default rule to the
                                               LEF's spacing (its note), so
                                               the router's 9 marks do not
                                               count there
drc          pass, 8,454 s                     pass, 7,614 s
ir           14.06 / 13.98 mV at 173.6 mW      14.1 / 14.0 mV at 173.6 mW
mutants      23 of 30, control 19 of 20        the same survivors
===========  ================================  ================================

LVS, clocks (port skew 0.123, 0.202 and 0.231 ns at slow for clk, clk_reg
and tck), bench (4, 4, 6 and 4 cycles), coverage, gatesim, equiv, goals
and every other group pass.

The project's own checks
========================

``make own-checks`` in the same make, on the run's final database and
netlist:

- Scan shift on the routed netlist: 24,776 flip-flops on the 16 chains
  (1,759 or 1,758 on the 14 ``clk`` chains, 83 on ``clk_reg``, 73 on
  ``tck``), 3,871 shifts; NETSIM PASS.
- Memory BIST through the TAP data register: each of the 13 macros alone
  and all at once, FAIL 0 and the expected signatures; NETSIM PASS.
- Four-state reset check: NETSIM PASS.
- Clock tree script on the final database, extracted, slow corner: clk
  insertion 2.440 ns (mean 2.298), skew 0.481 ns, SRAM lead 0.154 to
  0.338 ns, port registers within 0.128 ns (clk), 0.196 ns (clk_reg) and
  0.224 ns (tck); CLOCK TREE PASS.
- Outline PASS; Metal5 tracks across the bank cluster 1,659 (PASS); IR map
  drawn from the run's voltage files (VDD 14.08 mV, VSS 13.97 mV).
- Hand-off views built by ``make views`` in the same make, after sign-off:
  VIEWS AGREE, 41 items.

6 passed, 0 failed.

Findings
========

Port buffers
------------

The electrical group's item ``port_buffers`` fails in this run: 108 ports
meet logic with no buffer between (``enq_handle[0]`` to a ``sg13g2_nand2_2``
and so on). It failed in run r18's sign-off too, with 126 ports, and so in
release run r19 (same layout), where the group's printed lines ended in
"and 4 more in report.json": the pending row of the electrical group named
only the SRAM macro pins, and no record named this item. The cause: the
flow never buffers its ports (floorplan removes synthesis buffers, and no
stage calls ``buffer_ports``); the 18 ports that r21 no longer lists got a
buffer from the ECO stage's electrical repair. On r19's globally placed
database 279 signal ports meet logic.

Fix, for the next run from placement (commit 674f4ad): the place
stage calls ``buffer_ports -inputs -outputs`` (165 input and 80 output
buffers on r19's placed database) and puts an ``sg13g2_buf_1`` at the pin
of the 34 ports it leaves out (``scan_enable``, ``test_mode``, the 16
``scan_in`` and 16 ``scan_out``), and stops if a port still meets logic.

Place stage test (commit 674f4ad): the place stage alone on r19's globally
placed database, 4 threads, outside make. It ran through: placed
setup -0.013 ns, TNS -0.013 ns, hold -0.671 ns before the tree, as r19's
place stage; design area 3,824,331 um2 against 3,822,100 (56%). The
stage's port count (``unbuffered_ports`` in ``setup.tcl``) reads 0 ports
meeting logic on the new placed database and 270 on r19's, where it was
seen to fail. The clock tree, routing and sign-off have not run on it:
the port budgets and the Liberty models of the next run will carry the
buffers' delay, not yet measured.

Setup
-----

The worst path at slow (-0.392 ns) runs from the time base's
``time_check[7]`` to the decision checker's copy register
``u_wanted_take/data_out[7]``: 7.93 ns of data path, of which about 2 ns
are wire buffers on long nets (eleven, four ``sg13g2_buf_16`` of them in
a row) and single-strength gates driving long wires (``sg13g2_nand3_1`` at
64 fF, 0.40 ns; ``sg13g2_nand3b_1`` at 35 fF, 0.50 ns). The launch clock
arrives 0.22 ns after the capture clock (2.405 against 2.185 ns). The
repair read -0.331 ns on global-route estimates for the nets it changed
and the extraction for the rest, and did not size those gates; the routed
and extracted figure is 0.06 ns worse. Not mended in this run.

A probe after the run, outside make, on r21's final database with the ECO
stage's extraction: ``repair_timing -setup -sequence "sizeup,swap"``
(sizing and pin swaps only, 0.10 ns margin), to see what sizing on the
extracted wires could take. It found 146 endpoints under the margin and
stopped at its first move with a segmentation fault (signal 11, in
``RepairSetup::repairSetup_Legacy``), once with the extraction alone and
once with placement estimates beneath it. No figure came of it.

Not checked
===========

``signoff run --release`` was not run (the run does not sign off).
