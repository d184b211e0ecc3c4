# HARRIER-ACL

HARRIER-ACL is an algorithmic TCAM classifier for access control lists. It
takes one 512-bit packet header a cycle at 1.4 GHz, builds a 128-bit key,
looks the key up against up to 10,240 ternary rules held in SRAM and returns
hit, rule index and a 32-bit action in header order. Four hardened slices
(`acl_slice`, 43 SRAMs each) sit around a spine (`harrier_acl`) that holds the
key builder, the index and action tables, the merge and an AXI4-Lite register
port. The block is built on ASAP7.

## Targets and results

Figures from the runs named; placed figures are on estimated wires with ideal clocks.
The design is not signed off.

| Target (the specification's) | Measured | Run |
|---|---|---|
| clk 1.4 GHz (714 ps), placed WNS within about 5% | slice +42.2 ps, top +4.3 ps at SS | `make place-slice`, `make place-top` (runs/slice_rows.txt, runs/top_rows.txt) |
| Lookup rate 100% | 100.0% | bench run `+test=workload` |
| Key to result at most 22 cycles | 20 | bench run `+test=workload` |
| Slice routed, no router DRC | WNS -50.3 ps, 0 DRC | runs/slice_route.rst |
| Skew 120 ps over every clk register | 109.9 ps (flat, morning databases) | runs/targets_first.rst |
| Insertion at most 650 ps | 747.5 ps, missed | runs/targets_first.rst |
| SLVT at most 32% of cells | 13.8% over both levels | runs/targets_first.rst |
| Static IR drop 3% over both levels | 4.96% estimated, missed | runs/targets_first.rst |
| Slice utilization 56%, at most 1.2:1 | 54.7%, 1.179:1 | runs/targets_first.rst |
| Mutants 85% caught | slice 76.7%, top 80%, missed | `make mutants-slice`, `make mutants-top` |
| Cells about 270,000 placed | about 262,000 (4 x 52,000 + 54,388) at `ENTRIES` = 40 | placements above |


## Status

The RTL, the reference model, the testbench and both levels through placement
are in place; the testbench passes at both levels in sign-off. The slice has
been routed and streamed to GDS; the top's clock tree and routing are work in
progress outside this commit. Open items with their figures are in
`signoff/pending`. The RTL is not frozen.

## Building and testing

The test command is

    make ci

which runs the sign-off command's lock, design and bench checks at both
levels, the mutants, the reference model's self-test, the four-state run, the
flow at full size as far as it goes at each level, the early sign-off checks
on each placed level, the layout target checks and the equivalence checks,
and ends with a count of passed and failed steps. Other targets:

| Target | What it builds |
|---|---|
| `make synth-slice`, `make synth-top` | synthesized netlists |
| `make place-slice`, `make place-top` | placed databases and DEF |
| `make route-slice`, `make gds-slice`, `make views-slice` | the routed slice, its GDS and hand-off views |
| `make check-slice`, `make check-top` | floorplan and scan targets of the placed levels |
| `make early-slice`, `make early-top` | sign-off's early checks on the placed levels |
| `make equiv-slice`, `make equiv-top` | equivalence of the last netlist with the RTL |
| `make fourstate` | the four-state run with no unknown control output after reset |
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
- [runs/](runs/): the table of runs and a record of each run that decided something
