# Fukuyamite-DMS

Fukuyamite-DMS is the Bayer demosaic engine of an industrial machine-vision camera processor. It takes one
10-bit raw pixel per cycle at 115 MHz and returns one 3x10-bit RGB pixel per cycle, five line periods plus
35 cycles later, by the adaptive homogeneity-directed method: horizontal and vertical candidates, CIELAB
homogeneity maps with an adaptive epsilon, a per-pixel direction select and a 3x3 median of the colour
differences. It is hardened flat on IHP SG13G2 with eight single-port SRAMs.

![Routed layout](doc/layout.png)

Three releases are signed off. Release 1.0 is commit 4a810f7, built from the frozen RTL of commit ab7f1da
(runs 14 and 15 of the run table, views tagged `fdms_1.0_ab7f1da`). Release 1.1 adds a configuration bit
that bypasses the 3x3 median, built as an ECO on release 1.0's routed database: the RTL, model and testbench
change is the patch `eco/fdms_eco1.patch`, which make applies to a copy of the checkout under `build/eco1`,
and `flow/eco.tcl` edits the routed database of release 1.0 until it matches the copy's netlist. Its views
carry the tag `fdms_1.1_ab7f1da_eco1_d320a57`. Release 1.1 is commit 24752e7: `make signoff` in a clean clone (run 18) gave SIGNOFF PASS at `fdms`, on
the same database as release 1.0, and at `fdms_eco1`, with every own check passing on both, and
`signoff run signoff/fdms_eco1.toml --release` on that database (run 20) gave SIGNOFF PASS.
Release 1.2 adds a configuration bit that exchanges the red and blue outputs, built in metal only on release
1.1's routed database from the spare cells that release 1.1 placed: the patch `eco/fdms_eco2.patch` applies
after the first to a copy under `build/eco2`, `flow/spare_plan.py` maps the new registers and gates onto
spare cells, and `flow/eco_metal.tcl` rewires them and routes the touched nets, with no cell added,
removed, resized or moved. Its views carry the tag `fdms_1.2_ab7f1da_eco1_d320a57_eco2_e1a21ba`.
`make signoff` in a clean clone (run 24) gave SIGNOFF PASS at `fdms` and `fdms_eco1`, on the same databases
as releases 1.0 and 1.1, and at `fdms_eco2`, with every own check passing on all three, and
`signoff run signoff/fdms_eco2.toml --release` on that database (run 25) gave SIGNOFF PASS. Release 1.2 is commit 91c82b0.
The text views of all three releases are in `views/`, the integration notes in `doc/integration.rst`, the
specification, interface note and design review table in `doc/`, and the run table and run records in
`runs/`.

Closed in release 1.1: the median bypass with its registers, review and tests, the ECO stage with spare
cell groups for metal-only changes, the ECO's own sign-off configuration (`signoff/fdms_eco1.toml`, with a
`frozen` table and goals), power figures that include the SRAM read data, and Liberty views of the `shift`
mode.

