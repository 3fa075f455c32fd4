# Ruff-BTB

Ruff-BTB is the second-level branch target buffer of the core's front end. It
holds 4,096 entries in eight banks of ASAP7 SRAM macros and answers one fetch
address in every cycle, five cycles later. Entries evicted from the
first-level buffer, and its own victims, are packed by 4 KB code region into
64-byte lines and written to reserved ways of the last-level cache, merged
with the region's older line there. An instruction-cache miss in a spilled
region reads its line back and installs the entries again. The block is one
flat level of about 65,300 synthesized cells and 21 SRAM macros, clocked at
900 MHz (1.111 ns) by `core_clk`, with a register port on `cfg_clk`.

![Routed layout](doc/images/ruff_btb_final.png)

The picture is the routed design of run `merge_signoff`: the eight bank
columns along the north edge with their shared channels, the line-store and
staging pairs and the filter in the east, the routing channel under the
array, and the port strip along the south edge, where every wide interface
has its pins.

## Status

The design is **signed off**. `make signoff` from a clean checkout of commit
`d36d2ec`, with `build/` empty, gave SIGNOFF PASS in run `merge_signoff`: 29
checks passed, the goal on the frozen die area among them, and `frozen`,
`antenna`, `levels`, `faults` and `record` (whose figures that run wrote to
`runs/signoff.csv`) had nothing to judge. The project's own checks passed on
the same build. Release 1.0 is commit `a527592`: `signoff run --release` on
the same build gave SIGNOFF PASS with nothing open, and every recorded figure
within 2% of the table below ([runs/release_1_0.rst](runs/release_1_0.rst)). `signoff/pending` is empty.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | 1.111 ns, slack >= 0 | +127.1 ps | `merge_signoff` | `d36d2ec` |
| Hold at FF, func and shift | slack >= 0 | +10.0 ps | `merge_signoff` | `d36d2ec` |
| Lookup latency | at most 5 cycles | 5 (`lookup_latency_cycles`) | bench `workload` in `merge_signoff` | `d36d2ec` |
| Lookups per cycle | 1.0 | 1.0 | bench `workload` in `merge_signoff` | `d36d2ec` |
| Evictions per cycle | at least 0.5 | 0.960 | bench `workload` in `merge_signoff` | `d36d2ec` |
| Region restored after single displacements | 12 of 12 | 12 (`region_entries_restored`) | bench `installs` in `merge_signoff` | `d36d2ec` |
| Lookup slack, every bank, SS | >= 0 | 248.8 to 359.7 ps | `merge_signoff`, `make own-checks` | `d36d2ec` |
| Cells | about 50,000 as placed, ceiling 100,000 | 65,531 synthesized, 85,280 placed | `merge_signoff` | `d36d2ec` |
| Utilization | 48% at RTL freeze | 50.95% (48.2% before the line merge) | `merge_signoff` | `d36d2ec` |
| Outline | about 2.2:1, long edge south, frozen | core 403.0 x 183.06 um, die 405.16 x 188.46 um (76,357 um2) | `merge_signoff` | `d36d2ec` |
| SLVT share | at most 28% of cells | 2.9% of logic cells, 2.7% with fill and taps | `merge_signoff`, `make own-checks` | `d36d2ec` |
| Static IR drop | at most 3% per rail | 1.60% VDD, 2.08% VSS (2.42% and 2.54% with half the feed points) | `merge_signoff`, `ir_half_merge` | `d36d2ec` |
| Routing layers | signals M1 to M7 | M7 and below | `merge_signoff` | `d36d2ec` |
| DRC, LVS | clean | 0 markers judged, LVS clean | `merge_signoff` | `d36d2ec` |
| Contract views | unchanged outline and pin order | LEF and pin order equal the committed ones | `merge_signoff` (`rebuilt`) | `d36d2ec` |

