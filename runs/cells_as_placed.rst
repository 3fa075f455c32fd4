Cells as placed, by origin and by unit
======================================

Synthesis gives Ruff-BTB 52,268 cells (16,762 of them registers) and 21 SRAM
macros. The routed layout of the frozen design (commit ``0ef555e``, the layout
of run ``route_freeze``) holds 77,603 cells without fill and taps, half as
many again. This run accounts for the 25,335 cells that layout adds, removes
three groups whose cause lies in the flow's settings, and leaves the layout
with 70,383 cells that pass sign-off's slack and electrical checks.

Counting
--------

Synthesis keeps the module path in every cell name (``u_pack.u_cam._09004_``),
and each layout step names its own cells by a prefix: ``input`` and
``output`` for port buffers, ``rebuffer`` and ``remap`` for setup repair,
``load_slew`` and ``max_cap`` for slew and load repair, ``clkbuf`` for the
clock tree and ``hold`` for hold repair. ``scripts/cell_census.tcl`` reads a
stage's database and counts every instance by origin and by unit::

    make cell-census CENSUS_DATABASE=build/ruff_btb/place.odb

A hold cell is counted at the end of its path: a macro input, a scan input
(``SI``, also behind the chain's inverter), an output port, a path from an
input port, or else a path between flops. It belongs to the unit of its load.
A port or repair cell belongs to the unit of the cell that drives it, or of its
load where the driver is a port or top-level logic. Cells on the ``scan_en``
tree and the clock trunk form rows of their own, because they serve every
unit. A leaf clock buffer belongs to the unit of its first register.

Cells by origin
---------------

Both columns count the routed database. Taps, fill and decaps are not cells
of the design and are counted apart below the table.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Origin
     - Before
     - After
     - Added at
   * - Synthesized cells that stay
     - 51,485
     - 51,936
     - synthesis
   * - of these, flops swapped for scan flops (same count, ``SDFH`` masters)
     - 16,762
     - 16,762
     - floorplan
   * - Tie cells, one for each tied pin
     - 27
     - 27
     - placement
   * - Port buffers
     - 1,087
     - 1,093
     - placement
   * - Setup buffers and inverters
     - 10,981
     - 1,757
     - placement, clock tree
   * - of these, on the ``scan_en`` tree
     - 2,719
     - 10
     -
   * - Logic rebuilt by setup repair
     - 589
     - 298
     - placement, clock tree
   * - Slew repair
     - 694
     - 3,832
     - placement
   * - Capacitance repair
     - 0
     - 1
     - placement
   * - Fanout and wire length repair (no limit set)
     - 0
     - 0
     -
   * - Clock buffers (``BUFx12``), clock inverters
     - 1,343, 0
     - 1,308, 0
     - clock tree
   * - SRAM clock buffers
     - 21
     - 21
     - clock tree
   * - Hold, at macro inputs
     - 3,086
     - 1,842
     - clock tree, routing
   * - Hold, at scan inputs
     - 7,049
     - 6,908
     - clock tree, routing
   * - Hold, from input ports
     - 505
     - 854
     - clock tree, routing
   * - Hold, to output ports
     - 0
     - 0
     -
   * - Hold, between flops
     - 736
     - 506
     - placement to routing
   * - Antenna diodes (the kit has no antenna rules)
     - 0
     - 0
     -
   * - **Cells as placed and routed**
     - **77,603**
     - **70,383**
     -
   * - Taps and end caps
     - 9,068
     - 9,068
     - floorplan
   * - Fill (no decaps)
     - 1,188,237
     - 1,199,713
     - final

The synthesized count falls by 783 (before) and 332 (after) because setup
repair rebuilds cones of logic and takes out some of synthesis's buffers.
Repair also resizes cells without changing their number: 20,033 at placement
before, 17,988 after. The slew repair answers slew violations (513 before,
2,054 after), 349 capacitance violations after, and nets that meet their
limit too narrowly for the wire that routing adds. Most of it sits on long
wires: of the 2,068 nets that it buffers after the change, 2,010 get fewer
than five buffers. No fanout or wire length limit is set, so none of those
repairs ran.

Cells by unit
-------------

The synthesized column counts the netlist that layout starts from. A unit's
placed count takes in the cells that layout added for it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Synthesized
     - Placed before
     - Placed after
   * - ``u_pack``
     - 16,097
     - 22,084
     - 21,175
   * - ``u_unpack``
     - 9,257
     - 12,910
     - 11,655
   * - ``u_bank_0`` to ``u_bank_7``
     - 18,007
     - 27,407
     - 24,622
   * - ``u_victim_lanes``
     - 2,110
     - 2,823
     - 2,760
   * - ``u_regs``
     - 2,484
     - 2,758
     - 2,749
   * - ``u_llc``
     - 1,339
     - 2,609
     - 2,535
   * - ``u_filter``
     - 697
     - 1,086
     - 973
   * - ``u_lookup``
     - 841
     - 1,032
     - 1,070
   * - ``u_init`` and the reset synchronizers
     - 35
     - 160
     - 54
   * - Top level (port inverters and their buffers)
     - 1,401
     - 1,660
     - 1,869
   * - ``scan_en`` tree
     - 0
     - 2,773
     - 640
   * - Clock trunk
     - 0
     - 301
     - 281
   * - **All**
     - **52,268**
     - **77,603**
     - **70,383**

In the packer most added cells are hold buffers (3,878 of 5,142 after the
change), at the inputs of the line store and at the scan inputs of its
queues. In the banks the added cells split about evenly between hold (3,105,
at the data and tag macros and on scan links) and buffering of the long
lookup and install wires (3,317).

What was removed
----------------

Three changes in the flow's settings remove 7,220 cells, and a fourth keeps
hold from the inputs met at sign-off. Each trial ran from synthesis (or the
first changed stage) to the final report with ``make final NUM_THREADS=4``.

``scan_en`` tree (``constraints/ruff_btb_flow.sdc``)
    The layout constraints timed ``scan_en`` as a core_clk input with 40% of
    the 1,111 ps period outside. It reaches 16,762 scan flops and the clock
    gates, so repair built it a timing tree of 2,773 cells, and its 18 paths
    into the register port's flops still missed by up to 17 ps. ``scan_en``
    changes only between shift and capture, and both run on the 100 MHz shift
    clock. The constraints now give it 40% of the 10 ns shift period outside
    and bound its paths by one shift period (``set_max_delay``). Its tree is
    now built for slew and load alone, in 640 cells. Sign-off holds
    ``scan_en`` constant in both modes, so no sign-off figure depends on this
    bound. A multicycle path was tried first and failed, because the bound
    from core_clk to cfg_clk (1,111 ps) takes precedence over it: the flow
    then missed by 3.4 ns at the register port.

Repairs during global placement (``flow/place.tcl``)
    The timing-driven global placement resized and buffered the netlist
    while the cells still overlapped, and kept what it did: 10,585 buffers and
    inverters, of which 9,810 were left after placement. Setup repair takes
    buffers out only on paths that fail, so most of them stayed. The placement
    now runs with ``-keep_resize_below_overflow 0``: it still weights nets by
    timing but leaves the netlist to the repairs after legal placement. Setup
    buffers fell from 10,981 to 1,757. Slew repair, which now meets the long
    wires first, grew from 694 to 3,832, and setup slack at SS stayed positive.

SRAM clock feed (``flow/cts.tcl``, ``sram_feed_levels``)
    Each SRAM clock buffer was fed from the net two levels above the nearest
    leaf. It is now fed from three levels above, so the macro's clock comes
    earlier against the registers that write it, and the 50 ps hold of the
    macro inputs takes fewer cells. On the same placement the macro-input hold
    cells fell from 2,540 to 1,842 (and from 2,181 to 911 on the placement of
    the ``scan_en`` trial). Setup into every macro keeps at least 130 ps. Four
    levels took the macro-input hold to 1,316 but added 1,300 hold cells
    elsewhere and cost 30 ps of setup slack, so three were kept.

Port budgets at routing (``flow/route.tcl``, ``flow/final.tcl``)
    The first sign-off of the new layout failed hold from the inputs::

        FAIL  slack        30 of 36 items passed, 872 s
          fail hold/func/SS: -0.011043 ns (at least 0), evict_entry0[67] to u_pack.g_lane[0].captured[67]$_DFF_P_/D; 3 of 36532 endpoints miss, by 0.02751 ns in all
          fail hold/func/FF: -0.010216 ns (at least 0), llc_rsp_data[224] to u_llc.response_data[224]$_DFF_P_/D; 9 of 36532 endpoints miss, by 0.03853 ns in all

    The port budgets count from the register that arrives nearest the mean
    clock arrival, and the flow chose it as it read the constraints, before
    any wire had a value. Sign-off chooses it on extracted wires, and the
    registers behind the LLC response gate arrive 42 ps after it at FF, so the
    flow's final report showed +8.9 ps where sign-off found -10 ps. Routing
    now reads the constraints again once the global-route wires have values,
    and so does the final report after extraction. Hold repair then buffered
    those inputs (854 port-input hold cells against 533) and dropped the 340
    hold cells that it had put on output ports.

A lower hold margin at the clock tree (10 ps to 5 ps) was tried and dropped.
The tree stage then added 620 fewer hold cells and routing 960 more, with its
own margin of 5 ps on global-route wires, so the total grew by 330, and the
final hold at FF came out at -0.3 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Trial
     - Cells
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Kept
   * - Before (frozen layout)
     - 77,603
     - -17.1
     - +7.4
     -
   * - ``scan_en`` bound
     - 73,723
     - +81.5
     - +5.2
     - yes
   * - and hold margin 5 ps at the tree
     - 74,056
     - +44.9
     - -0.3
     - no
   * - and SRAM feed three levels up
     - 74,589
     - +89.4
     - +3.6
     - yes
   * - and no repairs in global placement
     - 70,365
     - +78.4
     - +8.9
     - yes, but sign-off hold -11 ps
   * - the same with two levels
     - 70,753
     - +69.6
     - -6.9
     - no
   * - the same with four levels
     - 71,371
     - +47.9
     - +7.6
     - no
   * - and port budgets read again at routing
     - 70,383
     - +83.7
     - +8.4
     - yes (final)

The slack columns are the flow's final report (extracted parasitics, 5% OCV,
the layout constraints). Before the change its worst setup paths were the 18
``scan_en`` paths, which only the layout constraints time. Trials on one
placement differ by a few hundred cells in setup and hold repair from run to
run of the clock tree, which is why the SRAM feed was judged on pairs with
equal placement.

