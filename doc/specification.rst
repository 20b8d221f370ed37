=====================================
yoakum_qm block specification
=====================================

.. sectnum::

Design
======

yoakum_qm is the frame aging and residence-time discard unit of an eight-port
TSN Ethernet switch. It keeps frame descriptors in 64 queues (eight ports,
eight traffic classes), follows each port's 802.1Qbv gate list, and at
transmission selection either hands the head frame of the highest eligible
class to the MAC or discards it. The block is one flat level (``yoakum_qm``)
in IHP SG13G2 with 13 SRAM macros, clocked at 120 MHz. What is seen at the
ports and registers is defined in the interface specification. This document
describes how the block is built.

Data flows from west to east. The ingress policer hands descriptors to the
enqueue unit on the west edge. The enqueue unit looks up the stream's
residence limit, computes the deadline, takes a free descriptor slot and
writes the descriptor into one of four descriptor banks, linking it behind the
tail of its queue. For each queue, ``head_store`` keeps the first
``HEAD_DEPTH`` descriptors in flip-flops and refills them from the banks as
they leave. The checker, near the east edge, takes one requesting port at a
time, compares the eight class heads of that port with the gate state from the
gate engines, and sends or drops one head. Discarded handles go back to the
buffer manager on the north edge. The register port and the memory BIST sit on
the south edge.

Units
=====

The RTL has one module per file. The units and the modules that hold them are
listed in the following table. Macros, clock gates and synchronizers are used
only through the wrappers in ``rtl/mem`` and ``rtl/lib``.

===================  ===============  ===================================================
Unit                 Parent module    Function
===================  ===============  ===================================================
enqueue              datapath         input register, limit lookup, deadline, allocation,
                                      bypass into head_store, discard above the queue
                                      limit
queue_table          datapath         head and tail slots and frame counts of the 64
                                      queues, per-queue limit compare
free_list            datapath         never-used slot counter, free list in the link
                                      banks, prefetched free slots
head_store           datapath         ``HEAD_DEPTH`` head descriptors per queue, refill
checker              datapath         request arbiter, eight class checks, decision
statistics           datapath         read-modify-write of the sent and dropped counts
handle_return        datapath         four-entry buffer toward ``free_``
aging_sweep          datapath         expired bit of queued descriptors, forced pass
time_base            datapath         registered time, time-step detection
gate_engine (8)      gate_control     current and next entry, look-ahead walk, window
                                      times per class
register_front_end   register_block   ``clk_reg`` handshake and the crossing to ``clk``
control_registers    register_block   register map, staging registers, memory accesses
memory_bist          yoakum_qm        March C- sequencer, comparators, CRC-32
tap_register         yoakum_qm        test data register on ``tck``
===================  ===============  ===================================================

Pipeline
========

Decision pipeline
-----------------

A decision passes through the stages in the following table. Edges are
``clk`` edges counted from the one that first samples ``tx_request``, as in
the interface specification (section Timing).

====  ==============================================================================
Edge  Stage
====  ==============================================================================
1     ``tx_request`` captured in flip-flops at the east edge
2     round-robin arbiter picks one port whose request is live, is not waiting to be
      sampled low, and for which a handle-return entry can be reserved
3     the eight class heads of that port and its gate state are registered
4     per class: open, fits, must be dropped (using ``now`` as registered at edge 3)
5     highest open class whose head fits or must be dropped chosen, decision
      registered, head_store, queue_table, statistics and handle_return updated,
      refill requested
6     decision registered again at the east edge and driven on ``tx_``
====  ==============================================================================

The first decision therefore appears at edge 6. The checker
issues at most one port in four cycles, so edges 2 to 5 of consecutive
decisions do not overlap. A decision that meets the flush of a BIST start at
edge 6 is not driven, and every unit drops its updates at that edge, so the
decision takes no head, counts nothing, returns no handle and leaves the
request to be answered after the run. The per-class checks at edge 4 implement
the rule of the interface specification (section Decision rule) on the values the gate
engines supply. With the signals of section `Gate engines`_ written without
their ``gate_`` prefix, the checker evaluates for each class

* fits = ``always_open`` or not after(``now + LEAD + frame_time``, ``end``),
* must drop = not fits and ``end_found`` and (``expired`` or
  after(``next_open``, ``deadline``)).

An unfound ``end`` or ``next_open`` is earlier than the true time, so this
test can only hold back a send or a drop. A drop needs a window end that has
been found.

Head-drop loop and refill
-------------------------

