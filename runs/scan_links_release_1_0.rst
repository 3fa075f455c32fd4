Scan links against the clock tree, release 1.0
===============================================

Release 1.0 (commit ``a527592``) stitches its nine scan chains by location,
eight on ``core_clk`` and one on ``cfg_clk``. Hold repair left about 7,400
hold buffers on the links between scan flops, the largest group of cells that
layout adds. This run measures where those buffers sit against the clock
tree. ``scripts/scan_links.tcl`` walks every chain from ``scan_in`` to
``scan_out`` and takes, for each link from one flop's ``QN`` to the next
flop's ``SI``, the cells between them, the hold slack at ``SI`` and the clock
arrival at both ``CLK`` pins. It traces each clock pin up through buffers and
clock gates to its port, so that every link falls into one kind by the leaf
nets and nearest clock gates of its two flops.

The script reads the FF corner alone (the three threshold flavours and the
SRAM views), the routed database and the parasitics of the open extractor
from the release build, and the flow constraints, in which ``scan_en`` is
free so that the ``SI`` pins are timed for hold. Slack includes the 5% early
and late derates, CRPR and the 10 ps hold uncertainty. Clock arrival is read
after the derates are removed. The slack that a link would have without its
hold cells is estimated by subtracting the derated delays of those cells
along the worst hold path, with the wires left as they are.

Results
-------

All 19,169 links were walked and timed. The whole run took 5 s at four
threads. The skew is the capture flop's nominal clock arrival less the launch
flop's, at FF, and slack is in ps at the ``SI`` pin.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 8 8 8 8 8 8 8

   * - Kind of link
     - Links
     - With hold cells
     - Hold cells
     - Skew mean
     - Skew min
     - Skew max
     - Slack min
     - Slack mean
     - Without, mean
     - Without, below 0
   * - Same leaf net
     - 6,507
     - 3
     - 3
     - 0.0
     - -1.8
     - 2.0
     - 10.2
     - 27.4
     - 27.4
     - 0
   * - One gate, other leaves
     - 1,429
     - 28
     - 34
     - 0.0
     - -9.5
     - 8.2
     - 12.0
     - 27.1
     - 26.8
     - 3
   * - Different gates
     - 10,250
     - 5,151
     - 6,826
     - 0.0
     - -24.4
     - 24.0
     - 9.9
     - 24.5
     - 12.8
     - 1,038
   * - Gated to ungated
     - 350
     - 261
     - 352
     - 3.4
     - -20.3
     - 20.6
     - 11.9
     - 30.3
     - 7.5
     - 108
   * - Ungated to gated
     - 349
     - 173
     - 280
     - -3.7
     - -23.6
     - 20.5
     - 9.8
     - 30.0
     - 15.8
     - 52
   * - Ungated, other leaves
     - 208
     - 43
     - 60
     - -0.1
     - -9.5
     - 11.2
     - 11.0
     - 29.8
     - 23.7
     - 15
   * - ``cfg_clk`` chain
     - 76
     - 0
     - 0
     - 0.0
     - -2.0
     - 1.7
     - 17.3
     - 29.2
     - 29.2
     - 0
   * - All links
     - 19,169
     - 5,659
     - 7,555
     - 0.0
     - -24.4
     - 24.0
     - 9.8
     - 26.0
     - 18.9
     - 1,216

The count of 7,555 hold cells on links differs from the cell census's 7,426
scan-input hold cells (``scripts/cell_census.tcl`` on the same database) for
two reasons. The census does not know the ``eco_hold_`` prefix, so it counts
the 44 cells that the ECO stage added as synthesized logic. It also follows
only the first load of each cell to the end of its path, and for 85 hold cells
on links that path leaves the chain. Of these, 76 lie ahead of a link cell
that also drives functional logic and 9 directly ahead of an ``eco_hold_``
cell, which the census takes for the end. It files all 85 under paths between
flops. Five more hold cells sit between a ``scan_in`` port and
its first flop and are not counted here.

The figures for the clock gates and the leaves of ``core_clk`` are these.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Clock gates on ``core_clk`` (and on ``cfg_clk``)
     - 274 (2)
   * - Scan flops behind one gate, min, median and max
     - 2, 36, 828
   * - Scan flops gated and ungated on ``core_clk``
     - 18,117 and 984
   * - Mean arrival behind each gate, range (spread)
     - 239.8 to 268.8 ps (28.9 ps)
   * - Ungated flops, mean (min, max)
     - 254.2 ps (244.0, 269.3), above 215 of the 274 gate means
   * - Leaf nets with scan flops, and scan flops per leaf (min, median, max)
     - 1,580, with 1, 11 and 32
   * - Clock groups per ``core_clk`` chain, counting the ungated flops as one
     - 79 to 120
   * - Links between groups, and the least that the groups need (groups less one)
     - 10,949 and 762

