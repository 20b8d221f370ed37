=====================================
r02 First placement of the full RTL
=====================================

Run
===

The flow through placement (synthesis, floorplan, grid, scan replacement and
stitching, global placement, ``repair_design``, legalization) on the full RTL
as it stood before commit 48c8f8f, with the func constraints at the slow
corner and placement parasitics.

Result
======

The placed timing report read::

   worst slack max -14.979
   tns max -66760.148
   worst slack min -0.691

The worst path ran from ``u_memory_bist.bist_active`` through about 30 levels
of gates and fanout buffers into ``u_datapath.u_bank_port.link_b_enable[3]``
and the link-bank clock-gate enables, 22.4 ns in all. Recovery paths from the
core reset synchronizer into the gate engines missed by 0.41 ns.

Diagnosis
=========

Two causes lay in the RTL. The enqueue commit decision was computed from the
64:1 queue-state multiplexers in the same cycle that it drove the bank
enables, the free list and the queue-table clock-gate enables. The BIST and
clear controls entered deep logic in the datapath and the gate engines
straight from the BIST controller across the die.

Fix
===

Commit 9b98c91 looks up the commit queue's state a cycle ahead and corrects it
for that cycle's events, registers the statistics forwarding compares a cycle
ahead, and takes the BIST and clear controls from local registers. In a
wire-free loop of synthesis and OpenROAD repair at the slow corner the paths
moved as in the following table.

======================================================  ===================  ===================
Path                                                    Before               After
======================================================  ===================  ===================
commit decision to link_b_enable and link clock gates   4.18 ns, 18 levels   5.39 ns, 12 levels
commit decision to queue-table clock gates              5.08 ns, 12 levels   5.93 ns, 7 levels
commit decision to free-list buffer                     4.59 ns, 15 levels   5.50 ns, 9 levels
statistics forwarding to count_b_write_data             0.94 ns, 41 levels   1.47 ns, 34 levels
======================================================  ===================  ===================

The wire-free loop left every other path with more than 1.1 ns of slack. It
has no wires, so it does not show distance.