After a drop, the port re-enters arbitration at edge 6, and its next decision
is registered at edge 9, four cycles after the first. The loop consists of the
head, the link, the check and the pointer select, and it cannot be pipelined
further. It holds four cycles because the second head of the queue is already
in ``head_store`` and moves into the first place at edge 5, while the refill
that replaces it takes four cycles. The refill of a head taken at edge ``n``
proceeds as in the following table.

=======  ========================================================================
Edge     Refill step
=======  ========================================================================
n        head taken, bank and row of the next RAM frame set in the address flops
n + 1    descriptor bank and link bank read
n + 2    read data captured at the macro pins
n + 3    descriptor registered on the fill bus toward head_store
n + 4    written into head_store, or taken from the fill bus by a shift at the same
         edge
=======  ========================================================================

The fill bus is registered once because the bank rows lie up to 1.2 mm west of
``head_store``. Refill reads have priority over enqueue writes at the
descriptor banks, and an enqueue write that meets a refill waits in a holding
register, so a refill is not delayed. With ``HEAD_DEPTH`` 1 the next head
would arrive eight cycles after a drop, which misses the four-cycle limit, so
``HEAD_DEPTH`` is at least 2.

Enqueue path
------------

An accepted descriptor passes through the following steps in order.

1. The input register on the west edge captures the transfer and lowers
   ``enq_ready``.
2. The stream addresses the limit macro through an address flop shared with
   register accesses. The read data are captured at the macro pins.
3. The deadline is formed as timestamp plus limit bits 29:0 in byte
   slices, enqueue picks the queue's registered full flag, which compares
   its frame count with ``QUEUE_LIMIT`` every cycle, and a prefetched free
   slot is set aside for the write.
4. A descriptor above the limit is discarded. Its handle goes to
   handle_return and its stream's dropped count is incremented.
5. Otherwise the descriptor is bypassed into ``head_store``, or written into
   its bank and linked into its queue by the rules below.

queue_table counts the RAM frames of each queue net of refills already
issued, so a refill that takes the last RAM frame empties the list in that
cycle. The descriptor is written straight into ``head_store`` when the list is
empty, no refill of that queue is in flight and ``head_store`` has room. An
enqueue into an empty list otherwise starts a new list, whose head and tail
are the new slot, and writes no link. An enqueue into a non-empty list writes
the link of the tail. No link is written for a slot whose refill has been
issued. These rules keep each queue in order and keep a slot from being
linked and freed at once.

Throughput
----------

A minimum-size GbE frame occupies 672 ns on the wire (84 byte times), so
eight ports need at most one enqueue and one send per 84 ns. The block takes
one enqueue and makes one decision per four cycles (33.3 ns), which
is 84 / 33.3 = 2.5 times that rate. The memories carry this rate with the
margins in the following table, counted per four cycles.

==============================  ================================  =========
Memory                          Accesses needed per four cycles   Available
==============================  ================================  =========
descriptor banks (4, 1 port)    1 enqueue write, 1 refill read    16
link banks (4, 2 ports)         2 reads, 2 writes                 32
limit (1 port)                  1 enqueue read                    4
dropped counts (2 ports)        2 reads, 2 writes                 8
gate lists (2, 1 port)          1 read for each of 4 engines      4 each
==============================  ================================  =========

The aging sweep and register accesses use the remaining cycles. A gate-list
macro has no spare cycle, so register accesses to it take slots from the
walk, which the margin of section `Gate engines`_ allows for.

Handle return
-------------

handle_return holds four entries. An entry is reserved when the checker starts
a port at edge 2 and when an enqueue is accepted. The reservation is turned
into an entry when a discard follows and released otherwise. The checker
starts a port, and ``enq_ready`` is high, only while the occupied and reserved
entries together leave one free. A low ``free_ready`` therefore slows
decisions and enqueues and loses no handle. handle_return is placed beside
the ``free_`` pins.

Gate engines
------------

Each of the eight gate engines holds the current and next entry of its port's
list and runs a look-ahead walk of up to one list cycle. For each class it
supplies the signals in the following table, indexed by ``port * 8 + class``.

====================  ====================================================================
Signal                Meaning
====================  ====================================================================
``gate_open``         the current entry opens the class
``gate_always_open``  the class is open in every entry of the list, so it has no window end
``gate_end_found``    the end of the current open run has been found
``gate_end``          end of the current open run, or a lower bound of it while not found
``gate_next_open``    start of the next open run, a lower bound until found
====================  ====================================================================

A time that has been found is exact, and one that has not is replaced by the
furthest time the walk has read, which is earlier than the true time. Four
engines share one gate-list macro, so each gets about one read in four cycles.
A walk over 64 entries then takes 64 x 4 x 8.333 ns = 2.1 us, inside the
bound of the interface specification (section Decision rule). The list
consumes at most one entry per 256 ns while the walk reads one per 33.3 ns,
so the walk stays ahead of ``now``.

