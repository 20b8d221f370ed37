=====================================
yoakum_qm integration notes
=====================================

.. sectnum::

Block
=====

yoakum_qm is delivered as one hard block with its 13 SRAM macros placed
inside. Its neighbours are the ingress policer on the west, the MACs'
transmit selection on the east, the buffer manager and the time-sync unit on
the north, and the register master and the chip's TAP on the south. The port
list and protocols are in the interface specification. The outline, pin
counts per edge, supply taps and timing budgets are in the block
specification.

Pins
====

Signal pins
-----------

Each interface has its pins on one edge, kept together, as in the following
table. The LEF view gives the exact positions, which follow the floorplan of
the block specification (section Pins per edge).

=========  ===========================================================================
Edge       Pins
=========  ===========================================================================
west       ``enq_``, split between the heights of the two bank channels
east       ``tx_``, centered on the edge
north      ``free_`` and ``time_``, between the limit macro and the gate-list macros
south      ``reg_``, ``tap_``, ``scan_``, ``clk``, ``clk_reg``, ``tck``, ``rst_n``,
           ``rst_reg_n``, ``trst_n`` and ``test_mode``, in the east half
=========  ===========================================================================

The transmit interface leaves the chip 5.4 ns of each ``clk`` cycle, because
the MACs' selection logic is across the die. The chip's wiring to the
``tx_`` pins must be planned for that budget first.

Supply pins
-----------

The block has ten supply pins, one ``VDD`` and one ``VSS`` shape on TopMetal1
at each of the five tap points of the block specification (section Power grid
and IR drop). The chip's TopMetal2 supply trunks must land on these shapes.
The block has no ring, and the supply enters nowhere else.

Layers
------

The block routes signals on Metal2 to Metal5 and its grid on Metal1, Metal5
and TopMetal1. The SRAM macros block Metal1 to Metal4, and Metal5 over them
carries the block's straps and its signals across the bank cluster. The chip
may cross the block on TopMetal2 only, where its supply trunks also run.

Clocks and resets
=================

Clocks
------

``clk``, ``clk_reg`` and ``tck`` enter on the south edge and are asynchronous
to each other. The block's tree is built to the insertion delay of the block
specification (section Clock tree), and the Liberty view carries the measured
value for balancing the chip's tree. Each clock must run while its reset is
released, because the release is synchronized to that clock.

Reset sequencing
----------------

Each domain can be reset alone, with the effects given in the interface
specification (section Clocks and resets). The resets may be released in any
order. The following table gives what the chip must provide for each.

=============  ===============================================  ==============================================
Reset          Assert                                           After the release
=============  ===============================================  ==============================================
``rst_n``      at power-on and with the switch reset, together  software reloads gate lists and limits and sets
               with the buffer manager, since handles of        ``CONTROL.ENABLE`` (section `Bring-up`_)
               queued frames are not returned
``rst_reg_n``  with the register master                         the first access is served normally
``trst_n``     with the TAP reset, or with the chip's           RUN and MASK read 0, and a BIST run in
               power-on reset where the TAP has none            progress continues
=============  ===============================================  ==============================================

A core reset stops a BIST run. ``test_mode`` must be tied low outside scan
test.

Transmit selection and LEAD
===========================

The reset value of ``LEAD`` assumes that the MAC starts the preamble of a sent
frame at most 96 ns after ``tx_valid`` at the block's pin. ``LEAD`` has to
cover the time from the sample of ``now`` to the first preamble bit, which is
derived in the following table.

===================================================================  ========
Step                                                                 ns
===================================================================  ========
sample of ``now`` to the edge that drives the decision, 3 cycles     25.0
allowance to ``tx_valid`` at the pin, the external delay of ``tx_``  5.4
MAC start delay, ``tx_valid`` at the pin to the first preamble bit   96.0
total                                                                126.4
reset value of ``LEAD``                                              128
margin                                                               1.6
===================================================================  ========

