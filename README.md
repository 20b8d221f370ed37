# yoakum-qm

yoakum-qm is the frame aging and residence-time discard unit of an eight-port
TSN Ethernet switch. It links frame descriptors into 64 queues (eight ports,
eight traffic classes), follows each port's 802.1Qbv gate list, and at
transmission selection hands the head frame of the highest eligible class to
the MAC, or discards it when it cannot finish in the open window and would
outlive its stream's residence limit before the class opens again. It is one
flat block in IHP SG13G2 at 120 MHz with 13 SRAM macros.

![Routed layout](runs/figures/route.png)

Routed layout of run r10 (commit bef0ce0 with the routing settings of
1ca02f5), 3.24 x 2.16 mm, drawn by the finish stage and reduced to eight
colours with ImageMagick (`convert -colors 8`). The descriptor and link banks
stand in the west half with 180 um pin channels, the residence-limit and
gate-list macros on the north edge and the count macros on the south edge.
The dark regions above and below the bank cluster are kept free of cells.
The routed layout of run r14 after its ECO stage (commit 0596cd6 with the
ECO stage of 7968120) is in `runs/figures/route_r14.png`, and its sign-off
group lines in `runs/r14_signoff.txt`. The routed layout of run r13b after its ECO stage (commit 47937f6) is in
`runs/figures/route_r13b.png`. The placed layout of run r09 is in `runs/figures/place.png`, and that of
run r11 try c (commit 627c4d2), with the blocked corridor between the
descriptor and link banks, in `runs/figures/place_r11.png`, and that of run
r12 (commit f6f8637) in `runs/figures/place_r12.png`, and that of run r13b
(commit 52da400), with the pin channels held to 30% cell density, in
`runs/figures/place_r13b.png`, each drawn by the placement stage and reduced
the same way.

## Targets and results