Closed in release 1.2: the red and blue swap with its plan, review and tests, built from 39 spare cells in
metal only; its configuration `signoff/fdms_eco2.toml`, whose `frozen` table keeps the base layers and
whose goals allow no cell added or removed; the 18 cells that sign-off counted as removed in release 1.1
(tie cells that the router's repair left without a load, run record of release 1.2); power with each option
bit set; and better tests for the mutant survivors that extra seeds found in release 1.0's logic.

## Targets and results

Figures of release 1.2 are from runs 24 and 25 (report excerpts in the run record of release 1.2), those of
release 1.1 from runs 18 and 20, and release 1.0's are in the run record of release 1.0. Power figures are
at the typical corner with the testbench's activity on the routed netlist and both option bits clear unless
stated; the SRAM part rests on the SRAMs' abstract Liberty power model and is an estimate.

| Target | Specification | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.70 ns met in every mode | worst setup slack +0.554 ns (`func`, `capture`) | +0.556 ns | +0.560 ns |
| Hold, every mode, slow, typical and fast corners | met | +0.016 ns (fast, every mode) | +0.012 ns | +0.052 ns |
| Throughput | 1 pixel per cycle | 1.0 pixel per cycle | 1.0 | 1.0 |
| Latency constant | at most 48 cycles, fixed for every width | 35 cycles, with either option | 35 | 35 |
| Size | about 32,000 cells (ceiling 64,000) | 26,405 synthesized, 36,039 placed | 26,338 and 36,039 | 26,106 and 35,185 |
| Outline | die at most 3,445,381 um2 | 2611.68 x 1319.22 um, 3,445,380 um2, unchanged | same | same |
| Utilization | 53% | 53.66% | 53.66% | 53.29% |
| Static IR drop | at most 3% per rail | 0.30% (3.6 mV) | 0.30% | 0.30% |
| Idle standard-cell power | at most 15% of full load | 10.7% (6.00 of 55.85 mW) | 10.7% | 10.8% |
| Half-width region of interest | at most 60% of full load | 56.8% (31.72 of 55.85 mW) | 56.8% | 56.8% |
| Power at full load | | 107.5 mW (cells 55.9, SRAMs 51.6, estimate); 107.4 mW with either option bit set | 107.4 mW | 106.7 mW |
| Flops behind clock gates | at least 90% | 91.4% of 5,906 | 91.4% of 5,906 | 91.3% of 5,813 |
| Scan | four chains, shifted through every chain | chains of 1,476 and 1,477 flops, no wrong bit | same | 1,453 and 1,454 |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean; extra rules 0 markers (run 26) | 0 markers; extra rules 0 (run 21) | same; extra rules in run 13 |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | signals on Metal2 to Metal5, 0 TopMetal2 shapes | same | same |
| Testbench line and branch coverage | at least 90% | 98.96% and 98.68% | 98.9% and 98.7% | 98.9% and 98.6% |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | 30 of 30 and 20 of 20 | 28 of 30 and 20 of 20 |
| ECO: cells added, removed, nets rerouted | goals of each ECO's plan | 0, 0, 149 (goals 0, 0, 300) | 854, 18, 1,149 (2,200, 2,000, 2,500) | |
| ECO: base layers, ports, pins, outline | unchanged (`frozen`) | unchanged, base layers included | placement kept but 1,356 fillers | |

Open items and weaknesses that the runs do not show:

- The worst hold slack is 16 ps in release 1.2 (12 ps in 1.1), on the path that release 1.1's ECO added
  (`stream_option` into the raw delay line's tag), and 26 ps on release 1.2's new path beside it. A
  metal-only change may not pad it.
- Release 1.1's ECO copies the line control's frame-accept decode (49 cells) for the new option bit, since
  synthesis built that decode differently in the two netlists and the ECO reuses only start nets of the
  same structure.
- Release 1.2 leaves no spare mux near the output registers (the nearest is about 1,250 um away), and its
  select path runs through a chain of three spare buffers; its setup slack is 2.09 ns.
- The 18 tie cells that release 1.1's repair left without a load remain in the layout.
- The first full global route of release 1.0's routing stage ends one track over on one gcell edge; the
  routes after the stage's repairs have no overflow.
- Liberty views model `func` at three corners and `shift` at slow and fast (release 1.1); `capture` has
  none. The hand-off SPEF has nominal capacitance.
- The SRAM power is an estimate from the kit's abstract Liberty; the analysis reads a copy of it with a
  register behind the read data, so that their activity reaches the cells they drive.
- The testbench checks the SRAMs' line-end reads through BIST, not the count of reads and writes at the
  SRAM pins. Mutant runs with seeds 2 to 7 on release 1.2 still leave survivors that the testbench cannot
  reach or that are equivalent (listed in the run record of release 1.2).
- Clock-gating coverage is 1.4 points above its target.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fdms.sv` is the top |
| `tb/` | self-checking testbench (`fdms_tb.sv`, twelve runs) and the RTL file list |
| `model/` | Python reference model, its unit tests and the case generator |
| `tests/cases/` | generated testbench cases, bad inputs of the project's own checks, the top of the views' read-back |
| `constraints/` | SDC for the modes `func`, `shift` and `capture`, and the flow's own SDC |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree, routing, congestion map and view scripts |
| `views/` | the text hand-off views of releases 1.0, 1.1 and 1.2 (LEF, Liberty, SDC, scan chains), generated by `make committed-views`, `make eco-committed-views` and `make eco2-committed-views` |
| `eco/` | the patches of releases 1.1 and 1.2 on the RTL, model and testbench of release 1.0, applied in that order |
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

`make ci` also applies the ECO's patch to a copy (`make eco-copy`) and runs the model's tests and
`signoff run signoff/fdms_eco1.toml --only lock,design,bench,coverage,mutants` there, and does the same
for release 1.2 with both patches (`make eco2-function`, `signoff/fdms_eco2.toml`).

`make signoff` rebuilds everything from the checkout to GDS and runs the whole sign-off, the project's own
checks (`make checks`, `make check-bad-inputs`), the manifest of the views and their read-back in the timer,
for release 1.0, then for the ECO of release 1.1 in its patched copy (`make eco-signoff`), where
`signoff/fdms_eco1.toml` is run from the copy's root, and then for the metal-only ECO of release 1.2 in the
copy with both patches (`make eco2-signoff`, `signoff/fdms_eco2.toml`). `make eco-gds` and `make eco2-gds`
stop after each ECO's layout, `make eco-picture` and `make eco2-picture` draw them, and
`make eco2-plan-table` writes the spare cell map of the plan.
`make views` writes the hand-off views into `build/fdms/views`: GDS, LEF, Liberty for each corner, the
scan-inserted netlist, SPEF, SDC for each mode and the scan chain description; `make check-power` adds the
power report and `make manifest` the list of views with their checksums. `make committed-views` copies the
text views into `views/`. `make groute` stops the flow at global routing, where floorplan changes are
judged. The tools and which step each one runs are listed in `tools/README.rst`.
