=====================================
r07 Clock tree and global route
=====================================

Run
===

``make final`` with 8 threads on a clean build of commit 444b19e, which holds
the second set of RTL timing fixes and the first scripts of the clock tree,
global route, detailed route and finish stages. Synthesis, floorplan, grid
and global placement took 4 minutes, the place stage 20 minutes, the clock
tree 9.5 minutes and global routing 47 minutes, after which the run stopped
on overflow. No routed database was written.

Result
======

The stages report the following figures. Setup is at the slow corner and hold
at both corners, with placement parasitics.

===========================  ==============  ===============  ==============
Figure                       place           clock tree       global route
===========================  ==============  ===============  ==============
Setup WNS / TNS (ns)         -4.84 / -1,793  -5.18 / -843     not reached
Hold WNS slow / fast (ns)    -0.70           +0.025 / -0.006  not reached
Utilization                  55%             61%              .
Hold buffers                 .               3,215            .
Overflow                     .               .                20,361
===========================  ==============  ===============  ==============

The place stage lists these endpoint groups worst::

   -4.84    8 u_datapath.u_decision_checker.must_drop
   -2.61   13 u_datapath.u_decision_checker.offset
   -2.57    2 u_datapath.u_bank_port.desc_enable
   -2.36   46 u_gate_control.g_engine[].u_engine
   -2.35    1 u_memory_bist.group_mismatch
   -2.28   73 u_datapath.u_head_store.g_queue[]

The clock tree of clk reaches the flip-flops between 3.02 and 3.73 ns at the
slow corner (mean 3.36 ns), so insertion misses 3.0 ns and the skew over
flip-flop and SRAM clock pins is 0.715 ns against 0.6 ns. The SRAM pins lead
the flip-flop mean by 0.15 to 0.34 ns. clk_reg (0.97 ns) and tck (2.29 ns)
meet their insertion, and the port registers of all three clocks lie within
300 ps of their mean.

The global router ended with this report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          472417        318393           67.40%             1 /  6 / 6092
   Metal3          859107        632818           73.66%            14 /  2 / 4818
   Metal4         1158152        537748           46.43%             2 /  8 / 5967
   Metal5         1411959        711127           50.36%            13 /  2 / 3484
   Total          3901635       2200086           56.39%            30 / 18 / 20361

Diagnosis
=========

Every overflowed gcell lies inside the bank cluster (x 210 to 1427 um, y 537
to 1626 um). The SRAMs block Metal2 to Metal4, and Metal5 above them carries
the straps, so no track crosses a bank row upright. Nets between the two pin
channels, between a channel and the south edge, and from the 975 cells that
placement put in the 30 um gap between the back-to-back rows, must all go
round the cluster through 90 um channels. At the end 578 nets still crossed a
macro, 452 of them with every pin inside the cluster's width. The overflow
fell only from 18,106 after three passes to 20,361 after fifty.

Fix
===

The pin channels were widened to 180 um and placement was blocked in the
back-to-back gap. The router also merges each SRAM's obstructions into one
rectangle a layer and drops the Metal5 tracks above it, so the SRAM masters
are read as core cells for its first pass. With these changes a trial on the
global placement of this commit routed without overflow in 34 minutes. The
fault stands in the design review as P1. Run r08 carries the fix.

The scan shift, memory BIST and reset simulations of the place and clock tree
databases of this run passed: all 16 chains returned their pattern after
exactly their length, all 13 macros gave their expected signature with FAIL 0,
and no control output was unknown after any reset.
