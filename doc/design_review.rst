=====================================
yoakum_qm design review
=====================================

.. sectnum::

Review
======

The architecture plan of yoakum_qm was reviewed against the statement of work
before design work started, by reading only. The review worked concrete cases
through the plan in three areas: ordinary operation, limits and mode changes,
and budgets. It found eleven faults, R1 to R11. A second review of the fixed
plan found four more cases, S1 to S4, each of which also held for the plan.
Faults found later by the project's own runs are numbered from P1.
The block specification and the interface specification contain the fixes.

Findings
========

The findings are listed in the following table. Bench runs are named by their
plusarg, and run records by their number in the runs folder. A row marked
planned has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 15 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A queue holds A and B in head_store and C in a bank (``HEAD_DEPTH``
       2). A is sent, the refill of C starts, and D is enqueued to the same
       queue. Linking D behind C writes C's link while the refill reads it and
       C returns to the free list, so D is lost or its slot is given out
       twice.
     - high
     - RAM counts are kept net of issued refills, so the refill of the last
       RAM frame empties the list. An enqueue into an empty list starts a new
       list and writes no link, and no link of a slot whose refill is issued
       is written.
     - ``+test=refill_race``, slot conservation at the end of each run
     - passes (bench, commit 9ae98e3)
   * - R2
     - Window end and reopening are taken from the current and next entry
       only. A class open in three entries in a row drops a 1,500-byte frame
       that would fit, and a class closed for 2 us and then 500 us keeps a
       frame 400 us past its limit. A one-entry list never closes.
     - high
     - Each gate engine keeps, per class, the end of the current open run
       and the start of the next, from a look-ahead walk of up to one list
       cycle. A time not yet found is replaced by a lower bound. The minimum
       entry interval is stated.
     - ``+test=gate_lists``
     - passes (bench, commit 9ae98e3)
   * - R3
     - A single requesting port is sent a frame at edge 6 and the MAC lowers
       its request, but edge 8 is the first to sample it low. The next slot at
       edge 6 still sees the request and sends a second frame. A none has the
       same fault.
     - high
     - After a send or a none the checker ignores the port's request until it
       has been sampled low. The request protocol and its minimum low time
       are specified.
     - ``+test=latency``, with a bench assertion that no decision comes without a
       request
     - passes (bench, commit 9ae98e3)
   * - R4
     - A port's link is down, or a class is opened by no entry. A stream of
       64-byte frames to that queue takes all 2,048 slots in 1.4 ms, and
       ``enq_ready`` then stays low for all queues.
     - high
     - A per-queue limit register. An enqueue above it is discarded, its
       handle returned and the frame counted as dropped.
     - ``+test=unserved_queue``
     - passes (bench, commit 9ae98e3)
   * - R5
     - The fit test uses ``now`` from edge 3, but the first bit leaves no
       earlier than edge 7 plus the MAC's start delay. A 64-byte frame that
       fits at 672 ns before the window end ends 33 ns into a closed entry.
     - medium
     - A frame fits if ``now + LEAD + frame_time`` is not after the window
       end. The reset value of ``LEAD`` covers the pipeline and the MAC's
       start delay, as derived in the integration notes.
     - ``+test=lead_boundary``
     - passes (bench, commit 9ae98e3)
   * - R6
     - In the power virus, with all decisions drops and ``free_ready`` low
       for 20 cycles, the four-entry return buffer fills from edge 5 to
       edge 17 and the drop at edge 21 loses its handle.
     - medium
     - The checker starts a port only when the return buffer can take a
       drop, so back-pressure on ``free_`` slows decisions.
     - ``+test=free_stall``
     - passes (bench, commit 9ae98e3)
   * - R7
     - Times compare modulo 2^32. Two entries of 1.5 s put the window end
       3.0e9 ns ahead, which reads as negative, so a class sends nothing for
       0.85 s of every entry. A frame held 3 s behind a dead port looks fresh
       and is sent.
     - medium
     - Limits, intervals and list cycles stay below 2^30 ns. An aging sweep
       sets the expired bit of each queued frame past its deadline well
       within 2^30 ns, and an expired frame always outlives its limit.
     - ``+test=time_step``
     - passes (bench, commit 9ae98e3)
   * - R8
     - (a) The TAP leaves RUN at 1, and a later core reset alone restarts
       BIST, which wipes gate lists and limits and leaks queued handles
       unseen. (b) Held crossing data reset by their own domain while the
       other side samples them. A register-port reset just after the core saw
       a request makes the core write zeros to address 0.
     - medium
     - BIST starts on a 0-to-1 change of the synchronized RUN, whose previous
       value resets to 1. A sticky status bit reports lost contents. Held
       crossing registers carry no reset, and each side ignores a handshake
       level that it did not start.
     - ``+test=resets``, ``+test=bist``
     - passes (bench, commit 9ae98e3)
   * - R9
     - SRAM data and mask pins need 1.03 to 1.08 ns of hold at the slow
       corner. With macros and flip-flops clocked together this needs about
       1,200 delay cells in the pin channels, which neither the size nor the
       channels allowed for.
     - medium
     - The macro clock pins lead the flip-flop mean by about 0.3 ns.
       Functional writes are whole words with the mask pins tied high. The
       remaining delay cells are budgeted in the channels.
     - hold at slow and fast in all modes after the clock tree (sign-off
       timing), macro lead from the project's skew script
     - open: fast-corner hold on A_DIN is -0.29 ns before the clock tree (run r03)
   * - R10
     - Clock-gate pins counted as skew sinks. One gate and its fanout-8
       subtree put 0.59 ns between the gate pin and its flip-flops, so a
       0.6 ns skew cannot be met.
     - medium
     - Skew is measured over flip-flop and SRAM clock pins. Clock gates are
       judged by the gating checks.
     - the project's skew and insertion script on each routed run
     - planned: needs the clock tree
   * - R11
     - One more head entry per queue costs 4,736 flip-flops and their muxes,
       about 9,500 cells and 0.39 mm2, not 6,500 cells. Standard cells reach
       1.3 mm2 or more, which puts a 4.85 mm2 core above 53%.
     - medium
     - The size table is rebuilt from flip-flop counts and says what it
       counts. The outline is derived at RTL freeze from the measured area.
     - first synthesis, cell count by unit and area recorded in the run table
     - done (run r01); the size misses the estimate
   * - S1
     - A window end not yet found is replaced by the walk's position. Entry 0
       opens class 3 for 5 us and entry 1 keeps it open for 100 us. A
       1,500-byte head with a deadline 2 us away does not fit the bound, the
       bound on the next opening is past the deadline, and the head is
       dropped although it would finish in the 105 us run. For a class that
       never closes the error is permanent.
     - high
     - A head is dropped only when the window end of its class has been
       found. A class open in every entry has no window end and always fits.
     - ``+test=gate_lists``
     - passes (bench, commit 9ae98e3)
   * - S2
     - Enqueue discards (R4) also enter the four-entry return buffer, which
       the checker's room test does not count. With ``free_ready`` low,
       discards and drops together overflow the buffer and lose handles.
     - high
     - An entry is reserved at enqueue acceptance and when a port starts,
       and released when no discard follows. ``enq_ready`` is low while none
       can be reserved.
     - ``+test=free_stall``
     - passes (bench, commit 9ae98e3)
   * - S3
     - An asynchronous core reset during a register write to a gate list or a
       limit can corrupt the macro word, and nothing reports it.
     - medium
     - ``STATUS.CONTENTS_LOST`` is set by any core reset and
       ``CONTROL.ENABLE`` resets to 0, so enqueue and the gates stay stopped
       until the lists are reloaded.
     - ``+test=resets``
     - passes (bench, commit 9ae98e3)
   * - S4
     - If the core-side copy of RUN resets to 0, a core reset with RUN at 1
       restarts BIST. If it resets to 1, a start written while the core is in
       reset is absorbed without a run and without notice.
     - medium
     - The RUN synchronizer and its previous value reset to 1. Update-DR
       takes RUN only while a synchronized CORE_READY shows the core out of
       reset, so a refused start is visible.
     - ``+test=bist``
     - passes (bench, commit 9ae98e3)
   * - P1
     - No routing track crosses an SRAM upright, since the macros block
       Metal2 to Metal4 and Metal5 carries the straps over them. With 90 um
       pin channels every net between the two channels, or between a channel
       and the south edge, must go round the 1,217 um cluster. Global routing
       of run r07 ended with 20,361 overflow, all of it inside the cluster.
     - high
     - The pin channels are 180 um wide, and placement is blocked in the gap
       between the back-to-back rows, where no cell reaches a channel.
     - global route of the full design with the wider channels
     - superseded by P2 (1,564 overflow after 15 passes in run r08, 349
       in run r10)
   * - P2
     - Run r10 global routing ended at 349 overflow, vertical over bank rows
       1 and 2, where the nets between the two pin channels found no track,
       and counted Metal2 and Metal4 capacity over the SRAMs that the
       abstracts leave to no usable track. Detailed routing then left 2,165
       violations, 1,999 of them shorts inside macro boxes.
     - high
     - A 120 um corridor between the descriptor and link banks, kept free of
       cells, sized from the count of nets that must cross each row
       (specification, section Bank cluster), and global routing without
       Metal2 and Metal4 over each SRAM short of its pin edge, and with half
       of Metal5 there.
     - global route and detailed route of run r11
     - open until run r11 is routed
   * - P3
     - The tree builder puts the clock gates in a tree of their own, pads the
       ungated registers with up to 14 delay buffers to match, and roots the
       tree on an unbuffered 1.28 mm wire from the clk port, so clk
       insertion read 4.370 ns and skew 0.952 ns after the tree (run r10).
       A designed tree with one trunk to the middle of the sinks still read
       3.595 ns and 1.328 ns (run r11), because the builder's lower branch
       points stayed east of the bank cluster and the sparse registers west
       of it hung on leaf branches of 0.75 to 1 mm.
     - high
     - Clock gates copied by location, ungated registers behind leaf
       buffers of about a gate's delay, clk cut into 6 x 4 tiles, each with
       its own tap and a buffer chain from the root at the pin, the chains
       balanced on each tile's measured arrival, tck grouped by location,
       one tree without insertion delay, and double spacing on trunk and
       branch nets. The balance gives the earlier tiles more chain stages
       (about 170 buffers, no delay cell), which is padding in the upper
       tree and stays a known deviation. Two balanced trees without added
       stages read 0.91 ns and 1.25 ns of skew and were not kept.
     - clock tree stage of run r12 (placement parasitics), then its routed
       database
     - met on placement parasitics: 2.884 ns and 0.593 ns, every target of
       the clock tree script (run r12; r13b: 2.843 ns and 0.570 ns). Routed
       and extracted (run r13a): insertion 2.811 ns and the port registers
       meet, skew 0.933 ns and the SRAM lead miss, because the placement
       estimate overstates the delay of long chain segments (about the
       square of the segment length), so the farthest tile, and the
       residence-limit macro on it, arrived 0.45 ns early. With that error
       taken off in the balance and the tap choice (run r14): insertion
       2.447 ns, skew 0.615 ns, SRAM lead 0.253 to 0.461 ns, port
       registers within 0.127 ns, routed and extracted; skew and the lead
       miss by 15 and 11 ps; open
   * - P4
     - Repair buffered the core reset's 5,611 loads as a chain 14 deep, and
       recovery missed by 0.68 ns (run r10). The ``enq_ready`` flop stood far
       from its west pin, and the port missed its budget by 1.61 ns.
     - medium
     - A reset tree by recursive bisection of the loads, at most eight to a
       buffer, and the ``enq_ready`` flop fixed at its pin before placement.
     - placement and clock tree stages of run r11
     - recovery met by 1.204 ns after the tree (run r11); the port not yet
       measured on a routed database
   * - P5
     - Electrical repair kept to the Liberty's 2.5 ns slew, which leaves
       single-strength gates on nets of 0.06 to 0.15 pF at 1.4 to 1.9 ns of
       slew. Four such nets took 4.2 ns of the worst placed path's 9.4 ns,
       and setup missed by 1.263 ns at placement (runs r11 and r12).
     - high
     - Electrical repair in the placement, clock tree, global route and ECO
       stages aims at 1.2 ns on every net. Sign-off still judges the
       Liberty limits.
     - placement stage of run r12, on the same global placement
     - placed setup 0.000 ns and -0.369 ns after the clock tree (run r12),
       for 1.2% more area and 27 more minutes of repair
   * - P6
     - Global routing overflows, and detailed routing leaves its shorts, at
       the pin edges of the bank macros in the two channels between facing
       bank rows (runs r12 and r13a: 60 and 69 overflow at the first route,
       722 and 919 violations). The global router already counts the
       macros' upright Metal4 supply pins in the pin strip (run r13 trial),
       so the cause is demand: the placer fills each channel to the core's
       density, and at global placement its global routing cells averaged
       80% and 88%, the row at the pins 90%.
     - high
     - A partial placement blockage holds each channel between facing bank
       rows to 30% cell density during global placement and is removed
       before legalization. At global placement it took the channels' mean
       use to 66% and 70%, the pin row to 76%, and the total wire length
       down by 3.3%.
     - global route and detailed route of run r13b
     - global route without overflow after the stage's repairs and
       reroutes, setup -0.421 ns on global-route parasitics, and detailed
       routing converged to 57 violations in ten iterations (run r13b;
       r13a: 919), 52 of them in the pin strips of two descriptor macros
       (P7)
   * - P7
     - Detailed routing puts Metal4 wires into the 15 um pin strip of the
       descriptor macros, where the abstract's upright supply pins and
       obstructions leave Metal4 about 9% free, and they short to the
       supply pins (33 of run r13b's 57 violations).
     - medium
     - A Metal4 obstruction over each macro's pin strip, read by global
       and detailed routing. The signal pins are Metal2 squares at the
       edge. The router then ran wires east-west on Metal5 inside the strip
       and dropped onto Metal4 there (run r14), so Metal5 is closed in the
       strip as well (commit 0dfbc24).
     - detailed route of run r14; run r15 try c for the Metal5 closure
     - 21 violations (run r14, and 21 after its ECO reroute), 16 and 20
       of them where a wire drops from Metal5 onto Metal4 inside a strip;
       with Metal5 closed, global routing kept zero overflow and the
       detailed route converged to zero violations in nine iterations
       (run r15 try c); after try c's ECO stage its sign-off found the
       routing and LVS groups clean (closed for that run)
   * - P8
     - Setup read about 0.85 ns worse on the extracted routed database
       than on global-route parasitics (runs r13b and r14), and sign-off
       read -1.295 ns where the ECO stage read -0.675 ns on the same wires
       (run r14). The platform's layer figures give Metal5 half its
       extracted capacitance, and long nets, 37% of whose length is on
       Metal5, read up to 1.38 times their estimated capacitance; and the
       flow timed nominal capacitance where sign-off scales the slow
       corner by 1.12 and the fast by 0.88.
     - high
     - Layer figures fitted to the extraction of run r14
       (``scripts/fit_layer_rc.py``) for the estimates of the global and
       detailed route stages, a setup margin of 0.3 ns for the global
       route stage's repair, a second electrical repair there, and each
       corner's capacitance scale in the estimates and in the extracted
       timing of the ECO and finish stages.
     - run r15 (record r15)
     - on r14's netlist the estimate's gap to extraction over the 300
       worst endpoints fell from 1.06 to 0.38 ns (median); with the corner
       scale, r14's extraction reproduces sign-off's setup (-1.295 ns).
       Run r15 try c read -1.193 ns at global route and -0.816 ns on its
       extracted routed database (r14: -0.392 and -1.236 ns nominal).
       After its ECO stage the stage's closing report and sign-off both
       read -0.874 ns, so the flow's extracted timing is sign-off's
       (closed); the repair's own reading is P10
   * - P9
     - Hold from the scan inputs was never repaired: the func
       constraints, on which every repair runs, give scan_in no input
       delay, and sign-off found -0.063 ns in scan from scan_in[5] (run
       r14).
     - medium
     - The ECO stage gives the scan inputs the scan mode's hold bound
       (commit 3c52f63).
     - ECO stage of run r15 try c
     - -0.14 ns from scan_in[5] visible on r14's clock tree database once
       bound; sign-off of try c after its ECO stage meets hold in scan at
       every corner (closed)
   * - P10
     - The ECO stage's repair read -0.356 ns and its routed result -0.874
       ns (run r15 try c). The resizer timed the nets it changed on wire
       load models, since only a SPEF was read (EST-0027), and the stage
       then removed every signal wire and routed the die again, which
       moved the wires that the repair had been timed on. An incremental
       reroute had failed on run r13a, because extraction rewrites every
       wire in an order that the router reads back as diagonal segments.
     - high
     - Wires are copied aside around each extraction, only the nets that
       the repair touched are rerouted, changed nets are timed on their
       new global routes over the extraction, and the repair runs in two
       round on a fresh extraction (commits 3435324, ae2d041, b2e87f2,
       18f2f91; a second round stops, EST-0005).
     - ECO test on r15 try c's routed database (record r17); run r18
       (record r18)
     - without the antenna round: setup -0.474 ns by the stage's own
       extraction against -0.874 ns, the repair's reading 0.14 ns from
       the routed one (was 0.52 ns), detailed route 25 min against 92.
       Run r18 under make: the stage read -1.308 ns before its repair,
       -1.018 ns at the repair's end and -0.867 ns routed, which sign-off
       confirms (TNS -14.5 ns, 128 endpoints); the repair's reading is
       now on the safe side. Stage time 48 min with 12 threads. Setup
       stays open (row slack)
   * - P11
     - 27 clock pins exceed the 150 ps typical slew limit in sign-off of
       run r15 try c (worst 233 ps). Leaf buffers of ungated registers are
       single-strength, and legalization moved some of them up to 200 um
       from their registers.
     - medium
     - Each ECO round resizes leaf buffers whose registers see more than
       0.22 ns at slow (about 150 ps at typical) to sg13g2_buf_4 (commit
       b2e87f2, 1f14d1b); 15 were resized in the ECO test of record r17.
     - run r18 (record r18)
     - 8 leaf buffers resized in r18's ECO stage; sign-off's clocks group
       passes every item (27 pins over in try c), and the project's clock
       tree script meets every target (skew 0.478 ns with the SRAM taps
       at 0.25 ns, commit bfa79b2) (closed)
   * - P12
     - The reworked ECO stage stopped three times on its first runs: on
       the legalization of new cells among locked ones (DPL-0036, four
       wire buffers, ECO test on try c with the repair margins), and twice
       on guides that the global router's incremental routes had marked
       congested, which the detailed router refuses (DRT-0352, run r18:
       after the touched nets' global routes, and after the antenna
       round's diodes).
     - high
     - Legalization falls back to every cell free (commit 1f7ab96);
       marked guides are written again unmarked before each detailed
       route of the stage (commits 0b696d4, 39cc2a9).
     - ECO test on try c; run r18's third ECO try (record r18)
     - the third try ran through: touched nets rerouted to 0 violations,
       33,190 marked guides rewritten before the antenna round's route,
       which ended at 0 violations; the legalization fallback moved cells
       by 16.6 um at most in the test (closed for these two stops)
   * - P13
     - Every electrical miss of run r18's sign-off lies at an SRAM macro
       pin, and the ECO stage's repair_design left each one as it was.
       Causes read from the database: tie cells up to 270 um from the
       macro inputs they hold (764 of 1,489 ties over 20 um, placed from
       the floorplan stage, before the macros), antenna diodes of the
       global-route stage left on macro outputs after repair moved their
       gates to new nets, a single-strength inverter 205 um from a macro
       input, and a wire buffer 235 um from the macro output it loads.
     - medium
     - The ECO stage's repair_macro_pins moves far ties beside their pins
       and far output diodes beside their nearest gate, sizes up gates
       that drive a macro input over 0.40 ns at slow, and puts a buffer
       beside the pin of a hold delay cell's or flop's macro input and of
       a macro output over 57.6 fF.
     - ECO test on r18's routed database (record r20)
     - the test made its edits (386 ties and 65 diodes moved, 101 gates
       sized, 46 input and 17 output buffers); on its extraction no macro
       pin misses its slew limit and 2 macro outputs of 5 miss capacitance
       (0.07 against 0.064 pF), which were under the target on the
       repair's global-route reading. Run r21 (4f78a03, output target
       48 fF), in sign-off: every macro input within its slew limit at
       every corner, one macro output over its limit
       (g_count[1].u_count.u_macro/B_DOUT[28], 71.8 fF at slow, 64.8 fF at
       typical, against 64 fF; record r21). Run r22 (6a3e59e), partial
       sign-off: another output over, g_bank[1].u_desc.u_macro/A_DOUT[13],
       66.0 fF at slow against 64 fF (record r22). Open for that output
   * - P14
     - Setup repair in the ECO stage stopped after 2 passes at -1.018 ns
       on its global-route reading (run r18), on paths whose drivers are
       far too weak for their wires (an sg13g2_buf_2 on 219 fF, an
       sg13g2_o21ai_1 at 1.02 ns of slew).
     - high
     - 100 passes, without buffer removal, whose merged global routes
       stopped the repair at 100 passes (GRT-0703).
     - ECO test on r18's routed database (record r20)
     - the repair's own reading went from -1.018 to -0.330 ns (13
       endpoints) with 192 gates sized and 62 buffers, hold repair then
       added 126 buffers; routed and extracted: setup -0.426 ns, TNS
       -7.5 ns (r18: -0.867, -14.5), hold -0.004 ns at fast (record r20).
       Run r21 (4f78a03, setup margin 0.10 ns, hold margin 0.05 ns), in
       sign-off: setup -0.392 ns, TNS -5.30 ns, 68 endpoints; hold met,
       worst +0.002 ns at fast (record r21). Open: the repair leaves
       single-strength gates on long wires of the worst paths. Then the
       ECO stage sizes up each gate on a path below the setup margin whose
       slow output slew exceeds 0.30 ns, or buffers it where the library
       has no larger size (weak_drivers.tcl, 94303b8), with a fast hold
       margin of 0.08 ns. Run r22 (6a3e59e, with port buffers), partial
       sign-off: 96 gates sized and 47 buffered; setup -0.395 ns, TNS
       -4.78 ns, 66 endpoints; hold +0.032 ns at fast; r21's worst path no
       longer among the 25 worst. Open: the worst path is now a macro read
       (P16)
   * - P15
     - Sign-off's electrical item port_buffers failed in runs r18, r19
       and r21 (126, 126 and 108 ports meet logic with no buffer), and
       the electrical pending row named only the macro pins. The flow
       never buffers its ports: floorplan removes synthesis buffers and
       no stage calls buffer_ports.
     - medium
     - The place stage runs buffer_ports on inputs and outputs, puts a
       buffer at the pin of each port that it leaves out (scan and test
       ports) and stops if a port still meets logic.
     - place stage test on r19's globally placed database (record r21)
     - 279 ports met logic on r19's globally placed database, 0 after the
       change, with placed setup unchanged (-0.013 ns) and 2,231 um2 more
       cell area. Run r22 (6a3e59e), partial sign-off: item port_buffers
       passes, 0 ports (record r22). Closed for the item; r22 has no whole
       sign-off yet
   * - P16
     - The worst setup path of run r22 (-0.395 ns) leaves bank 2's
       descriptor macro at A_DOUT[13], whose clock-to-output at slow takes
       6.77 ns of the 8.33 ns period, and reaches its read capture
       register through seven buffers (1.39 ns, 331 fF on the last
       wire): the placer puts read capture registers where their other
       nets pull, and no stage holds them at their macros. Of the 672
       macro output pins, 2 have negative slack and 16 less than 0.3 ns
       (11 on gate list 0's macro), on a reading of r22's final database.
     - high
     - Global placement fixes each register that a macro output drives
       in the nearest free row at that pin, and releases it to the
       legalizer after placement (89858e3), so that the wire after the
       macro is short and the long wire follows the register.
     - place stage trial on the previous netlist (record r23); run r23
     - placed setup +0.001 ns against -0.013 ns without the change
       (trial, record r23). Open until run r23 is routed and signed off
   * - P17
     - Run r22's ECO stage stopped in its hold repair (0.08 ns margin,
       474 endpoints) with GRT-0232, routing congestion too high, raised
       by the repair's own incremental global route, which the stage had
       started without -allow_congestion.
     - medium
     - The incremental route allows congestion from its start as at its
       end, leaving the overflow to the detailed router (6a3e59e).
     - run r22's second ECO try (record r22)
     - the stage ran through: hold repair added 53 buffers, the router
       ended each of its four routes at 0 violations (closed)
   * - P18
     - Run r23's global route stage ended with 241 overflow, all within
       300 um of the core's bottom edge at x 1,800 to 2,600 um, setup
       -5.892 ns and 722 slew misses on global-route parasitics. The
       clock tree's gate copies, its hold buffers and the stage's repairs
       had filled that band of the queue table from 55 to 65% of cell
       area at global placement to 68 to 90%, and the incremental routes
       after each repair sent repaired nets round detours of up to 13
       times their span.
     - high
     - Global placement holds the band to about 45% of cell area with a
       partial blockage, removed with the pin channels' blockages
       (a2ddabc, a3c711c).
     - run r24 from global placement, judged at global route (record r24)
     - run r24: no overflow after the first route or any of the three
       incremental routes (r23: 4, 116, 241), and the stage ended at
       setup -1.054 ns (r23: -5.892 ns). Open until the layout is routed
       and signed off
   * - P19
     - Run r24's ECO stage stopped in its first antenna round on
       ODB-0373: ``repair_antennas`` put a diode on ``tck_tap``, the
       output net of a tck trunk buffer that the clock tree stage holds
       (dont_touch), and the database refuses a new pin on a held net.
     - medium
     - The ECO stage lifts the hold on held nets for the diode insertion
       alone and sets it again after it.
     - one antenna round on run r24's detailed route database, with the
       old and the new call (record r24)
     - the old call stopped on the same ODB-0373; the new one inserted
       2,678 diodes, 16 on ``tck_tap``, and held all 251 nets again.
       Open until the ECO stage of the layout runs through
   * - P20
     - The gate engines' window copies (369cdc7) grew the synthesized
       netlist from 167,859 to 219,529 cells and the floorplan
       utilization from 0.532 to 0.557: each of the 4,096 window register
       bits had its own multiplexer for the copied time.
     - medium
     - The copies drive each engine's shared load path in the advance
       cycle, and the refresh that a sweep leaves for that cycle is
       dropped, since the advance's own refresh follows (92fce3b).
     - synthesis, floorplan and global placement of run r25, the bench
       and ``make gate-bound``
     - 183,626 cells, floorplan utilization 0.546, 71.1% of the free area
       at global placement (target density 0.72; r24: 67.2%, 0.68); the
       bench and the gate-bound figures as before the change. The landing
       check now allows up to 55% (207488e). The place stage of that
       netlist then began its setup repair at -6.441 ns, worst at a window
       register: the copy's 32-bit sum was a ripple chain in the advance
       cycle. At c5916c3 it comes from a prefix adder and is registered
       before the advance (57,368 um2 an engine, floorplan utilization
       0.546). That netlist's place stage (run r25) ended at -2.593 ns,
       see P21. Open until run r27 is routed and signed off
   * - P21
     - The place stage of run r25 ended at setup -2.593 ns, TNS -67.1 ns,
       every endpoint below -0.3 ns a gate engine's ``cycle_time`` or
       ``copy_time``: ``pass_closing`` reached the 65 operand selects of
       the list-cycle adder through 3.2 ns of buffers, and the adder,
       mapped to about 30 gate levels, filled the rest of the cycle.
     - high
     - ``cycle_time`` holds the complement of the pass's start time until
       the pass ends, so it feeds the adder with no select, and the other
       operand and the carry are registered (0be16cd; 6cb1618 registered
       both operands, 65 flip-flops an engine, and its floorplan
       utilization came out at 0.552, over the 55% of the Outline
       section). The list cycle reaches ``cycle_time`` one cycle later,
       ``copy_time`` two cycles after its operands, and the copies wait
       four cycles after the pass. Advances come at least four cycles
       apart, so a copy still takes the consumed transition's time.
     - the bench (17 of 17), ``make gate-bound`` with one closed run per
       class (0 late classes in 40 lists), the floorplan (utilization
       0.549) and the place stages of runs r26 and r27
     - The place stage ended at setup -0.612 ns, TNS -6.742 ns, in both
       runs, against the specification's -0.42 ns before the clock tree.
       The misses are inside the adders, about 30 gate levels from an
       operand register. Open: an adder in two registered halves needs a
       new layout
   * - P22
     - Run r27's clock tree stage legalized its 8,600 new cells with the
       place stage's padding of one site each side. The placed cells moved
       11.5 um on average, the wire length grew by 14%, setup fell from
       -0.362 ns at the end of repair to -1.073 ns, and the first global
       route overflowed where cells filled 80% of the head store and gate
       engine regions. Its extra passes did not end in 89 minutes.
     - high
     - Every legalization from the clock tree stage on has no padding, so
       the new cells take the gaps that the place stage's padding left
       (946cd44).
     - the clock tree stage and a first route without extra passes on run
       r27's place stage database, outside make and then under make
     - mean move 0.7 um with no wire added, setup -0.248 ns and hold
       +0.030 ns at fast after the tree, first-route overflow 14,319
       against 132,252 on 18.0 m of wire against 22.2 m (record r27).
       Open until the layout is routed and signed off
   * - P23
     - The sign-off of a clean checkout of 67480be found 143 open nets,
       each with an antenna diode alone in a piece of its net, and 12
       clock pins over the slew limit (279.66 ps at typical). A
       repair_antennas that stops in its legalization (DPL-0036) neither
       routes its diodes' nets nor makes the cells it set FIRM PLACED
       again, and the ECO stage's fallback did neither. The antenna
       rounds' reroutes lengthen leaf clock nets after the ECO round's
       leaf check.
     - high
     - After a stopped repair the kept diodes are legalized inside an
       incremental global route that reroutes their nets (e2b01ab), and
       each cell that was PLACED before the repair is PLACED again
       (ca88ab8). The leaf clock buffers are checked again after the
       antenna rounds (c9a59da).
     - ``make antenna-stop`` on the kit's gcd block with a stand-in
       repair that stops; the ECO stage of run r28 on the current RTL
     - antenna-stop: 10 of 10 kept diodes reached and no cell left fixed;
       the steps of 67480be and c9a59da fail it. Run r28's fallback ran
       in four antenna rounds, and its late leaf check found
       clk_leaf_buffer_110 at 0.471 ns at slow (7.2 fF on the round's
       extraction, 56.2 fF after the rounds); the stage stopped on the
       cells left FIRM before ca88ab8 (record r28). Open until a layout
       with the repairs is signed off

