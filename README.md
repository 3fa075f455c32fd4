# Ruff-BTB

Ruff-BTB is the second-level branch target buffer of the core's front end. It
holds 4,096 entries in eight banks of ASAP7 SRAM macros and answers one fetch
address in every cycle, five cycles later. Entries evicted from the
first-level buffer, and its own victims, are packed by 4 KB code region into
64-byte lines and written to reserved ways of the last-level cache. An
instruction-cache miss in a spilled region reads its line back and installs
the entries again. The block is one flat level of about 52,300 cells and 21
SRAM macros, clocked at 900 MHz (1.111 ns) by `core_clk`, with a register port
on `cfg_clk`.

![Routed layout](doc/images/ruff_btb_final.png)

The picture is the routed design of run `route_freeze`: the eight bank columns
along the north edge with their shared channels, the line-store and staging
pairs and the filter in the east, the routing channel under the array, and the
port strip along the south edge, where every wide interface has its pins.

## Status

The design is **signed off**: the whole sign-off run `route_record` gave
SIGNOFF PASS, 28 checks passed and the rest not applicable (`frozen`,
`antenna`, `rebuilt`, `levels`, `faults`, and `record`, whose figures that run
wrote to `runs/signoff.csv`), and the project's own checks pass. The run
before it, `route_freeze`, passed the same 28 checks and failed only `record`,
for want of recorded figures. The RTL is frozen at commit `aa33060`, and the
outline of 403.0 x 183.1 um and the pin order are fixed. The one open item,
the capacity cost of review case SR-4, stands in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func | 1.111 ns, slack >= 0 | +28.3 ps | `route_freeze`, `route_record` |
| Hold, worst corner | slack >= 0 | +7.6 ps at FF | `route_freeze` |
| Lookup latency | at most 5 cycles | 5 (`lookup_latency_cycles`) | bench `workload` in `route_freeze` |
| Lookups per cycle | 1.0 | 1.0 | bench `workload` in `route_freeze` |
| Evictions per cycle | at least 0.5 | 0.968 | bench `workload` in `route_freeze` |
| Lookup slack, every bank, SS | >= 0 | 203 to 315 ps | `route_freeze`, `make own-checks` |
| Cells | plan 53,600, ceiling 100,000 | 52,268 synthesized | `route_freeze` |
| Utilization | 48% at RTL freeze | 48.2% | `route_freeze` |
| Outline | about 2.2:1, long edge south | core 403.0 x 183.1 um (2.20:1), die 405.2 x 188.5 um | `route_freeze` |
| SLVT share | at most 28% of cells | 6.1% | `route_freeze` |
| Static IR drop | at most 3% per rail | 1.60% VDD, 2.07% VSS | `route_freeze` |
| Routing layers | signals M1 to M7 | M7 and below | `route_freeze` |
| DRC, LVS | clean | 0 markers judged, LVS clean | `route_freeze` |

The runs are at commit `57052d4` and are recorded in [runs/](runs/README.rst).
Slack, power and IR figures through the SRAMs rest on their typical-only
views with a 10% derate and the macro powers of the limits, so they are
estimates. Ruff-BTB is one flat level, so there is no flat-timing step across
a hierarchy.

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
| `make signoff` | The layout to GDS, the whole sign-off run and the own checks |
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
