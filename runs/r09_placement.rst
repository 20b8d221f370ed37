=====================================
r09 Placement within 5% of the period
=====================================

Run
===

``make place FLOW_THREADS=4`` on a clean build of commit 63d198c, which holds
the last RTL timing fixes of the register block, enqueue, BIST and checker on
top of r08, and the place stage's ``repair_timing`` over every violating
endpoint with 12 passes. Synthesis to global placement took 4 minutes and the
place stage 23 minutes.

Synthesis gave 86,987 logic cells without buffers and ties, 24,776
flip-flops and 13 macros. Without buffers the standard cells take 1.76 mm2
before scan. The global placer counts 2.78 mm2 of movable cell area, scan
flip-flops and its cell padding included, and the floorplan derived a die of
3235.20 x 2163.42 um.

Result
======

The place stage reports::

   worst slack max -0.105
   tns max -0.659
   worst slack min -0.685
   Design area 3768807 um^2 55% utilization.

``repair_design`` inserted 11,951 buffers for 1,565 slew, 1,996 fanout and
371 capacitance violations. ``repair_timing`` started at -6.26 ns with 2,324
violating endpoints and reached -0.65 ns after 2,989 iterations. The
remaining misses are the checker's copies of the wanted stream, take, handle
and fields (up to -0.10 ns), two bank row registers and three queue counts
(-0.01 to -0.02 ns). Hold at the fast corner is repaired after the clock tree.

The table compares the place stages of the last three runs.

=====  ===========  ========  =========  ============================
Run    Commit       WNS (ns)  TNS (ns)   Repair
=====  ===========  ========  =========  ============================
r07    444b19e      -4.84     -1,793     4 passes, worst 20%
r08    cc3adbc      -2.93     -977       4 passes, worst 20%
r09    63d198c      -0.105    -0.659     12 passes, every endpoint
=====  ===========  ========  =========  ============================

The worst slack of -0.105 ns lies within 5% of the 8.333 ns period
(-0.42 ns). The project's outline check reads 53.1% utilization and an
aspect of 1.4954 on the global placement and 54.8% after the place stage,
where repair buffers count too. The tap pins and grid layers meet their
targets on both databases.

Not run
=======

This run stopped after placement. Clock tree, routing and sign-off on this
commit are still ahead.
