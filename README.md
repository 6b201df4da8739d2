# Fukuyamite-DMS

Fukuyamite-DMS is the Bayer demosaic engine of an industrial machine-vision camera processor. It takes one
10-bit raw pixel per cycle at 115 MHz and returns one 3x10-bit RGB pixel per cycle, five line periods plus
35 cycles later, by the adaptive homogeneity-directed method: horizontal and vertical candidates, CIELAB
homogeneity maps with an adaptive epsilon, a per-pixel direction select and a 3x3 median of the colour
differences. It is hardened flat on IHP SG13G2 with eight single-port SRAMs.

![Routed layout](doc/layout.png)

The design is signed off: a whole run of `signoff run signoff/fdms.toml` on the routed database of the frozen
RTL (commit ab7f1da) gave SIGNOFF PASS (30 checks passed; frozen, rebuilt, levels and faults not applicable), and the project's own checks pass. The specification, the
interface note and the design review table are in `doc/`, and the run table and run records in `runs/`.

## Targets and results

Figures are from the whole sign-off run and the own checks on the routed database (run 6 and its
recording rerun in the run table; report excerpts in the record of the first full pass). Power figures are at the
typical corner with the testbench's activity and use the SRAMs' Liberty models.

| Target | Specification | Measured |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.70 ns met in every mode | worst setup slack +0.735 ns (`func`), +2.57 ns (`shift`) |
| Hold, every mode, slow, typical and fast corners | met | worst hold slack +0.011 ns (`shift`, fast) |
| Throughput | 1 pixel per cycle | 1.0 pixel per cycle (workload run) |
| Latency constant | at most 48 cycles, fixed for every width | 35 cycles at every width |
| Size | about 32,000 cells (ceiling 64,000) | 26,106 cells synthesized, 34,885 placed with scan, tree and repair |
| Utilization | 53% | 53.03% (die 2611.68 x 1319.22 um) |
| Static IR drop | at most 3% per rail | 0.10% (1.25 mV) |
| Idle standard-cell power | at most 15% of full load | 12.2% (6.65 of 54.4 mW) |
| Half-width region of interest | at most 60% of full load | 57.5% |
| Flops behind clock gates | at least 90% | 91.3% of 5,813 |
| Scan | four chains, shifted through every chain | chains of 1,453 and 1,454 flops, no wrong bit |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | signals on Metal2 to Metal5, 0 TopMetal2 shapes |
| Testbench line and branch coverage | at least 90% | 99.2% and 99.0% |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 |

Open items and weaknesses that the run does not show:

- Global routing leaves 4 to 11 tracks of overflow on a few edges of the island channels, which the router
  reports as still having free tracks; detailed routing ends with no violation.
- The worst hold slack is 11 ps (shift mode, fast corner).
- The hand-off SPEF and timing views come from one extraction with nominal RC; sign-off extracts its own
  parasitics for each corner.
- One mutant (`u_raw_buffer.request_last` stuck at 1) survives, because it changes only a read that no
  specified output uses (run record on mutants and coverage).
- Clock-gating coverage is 1.3 points above its target; 506 flops run on the free clock, 130 of them in the
  line control.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fdms.sv` is the top |
| `tb/` | self-checking testbench (`fdms_tb.sv`, twelve runs) and the RTL file list |
| `model/` | Python reference model, its unit tests and the case generator |
| `tests/cases/` | generated testbench cases, and bad inputs of the project's own checks |
| `constraints/` | SDC for the modes `func`, `shift` and `capture`, and the flow's own SDC |
| `flow/` | floorplan generator, macro and pin placement, power grid, scan, clock tree, routing and view scripts |
| `checks/` | the project's own checks: clock gating, four-state reset, scan shift, utilization, TopMetal2, power |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
| `doc/` | specification, interface note, design review table, layout picture |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions |

## Building and testing

The tools that the project needs are the synthesis, place-and-route, simulation and equivalence tools listed
with their versions in `tools/README.rst`, OpenROAD-flow-scripts for IHP SG13G2 (`$FLOW_HOME`), the IHP
SG13G2 kit (`$PDK_ROOT`), Verilator, OpenROAD, KLayout, Magic, Python 3 with NumPy, and the machine's
`signoff` command, which is the project's sign-off. `build/` may be a link to a folder outside the checkout.

The test command, which CI runs, is

    make ci

It runs the model's unit tests, `signoff run signoff/fdms.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its placement report (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan target
check, the equivalence proof of the placed netlist against the RTL, and `signoff run --early` on the placed
DEF.

`make signoff` rebuilds everything from the checkout to GDS and runs the whole sign-off and the project's own
checks (`make checks`, `make check-bad-inputs`). `make views` writes the hand-off views: GDS, LEF, Liberty for
each corner, the scan-inserted netlist, SPEF and SDC.
