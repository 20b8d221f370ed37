# yoakum-qm

yoakum-qm is the frame aging and residence-time discard unit of an eight-port
TSN Ethernet switch. It links frame descriptors into 64 queues (eight ports,
eight traffic classes), follows each port's 802.1Qbv gate list, and at
transmission selection hands the head frame of the highest eligible class to
the MAC, or discards it when it cannot finish in the open window and would
outlive its stream's residence limit before the class opens again. It is one
flat block in IHP SG13G2 at 120 MHz with 13 SRAM macros.

![Routed layout](runs/figures/route_r18.png)

Routed layout of run r18 after its ECO stage (clock tree to detailed route
at commit 343d433, ECO and final stages at 39cc2a9), 3.24 x 2.16 mm, drawn
by the finish stage and reduced to eight colours with ImageMagick
(`convert -colors 8`). The descriptor and link banks stand in the west half
with their pin channels, the residence-limit and gate-list macros on the
north edge and the count macros on the south edge. Its sign-off group lines
are in `runs/r18_signoff.txt`. Earlier layouts are kept in `runs/figures`:
the routed layouts of runs r10 (`route.png`), r13b, r14 and r15 try c after
their ECO stages, and the placed layouts of runs r09 (`place.png`), r11 try
c, r12 and r13b, each named by its run.

## Targets and results

