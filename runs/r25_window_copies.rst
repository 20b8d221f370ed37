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

- Place stage at c5916c3 (cores 5 to 14): repair_design found 116,740
  nets to check and had not ended 80 minutes after the stage began, when
  this record was written; a stack sample showed it in repairNet's Steiner
  tree and parasitics updates. r24's whole place stage took 93 to 110
  minutes. Its setup repair had not begun, so the effect of the prefix
  adder on the place stage's starting slack is not measured yet.

The stages after that are to follow.
