# Fukuyamite-DMS

Fukuyamite-DMS is the Bayer demosaic engine of an industrial machine-vision camera processor. It takes one
10-bit raw pixel per cycle at 115 MHz and returns one 3x10-bit RGB pixel per cycle, five line periods plus
35 cycles later, by the adaptive homogeneity-directed method: horizontal and vertical candidates, CIELAB
homogeneity maps with an adaptive epsilon, a per-pixel direction select and a 3x3 median of the colour
differences. It is hardened flat on IHP SG13G2 with eight single-port SRAMs. Release 2.0, the wide-line
derivative `fdms_wide`, takes lines of up to 2048 pixels on 1024-word SRAMs in an outline of its own, and
release 2.1, `fdms_wide_compact`, is release 2.0 in an outline 20% smaller. Releases 1.5 and 2.2 are the
parts that go out: releases 1.4 and 2.1 with the APB side's view of the core kept through `presetn`, by a
metal-only ECO.

![Routed layout](doc/layout.png)

Seven releases are signed off, each with its views in `views/`. Release 1.5 is release 1.4 with the APB
side's synchronizers of the core's levels kept through `presetn`, so that `CONFIG_STATE` shows the core's
state from the first access after `presetn` alone, where every earlier release read 0x0 in that access. It
is a metal-only ECO on release 1.4's routed database (four reset pins moved to spare ties, no cell added
or removed) and passes sign-off (SIGNOFF PASS `fdms_130lp_eco3`, run 85). Release 2.2 is the same change
on release 2.1. Releases 2.1 and 2.2 are released with their views but are not signed off: their sign-off
ends OPEN on one goal, full-load power of 113.25 mW against 113.0 mW, which stands in `signoff/pending`
after the attempts of run 78, and their release runs fail on that row. Every other check of them passes,
the standard-cell area is 684,005 um2 against release 2.0's 705,292 um2, and the die 4,174,894 um2 against
5,218,905 um2 (run 79). One `make signoff` of all nine levels from a clean clone (run 87) gave SIGNOFF PASS
at the seven signed-off levels and at the release runs of 1.3, 1.4, 2.0 and 1.5, SIGNOFF OPEN at releases
2.1 and 2.2, and every own check, floorplan check and read-back passing at all nine. Release 1.1's level ran
by hand beside the lanes of that run to shorten it, and make ends with an error because the release runs
of 2.1 and 2.2 allow no open row (run record of releases 1.5 and 2.2).

| Release | Commit | What it is | Views tag | Sign-off runs |
|---|---|---|---|---|
| 1.0 | 4a810f7 | the frozen RTL of commit ab7f1da at 8.70 ns | `fdms_1.0_ab7f1da` | 14, 15 |
| 1.1 | 24752e7 | a median bypass bit, an ECO on 1.0's routed database (`eco/fdms_eco1.patch`, `flow/eco.tcl`) | `fdms_1.1_ab7f1da_eco1_d320a57` | 18, 20 |
| 1.2 | 91c82b0 | a red and blue swap bit, in metal only from 1.1's spare cells (`eco/fdms_eco2.patch`, `flow/eco_metal.tcl`) | `fdms_1.2_ab7f1da_eco1_d320a57_eco2_e1a21ba` | 24, 25 |
| 1.3 | 9c175b7 | a 130 MHz speed grade of 1.2, laid out again from synthesis at 7.69 ns (`eco/fdms_130.patch`) | `fdms_1.3_ab7f1da_eco1_d320a57_eco2_e1a21ba_130_d00986f` | 37, 38, 40 |
| 1.4 | 1a67e46 | 1.3 with its power cut to 110.9 mW, laid out again from synthesis (`eco/fdms_130lp.patch`) | `fdms_1.4_ab7f1da_eco1_d320a57_eco2_e1a21ba_130_d00986f_130lp_5863be3` | 46, 52, 53 |
| 2.0 | ad596f2 | the wide-line derivative: 1.4's function for lines of 64 to 2048 pixels with 1024-word SRAMs, at 8.70 ns in an outline of its own (`eco/fdms_wide.patch`) | `fdms_2.0_ab7f1da_eco1_d320a57_eco2_e1a21ba_130_d00986f_130lp_5863be3_wide_cced937` | 72, 74 |
| 2.1 | fa54cfb | the area-recovered derivative: 2.0 laid out again in a 2889.60 x 1444.80 um outline with 2.0's pins in order (`eco/fdms_wide_compact.patch`); not signed off, full-load power open | `fdms_2.1_ab7f1da_eco1_d320a57_eco2_e1a21ba_130_d00986f_130lp_5863be3_wide_cced937_wide_compact_26b454b` | 79, 80 |
| 1.5 | 0048fcf | 1.4 with `CONFIG_STATE` showing the core's state from the first access after `presetn`, in metal only on 1.4's routed database (`eco/fdms_130lp_eco3.patch`, `flow/reset_tie_plan.py`, `flow/eco_metal.tcl`) | `fdms_1.5_ab7f1da_eco1_d320a57_eco2_e1a21ba_130_d00986f_130lp_5863be3_eco3_c6dc953` | 85, 87 |
| 2.2 | 0048fcf | the same change to 2.1, on 2.1's routed database (`eco/fdms_wide_compact_eco3.patch`); not signed off, 2.1's full-load power open | `fdms_2.2_ab7f1da_eco1_d320a57_eco2_e1a21ba_130_d00986f_130lp_5863be3_wide_cced937_wide_compact_26b454b_eco3_c6dc953` | 85, 87 |

