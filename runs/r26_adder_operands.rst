===========================================================================
r26 List-cycle adder with a registered operand
===========================================================================

Run
===

``make global-route`` in the main checkout at 0be16cd, flow stages with 12
threads on cores 3 to 14 (``taskset``), from synthesis, since the gate
engine changed. A first start at 6cb1618, which registered both operands
of the adder, was stopped in global placement once its floorplan
utilization read 0.552.

Cause
=====

Run r25's place stage ended at setup -2.593 ns with every endpoint below
-0.3 ns at a gate engine's ``cycle_time`` or ``copy_time`` (record r25,
design review P21). ``pass_closing`` selected all 65 operand bits of the
list-cycle adder and reached them through 3.2 ns of buffers, and the adder
took about 7 ns more.

RTL change
==========

``cycle_time`` loads the complement of the pass's start time at a pass
restart. At the pass's end the adder then adds the registered end of the
pass, that complement and a carry of one, which is the list cycle, and at
other times the registered current end and the list cycle, which is the
copy. Only the left operand and the carry in are registered, so the select
ends at flip-flops and ``cycle_time`` feeds the adder directly. The list
cycle reaches ``cycle_time`` one cycle after the pass's end, the copies
wait four cycles instead of two, and ``copy_time`` holds the sum of
operands taken two cycles before. Advances come at least four cycles
apart, so each copy still takes the consumed transition's time. The prefix
adder function moved into the package, where gate_control uses it too.

The bench passes 17 of 17, and ``make gate-bound`` with one closed run per
class finds no late class in 40 lists; with two closed runs per class it
finds the same 387 late classes as before (worst 52 reads past one list
cycle).

Synthesis and placement
=======================

=====================================  ==============  ==============  ==============
Figure                                 r25 (c5916c3)   6cb1618         r26 (0be16cd)
=====================================  ==============  ==============  ==============
Cells after synthesis                  180,220         181,728         180,401
Flip-flops                             25,528          26,064          25,808
Synthesis area (um2)                   3,892,571       3,925,925       3,897,904
Floorplan utilization                  0.546           0.552           0.549
Global placement, free area used       70.6%           not read        71.0%
Global placement, target density       0.71            not read        0.72
=====================================  ==============  ==============  ==============

The landing check holds the floorplan utilization to 52 to 55%, and above
55% the specification's Outline section wants the outline derived again,
which the locked die area does not allow.

Place stage
===========

The stage took 2 hours 9 minutes, 1 hour 58 minutes of it in
repair_design. The same repair_design on the same database with one thread
(outside make, core 0, beside other work) took 7,508 s, so the stage's
time is not lost to the 12 threads waiting on each other.

==============================  ==============  ==============  ==============
Place stage                     r24             r25             r26
==============================  ==============  ==============  ==============
Setup repair start (WNS)        -3.683 ns       -7.851 ns       -4.799 ns
Endpoints failing at start      1,560           5,361           5,529
End of stage, setup WNS         -0.070 ns       -2.593 ns       -0.612 ns
End of stage, TNS               -0.155 ns       -67.1 ns        -6.742 ns
End of stage, hold WNS          -0.640 ns       -0.654 ns       -0.641 ns
Design area (um2)               3,833,624       3,950,109       3,964,109
==============================  ==============  ==============  ==============

The stage misses the placement target of the specification (-0.42 ns or
better) by 0.19 ns. The misses are now the adders themselves: engine 2's
``cycle_time`` and ``copy_time`` (worst -0.612 ns) and gate_control's
shared ``entry_end`` adder (-0.56 ns), each path about 30 gate levels from
an operand register::

  u_engine.cycle_left[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)      0.369
  _171402_/Y ... _171834_/Y (28 gate levels)               8.329
  u_engine.cycle_time[21]$_DFF_P_/D                        required 7.717
  slack                                                    -0.612

Synthesis maps the prefix tree of ``prefix_add`` to a chain of about 30
levels, mostly ``nand3_1``, so a 32-bit add takes about 8 ns at the slow
corner. The layout went on to the clock tree and global route, since r24's ECO
stage took setup from -1.161 ns on its extraction to -0.187 ns; an adder
in two registered halves would remove the miss and needs another
layout.

The place stage's picture is ``runs/figures/place_r26.png`` (drawn by the
stage, half size, eight colours).

Clock tree stage
================

The stage took 12 minutes. Its setup repair on the built tree went from
-1.614 ns on 1,237 endpoints to -0.362 ns on its own reading, and hold
repair put in 825 buffers (-0.459 ns at slow before, at bank 1's
descriptor macro input). The stage's summary, on placement parasitics with
the tree's latencies:

======  ======  ===========  ===========  ===========
Check   Corner  r24 WNS      r26 WNS      r26 TNS
======  ======  ===========  ===========  ===========
setup   slow    -0.309 ns    -1.073 ns    -131.5 ns
hold    slow    +0.038 ns    +0.026 ns    0
setup   fast    +2.073 ns    +2.025 ns    0
hold    fast    +0.027 ns    -0.028 ns    -0.072 ns
======  ======  ===========  ===========  ===========

The worst setup endpoints after the tree are the decision checker's
``head`` registers (-1.073 ns from its head select registers), then engine
2's ``cycle_time`` (-0.871 ns) and head store entries (-0.62 to -0.72 ns).
The checker's worst path runs from ``g_select[0].u_head_select`` through
six ``buf_1`` and ``buf_2`` fanout buffers and an inverter with slews of
0.6 to 1.5 ns (8.4 ns of data path), against a capture clock 0.31 ns
earlier than the launch. Why these paths lost about 1 ns between the place
stage and the tree was not found before this record was written.

Global route stage
==================

The first try stopped 11 minutes in, at the legalization right after the
stage's repair_design (75 buffers in 135 nets, 83 cells resized)::

  [INFO DPL-0035]  u_register_block.u_control_registers.write_limit\[13\]$_DFF_PN0_
  [INFO DPL-0035]  u_register_block.u_control_registers.write_limit\[9\]$_DFF_PN0_
  [ERROR DPL-0036] Detailed placement failed.

That legalization used the detailed placer's default reach, while every
later one in the stage uses ``route_legalize_displacement`` ({600 400} um),
which was set for the same failure after repair_design in run r13b. It now
uses it too (1f1e890), and the stage was started again.

The second try passed that legalization, met DPL-0036 again at the macro
pin diodes with the other cells locked and legalized all cells there as
the stage provides (maximum displacement 124.3 um), and was in its
router's extra iterations against overflow (18 of 30; r24's route needed
13) when it was stopped for the session's landing, 30 minutes in. The
clock tree database ``6_cts.odb`` stands, so the stage starts from it.

Not run
=======

Global route, detailed route, the ECO stage, the final stage, sign-off and
the own checks of r26.
