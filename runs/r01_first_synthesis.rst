=====================================
r01 First synthesis at full size
=====================================

Run
===

ORFS synthesis of commit 9b98c91 (``make synth``), flat, with ``ABC_AREA=1``
and ``REMOVE_ABC_BUFFERS=1``, and a second hierarchical synthesis of the same
RTL for the count by unit. The figures below leave out buffers and ties.

Result
======

The count by unit is given in the following table (hierarchical synthesis,
IHP typical Liberty).

===============================  =======  ======  ===========  ==========
Unit                             Cells    Flops   Clock gates  Area (mm2)
===============================  =======  ======  ===========  ==========
head_store                       22,333   8,391   128          0.531
checker                          21,304   1,298   1            0.240
gate engines and gate_control    15,624   6,358   152          0.400
queue_table                      9,555    2,330   192          0.182
register_block                   3,818    1,342   87           0.088
enqueue                          2,626    298     0            0.035
memory_bist                      1,889    165     1            0.025
datapath glue                    1,715    1       0            0.014
bank_port                        1,584    412     8            0.030
statistics                       1,523    421     0            0.031
aging_sweep                      859      76      0            0.010
SRAM read capture                710      672     0            0.033
free_list                        618      98      0            0.009
handle_return                    434      51      0            0.006
time_base                        366      67      0            0.006
tap_register                     208      71      2            0.005
reset synchronizers              9        6       0            0.000
total                            85,175   22,057  571          1.647
===============================  =======  ======  ===========  ==========

The flat netlist that the flow uses has 81,902 logic cells (165,291 with the
buffers that ABC leaves, which the floorplan stage removes). The synthesis
report reads::

   165291 3.74E+06 cells
    22006 1.08E+06   sg13g2_dfrbpq_1
    62320 4.52E+05   sg13g2_buf_1

Diagnosis
=========

The design is 2.6 times the statement's estimate of 32,000 cells and twice the
plan's 41,900. The plan counted 18,000 flip-flops; synthesis gives 22,057. The
checker is four times its plan (21,304 against 5,000) because stage 3
registers 1,192 bits of heads and gate state through 8:1 multiplexers and
stage 4 holds eight 32-bit adders and comparators per class. The gate engines
are 15,624 against 9,000 because each class keeps two 32-bit times with their
walk state. HEAD_DEPTH is already at 2, the least that meets the head-drop
latency, so it stays at 2. The count is within the sign-off bar (1.5 times
the specification's 64,000). Every flip-flop without a reset gets a tie cell
on its reset pin (19,790 ``sg13g2_tiehi``, 0.14 mm2), which the die sizing
includes.

The die follows from the cell area after buffer removal (2.086 mm2, with ties
and scan flip-flops) and the macros (1.382 mm2) at 53% and 1.5:1. The
floorplan log reads::

   Cell area 2085544 um2, sized on 2085544 um2, macro area 1381750 um2
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 3150.240 2106.720 ) um

The die is 3150.24 x 2106.72 um against the plan's 2.85 x 1.90 mm core.

Open
====

The size is recorded as a miss against the statement's estimate. The checker
and gate-engine structure are where a smaller design would come from. The
outline is not fixed yet, since RTL freeze is still ahead.