The block drives its pin within 2.93 ns of the edge, so the 5.4 ns allowance
is an upper bound. A MAC with a longer start delay needs ``LEAD`` raised by
the difference before ``CONTROL.ENABLE`` is set. A ``LEAD`` that is too small
lets frames overrun the end of their window.

Register port
=============

Bring-up
--------

After a core reset or a BIST run, ``STATUS.CONTENTS_LOST`` reads 1 and
``CONTROL.ENABLE`` reads 0. Software then brings the block up in the
following order.

1. Write ``LIMIT[s]`` of each stream in use, low word first.
2. Write ``GATE_ENTRY[p][e]`` of each port, low word first, and
   ``GATE_LENGTH[p]``.
3. Write ``QUEUE_LIMIT[q]`` and ``LEAD`` where the defaults do not fit.
4. Write ``GATE_BASE_TIME[p]`` so that each list starts within the window that
   the interface specification requires after the enabling write.
5. Clear ``STATUS.CONTENTS_LOST`` by writing 1, then set ``CONTROL.ENABLE``.

A register master must allow an access to wait through a core reset or a
whole BIST run, because the block acknowledges it only afterwards.

Memory BIST through the TAP
---------------------------

The chip's TAP selects the block's data register with its own instruction and
drives ``tap_select``, ``tap_capture``, ``tap_shift`` and ``tap_update`` from
its controller states. A DR scan always ends in Update-DR, so each scan writes
RUN and MASK. A tester runs BIST on a set of macros ``m`` as in the following
table.

====  ===========================  ================================================================
Step  Shifted in                   Action
====  ===========================  ================================================================
1     RUN 0, MASK ``m``            check that CORE_READY shifted out is 1, else wait for the core
                                   reset to end and repeat
2     RUN 1, MASK ``m``            the change of RUN from 0 to 1 starts the run
3     none                         wait at least the run time of the selected macros
4     RUN 1, MASK ``m``            poll until DONE is 1 and BUSY is 0, and repeat from step 1 if
                                   RUN shifted out is 0, which means that the start was refused
5     RUN 1, MASK ``m``            compare FAIL with 0 and SIGNATURE with the expected value for
                                   ``m``
6     (register port)              bring the block up again (section `Bring-up`_)
====  ===========================  ================================================================

Polls keep RUN at 1 with the same mask, to avoid starting a second run. The
wait of step 3 matters because a capture within a few ``tck`` cycles of the
start can still show DONE of the previous run. A run over all 13 macros takes
about 0.66 ms (block specification, section Memory BIST). The expected
signature follows from the definition in the interface specification
(section Test data register). A run destroys the queues, so BIST is for
manufacturing and power-on test only.

Scan test
=========

Scan test drives ``test_mode`` and ``scan_enable`` high and runs all three
clocks at 25 MHz. ``test_mode`` bypasses the reset synchronizers, so the reset
pins must be held high during shift and capture unless resets are under test.
The chain assignment to clocks is given in the block specification (section
Scan), and the chain lengths are in the netlist view.

Timing sign-off
===============

The block is signed off in the modes func, scan and mbist, whose case
analysis is given in the block specification (section Modes). Chip timing must
use the same three modes. The Liberty views leave out the paths inside the
block, so a flat check reads the block's netlist and SPEF instead. The port
budgets, drivers and loads that the block was timed with are those of the
block specification (section Port budgets). The chip must not exceed them.

Hand-off views
==============

The Makefile builds the views in the following table from the routed block.

===========  ==================================================================
View         Contents
===========  ==================================================================
GDS          layout of the block
LEF          outline, signal pins, the ten supply pins and the obstructions
Liberty      timing model, one for each corner
netlist      final Verilog netlist with the scan chains
SPEF         parasitics for each corner, for flat timing
SDC          constraints of the func, scan and mbist modes
===========  ==================================================================

Power and IR drop
=================

The block's static IR limit is measured from its TopMetal1 supply pins to its
cells, at the power of the power virus. The chip's drop along its TopMetal2
trunks to those pins adds to the block's drop, so the chip's budget for its
own grid is its total limit less the block's share. The virus IR maps of the
block, before and after the fixes, are handed off with the views.
