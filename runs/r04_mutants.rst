=====================================
r04 Mutants
=====================================

Run
===

``signoff run signoff/yoakum_qm.toml --only mutants,coverage`` on commit
06c6863 (the first passing bench), then ``make function`` (lock, design,
bench, coverage and mutants) on commit 36094fd, whose RTL and bench are those
of commit 9ae98e3, after the bench checks were sharpened. Both draws are the tool's default.

Result
======

The figures are given in the following table. The twelve bench runs took
38.9 s together on a loaded machine, close to the 40 s that the bench allows,
because the latency run now waits out a whole aging period.

=====================================  ==========  ==========  =====
Figure                                 06c6863     9ae98e3     Bar
=====================================  ==========  ==========  =====
mutants caught, all modules            17 of 30    23 of 30    26
mutants caught, control logic          13 of 20    15 of 20    14
lines covered                          97.4%       98.3%       90%
branches covered                       96.6%       97.3%       90%
=====================================  ==========  ==========  =====

Fix
===

Commit 9ae98e3 checks every QUEUE_DEPTH after a core reset with frames in
queues 40 to 63, runs BIST on a link bank and a count macro so that both ports
are compared against the expected signature, puts a drop and a keep on either
side of a class's next opening, and waits out one aging period with heads
whose deadlines lie just under 2^31 ns in the past, so that only the expired
bit drops them. These caught mutants 2, 8, 9, 14, 17, 24, 100 and 104.

Survivors
=========

Four survivors of the all-modules draw change no output, as read from the RTL:

* 7 inverts a held gate-access data bit every cycle, and the write reaches
  the memory an even number of cycles after loading.
* 11 needs four buffered free slots at the end of a pop, which cannot occur.
* 15 turns on the descriptor read enable during writes, and read data is
  used only in the cycle it is captured after a read.
* 27 changes the class-7 next-opening bound only while its window end is
  unfound, when no drop can follow.

Two (22 and 25) change ``reg_read_data`` only during the acknowledge of a
write, which the interface specification leaves undefined. One (13, the sweep
against an enqueue write one or two cycles later) has no test yet. The
control-logic survivors 90, 92 and 101 change when a gate engine restarts its
look-ahead, and 95 and 103 change no output. The all-modules figure stays a
listed miss in the bench's pending list.