The first pass of the walk after a start or a rewrite reads the whole list,
measures the list cycle and counts each class's transitions. A class with two
transitions in the pass opens once per list cycle, so every transition that it
makes comes again one list cycle later. From then on, each transition of such
a class loads the time of that transition plus the list cycle, as the window
end at a closing and as the next opening at an opening, and the class needs
no further reads. Another class needs the walk after each closing. The walk
keeps only two times per class, so a class whose next times it has already
passed waits for a sweep that starts the walk again at the current entry.
Losses of transitions are swept only after the first pass, so that the pass
always completes, and a sweep that would set back another class's search
waits until the walk has no other work.

Aging and time steps
--------------------

The aging sweep visits all descriptor slots and head entries within the
period of the interface specification (section Expiry and aging) and sets the
expired bit once ``now`` is after the deadline. It uses bank cycles that the
enqueue and refill leave free. A sweep write-back is cancelled when the slot
has been written by an enqueue or taken by a refill since the sweep read it,
to avoid restoring an old word. A mark missed this way is made on the next
visit. time_base registers ``time_ns`` into ``time_now`` and detects time
steps, which start the forced aging pass.

Memories
========

Instances
---------

Each macro is an SG13G2 SRAM from the PDK behind one wrapper per macro type.
The instances are listed in the following table. The BIST ports of all macros
are driven by memory_bist.

=====  ===============================  =============  ============================  =============================
Count  Macro                            Size (um)      Contents                      Functional ports
=====  ===============================  =============  ============================  =============================
4      RM_IHPSG13_1P_512x64_c2_bm_bist  784.5 x 191.3  descriptors, bank slot[1:0]   datapath: refill read,
                                                                                     enqueue write, aging sweep
4      RM_IHPSG13_2P_512x16_c2_bm_bist  402.6 x 219.8  next pointers and free list,  A: queue links (refill read,
                                                       paired with the descriptor    tail write), B: free_list
                                                       bank of the same slot[1:0]    (pop read, push write)
2      RM_IHPSG13_1P_256x48_c2_bm_bist  596.5 x 118.8  gate lists, ports 0 to 3 and  gate_control: engines,
                                                       4 to 7                        register accesses
1      RM_IHPSG13_1P_256x64_c2_bm_bist  784.5 x 118.8  residence limit per stream    datapath: enqueue read,
                                                                                     register accesses
2      RM_IHPSG13_2P_256x32_c2_bm_bist  702.8 x 137.0  sent and dropped counts per   statistics: A reads, B
                                                       stream                        writes, register accesses
=====  ===============================  =============  ============================  =============================

The macros cover 1.38 mm2. Slot ``s`` lives in bank ``s[1:0]`` at row
``s[10:2]``, which gives 2,048 slots.

Word layouts
------------

The descriptor word is laid out as in the following table.

=======  ==========  ===========================================
Bits     Field       Source
=======  ==========  ===========================================
11:0     handle      ``enq_handle``
22:12    length      ``enq_length``
30:23    stream      ``enq_stream``
62:31    deadline    ``enq_timestamp`` plus the stream's limit
63       expired     set by the aging sweep
=======  ==========  ===========================================

The deadline is computed once at enqueue so that the decision loop reads no
limit memory. The other words are listed in the following table.

============  =====================  ===========================================
Memory        Address                Word
============  =====================  ===========================================
link          row of the slot        [10:0] next slot, in a queue or the free list
gate list     {port[1:0], entry}     [29:0] interval (ns), [39:32] gate states
limit         stream                 [29:0] limit (ns), [63:32] stored, not used
counts        stream                 [31:0] count
============  =====================  ===========================================

Free list
---------

free_list allocates slots from a never-used slot counter and a linked free
list kept in the link banks (port B). A slot is taken from the free list
while it is not empty and from the counter otherwise. Reset and the end of a
BIST run clear the counter and empty the list, so no initialization walk is
needed and ``FREE_SLOTS`` is correct in the first cycle after reset. Slots are
prefetched into registers so that an allocation does not wait for a link read.

A slot is held while its descriptor is in a bank. It is pushed on the free
list once the refill has read both its descriptor and its link, so the two
ports of a link bank cannot meet on one row in one cycle. A descriptor
bypassed into ``head_store`` takes no slot. ``FREE_SLOTS`` plus the frames
held in the banks or waiting in the holding register is therefore 2,048, and
the frames in ``head_store`` come on top.

Macro timing
------------