The targets of the specification are compared with the measured figures in the
following table. Each figure names its run and commit. The block is not signed
off. The best routed database is that of run r18 after its ECO stage: its
partial sign-off (every group but drc and the function groups, in main's
build folder, without --record) passes 18 groups, routing, LVS and IR among
them; clocks fails only on a pending row that nothing fails under any more
(removed), and slack, electrical and antenna stay open. The last whole
`signoff run` is that of run r10, the first routed database, which failed.

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Core clock, placed | 120 MHz at slow, 1.08 V, 125 C; -0.42 ns or better before the clock tree | -0.013 ns, TNS -0.013 ns, with the pin channels held to 30% cell density (without the cap: 0.000 ns in r12 and r13a); repair aims at 1.2 ns slew | r13b, 52da400 |
| Core clock, clock tree | 0 ns or more | -0.399 ns, TNS -4.5 ns at slow on the platform estimate, tiled tree with the chain correction (r13b: -0.333 ns) | r14, bc9ec0b |
| Core clock, routed | 0 ns or more at every corner | sign-off: -0.867 ns, TNS -14.5 ns on 128 endpoints at slow in func and mbist, after the ECO stage (one repair round, touched nets rerouted), from the decision checker to bank 2's descriptor row register; the stage's own extraction reads the same; r15 try c: -0.874 ns, TNS -26.7 ns; r10: -9.86 ns | r18 partial sign-off (343d433, ECO and final 39cc2a9) |
| Hold after the clock tree | 0 ns or more at both corners | +0.028 ns slow, +0.029 ns fast, 695 hold buffers (r13b: +0.035 ns, +0.030 ns, 700) | r14, bc9ec0b |
| Hold, routed | 0 ns or more at every corner | sign-off: met in func, scan and mbist at every corner (worst +0.012 ns); r10: -2.07 ns | r18 partial sign-off (343d433, ECO and final 39cc2a9) |
| Reset recovery | 0 ns or more | +1.378 ns placed, +1.204 ns after the tree, with a reset tree by location (r10: -0.68 ns routed) | r11 c, 627c4d2 |
| Cycles per enqueue | 4 or fewer | 4.0 | bench `+test=workload`, r10 sign-off at 1ca02f5 |
| Cycles per decision | 4 or fewer | 4.0 | bench `+test=workload`, r10 sign-off at 1ca02f5 |
| First decision | 7 cycles or fewer | 6 | bench `+test=latency`, r10 sign-off at 1ca02f5 |
| Further head drop | 4 cycles or fewer | 4 | bench `+test=latency`, r10 sign-off at 1ca02f5 |
| Size | about 32,000 cells (estimate), corrected to the measured 86,987; sign-off bar 1.5 x 64,000 | 86,987 logic cells without buffers and ties, within the bar | r09 synthesis (63d198c), r10 sign-off (1ca02f5) |
| Outline | 3235.20 x 2163.42 um die, fixed at RTL freeze | 3235.20 x 2163.42 um, 53.0% at the floorplan | r11, 627c4d2 |
| Scan | full, chains per domain | 16 chains (14 on clk, one each on clk_reg and tck), every flip-flop (24,776), shift simulation of the routed netlist passes through all 16 chains (3,871 shifts) | r18 own check (39cc2a9) |
| Memory BIST | every macro through the TAP data register | 13 macros and one run of all with the expected signatures and no fail flag, routed netlist | r18 own check (39cc2a9) |
| Four-state reset | no control output unknown after reset | no control output unknown after each reset alone and all together, routed netlist | r18 own check (39cc2a9) |
| Clock tree, clk | 3.0 ns insertion, 0.6 ns skew | on the final database with sign-off's slow corner scale: 2.479 ns latest (mean 2.336) and 0.478 ns, with the SRAM taps aimed at a 0.25 ns lead (try c: 2.512 and 0.620 ns); CLOCK TREE PASS | r18 partial sign-off (343d433, ECO and final 39cc2a9) |
| Clock tree, SRAM lead and port registers | 0.3 +/- 0.15 ns, within 300 ps | 0.158 to 0.334 ns; clk 0.116 ns, clk_reg 0.201 ns, tck 0.231 ns; sign-off's clocks group passes every item (try c: 27 clock pins over 150 ps typical) | r18 partial sign-off (343d433, ECO and final 39cc2a9) |
| Coverage | 90% lines and branches | 99.6% and 98.9% | `make function` at bef0ce0; passes in r10 sign-off (1ca02f5) |
| Mutants | 26 of 30, 14 of 20 control | 23 of 30 (miss; 2 others proved equivalent), 19 of 20 control | `make function` in the CI rehearsal on 12e78c8 (signoff 1.6d); r10 sign-off, 1ca02f5 |
| Global route | no overflow | no overflow after the first route and after each repair reroute, with Metal4 and Metal5 closed in the pin strips; setup -1.619 ns and hold -0.211 ns on the estimate at the end of the stage (r15 try c: -1.193 ns, -0.085 ns); congestion map `runs/figures/congestion_r13b.png` (r13b, same placement) | r18 (343d433); r13b (52da400, 9b080c9) |
| Detailed route | no violation | 0 after 8 iterations, 0 after the ECO stage's reroute of the touched nets and after its antenna round; sign-off's routing group clean (r14: 21 violations and 6 net shorts) | r18 partial sign-off (343d433, ECO and final 39cc2a9) |
| Antenna | no violation | 152 nets in sign-off after one antenna round in the ECO stage (1,114 nets before it); r15 try c: 140 | r18 partial sign-off (343d433, ECO and final 39cc2a9) |
| Electrical | slew, capacitance and fanout limits at every corner | all left at SRAM macro pins: at slow 3 slew (worst 0.616 ns against 0.595 ns at the residence-limit macro's A_BIST_REN) and 5 capacitance (76.1 fF against 64 fF at a descriptor macro output); at typical 3 slew and 2 capacitance, at fast 4 slew; try c: 27 slew and 37 capacitance at slow | r18 partial sign-off (343d433, ECO and final 39cc2a9) |
| Static IR drop | 1.6% (19.2 mV) at the virus power | sign-off at the virus (workload) power, 173.6 mW: 14.06 mV (1.17%) on VDD and 13.98 mV (1.16%) on VSS on the final grid; the uniform grid on the same layout: 20.83 and 20.58 mV (fails); at 1.25 times the power 17.6 mV against 24 mV; maps `runs/figures/ir_map_before_r18.png`, `ir_map_r18.png` | r18 partial sign-off (343d433, ECO and final 39cc2a9); `make ir-before` on r18 |
| DRC, LVS | clean | LVS clean on r18; DRC not run on r18's GDS; every rule deck clean on r15 try c's GDS (SRAMs as black boxes, density not checked, as the group notes) | r18 partial sign-off (343d433, ECO and final 39cc2a9); r15 try c drc (bc39c3f, ECO 4c8f02b) |

## Status

Figures of this session come from run r18 (record
`runs/r18_clock_lead_eco.rst`, sign-off lines `runs/r18_signoff.txt`). Its
clock tree, global route and detailed route stages ran at commit 343d433 and
its ECO and final stages at 39cc2a9; the commits between change only the ECO
stage, its settings section and the Makefile. Its placement is run r14's,
taken into the build folder with stamps equal to main's; a clean checkout
built beside it gave the same files bit for bit from synthesis through
global route, and was stopped in its detailed route at the end of the
session. Main is at the commit that carries this file.

Run r18 takes the SRAM clock taps at a 0.25 ns lead and is the first run of
the reworked ECO stage under make. The stage stopped twice on guides that
the global router's incremental routes had marked congested (DRT-0352); it
now writes them again unmarked before each detailed route, and legalizes
with every cell free when new cells find no site among locked ones. The
third try took 48 minutes with 12 threads: one repair round on every
missing endpoint with 10% repair margins, the touched nets rerouted to zero
violations, one antenna round.

Sign-off of r18: routing, LVS and IR clean, hold met in every mode and
corner, the clocks group and the project's clock tree script met (skew
0.478 ns against 0.6 ns). Setup misses by 0.867 ns on 128 endpoints (TNS
-14.5 ns, try c: -26.7 ns) on a path across the die from the decision
checker to the bank port. The electrical misses are down from 27 slew and
37 capacitance at slow to 3 and 5, all at SRAM macro pins. 152 nets break an
antenna rule after one round. On the uniform grid the same layout misses
the IR limit (20.8 mV); the final grid's east straps take it to 14.1 mV.
Every DRC deck is clean on try c's GDS; r18's GDS has not been checked.

