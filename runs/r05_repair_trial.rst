=====================================
r05 Timing repair trial on r03
=====================================

Run
===

A trial of ``repair_timing`` on the placed database of run r03, to see how
much of the miss the tool can take before the RTL changes. It ran in
OpenROAD with 6 threads from ``flow/scripts/setup.tcl``, the func
constraints, the platform's layer RC and placement parasitics, as these
commands::

   read_db build/flow/results/5_place.odb
   read_constraints func
   estimate_parasitics -placement
   repair_timing -setup -max_passes 4 -repair_tns 20

The script was a trial and is not part of the flow.

Result
======

The worst slack and total negative slack before and after are given in the
following table.

==========  ===========  ===========
Figure      Before       After
==========  ===========  ===========
WNS (ns)    -13.75       -6.93
TNS (ns)    -49,309      -11,654
==========  ===========  ===========

The worst endpoints after repair read::

   u_register_block.response_data[4]$_DFF_P_/D        7.56   14.49   -6.93 (VIOLATED)
   u_datapath.u_handle_return.free_handle[6]$_DFFE_PP_/D  7.72   13.55   -5.84 (VIOLATED)

Diagnosis
=========

Repair takes the broadcast nets most of the way but cannot shorten the
register read multiplexer, which spans the die in one cycle, nor the
handle-return path from ``free_ready`` into the return-buffer entries. Both
need pipeline stages in the RTL. ``repair_timing`` belongs in the place stage
once those are in.