At the slow corner the 512-word macros take 6.4 to 6.6 ns from clock to data
out and the 256-word macros 5.3 ns. Address pins need 0.85 ns of hold and data
and mask pins 1.03 to 1.08 ns. Each read is captured in a flip-flop at the
macro pins inside the wrapper, and the captured data go only into a flip-flop
or a short mux in the next cycle. Macro inputs are driven straight from
flip-flops. Functional writes are whole words, so the functional mask pins are
tied high. Gate-list entries and limits are assembled in a staging register
from two register writes and written in one macro cycle. ``A_DLY`` and
``B_DLY`` are tied to 1.

Clocks, resets and modes
========================

Clocks
------

The three clocks are asynchronous to each other. Their functional
frequencies are those of the interface specification (section Ports). The
domains are listed in the following table.

===========  ==========================================================  ==========
Clock        Logic                                                       Scan shift
===========  ==========================================================  ==========
``clk``      datapath, gate_control, control_registers, memory_bist,     40 ns
             all macros
``clk_reg``  register_front_end                                          40 ns
``tck``      tap_register                                                40 ns
===========  ==========================================================  ==========

Uncertainty is 0.25 ns for setup and 0.05 ns for hold on all clocks, and the
derate is 5% early and late on cells and nets. Setup is signed off at the slow
corner (1.08 V, 125 C) and hold at the slow and fast corners.

Modes
-----

Timing is signed off in three modes, each of which times all three clocks.
Their case analysis is given in the following table.

=========  =============  ===============  =================  =======================
Mode       ``test_mode``  ``scan_enable``  macro BIST enable  Clocks
=========  =============  ===============  =================  =======================
func       0              0                not held           functional periods
mbist      0              0                1                  functional periods
scan       1              1                not held           all at 40 ns (25 MHz)
=========  =============  ===============  =================  =======================

Crossings
---------

All crossings are named in the following table. Each is bounded in all
modes with ``set_max_delay -ignore_clock_latency`` of about one period of the
faster clock and has no hold check.

===================================  ===============  ======================================
Signal                               Direction        Scheme
===================================  ===============  ======================================
register request level               clk_reg to clk   two-flop synchronizer
register acknowledge level           clk to clk_reg   two-flop synchronizer
write, address, write data           clk_reg to clk   held from request to acknowledge
read data                            clk to clk_reg   held while acknowledge is high
RUN level                            tck to clk       two-flop synchronizer, resets to 1
MASK                                 tck to clk       held, taken on the start of a run
BUSY, DONE and CORE_READY levels     clk to tck       two-flop synchronizers
run mark level                       clk to tck       two-flop synchronizer
FAIL and SIGNATURE                   clk to tck       held while DONE is set
===================================  ===============  ======================================

``time_ns`` is synchronous to ``clk``. The reset pins are asserted
asynchronously and released through ``reset_sync``, which ``test_mode``
bypasses so that scan controls all resets. ``rst_n`` also clears the ``tck``
synchronizer of CORE_READY directly. Both of its stages reset to 0 and take 0
until the core is out of reset, so the release changes no value.

The run mark toggles two ``clk`` cycles after each BIST start, once DONE is
low. The test data register takes the value that the mark will have after its
start and hides the result until the synchronized mark shows it, so a capture
never shows the previous run's result, even where ``tck`` stops in between.

Reset of one domain
-------------------

The effect of each reset alone is given in the interface specification
(section Clocks and resets). The mechanisms behind it are listed in the
following table.

========================================================  ===========================================
Mechanism                                                 Effect
========================================================  ===========================================
held crossing registers carry no reset                    a reset on one side does not change data
                                                          that the other side is sampling
each side ignores a handshake level it did not start      no false transfer after a reset of either
                                                          side, and a request that meets a core reset
                                                          completes after it
RUN synchronizer and its previous value reset to 1        a core reset alone does not start a BIST run
``rst_n`` clears the ``tck`` copy of CORE_READY at once,  a start requested during a core reset is
and Update-DR takes RUN only while it is 1                refused and shows CORE_READY 0, not lost
a core reset seen on ``tck`` after a start and before     a start or run cut by the reset reads RUN 0,
its DONE clears RUN                                       so the tester starts again
``STATUS.CONTENTS_LOST`` is set by any core reset,        a gate-list or limit write cut by the reset
``CONTROL.ENABLE`` resets to 0                            is reported, and enqueue and the gates stay
                                                          stopped until the lists are reloaded
========================================================  ===========================================

Test
====

Scan
----

Scan is full, with all flip-flops on chains. The block has 16 chains. Chains
0 to 13 are on ``clk``, chain 14 on ``clk_reg`` and chain 15 on ``tck``, so no
chain crosses a domain and no lockup latch is needed between domains. The 14
core chains are balanced at about 1,300 flip-flops each (estimate from 18,000
flip-flops). Shift runs at 25 MHz in all three domains. The method is that of
the reference lecture on design for test (section Scan-based techniques).

