=======================================
r06 Placement after the first RTL fixes
=======================================

Run
===

``make place FLOW_BUILD=build/flow_r06`` with 8 threads on the working tree
that followed commit 1146126, holding the first set of RTL timing fixes, ABC
mapped for 5.5 ns, and ``repair_timing`` (4 passes) in the place stage. The
RTL of this run was not committed as such. Commit ba9f80a holds it together
with a second set of fixes, and commit 163bad7 holds the flow settings. Synthesis took 3 min 22 s, floorplan 47 s, grid 17 s, global
placement with scan stitching 6 min 23 s on a loaded machine, and the place
stage 36 min, most of it in ``repair_timing``.

The RTL changes were these:

* the register read is gathered in registered groups over three cycles,
  with one registered select per register and one word per group;
* the memory BIST compare runs in two stages, and the BIST pins get one
  registered copy per macro group;
* enqueue compares a queue's count with its limit one cycle after
  registering both, so a discard reaches ``free_`` one cycle later;
* the checker copies each class's handle, stream and length beside the
  decision register and picks the class one-hot, and the head store takes
  a one-hot ``take_select`` in place of an encoded queue;
* the checker gets its own copy of the time sample, and each gate engine its
  own phase and stop flops.

Result
======

The place stage reports::

   worst slack max -8.248
   tns max -12487.239
   worst slack min -0.688
   Design area 3660770 um^2 55% utilization.

``repair_timing`` started at -12.77 ns with 7,360 violating endpoints. The
cell area after buffer removal rose from 2.086 to 2.159 mm2, so the derived
die grew to 3183.84 x 2129.40 um.

The worst endpoint groups after repair are given in the following table.

=============================================  ========  =========
Endpoints                                      WNS (ns)  Violating
=============================================  ========  =========
checker ``fits`` and ``must_drop``             -8.25     16
checker ``offset``                             -7.55     35
queue table ``link_slot``, ``target_heads``    -6.77     13
bank port descriptor and link rows and words   -6.73     110
head store ``fill_word``, ``fill_queue``       -4.84     7
free list ``pop_slot``                         -4.62     8
=============================================  ========  =========

Diagnosis
=========

The register read path, the handle-return entries and the enqueue controls
left the worst list. The worst path now runs from the checker's time sample
through a 32-bit subtraction and the lead comparison into ``fits``, about 35
cell levels plus three long wires (15.9 ns). The ``offset`` group starts at
the checker's ``port`` register, which selects among 64 queues' heads, and
the bank-port group starts at the queue-table ``stage_valid`` broadcast.

The register copies of this round, written as plain flip-flops, stayed
separate in the flow's synthesis (seven ``bist_write`` and three
``bist_active`` flip-flops in the netlist), although a small Yosys test
merged two such flip-flops with equal inputs. The later copies use a kept
module, ``copy_register``, so that the result does not hang on that detail.
