# yoakum-qm

yoakum-qm is the frame aging and residence-time discard unit of an eight-port
TSN Ethernet switch. It links frame descriptors into 64 queues (eight ports,
eight traffic classes), follows each port's 802.1Qbv gate list, and at
transmission selection hands the head frame of the highest eligible class to
the MAC, or discards it when it cannot finish in the open window and would
outlive its stream's residence limit before the class opens again. It is one
flat block in IHP SG13G2 at 120 MHz with 13 SRAM macros.

![Placed layout](runs/figures/place.png)

Placed layout of commit 9b98c91 (run r03), 3.15 x 2.11 mm, drawn by the place
stage and reduced to eight colours. The descriptor and link banks stand in the
west half, the residence-limit and gate-list macros on the north edge and the
count macros on the south edge.

## Targets and results

The targets of the specification are compared with the measured figures in the
following table. Figures come from commit 36094fd unless the run names another.
The block is not signed off: no full `signoff run` has been made, since the
design has not been routed.

| Target | Specified | Measured | Run |
|---|---|---|---|
| Core clock | 120 MHz at slow, 1.08 V, 125 C | placed setup slack -13.75 ns (ideal clocks, before timing repair), -6.93 ns after a repair trial | r03 and r05, commit 9b98c91 |
| Hold at fast | 0 ns or more | -0.69 ns before the clock tree | r03 |
| Cycles per enqueue | 4 or fewer | 4.0 | bench `+test=workload` |
| Cycles per decision | 4 or fewer | 4.0 | bench `+test=workload` |
| First decision | 7 cycles or fewer | 6 | bench `+test=latency` |
| Further head drop | 4 cycles or fewer | 4 | bench `+test=latency` |
| Size | about 32,000 cells (estimate) | 81,902 logic cells flat, 85,175 by unit | r01, commit 9b98c91 |
| Outline | 1.5:1 at 53% | 3150.24 x 2106.72 um die, 0.532 after global placement | r03 |
| Scan | full, chains per domain | 16 chains: 14 on clk, one each on clk_reg and tck | r03 |
| Coverage | 90% lines and branches | 98.3% and 97.3% | r04 |
| Mutants | 26 of 30, 14 of 20 control | 23 of 30 (miss), 15 of 20 | r04 |
| Clock tree | 3.0 ns insertion, 0.6 ns skew | not built | |
| Static IR drop | 19.2 mV at the virus power | not measured | |
| DRC, LVS | clean | not run | |

## Status

Closed: the specification and interface specification, the design review
table with R1 to R11 and the four cases of the second review, the full-size
RTL, the self-checking bench with its reference model (all twelve runs pass),
coverage, the constraints for the func, scan and mbist modes, and the flow
through placement with scan replacement and stitching, whose placed database
passes `signoff run --early` (sdc, constrained and exceptions).

Open (the first three with their rows in `signoff/pending`):

- Placed setup timing is -13.75 ns at the slow corner (run r03). The register
  read multiplexer gathers data from across the die in one cycle, broadcast
  registers drive loads all over the die, and the place stage runs
  `repair_design` but not yet `repair_timing`. A repair trial took the miss
  to -6.93 ns (run r05); the rest needs pipeline stages in the RTL.
- The size is 2.6 times the statement's estimate (run r01).
- Mutants: 23 of 30 caught over all modules, 26 needed (run r04).
- Clock tree, routing, GDS, the whole `signoff run`, the IR maps, the scan
  and BIST netlist simulations and RTL freeze are still ahead.

The twelve bench runs take 33 to 43 s together, depending on the load of the
machine, against the 40 s that the bench should stay under, because the latency
run waits out one aging period.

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
