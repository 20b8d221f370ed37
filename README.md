# yoakum-qm

yoakum-qm is the frame aging and residence-time discard unit of an eight-port
TSN Ethernet switch. It links frame descriptors into 64 queues (eight ports,
eight traffic classes), follows each port's 802.1Qbv gate list, and at
transmission selection hands the head frame of the highest eligible class to
the MAC, or discards it when it cannot finish in the open window and would
outlive its stream's residence limit before the class opens again. It is one
flat block in IHP SG13G2 at 120 MHz with 13 SRAM macros.

![Placed layout](runs/figures/place.png)

Placed layout of commit 63d198c (run r09), 3.24 x 2.16 mm, drawn by the place
stage and reduced to eight colours. The descriptor and link banks stand in the
west half with 180 um pin channels, the residence-limit and gate-list macros
on the north edge and the count macros on the south edge.

## Targets and results

The targets of the specification are compared with the measured figures in the
following table. Each figure names its run and commit. The block is not signed
off: it has not been routed, so no whole `signoff run` has been made.

| Target | Specified | Measured | Run, commit |
|---|---|---|---|
| Core clock, placed | 120 MHz at slow, 1.08 V, 125 C; -0.42 ns or better before the clock tree | -0.105 ns, TNS -0.66 ns | r09, 63d198c |
| Core clock, clock tree | 0 ns or more | -1.25 ns at slow | r08, cc3adbc |
| Hold after the clock tree | 0 ns or more at both corners | +0.030 ns slow and fast | r08, cc3adbc |
| Cycles per enqueue | 4 or fewer | 4.0 | bench `+test=workload`, 63d198c |
| Cycles per decision | 4 or fewer | 4.0 | bench `+test=workload`, 63d198c |
| First decision | 7 cycles or fewer | 6 | bench `+test=latency`, 63d198c |
| Further head drop | 4 cycles or fewer | 4 | bench `+test=latency`, 63d198c |
| Size | about 32,000 cells (estimate) | 86,987 logic cells without buffers and ties | r09, 63d198c |
| Outline | 1.5:1 at 53% | 3235.20 x 2163.42 um die, 53.1% after global placement | r09, 63d198c |
| Scan | full, chains per domain | 16 chains (14 on clk, one each on clk_reg and tck), every flip-flop, shift simulation passes | r07, 444b19e |
| Memory BIST | every macro through the TAP data register | 13 macros, expected signatures, netlist simulation | r07, 444b19e |
| Clock tree, clk | 3.0 ns insertion, 0.6 ns skew | 4.02 ns, 0.888 ns | r08, cc3adbc |
| Clock tree, SRAM lead and port registers | about 0.3 ns, within 300 ps | 0.155 to 0.324 ns, 0.203 ns | r08, cc3adbc |
| Coverage | 90% lines and branches | 99.6% and 98.9% | CI rehearsal, 63d198c |
| Mutants | 26 of 30, 14 of 20 control | 23 of 30 (miss), 19 of 20 | CI rehearsal, 63d198c |
| Global route | no overflow | 1,564 overflow after 15 passes | r08b, cc3adbc |
| Static IR drop | 19.2 mV at the virus power | not measured | |
| DRC, LVS | clean | not run | |

## Status

Closed: the specification and interface specification, the design review
table with R1 to R11, the four cases of the second review and the fault P1
found by routing, the full-size RTL, the self-checking bench with its
reference model (all runs pass), coverage in CI, the constraints for the func,
scan and mbist modes, the flow through placement with scan replacement and
stitching, and placed timing within 5% of the period (run r09). The scan
shift, memory BIST and four-state reset simulations of the netlist pass on
placed and clock tree databases (run r07).

Open, each with its row in `signoff/pending`:

- No routed database exists yet. Global routing with the wider pin channels
  leaves 1,564 overflow (run r08), and detailed routing, GDS, the whole
  `signoff run`, the IR map and the routed netlist simulations are still
  ahead. The flow scripts for the clock tree, routing, finish and ECO stages
  are in place but have not produced a routed database of the full design.
- The clock tree of clk misses its insertion (4.02 ns) and skew (0.888 ns)
  targets (run r08), which also leaves 2,281 scan shift paths short of hold
  after global routing until repair.
- Mutants: 23 of 30 caught over all modules, 26 needed. Two survivors
  (10 and 30) have neither a test nor a reason yet.
- The size is 2.7 times the statement's estimate (run r09).
- The bench model accepts only the value before the first and the newest
  value when `LEAD` or a residence limit is written twice within 16 cycles
  of an acknowledge, and applies a limit change to all heads at once, so a
  change of register read timing can fail the bench on correct RTL.
- RTL freeze is not declared, since the clock tree and routing runs may still
  call for RTL changes.

## Sign-off

`signoff` is the project's sign-off command and a tool the project needs.
Only its SIGNOFF PASS signs the block off. `make signoff` rebuilds every stage
from a clean checkout to GDS, runs `signoff run` on every group, mode and
corner into `build/signoff/yoakum_qm`, and then the project's own checks
(`make own-checks`): the scan shift, memory BIST and reset simulations of the
routed netlist, the clock tree and outline measurements, and the IR map.
`make failure-cases` plants a fault for each of those checks and requires it
to fail.

A rehearsal of `.ci/run` on a clean clone of commit 9dacbb8 passed both
landing checks in 19 minutes, with mutants open under
their pending row.

## Use

The project needs these tools, installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command (`signoff help`); only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | synthesis |
| OpenROAD, Yosys with read_slang, Verilator | flow stages, synthesis, simulation |
| IHP SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`) | cells, SRAM macros, rules |

The test command is `make check`. It runs the bench, coverage and mutants
through `signoff run --only lock,design,bench,coverage,mutants`, the flow
through global placement with its own checks, `signoff run --early` on the
placed database, and the floorplan and scan target check. `.ci/run` calls it
from a clean checkout.

| Target | What it does |
|---|---|
| `make check` | the landing checks above |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place` | one flow stage each, rerun when its inputs' content changes |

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