Clock gates are ``sg13g2_slgcp_1`` cells instantiated in ``clock_gate``, with
``scan_enable`` on the test enable so that gated flip-flops are clocked
during shift. The cell is on the platform's don't-use list, so synthesis and
repair must keep the instances as written. The gates serve the large enabled groups,
at least one per queue's head entries in ``head_store``, which then need no
hold muxes. All other flip-flops are on the plain clock.

Memory BIST
-----------

memory_bist runs March C- on each selected macro through its BIST port at
120 MHz, in the order and with the compare and signature rules of the
interface specification (section Test data register). Both ports of a
two-port macro are tested, port A first. The BIST enable is one net to all
macros and is high for the whole run, so the mbist mode can hold it at 1. The
signature compaction is the signature analysis of the reference lecture on
design for test (section Signature Analysis), with the CRC-32 polynomial.

A full run covers 7,936 words and ports (2,048 descriptor words, 4,096 link
words over two ports, 512 gate-list words, 256 limit words and 1,024 count
words over two ports) at ten operations each. At one operation per cycle this
is 79,360 cycles, or about 0.66 ms (estimate). The run is started and read
through the test data register of the interface specification, which follows
the reference lecture on design for test (section Boundary Scan, TAP data
registers).

Floorplan
=========

Outline
-------

The outline is a 1.5 to 1 rectangle with its long side east to west, at 53%
utilization of standard cells and macros over the core. It is fixed at RTL
freeze from the synthesized area. The planned outline is derived as follows.

* Standard cells are estimated at 1.5 mm2, from 18,000 scan flip-flops at
  63.5 um2 (``sg13g2_sdfrbpq_1``, 1.14 mm2) and about 24,000 other cells.
* With the 1.38 mm2 of macros, the core is (1.5 + 1.38) / 0.53 = 5.4 mm2.
* At 1.5 to 1 this is 2.85 mm by 1.90 mm.

The first synthesis measured 2.086 mm2 of standard cells, ties and scan
flip-flops included, which gave a die of 3.15 mm by 2.11 mm (run r01). The
pipelined RTL of run r09 has 1.76 mm2 of standard cells without buffers and
before scan, and 2.273 mm2 at the floorplan with scan flip-flops and ties.
The flow sized the core from the floorplan's figure, which gave a die of
3235.20 by 2163.42 um at 53.0% and an aspect of 1.495 (run r09).

The RTL is frozen at the content of run r10, which is unchanged since run
r09. Its areas are given in the following table, from runs r09 and r10 on
the same netlist.

=====================================================  ==========  ===========
Stage                                                  Cells       Area (mm2)
=====================================================  ==========  ===========
Synthesis, without buffers and before scan             86,987      1.76
Floorplan, scan flip-flops and ties included           107,662     2.273
Placement, repair buffers included                     119,696     2.388
Macros                                                 13          1.382
=====================================================  ==========  ===========

At 53% of the core, the floorplan's 2.273 mm2 of standard cells and the
1.382 mm2 of macros need a core of 6.90 mm2, which at 1.5 to 1 is 3215 by
2139 um. With the 10.08 um margin on each side and the core rounded to whole
rows and sites, the fixed outline is the die of run r10, 3235.20 by
2163.42 um, which the flow takes from its settings.

RTL changes after the freeze fill the same outline further. The floorplan
utilization was 53.2% for the RTL of runs r23 and r24 and is 54.6% for the
gate engines' window copies (run r25). The landing checks hold it between
52% and 55%, and above 55% the outline is to be derived again.

Bank cluster
------------

The descriptor and link banks form four rows, each a descriptor bank beside
its link bank with a corridor between them. A row is 784.5 + 120 + 402.6 =
1,307 um wide and 219.8 um high. All macro pins are on the bottom edge, so
rows alternate MX and R0 from the south: rows 0 and 1 face one shared 180 um
pin channel and rows 2 and 3 face another, and rows 1 and 2 stand back to
back 30 um apart. The read capture flip-flops and the macro input flip-flops
sit in the channels, and no cell is placed between the back-to-back rows or
in the corridor. Global placement holds each pin channel, less the halos,
to 30% cell density, so that the channel's tracks serve the macro pins'
nets rather than logic that could stand elsewhere; filled to the core's
density the channels' global routing cells were 80% and 88% used at global
placement and overflowed at the pin edges once routed (design review P6).
The cluster is 4 x 219.8 + 2 x 180 + 30 = 1,269 um high.
With the counter macros (137.0 um) on the south edge and the limit macro
(118.8 um) in the north-west corner, the macros and channels use 1,525 um of
the 2,139.5 um core height (566 rows) and leave 615 um for the pin channels of the counter
and limit macros and the edge halos. The counter row is 2 x 702.8 + 30 =
1,436 um long, so it reaches 129 um beyond the cluster.

