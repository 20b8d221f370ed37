===========================================================================
r23 Five RTL mends and read registers at their macros: new layout
===========================================================================

Run
===

Five RTL defects seen at the ports were mended (commits 9fd6308,
4d45c9e, bad407f, 0e22092, 50359d6 and 183e0e0), each with a bench test
that fails on the RTL before the mend:

========================  ===============================================  ========================
Bench test                Defect                                           Run (plusarg)
========================  ===============================================  ========================
``bist_start_request``    a decision cut by a BIST start's flush left      ``bist_start_request,``
                          its port answered, so the request was never      ``bist_stopped_tck,``
                          answered                                         ``bist_start_reset``
``bist_stopped_tck``      with ``tck`` stopped from the Update-DR that
                          starts a run to its end, the result stayed
                          hidden for ever
``bist_start_reset``      a start taken in the first ``tck`` cycles of a
                          core reset was lost, and a start or run cut by
                          a core reset left RUN 1, BUSY 0, DONE 0
``gate_write_beyond``     a write to a gate-list entry beyond the running  ``gate_write_beyond,``
                          list's length reloaded the gate engine           ``gate_refind``
``gate_refind``           a class lost at its closing waited for other
                          classes' searches before its sweep
========================  ===============================================  ========================

The design check allows twelve bench runs, so a run may now hold several
tests, each from a reset of all three domains (``refill_race``,
``unserved_queue`` and ``lead_boundary`` share one run). The bench model
now lets each descriptor transferred during a limit write take the old or
the new limit on its own, and only the new one after the write's
acknowledge (3bdacf2): with the gate engine mend, ``+test=latency`` had
failed on the model's single choice for all heads of a decision.

Global placement now holds each macro's read capture registers at its
output pins (89858e3, design review P16), and the ECO stage may run up to
five antenna rounds (9ef62d7).

The layout is ``make final`` at commit e996a32 in the main checkout, flow
stages with 12 threads, every stage from synthesis.

Bench
=====

The two new runs on the RTL before the mends (bench of 814bb3d with the RTL
of 045093f, ``signoff run --only design,bench``): 15 of 17 runs pass, and
both new runs fail, as they must::

    fail run/test=gate_write_beyond,gate_refind: BENCH FAIL 46 mismatches,
      after: MISMATCH cycle 3546: decision none port 1 class 0 handle 000
      length 0 at now 1029515 is not allowed
    fail run/test=bist_start_request,bist_stopped_tck,bist_start_reset:
      BENCH FAIL 28 mismatches, after: MISMATCH cycle 13812: request on
      port 0 first sampled 0 clk edges after the last one before the
      Update-DR of a start, CONTROL.ENABLE 0: no decision in the 1000
      cycles after the run

On main's RTL (814bb3d) all 17 runs pass, the bench group in 100 s.

The landing rehearsal's mutant draws on the mended RTL (2c3d195): 23 of
30 caught over all modules, the same seven survivors as before the mends,
and 18 of 20 in the control draw. Two control survivors sit in the new gate engine
logic, both in port 5's engine, which the new tests did not reach:

- 108 inverts the condition of the rewritten-entry record. It changes no
  port, since the record takes the held access address, which is the
  written entry until long after the sweep reads it.
- 91 sweeps the engine also while no class is lost. ``gate_write_beyond``
  now writes on every port (2c3d195), and a new test,
  ``gate_walk_ahead`` (bccc7f3), runs a 64-entry list of 256 ns entries on
  every port in which one class's search has taken the walk 49 entries
  ahead when another class closes. The engine must find the reopened
  window's end from that lead, within one list cycle of reads; the
  mutant's restart at the current entry found it about 2.5 us after the
  closing, where the test requests at 2.25 to 2.46 us and the mended RTL
  dropped the head at every request from 1.9 us on.

``signoff run --only lock,design,bench,coverage,mutants`` at bccc7f3 (6
jobs, 9.5 minutes): bench 17 of 17, coverage 3 of 3, mutants 23 of 30 over
all modules (open, the same seven survivors) and 19 of 20 in the control
draw, 91 caught by ``gate_walk_ahead``.

The first landing rehearsal with the new tests (a clean clone of 3bdacf2
under ``env -i`` on 7 cores) spent 17 minutes compiling the bench, and
again for the mutant bench, on track for about 50 minutes in all; it was
stopped. Verilator had put every test, called from the one process that
runs the tests, into one coroutine of 157,000 lines of C++, which gcc
compiles on one core. Each test now runs in a process of its own (814bb3d),
the largest function is 23,000 lines, and the bench compiles in under two
minutes.

Place stage trials
==================

Before the run, global placement and the place stage ran outside make with
4 threads on the previous netlist (045093f), once as committed and once
with the read capture registers fixed at their pins:

============================================  ==============  ==============
Figure                                        As committed    At their pins
============================================  ==============  ==============
registers fixed at macro pins                 0               672
worst setup before setup repair (ns)          -3.399          -6.894
buffers of repair_design                      12,771          12,673
placed setup (ns)                             -0.013          +0.001
final placement check                         passes          DPL-0033
============================================  ==============  ==============

