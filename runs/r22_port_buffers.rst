===========================================================================
r22 Port buffers, weak drivers and hold margin: routed, ECO stage, partial
===========================================================================

Run
===

In the main checkout, flow stages with 12 threads, in four parts:

1. ``make global-route`` at commit 0dee4d8. The port buffers of commit
   674f4ad change a file that every stage from the floorplan on hashes, so
   make ran the floorplan, grid, global placement, place and clock tree
   stages; it was stopped at the start of global route to land. The clock
   tree database had not been written when the run stopped, so the next
   session's ``make global-route`` (0dee4d8 content, commit 5d41fb9) ran
   the clock tree stage again, with the same figures, and then global
   route.
2. ``make final`` at commit 94303b8 (ECO stage: weak drivers, fast hold
   margin 0.08 ns; no stage before the ECO stage hashes these): detailed
   route, then the ECO stage, which stopped (try 1, below).
3. ``make final`` at commit 6a3e59e (the incremental global route of the
   ECO stage allows congestion from its start): ECO stage (95 minutes) and
   the final stage.
4. ``signoff run signoff/yoakum_qm.toml --only
   slack,electrical,antenna,routing,clocks,lvs --out
   build/signoff/r22_partial -j 8`` on the final database, beside ``make
   own-checks`` with every own check but the IR map, which reads a whole
   sign-off's results. drc, IR, the function groups and the rest of
   sign-off were not run: a whole sign-off (about 130 minutes with drc)
   did not fit before the landing after the first ECO try stopped.

Figures by stage
================

- Floorplan, grid and global placement databases equal release run r19's
  by sha256: the change adds a procedure only.
- Place stage: 279 signal ports met logic before it, 245 buffers from
  ``buffer_ports`` and 34 at the pins of the scan and test ports, 0 after
  the stage. Its database equals the place stage test of record r21
  (4 threads) by sha256. Placed setup -0.013 ns, TNS -0.013 ns, hold
  -0.671 ns before the tree, as r19.
- Clock tree stage: setup -0.399 ns, TNS -4.19 ns at slow on the
  platform estimate (r19: -0.399 ns, -4.46 ns), hold +0.030 ns at slow
  and +0.029 ns at fast (r19: the same); design area 4,294,747 um2 (62%).
  The second run of the stage gave the same figures.
- Global route: zero overflow on every layer (Metal2 56.0%, Metal3
  66.2%, Metal4 36.3%, Metal5 38.0% of their capacity; r19: 55.6, 65.6,
  35.6, 36.7%), 19.15 m of wire (r19: 18.86 m), 1,234 antenna nets after
  the stage's repair (r19: 1,274); setup -1.411 ns, TNS -160.7 ns, hold
  -0.146 ns at slow and -0.079 ns at fast on global-route parasitics
  (r19: -1.619 ns, -224.3 ns, -0.211 and -0.095 ns).
- Detailed route: 0 violations after its iterations (109,168 after the
  first, 40,687 after the second), 53 minutes; 1,085 antenna nets.

ECO stage, try 1 (94303b8)
==========================

The repair round read setup -1.382 ns, TNS -130.8 ns, hold -0.255 ns at
slow and -0.152 ns at fast on the extraction before it. repair_design
resized 805 cells and inserted 286 buffers; setup repair took 375
endpoints from -1.382 to -0.621 ns on its reading (global-route
estimates for the nets it changes), with 288 cells sized, 76 buffers and
90 pin swaps, and left 12 endpoints. Hold repair, with the new margin of
0.08 ns, found 474 endpoints (worst -0.255 ns at
``g_count[0].u_count.u_macro/B_BIST_ADDR[6]``) and stopped the stage
after 40 minutes with ``[ERROR GRT-0232] Routing congestion too high``,
raised by the repair's own incremental global route: the stage started
that route without ``-allow_congestion``, which only its end carried.
Run r21, with a 0.05 ns margin on the release layout, had not met it.

Fix (6a3e59e): ``global_route -start_incremental -allow_congestion``, so
that the overflow of the repair's incremental routes is left to the
detailed router, as the end of the incremental route already left it.

ECO stage, try 2 (6a3e59e)
==========================

The stage's own lines:

- 11 leaf clock buffers resized; the same repair_design and setup repair
  figures as try 1; hold repair: 53 buffers, to +0.080 ns on its reading.
- Weak drivers (``weak_drivers.tcl``): 96 gates sized up and 47 buffered
  at the gate, where the library has no larger size.
- Macro pins: 387 ties and 51 diodes moved, 88 gates sized, 32 input and
  63 output buffers.
- 10,657 nets touched, 6,464 wires removed and rerouted; the router ended
  at 0 violations.
- Antenna rounds: 1,085 nets before the first, 162 before the second, 24
  before the third, 4 after it (r21: 1,118, 151, 25, 5). The router ended
  each round at 0 violations: no mark is left (r21: 9).