No routing track crosses an SRAM upright. The SRAM abstracts obstruct Metal1
and Metal3 whole and Metal2 and Metal4 in pieces between upright supply pins,
which leave no usable track, so every net between the two channels crosses
the rows in the corridor, in the enqueue strip to the west, or east of the
cluster. The channels were first 90 um wide, and global routing then
overflowed inside the cluster (design review P1). With the banks 30 um apart
and 180 um channels, global routing still overflowed over rows 1 and 2 (run
r10), where the nets between the two channels had no vertical track.

The corridor width follows from the count of nets that must cross each row
against the free vertical tracks, given in the following table for the
global placement of run r11. A net crosses a row when it has pins both north
and south of it, and it lies inside the cluster when all its pins lie within
the cluster's width, so that any other path is a detour round the cluster.
Free tracks are Metal2 and Metal4 tracks of the corridor that no supply
shape touches over the row's height, counted by ``scripts/cluster_demand.tcl``.

===  ========  ========================  =====================
Row  Crossing  Inside the cluster width  Free corridor tracks
===  ========  ========================  =====================
0    133       3                         454
1    527       166                       454
2    503       169                       454
3    308       39                        454
===  ========  ========================  =====================

Global routing keeps 30% of each layer in reserve, which leaves 318 of the
454 tracks. A corridor of 120 um keeps the 169 nets of the busiest row to 53%
of those, so that the nets which reach the corridor from the edges of the
cluster also find room. The nets leaving each channel east or west are given
in the following table, against the free Metal3 and Metal5 tracks at the
channel's mouth.

=======  ==========  ==========  ==============================
Channel  Nets west   Nets east   Free tracks at each mouth
=======  ==========  ==========  ==============================
0        333         291         838
1        379         523         846
=======  ==========  ==========  ==============================

The busiest mouth, east of channel 1, needs 523 of 592 tracks after the
reserve (88%). It is the next limit of the arrangement, and a wider channel
would come out of the outer channels, which carry the nets that pass north
and south of the cluster.

Macros keep R0 or MX only, because their supply pins run upright on Metal4.
Each macro has a halo, and rows beside macros are cut where they are too
short to use.

Regions
-------

The regions of the floorplan are given in the following table.

=======================================  ===========================================================
Region                                   Place
=======================================  ===========================================================
enqueue pipeline, ``enq_`` pins          west strip, 200 um wide, pins at the height of the two
                                         bank channels
residence limit macro                    north-west corner, R0, pins down toward the enqueue logic
bank cluster                             west half, east of the enqueue strip
counter macros                           south edge under the bank cluster, MX, pins up
head_store and refill                    east of the bank cluster, full height, facing the channels
checker                                  between head_store and the east edge, at mid-height
``tx_`` flip-flops and pins              east edge, centered
gate-list macros and gate engines        north edge, east half, R0, engines below the macros
register port, BIST controller, TAP      south edge, east half, with the ``reg_``, ``scan_``,
data register                            ``tap_``, clock and reset pins
handle_return, time_base, ``free_`` and  north edge, between the limit and gate-list macros
``time_`` pins
=======================================  ===========================================================

Pins per edge
-------------

The 282 signal pins are placed on the edges in the following table. Pins are
on Metal3 on the east and west edges and on Metal4 on the north and south
edges, whose track pitches are 0.42 um and 0.48 um. Spans are those that the
floorplan stage gives to each edge.

=====  ==============================================  ====  ====================================  ==========
Edge   Interfaces                                      Pins  Span (um)                             Um per pin
=====  ==============================================  ====  ====================================  ==========
west   ``enq_``                                        71    830, bank row 0 to row 3              11.7
east   ``tx_``                                         40    240, centred                          6.0
north  ``free_``, ``time_``                            46    1,128, between the macros             24.5
south  ``reg_``, ``tap_``, ``scan_``, clocks, resets   125   1,499, east of the counter macros     12.0
=====  ==============================================  ====  ====================================  ==========

The tightest edge, the east, leaves about 14 tracks per pin.

Power grid and IR drop
======================

Signals route on Metal2 to Metal5. The grid is made of Metal1 rails,
horizontal Metal5 straps and vertical TopMetal1 straps. Metal5 straps cross
the Metal4 supply pins of each macro, and ``VDDARRAY!`` joins ``VDD``. The block
has no ring and uses no TopMetal2. Over the macros Metal5 is the only free
layer, so the straps there compete with the signals that cross the bank
cluster.

