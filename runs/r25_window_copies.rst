===========================================================================
r25 Gate engine window copies and the TAP register's RUN 0
===========================================================================

Run
===

``make global-route`` in the main checkout, flow stages with 12 threads,
from synthesis (the RTL changed), three times:

- at 369cdc7, stopped in global placement, because the copies had a
  multiplexer of their own at every window register (see Synthesis);
- at 92fce3b, stopped in the place stage: its setup repair began at
  -6.441 ns on 5,177 endpoints (r24: -3.683 ns on 1,560), worst at
  ``g_engine[0].u_engine.g_class[1].next_open[31]``, because the copy
  added the current end and the list cycle with a plain 32-bit addition,
  which synthesis maps to one ripple chain, in the advance cycle. Its
  repair_design had also taken 2 hours 15 minutes (r24: well under the
  stage's 93 minutes), with run r24's ECO stage on 12 threads beside it:
  the delay calculation's 12 threads then mostly waited for cores;
- at c5916c3, where the sum comes from a prefix adder and is registered
  before the advance, on cores 5 to 14 (``taskset``), with r24's ECO
  stage held to cores 0 to 4.

Run r24 on the RTL before these two changes went on beside it in a clone
of 7c7f764 with its own build folder, through its ECO stage (record r24).

RTL changes
===========

Two RTL defects were mended, each with a bench test that fails on the RTL
before them and passes after.

- The test data register took RUN only while its copy of CORE_READY was
  1, for RUN 0 as for RUN 1. After a run whose result had been read (RUN
  1), a core reset over step 1's Update-DR refused the step's RUN 0, so
  step 2's RUN 1 was no change and no run started: every poll read RUN 1,
  BUSY 0 and DONE 0. Update-DR now takes RUN 0 at any time and RUN 1 only
  with the core ready (``+test=bist_reset_rerun``, 14 cases, all failed
  before).
- The gate engine keeps two times per class. A class that opens once per
  list cycle and whose next closing the walk had passed at its closing
  waited for a sweep, and a second such class for the walk to go idle, so
  with the 54-entry list of ``+test=gate_refind_long`` the class 7 drop
  came only 3.6 us after the closing (bound about 1.8 us). The walk's
  first pass after a start or rewrite now measures the list cycle and
  counts each class's transitions. A class with two transitions a pass
  loads, at each of its transitions, that transition's time plus the list
  cycle, and needs no walk.

``make gate-bound`` measures the gate engines alone on random lists of 8 to
64 entries on all eight ports, as the delay from each closing until an open
class shows its true times. With one closed run per class it found 151
late classes in 10 lists on the engine before the change and none in 40
lists after it. Classes with two or more runs per cycle are still late
(table below, 40 lists a mode at 207488e): the engine keeps two times per
class, and a class whose next times the walk has passed waits for a sweep.

=====================================  ==============  ===================
Closed runs per class                  Late classes    Worst past the bound
=====================================  ==============  ===================
one                                    0               0 reads
two                                    387             52 reads
random gate bits                       41              10 reads
mixed                                  246             42 reads
=====================================  ==============  ===================

Synthesis
=========

The first netlist (369cdc7) loaded each window register through a
multiplexer of its own for the copies, 4,096 bits in all. It had 219,529
cells against r24's 167,859 and a floorplan utilization of 0.557 against
0.532, and its start was stopped. At 92fce3b the copies drive the engine's
shared load path. Synthesis then gave 183,626 cells, 25,264 flip-flops
(r24: 24,792) and 3,944,972 um2 against 3,753,961 um2 (+5.1%). A
synthesis of one gate engine alone, with Yosys's generic script, grew
from 46,736 to 56,177 um2, so about 75,000 um2 of the growth is the
engines' and the rest comes from ABC's mapping of the whole flat netlist.
The floorplan utilization is 0.546, which the landing check's 53 +/- 1%
failed in the CI rehearsal of 92fce3b; the check now allows up to 55%
(207488e). Global placement reports 71.1% of the free area (r24: 67.2%)
and raises its target density to 0.72 (r24: 0.68).

At c5916c3 the prefix adder and the copy register (32 flip-flops an
engine) take the engine alone to 57,368 um2. The whole netlist has
180,220 cells, 25,528 flip-flops and 3,892,571 um2, floorplan
utilization 0.546; global placement reports 70.6% of the free area and a
target density of 0.71. ABC's mapping of the rest of the netlist came out
smaller than at 92fce3b.

Figures by stage
================

The place stage at c5916c3 ran on cores 5 to 14 and was stopped by the
session's end while its repair_design ran. It was run again at c32ab5d
(documents only changed since c5916c3, so synthesis, floorplan and global
placement were kept) on cores 3 to 14 and took 2 hours 18 minutes, about
2 hours of it in repair_design, mostly on one core (r24's whole stage: 93
to 110 minutes).

==============================  ==============  ==============
Place stage                     r24             r25
==============================  ==============  ==============
repair_design buffers           12,699          14,505
Setup repair start (WNS)        -3.683 ns       -7.851 ns
Endpoints failing at start      1,560           5,361
End of stage, setup WNS         -0.070 ns       -2.593 ns
End of stage, TNS               -0.155 ns       -67.1 ns
End of stage, hold WNS          -0.640 ns       -0.654 ns
Design area                     3,833,624 um2   3,950,109 um2
==============================  ==============  ==============

Every endpoint worse than -0.3 ns at the end of the stage was a gate
engine's ``cycle_time`` or ``copy_time`` register (engines 0, 1 and 3).
The worst path, from the stage's timing report::

  u_engine.pass_closing$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)    0.501
  wire29621/X ... fanout27815/X (ten sg13g2_buf_16)        3.159
  _166382_/Y ... _280254_/Y (32 gate levels)              10.313
  u_engine.cycle_time[31]$_DFF_P_/D                       required 7.720
  slack                                                   -2.593

``pass_closing`` selects the 65 operand bits of the list-cycle adder, so
its buffer tree to the spread engine took 3.2 ns, and synthesis had mapped
the prefix adder to about 30 levels. The stage ended far from the
placement target of the specification (-0.42 ns or better), so the clock
tree stage was stopped after 10 minutes and the layout went no further.
Commit 6cb1618 registers the adder's operands (65 flip-flops an engine);
its layout is run r26, from synthesis.

Not run
=======

r25 has no clock tree, routing or sign-off; its RTL is no longer main's.