The report splits the links between leaves by the sign of their skew, and
adds the loss below the point where the two clock paths part (the derates,
and the early and late loads that the kit's pin capacitance ranges give)::

    kind                     capture           links w/hold  holds     skew     loss
    different gates          later              5169   3169   4275      3.1     14.0
    different gates          same or earlier    5081   1982   2551     -3.1     14.4
    gated to ungated         later               262    213    288      6.0     19.6
    ungated to gated         same or earlier     271    117    187     -6.1     19.7

    Links that carry hold cells, by the slack estimated without them (ps)
    capture later            under 0         998   1945
    capture later            0 to 10        2299   2567
    same or earlier          under 0         218    503
    same or earlier          0 to 10        1621   1942

    skew (ps)       links w/hold  holds  per link  w/o avg     loss
    -12 to -8         259    125    240      0.93     18.6     21.8
    -4 to 0          4137   1632   1967      0.48     15.3     13.3
    0 to 4           4189   2237   2621      0.63     11.9     13.1
    8 to 12           271    248    410      1.51     -2.5     21.2

The report was made at four threads on copies of the release build's
``final.odb`` and ``final.spef``, by the script that ``make scan-links`` now
runs::

    make scan-links SCAN_LINKS_DATABASE=rel10/final.odb SPEF=rel10/final.spef

Observations
------------

Early and late nominal clock arrival do not agree to within a picosecond.
Without derates they still differ by 8.8 ps on average and 12.4 ps at most at
one clock pin, because the Liberty files give the clock buffers' inputs a
capacitance range (1.10 to 1.39 fF on ``BUFx12_ASAP7_75t_L``) and the early
and late analyses load the tree with its two ends. The skew of a link, taken
from early or from late arrival, agrees to 0.40 ps on average and 4.8 ps at
most, so the tables use the late arrival.

The skew of the links between gates is spread evenly about zero (mean
0.0 ps, -24.4 to +24.0 ps), as expected of an order set by location alone.
Most hold cells buy the repair margin rather than a violation. Of the 5,659
links that carry hold cells, 1,216 would be below 0 ps without them and 3,923
between 0 and 10 ps, the target of hold repair at the clock tree and ECO
stages. Hold repair does not follow the sign of the skew alone. 77 links
between groups have their capture clock more than 5 ps later and carry no
hold cell (their smallest slack is 12.3 ps), while 384 links whose capture
clock is more than 5 ps earlier carry 658 hold cells. Those links lose 18 to
22 ps below their common point, so their clock paths part near the root of
the tree.
Three links on one leaf net carry a hold cell each, with 5.6 to 9.0 ps
estimated without them.

The same script on the release's clock tree database, with placement
parasitics (no ``SPEF``), found 4,153 hold cells on links there. The other
3,402 came with routing and the ECO stage.

Stitch order and tree balance
-----------------------------

Of the 7,555 hold cells on links, 4,722 sit on links between different leaves
or gates whose capture clock arrives later than launch, and these come from
the stitch order. Another 2,830 sit on such links whose capture clock is not
later. They pay what every crossing between branches loses, which is the
derate below the common point (13 to 14 ps between gates at small skew, about
20 ps between gated and ungated flops) and the 10 ps uncertainty, against a
data margin of about 37 ps at FF (27.4 ps of same-leaf slack plus the
uncertainty) and a repair target of 10 ps. Three sit on same-leaf links. If
each chain crossed branches only from later to earlier ones, it would still
cross at least once for each of its clock groups less one, 762 crossings with
today's chain membership against 10,949 now. At the 0.48 hold cells per link
measured for crossings with a capture clock 0 to 4 ps earlier, about 370 hold
cells would remain, or about 5% of today's count. That remainder comes from
the tree's depth below the point where the gated branches part, not from the
28.9 ps spread between them. By this estimate the stitch order accounts for
about 95% of the scan hold buffers and the tree for about 5%. Chains cut along
the gates (275 groups over eight chains) would need at least 267 crossings,
plus one for every gate split between two chains. These last figures are
estimates from the measured rates. No restitched layout was built, and the
slack without hold cells leaves the routed wires in place. Only FF hold was
measured. Setup at SS and the shift-mode constraints were not examined, and
nothing in the design was changed.
