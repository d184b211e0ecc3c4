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

Figures from the runs named, on this machine at the commits that carry their
records in runs/. The design is not signed off.

| Target (the specification's) | Measured | Run |
|---|---|---|
| clk 1.4 GHz (714 ps), slice | setup +19.0 ps, hold +7.4 ps, met | slice sign-off, third run (runs/slice_signoff.rst) |
| clk 1.4 GHz (714 ps), top | setup -145.9 ps at SS on the packet-bus ports, hold -0.9 ps, missed | `signoff run --only slack,electrical` on the routed top (runs/top_second_round.rst) |
| Flat timing, both levels | SS setup -101.6 ps, hold -19.1 ps; FF setup +11.3 ps, hold -33.6 ps, missed | `make targets` (runs/targets_second.rst) |
| Lookup rate 100% | 100% | bench run `+test=workload` |
| Key to result at most 22 cycles | 20 | bench run `+test=workload` |
| No router violations | slice 0, top 0 | `make route-slice`, `make route-top` |
| Skew 120 ps over every clk register | 92.1 ps over 38,140 clock pins, flat at SS | `make targets` |
| Insertion at most 650 ps | 645.5 ps, flat at SS | `make targets` |
| SLVT at most 32% of cells | 15.2% over both levels (top 22.4%, slice 13.3%) | `make targets` |
| Static IR drop 3% over both levels | script reads 101.8%, not credible, open | `make targets` (runs/targets_second.rst) |
| Slice utilization 56%, at most 1.2:1 | 52.6%, 409.2 x 347.0 um, 1.179:1 | `make targets` |
| Product rules | padding and reserved M7 tracks met; clock layers and clock spacing missed | `make targets` |
| Mutants 85% caught | slice 93.3%, top 93.3% | sign-off's mutant check at each level |
| Coverage 90% lines and branches | 100% and 100% at both levels | sign-off's coverage check |
| Cells about 270,000 | 290,757 routed (4 x 57,066 + 62,493) at `ENTRIES` = 40 | route reports |

## Status

The RTL is frozen at commit e3d9f5a (doc/plan.rst, RTL freeze). Both levels
are routed at full size with no router violations, streamed to GDS and
written out as views, and integration runs both through detailed routing.

The slice passes every check of sign-off on its routed layout: the third full
run failed only its gate-level chain test, whose cause was the testbench's,
and the bench, gate-level and mutant checks then passed on the fixed bench.
The top's second full sign-off run is recorded in runs/top_signoff.rst, with
its DRC deck not finished at the time of writing. Its open items are setup on the packet-bus ports, slew on the bus wires, the product
rules for clock wiring, the drop at the slices' supply terminals, M5 shorts
where the top's wires meet the slice abstract and one clock slew, each listed with its figure in
`signoff/pending`.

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
passed and failed steps. It took 34 minutes on this machine at four threads.

`make signoff` rebuilds both levels to GDS, runs the full sign-off at each
level and then the project's own target scripts, the scan shift runs and the
four-state run. It is not part of `make ci`; the full sign-off of the slice alone took 61 minutes at four jobs.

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
| `make targets` | utilization, SLVT share, flat timing with skew and insertion, summed IR drop and product rules |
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