- On the stage's extraction: setup -0.395 ns, TNS -4.78 ns at slow; hold
  +0.174 ns at slow and +0.032 ns at fast (r21: -0.392, -5.30, +0.085,
  +0.002).

Partial sign-off
================

``SIGNOFF PARTIAL yoakum_qm (not signed off): 3 passed; open: antenna,
slack, electrical``; every miss is under its pending row.

- routing: 6 of 6 items (0 opens, 0 shorts, 0 rule violations). lvs: 14
  of 14. clocks: 33 of 33.
- slack: 58 of 60 items. Setup -0.395 ns at slow in func and mbist, 66 of
  60,441 endpoints, TNS -4.78 ns (r21: -0.392 ns, 68 endpoints, -5.30 ns).
  Hold met in every mode at every corner, worst +0.032 ns at fast, into
  bank 1's descriptor macro data input from ``desc_word[32]`` (r21:
  +0.002 ns).
- The worst path is a new one: ``g_bank[2].u_desc.u_macro/A_DOUT[13]`` to
  its read capture register ``g_bank[2].u_desc.read_data[13]``. The
  macro's clock-to-output at slow is 6.77 ns of the 8.33 ns period, then
  the ECO stage's macro output buffer and six wire buffers take 1.39 ns
  to a register that stands far from its macro (its last wire carries
  331 fF). The next paths, from the decision checker's ``decision_take``
  to the bank ports' ``desc_row`` registers, miss by 0.26 ns or less;
  run r21's worst path (time base to ``u_wanted_take``), at which the
  weak driver edits were aimed, is not among the 25 worst paths of this
  run's report. No flow script places the read capture registers at
  their macros; the placer puts them where their other nets pull.
  A reading of the final database with its extraction at slow in func
  (OpenROAD, the flow's corner scaling; it gives -0.395 ns at the same
  pin) times 672 macro output pins: 2 have negative slack (the pin above
  and gate list 0's A_DOUT[42], -0.042 ns) and 16 less than 0.3 ns (11 of
  them on gate list 0's macro), so only a few read paths are long. The
  reading's script is not in the repository.
- electrical: 25 of 28 items. ``port_buffers`` passes: 0 ports meet
  logic with no buffer between (r21: 108). One macro output over its
  capacitance limit at slow in each mode:
  ``g_bank[1].u_desc.u_macro/A_DOUT[13]``, 66.03 fF against 64 fF
  (59.48 fF at typical, 52.99 fF at fast; r21's miss was another
  output at 71.8 fF). Every slew and fanout item passes.
- antenna: 4 nets (r21: 5), worst net23050 on Metal3 at a gate engine's
  ``window_end[14]`` register input, ratio 318.1 against 200.

Second partial sign-off
=======================

``signoff run signoff/yoakum_qm.toml --only
equiv,structure,gatesim,placement --out build/signoff/r22_partial2 -j 8``
on the same database: ``SIGNOFF PARTIAL yoakum_qm (not signed off): 4
passed``. equiv 6 of 6 (compared with scan_enable and test_mode at 0, as
the group notes), structure 6 of 6, gatesim 24 of 24, placement 3 of 3;
sign-off's figures die_area_um2 6.9991e6 and cell_area_um2 2.9956e6.

Third partial sign-off
======================

``signoff run signoff/yoakum_qm.toml --only
macros,grid,power,ir,corners,parasitics,sdc,constrained,exceptions,size,crossings
--out build/signoff/r22_partial3 -j 10`` on the same database:
``SIGNOFF PARTIAL yoakum_qm (not signed off): 11 passed``, every one of
them. Static IR drop at the workload's power, 174.07 mW: 14.1 mV (1.17%)
on VDD and 14.0 mV (1.16%) on VSS against 1.6% (r21: 14.1 and 14.0 mV at
173.6 mW).

Own checks
==========

``make own-checks`` with the netlist simulations, clock tree, outline,
Metal5 tracks and views (5 of 5 passed): scan shift through 16 chains
(3,871 shifts), memory BIST of the 13 macros and of all at once with the
expected signatures, the reset check, CLOCK TREE PASS (clk insertion
2.446 ns, skew 0.484 ns, SRAM lead 0.161 to 0.339 ns, port registers
within 0.118, 0.195 and 0.226 ns of their clock's mean), outline and
taps, Metal5 1,659 free tracks across the bank cluster, and VIEWS AGREE
on 41 items.

Not run or not measured
=======================

- drc, rtl, goals, faults, record and the function groups (design,
  bench, coverage, mutants; the RTL and bench are those that every landing
  check runs); no
  ``--record``: ``runs/signoff.csv`` keeps run r21's figures.
- The IR map of the own checks, which reads a whole sign-off's folder.
- The weak driver edits' gain alone: this run also differs from r21 in
  its placement (port buffers) and hold margin, so the change of the
  worst path is not credited to one of them.
