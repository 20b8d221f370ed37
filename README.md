# yoakum-qm

yoakum-qm is the frame aging and residence-time discard unit of an eight-port
TSN Ethernet switch. It links frame descriptors into 64 queues (eight ports,
eight traffic classes), follows each port's 802.1Qbv gate list, and at
transmission selection hands the head frame of the highest eligible class to
the MAC, or discards it when it cannot finish in the open window and would
outlive its stream's residence limit before the class opens again. It is one
flat block in IHP SG13G2 at 120 MHz with 13 SRAM macros.

![Routed layout](runs/figures/route_r15c.png)

Routed layout of run r15 try c after its ECO stage (commit bc39c3f with the
ECO stage of 4c8f02b), 3.24 x 2.16 mm, drawn by the finish stage and reduced
to eight colours with ImageMagick (`convert -colors 8`). The descriptor and
link banks stand in the west half with their pin channels, the
residence-limit and gate-list macros on the north edge and the count macros
on the south edge. Its sign-off group lines are in `runs/r15_signoff.txt`.
Earlier layouts are kept in `runs/figures`: the routed layouts of runs r10
(`route.png`), r13b and r14 after their ECO stages, and the placed layouts
of runs r09 (`place.png`), r11 try c, r12 and r13b, each named by its run.

## Targets and results