Slack, power and IR figures through the SRAMs rest on their typical-only
views with a 10% derate and the macro powers of the limits, so they are
estimates. Ruff-BTB is one flat level, so there is no flat-timing step across
a hierarchy. The runs are recorded in [runs/](runs/README.rst), and
[tools/README.rst](tools/README.rst) names the tools that run each step.

### Closed and open

Closed in this revision: review case SR-4 (single displacements no longer
shrink a region's LLC line; the line merge of the plan, reviewed as MR-1 to
MR-5 and MRR-1 to MRR-11 in `doc/design_review.rst`), the free-line pick case
of the line store, the SLVT share as an own check, flow constraints that
time `scan_en` at the shift rate, the ECO stage on the routed database, the
account of placed cells in `runs/cells_as_placed.rst` and the plan, and the
supply feed stated as a requirement on the parent with its margin at half
density.

Open or weak, each with its reason:

- Bank 1's lookup slack is 248.8 ps, 2.2 ps below its figure in run
  `route_freeze`; every other bank gained (`runs/merge_signoff.rst`).
- The block holds about 85,300 cells as placed against the requirements'
  50,000. The line merge added about 13,000, and about 7,400 hold buffers sit
  on scan links between flops behind different clock gates, which a stitch
  order by clock gate would remove; that change to the scan stitching was
  not made.
- Three mutants survive: two in the victim lanes, which need five victims in
  one cycle and so cannot happen at `INSTALL_WIDTH` = 2, and one in the
  line store's free-line pick that shows only with 47 lines in use, while at
  most 40 can be (`runs/merge_rtl.rst`).
- Regions of one LLC line whose differences cancel in the 14-bit check fold
  are not told apart, because the 32-bit header has no room for all 22 bits
  (review case MR-5).
- No directed run forces two filter operations on one set in back-to-back
  cycles, a row-register slot alone into a merge, or measures `evict_ready`
  while a fetch loop holds merge data (review cases MRR-5, MRR-6, MRR-10).
- SRAM timing, power and IR rest on typical-only views, so those figures
  are estimates.

## Using the repository

You need the machine's tools: `signoff` (the project's sign-off command, which
judges every result), the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), Verilator, OpenROAD (for
pictures) and rumur (for `make model`). `build/` holds every result and may
be a link to a larger disk.

| Command | What it does |
|---|---|
| `make ci` | The test command: the bench, coverage and mutants under `signoff`, the flow through global placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed DEF, the floorplan check, and the scan shift and reset tests on the placed netlist |
| `bash tb/run_bench.sh` | Every bench run in Verilator and in the four-state simulator |
| `make place`, `make final gds` | Synthesis, floorplan, scan and placement; then clock tree, routing, fill and GDS |
| `make signoff` | The layout to GDS with its ECO stage, the hand-off views, the whole sign-off run and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make own-checks` | The floorplan and scan targets, the SLVT share, the lookup slack of each bank, the timing models against the flat design, scan shift through every chain and reset from X |
| `make cell-census` | The cells of a stage's database by origin and by unit |
| `make views` | Hand-off views: LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC, GDS and the pin order |
| `make contract-views` | Copy the pin order, LEF and Liberty into `views/`, which sign-off holds each rebuild to |
| `make model-check` | The timing models at SS and FF against the flat routed design |
| `make notes` | The tables of the integration and macro placement notes, from the routed build (`NOTES_RUN` names the run) |
| `make model` | The two protocol models |
| `make picture`, `make lookup-slack` | The layout picture and the lookup slack of each bank |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): pins, formats, registers and the outcome of every collision and reset
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run for each
- [doc/model.rst](doc/model.rst): the protocol models
- [doc/integration.rst](doc/integration.rst): the hand-off views and how to integrate the block
- [doc/macro_placement.rst](doc/macro_placement.rst): where each macro stands and why, and the lookup slack of each bank
- [views/README.rst](views/README.rst): the committed contract views
- [runs/README.rst](runs/README.rst): the runs and their records
