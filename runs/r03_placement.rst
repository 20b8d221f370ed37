=====================================
r03 Placement of commit 9b98c91
=====================================

Run
===

``make place`` on commit 9b98c91 with 8 threads: synthesis 3 min 23 s,
floorplan 33 s, grid 14 s, global placement with scan stitching 3 min 30 s,
place stage 11 min 26 s. Global placement is routability driven and not
timing driven, and the place stage runs ``repair_design`` but no
``repair_timing``.

Result
======

The placed timing report reads::

   worst slack max -13.753
   tns max -49308.992
   worst slack min -0.693
   Design area 3576074 um^2 55% utilization.

Utilization after global placement is 0.532 (``check_targets``), and
``signoff run --early`` on the globally placed database passes sdc,
constrained and exceptions (SIGNOFF PARTIAL). Sixteen scan chains are stitched:
14 on clk with 1,560 or 1,561 flip-flops each, 83 flip-flops on clk_reg and 73
on tck.

Diagnosis
=========

The worst path runs from ``u_register_block.command_address[4]`` to
``response_data[23]``, 21.15 ns. It is the register read multiplexer, which
gathers the queue depths, control registers and status from across the die in
one cycle, built from small NOR and inverter cells driving long wires with
slews near 1.8 ns. The next group is broadcast registers whose loads spread
over the die: the checker's ``decision_queue``, ``decision_valid`` and
``port``, ``bist_finished`` and ``bist_active``, the enqueue ``commit_queue``
and the queue-table ``stage_valid``. The crossings, clk_reg and tck groups
meet, and the core reset recovery meets by 0.11 ns. Hold at the fast corner
is -0.69 ns before the clock tree, with the SRAM ``A_DIN`` pins at -0.29 ns,
the case of review finding R9 that the macro clock lead is meant to cover.

Fix
===

Not done in this run. The register read needs a pipelined multiplexer (a
register access takes many cycles, so two or three stages cost nothing at the
port), the broadcast registers need copies near their loads, and the place
stage needs ``repair_timing``. Placed timing is therefore outside the 5% of
the period that the next stage needs.