The targets of the specification are compared with the measured figures in the
following table. Each figure names its run and commit. The block is not signed
off. The best routed database is that of run r15 try c after its ECO stage:
its partial sign-off (every group but drc and the function groups, in its
build folder, without --record) passes 15 groups, routing and LVS among
them, and leaves slack, electrical, clocks and antenna open. The last whole
`signoff run` is that of run r10, the first routed database, which failed.

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Core clock, placed | 120 MHz at slow, 1.08 V, 125 C; -0.42 ns or better before the clock tree | -0.013 ns, TNS -0.013 ns, with the pin channels held to 30% cell density (without the cap: 0.000 ns in r12 and r13a); repair aims at 1.2 ns slew | r13b, 52da400 |
| Core clock, clock tree | 0 ns or more | -0.399 ns, TNS -4.5 ns at slow on the platform estimate, tiled tree with the chain correction (r13b: -0.333 ns) | r14, bc9ec0b |
| Core clock, routed | 0 ns or more at every corner | sign-off: -0.874 ns, TNS -26.7 ns on 165 endpoints at slow in func and mbist, after the ECO stage (whole-die reroute), from the decision checker to a head_store clock gate enable; the stage's own extraction reads the same -0.874 ns; r14 sign-off: -1.295 ns; r10 sign-off: -9.86 ns | r15 try c partial sign-off (bc39c3f with the ECO stage of 4c8f02b) |
| Hold after the clock tree | 0 ns or more at both corners | +0.028 ns slow, +0.029 ns fast, 695 hold buffers (r13b: +0.035 ns, +0.030 ns, 700) | r14, bc9ec0b |
| Hold, routed | 0 ns or more at every corner | sign-off: met in func, scan and mbist at every corner (worst +0.014 ns), after the ECO stage with the scan input bound (r14: -0.063 ns in scan from scan_in[5]; r10: -2.07 ns) | r15 try c partial sign-off (bc39c3f, ECO 4c8f02b) |
| Reset recovery | 0 ns or more | +1.378 ns placed, +1.204 ns after the tree, with a reset tree by location (r10: -0.68 ns routed) | r11 c, 627c4d2 |
| Cycles per enqueue | 4 or fewer | 4.0 | bench `+test=workload`, r10 sign-off at 1ca02f5 |
| Cycles per decision | 4 or fewer | 4.0 | bench `+test=workload`, r10 sign-off at 1ca02f5 |
| First decision | 7 cycles or fewer | 6 | bench `+test=latency`, r10 sign-off at 1ca02f5 |
| Further head drop | 4 cycles or fewer | 4 | bench `+test=latency`, r10 sign-off at 1ca02f5 |
| Size | about 32,000 cells (estimate), corrected to the measured 86,987; sign-off bar 1.5 x 64,000 | 86,987 logic cells without buffers and ties, within the bar | r09 synthesis (63d198c), r10 sign-off (1ca02f5) |
| Outline | 3235.20 x 2163.42 um die, fixed at RTL freeze | 3235.20 x 2163.42 um, 53.0% at the floorplan | r11, 627c4d2 |
| Scan | full, chains per domain | 16 chains (14 on clk, one each on clk_reg and tck), every flip-flop, shift simulation of the routed netlist passes | r10 own check, 1ca02f5 |
| Memory BIST | every macro through the TAP data register | 13 macros and one run of all with the expected signatures, routed netlist | r10 own check, 1ca02f5 |
| Four-state reset | no control output unknown after reset | no control output unknown, routed netlist | r10 own check, 1ca02f5 |
| Clock tree, clk | 3.0 ns insertion, 0.6 ns skew | after the ECO stage, extracted with sign-off's slow corner scale: 2.512 ns latest (mean 2.332) and 0.620 ns (miss by 20 ps, the residence-limit macro's lead against the latest flip-flop); before it 2.511 and 0.628 ns; r14 on nominal capacitance: 2.447 and 0.615 ns. The SRAM taps now aim at a 0.25 ns lead (bfa79b2), not yet routed | r15 try c (bc39c3f, ECO 4c8f02b) |
| Clock tree, SRAM lead and port registers | 0.3 +/- 0.15 ns, within 300 ps | after the ECO stage, slow corner scale: 0.260 to 0.440 ns (meets), clk 0.155 ns, clk_reg 0.202 ns, tck 0.230 ns | r15 try c (bc39c3f, ECO 4c8f02b) |
| Coverage | 90% lines and branches | 99.6% and 98.9% | `make function` at bef0ce0; passes in r10 sign-off (1ca02f5) |
| Mutants | 26 of 30, 14 of 20 control | 23 of 30 (miss), 19 of 20 | r10 sign-off, 1ca02f5 |
| Global route | no overflow | no overflow after the first route and after each of three repair reroutes, with Metal4 and Metal5 closed in the pin strips; setup -1.193 ns and hold -0.085 ns on the estimate with fitted layer figures and sign-off's corner scale; congestion map `runs/figures/congestion_r13b.png` (r13b, same placement) | r15 try c (bc39c3f), r13b (52da400, 9b080c9) |
| Detailed route | no violation | 0 after 9 iterations, and 0 after the ECO stage's reroute and antenna round; sign-off's routing group clean (r14: 21 violations and 6 net shorts at the pin strips; r13b: 57) | r15 try c (bc39c3f, ECO 4c8f02b) |
| Antenna | no violation | 140 nets in sign-off after one antenna round in the ECO stage (worst ratio 316 against 200); r14 without the round: 1,122 | r15 try c partial sign-off (bc39c3f, ECO 4c8f02b) |
| Electrical | slew, capacitance and fanout limits at every corner | 27 slew and 37 capacitance misses at slow (worst 2.664 ns at a fanout buffer input against 2.507 ns; 420.7 fF against 300 fF), 2 slew misses at bank 3's descriptor macro at typical and fast; 27 clock pins over the 150 ps typical clock slew (worst 233 ps); r14: 49 slew, 67 capacitance, 5 clock pins | r15 try c partial sign-off (bc39c3f, ECO 4c8f02b) |
| Static IR drop | 1.6% (19.2 mV) at the virus power | sign-off at the workload's power (173.7 mW): 14.1 mV (1.18%) on VDD and 14.0 mV (1.17%) on VSS, ten taps, worst at the east edge; r10: 16.27 and 15.64 mV. The virus maps before and after are not drawn on this layout | r15 try c partial sign-off (bc39c3f, ECO 4c8f02b); r10 sign-off, 1ca02f5 |
| DRC, LVS | clean | LVS clean; DRC not run on this layout (clean on r14's GDS with every rule deck, SRAMs as black boxes and density not checked, as the group notes); r14: 3 LVS shorts; r10: 83 metal spacing faults, 32 off-grid TopMetal1 pin shapes, 12 LVS shorts | r15 try c partial sign-off (bc39c3f, ECO 4c8f02b); r14 drc (0596cd6, ECO 7968120) |

## Status

Figures of this session come from run r15 try c (commit bc39c3f with the
ECO stage of 4c8f02b; record `runs/r15_layer_rc.rst`), run r16 (e216519)
and run r17 (48b3932) with the ECO tests on try c's routed database (record
`runs/r17_incremental_eco.rst`). Main is at the commit that carries this
file.

