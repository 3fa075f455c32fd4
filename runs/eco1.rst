ECO 1: the learn event counters on both released layouts
========================================================

ECO 1 adds ``LEARNS_LOST`` (0x1E) and ``REGIONS_REPLACED`` (0x1F) to both
grades as a scripted change of their release 1.2 routed databases. The
working tree at commit ``6beab28`` ran, for each part::

    make ECO=1 build/ruff_btb_eco1/final.gds views
    make ECO=1 GRADE=1g build/ruff_btb_1g_eco1/final.gds views

The start rule rebuilt each grade's layout at 8 threads and found its final
DEF and netlist equal to the release 1.2 record (``START PASS``), and every
ECO stage ran at 8 threads too. Both parts took about 15 minutes from the
start database to GDS. Slack below is the layout tool's own report at each
stage, setup at SS with the derates and 35 ps of uncertainty, hold at FF,
unless a row names sign-off.

The change
----------

``eco/changed_points.py`` compared the released and the patched synthesis at
each grade's period on 4,096 random patterns. Of 23,077 points (register D
pins, clock-gate enables and test enables, macro inputs and outputs), 104
differ, in both grades:

.. list-table::
   :header-rows: 1

   * - Points
     - Count
     - Reason
   * - ``u_regs.read_hold[31:0]``, D
     - 32
     - the read select now holds the two counters
   * - ``u_regs.g_learn_counter[0:1].count[31:0]``, D
     - 64
     - new counters
   * - ``u_regs.learn_event_hold[1:0]``, D
     - 2
     - new event stage in the register block
   * - ``u_filter.event_learn_lost``, ``u_filter.event_region_replaced``, D
     - 2
     - new event stage beside the filter
   * - ``u_regs.g_learn_counter[0:1].u_counter_gate.u_icg``, ENA and SE
     - 4
     - new clock gates

No released register changed its clock source or clock-gate enable, and no
output or macro input changed. The list is ``build/<part>/eco1_points.txt``.

.. list-table:: Cells of the change
   :header-rows: 1

   * - Cells
     - ``ruff_btb_eco1``
     - ``ruff_btb_1g_eco1``
   * - Copied cones, new flops and clock gates
     - 632 (562 gates, 68 flops, 2 gates)
     - 651 (581 gates, 68 flops, 2 gates)
   * - Clock buffers under the new gates
     - 2
     - 2
   * - Repair of the new paths, two rounds
     - 26 and 117 (27 and 115 in the first layout)
     - 125 and 0 (76 and 0 in the first layout)
   * - Spare cells and their tie cells
     - 756 and 756, in 54 clusters
     - 756 and 756, in 54 clusters
   * - Start cells removed, the released read-data cones of ``u_regs``
     - 238
     - 237
   * - Start cells resized or moved
     - 0
     - 0
   * - Nets routed again, first pass and repair rounds
     - 1,965, 123 and 248
     - 1,986, 278 and 2

The 68 new flops went onto chain 3 of ``ruff_btb_eco1`` and chain 7 of
``ruff_btb_1g_eco1``, after the chain's released last flop. In the layouts in
the repository (run ``eco1_chain_order`` below) the two event flops beside the
filter come first, then the 64 gated counter flops, then the two
``learn_event_hold`` flops, so that only one link passes from the ungated tree
to a new gate and the chain ends on an ungated flop. Each chain is now 2,456 flops long, and ``eco/ruff_btb_eco1_chains.txt``
and ``eco/ruff_btb_1g_eco1_chains.txt`` give the new tables. Every other chain
is as released.

Each spare cluster holds two inverters, two buffers, two NAND2, two NOR2, an
AO21, an OA21, an XOR2, an AO22 as the two-to-one mux (the kit has no mux cell)
and two scan flops, each with its own tie cell. 26 clusters stand in two rows
along the south strip, and 28 in the seven channels between and beside the
macros, four to a channel. Every logic cell lies within 39.4 um of a cluster
(39.1 um in the 1 GHz part).

