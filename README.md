# HARRIER-ACL

HARRIER-ACL is an algorithmic TCAM classifier for access control lists. It
takes one 512-bit packet header a cycle at 1.4 GHz, builds a 128-bit key,
looks the key up against up to 10,240 ternary rules held in SRAM and returns
hit, rule index and a 32-bit action in header order. Four hardened slices
(`acl_slice`, 43 SRAMs each) sit around a spine (`harrier_acl`) that holds the
key builder, the index and action tables, the merge and an AXI4-Lite register
port. The block is built on ASAP7.

![Routed top](doc/images/harrier_acl.png)

The picture shows the routed top with its four slices, drawn by `make pictures`
from the routed databases; [doc/images/acl_slice.png](doc/images/acl_slice.png)
shows a routed slice.

## Targets and results

Figures from the runs named, on this machine; each run's record in runs/ names its
commit. "Release run" below is the release 1.0 run: `make ci`, then `make signoff`, clean clone of commit 852f776 (runs/release_1_0.rst). The slice is signed off (SIGNOFF PASS in that
run); the top, and so the design, is not (SIGNOFF FAIL in that run: the drop is open,
and the record check failed on one figure missing from runs/signoff.csv, since recorded).

| Target (the specification's) | Measured | Met | Run |
|---|---|---|---|
| clk 1.4 GHz (714 ps), slice | SIGNOFF PASS: 29 checks pass (setup +14.7 ps, hold +13.0 ps, drc, lvs, gatesim 24 of 24, mutants, ir 0.73%, record) | met | release run |
| clk 1.4 GHz (714 ps), top | setup +0.8 ps and hold +0.03 ps at SS, met at every corner and mode (FF setup +87.5 ps, hold +3.8 ps); electrical, clocks (port-register skew 31.7 ps, clock slew 31.9 ps), lvs, routing, grid and drc pass (drc on 1,440 of 7,200 windows) | met | release run |
| Flat timing, both levels | SS setup -4.2 ps on 12 bus inputs, SS hold -1.1 ps on one; FF met (setup +101.5 ps, hold +4.6 ps), with the port budgets against the top's own registers as in its sign-off; the release run, with the reference among the slices' registers, read -61.3 ps and -40.0 ps | missed | `make targets-flat` on the build of commit 852f776, check of commit f940c6e (runs/flat_timing.rst); release run |
| Lookup rate 100% | 100% | met | bench `+test=workload` in sign-off's bench check, release run |
| Key to result at most 22 cycles | 20 | met | bench `+test=workload`, release run |
| No router violations | slice 0, top 0 | met | release run (sign-off's routing figures) |
| Skew 120 ps over every clk register | 86.6 ps over 38,140 clock pins, flat at SS | met | `make targets-flat`, release run |
| Insertion at most 650 ps | 594.9 ps, flat at SS | met | `make targets-flat`, release run |
| SLVT at most 32% of cells | 15.01% over both levels (slice 12.66%, top 23.35%) | met | `make targets-slvt`, release run |
| Static IR drop 3% over both levels, 1.5% at each | top 6.37% VDD and 5.30% VSS with the slices' current; slice 0.73% fed only where the top's vias land on its M6 pins; summing script (`make targets-ir`, the router's analysis) 4.232% VDD, 3.795% VSS | missed (top) | sign-off's ir check and `make targets-ir`, release run; the study: runs/top_drop.rst |
| Partitions at 56%, at most 1.2:1 | 56.08%, 394.74 x 337.77 um (133,331 um2), 1.169:1 | met | `make targets-utilization`, release run |
| Top outline at most 720,000 um2 | 799.52 x 895.86 um, 716,262 um2 | met | sign-off's goals check, release run |
| Product rules | clock layers, padding, M7 reserve and kit rules clean; clock spacing: slice 4 pairs, top 21 pairs and 4 nets without the rule | missed | `make compliance`, release run |
| Mutants 85% caught | slice 93.3%, top 93.3% | met | sign-off's mutant check, release run |
| Coverage 90% lines and branches | 100% and 100% at both levels | met | sign-off's coverage check, release run |
| Cells about 270,000 | 189,923 synthesized over all levels; 301,016 placed with buffers, tree and taps (4 x 58,710 + 66,176) | estimate | sign-off's figures, release run |

## Status

The RTL is frozen at commit e3d9f5a (doc/plan.rst, RTL freeze). Both levels are
routed at the specification's outline with no router violations, streamed to GDS
and written out as views, and integration runs both through detailed routing.

The slice is signed off: the release run printed SIGNOFF PASS for it with all 29
checks, DRC and LVS included (runs/release_1_0.rst), as the first release attempt had
on commit 4eb5083 (runs/release_attempt_1.rst).

The top is not signed off. In the release run its sign-off passed 28 checks: timing
at every corner and mode (setup +0.8 ps and hold +0.03 ps at SS), electrical, clocks,
power, lvs, routing, grid, gate-level simulation, mutants, coverage and DRC on its
1,440 windows. The static drop is open, and the record check failed because the
committed runs/signoff.csv had no row for the figure `timed_endpoints`, which no
earlier recorded run of the top had produced; that figure has since been written by
sign-off's `--record` on the same databases, but the top's full run has not been
repeated.

The top's ECO ends with two rounds on the routed wires, extracted again as sign-off
does (runs/top_fifth_round.rst), lays the M7 straps over the slices that the grid
could not (runs/top_supply.rst) and gives the vias at strap ends that a wire keeps
short one cut row fewer (runs/top_drop.rst). The top's drop analysis draws each
slice's recorded power from the top's grid and reads 6.37% on VDD and 5.30% on VSS
against 1.5%. A drop study (`make drop-study`, runs/top_drop.rst) finds the M8 and M9
mesh the largest part of it and the strap tracks over the slices that the bus wires
hold the next; more M8 would load the bus wires, which meet setup by 0.8 ps, and
closing the strap tracks for the straps left the router over a hundred thousand
violations. The analysis also puts each slice's current at the middle of each of its
M6 pins: with the same metal cut in eight pieces it reads 2.34%, still a miss. The
slice's own drop analysis is fed only where the top's vias land on its M6 pins and
reads 0.73%.

Open, each listed with its figure in `signoff/pending`: the top's drop and the summed
drop, clock spacing in the product rules, and flat timing on the south rank's bus
inputs (-4.2 ps setup, -1.1 ps hold at SS, with the port budgets against the top's own
registers as the top's sign-off holds them; runs/flat_timing.rst), and the top's hand-off
abstract, which covers M7 whole and so hides from a chip router the one track in four
that the layout keeps free for it.

## Release 1.0

Release 1.0 is commit 852f776, tagged `v1.0`. Its release run (runs/release_1_0.rst)
ran on a clean clone of that commit with an empty build folder and an empty HOME:
`make ci` passed 39 steps of 39 in 2,396 s, and `make signoff` (with `SIGNOFF_JOBS=12`)
then ran for 14,748 s and ended with 6 steps passed and 2 failed.

- Signed off: the slice, `acl_slice` (SIGNOFF PASS, 29 checks).
- Not signed off: the top, `harrier_acl`, and so the design (SIGNOFF FAIL, 28 checks
  passed). Open: the static drop, 6.37% on VDD and 5.30% on VSS against 1.5%. Failed:
  the record check, on the figure `timed_endpoints` missing from runs/signoff.csv
  (written since, the full run not repeated).
- The project's target scripts (`make targets`) miss: the summed drop (4.232% VDD,
  3.795% VSS against 3%), clock spacing (slice 4 pairs; top 21 pairs and 4 nets without
  the double-spacing rule) and flat timing (-61.3 ps setup and -40.0 ps hold at SS in
  that run, -4.2 ps and -1.1 ps with the corrected reference of runs/flat_timing.rst).
  Utilization, outline, SLVT share, skew and insertion are met.
- The scan shift runs (16 chains of the slice, 72 of the top) and the four-state run
  passed on the routed netlists.
- `make handoff` builds, for each level, in `build/handoff/LEVEL/`: `LEVEL.gds` (the
  top's with the four slices merged), `LEVEL.v`, `LEVEL.lef`, `LEVEL_SS.lib`,
  `LEVEL_TT.lib`, `LEVEL_FF.lib`, `LEVEL_SS.spef`, `LEVEL_FF.spef`, `LEVEL.func.sdc`
  and `LEVEL.shift.sdc`, with `build/handoff/MANIFEST.rst` naming the commit and the
  routed databases' checksums. The SRAM cells are empty in the GDS; their layout comes
  from the memory's own GDS (doc/integration.rst). The top's LEF covers M7 whole
  (pending row handoff_m7_reserve).

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the reference model's self-test, the four-state run,
the flow at full size through detailed routing, GDS and views at both levels,
the early sign-off checks on each placed level, the layout target checks, the
equivalence of each routed netlist with the RTL, the scan shift runs through
every chain of the routed netlists and the flow gate (negative slack or router
violations beyond the figures that a row of `signoff/pending` lists), and ends with a count of
passed and failed steps, the reset and ordering bench tests, the feed-point
check and the fault runs of the utilization and feed-point checks included.

`make signoff` rebuilds both levels to GDS, runs the full sign-off at each
level and then the project's own target scripts, the scan shift runs and the
four-state run. It is not part of `make ci`; in the release run, at twelve jobs, the slice's full sign-off took 3,402 s and the top's 11,153 s (its DRC 11,118 s of them, beside the other checks), and the whole of `make signoff` 14,748 s.

| Target | What it builds |
|---|---|
| `make synth-slice`, `make synth-top` | synthesized netlists |
| `make place-slice`, `make place-top` | placed databases and DEF |
| `make route-slice`, `make route-top` | clock tree, routing and the final databases |
| `make gds-slice`, `make gds-top` | GDS, the top with the slices merged |
| `make views-slice`, `make views-top` | LEF abstract, one Liberty view a corner, netlist and parasitics |
| `make check-slice`, `make check-top` | floorplan and scan targets of the placed levels |
| `make early-slice`, `make early-top` | sign-off's early checks on the placed levels |
| `make equiv-slice`, `make equiv-top` | equivalence of the routed netlist with the RTL |
| `make scan-shift-slice`, `make scan-shift-top` | a shift through every chain of the routed netlists at 200 MHz |
| `make eco-slice`, `make eco-top` | the scripted ECO on each routed database |
| `make targets` | utilization, SLVT share, flat timing with skew and insertion, summed IR drop and product rules |
| `make compliance` | the per-rule product compliance report of both routed levels (`make test-compliance` for its fault runs) |
| `make handoff` | GDS, netlist, LEF, Liberty at SS, TT and FF, SPEF and SDC of each level, with a manifest, in `build/handoff/` |
| `make feed-points` | regenerates the drop analysis's feed points from the top's grid (`feed-points-check` fails when they are stale) |
| `make slice-feed-points` | regenerates the slice's drop analysis feed points, where the top's vias land on its M6 supply pins, from the top's routed DEF (`slice-feed-points-check` fails when they are stale) |
| `make drop-study STUDY=NAME ...` | a variant of the top's drop analysis (scripts/drop_study.tcl; runs/top_drop.rst); a study, no check |
| `make bench-resets`, `make bench-ordering`, `make bench-activity` | the reset and ordering tests in the simulator, and the workload's switching activity |
| `make fourstate` | the four-state run with no unknown control output after reset |
| `make pictures` | the layout pictures in `doc/images/` |
| `make cases` | regenerates the scenario files in `tests/cases/` from the reference model |

Build results go to `build/`.

## Tools

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS is sign-off. Synthesis, place and route, simulation and
equivalence are run by the tools named in [tools/README.rst](tools/README.rst),
with the stock OpenROAD-flow-scripts flow and the ASAP7 platform it ships.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, for verification
- [doc/integration.rst](doc/integration.rst): clocks, resets, pins, scan and abstracts
- [doc/design_review.rst](doc/design_review.rst): the design review's findings and their tests
- [tb/README.rst](tb/README.rst): the testbench, its runs and what it does not cover
- [runs/](runs/): the table of runs (runs/runs.txt) and a record of each run that decided something