Each later release is built in a copy of the checkout under `build/` with the patches applied in order:
`build/eco1`, `build/eco2`, `build/fdms_130`, `build/fdms_130lp`, `build/fdms_wide`,
`build/fdms_wide_compact`, `build/fdms_130lp_eco3` and `build/fdms_wide_compact_eco3`. Releases 1.1 and 1.2 edit the routed database before them; release 1.3 runs the
whole flow in its copy with the pins of release 1.2, its own spare groups and a scan input flop on each
chain, and release 1.4 does the same with release 1.3's pins. Release 2.0 runs the whole flow in its copy
from its own floorplan, pins and memories, and release 2.1 from its own floorplan with release 2.0's pin
order, read from release 2.0's routed DEF. Releases 1.5 and 2.2 rewire the routed databases of 1.4 and 2.1.
The integration notes are in `doc/integration.rst`, the specification, interface note and design review
table in `doc/`, and the run table and run records in `runs/`.

Closed in release 1.1: the median bypass with its registers, review and tests, the ECO stage with spare
cell groups for metal-only changes, the ECO's own sign-off configuration (`signoff/fdms_eco1.toml`, with a
`frozen` table and goals), power figures that include the SRAM read data, and Liberty views of the `shift`
mode.

Closed in release 1.2: the red and blue swap with its plan, review and tests, built from 39 spare cells in
metal only; its configuration `signoff/fdms_eco2.toml`, whose `frozen` table keeps the base layers and
whose goals allow no cell added or removed; the 18 cells that sign-off counted as removed in release 1.1
(tie cells that the router's repair left without a load, run record of release 1.2); power with each option
bit set; and better tests for the mutant survivors that extra seeds found in release 1.0's logic.

Closed in release 1.3: the core clock at 7.69 ns in `func` and `capture` with its plan, review and closure
runs (run record of release 1.3); the pins, pin order and outline of release 1.2 (`signoff/fdms_130.toml`,
`frozen`); a hold margin of 88 ps at the fast corner where release 1.2 had 16 ps; spare muxes beside the
RGB output registers; no cell but a spare that drives nothing (`make check-unloaded-outputs`); a check that
the grade's patch leaves the locked testbench alone (`make grade-scope`); and proofs of the mutant
survivors that release 1.2 called equivalent (`make mutant-proofs`, two of four prove).

Closed in release 1.4: sign-off power at full load from 123.3 to 110.9 mW against the goal of 115 mW
(`signoff/fdms_130lp.toml`), from a breakdown of release 1.3 by unit, cell class and SRAM pin group
(`flow/power_breakdown.tcl`), a plan that weighs each lever, a review and two RTL changes: the raw delay
line as a ring of registers that clocks one entry per column, and SRAM write data banks that load only
on writes. Idle power fell from 8.06 to 6.74 mW (run 53, on the views' parasitics), and the rise of idle power from 1.2 to 1.3 is broken
down (the free-running part of 1.3's clock tree). Levers are judged with `make stage-power` at global
route. The own power check bounds release 1.4's idle at release 1.3's 8.06 mW. Release 1.4's views take
their parasitics from OpenROAD's extraction of the routed DEF, which equals sign-off's, and read back
within 43 ps (runs 50 and 53), and one `make signoff` of every level ended without error (run 52).

Closed in release 2.0: the wide-line derivative with its specification section, RTL freeze, floorplan
and review (`signoff/fdms_wide.toml`, own outline of 3230.88 x 1615.32 um at 53%); its bench of widths
2048, 2047, 1025, 65 and 64, back-to-back 2048-pixel frames, both option bits and width changes at 2048,
and a BIST pass over every word of every SRAM; every SRAM read bit into its capture register with a
buffer of its own for the BIST branch, which took the count memory's read from release 1.4's +0.424 ns
to +1.270 ns (run record of release 2.0); a BIST test with `bist_men` low at every level, which catches
that mutant; a sweep of the `pclk` phase that checks each level's first accepted frame after `rst_n`
against its specification's count; the `blanking_short` mutant proved equivalent by induction, so `make
mutant-proofs` ends without a listed failure; the released patches applied with no fuzz allowed; and
`make signoff` running the six levels in three lanes side by side; a clock tree whose buffers the tree
builder spaces itself, which took idle power from 15.7% to 11.9% of full load with the gates' insertion
delay still balanced (runs 69 to 72); and a buffer beside the pin of every port whose cells stood more
than 50 um away, after which the views read back within 4 ps of sign-off (runs 70 to 72).

Closed in release 2.1: the area-recovered derivative with its specification section and review
(`signoff/fdms_wide_compact.toml`): the largest 2:1 outline on the routing grid under 4,175,000 um2
(2889.60 x 1444.80 um), fixed at 65.8% from a routed trial (run 76) and held within one point (65.51%);
standard-cell area 684,005 um2, 3% under release 2.0, from the smaller die (repair buffers), downsizing
after repair and a hold margin of 0.12 ns, with each lever judged before it went in and area mapping in
synthesis found to recover nothing (run 77); hold +0.088 ns against the 50 ps goal; release 2.0's pin
order kept on every edge and held by sign-off's `frozen` check; 77 general spare groups with the four at
the RGB outputs; a scope check on the sixth patch that fails on each kind of bad input
(`make compact-scope-bad-input`); and `make signoff` of seven levels in four lanes (run 80, 2 h 21 min).

Closed in releases 1.5 and 2.2: `CONFIG_STATE` read as the first access after `presetn` alone shows
the core's state (0x8 with a set held), with a test in the testbench's `reset_apb` run that reads it at
eight phases of `clk` and fails on every earlier release; the change as a metal-only ECO on the routed
databases of 1.4 and 2.1 (`flow/reset_tie_plan.py`, the metal-only stage of release 1.2), with
sign-off's `frozen` check keeping the base layers and goals of no cell added or removed; the floorplan
and scan check run on every level's routed layout in `make signoff`, with the islands' strap clearance
that the design review's row 70 named (`make check-routed-floorplan`); and CI placing release 2.0 and
running the early sign-off on every level (`make wide-ci-flow`, `make early-netlists`).

## Targets and results

Figures of release 2.1 are from run 79 (its whole sign-off with `--record`, its own checks and the
views' read-back in the working copy, on the DEF that `make compact-gds` builds); run 80 is `make signoff`
of all seven levels in a clean clone (run record of release 2.1).

Figures of release 2.0 are from run 72 (its whole sign-off with `--record` and its own checks in the
working copy, on the same DEF as a clean build, 9eafa315a22e); run 74 is `make signoff` of all six levels
in a clean clone of ad596f2. Report excerpts are in the run record of release 2.0. Its power workloads
have lines of 2048 pixels (specification, section Release 2.0).

Figures of release 1.4 are from run 46 (its whole sign-off with `--record` in the working copy, on the
same DEF as a clean build) and run 53 (its own checks on the views' new parasitics); run 52 is `make
signoff` in a clean clone of 1a67e46 (run record of release 1.4).
Figures of release 1.3 are from runs 37, 38 and 40 (`make signoff` in a clean clone, the release run of
`fdms_130` that it ends with, and the grade's sign-off, checks and release run again in a clean clone once
its utilization check no longer held it to the outline's one point; report excerpts in the run record of
release 1.3), those of release 1.2 from
runs 24 and 25, those of release 1.1 from runs 18 and 20, and release 1.0's are in the run record of
release 1.0. Release 1.3 is measured against its own clock of 7.69 ns; every other target is the same for
all five, release 1.4 with 1.3's clock. Power figures are at the typical corner with the testbench's activity on the routed netlist, at
each release's clock and with both option bits clear unless stated; the SRAM part rests on the SRAMs'
abstract Liberty power model and is an estimate.

| Target | Specification | Release 2.1 | Release 2.0 | Release 1.4 | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, 0.26 ns uncertainty | 8.70 ns met in every mode; 7.69 ns for 1.3 and 1.4 | +0.731 ns at 8.70 ns (`func`, `capture`, the median); SRAM reads +1.08 to +1.39 ns | +0.939 ns at 8.70 ns (`func`, `capture`, the median); SRAM reads +1.13 to +1.26 ns | +0.424 ns at 7.69 ns (`func`, `capture`) | worst setup slack +0.226 ns at 7.69 ns (`func`, `capture`) | +0.554 ns | +0.556 ns | +0.560 ns |
| Hold, every mode, slow, typical and fast corners | met | +0.088 ns (fast, every mode; goal at least 0.05 ns) | +0.126 ns (fast, every mode) | +0.069 ns (fast, `shift`), 1.3 had +0.088 ns | +0.088 ns (fast, every mode) | +0.016 ns | +0.012 ns | +0.052 ns |
| Throughput | 1 pixel per cycle | 1.0 | 1.0 | 1.0 | 1.0 pixel per cycle | 1.0 | 1.0 | 1.0 |
| Latency constant | at most 48 cycles, fixed for every width | 35 at every width from 64 to 2048 | 35 at every width from 64 to 2048 | 35 | 35 cycles | 35, with either option | 35 | 35 |
| Size | about 32,000 cells (ceiling 64,000) | 27,837 synthesized, 37,851 placed | 27,837 synthesized, 39,173 placed | 27,825 synthesized, 39,399 placed | 26,342 synthesized, 37,714 placed | 26,405 and 36,039 | 26,338 and 36,039 | 26,106 and 35,185 |
| Standard-cell area | at most 705,292 um2 for 2.1 | 684,005 um2 | 705,292 um2 | | | | | |
| Outline | die at most 3,445,381 um2; 5,290,000 um2 for 2.0; 4,175,000 um2 for 2.1 | 2889.60 x 1444.80 um, 4,174,894 um2 (limit 4,175,000), pins of 2.0 in their order | 3230.88 x 1615.32 um, 5,218,905 um2 (limit 5,290,000), its own pins | that of 1.3, pins of 1.3 | 2611.68 x 1319.22 um, 3,445,380 um2, pins of 1.2 | unchanged | same | same |
| Utilization | 53%; for 2.1 the routed trial's figure | 65.51% (the routed trial's 65.8% within 1 point) | 52.71% (53% within 1 point) | 54.65%, against 1.3's 54.05% within 1 point (allows 55.05%, where 1.3's band of 53% within 2 allowed 55.00%) | 54.05%, reported in the outline of 1.2 (53% within 2 points for the grade) | 53.66% | 53.66% | 53.29% |
| Static IR drop | at most 3% per rail | 0.31% (3.7 mV) | 0.21% (2.5 mV) | 0.21% (2.5 mV) | 0.37% (4.4 mV) | 0.30% (3.6 mV) | 0.30% | 0.30% |
| Idle standard-cell power | at most 15% of full load | 11.2% (5.04 of 44.87 mW) | 11.9% (5.32 of 44.60 mW); 15.7% before the tree's own spacing (run 62) | 12.6% (6.74 mW, at most 8.06 mW) | 12.3% (8.06 of 65.42 mW) | 10.7% (6.00 of 55.85 mW) | 10.7% | 10.8% |
| Half-width region of interest | at most 60% of full load | 56.1% (25.19 of 44.87 mW) | 56.5% (25.19 of 44.60 mW) | 57.7% (30.84 of 53.40 mW) | 57.5% (37.64 of 65.42 mW) | 56.8% (31.72 of 55.85 mW) | 56.8% | 56.8% |
| Power at full load | | sign-off 113.25 mW against at most 113.0 mW, open; own check 113.2 mW (cells 44.9, SRAMs 68.4, estimate); 113.2 mW with either option bit set | sign-off 113.0 mW (no goal); own check 113.0 mW (cells 44.6, SRAMs 68.4, estimate); 112.9 mW with either option bit set | sign-off 110.9 mW (goal at most 115 mW); own check 111.0 mW (cells 53.4, SRAMs 57.6, estimate); 111.0 mW with either option bit set | 123.8 mW at 130 MHz (cells 65.4, SRAMs 58.3, estimate); 123.7 mW with either option bit set | 107.5 mW (cells 55.9, SRAMs 51.6, estimate); 107.4 mW with either option bit set | 107.4 mW | 106.7 mW |
| Flops behind clock gates | at least 90% | 91.5% of 5,966 | 91.6% of 5,985 | 91.7% of 5,929 | 91.3% of 5,919 | 91.4% of 5,906 | 91.4% of 5,906 | 91.3% of 5,813 |
| Scan | four chains, shifted through every chain | chains of 1,491 and 1,492 flops, no wrong bit | chains of 1,496 and 1,497 flops, no wrong bit | chains of 1,482 and 1,483 flops, no wrong bit | chains of 1,479 and 1,480 flops with the scan input flops, no wrong bit | chains of 1,476 and 1,477 flops, no wrong bit | same | 1,453 and 1,454 |
| DRC and LVS | clean, no waiver | 0 markers, LVS clean; extra rules 0 markers (run 81) | 0 markers, LVS clean; extra rules 0 markers (run 75) | 0 markers, LVS clean; extra rules 0 markers (run 48) | 0 markers, LVS clean; extra rules 0 markers (run 39) | 0 markers, LVS clean; extra rules 0 markers (run 26) | 0 markers; extra rules 0 (run 21) | same; extra rules in run 13 |
| Routing layers | signals Metal1 to Metal5, nothing on TopMetal2 | same | signals on Metal2 to Metal5, 0 TopMetal2 shapes | same | signals on Metal2 to Metal5, 0 TopMetal2 shapes | same | same | same |
| Testbench line and branch coverage | at least 90% | 98.98% and 98.73% | 98.98% and 98.73% | 98.98% and 98.73% | 98.96% and 98.68% | 98.96% and 98.68% | 98.9% and 98.7% | 98.9% and 98.6% |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 (seed 2: 29 and 19) | 30 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | 30 of 30 and 20 of 20 | 28 of 30 and 20 of 20 |
| Cells that drive nothing, spares aside | none (release 1.3) | 0 (498 spares in 77 groups and 4 output groups) | 0 (612 spares in 96 groups and 4 output groups) | 0 | 0 | 18 ties | 18 ties | 0 |
| ECO: cells added, removed, nets rerouted | goals of each ECO's plan | |  |  | | 0, 0, 149 (goals 0, 0, 300) | 854, 18, 1,149 (2,200, 2,000, 2,500) | |
| ECO or grade: layers, ports, pins, outline | unchanged (`frozen`) | ports and pin order of 2.0 (`frozen`), own outline | own outline, pins and pin order (no `frozen` table) | ports, pins, pin order and outline of 1.3 | ports, pins, pin order and outline of 1.2 | unchanged, base layers included | placement kept but 1,356 fillers | |

Releases 1.5 and 2.2 keep the layouts of 1.4 and 2.1 but for four reset pins, so their figures are those
of their parts except where this table says otherwise. Figures are from run 85 (each whole sign-off with
`--record`, the own checks and the read-back in the working copies); run 87 is `make signoff` of all nine
levels in a clean clone.

| Target | Specification | Release 2.2 | Release 1.5 |
|---|---|---|---|
| `CONFIG_STATE` in the first access after `presetn` alone, the core holding its set | 0x8 | 0x8 at eight `clk` phases (`+test=reset_apb`; release 2.1 reads 0x0) | 0x8 at eight `clk` phases (release 1.4 reads 0x0) |
| Core clock, slow corner | 8.70 ns; 7.69 ns for 1.5 | +0.731 ns | +0.424 ns |
| Hold, every mode and corner | met; at least 0.05 ns for 2.2 | +0.088 ns (fast) | +0.069 ns (fast, `shift`) |
| Standard-cell area, outline, utilization | as the part | 684,005 um2, 4,174,894 um2, 65.51% | 705,831 um2, 3,445,380 um2, 54.65% |
| Power at full load | at most 113.0 mW for 2.2; at most 115 mW for 1.5 | sign-off 113.25 mW, open; own check 113.2 mW (cells 44.9, SRAMs 68.4, estimate) | sign-off 110.9 mW; own check 110.9 mW (cells 53.4, SRAMs 57.5, estimate) |
| Idle, half-width region of interest | at most 15% and 60% of full load | 11.2% (5.04 of 44.86 mW), 56.1% | 12.6% (6.74 mW, at most 8.06 mW), 57.7% |
| Static IR drop, port skew | at most 3%, 0.5 ns | 0.31%, 0.41 ns | 0.21%, 0.22 ns |
| Clock gates, scan | 90%, four chains | 91.5% of 5,966; chains of 1,491 and 1,492, no wrong bit | 91.7% of 5,929; chains of 1,482 and 1,483, no wrong bit |
| Floorplan and scan check, routed | pass | 31,402 checks, 0 failed | 31,213 checks, 0 failed |
| DRC and LVS | clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | 29 of 30 and 20 of 20; the survivor is proved equivalent by `make mutant-proofs` |
| ECO: cells added, removed, nets rerouted | 0, 0, at most 40 | 0, 0, 4 | 0, 0, 7 |
| Layers, ports, pins, outline, placement | unchanged (`frozen`) | those of 2.1, base layers included | those of 1.4, base layers included |
| Views' read-back | within 50 ps of sign-off | PASS | PASS |

Open items and weaknesses that the runs do not show:

- Releases 1.0 to 1.4, 2.0 and 2.1 read `CONFIG_STATE` as 0x0 in the first access after `presetn` alone.
  Releases 1.5 and 2.2 differ from them in test: a capture that pulses `presetn` leaves the four
  synchronizer registers as they were, so test patterns must be generated or simulated again on the new
  netlists, and the four tied reset pins carry no testable fault (integration notes, section Releases 1.5
  and 2.2).
- Release 2.2 keeps release 2.1's open power goal (113.25 mW against 113.0 mW).

- Release 2.1's full-load power is 113.25 mW against its limit of 113.0 mW (release 2.0: 112.98 mW), so
  its sign-off ends OPEN and its release run fails. The SRAMs and the clock tree draw what release 2.0's
  do; flops' outputs and logic draw 0.39 mW more in the dense upper band of the Lab column, where Metal2
  and Metal3 carry as much wire as before at a higher density (run 79). Seventeen layouts in run 78 tried fewer hold buffers, clock
  net spacing, clock trunk layers, placement density, the islands' heights, placement without timing weights (0.3 mW less, but
  the SRAM capture registers drift from the pins and break the output capacitance limit), bounds on the
  tree's skew and a tree without the gates' insertion delay; none met the bound with timing and the
  electrical rules met.
- Release 2.1's port skew is 0.41 ns against the 0.5 ns limit (release 2.0: 0.14 ns), and global routing
  leaves a few tracks over on up to 7 gcell edges under the island row, where the router reports free
  tracks; detailed routing ends with no violation. `lab2` flush with its column, which would widen the
  channel between the islands, was not tried.

- The views of releases 1.0 to 1.3 keep the router's extraction, whose wire capacitance was a median
  6.3% above sign-off's on release 1.4's layout (run 50). Their read-backs pass within 50 ps, and they
  are not written again, since they are released; the own power figures of 1.0 to 1.3 rest on it too.
  Release 1.4's own figures are on sign-off's extraction (cells 53.40 mW at full load, where the
  router's extraction gave 53.69 mW, run 46).

- Release 1.4's power rests on the SRAMs' abstract Liberty, which is 52% of it. Its clock-pin energy
  depends on `A_MEN`, `A_WEN` and `A_REN`, which the analysis weighs by their duties as if independent.
- Releases 1.3 and 1.4 keep their worst setup path on the count memory's read (+0.226 and +0.424 ns),
  where one buffer behind `A_DOUT` drives both the capture flop and the branch to the BIST read mux. They
  are released and not laid out again; release 2.0 gives each branch a buffer of its own.
- The specification's figures for the first accepted frame after a minimum `rst_n` pulse (16 `clk`
  periods after the release at 8.70 ns, 18 at 7.69 ns) are bounds. The testbench's sweep of the `pclk`
  phase finds at most the 14th rising `clk` edge at 8.70 ns and the 15th at 7.69 ns, counting the first
  edge after the release as the first, so it checks that no phase is later than the bound, not that the
  worst phase reaches it. The old one-phase check, in locked context, still fails a drop of a frame start
  sampled 16 `clk` periods or more after the release at 7.69 ns, which is stricter than the specification.
  The sweep needs a `pclk` period close to 20 ns that repeats with `clk` in whole picoseconds; it fails
  loudly at a period where none does.
- Release 2.0's mutant run with seed 2 leaves two survivors: the request synchronizer's first stage without
  its reset, whose only effect is a frame accepted one cycle earlier after a long `rst_n` pulse, inside the
  specification's bound, and the `blanking_short` term, which `make mutant-proofs` proves equivalent in
  the derivative's line control as in release 1.2's. Seeds 3 and 4 leave survivors that change only power
  or reset settling that the specification leaves free (run record of release 2.0).
- Releases 1.0 to 1.4 keep port buffers that timing-driven placement pulled away from their pins (in
  release 1.4, 96 ports more than 200 um away, `out_frame_start` 1.2 mm). Their views read back within
  50 ps of sign-off, and they are released and not laid out again; release 2.0 puts a buffer beside
  every such pin.
- The worst hold slack is 16 ps in release 1.2 (12 ps in 1.1), on the path that release 1.1's ECO added
  (`stream_option` into the raw delay line's tag), and 26 ps on release 1.2's new path beside it. A
  metal-only change may not pad it. Release 1.3 keeps 88 ps.
- Release 1.1's ECO copies the line control's frame-accept decode (49 cells) for the new option bit, since
  synthesis built that decode differently in the two netlists and the ECO reuses only start nets of the
  same structure.
- Release 1.2 leaves no spare mux near the output registers, and its select path runs through a chain of
  three spare buffers; its setup slack is 2.09 ns. Release 1.3 has 20 unused muxes within 300 um of them.
- The 18 tie cells that release 1.1's repair left without a load remain in releases 1.1 and 1.2.
- Global routing ends a few tracks over on one or two gcell edges that still have free tracks (release
  1.0: one track; release 1.3: one track after its repairs); detailed routing ends with no violation.
- Liberty views model `func` at three corners and `shift` at slow and fast (from release 1.1); `capture`
  has none. The hand-off SPEF has nominal capacitance.
- The SRAM power is an estimate from the kit's abstract Liberty; the analysis reads a copy of it with a
  register behind the read data, so that their activity reaches the cells they drive.
- The testbench checks the SRAMs' line-end reads through BIST, not the count of reads and writes at the
  SRAM pins. Mutant runs with seeds 2 to 7 on release 1.2 still leave survivors that the testbench cannot
  reach or that are equivalent (listed in the run record of release 1.2).
- Clock-gating coverage is 1.3 to 1.4 points above its target.
- The kit's density rules were not run, and the block carries no metal fill.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `fdms.sv` is the top |
| `tb/` | self-checking testbench (`fdms_tb.sv`, twelve runs) and the RTL file list |
| `model/` | Python reference model, its unit tests and the case generator |
| `tests/cases/` | generated testbench cases, bad inputs of the project's own checks, the top of the views' read-back, the mutants of the equivalence proofs |
| `constraints/` | SDC for the modes `func`, `shift` and `capture`, and the flow's own SDC |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree, routing, congestion map and view scripts |
| `views/` | the text hand-off views of releases 1.0 to 2.2 (LEF, Liberty, SDC, scan chains), generated by `make committed-views`, `make eco-committed-views`, `make eco2-committed-views`, `make grade-committed-views`, `make lp-committed-views`, `make wide-committed-views`, `make compact-committed-views`, `make lp-eco3-committed-views` and `make compact-eco3-committed-views` |
| `eco/` | the patches of releases 1.1 and 1.2 on the RTL, model and testbench of release 1.0, the speed grade's patch of constraints and flow settings, release 1.4's RTL patch, the wide-line derivative's patch and the area-recovered derivative's patch of floorplan, pins and flow settings, applied in that order, and the third ECO's patches of the register file and testbench on releases 1.4 and 2.1 |
| `checks/` | the project's own checks: clock gating, four-state reset, scan shift, utilization, TopMetal2, power, cells that drive nothing (the floorplan and scan check is `flow/check_floorplan.tcl`) |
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
for release 1.2 with both patches (`make eco2-function`, `signoff/fdms_eco2.toml`). For release 1.3 it
checks that the grade's patch touches no file of `tb/`, `tests/cases/` or `model/` (`make grade-scope`),
sees that check fail on a patch that does (`make grade-scope-bad-input`), and runs
`signoff run signoff/fdms_130.toml --only design,bench,coverage,mutants` in the grade's copy
(`make grade-function`). It does the same for release 1.4's patch (`make lp-scope`,
`make lp-scope-bad-input`, `make lp-function` with `signoff/fdms_130lp.toml`). For release 2.0 it checks
that the derivative's patch changes only the RTL, the model, the bench and its cases, the constraints, the
flow, `design.json` and the port lists of two own-check benches (`make wide-scope`), sees that check fail
on a patch that also edits the limits and a released patch (`make wide-scope-bad-input`), and runs
`signoff run signoff/fdms_wide.toml --only design,bench,coverage,mutants` in the derivative's copy
(`make wide-function`). For release 2.1 it checks that the sixth patch leaves `rtl/`, `model/`, `tb/`,
`tests/cases/`, design.json's bench and file entries and the released patches alone (`make compact-scope`),
sees that check fail on one bad patch of each kind and pass on a patch of the flow alone
(`make compact-scope-bad-input`), and runs `signoff run signoff/fdms_wide_compact.toml --only
design,bench,coverage,mutants` in its copy (`make compact-function`). For releases 1.5 and 2.2 it checks
that the third ECO's two patches change only `rtl/` and `tb/` (`make eco3-scope`), sees that check fail
on a patch of the model and on one of a released patch (`make eco3-scope-bad-input`), and runs the same
function checks in both copies (`make lp-eco3-function`, `make compact-eco3-function`). It places release
2.0 in its copy and runs the floorplan and scan check, its bad input, equivalence and `signoff run
--early` there (`make wide-ci-flow`), and runs `signoff run --early` on the synthesized netlist of each
level that it does not place, 1.1 to 1.5, 2.1 and 2.2 (`make early-netlists`); those levels' floorplans
and chains are checked on their routed layouts in `make signoff`. Every copy applies the released
patches with no fuzz allowed, so a hunk that no longer matches stops the build.

`make signoff` rebuilds everything from the checkout to GDS and runs the whole sign-off, the project's own
checks (`make checks`, `make check-bad-inputs`), the manifest of the views and their read-back in the timer
for every level: release 1.0 in the checkout, the ECO of release 1.1 in its patched copy (`signoff/fdms_eco1.toml`
run from the copy's root), the metal-only ECO of release 1.2 in the copy with both patches
(`signoff/fdms_eco2.toml`), the speed grade in the copy with three patches (`signoff/fdms_130.toml`) with its
release run, release 1.4 in the copy with four (`signoff/fdms_130lp.toml`) with its release run, release
2.0 in the copy with all five (`signoff/fdms_wide.toml`) with its release run, release 2.1 in the copy
with all six (`signoff/fdms_wide_compact.toml`), and the ECOs of releases 1.5 and 2.2 in their copies
(`signoff/fdms_130lp_eco3.toml` with its release run, `signoff/fdms_wide_compact_eco3.toml`). The own
checks include the floorplan and scan check on each routed layout (`make check-routed-floorplan`). It
builds the nine layouts one after the other, then runs the levels' sign-offs and checks in four lanes of
four, four, four and three threads side by side (`make signoff-lane-1` to `-4`, logs in
`build/signoff_lane_*.log`), and ends with the release runs of 2.1 and 2.2
(`build/signoff_release_2_1.log`, `build/signoff_release_2_2.log`).
It needs `HOME` set to a writable folder: the layout extractor that sign-off runs
for LVS crashed (signal 11) in a run with `HOME` unset and passed with it set, so the target stops at
once without one. CI runs no LVS and gives its tools an empty `HOME` of their own.
`make grade-gds`, `make grade-committed-views` and `make grade-picture` build, keep the views of and draw
the grade, `make lp-gds`, `make lp-committed-views` and `make lp-picture` do the same for release 1.4,
`make wide-gds`, `make wide-committed-views`, `make wide-picture` and `make wide-power-sources` for release 2.0,
`make compact-gds`, `make compact-committed-views`, `make compact-picture` and `make compact-power-sources`
for release 2.1, `make lp-eco3-gds`, `make lp-eco3-committed-views` and `make lp-eco3-picture` for release
1.5 and the same `compact-eco3` targets for release 2.2, `make area-breakdown AREA_BEFORE=DEF` lists a layout's standard-cell area by class,
`make stage-power STAGE=5_1_grt` estimates a stage's power on the testbench's full load, and `make mutant-proofs` runs the proofs of the mutant survivors that the runs call equivalent. `make eco-gds` and `make eco2-gds`
stop after each ECO's layout, `make eco-picture` and `make eco2-picture` draw them, and
`make eco2-plan-table` writes the spare cell map of the plan.
`make views` writes the hand-off views into `build/fdms/views`: GDS, LEF, Liberty for each corner, the
scan-inserted netlist, SPEF, SDC for each mode and the scan chain description; `make check-power` adds the
power report and `make manifest` the list of views with their checksums. `make committed-views` copies the
text views into `views/`. `make groute` stops the flow at global routing, where floorplan changes are
judged. The tools and which step each one runs are listed in `tools/README.rst`.
