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

The picture is the routed design of run `scan_signoff`: the eight bank
columns along the north edge with their shared channels, the line-store and
staging pairs and the filter in the east, the routing channel under the
array, and the port strip along the south edge, where every wide interface
has its pins.

## Status

The design is **signed off** at release 1.1, which orders the scan chains
along the clock tree. `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit `49dedb5`, with `build/` empty, gave SIGNOFF PASS in run
`scan_signoff`: 28 checks passed, the goal on the frozen die area among them,
and `frozen`, `antenna`, `levels`, `faults` and `record` (whose figures that
run wrote to `runs/signoff.csv`) had nothing to judge. `lock` had nothing to
judge there either, because that clone stood where the locked files are not
found. The project's own checks passed on the same build. Release 1.1 is
commit `f1a7a12`: `signoff run --release` on the same build, from a clone of
that commit, gave SIGNOFF PASS with nothing open, `lock` passing and every
recorded figure within 2% of the table below
([runs/release_1_1.rst](runs/release_1_1.rst)). Release 1.0 is commit
`a527592`. `signoff/pending` is empty. The testbench is that of release 1.0
and is now locked.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, func | 1.111 ns, slack >= 0; release 1.1 at least +100 ps | +115.6 ps | `scan_signoff` | `49dedb5` |
| Hold at FF, func and shift | slack >= 0; the block keeps +5 ps for the parent | +9.8 ps | `scan_signoff` | `49dedb5` |
| Lookup latency | at most 5 cycles | 5 (`lookup_latency_cycles`) | bench `workload` in `scan_signoff` | `49dedb5` |
| Lookups per cycle | 1.0 | 1.0 | bench `workload` in `scan_signoff` | `49dedb5` |
| Evictions per cycle | at least 0.5 | 0.960 | bench `workload` in `scan_signoff` | `49dedb5` |
| Region restored after single displacements | 12 of 12 | 12 (`region_entries_restored`) | bench `installs` in `scan_signoff` | `49dedb5` |
| Lookup slack, every bank, SS | >= 0; release 1.1 at least 200 ps | 250.5 to 345.9 ps | `scan_signoff`, `make own-checks` | `49dedb5` |
| Cells | about 50,000 as placed, ceiling 100,000 | 65,615 synthesized, 78,568 placed | `scan_signoff` | `49dedb5` |
| Hold cells on scan links | release 1.1 at most 1,500 | 35 | `scan_signoff`, `make cell-census` | `49dedb5` |
| Workload power at TT | release 1.1 not above release 1.0 | 113.5 mW | `scan_signoff` | `49dedb5` |
| Utilization | 48% at RTL freeze | 50.38% | `scan_signoff` | `49dedb5` |
| Outline | about 2.2:1, long edge south, frozen | core 403.0 x 183.06 um, die 405.16 x 188.46 um (76,357 um2) | `scan_signoff` | `49dedb5` |
| SLVT share | at most 28% of cells | 3.5% of logic cells, 2.6% with fill and taps | `scan_signoff`, `make own-checks` | `49dedb5` |
| Static IR drop | at most 3% per rail | 1.60% VDD, 2.08% VSS | `scan_signoff` | `49dedb5` |
| Routing layers | signals M1 to M7 | M7 and below | `scan_signoff` | `49dedb5` |
| DRC, LVS | clean | 0 markers judged, LVS clean | `scan_signoff` | `49dedb5` |
| Contract views | unchanged outline and pin order | LEF and pin order equal those of release 1.0; Liberty refreshed | `scan_signoff` (`rebuilt`) | `49dedb5` |
| Scan chains | lengths, ends and inversion as released | all nine equal `flow/scan_chains.txt` | `scan_signoff`, `make scan-shift` | `49dedb5` |

Slack, power and IR figures through the SRAMs rest on their typical-only
views with a 10% derate and the macro powers of the limits, so they are
estimates. Ruff-BTB is one flat level, so there is no flat-timing step across
a hierarchy. The runs are recorded in [runs/](runs/README.rst), and
[tools/README.rst](tools/README.rst) names the tools that run each step.

### Release 1.1 against release 1.0

| Figure | Release 1.0 (`merge_signoff`, `d36d2ec`) | Release 1.1 (`scan_signoff`, `49dedb5`) |
|---|---|---|
| Hold cells on scan links | 7,426 | 35 |
| Placed cells without taps and fill | 85,280 | 78,568 |
| Scan inputs under 10 ps of hold at FF before hold repair | 3,838 | 20 |
| Distance between linked scan flops | 66.6 mm | 82.3 mm |
| Workload power at TT | 113.55 mW | 113.51 mW |
| Setup at SS, func | +127.1 ps | +115.6 ps |
| Hold at FF, func and shift | +10.0 ps | +9.8 ps |
| Lookup slack, worst bank | 248.8 ps (bank 1) | 250.5 ps (bank 2) |
| Static IR drop, VDD and VSS | 1.60%, 2.08% | 1.60%, 2.08% |
| Utilization | 50.95% | 50.38% |
| SLVT share of logic cells | 2.9% | 3.5% |

The RTL, testbench, outline, floorplan, macro places, pin order and clock
tree are those of release 1.0. To rebuild release 1.0, check out commit
`a527592`, empty `build/` and run `make signoff NUM_THREADS=8`. The layout
repeats exactly at a fixed thread count, and `signoff run --release` then
compares it with the figures of that commit's `runs/signoff.csv`.

### Closed and open

Closed in release 1.1: the hold buffers on scan links (7,426 to 35) by the
chain order along the clock tree, with the tree kept (review cases R11-1,
R11-2 and R11-5 in `doc/design_review.rst`, runs `scan_links_release_1_0`,
`scan_order` and `scan_signoff`); the released length, ends and inversion of
each chain held by the shift test, and the interface corrected on which
chains invert (R11-3); the ECO's hold target of 6 ps for the +5 ps that the
parent takes, stated in the integration notes (R11-4); the README's claim of
a tag that the repository does not hold.

Open or weak, each with its reason:

- The block holds 78,568 cells as placed against the requirements' 50,000.
  Synthesis alone gives 65,277, and slew, hold, setup, clock and port buffers
  add the rest (`doc/plan.rst`, Placed cell estimate).
- Removing the scan-link hold cells barely changed workload power (0.04 mW):
  those cells sit on flop outputs that switch little in the `workload` run.
  The layout added 732 cells elsewhere, most as hold buffers between flops and
  at the SRAM inputs, and the SLVT share rose from 2.9% to 3.5%
  (`runs/scan_order.rst`, `runs/scan_signoff.rst`).
- The scan links need 24% more wire between their flops. The routed length of
  the scan branches was not separated from the functional nets that share
  them.
- Bank 2's lookup slack is 250.5 ps, 35.6 ps below release 1.0 and 0.7 ps
  below its figure in run `route_freeze`; the release target of 200 ps holds.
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
- Sign-off's `rtl` check proves all but three CAM registers against the RTL
  and covers those by random runs alone. The project's own check,
  `make equiv EQUIV_NETLIST=build/ruff_btb/final.v`, proves the whole final
  netlist with `scan_en` held at 0 (`runs/scan_signoff.rst`).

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
| `make own-checks` | The floorplan and scan targets, the SLVT share, the lookup slack of each bank, the timing models against the flat design, scan shift through every chain against the released chain table, and reset from X |
| `make equiv` | Equivalence of the placed netlist with the RTL, scan held off; `EQUIV_NETLIST` names another netlist, such as the final one |
| `make cell-census` | The cells of a stage's database by origin and by unit |
| `make scan-links` | The scan links of a routed database by the clock nets and gates of their flops, with hold at FF |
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