Run r15 try c went through its ECO stage, final stage and a partial
sign-off (every group but drc and the function groups, in its build folder,
without --record). Routing and LVS are clean, hold meets in every mode and
corner, and 15 groups pass. Setup misses by 0.874 ns on 165 endpoints, 140
nets break an antenna rule, 27 slew and 37 capacitance limits are missed at
slow, and 27 clock pins exceed the typical clock slew. The stage's own
extraction reads sign-off's setup to the picosecond.

Run r16 placed with wire figures fitted to extraction and was judged at
global route: setup -2.486 ns with 3 overflows, against try c's -1.193 ns
and none, so the placement inputs went back to r14's (commit 9829cdd). Its
global route stage had stopped on the legalization of the macro pin
diodes, which are now placed alone (48b3932).

The ECO stage had removed every wire and routed the die again, which moved
the wires its repair was timed on, and its resizer had timed changed nets
on wire load models. It now reroutes only the touched nets (extraction had
rewritten the wires in a form the router misread), times changed nets on
their global routes, repairs in one round, and resizes leaf clock buffers
on long wires. On try c's routed database, without the antenna round,
the reworked stage took 43 minutes (detailed route 25 minutes against 92)
and ended at setup -0.474 ns (TNS -39.0 ns), hold met, no router violation
and 1,062 antenna nets, by its own extraction, which read sign-off's figure
on try c; it has not been signed off.

The SRAM clock taps now aim at a 0.25 ns lead, so that the earliest SRAM
no longer sets the skew (0.620 ns after try c's ECO stage). That and the
ECO stage's changes take a new run from the clock tree stage, which has
not started.

Closed: the specification and interface specification, the design review
with R1 to R11, the four cases of the second review, the faults P7 to P9
(closed on run r15 try c), the review of the bank corridor (P2), the full-size RTL and its freeze, the fixed outline of
3235.20 x 2163.42 um taken from the settings, the self-checking bench with
its reference model, coverage in CI, the constraints for the func, scan and
mbist modes, and the flow from synthesis to GDS with scan replacement and
stitching, reset trees by location and the ECO stage. Global routing
without overflow, detailed routing to zero violations, routing and LVS
clean in sign-off, hold in every mode (run r15 try c). `make
congestion-map` draws the global router's congestion
(`runs/figures/congestion_r13a.png`, `runs/figures/congestion_r13b.png`).
The hand-off views (`make views`) and their consistency check were built
from run r14's final database and agree (41 items). Every rule deck of
sign-off's drc group is clean on run r14's GDS. The scan shift, memory BIST
and four-state reset simulations passed on the routed netlist of r10.

Open, each with its row in `signoff/pending`:

- Routed setup: -0.874 ns on 165 endpoints (try c, sign-off), from the
  decision checker to head_store clock gate enables and bank descriptor
  rows. The reworked ECO stage reads -0.474 ns (TNS -39.0 ns) on the same
  database by its own extraction (record r17), not signed off. A second
  repair round stops (EST-0005), since the detailed route leaves no global
  routes.
- Electrical: 27 slew and 37 capacitance misses at slow, 2 slew misses at
  bank 3's descriptor macro at typical and fast (try c).
- Clocks: 27 clock pins over the 150 ps typical slew limit (try c; leaf
  buffers moved away by legalization, resized by the ECO stage from now),
  and the clk skew of 0.620 ns against 0.6 ns by the project's clock tree
  script; insertion, SRAM lead and port registers meet. The balance adds
  95 chain buffers to the earlier tiles, padding in the upper tree and a
  known deviation.
- Antenna: 140 nets after one antenna round (try c). The reworked ECO
  stage's antenna round has not run in a test.
- DRC has not run on try c's GDS.
- The virus IR map after the fixes and the IR map of the uniform grid
  (`make ir-before`) have not run on the final layout. Sign-off's IR check
  passes on try c's layout at the workload's power (14.1 mV).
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
  takes longer than one working session (placement about 2 hours, global
  route 50 minutes, detailed route 75 to 90 minutes, the ECO stage, and
  sign-off with drc over 3 hours).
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

A rehearsal of `.ci/run` on a clean clone of commit 147b241, with an empty
home folder, passed both landing checks in 25 minutes 5 seconds on an
otherwise idle machine (b2e87f2, shared with an ECO test: 27 minutes 43
seconds; d5ecfd8: 19 minutes 43 seconds), with mutants open under their
pending row. That is over the 20 minutes that CI aims at, mutants taking
most of it.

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
| `make signoff` | `make final`, the whole `signoff run`, then `make own-checks` |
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