Closed: the specification and interface specification, the design review
with R1 to R11, the four cases of the second review, the faults P7 to P9
(closed on run r15 try c) and P11 and P12 (run r18), the review of the bank
corridor (P2), the full-size RTL and its freeze, the fixed outline of
3235.20 x 2163.42 um taken from the settings, the self-checking bench with
its reference model, coverage in CI, the constraints for the func, scan and
mbist modes, and the flow from synthesis to GDS with scan replacement and
stitching, reset trees by location and the ECO stage. Global routing
without overflow, detailed routing to zero violations, routing, LVS and IR
clean in sign-off, hold in every mode, the clock tree targets and
sign-off's clocks group (run r18). The IR maps before and after the east
straps are drawn on r18's layout. `make congestion-map` draws the global
router's congestion (`runs/figures/congestion_r13a.png`,
`runs/figures/congestion_r13b.png`). The hand-off views (`make views`) and
their consistency check were built from run r18's final database and agree
(41 items). Every rule deck of sign-off's drc group is clean on the GDS of
run r14 and of run r15 try c. The scan shift, memory BIST and four-state
reset simulations passed on the routed netlist of r18 (16 chains and 3,871
shifts; 13 macros and all at once).

Open, each with its row in `signoff/pending`:

- Routed setup: -0.867 ns on 128 endpoints, TNS -14.5 ns (r18, sign-off),
  from the decision checker to the bank port's descriptor row registers,
  across the die through wire buffers; r15 try c -0.874 ns. The ECO stage
  runs one repair round; a second stops (EST-0005), since the detailed
  route leaves no global routes.
- Electrical: 3 slew and 5 capacitance misses at slow, 3 and 2 at typical,
  4 slew at fast, all at SRAM macro pins (r18); their cause is not read.
- Antenna: 152 nets after one antenna round (r18). A second round is not
  in the flow.
- DRC has not run on r18's GDS (clean on try c's).
- The clock balance adds 95 chain buffers to the earlier tiles, padding in
  the upper tree: a known deviation from a tree without padding.
- `runs/signoff.csv` is not recorded yet, so sign-off's record check errs.
- Mutants: 23 of 30 caught over all modules, 26 needed (again this session
  with signoff 1.6d). The seven survivors change no output of the bench's
  runs (reasons in the pending row). The bench runs memory BIST only on good
  macros, because it may not reach inside the design to plant a faulty cell,
  so the BIST's detection of a wrong read (fail flag and signature) is not
  tested by any bench run. Survivor 1 is of this kind.
- Known weakness, the size: 86,987 logic cells at `HEAD_DEPTH` 2 (run r09),
  against the statement's estimate of about 32,000 and within the sign-off
  bar. 70% of the cells are in head_store, the checker and the gate engines,
  which hold every queue's two heads and every port's gate state in
  flip-flops and compare all eight heads of a port at once. `HEAD_DEPTH` 2 is
  the least that meets the head-drop latency (specification, section Size).
  The planned size is corrected to the measured one.
