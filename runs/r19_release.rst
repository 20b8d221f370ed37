=====================================================
r19 Release 1.0: make signoff from a clean checkout
=====================================================

Run
===

Run r19 is the release run of release 1.0: ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of main with an empty build
folder, at commit e68c808. The clone was made at commit 39cc2a9 and built
from synthesis to global route there; it was pulled to e68c808 before the
rest of the run. The commits between them change only records, documents,
``signoff/pending`` and ``sim/sim.mk`` (the map of ``make ir-before``),
none of which a flow stage hashes, so make took the built stages as they
were and went on from detailed route. Flow stages with 12 threads, as
``flow/flow.mk`` pins them.

The make was started with 4 sign-off jobs (``THREADS=4``). Once the flow
half was done and the sign-off half had begun, it was stopped and started
again with 6 jobs (``THREADS=6``), since the drc group alone took 143.5
minutes with 4 jobs on try c's GDS and the other groups would have pushed
the run past the time left; with every result up to date, the second make
went straight to the sign-off half. The clone has no lock folder beside
it, so sign-off's lock group compares nothing there (N/A); the limits file
in ``signoff/`` is the locked one, unchanged.

Same files as run r18
=====================

The clean build reproduced run r18 bit for bit at each stage whose result
was compared (sha256): ``1_synth.v`` to ``7_global_route.odb`` (previous
session), ``8_detail_route.odb``, ``9_eco.odb``, ``final.odb``,
``final.v`` and ``final.def``. Its detailed route took the same path
(108,143 violations after the first iteration, 39,415 after the second, 0
after the eighth), and its ECO stage ended at -0.867 ns, TNS -14.519 ns,
hold +0.131 / +0.009 ns, 0 router violations and 152 antenna nets, as r18's.
The GDS and SPEF differ from r18's only in their dates: the SPEF in
its ``*DATE`` line, the GDS in its library and 504 structure header
records (BGNLIB, BGNSTR), record by record over all 22,113,515 records. So r18's
record describes the layout of release 1.0, and r19 adds the sign-off
groups that r18 left out (drc, bench, coverage, mutants, goals and
record) and the project's own checks on the release netlist.

Sign-off
========

``signoff run --record`` with 6 jobs took 141 minutes (drc 8,454 s, the
longest). The verdict, as the command printed it::

    SIGNOFF FAIL yoakum_qm (not signed off): 24 passed; failed: record;
    open: mutants, antenna, slack, electrical; not applicable: lock,
    frozen, rebuilt, levels, faults

Group lines in ``runs/r19_signoff.txt``. Beside r18's partial sign-off,
the groups this run adds:

=========  =======  ==========================================================
Group      Verdict  Figures
=========  =======  ==========================================================
drc        PASS     3 of 3 items; the kit's SRAMs as black boxes, density not
                    checked, as the group notes. First DRC of this layout
bench      PASS     17 of 17; 4 cycles per enqueue and per decision, first
                    decision 6 cycles, head drop 4 cycles
coverage   PASS     lines 99.6%, branches 98.9%
mutants    OPEN     23 of 30 (76.7%, at least 85%), control 19 of 20, under
                    its pending row; the same seven survivors
goals      PASS     8 of 8
gatesim    PASS     24 of 24
record     FAIL     the run wrote its 18 figures to ``runs/signoff.csv``, and
                    the pending row that held the missing record had nothing
                    left to hold. The row is removed, and the next run
                    compares against the file
=========  =======  ==========================================================

The rest equal r18's partial sign-off: slack -0.867 ns (TNS -14.52 ns, 128
endpoints) in func and mbist at slow, hold +0.012 ns; electrical 12 of 28
items, all misses at SRAM macro pins; antenna 152 nets; routing, LVS,
clocks, IR (14.06 mV VDD, 13.98 mV VSS at 173.6 mW) and every other group
pass. lock, frozen, rebuilt, levels and faults are not applicable.

The project's own checks
========================

``make own-checks`` in the same make: 6 passed, 0 failed.

- Scan shift on the routed netlist: 24,776 flip-flops, all on the 16
  chains; chain lengths 1,759 or 1,758 on the 14 ``clk`` chains (0, 2, 3,
  4, 5, 8, 11 and 13 at 1,759), 83 on ``clk_reg`` and 73 on ``tck``; 3,871
  shifts, every chain's bits compared; NETSIM PASS.
- Memory BIST through the TAP data register on the routed netlist: each of
  the 13 macros alone and all at once, FAIL 0 and the expected signature
  each time (descriptor banks and counts a684471b, link banks f93ec298,
  gate lists and residence limits a98cc329, all 8cb90dee); NETSIM PASS.
- Four-state reset check: no control output unknown after power-up with
  every reset, nor after rst_n, rst_reg_n or trst_n alone; NETSIM PASS.
- Clock tree script on the final database, extracted, slow corner: clk
  insertion 2.441 ns (mean 2.297), skew 0.483 ns, SRAM lead 0.154 to
  0.340 ns, port registers within 0.122 ns (clk), 0.196 ns (clk_reg) and
  0.224 ns (tck); clk_reg 0.849 / 0.237 ns, tck 1.178 / 0.365 ns; CLOCK TREE
  PASS. (r18's record gives 2.479 and 0.478 ns from sign-off's slow SPEF;
  the script extracts afresh.)
- Outline PASS, Metal5 tracks across the bank cluster 1,659 (PASS), IR map
  drawn from the run's voltage files.
- Hand-off views: built by ``make views`` in the same checkout while the
  drc group ran (about 13 minutes, 2 threads), then found up to date by
  the make's own checks, whose check reported VIEWS AGREE on 41 items.

Not run: ``signoff run --release``, since the run did not sign off.
``make ir-before`` was not run on the clone (r18's uniform-grid map is
release 1.0's layout).
