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
The placed layout of run r09 is in `runs/figures/place.png`, and that of
run r11 try c (commit 627c4d2), with the blocked corridor between the
descriptor and link banks, in `runs/figures/place_r11.png`, and that of run
r12 (commit f6f8637) in `runs/figures/place_r12.png`, each drawn by the
placement stage and reduced the same way.

## Targets and results

The targets of the specification are compared with the measured figures in the
following table. Each figure names its run and commit. The block is not signed
off. Run r10 is the first routed database and GDS of the full design, and the
whole `signoff run` on it failed, with every failing check listed in
`signoff/pending`. It passed 19 groups, among them equivalence, RTL
matching, power, IR drop, grid, placement and the constraint checks.

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Core clock, placed | 120 MHz at slow, 1.08 V, 125 C; -0.42 ns or better before the clock tree | 0.000 ns, TNS 0.0 ns, with repair aiming at 1.2 ns slew (same global placement without it: -1.263 ns) | r12, f6f8637 |
| Core clock, clock tree | 0 ns or more | -0.369 ns, TNS -2.2 ns at slow, tiled tree (r11 tree on the same placement without the slew target: -1.672 ns) | r12, 2b0eab7 |
| Core clock, routed | 0 ns or more at every corner | -1.157 ns, TNS -315 ns at slow, extracted, before the ECO stage (r10 sign-off: -9.86 ns) | r12, f3e8ca2 |
| Hold after the clock tree | 0 ns or more at both corners | +0.036 ns slow, +0.030 ns fast, 829 hold buffers | r12, 2b0eab7 |
| Hold, routed | 0 ns or more at every corner | -0.300 ns slow, -0.102 ns fast, extracted, before the ECO stage (r10 sign-off: -2.07 ns) | r12, f3e8ca2 |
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
| Clock tree, clk | 3.0 ns insertion, 0.6 ns skew | routed and extracted: 2.814 ns latest (mean 2.616) and 0.917 ns (miss, from the residence-limit macro's early clock); placement parasitics: 2.884 ns and 0.593 ns | r12 detailed route (f3e8ca2) and clock tree (2b0eab7) |
| Clock tree, SRAM lead and port registers | 0.3 +/- 0.15 ns, within 300 ps | routed: 0.221 to 0.719 ns (miss), clk 0.214 ns, clk_reg 0.217 ns, tck 0.268 ns; placement parasitics: 0.300 to 0.408 ns, 0.113 ns | r12 detailed route and clock tree |
| Coverage | 90% lines and branches | 99.6% and 98.9% | `make function` at bef0ce0; passes in r10 sign-off (1ca02f5) |
| Mutants | 26 of 30, 14 of 20 control | 23 of 30 (miss), 19 of 20 | r10 sign-off, 1ca02f5 |
| Global route | no overflow | 60 after the first route, 102 after the repair reroutes, all one track short at the pin strips of bank rows 2 and 3; setup -0.976 ns, hold -0.214 ns on global-route parasitics (r11: 11, 42) | r12, f3e8ca2 |
| Detailed route | no violation | 722 (662 shorts) after 10 iterations, at the descriptor macros' pin edges (r10: 2,165) | r12, f3e8ca2 |
| Antenna | no violation | 1,199 nets by check_antennas, repair off (r10 sign-off: 1,247) | r12, f3e8ca2 |
| Static IR drop | 1.6% (19.2 mV) at the virus power | 16.27 mV on VDD and 15.64 mV on VSS at the power of the workload run, ten taps | r10 sign-off, 1ca02f5 |
| DRC, LVS | clean | DRC 83 metal spacing faults and 32 off-grid TopMetal1 pin shapes; LVS 12 shorts | r10 sign-off, 1ca02f5 |

## Status

The last whole `signoff run` is that of run r10 (commit 1ca02f5), the first
routed database. Run r12 (record `runs/r12_slew_and_tiles.rst`, commits
f6f8637 to f3e8ca2) took the corridor arrangement of r11 through placement
with a 1.2 ns slew target for electrical repair, a tiled clock tree and
global routing into detailed routing. It was not taken through the ECO stage,
to GDS or through sign-off. The figures in this file name their run and
commit.

Closed: the specification and interface specification, the design review
with R1 to R11, the four cases of the second review, the fault P1 and the
review of the bank corridor (P2), the full-size RTL and its freeze, the
fixed outline of 3235.20 x 2163.42 um taken from the settings, the
self-checking bench with its reference model, coverage in CI, the
constraints for the func, scan and mbist modes, and the flow from synthesis
to GDS with scan replacement and stitching, reset trees by location and the
ECO stage in the chain. Placed setup meets with the slew target (P5), and
the tiled clock tree meets every clock tree target on placement parasitics
(P3). The hand-off views (`make views`) and their consistency check are
written and were built on run r11's placed and clock tree databases. The
scan shift, memory BIST and four-state reset simulations passed on the
routed netlist of r10.

Open, each with its row in `signoff/pending`:

- Routing over and between the bank macros. The first global route of r12
  ends at 60 overflow and its repair reroutes at 102, every cell one track
  short, in the pin strips of bank rows 2 and 3 that face the channel
  between them (r10: 349, r11: 11 and 42). Detailed routing, started
  with that overflow, left 722 violations after ten iterations (r10:
  2,165), 662 of them shorts, nearly all at the descriptor macros' pin edges
  facing the channels: 419 between signals on Metal5 and 232 from signals
  to supply pins on Metal4. Global routing keeps the whole Metal4 and Metal5
  capacity in each 15 um pin strip, which the macros' upright Metal4 supply
  pins and the macro grid's Metal5 straps partly take.
- The clock tree of clk. On placement parasitics the tiled tree meets every
  target (insertion 2.884 ns, skew 0.593 ns, SRAM lead 0.300 to 0.408 ns,
  port registers 0.113 ns). On the routed and extracted database it keeps
  insertion (2.814 ns) and the port registers (0.214 ns), but the
  residence-limit macro's clock leads the flip-flop mean by about 0.7 ns, so
  skew (0.917 ns) and the SRAM lead miss. Its balance adds about 170 chain buffers to the
  earlier tiles, which is padding in the upper tree and a known deviation.
  The global router could not keep double spacing on clock nets across the
  bank cluster: it took the rule off one net at a time and restarted its
  30-pass loop each time, so the 103 clock nets that span the cluster keep
  the default rule. Clock nets are not routed ahead of the signals.
- Routed timing and electrical limits: setup -9.86 ns and hold -2.07 ns at
  the slow corner in r10. On r12's routed and extracted database setup reads
  -1.157 ns and hold -0.300 ns at the slow corner, before the ECO stage.
  Started on a copy, the ECO stage's repairs took setup to -0.548 ns and met
  hold within minutes; its rerouting had not ended when it was stopped. Reset
  recovery meets.
- Antenna, DRC and LVS, measured last in r10: 1,247 antenna nets with repair
  off, 83 metal spacing faults over the bank macros, 12 LVS shorts that
  follow from the router's shorts. check_antennas finds 1,199 nets on r12's
  routed wires. Antenna repair stays off until global routing has no
  overflow. The 32 TopMetal1 pin shapes off the 5 nm grid are now drawn on
  it.
- The virus IR drop on the grid with the east straps is not measured, since
  sign-off's IR check needs a routed and extracted final database.
  `make ir-before` is written for the map of the uniform grid on the same
  layout and has not run on a routed database. r10's uniform grid gave
  16.27 mV on VDD and 15.64 mV on VSS against 19.2 mV.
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

A rehearsal of `.ci/run` on a clean clone of commit d5ecfd8, with an empty
home folder, passed both landing checks in 19 minutes 43 seconds, with
mutants open under their pending row.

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
| `make eco` | the ECO stage on the routed database: extraction, repair_design, setup and hold repair, rerouting of the touched nets |
| `make final` | every stage, the ECO stage included, to `build/flow/results/final.gds` |
| `make signoff` | `make final`, the whole `signoff run`, then `make own-checks` |
| `make own-checks` | netlist simulations, clock tree, outline and IR map checks, and the hand-off views with their check |
| `make ir-before` | the closed layout with the uniform grid (`scripts/uniform_grid.tcl`) through sign-off's power and IR checks, and its IR map at the scale of `make ir-map` |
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
