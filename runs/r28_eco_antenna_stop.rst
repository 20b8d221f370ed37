===========================================================================
r28 Layout of 67480be again, through the ECO stage of 0788d3c
===========================================================================

Run
===

Run r28 lays out the RTL of 0be16cd (the RTL of 67480be and of main)
from synthesis in the main checkout, into an empty build folder, flow
stages with 12 threads on cores 3 to 14. Synthesis to global route ran at
67480be's flow (``make global-route``), detailed routing at e2b01ab
(``make detail-route``) and the ECO stage at 0788d3c (``make final``).
Up to detailed routing the flow inputs are those of 67480be, whose whole
sign-off from a clean checkout found 143 open nets, 12 clock pins over the
slew limit, one Metal2 spacing error and stale record figures. The run
was to show the ECO stage's repairs of those faults on the full design.

Synthesis to detailed route
===========================

Every figure up to global route equals run r27's (and so 67480be's
layout):

=====================================  ==============  ==============
Figure                                 r27             r28
=====================================  ==============  ==============
Place stage, setup WNS / TNS           -0.612 / -6.742 -0.612 / -6.742
Clock tree, setup slow                 -0.248 ns       -0.248 ns
Clock tree, hold fast                  +0.030 ns       +0.030 ns
Global route, overflow                 0               0
Global route, setup slow (estimate)    -0.786 ns       -0.786 ns
Global route, antenna nets             1,055           1,055
=====================================  ==============  ==============

The detailed routing stage took 63 minutes, peak 11.0 GB. Violations
after each iteration::

  111,941  45,842  42,747  2,241  377  199  126  78  36  29  23

Iterations after the seventh took 31 to 43 s each. The 23 left at the
bound of 10 are 19 Metal spacing and 4 shorts, each between a clock net,
which carries the double-spacing rule, and a signal net. The stage's own
check found 902 antenna nets.

ECO stage
=========

The stage ran about 130 minutes and stopped in its closing ``check_placement``
(DPL-0033), so ``9_eco.odb`` was not written. From ``9_eco.log``:

- Round 1 on the extraction: setup -0.528 ns, hold -0.137 ns at fast; no
  leaf clock buffer over 0.22 ns; repair_design 735 slew and 6
  capacitance misses, 568 cells resized, 170 buffers; setup repair on 632
  endpoints (RSZ-0062); 16 hold buffers; weak drivers 7 sized, 11
  buffered; macro pins: 423 ties and 56 diodes moved, 88 drivers sized,
  18 input and 45 output buffers. 8,574 nets touched, 5,317 wires
  removed; the reroute ended with no violation after 9 iterations.
- Antenna rounds: 916 nets before the first (2,014 diodes), 129, 21, 11
  and 7 before the others, 7 after the fifth. The repairs of rounds 2 to
  5 stopped in their legalization (DPL-0036), and the new fallback
  removed 3, 1, 1 and 1 diodes without a site and kept and routed 265,
  34, 9 and 9. The rounds' routes ended with 0, 3, 3, 3 and 3 violations,
  the last four rounds at the bound of 20.
- Leaf clock slew after the antenna rounds, on a new extraction::

    Leaf clock buffer clk_leaf_buffer_110 resized: 0.471 ns at its registers
    Leaf clock buffer clk_leaf_buffer_109 resized: 0.411 ns at its registers

  clk_leaf_buffer_110 drives the four registers of 67480be's worst clock
  pin, g_count[1].u_count.b_read_data[12]. Its net held 7.2 fF on the
  round's extraction (0.133 ns at slow on the detailed route) and 56.2 fF
  after the antenna rounds, with the same five pins; clk_leaf_109 went
  from 7.3 to 47.6 fF. Which reroute lengthened the two nets was not read.
- The legalization of the two resized buffers moved no cell::

    Total cells:                       0

  and after filler placement ``check_placement`` found both overlapping
  their neighbours (clkbuf_3_3_0_clk_reg_tap, macro_diode_2959).

Causes
======

repair_antennas makes every cell FIRM for its own legalization and makes
them PLACED again only once that legalization ends. When it stops with
DPL-0036 every cell stays FIRM. The fallback locked only
PLACED cells and set only those back, so from round 2 on every cell of
the design was FIRM, and the detailed placer took the resized buffers as
fixed. Commit ca88ab8 sets each cell that was PLACED before the repair
PLACED again, and the antenna-stop test now fails on a step that leaves
cells fixed (399 cells of gcd for the step of c9a59da).

The three violations that the last four routes kept are shorts of
net30041 (fanout of a gate engine's next_end[14] inputs, one of the seven
antenna nets left, with seven diodes) on Metal4 at x 654.6 um, y 2029.9
to 2045.5 um, against VDD and the obstruction of u_limit.u_macro, whose
outline starts at y 2029.86 um. None of the net's pins lies inside the
macro. They appeared in the second round's route, the first after a
fallback's incremental route with ``-allow_congestion``. A probe on the
detailed route database (diodes beside the net's four gate engine inputs,
the net's wire removed, an incremental global route with
``-allow_congestion``) gave the net no guide over the macro, so that
route alone does not explain them. Their cause was not read, since the
ECO stage's database was not written.

Not run
=======

The final stage, sign-off and the own checks of r28. The faults that
67480be's sign-off found are therefore not yet measured on a layout with
the repairs. The fallback's diodes went into incremental routes, but no
extraction of the stage's last wires shows whether each is connected, and
the two slow leaves were found but their resize was not legalized.

The ECO stage of ca88ab8 was started again on r28's detailed route
database (run r29) and stopped for the session's landing 80 minutes in,
in the second antenna round's route. Up to there it repeated r28: the
same round 1, 916 antenna nets before the first round and 129 after it,
and a second repair stopped in its legalization with 3 diodes removed
and 265 kept.