Supply enters at five taps per rail, where the chip's TopMetal2 trunks land
on the block's TopMetal1. The taps are placed as in the following table. VSS
lies one TopMetal1 strap pitch east of VDD at each tap. The micrometer values
belong to the planned outline and move with the frozen one.

===  ===================  =====================
Tap  Fraction of W, H     Planned point (um)
===  ===================  =====================
1    1/4, 1/6             712.5, 316.7
2    3/4, 1/6             2,137.5, 316.7
3    1/2, 1/2             1,425.0, 950.0
4    1/4, 5/6             712.5, 1,583.3
5    3/4, 5/6             2,137.5, 1,583.3
===  ===================  =====================

The limit is a static drop of 24 mV per rail at 1.25 times the power of the
power virus. Static drop is proportional to current, so at the virus's own
power the limit is 24 / 1.25 = 19.2 mV, which is 1.6% of 1.2 V. The planned
drop is 5 to 10 mV (estimate, from the macros' scalar power and an unrouted
grid). The first grid is uniform. The virus's IR map then shows the hot spots,
which are cleared with added straps and vias and by spreading clock buffers,
and both maps are kept.

Clock tree
==========

The clock enters at the south edge. The targets are listed in the following
table.

====================================  ==================================================
Target                                Value
====================================  ==================================================
insertion delay, slow corner          3.0 ns
skew over flip-flop and SRAM pins     0.6 ns
SRAM clock pins                       about 0.3 ns ahead of the flip-flop mean
port registers                        within 300 ps of the mean arrival
fanout                                8 at most
====================================  ==================================================

Clock-gate pins are not counted in the skew, because one gate and its
fanout-8 subtree alone put about 0.59 ns between the gate and its flip-flops.
The gates are judged by the gating checks instead. The early arrival at the SRAM clock
pins serves the read path and reduces the delay cells that the macros' input
hold would otherwise need. Skew, insertion and the SRAM lead are measured by
the project's clock-tree script on each routed run.

With 18,000 sinks at fanout 8 the tree has five buffer levels plus the clock
gates, about 1.5 ns at the slow corner, and the trunk from the south pin to
the far corners adds about 1 ns. The 3.0 ns target is therefore tight
(estimate).

The clk tree is built in tiles, because one tree from the middle of all
sinks leaves the sparse registers west of the bank cluster on leaf branches
up to 1 mm long. The core is cut into 6 x 4 tiles. Each tile has its own
tap, under which the tree builder keeps its subtree, and a chain of
buffers from a root buffer at the pin, one buffer about every 400 um. Each
clock gate is copied for every group of up to eight of its registers that
lie close together, and ungated registers are grouped the same way behind
single-strength buffers, so that gated and ungated registers see about the
same leaf delay. The chains of the tiles that arrive early get more stages
until the tile means agree. Each SRAM hangs on the tap that gives it the
0.3 ns lead. clk_reg has a single trunk, and the tck registers are grouped
behind five buffers by location.

Timing budgets
==============

SRAM read path
--------------

