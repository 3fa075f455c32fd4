Scan chains ordered along the clock tree
========================================

Release 1.0 stitched its chains by location and left 7,426 hold cells on scan
links (run ``scan_links_release_1_0`` finds 7,555 on the links themselves).
That run shows where they come from. Links between flops of one leaf net
carry 3 of them, and links between different clock gates carry 6,826. Such a
link loses 13 to 20 ps to the derates below the point where its two clock
paths part, and with the 10 ps uncertainty and the repair margin it needs a
cell whatever the sign of its skew. The tree's balance of gated branches
(arrival means 239.8 to 268.8 ps at FF) matters far less than the number of
such crossings, 10,949 in release 1.0 against the 762 that the groups need.
The tree was therefore kept, and only the stitch changed.

Change
------

``flow/scan_order.tcl`` runs in the clock tree stage, after the tree and the
SRAM clock feeds are built and before ``repair_design`` and hold repair. It
walks each clock's tree from the port, keeps the flops of one clock net
together, and chains the branches of each net from the latest mean arrival at
FF to the earliest, the nearest first among those within 10 ps of the latest.
Inside a net the flops follow a nearest-neighbour path. The order is cut into
the released lengths, and the eight pieces of ``core_clk`` go to the chains in
the permutation whose released end flops lie nearest to the pieces' ends.
Scan ports, port buffers and end flops keep their connections, and
``flow/scan_chains.txt`` gives the ends and lengths. The placement stitch
reads the same table, so the chains are the released ones at every stage.

The stage writes ``cts_scan.rpt``, with the scan inputs under 0, 5 and 10 ps
of hold at FF (flow constraints, in which ``scan_en`` is free, with derates,
CRPR and the 10 ps hold uncertainty) before and after the new order, and
``cts_tree.odb``, the database before the order, on which order settings can
be tried in seconds.

Trials
------

All runs are from commit ``754aade`` or its working tree before it, at 8
threads, from the synthesized netlist of release 1.0. Cells exclude taps and
fill (``make cell-census`` on the database after the ECO stage).

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 12 12 20

   * - Trial
     - Scan inputs under 10 ps before hold repair
     - Scan-link hold cells
     - Cells
     - SS setup after ECO (ps)
     - Result
   * - Release 1.0, location order
     - 3,838
     - 7,426
     - 85,280
     - +127.1 (sign-off)
     - reference
   * - 1: tree order, pieces to chains 0 to 7 in turn
     - 17
     - 23
     - 79,258
     - +138.7
     - rejected, see below
   * - 2: pieces to the nearest ends, 10 ps arrival step
     - 20
     - 35
     - 78,568
     - +116.5
     - taken
   * - 3: as 2, with a hold margin of 5 ps in the tree stage
     - 20
     - 23
     - 78,480
     - +118.9
     - rejected, FF hold +6.5 ps

In trial 1 the first flop of chain 2 drove a wire of about 300 um to its new
neighbour, with a slew of 965 ps on a net that also feeds the address of the
``u_line_half0`` macro. Setup at SS fell from +47.2 to -48.1 ps (11 ends)
after the order, and the tree stage's setup repair rebuilt 368 cones of logic
and added 1,302 buffers to mend it. Giving each piece to the chain whose ends
lie nearest (trial 2) left one end at -16.8 ps after the order, and the
repair was back to its release 1.0 size. Trial 3 saved 88 cells but left
hold at FF at +6.5 ps after the ECO, too near the bar of +5 ps, and was not
taken.

Settings tried on ``cts_tree.odb`` of trial 1, before hold repair:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Order of sibling branches
     - Under 10 ps
     - Linked distance (um)
     - SS setup after the order
   * - Latest arrival first, strictly
     - 17
     - 97,704
     - -48.1 ps, 11 ends
   * - Nearest within 3 ps of the latest
     - 20
     - 83,475
     - -199.2 ps, 21 ends
   * - Nearest within 6 or 10 ps of the latest
     - 21, 20
     - 83,320, 83,282
     - -54.6 ps, 9 ends
   * - As 10 ps, each net left from its flop with the most setup slack
     - 19
     - 97,394
     - -57.8 ps, 9 ends

The arrival step hardly moves hold: grouping by clock net does the work,
because two flops on sibling branches share the clock path down to their
parent and CRPR gives its derate back. The step was set to 10 ps for the
shorter wires. Leaving each net from its flop with the most setup slack
lengthened the links and was dropped.

Result
------

The tree stage of the taken layout reports::

    Location order: scan inputs under 0/5/10 ps of hold at FF: 930/1583/3838; shortfall below 10 ps 28127 ps
    Tree order: scan inputs under 0/5/10 ps of hold at FF: 2/2/20; shortfall below 10 ps 112 ps
    Distance between linked flops: 66552 um in location order, 82267 um in tree order

.. list-table:: Cells by origin after the ECO stage, from the same census script
   :header-rows: 1
   :widths: 40 20 20

   * - Origin
     - Release 1.0
     - Tree order
   * - Hold cells on scan links
     - 7,479
     - 35
   * - Hold cells between flops
     - 800
     - 1,160
   * - Hold cells at macro inputs
     - 934
     - 1,236
   * - Hold cells after input ports, and before output ports
     - 858
     - 810
   * - Setup buffers and rebuilt logic
     - 2,129
     - 2,354
   * - Slew and capacitance repair
     - 4,663
     - 4,730
   * - Synthesized cells, clock, port and tie cells
     - 68,417
     - 68,243
   * - All cells, without taps and fill
     - 85,280
     - 78,568

The census now counts the ECO's ``eco_hold_`` cells as hold cells, so release
1.0 reads 7,479 scan-link hold cells with it against the 7,426 published. The
new order removes 7,444 of them and the layout adds 732 cells elsewhere, most
as hold cells between flops and at the macro inputs. The global-route stage's
setup repair resized 2,503 cells against 1,703 in release 1.0, and hold repair
then padded the paths that it sped up. The scan links need 15.7 mm (24%) more
wire between their flops. The routed length of the scan branches was not
separated from the functional nets that share them.

Sign-off on this layout is recorded in ``release_1_1``.