The targets of the specification are compared with the measured figures in the
following table. Each figure names its run and commit. The block is not signed
off. Run r10 is the first routed database and GDS of the full design, and the
whole `signoff run` on it failed, with every failing check listed in
`signoff/pending`. It passed 19 groups, among them equivalence, RTL
matching, power, IR drop, grid, placement and the constraint checks.

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Core clock, placed | 120 MHz at slow, 1.08 V, 125 C; -0.42 ns or better before the clock tree | -0.013 ns, TNS -0.013 ns, with the pin channels held to 30% cell density (without the cap: 0.000 ns in r12 and r13a); repair aims at 1.2 ns slew | r13b, 52da400 |
| Core clock, clock tree | 0 ns or more | -0.399 ns, TNS -4.5 ns at slow on the platform estimate, tiled tree with the chain correction (r13b: -0.333 ns) | r14, bc9ec0b |
| Core clock, routed | 0 ns or more at every corner | sign-off: -1.295 ns, TNS -573 ns on 2,216 endpoints at slow in func and mbist, after the ECO stage (which read -0.675 ns on nominal capacitance, where sign-off scales the slow corner by 1.12); r13b sign-off: -1.837 ns; r10 sign-off: -9.86 ns; r15 try c before its ECO stage, extracted with sign-off's corner scale: -0.816 ns, TNS -104.9 ns | r14 partial sign-off (0596cd6 with the ECO stage of 7968120), r15 try c (bc39c3f) |
| Hold after the clock tree | 0 ns or more at both corners | +0.028 ns slow, +0.029 ns fast, 695 hold buffers (r13b: +0.035 ns, +0.030 ns, 700) | r14, bc9ec0b |
| Hold, routed | 0 ns or more at every corner | sign-off: -0.002 ns at slow in func and mbist (one endpoint), and -0.063 ns slow, -0.040 ns typical, -0.047 ns fast in scan from scan_in[5], which no repair constrained (r13b: -0.027 ns fast, -0.176 ns scan; r10: -2.07 ns) | r14 partial sign-off (0596cd6 with the ECO stage of 7968120) |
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
| Clock tree, clk | 3.0 ns insertion, 0.6 ns skew | routed and extracted with sign-off's slow corner scale: 2.511 ns latest (mean 2.326) and 0.628 ns (miss by 28 ps); r14 on nominal capacitance: 2.447 ns and 0.615 ns; r13a without the chain correction: 2.811 ns and 0.933 ns | r15 try c detailed route (bc39c3f), r14 (bc9ec0b) |
| Clock tree, SRAM lead and port registers | 0.3 +/- 0.15 ns, within 300 ps | routed, slow corner scale: 0.265 to 0.444 ns (meets; r14 nominal: up to 0.461 ns), clk 0.144 ns, clk_reg 0.200 ns, tck 0.232 ns | r15 try c detailed route (bc39c3f) |
| Coverage | 90% lines and branches | 99.6% and 98.9% | `make function` at bef0ce0; passes in r10 sign-off (1ca02f5) |
| Mutants | 26 of 30, 14 of 20 control | 23 of 30 (miss), 19 of 20 | r10 sign-off, 1ca02f5 |
| Global route | no overflow | no overflow after the first route and after each of three repair reroutes, with Metal4 and Metal5 closed in the pin strips; setup -1.193 ns and hold -0.085 ns on the estimate with fitted layer figures and sign-off's corner scale; congestion map `runs/figures/congestion_r13b.png` (r13b, same placement) | r15 try c (bc39c3f), r13b (52da400, 9b080c9) |
| Detailed route | no violation | 0 after 9 iterations, with Metal4 and Metal5 closed in the SRAM pin strips; r14 with Metal4 alone: 21, and 21 after its ECO reroute (sign-off: 20 Metal4 and 1 Metal5 shorts, 6 net shorts, at the pin strips); r13b: 57; r13a with global route overflow: 919 | r15 try c (bc39c3f); r14 (bc9ec0b, ECO 7968120) |
| Antenna | no violation | 1,122 nets in sign-off, repair off (r13b: 1,074; r10: 1,247); one round of repair on the routed wires (2,332 diodes, then the router) left 127, in a session test on the ECO database | r14 partial sign-off, 0596cd6 with the ECO stage of 7968120 |
| Static IR drop | 1.6% (19.2 mV) at the virus power | 16.27 mV on VDD and 15.64 mV on VSS at the power of the workload run, ten taps | r10 sign-off, 1ca02f5 |
| DRC, LVS | clean | LVS 3 shorts (VDD and VSS with signals at the descriptor pin strips of banks 0 and 2, one signal short at bank 2's link macro), DRC clean (every rule deck; SRAMs as black boxes, density not checked, as the group notes) (r13b: one LVS short, DRC stopped; r10: 83 metal spacing faults, 32 off-grid TopMetal1 pin shapes, 12 LVS shorts) | r14 partial sign-off (0596cd6, ECO 7968120); r10 sign-off, 1ca02f5 |

## Status

Session figures (run r14 at commit 0596cd6 with the ECO stage of 7968120;
run r15 at c4e6b03 to bc39c3f): run r14 reached its final database and GDS
and a partial sign-off (every layout, logic and timing group, in its build
folder, without --record; record `runs/r14_clock_chains.rst`). 15 groups
pass; slack, electrical, antenna, clocks, lvs and routing stay open, and
every rule deck of drc finished without a violation on its GDS (2 hours
46 minutes with 4 jobs). The group failed only on its pending row, now
removed; by its notes the kit's SRAMs are black boxes not checked inside
and density was not checked. So the TopMetal1 pin shapes are on the grid
and the metal spacing faults of r10 are gone.

The flow's timing disagreed with sign-off's for two reasons, both found on
r14 and fixed (record `runs/r15_layer_rc.rst`, design review P8): the
platform's layer figures give Metal5 half its extracted capacitance, and
the flow timed nominal capacitance where sign-off scales the slow corner by
1.12 and the fast by 0.88. The flow now estimates with layer and wire
figures fitted to extraction (`scripts/fit_layer_rc.py`) and scales every
corner as sign-off does; with that scaling, r14's extraction reads exactly
sign-off's setup (-1.295 ns). Metal5 is now closed in the SRAM pin strips,
the ECO stage runs an antenna round on its rerouted wires (one round took
r14's antenna nets from 1,122 to 127 in a test), and it bounds hold from the
scan inputs. Run r15 (try c) took these through global routing without
overflow (setup -1.193 ns on the scaled estimate) and through the first
detailed route that converged to zero violations (nine iterations); its
routed database, extracted with sign-off's corner scale, reads setup
-0.816 ns and hold -0.245 ns at slow, before any ECO repair (r14 on the
same placement: -1.236 ns on nominal capacitance). None of them has reached
the ECO stage or sign-off in one run yet.

The last whole `signoff run` is that of run r10 (commit 1ca02f5), the first
routed database. Run r13 (record `runs/r13_pin_channels.rst`) rebuilt the
flow from synthesis on a new machine. Run r13a (commit 217e494) took the
placement of r12 through the clock tree, global and detailed routing and
the ECO stage; run r13b (commit 52da400 and after) held the two pin
channels between facing bank rows to 30% cell density during global
placement, and its global route stage ends without overflow. Neither run reached
GDS or sign-off. The figures in this file name their run and commit.

Closed: the specification and interface specification, the design review
with R1 to R11, the four cases of the second review, the fault P1 and the
review of the bank corridor (P2), the full-size RTL and its freeze, the
fixed outline of 3235.20 x 2163.42 um taken from the settings, the
self-checking bench with its reference model, coverage in CI, the
constraints for the func, scan and mbist modes, and the flow from synthesis
to GDS with scan replacement and stitching, reset trees by location and the
ECO stage in the chain, whose repairs run on a routed database (its
rerouting is open). Placed setup meets
with the slew target (P5), and the tiled clock tree meets every clock tree
target on placement parasitics (P3). `make congestion-map` draws the global
router's congestion (`runs/figures/congestion_r13a.png`, and
`runs/figures/congestion_r13b.png` for the channel cap). The hand-off views (`make views`) and their consistency check were built
from run r14's final database and agree (41 items), with the SPEF views
extracted as sign-off does. Every rule deck of sign-off's drc group is clean on run r14's GDS, and run r15
try c's detailed route converged to zero violations (its ECO stage and
sign-off have not run). The
scan shift, memory BIST and four-state reset simulations passed on the
routed netlist of r10.