.. image:: ../doc/images/ruff_btb_eco1_change.png
   :alt: The register block of ruff_btb_eco1 with the change highlighted

The register block at the west end of the south strip, ``ruff_btb_eco1``. The
change is yellow: the two counters with their gates, the new read select and
the repair. Spare clusters are green.

.. image:: ../doc/images/ruff_btb_eco1_spares.png
   :alt: The spare clusters over ruff_btb_eco1

The spare clusters over the whole block, in green.

Timing through the stages
-------------------------

These are the first layouts, before the chain order was fixed (see below).

.. list-table:: ``ruff_btb_eco1``
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Start (release 1.2, sign-off)
     - +115.6
     - +9.8
   * - Start, layout tool
     - +118.5
     - +10.5
   * - Cones copied and routed, open extractor's parasitics
     - +23.8
     - +0.2
   * - First repair round, estimated
     - +117.5
     - +9.9
   * - First round routed, open extractor
     - +116.8
     - +9.9
   * - Second round, estimated
     - +130.0
     - +9.9
   * - Final, layout tool
     - +124.6
     - +10.2
   * - Final, sign-off
     - S900_SETUP
     - S900_HOLD

.. list-table:: ``ruff_btb_1g_eco1``
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Start (release 1.2, sign-off)
     - +33.9
     - +7.7
   * - Start, layout tool
     - +26.3
     - +9.2
   * - Cones copied and routed, open extractor's parasitics
     - -123.8 (5 endpoints)
     - +8.4
   * - First repair round, estimated
     - +34.4
     - +8.4
   * - First round routed, open extractor
     - +34.4
     - +8.4
   * - Second round
     - no change; +34.4 stayed under its aim of +36.3
     - +8.4
   * - Final, layout tool
     - +21.1
     - +8.5
   * - Final, sign-off
     - S1G_SETUP
     - S1G_HOLD

The layout tool's final extraction reads about 7 ps below sign-off's, as at
release 1.2. The worst new paths are the counters' increments, from
``count[0]`` or ``count[1]`` to ``count[31]``, through the 15 levels of the
per-bit carry. The event stage beside the filter has 521 ps to spare
on its way across the block (411 ps at 1 GHz), by the layout tool at SS.

How the stage got there
-----------------------

Each of these runs was made on the working tree and decided a step.

#. Cones as synthesized, one repair in the editing session. The first
   synthesis of the patched RTL built each 32-bit increment as a carry chain
   of 22 to 31 gates. After the copy, setup read -391 ps at SS on the
   counters, and the repair in the same session stopped at -50 ps: its timing
   there did not see the new nets' wires (a fresh session on the same
   database repaired to +130 ps on estimates), and once routed the
   increments were still 50 to 60 ps short. The repair moved into a session
   of its own on the routed and extracted change.
#. Synthesis aimed at 85% of the period (``tools/eco_synth.tcl``). The chains
   shrank to 22 levels and the final setup came to +91.9 ps, under the
   start's +118.5 ps.
#. Per-bit carry in the RTL patch, each bit's carry its own AND of the bits
   below. With it the chains came to 15 or 16 levels, and a second repair
   round on extracted wires took the routed figure from +116.8 to +124.6 ps.
#. One tie cell per spare cluster drove 24 inputs at 692 ps of slew, and the
   repair buffered the tie nets until their buffers counted as clock-tree
   cells in ``frozen`` (184 changes where 180 were expected). Every spare now
   has its own tie, and the tie nets are ``dont_touch``.
#. The repair's own hold pass added 158 to 344 buffers for one to four ends
   and shifted start cells by a site to fit them. Delay cells in front of each
   end, sized by what it lacks, took one cell, and any start cell that the
   setup repair shifts is put back before the new cells are legalized.

Sign-off of the first layouts
-----------------------------

