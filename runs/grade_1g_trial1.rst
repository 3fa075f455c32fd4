1 GHz grade, trial 1: the released scripts at the grade's period
================================================================

The first lever of the plan: synthesis, timing-driven placement and every
repair at 1.000 ns, with the scripts of release 1.1 unchanged and no setting
behind ``GRADE``. The working tree at commit ``e280539`` ran::

    make GRADE=1g cts NUM_THREADS=8
    make GRADE=1g build/ruff_btb_1g/final.gds NUM_THREADS=8

Synthesis took 13 s, placement to the clock tree 77 s, and routing, the ECO,
fill and GDS about 3 minutes. Slack below is the layout tool's own report at
each stage (``report_corners`` of ``flow/report.tcl``), setup at SS with the
derates and 35 ps of uncertainty, hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - Synthesis
     - +2 (estimate)
     - not timed
     - 66,350 cells, area 33,549 um2; 65,636 and 33,481 um2 at 1,111 ps
   * - Placement, ideal clocks
     - +45.8
     - not timed
     - SLVT 4.7% of 74,092 logic cells
   * - Clock tree built, before repair
     - -48.6 (5 endpoints)
     - -32.4 (1,746)
     - scan inputs under 10 ps at FF: 4,165 in location order, 25 in tree order
   * - Clock tree, after repair
     - +0.5
     - +10.5
     - the gate of the plan: no worse than -20 ps, so the trial was routed
   * - Global route, before and after repair
     - -29.5, then +19.4
     - -18.8, then +10.3
     -
   * - Detailed route
     - +26.3
     - +2.9
     - 0 violations, 0 antenna violations
   * - ECO, open extractor's parasitics
     - +32.6 before
     - -0.6 before (1 end under 6 ps)
     - one delay cell added
   * - Final
     - +26.3
     - +9.2
     -

For comparison, release 1.1's clock tree stage read -49.3 ps of setup after
repair at 1,111 ps and signed off at +115.6 ps, so the tree stage's estimate
runs far below the routed figure in this design.

The own checks passed on this build (``make GRADE=1g own-checks``): the
floorplan and scan targets (utilization 50.16%), SLVT 2.7% of the 78,040 logic
cells, the lookup slack of every bank at 1,000 ps (173.4 to 233.9 ps on the
layout tool's parasitics), both timing models against the flat design, the
scan shift of all nine chains against ``flow/scan_chains.txt``, and reset from
X on the RTL and the final netlist. ``make GRADE=1g equiv
EQUIV_NETLIST=build/ruff_btb_1g/final.v`` proved the final netlist equal to
the RTL with ``scan_en`` held at 0 (EQUIVALENT, exit 0). ``make GRADE=1g views
contract-views`` gave the committed LEF and pin order unchanged, and wrote the
grade's Liberty views.

.. list-table:: Cells by origin, ``make cell-census`` on the final database
   :header-rows: 1

   * - Origin
     - ``ruff_btb`` (release 1.1)
     - ``ruff_btb_1g``, trial 1
   * - Synthesized logic, scan flops included
     - 65,059
     - 65,895
   * - Setup buffers and remapped cells
     - 2,354
     - 3,028
   * - Slew and capacitance buffers
     - 4,730
     - 4,410
   * - Port buffers
     - 1,084
     - 1,088
   * - Clock tree buffers, SRAM clock buffers included
     - 2,068
     - 1,531
   * - Hold cells: flop to flop, macro inputs, port inputs and outputs
     - 3,206
     - 2,025
   * - Hold cells on scan links
     - 35
     - 31
   * - Tie cells
     - 32
     - 32
   * - Placed cells without taps and fill
     - 78,568
     - 78,040

The census names each cell by the step that added it. The grade's clock tree
has 537 fewer buffers, and its hold repair 1,181 fewer cells, of which 719
are at the macro inputs. Why the tree came out smaller at the faster period
was not investigated.

Trial 1 met every target before sign-off, so no second lever was tried. Its
sign-off is run ``grade_1g_signoff``.
