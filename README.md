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
commit. The slice is signed off (SIGNOFF PASS from a clean clone); the top, and so the
design, is not.

| Target (the specification's) | Measured | Met | Run |
|---|---|---|---|
| clk 1.4 GHz (714 ps), slice | SIGNOFF PASS: 29 checks pass (setup +14.7 ps, hold +13.0 ps, drc, lvs, gatesim, mutants, ir, record) | met | `make signoff` in the first release run, clean clone of commit 4eb5083 (runs/release_attempt_1.rst) |
| clk 1.4 GHz (714 ps), top | setup +0.8 ps at SS, hold +0.03 ps at SS, met at every corner and mode; no slew miss; lvs, routing, grid and drc pass (drc on 1,440 of 7,200 windows); clock checks (port-register skew, clock slew) passed on the fourth round's layout, not rerun | met | `signoff run --only ir,slack,electrical,routing,lvs,drc,grid`, viafix, commit 79f4089 (runs/top_drop.rst); clocks: top_rH, commit da0aaf0 |
| Flat timing, both levels | SS setup -4.2 ps on 12 bus inputs, SS hold -1.1 ps on one; FF met (setup +101.5 ps, hold +4.6 ps); port budgets against the top's own registers as in its sign-off (with the reference among the slices' registers the check read -61.3 ps and -40.0 ps) | missed | `make targets-flat` on the build of commit 852f776 (runs/flat_timing.rst) |
| Lookup rate 100% | 100% | met | bench run `+test=workload` (tb/README.rst) |
| Key to result at most 22 cycles | 20 | met | bench run `+test=workload` |
| No router violations | slice 0, top 0 | met | `make route-slice`, `make route-top` (the ECO with the straps), commit 7db4232 |
| Skew 120 ps over every clk register | 86.6 ps over 38,140 clock pins, flat at SS | met | `make targets-flat` on so_end7's layout, commit e9cf384, and on commit 7db4232 (same figure) |
| Insertion at most 650 ps | 594.9 ps, flat at SS | met | `make targets-flat` on so_end7's layout, commit e9cf384, and on commit 7db4232 (same figure) |
| SLVT at most 32% of cells | 15.2% (second round) | met, not rerun | `make targets` (runs/targets_second.rst) |
| Static IR drop 3% over both levels, 1.5% at each | top 6.37% VDD and 5.30% VSS with the slices' current (straps2, viafix); slice 0.73% VDD and 0.71% VSS fed only where the top's vias land on its M6 pins (slice_feeds); summing script (`make targets-ir`, the router's analysis) 4.232% VDD, 3.795% VSS | missed (top) | sign-off's ir check: straps2, commit 7db4232, viafix, commit 79f4089 (runs/top_drop.rst), slice_feeds, commit 528a507; `make targets-ir`, commit 7db4232 |
| Partitions at 56%, at most 1.2:1 | 56.04%, 394.74 x 337.77 um (133,331 um2), 1.169:1 | met | `make targets-utilization` (runs/slice_outline_56.rst) |
| Top outline at most 720,000 um2 | 799.52 x 895.86 um, 716,262 um2 | met | top floorplan, third round |
| Product rules | clock layers, padding, M7 reserve and kit rules clean; clock spacing: slice 4 pairs, top 21 pairs and 4 nets without the rule | missed | `make compliance` on so_end7's layout, commit e9cf384, and on commit 7db4232 (same counts) |
| Mutants 85% caught | slice 93.3%, top 93.3% | met | sign-off's mutant check at each level |
| Coverage 90% lines and branches | 100% and 100% at both levels | met | sign-off's coverage check |
| Cells about 270,000 | 290,757 routed at the freeze (4 x 57,066 + 62,493) at `ENTRIES` = 40 | estimate | route reports, second round |

## Status

The RTL is frozen at commit e3d9f5a (doc/plan.rst, RTL freeze). Both levels are
routed at the specification's outline with no router violations, streamed to GDS
and written out as views, and integration runs both through detailed routing.

The slice is signed off: a release run from a clean clone of commit 4eb5083 (`make ci`,
37 passed, then `make signoff`) printed SIGNOFF PASS for it with all 29 checks, DRC and
LVS included (runs/release_attempt_1.rst). That run was stopped by hand ten minutes
into the top's sign-off, since the top's DRC could not have ended within the session,
so release 1.0 was not made in that run.

The top's ECO ends with two rounds on the routed wires, extracted again as sign-off
does (runs/top_fifth_round.rst), and then lays the M7 straps over the slices that the
grid could not (runs/top_supply.rst). Sign-off meets timing at every corner and mode
on the committed layout (setup +0.8 ps and hold +0.03 ps at SS, no slew miss, run
straps2, commit 7db4232), and its lvs, routing and grid checks pass there; its figures are recorded in
runs/signoff.csv.

The top's drop analysis had left the slices' current out, and so read 1.72%; it now
draws each slice's recorded power from the top's grid, and the top reads 6.37% on VDD
and 5.30% on VSS against 1.5% (17.56% and 16.29% before the straps were laid). A drop
study (`make drop-study`, runs/top_drop.rst) finds the M8 and M9 mesh the largest part
of it and the strap tracks over the slices that the bus wires hold the next; more M8
would load the bus wires, which meet setup by 0.8 ps, and closing the strap tracks for
the straps left the router over a hundred thousand violations. The analysis also puts
each slice's current at the middle of each of its M6 pins: with the same metal cut in
eight pieces it reads 2.34%, still a miss. The slice's own drop analysis is fed only
where the top's vias land on its M6 pins and reads 0.73% (run slice_feeds).
The top's DRC now passes on the windows it ran: the last 3 V7.M7.EN.1 markers of
run straps2 are gone since the ECO gives the vias at strap ends that a wire keeps short
one cut row fewer (run viafix, commit 79f4089). Open at the top, each listed with its figure in `signoff/pending`: the drop,
clock spacing in the product rules and flat timing on the south rank's bus inputs
(-4.2 ps setup, -1.1 ps hold at SS, now that the flat check holds the port budgets
against the top's own registers as the top's sign-off does; runs/flat_timing.rst).
Release 1.0 has not been made: its run (`make ci`, then `make signoff`) has not yet
been run to its end, since the top's DRC alone takes over two and a half hours at
twelve jobs.

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the reference model's self-test, the four-state run,
the flow at full size through detailed routing, GDS and views at both levels,
the early sign-off checks on each placed level, the layout target checks, the
equivalence of each routed netlist with the RTL, the scan shift runs through
every chain of the routed netlists and the flow gate (negative slack or router
violations that `signoff/pending` does not list), and ends with a count of
passed and failed steps, the reset and ordering bench tests, the feed-point
check and the fault runs of the utilization and feed-point checks included.

`make signoff` rebuilds both levels to GDS, runs the full sign-off at each
level and then the project's own target scripts, the scan shift runs and the
four-state run. It is not part of `make ci`; the slice's full sign-off took 97 minutes at four jobs in the first release run (its DRC ran for 93 of them, beside the other checks), and the top's DRC alone took 9,323 s at twelve jobs (run drc_top1).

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