- Known weakness, run time: a whole `make signoff` from a clean checkout
  takes longer than one working session (run r18 at 12 threads: synthesis
  to placement about 2 hours, clock tree 9 minutes, global route 35,
  detailed route 66, ECO stage 48, final 4; partial sign-off 38 minutes
  with 6 jobs, and drc 144 minutes with 4).
- The bench model accepts only the value before the first and the newest
  value when `LEAD` or a residence limit is written twice within 16 cycles
  of an acknowledge, and applies a limit change to all heads at once, so a
  change of register read timing can fail the bench on correct RTL. The bench
  also never holds a head in an open class whose window end is found and
  whose next opening is not, with a deadline in that gap, so a fault that
  moves the next-opening estimate late there would pass. From a random
  start with some Verilator seeds (seed 2), 11 of the 12 bench runs fail
  well after reset, which is not diagnosed.
- The placement stage names each reset tree buffer and its net alike, and
  the clock tree stage renames the nets, so a placed database cannot be
  read by sign-off's netlist checks.

## Sign-off

`signoff` is the project's sign-off command and a tool the project needs.
Only its SIGNOFF PASS signs the block off. `make signoff` rebuilds every stage
from a clean checkout to GDS, runs `signoff run` on every group, mode and
corner into `build/signoff/yoakum_qm`, and then the project's own checks
(`make own-checks`): the scan shift, memory BIST and reset simulations of the
routed netlist, the clock tree and outline measurements, the IR map, and the
hand-off views with their consistency check (`make views`).
`make failure-cases` plants a fault for each of those checks and requires it
to fail.

The whole run on r10 took 102 minutes with 12 jobs, DRC the longest. Its group lines are
in `runs/r10_signoff.txt`, and its record in `runs/r10_first_route.rst`.

A rehearsal of `.ci/run` on a clean clone of commit 12e78c8, with an empty
home folder, passed both landing checks (2 passed, 0 failed) in 22 minutes
56 seconds, sharing the machine with the hand-off views and netlist
simulations of run r18 (147b241 on an idle machine: 25 minutes 5 seconds),
with mutants open under their pending row. That is over the 20 minutes that
CI aims at, mutants taking most of it. The later commits change only
records and documents.

## Use

The project needs these tools, installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command (`signoff help`); only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis |
| OpenROAD, Yosys with read_slang, Verilator | flow stages, synthesis, simulation |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAM macros, rules |
| KLayout, Icarus Verilog, Python 3 with NumPy | GDS merge, four-state netlist simulation, IR map |

The test command is `make check`. It runs the bench, coverage and mutants
through `signoff run --only lock,design,bench,coverage,mutants`, the flow
through global placement with its own checks, `signoff run --early` on the
placed database, and the floorplan and scan target check. `.ci/run` calls it
from a clean checkout.

| Target | What it does |
|---|---|
| `make check` | the landing checks above |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts`, `global-route`, `detail-route`, `eco` | one flow stage each, rerun when its inputs' content changes |
| `make eco` | the ECO stage on the routed database: extraction, leaf clock buffer resize, repair_design, setup and hold repair and a reroute of the touched nets, then an antenna round |
| `make final` | every stage, the ECO stage included, to `build/flow/results/final.gds` |
| `make signoff` | `make final`, the whole `signoff run`, then `make own-checks`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make own-checks` | netlist simulations, clock tree, outline and IR map checks, and the hand-off views with their check |
| `make ir-before` | the closed layout with the uniform grid (`scripts/uniform_grid.tcl`) through sign-off's power and IR checks, and its IR map at the scale of `make ir-map` |
| `make congestion-map` | the global router's congestion stored in `build/flow/results/7_global_route.odb`, dumped by OpenROAD in its GUI mode (offscreen) and drawn as `build/congestion_map.png` by `scripts/congestion_map.py` |
| `make failure-cases` | each own check on its planted fault, which must fail |
| `make views` | the hand-off views (GDS, LEF, Liberty and SPEF at three corners, netlists, SDC by mode) in `build/views`, then their consistency check |
| `make doc-tables` | the pin and port budget tables of the integration notes, from `VIEWS_DB` and its views |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/mem` and `rtl/lib` hold the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | self-checking testbench and reference model |
| `doc/` | specification, interface specification, integration notes, design review |
| `flow/` | ORFS synthesis settings, Tcl stages, constraints by mode |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs written for the project |