``make signoff ECO=1 NUM_THREADS=7 SIGNOFF_FLAGS=--record`` ran on the
``ruff_btb_eco1`` build above (run ``eco1_signoff``)::

    PASS  lock, rebuilt, size, structure, design, bench, coverage, crossings
    PASS  equiv, frozen, grid, gatesim, rtl, lvs, mutants, power, placement
    PASS  electrical, parasitics, slack, corners, macros, ir, drc
    PASS  exceptions, constrained, sdc
    FAIL  clocks       13 of 16 items passed, 6346 s
            fail port_skew/func/SS/core_clk: 0.091225 ns (at most 0.05555), u_regs.g_learn_counter[1].count[11]$_SDFF_PP0_/CLK at 0.5031, mean 0.4119; 1 of 1020 port registers over
    N/A   antenna, levels, faults, record
    SIGNOFF FAIL ruff_btb_eco1 (not signed off): 29 passed; failed: clocks

The same item failed at TT (68.4 ps) and FF (55.8 ps). The chain's new last
flop drives ``scan_out[3]``, so it counts as a port register, and its clock
arrives through the new gate and buffer under a leaf of the tree, 91 ps after
the port registers' mean. Its other figures met every target:

.. list-table:: ``ruff_btb_eco1`` in run ``eco1_signoff``, against release 1.2
   :header-rows: 1

   * - Figure
     - ``ruff_btb_eco1``
     - ``ruff_btb``, release 1.2
   * - Setup at SS, func and shift
     - +129.2 ps, +219.0 ps
     - +115.6 ps, +330.3 ps
   * - Hold at FF
     - +9.8 ps
     - +9.8 ps
   * - ``frozen``
     - PASS; ``cells_added`` 2,288, ``cells_removed`` 238, ``cells_resized``
       0, ``cells_moved`` 0, ``nets_rerouted`` 2,482
     - not judged
   * - Workload power at TT, of it leakage
     - 113.53 mW, 2.77 mW
     - 113.51 mW, 2.77 mW
   * - Static IR drop, worst rail
     - 2.08%
     - 2.08%
   * - Placed cells, cell area, utilization
     - 80,618, 13,677 um2, 50.66%
     - 78,568, 13,472 um2, 50.38%
   * - Lookup latency, lookups and evictions per cycle
     - 5, 1.0, 0.96
     - 5, 1.0, 0.96
   * - DRC, LVS, routing layers
     - 0 judged markers, clean, M7 and below
     - the same

The worst functional path is now an LLC response input. Release 1.2's worst,
by the layout tool the increment of counter 6 (``g_counter[6]``, ``count[0]``
to ``count[31]``), gained about 14 ps; the loads on its flops' outputs
changed with the read select, and the cause was not traced further. In mode
``shift`` the worst path is the crossing from ``request_address`` into
``read_hold`` through the new read select, +219.0 ps. The ``--record`` figures of this failing run
were not kept in ``runs/signoff.csv``.

``ruff_btb_1g_eco1`` was judged in three runs, none whole: the whole run
beside ``eco1_signoff`` was killed when the machine ran out of memory, after
``lock``, ``rebuilt``, ``size``, ``structure``, ``design``, ``bench``,
``coverage``, ``crossings`` and ``equiv`` had passed; an earlier run of the
layout's checks had passed ``frozen`` (237 removed cells and 180 clock-tree
changes excepted), ``lvs`` and ``rtl``; and a run of the remaining checks
passed ``placement``, ``grid``, ``power``, ``gatesim``, ``parasitics``,
``electrical``, ``slack`` and ``corners`` (setup +34.3 ps func, +99.2 ps
shift, hold +7.2 ps) before it was stopped for the fix below, which its chain
7 needs as well.