Review of the bank corridor
===========================

The change of P2 was reviewed before its run against the statement of work
and the changed sections of the specification (Outline and Bank cluster), by
reading and by recomputing the figures from the macro abstracts and the flow
settings. No database was measured in the review. Its findings and what
became of them are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 47

   * - ID
     - Finding
     - Severity
     - Disposition
   * - F1
     - The corridor is sized on the nets that lie wholly inside the
       cluster's width, a lower bound. Nets with a pin beyond the cluster
       may still take the corridor, and up to 527 nets cross row 1 against
       318 tracks after the reserve.
     - high
     - Open. The gate is zero overflow in the global route of run r11, with
       the detailed router's violations inside macro boxes counted.
   * - F2
     - The descriptor banks are 28.4 um lower than the link banks, and the
       pairwise gap blockages left the corridor open between rows 1 and 2
       and strips of 18 um behind rows 0 and 3 open to cells.
     - high
     - Fixed before the run. Each bank row is blocked over its whole box
       across the cluster, and on to the next row where the two stand back
       to back. A floorplan check for cells in the corridor is not written.
   * - F3
     - The east mouth of channel 1 needs 88% of its tracks after the
       reserve, which leaves no room for supply straps added there.
     - medium
     - Open. Added straps must keep out of the channel mouths, and wider
       pin channels (up to 244 um from the outer channels) are the next
       step if the mouths overflow.
   * - F4
     - The 50% Metal5 reduction over the macros is not derived, and nets
       that pass over the cluster without a pin in a channel are counted
       nowhere.
     - medium
     - Open. The reduction was taken from global route trials on run r10,
       where the detailed router's Metal5 shorts lay inside macro boxes.
   * - F5
     - The enqueue strip's vertical demand is not measured.
     - medium
     - Open.
   * - F6
     - Clock and hold buffers added after placement are outside the count.
     - medium
     - Open. The counts are to be repeated on the clock tree database.
   * - F7
     - Utilization after placement is 54.7%, against 53%.
     - medium
     - The 53% is measured at the floorplan, before repair, as the outline
       was sized. The CI check measures it there.
   * - F8
     - The outline text gave a sizing figure that does not give the die, and
       a core height of 2,139 um without saying that it is the row span.
     - low
     - Fixed in the specification.
   * - F9
     - The pins per edge table gave stale spans.
     - low
     - Fixed in the specification, with the spans of the floorplan stage.
   * - F10
     - Most of the 8 um pin strip is obstructed on Metal2, so global
       routing still counts some capacity there that the router cannot use.
     - low
     - Open. Violations in the strip are to be counted on run r11.
   * - F11
     - Wire delay through the corridor and round the cluster is not
       measured.
     - low
     - Open. Timing on global route parasitics of run r11.
   * - F12
     - Figures that rest on abstracts and placement are not marked as
       estimates.
     - low
     - The counts of the section Bank cluster are from global placement,
       which the section states.

Figures without a fault
=======================

The review recomputed the following figures of the plan and found no fault:
the SRAM read path (about 0.66 ns of slack at the slow corner with 5% derate),
the transmit interface (about 1.5 ns of slack each way), the latency and
throughput counts, the floorplan heights, the pins per edge and the IR
estimate (5 to 10 mV against 19.2 mV). The first two and the last are
estimates. A clock insertion of 3.0 ns over a trunk of about 2.9 mm was judged
tight but not shown to fail. It is settled by the first clock tree run.
