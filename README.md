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
commit. The front end's reset mend and the SRAM check derate (commit bef6526) were laid
out in the top again (runs/top_relayout.rst), and the top's ECO now reads the routed
design again after every change (runs/top_eco_readings.rst); the slice's layout did not
change. "Slice run" below is the slice's full sign-off of commit 9c47fb7 (SIGNOFF PASS,
2,464 s at six jobs), "top run" the top's full sign-off of commit 4f00248 (SIGNOFF OPEN,
not signed off, 97 minutes at twelve jobs, with `--record`), and "targets" `make targets`
on that top's build; all on 2026-12-25 and 2026-12-26.

| Target (the specification's) | Measured | Met | Run |
|---|---|---|---|
| clk 1.4 GHz (714 ps), slice | SIGNOFF PASS: 29 checks pass (setup +14.7 ps, hold +13.0 ps, drc, lvs, gatesim 24 of 24, mutants, ir 0.73%, record) | met | slice run; drop 0.720% with the new top's feed points (run slice_ir2, `--only ir`) |
| clk 1.4 GHz (714 ps), top | setup +3.0 ps at SS (bus inputs +4.8 ps), hold +6.4 ps at SS; TT setup +64.0 ps, hold +13.3 ps; FF setup +93.1 ps, hold +8.8 ps; shift met; clocks (skew 49.6 ps, port-register skew 16.4 ps, clock slew 40.8 ps), electrical 13 of 13, lvs, routing, grid and drc pass (drc on 1,440 of 7,200 windows) | met | top run |
| Flat timing, both levels | SS setup +3.0 ps, hold +6.7 ps; FF setup +81.1 ps, hold +8.8 ps, on each level's wires as sign-off extracts them and the port budgets against the top's own registers as in its sign-off | met | targets (runs/top_eco_readings.rst for the router's own parasitics, which read -7.0 ps and -3.4 ps at SS) |
| Lookup rate 100% | 100% | met | bench `+test=workload` in sign-off's bench check, top run |
| Key to result at most 22 cycles | 20 | met | bench `+test=workload`, top run |
| No router violations | slice 0, top 0 | met | slice run, top run (sign-off's routing figures) |
| Skew 120 ps over every clk register | 75.3 ps over 38,140 clock pins, flat at SS | met | targets |
| Insertion at most 650 ps | 586.1 ps, flat at SS | met | targets |
| SLVT at most 32% of cells | 15.00% over both levels (slice 12.66%, top 23.94%) | met | targets |
| Static IR drop 3% over both levels, 1.5% at each | top 5.64% VDD and 5.05% VSS with the slices' current; slice 0.720% fed only where the top's vias land on its M6 pins; summing script (`make targets-ir`, the router's analysis) 4.062% VDD, 3.385% VSS | missed (top) | top run, slice_ir2 and targets; the study: runs/top_drop.rst |
| Partitions at 56%, at most 1.2:1 | 56.08%, 394.74 x 337.77 um (133,331 um2), 1.169:1 | met | targets |
| Top outline at most 720,000 um2 | 799.52 x 895.86 um, 716,262 um2 | met | sign-off's goals check, top run |
| Product rules | clock layers, padding, M7 reserve and kit rules clean; clock spacing: slice 4 pairs, top 7 pairs and 4 nets without the rule | missed | `make compliance` within targets |
| Mutants 85% caught | slice 93.3%, top 93.3% | met | sign-off's mutant check, slice run and top run |
| Coverage 90% lines and branches | 100% and 100% at both levels | met | sign-off's coverage check, slice run and top run |
| Cells about 270,000 | 190,864 synthesized over all levels (4 x 38,953 + 35,052); 296,284 placed with buffers, tree and taps (4 x 58,710 + 61,444) | estimate | sign-off's figures, slice run and top run |

## Status

The RTL was frozen at commit e3d9f5a and changed once since, at commit bef6526, to
mend two reset faults of the AXI front end (doc/plan.rst, RTL freeze). Both levels are
routed at the specification's outline with no router violations, streamed to GDS and
written out as views, and integration runs both through detailed routing.

The slice is signed off: the slice run printed SIGNOFF PASS with all 29 checks, DRC and
LVS included, on the same layout as release 1.0 and with the planned cell limit of the
specification's lock. The top's new layout moved where its vias land on the slices' M6
pins, so the slice's feed points were made again from it and its drop check was run
again alone (0.680% on VDD and 0.720% on VSS, run slice_ir2); the slice's full sign-off has not been repeated
with them.

The top is not signed off. The top run printed SIGNOFF OPEN with 28 checks passed, among
them slack at every corner and mode, electrical, the bench, gate-level simulation,
equivalence, crossings (with the path from `aresetn` to the response valids listed and
not verified by the check), mutants, coverage, clocks, lvs, routing and drc on its 1,440
windows. The one open check is the static drop, 5.64% on VDD and 5.05% on VSS against
1.5%, listed in `signoff/pending` with its figures.

The top's ECO (runs/top_eco_readings.rst) lays the M7 straps over the slices that the
grid could not (runs/top_supply.rst), joins them to the grid's straps across short gaps,
and then works in rounds on the routed wires: each round extracts them as sign-off does
and reads setup, hold and slew, and the ECO ends at the first clean reading, so that
nothing but fill follows it. A drop study (`make drop-study`, runs/top_drop.rst) finds
the M8 and M9 mesh the largest part of the top's drop and the strap tracks over the
slices that the bus wires hold the next; more M8 would load the bus wires, whose inputs
meet setup by 4.8 ps, and closing the strap tracks for the straps left the router over
a hundred thousand violations. `make handoff` wrote both levels' views from this layout,
and its checks of the files passed.

Also open, each listed with its figure in `signoff/pending`: the summed drop, clock
spacing in the product rules, the flow's own final report on the router's extraction
(setup -7.0 ps and hold -2.5 ps at SS, where sign-off's extraction reads +3.0 ps and
+6.4 ps), and the top's hand-off abstract, which covers M7 whole and so hides from a
chip router the one track in four that the layout keeps free for it.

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
four-state run. It is not part of `make ci`; at twelve jobs the top's full sign-off took 97 minutes in the top run (its DRC 5,770 s, beside the other checks), and in the release run the slice's took 3,402 s and the whole of `make signoff` 14,748 s.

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
| `make targets` | utilization, SLVT share, flat timing with skew and insertion (each level's parasitics extracted as sign-off does, `make targets-spef`), summed IR drop and product rules |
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