The fix orders the new flops on the chain so that it ends on an ungated flop:
the ungated flops far from the scan-out port first (the two beside the
filter), then the 64 gated counter flops, then the two ungated
``learn_event_hold`` flops nearest the port. One link still passes from the
ungated tree into a new gate, and the last flop's clock comes from an
ungated leaf like the other port registers'. Run ``eco1_chain_order`` laid
both parts out again with it, at 8 threads from the same start databases:

.. list-table:: Run ``eco1_chain_order``, layout tool
   :header-rows: 1

   * - Figure
     - ``ruff_btb_eco1``
     - ``ruff_btb_1g_eco1``
   * - Last flop of the changed chain
     - ``u_regs.learn_event_hold[0]``, chain 3
     - ``u_regs.learn_event_hold[1]``, chain 7
   * - Setup at SS, final
     - +124.6 ps
     - +33.2 ps (+21.1 before)
   * - Hold at FF, final
     - +10.2 ps
     - +9.5 ps (+8.5 before)
   * - Delay cells for hold on the new links
     - 0 (1 before)
     - 0

At SS, by the layout tool's own timing, the clock of
``u_regs.learn_event_hold[0]`` arrives 72 ps before that of
``g_learn_counter[1].count[11]``, the old last flop, which sign-off had found
91 ps past the port registers' mean. That is an estimate, not sign-off's
measure, and this run was not signed off itself. The release build
(`release_1_3 <release_1_3.rst>`_) repeated both layouts byte for byte, and
there sign-off passed both parts, with port skew of 17.5 ps (900 MHz) and
26.2 ps (1 GHz). The project's own proof
(``make ECO=1 eco-equiv``, with and without ``GRADE=1g``) found both final
netlists of this run EQUIVALENT to the patched RTL, and scan shift passed
through all nine chains of each. The chain tables, frozen tables and timing
models in the repository are those of this run.

Start checksums at 4 threads
----------------------------

The rule that builds a start database pins 8 threads because the released
layouts were made at 8. To see the checksum step fail on a start built at
4 threads, a clean clone of commit ``3e7e3f3`` was laid out with
``make build/ruff_btb/final.odb NUM_THREADS=4`` and, for the 1 GHz grade,
``make build/ruff_btb_1g/final.odb GRADE=1g NUM_THREADS=4``. Both layouts came
out byte for byte equal to the released ones, so ``eco/check_start.sh`` passed
on both::

    START PASS ruff_btb: final DEF and netlist as in runs/release_1_2.rst
    START PASS ruff_btb_1g: final DEF and netlist as in runs/release_1_2.rst

On this machine the layout tool repeats these two layouts at 4 threads as at
8, so the failure that the plan expects at 4 threads was not seen. The step
was seen to fail on a start that differs: the final DEF and netlist of
``ruff_btb`` held to the row of ``ruff_btb_1g``::

    START FAIL ruff_btb_1g: final.def md5 bd28a1cca23cc865d9b5db6351c7b4f7, released 02675a036e84508084350a11bfc0649c
    START FAIL ruff_btb_1g: final.v md5 c4e42174a73f21a2b26f46f4b2f2e639, released 8537cdb39f174a70cdfb89cee2a8af71

What was not checked
--------------------

* Run ``eco1_signoff`` judged ``ruff_btb_1g_eco1`` only in three partial runs,
  after the whole run beside the 900 MHz one was killed when the machine ran
  out of memory; its first whole run is run 5 of the release build.
* The changed points were told apart by simulating both syntheses on 4,096
  random patterns. A function that differs only on patterns the simulation
  missed would be taken as unchanged; the project's own proof of each final
  netlist against the patched RTL and sign-off's ``equiv`` and ``rtl``,
  which passed, would catch such a point.
* The first incremental route left an overflow of 6 (and the repair rounds 17
  and 35), which the router cleared by moving nets around the congestion, so
  more nets were routed again than changed their pins.
* The bench's weaknesses in the new counters are listed in the README:
  the random runs count nothing, the upper counter bits are reached by no
  run, and a clear write's core cycle is known only within a window.
