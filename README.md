# Fukuyamite-DMS

Fukuyamite-DMS is the Bayer demosaic engine of an industrial machine-vision camera processor. It takes one
10-bit raw pixel per cycle at 115 MHz and returns one 3x10-bit RGB pixel per cycle, five line periods plus
35 cycles later, by the adaptive homogeneity-directed method: horizontal and vertical candidates, CIELAB
homogeneity maps with an adaptive epsilon, a per-pixel direction select and a 3x3 median of the colour
differences. It is hardened flat on IHP SG13G2 with eight single-port SRAMs.

![Routed layout](doc/layout.png)

The design is signed off and released. Release 1.0 is commit 4a810f7, built from the frozen RTL of commit
ab7f1da: `make signoff` in a clean clone of it (run 14 of the run table) rebuilt everything to GDS and gave
SIGNOFF PASS (31 checks passed; frozen, levels and faults not applicable) with every own check passing, and
`signoff run signoff/fdms.toml --release` on that database (run 15) gave SIGNOFF PASS. The hand-off views
carry the tag `fdms_1.0_ab7f1da`; `make signoff` or `make views` writes them into `build/fdms/views`, the
text views are kept in `views/`, and the integration notes are in `doc/integration.rst`. The
specification, the interface note and the design review table are in `doc/`, and the run table and run
records in `runs/`.

Closed in this release: every target below, zero overflow in the global routes that detailed routing
starts from, hold repair in every mode that sign-off times, the frozen outline as a goal of the locked
limits, the hand-off views with their manifest, and the kit's extra DRC rules on the released layout.

## Targets and results

Figures are from the release runs 14 and 15, which equal those of run 12 (report excerpts in the run
records on closure and on release 1.0); the extra DRC rules are from run 13, on the same layout.
Power figures are at the typical corner with the testbench's activity on the routed netlist; the SRAM part
rests on the SRAMs' abstract Liberty power model and is an estimate.

| Target | Specification | Measured |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.70 ns met in every mode | worst setup slack +0.560 ns (`func`, `capture`), +4.51 ns (`shift`) |
| Hold, every mode, slow, typical and fast corners | met | worst hold slack +0.052 ns (`shift`, fast), +0.066 ns (`func`, `capture`, fast) |
| Throughput | 1 pixel per cycle | 1.0 pixel per cycle (workload run) |
| Latency constant | at most 48 cycles, fixed for every width | 35 cycles at every width |
| Size | about 32,000 cells (ceiling 64,000) | 26,106 cells synthesized, 35,185 placed with scan, tree and repair |
| Outline | die at most 3,445,381 um2 (frozen at RTL freeze) | 2611.68 x 1319.22 um, 3,445,380 um2 |
| Utilization | 53% | 53.29% |
| Static IR drop | at most 3% per rail | 0.30% (3.6 mV) |
| Idle standard-cell power | at most 15% of full load | 11.0% (5.97 of 54.38 mW) |
| Half-width region of interest | at most 60% of full load | 56.8% (30.91 of 54.38 mW) |
| Power at full load | | 105.9 mW (cells 54.4, SRAMs 51.5, estimate) |
| Flops behind clock gates | at least 90% | 91.3% of 5,813 |
| Scan | four chains, shifted through every chain | chains of 1,453 and 1,454 flops, no wrong bit |
| DRC and LVS | clean, no waiver | 0 markers (590 rules; 862 with the extra rules, run 13), LVS clean |
| Global routing | | no overflow in the routes that detailed routing starts from |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | signals on Metal2 to Metal5, 0 TopMetal2 shapes |
| Testbench line and branch coverage | at least 90% | 98.9% and 98.6% |
| Mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 |

Open items and weaknesses that the run does not show:

- The first full global route of the routing stage still ends one track over on one gcell edge at
  `lab2`'s south-west corner; the incremental routes after the stage's repairs remove it.
- Hold repair aims at 0.1 ns on estimated wires, and extraction takes up to 0.05 ns of it back, so the
  worst hold slack at sign-off is 52 ps.
- The Liberty views model the functional mode only, and the hand-off SPEF has nominal capacitance (the
  slow and fast Liberty views are written from copies scaled by 1.12 and 0.88, as sign-off reads the kit's
  single set of rules).
- The power analysis gives no activity to the SRAM read data outputs and the cells that they drive (2,266
  of 126,110 pins), so that switching is in no power figure.
- Two mutants survive: bit 14 of the vertical candidate's diagonal sum (proved equivalent by an exhaustive
  script) and bit 8 of a product in the horizontal Lab converter (undecided by the proof's time limit, and
  equivalent by an exhaustive check). The testbench checks the SRAMs' line-end reads through BIST, not the
  count of reads and writes at the SRAM pins.
- Clock-gating coverage is 1.3 points above its target; 506 flops run on the free clock, 130 of them in the
  line control.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fdms.sv` is the top |
| `tb/` | self-checking testbench (`fdms_tb.sv`, twelve runs) and the RTL file list |
| `model/` | Python reference model, its unit tests and the case generator |
| `tests/cases/` | generated testbench cases, bad inputs of the project's own checks, the top of the views' read-back |
| `constraints/` | SDC for the modes `func`, `shift` and `capture`, and the flow's own SDC |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree, routing, congestion map and view scripts |
| `views/` | the text hand-off views of release 1.0 (LEF, Liberty, SDC, scan chains), generated by `make views` |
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

`make signoff` rebuilds everything from the checkout to GDS and runs the whole sign-off, the project's own
checks (`make checks`, `make check-bad-inputs`), the manifest of the views and their read-back in the timer.
`make views` writes the hand-off views into `build/fdms/views`: GDS, LEF, Liberty for each corner, the
scan-inserted netlist, SPEF, SDC for each mode and the scan chain description; `make check-power` adds the
power report and `make manifest` the list of views with their checksums. `make committed-views` copies the
text views into `views/`. `make groute` stops the flow at global routing, where floorplan changes are
judged. The tools and which step each one runs are listed in `tools/README.rst`.