Timing after the change
-----------------------

The flow's final report::

    Final: SS setup worst     83.7 ps, total negative        0.0 ps, 0 failing endpoints
    Final: SS hold  worst     29.1 ps, total negative        0.0 ps, 0 failing endpoints
    Final: FF setup worst    290.5 ps, total negative        0.0 ps, 0 failing endpoints
    Final: FF hold  worst      8.4 ps, total negative        0.0 ps, 0 failing endpoints

Sign-off's slack and electrical checks on the final layout (``signoff run
signoff/ruff_btb.toml -j 4 --only slack,electrical --out
build/signoff/cells_check``)::

    PASS  electrical   13 of 13 items passed, 914 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 915 s
    figures: period_ns=1.111 setup_slack_ns=0.088115 hold_slack_ns=0.003563
    SIGNOFF PARTIAL ruff_btb (not signed off): 2 passed; not run: ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - Before (run ``route_freeze``)
     - After
   * - Setup slack, func, SS / TT / FF
     - +28.3 / +208.8 / +277.4 ps
     - +88.1 / +229.3 / +288.3 ps
   * - Hold slack, func, SS / TT / FF
     - +22.6 / +13.6 / +7.6 ps
     - +31.8 / +15.7 / +3.6 ps
   * - Cells without fill and taps
     - 77,603
     - 70,383
   * - Cell area without fill and taps
     - 11,890 um2
     - 11,523 um2
   * - Cells, taps and macros
     - 35,583 um2
     - 35,217 um2

