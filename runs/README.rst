Runs
====

Each row is one run of the flow that decided something. Slack figures are at
the SS corner with 5% OCV and the clock uncertainty in. Until the clock tree is
built they use ideal clocks, and every figure that passes through an SRAM rests
on its typical-only view, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `synth_install_width <synth_install_width.rst>`_
     - ``12ba474`` and edits
     - synthesis, widths 2 to 4
     - -101 to -168 (before repair)
     - -28,563 to -40,775
     - not timed
     - not routed
     - not routed
     - 8,612 to 8,873
   * - `place_first <place_first.rst>`_
     - ``1f560dc``
     - placement
     - +51.9
     - 0
     - not timed
     - not routed
     - not routed
     - 10,673
   * - `route_first <route_first.rst>`_
     - ``7aa0d8e``
     - routed, GDS, sign-off stopped after 27 minutes
     - +42 (sign-off, SS)
     - 0
     - +8.1 (FF)
     - 2 edges
     - 0
     - 11,765
   * - `route_freeze <route_freeze.rst>`_
     - ``57052d4``
     - routed, GDS, whole sign-off
     - +28.3 (sign-off, SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 11,890
   * - `route_record <route_freeze.rst>`_
     - ``5cc32a5``
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +28.3 (sign-off, SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - 11,890
   * - `eco_stage <eco_stage.rst>`_
     - ``0ef555e`` and edits
     - ECO on the routed ``route_record`` build, GDS, sign-off slack and
       electrical
     - +56.1 (sign-off, SS), and -6.6 in the flow on ``scan_en`` paths
     - 0 (sign-off), -75.0 (flow)
     - +5.3 (FF)
     - not rerun
     - 0
     - 11,894
   * - `eco_rebuild <eco_stage.rst>`_
     - ``0ef555e`` and edits
     - rebuilt with ``scan_en`` at the shift rate, GDS, sign-off slack and
       electrical
     - +107.6 (sign-off, SS)
     - 0
     - +6.4 (FF)
     - 1 edge
     - 0
     - 11,686
   * - `cells_as_placed <cells_as_placed.rst>`_
     - ``0ef555e`` and edits
     - routed, sign-off ``slack`` and ``electrical``
     - +88.1 (sign-off, SS)
     - 0
     - +3.6 (FF)
     - 13 edges before repair
     - 0 (router)
     - 11,523
   * - `ir_half_feed <ir_half_feed.rst>`_
     - ``0ef555e`` and edits
     - sign-off ``power`` and ``ir`` on the ``route_freeze`` layout
     - not timed
     - not timed
     - not timed
     - as ``route_freeze``
     - as ``route_freeze``
     - 11,890
   * - `merge_rtl <merge_rtl.rst>`_
     - ``05ffccc``
     - bench, coverage and mutants under sign-off, synthesis and placement
     - +39.8 (placement)
     - 0
     - not timed
     - not routed
     - not routed
     - not routed
   * - `merge_layout <eco_stage.rst>`_
     - ``39daeee``
     - routed, GDS, sign-off ``slack`` and ``electrical``; hold under the
       target of ``route_freeze``
     - +127.1 (sign-off, SS)
     - 0
     - +4.0 (FF)
     - 8 edges before repair
     - 0
     - as ``merge_signoff`` without its 44 delay cells
   * - `merge_signoff <merge_signoff.rst>`_
     - ``d36d2ec``
     - clean checkout, ``make signoff`` with ``--record``, SIGNOFF PASS,
       own checks pass
     - +127.1 (sign-off, SS)
     - 0
     - +10.0 (FF)
     - 8 edges before repair
     - 0
     - 13,894
   * - `ir_half_merge <ir_half_feed.rst>`_
     - ``d36d2ec``
     - sign-off ``power`` and ``ir`` with half the feed points on the
       ``merge_signoff`` layout
     - not timed
     - not timed
     - not timed
     - as ``merge_signoff``
     - as ``merge_signoff``
     - 13,894
   * - `release_1_0 <release_1_0.rst>`_
     - ``a527592``
     - ``signoff run --release`` on the ``merge_signoff`` build, SIGNOFF PASS
     - +127.1 (sign-off, SS)
     - 0
     - +10.0 (FF)
     - as ``merge_signoff``
     - 0
     - 13,894
   * - `scan_links_release_1_0 <scan_links_release_1_0.rst>`_
     - ``a527592``
     - scan links of the release 1.0 layout sorted by clock net and gate
     - as ``release_1_0``
     - 0
     - +9.8 (FF, least scan-link slack)
     - as ``merge_signoff``
     - as ``merge_signoff``
     - 13,894
   * - `scan_order_1 <scan_order.rst>`_
     - working tree before ``adb325b``
     - routed, ECO; chains in tree order, pieces to chains 0 to 7 in turn
     - +138.7 (flow, SS, after the ECO)
     - 0
     - +10.4 (flow, FF)
     - 0
     - 0
     - not measured
   * - `scan_order_2 <scan_order.rst>`_
     - ``754aade``
     - routed, ECO; pieces to the nearest released ends, taken
     - +116.5 (flow, SS, after the ECO)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 0
     - as ``scan_signoff``
   * - `scan_order_3 <scan_order.rst>`_
     - ``754aade`` and a hold margin of 5 ps in the tree stage
     - routed, ECO; rejected
     - +118.9 (flow, SS, after the ECO)
     - 0
     - +6.5 (flow, FF)
     - 0
     - 0
     - not measured
   * - `scan_signoff <scan_signoff.rst>`_
     - ``49dedb5``
     - clean checkout, ``make signoff`` with ``--record``, SIGNOFF PASS
     - +115.6 (sign-off, SS)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 13,472
   * - `release_1_1 <release_1_1.rst>`_
     - ``f1a7a12``
     - ``signoff run --release`` on the ``scan_signoff`` build, SIGNOFF PASS
     - +115.6 (sign-off, SS)
     - 0
     - +9.8 (FF)
     - as ``scan_signoff``
     - 0
     - 13,472
   * - `grade_1g_diagnosis <grade_1g_diagnosis.rst>`_
     - ``e280539``
     - release 1.1's routed layout timed at 1.000 ns, endpoints by class
     - +5.5 (SS, 1.000 ns)
     - 0
     - +10.1 (FF)
     - as ``scan_signoff``
     - as ``scan_signoff``
     - 13,472
   * - `grade_1g_trial1 <grade_1g_trial1.rst>`_
     - ``e280539``
     - 1 GHz grade, routed, ECO, GDS in the working tree; own checks pass
     - +26.3 (flow, SS); +0.5 at the clock tree
     - 0
     - +9.2 (flow, FF)
     - 0
     - 0
     - as ``grade_1g_signoff``
   * - `grade_1g_signoff <grade_1g_signoff.rst>`_
     - ``7a73722``
     - 1 GHz grade, clean checkout, ``make signoff GRADE=1g`` with
       ``--record``, SIGNOFF PASS, own checks pass
     - +33.9 (sign-off, SS, 1.000 ns)
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 13,308
   * - `ir_half_1g <grade_1g_signoff.rst>`_
     - ``7a73722``
     - sign-off ``power`` and ``ir`` with half the feed points on the
       ``grade_1g_signoff`` layout; 2.68% VDD, 2.81% VSS
     - not timed
     - not timed
     - not timed
     - as ``grade_1g_signoff``
     - as ``grade_1g_signoff``
     - 13,308
   * - `rebuild_1_1 <rebuild_1_1.rst>`_
     - ``7a73722``
     - ``ruff_btb``, clean checkout, ``make signoff``, SIGNOFF PASS with
       ``record`` and ``rebuilt``; release 1.1's DEF and netlist byte for byte
     - +115.6 (sign-off, SS)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 13,472
   * - `release_1_2 <release_1_2.rst>`_
     - ``ef4ccd7``
     - both grades from one clean checkout: ``make signoff`` (``ruff_btb_1g``
       with ``--record``), then ``signoff run --release`` on each build;
       SIGNOFF PASS four times, own checks pass, layouts byte for byte those
       of ``grade_1g_signoff`` and ``rebuild_1_1``
     - +33.9 (``ruff_btb_1g``), +115.6 (``ruff_btb``)
     - 0
     - +7.7, +9.8 (FF)
     - 0
     - 0
     - 13,308 and 13,472
   * - `eco1 <eco1.rst>`_
     - ``6beab28``, working tree
     - ECO 1 on both released databases to GDS and views: cones, spares,
       clock gates, chain, incremental route, two repair rounds; own checks
       and own equivalence pass
     - +124.6 (``ruff_btb_eco1``), +21.1 (``ruff_btb_1g_eco1``), layout tool
     - 0
     - +10.2, +8.5 (FF)
     - 6 and 6 after the first incremental route, rerouted to 0
     - 0
     - 13,677 (``ruff_btb_eco1``, sign-off)
   * - `eco1_signoff <eco1.rst>`_
     - ``6beab28``, working tree
     - ``make signoff ECO=1`` with ``--record`` on the ``eco1`` build:
       SIGNOFF FAIL, ``clocks`` (port skew 91.2 ps at the chain's new last
       flop); the 1 GHz part in three partial runs, every check run passing
     - +129.2, +34.3 (sign-off, SS)
     - 0
     - +9.8, +7.2 (FF)
     - 0
     - 0
     - 13,677 (``ruff_btb_eco1``)
   * - `eco1_chain_order <eco1.rst>`_
     - working tree after ``6379857``
     - both parts laid out again with the chain ending on an ungated flop;
       not signed off
     - +124.6, +33.2 (layout tool)
     - 0
     - +10.2, +9.5 (FF)
     - 0
     - 0
     - not judged
   * - `release_1_3 <release_1_3.rst>`_
     - ``ca47d13`` to ``01cbd79``, clean checkout
     - both ECO parts from one clean checkout with ``make signoff`` and
       ``--record``: SIGNOFF PASS twice, own checks pass, start checksums as
       release 1.2, layouts byte for byte those of ``eco1_chain_order``;
       ``--release`` of both parts at ``01cbd79``, release 1.3's commit:
       SIGNOFF PASS, nothing open
     - +130.5 (``ruff_btb_eco1``), +33.9 (``ruff_btb_1g_eco1``), sign-off
     - 0
     - +9.9, +8.4 (FF)
     - 0
     - 0
     - 13,677 and 13,514

The checks added with the line merge and the closure were each seen to fail
once on a bad input, as `checks_fail_once <checks_fail_once.rst>`_ records.