Open, each with its row in `signoff/pending`:

- Routing: run r15 try c's detailed route converged to zero violations
  with Metal4 and Metal5 closed in the SRAM pin strips, but no run with it
  has passed the ECO stage's reroute and sign-off. Sign-off of r14 (Metal4
  closed only) reads 21 router shorts, 6 net shorts and 3 LVS shorts at the
  pin strips.
- The clock tree of clk: on r15 try c's routed database with sign-off's
  slow corner scale, skew 0.628 ns misses 0.6 ns by 28 ps; insertion, SRAM
  lead and port registers meet. The balance adds 95 chain buffers to the
  earlier tiles, padding in the upper tree and a known deviation. Five
  clock pins exceed the 150 ps typical slew in r14's sign-off (188.7 ps).
- Routed timing and electrical limits. Sign-off of r14 after its ECO stage
  reads setup -1.295 ns on 2,216 endpoints, hold -0.002 ns in func and
  -0.063 ns in scan from scan_in[5], 49 slew and 67 capacitance misses at
  slow. The flow now estimates with figures fitted to extraction and scales
  its corners as sign-off does, and the ECO stage bounds hold from the scan
  inputs; r15 try c reads -0.816 ns before its ECO stage, which has not run.
  Reset recovery meets.
- Antenna: 1,122 nets in r14's sign-off. One round of repair on the routed
  wires left 127 in a session test; the ECO stage now runs such a round,
  not yet measured in a stage run.
- The virus IR map after the fixes and the IR map of the uniform grid
  (`make ir-before`) have not run on the final layout. Sign-off's IR check
  passes on r13b's layout at the workload's power.
- `runs/signoff.csv` is not recorded yet, so sign-off's record check errs.
- Mutants: 23 of 30 caught over all modules, 26 needed (r10 sign-off, and
  again at 6822eee). The seven survivors change no output of the bench's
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

A rehearsal of `.ci/run` on a clean clone of commit cf32aa0, with an empty
home folder, passed both landing checks in 25 minutes 44 seconds on a
machine shared with a detailed route, a placement and a sign-off run
(commit d5ecfd8 on an idle machine: 19 minutes 43 seconds), with mutants
open under their pending row.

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
| `make eco` | the ECO stage on the routed database: extraction, repair_design, setup and hold repair, then every signal wire removed and the die routed again from the guides |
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