Setup gains 60 ps at SS. Hold at FF loses 4 ps: its worst endpoint is now one
address pin of bank 7's data macro (``u_bank_7.head_stored[6]`` to
``addr_in[1]``, +3.6 ps), and the next is a scan link at +7.4 ps. Only that
endpoint lies under 5 ps, so the fewer cells were judged the better trade.
The worst lookup slack at SS is 304, 306, 338, 270, 303, 313, 258 and 249 ps
for banks 0 to 7 (``make lookup-slack`` on the final database), against 267,
251, 251, 315, 284, 203, 233 and 238 ps before. The global route before repair
ends with 13 overflowing edges where it had none, and detailed routing ends
with no violation.

What remains
------------

Hold at scan inputs, 6,908 cells, is now the largest group. The chains are
stitched by location, and 9,391 of their 16,753 links join flops behind
different clock gates (or a gated and an ungated flop), whose branches of the
tree arrive up to about 65 ps apart at FF. Those links carry 6,937 hold
buffers, on 4,782 of them. The 1,018 links between different leaf buffers
under one gate carry 10, and the 6,344 links on one leaf buffer none. A
stitching order that keeps each gate's flops together within a band would
remove most of them. That changes the stitching script and the chain order,
not a setting, and was not tried here.

The other groups have causes that the settings do not remove. Hold at the 2,800
macro inputs follows from their 50 ps hold time, hold at the inputs from the
port budgets of 0 ps at the mean clock arrival, and the port buffers from
sign-off's rule that every digital port has one. The slew repair buffers long
wires in a block that is bound by its wires, and setup repair answers
synthesis, which leaves the netlist 99 ps short of the period before layout.
Each constant register input gets its own tie cell (27, at
``u_regs.event_hold``).

On the new placement the floorplan and flow checks (``make check-flow
check-floorplan``) passed, ``make equiv`` proved the placed netlist equal to
the RTL, and the scan shift test (all nine chains) and the reset test from X
(``make ci-tests``) passed, as did sign-off's early check on the placed DEF
(``make early``: lock, placement, exceptions, constrained and sdc). Not
checked in this run: the whole sign-off (only ``slack`` and ``electrical``
ran on the routed layout), power and IR drop, DRC and LVS of the new layout.