The fixed registers kept the legalizer from giving their neighbours the
placement padding (``DPL-0011 Padding check failed (279)``, then
``DPL-0033`` at the stage's last check), so global placement now releases
them to the legalizer once it has placed the rest.

A stage script edited while OpenROAD runs it is read on from the same
offset: the first global placement of the committed trial ran the old
script to its end and then the tail of the edited one, which placed the die
a second time and stopped on ``ODB-1112``. Its database from the old
script's ``write_db`` was used for the trial. Flow scripts are no longer
edited while a stage runs.

Figures by stage
================

- Synthesis to the grid: 4 minutes. Global placement fixed 672 read
  capture registers and one output flop at their pins, and placed in 1,286
  iterations.
- Place stage (95 minutes): reset trees of 1,170, 8 and 15 buffers; 279
  ports met logic, 245 buffers from ``buffer_ports`` and 34 at the pins;
  repair_design 12,696 buffers in 3,771 nets (3,196 slew, 1,988 fanout
  and 81 capacitance misses); setup repair from -3.708 ns, left 3 endpoints
  (RSZ-0062). Placed setup -0.092 ns, TNS -0.209 ns, hold -0.632 ns before
  the tree (r22 on the previous netlist: -0.013 ns, -0.013 ns, -0.671 ns),
  within the -0.42 ns allowed before the tree. The two worst paths run
  through the decision checker's class comparison, from a class's
  ``end_low`` register to ``u_wanted_stream`` and ``u_wanted_handle``;
  neither crosses logic that the mends added.
- Clock tree stage (9 minutes): 9,288 clock gate copies from 576, 24 clk
  tiles, 98 chain buffers for balance, flip-flop mean arrival 2.313 ns;
  817 hold buffers. Setup -0.452 ns, TNS -7.64 ns at slow on the platform
  estimate (r22: -0.399 ns, -4.19 ns), hold +0.035 ns at slow and +0.024 ns
  at fast (r22: +0.030 and +0.029 ns); design area 4,307,192 um2, 63%
  (r22: 4,294,747 um2, 62%).
- Global route stage: the first route ended with zero overflow on every
  layer (Metal2 55.8%, Metal3 65.4%, Metal4 37.0%, Metal5 38.6% of their
  capacity; r22: 56.0, 66.2, 36.3, 38.0%) and 19.12 m of wire (r22: 19.15
  m), in 8 minutes. On its parasitics setup read -4.565 ns, TNS -2,455 ns,
  hold +0.100 ns at slow and -0.030 ns at fast before repair (r18:
  -4.351 ns before repair). The first electrical repair inserted 746
  buffers and resized 973 cells, and its incremental route left 4
  overflow. Setup repair took setup to -1.254 ns, TNS -110.8 ns, and left
  1,613 endpoints (RSZ-0062; r22 ended the stage at -1.411 ns); its
  incremental route left 116 overflow. The last electrical repair (216
  buffers, 173 cells resized) and its incremental route left 241 overflow
  (Metal2 36, Metal3 79, Metal4 31, Metal5 95) and 20.23 m of wire, and
  took a clock net's spacing rule off (``clk_split_1``, GRT-0273).

  The stage was first stopped 56 minutes in at the session's landing, with
  ``7_global_route.odb`` not written, and ran again from the clock tree's
  database in the next session (same figures up to that point, 71 minutes
  to its database). It ended at setup -5.892 ns, TNS -1,008 ns, hold
  -1.155 ns at slow and -0.442 ns at fast on global-route parasitics, with
  722 slew misses, 1,343 antenna nets and a design area of 4,353,612 um2
  (63%). make went on into detailed routing, which was stopped in its
  first pass: the stage had left overflow and timing far from met.

Global route stage: causes
==========================

- Every overflowing global routing cell lay within 300 um of the core's
  bottom edge, at x 1,800 to 2,600 um (overflow 2, 57, 135 and 43 in the
  200 um columns from 1,800 um, and 4 elsewhere), right of the register
  and test ports (x 1,686 to 1,984 um on the bottom edge).
- The worst paths run from the decision checker's ``decision_take[5]`` to
  the bank ports' ``link_a_row`` and ``desc_row`` registers. On the
  worst, a ``sg13g2_buf_4`` drives 1.25 pF and the ``sg13g2_nand2_1`` after
  it takes 7.96 ns. That buffer's net spans 650 x 215 um, while its
  route guides measure 11.7 mm (the sum of each guide's width and height),
  13 times the span; the worst slew misses sit on nets of the same kind
  (9.0 mm of guides on a 441 x 215 um span). Four other nets read there
  had guides of two to four times their span. The incremental routes,
  which move only the changed nets, sent such nets round the congested
  cells.
- The worst hold paths are scan shift paths into the register block's
  ``register_data`` flops, whose clock arrives 0.58 ns after the launch
  flop's at fast.
- Cell area in 100 x 50 um bins of that band (cells other than fillers and
  macros): 55 to 65% at global placement, 54 to 71% after the place
  stage, and 68 to 90% at the end of the global route stage. The clock
  tree's gate copies, its hold buffers and the stage's repairs filled it.
  A region beside it (x 2,600 to 2,900 um, y 150 to 350 um) stayed at 13
  to 25% from global placement on.
- A trial on the stage's database (outside make, 12 threads) routed every
  net again from scratch with the stage's settings: after 30 extra
  iterations overflow remained, the router began taking clock nets'
  spacing rules off and restarting its loop (GRT-0273), and the trial was
  stopped after 15 minutes.

The fix (a2ddabc, a3c711c) holds the band to about 45% of cell area at
global placement with a partial blockage, as the pin channels are held;
record r24 judges it.

Not run
=======

Detailed route (stopped in its first pass), the ECO stage, the final
stage, sign-off and the own checks were not run on r23. The place stage picture is
``runs/figures/place_r23.png`` (half size, eight colours).
