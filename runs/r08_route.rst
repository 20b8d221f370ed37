======================================
r08 Wider pin channels to global route
======================================

Run
===

``make final`` with 8 threads on a clean build of commit cc3adbc, which holds
the third set of RTL timing fixes (checker, queue table, head store, free
list, gate engines, bank port, aging sweep, enqueue, register block, BIST and
statistics) and the 180 um bank pin channels of design review P1. The place
stage still ran ``repair_timing`` with 4 passes over the worst 20% of the
endpoints. The run stopped after global routing. A second run from the same
clock tree database, r08b, allowed 15 overflow passes and went on.

Synthesis gave 86,358 logic cells without buffers and ties, 24,284
flip-flops and 576 clock gates. The floorplan derived a die of 3223.68 x
2155.86 um.

Result
======

The stages report the following figures, setup at the slow corner and hold at
both corners, with placement or global route parasitics.

==========================  ==============  ================  ==================
Figure                      place           clock tree        global route
==========================  ==============  ================  ==================
Setup WNS / TNS (ns)        -2.93 / -977    -1.25 / -103      -0.96 (r08b)
Hold WNS slow / fast (ns)   -0.69           +0.030 / +0.030   see below
Utilization                 55%             61%               .
Hold buffers                .               3,748             .
Overflow, 50 passes         .               .                 1,997 (46 min)
Overflow, 15 passes         .               .                 1,564 (8 min)
==========================  ==============  ================  ==================

The worst endpoint groups after the place stage are these::

   -2.93   29 u_datapath.u_bank_port.g_bank[] (desc_row)
   -2.41    5 u_datapath.u_decision_checker.g_class[]
   -2.37  116 u_datapath.u_queue_table.g_count[]
   -2.04   20 u_datapath.u_head_store.g_queue[]
   -1.96    1 u_register_block.u_control_registers.depth_word[]
   -0.19    7 u_datapath.u_queue_table.g_queue[] (reset recovery)

The worst path starts at the checker's ``decision_take`` flip-flop and takes
3.1 ns in a chain of ``sg13g2_buf_1`` fanout buffers with slews up to 1.3 ns,
before eight logic levels reach the bank row register. It was a repair limit,
not logic depth, so the place stage now repairs every violating endpoint with
12 passes (run r09).

The project's clock tree script reads the clock tree database as follows::

   clk insertion, latest flip-flop     <= 3.00 ns    4.019 ns (mean 3.455)   FAIL
   clk skew, flip-flops and SRAMs      <= 0.60 ns    0.888 ns                FAIL
   clk_reg insertion, latest flip-flop <= 3.00 ns    1.129 ns (mean 1.089)   PASS
   tck insertion, latest flip-flop     <= 3.00 ns    1.837 ns (mean 1.778)   PASS
   SRAM clock lead on flip-flop mean   0.30 +/- 0.15 0.155 to 0.324 ns       PASS
   clk port registers (245) from mean  <= 0.30 ns    0.203 ns                PASS

Global routing with the wider channels reached 1,564 overflow after 15
passes, at most 6 tracks short in a gcell, against 20,361 in r07. Fifty
passes did worse (1,997), so the global route stage now stops after 15 and
leaves the rest to the detailed router. Once the scan pins are freed after
global routing, hold repair finds 2,281 scan shift endpoints short by up to
0.96 ns at the ``SCD`` pins, which follows from the 0.89 ns skew of the tree.

Open
====

Detailed routing, GDS and the whole sign-off run were not reached. In r08b the
hold repair of the global route stage, with the scan pins freed, had not
passed its first iteration after 55 minutes, and the run was stopped there.
The clock tree misses its insertion and skew targets, and its 0.89 ns skew is
the cause of the scan shift hold misses, so the tree comes before any further
routing attempt.

A trial on r08's floorplan blocked placement also at the ends of the bank
cluster, from bank row 0 down to a 40 um band above the counter macros and
from bank row 3 up to a 40 um band below the limit macro, so that only the
cells that serve the macro pins sit near them. After repair, scan buffering
and the macro diodes, 50 global route passes then left 18 overflow in 18
minutes, against 10,261 after three passes for r08's own placement by the
same steps. Global placement utilization rose to 60.5% of the placeable area.
The trial did not go through the clock tree or hold repair, so the change is
not yet in the flow.

The func constraints hold ``scan_enable`` constant, so it stays unbuffered
until the global route stage frees it. The clock tree stage's electrical
report therefore shows slews of up to 591 ns at the flip-flops' scan enable
pins.