The read path of a 512-word macro has the following budget at the slow corner
(estimate, from the macro's Liberty model).

=====================================================  ========
Item                                                   ns
=====================================================  ========
period less setup uncertainty, 8.333 - 0.25            8.083
clock to data out with 5% late derate, 6.6 x 1.05      -6.93
clock derate on 3.0 ns insertion, 5% on each side      -0.30
capture flop setup and the wire at the pins            -0.19
slack                                                  0.66
=====================================================  ========

The 0.3 ns lead of the macro clock adds to this slack, and the 256-word macros
have about 1.4 ns more. The slack leaves no room for logic, which is why the
read data are captured at the pins.

Transmit interface
------------------

The ``tx_`` ports have 5.4 ns outside the block each way, which leaves
8.333 - 5.4 = 2.93 ns inside. Less the setup uncertainty and up to 0.3 ns
spread of port registers about the mean arrival, 2.38 ns remain for a
flip-flop, its buffer and the wire to the pin. A flip-flop beside its pin
needs about 0.9 ns, leaving about 1.5 ns each way (estimate). The heads and
gate state behind a decision come from up to 1.4 mm away, so the ``tx_``
flip-flops are placed on the east edge and add one cycle each way. These are
edges 1 and 6 of the decision pipeline.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. All ports
are timed with a ``sg13g2_buf_2`` driver and a 20 fF load, and with a minimum
external delay of 0 ns. The budgets are given in the following table.

==========  ==========  ===========  ===========  =============================================
Ports       Period      Outside      Inside       Stage at the pins
==========  ==========  ===========  ===========  =============================================
``tx_``     8.333       5.4          2.93         request and decision flip-flops on the east
                                                  edge
``enq_``    8.333       3.75         4.58         input register and ``enq_ready`` flip-flop in
                                                  the enqueue strip
``free_``   8.333       3.3          5.03         handle_return beside the pins, ``free_ready``
                                                  into its pop logic
``time_``   8.333       4.2          4.13         time_base register beside the pins (input
                                                  only)
``reg_``    20          8.0          12.0         register_front_end
``tap_``    40          20           20           tap_register
``scan_``   40          20           20           chain ends, scan mode only
==========  ==========  ===========  ===========  =============================================

All values are in ns. The setup uncertainty of 0.25 ns comes off the inside
share.

Size
====

The measured size by unit at ``HEAD_DEPTH`` 2 is given in the following table,
from the first synthesis at full size (run r01, commit 9b98c91, hierarchical,
without ties and buffers). The plan's estimate stands beside it.

=================================  =======  ======  =======
Unit                               Cells    Flops   Planned
=================================  =======  ======  =======
head_store                         22,333   8,391   16,500
checker                            21,304   1,298   5,000
gate engines and gate_control      15,624   6,358   9,000
queue_table                        9,555    2,330   4,000
register_block                     3,818    1,342   1,800
enqueue                            2,626    298     1,300
memory_bist and tap_register       2,097    236     2,500
statistics                         1,523    421     600
bank_port                          1,584    412     .
aging_sweep and time_base          1,225    143     400
free_list                          618      98      500
handle_return                      434      51      300
other (glue, read capture)         2,434    679     .
total                              85,175   22,057  41,900
=================================  =======  ======  =======

The planned size is corrected to the measured 86,987 logic cells and 24,776
flip-flops at ``HEAD_DEPTH`` 2 (run r09), against the statement's estimate of
about 32,000 cells and the plan's 41,900. The first flat netlist had 81,902
logic cells, and the pipeline stages and register copies added for timing
brought it to 86,987. ``HEAD_DEPTH`` 1 misses the head-drop latency, so 2 is
the least depth that meets it, and each further step would add about 9,500
cells.

Of the cells, 70% lie in three units. head_store holds two heads of 64 bits
for each of the 64 queues in flip-flops, because the decision pipeline reads
all eight heads of a port in one cycle. The checker is four times its
estimate, because stage 3 registers 1,192 bits of heads and gate state
through 8:1 multiplexers and stage 4 holds eight sets of 32-bit adders and
comparators. The gate engines keep each port's gate state and the walk over
its list in 6,358 flip-flops. The size is a known weakness of the design, and
it is within the sign-off bar of 1.5 times 64,000 cells.

Known hazards
=============

The hazards of the design and the rule that answers each are given in the
following table.

=============================================  ==============================================================
Hazard                                         Rule
=============================================  ==============================================================
SRAM read path, 6.6 ns of 8.333 ns             read data captured at the macro pins, used in the next cycle
                                               only by a flip-flop or a short mux
transmit interface, 2.9 ns inside the block    ``tx_`` flip-flops on the east edge, one cycle each way,
                                               counted in the latency
head-drop loop, four cycles without slack      second head prefetched, refill in four cycles with priority
                                               over enqueue writes, no stage added to the loop
SRAM input hold, 0.85 to 1.08 ns               macro clock about 0.3 ns ahead, mask pins tied high, delay
                                               cells budgeted in the pin channels, hold signed off at both
                                               corners in all modes
enqueue and decision on one queue, refill in   RAM counts net of issued refills, empty list starts a new list,
flight                                         bypass only with no refill in flight, no link written for a
                                               slot whose refill is issued
count updated twice in a row                   statistics forwards pending updates, and a read that meets a
                                               write to the same word takes the forwarded value
register write to an entry that an engine,     staged 64-bit words written in one macro cycle, so the reader
the walk or enqueue is reading                 sees the old or the new word whole
window end not yet found                       drop only with ``gate_end_found``, and a class open in every
                                               entry always fits
enqueue discards filling handle return         entry reserved at enqueue acceptance and at port start,
                                               ``enq_ready`` low when none can be reserved
Metal5 the only layer over the macros          straps over the bank cluster added only where the virus map
                                               needs them, vias and spread clock buffers tried first, channel
                                               routing checked after each change
reset of one domain alone                      the mechanisms of section `Reset of one domain`_
=============================================  ==============================================================

The outcome of each case that can be seen at the ports is given in the
interface specification (section Ordering of requests that meet).
