Ruff-BTB macro placement
========================

Ruff-BTB holds 21 single-port SRAM macros: a 256x128 data macro and a 256x64
tag macro for each of the eight banks, two 64x256 line-store macros, two
64x256 staging macros and one 256x32 filter macro. Their pins lie on one
vertical edge, the west edge in R0, so every macro is placed in R0 or MY with
its pin edge towards the logic that it serves. The placement is written in
``flow/macros.tcl``, which finds each macro by its cell name and instance
path and derives every position from the macro sizes and the core. The
floorplan of *Ruff-BTB plan* (Floorplan section) gives the outline and the
regions.

.. figure:: images/ruff_btb_final.png
   :width: 100%

   The routed block of run ``scan_signoff``, north up. The eight bank
   columns stand along the north edge, the line-store pair, the staging pair
   and the filter in the east, the routing channel under the array, and the
   south strip along the edge that carries every wide interface.

Placement
---------

The tables in this note are written from the routed build by ``make notes``
(see `Refreshing the tables`_). Positions are the south-west corner of the
macro's outline, measured from the die's south-west corner.

.. begin figures macros

.. list-table:: Macro placement, run ``scan_signoff``
   :header-rows: 1
   :widths: 36 18 22 10 14

   * - Instance
     - Master
     - South-west corner, x and y (um)
     - Orientation
     - Pins face
   * - ``u_bank_0.u_data_ram.u_macro``
     - ``fakeram_256x128``
     - 1.080, 101.760
     - MY
     - east
   * - ``u_bank_0.u_tag_ram.u_macro``
     - ``fakeram_256x64``
     - 1.080, 59.664
     - MY
     - east
   * - ``u_bank_1.u_data_ram.u_macro``
     - ``fakeram_256x128``
     - 41.800, 101.760
     - R0
     - west
   * - ``u_bank_1.u_tag_ram.u_macro``
     - ``fakeram_256x64``
     - 41.800, 59.664
     - R0
     - west
   * - ``u_bank_2.u_data_ram.u_macro``
     - ``fakeram_256x128``
     - 58.520, 101.760
     - MY
     - east
   * - ``u_bank_2.u_tag_ram.u_macro``
     - ``fakeram_256x64``
     - 58.520, 59.664
     - MY
     - east
   * - ``u_bank_3.u_data_ram.u_macro``
     - ``fakeram_256x128``
     - 99.240, 101.760
     - R0
     - west
   * - ``u_bank_3.u_tag_ram.u_macro``
     - ``fakeram_256x64``
     - 99.240, 59.664
     - R0
     - west
   * - ``u_bank_4.u_data_ram.u_macro``
     - ``fakeram_256x128``
     - 115.960, 101.760
     - MY
     - east
   * - ``u_bank_4.u_tag_ram.u_macro``
     - ``fakeram_256x64``
     - 115.960, 59.664
     - MY
     - east
   * - ``u_bank_5.u_data_ram.u_macro``
     - ``fakeram_256x128``
     - 156.680, 101.760
     - R0
     - west
   * - ``u_bank_5.u_tag_ram.u_macro``
     - ``fakeram_256x64``
     - 156.680, 59.664
     - R0
     - west
   * - ``u_bank_6.u_data_ram.u_macro``
     - ``fakeram_256x128``
     - 173.400, 101.760
     - MY
     - east
   * - ``u_bank_6.u_tag_ram.u_macro``
     - ``fakeram_256x64``
     - 173.400, 59.664
     - MY
     - east
   * - ``u_bank_7.u_data_ram.u_macro``
     - ``fakeram_256x128``
     - 214.120, 101.760
     - R0
     - west
   * - ``u_bank_7.u_tag_ram.u_macro``
     - ``fakeram_256x64``
     - 214.120, 59.664
     - R0
     - west
   * - ``u_filter.u_filter_ram.u_macro``
     - ``fakeram7_256x32``
     - 395.722, 59.664
     - R0
     - west
   * - ``u_pack.u_line_half0.u_macro``
     - ``fakeram7_64x256``
     - 250.840, 59.664
     - MY
     - east
   * - ``u_pack.u_line_half1.u_macro``
     - ``fakeram7_64x256``
     - 318.090, 59.664
     - R0
     - west
   * - ``u_unpack.u_stage_half0.u_macro``
     - ``fakeram7_64x256``
     - 250.840, 138.960
     - MY
     - east
   * - ``u_unpack.u_stage_half1.u_macro``
     - ``fakeram7_64x256``
     - 318.090, 138.960
     - R0
     - west

The table lists 21 macros. Positions are measured from the die's south-west corner.

.. end figures macros

Why each macro stands where it does
-----------------------------------

Every wide interface enters on the south edge, so the data flow runs north
from the pins into the banks and back, and east to west between the packing
and filling units and the banks.

Fetch broadcast to the bank columns
  The fetch register sits in the south strip, under the two middle bank
  channels, next to the fetch pins, which are centred under the array. Its
  address goes north to all eight banks at once. The banks stand in four
  mirrored pairs of columns, each column a data macro over its tag macro.
  The west column of a pair is in MY and the east column in R0, so the pins
  of both face the channel between them, and that channel holds the bank
  logic of both banks. Neighbouring pairs abut, and each channel is fenced
  so that the bank logic stays in it.

Read return to the south strip
  The compare and the return register of a bank sit in its channel, beside
  the macro pins. The registered return (two entries and two hits) runs
  south down the channel on the vertical layers to the OR of the eight
  returns in the strip. The OR and the prediction registers are fenced under
  the two middle channels, next to the prediction pins, so that the returns
  of banks 2 to 5 come straight down into it.

Install lanes and victim lanes in the routing channel
  The unpacker in the east steers entries west to the banks on the install
  lanes, and the banks send their victims east to the packer on the victim
  lanes. These lanes, with their ready and grant signals, cross the whole
  array from east to west. The routing channel between the array and the
  strip is kept free of placed logic by a soft blockage, so that these wires
  and the bank returns have M4 and M6 tracks there beside the M6 tracks over
  the macros.

Line store, staging store and filter in the east
  The line-store pair stands east of the array with the line-store control
  between its two macros (MY on the west, R0 on the east), and its LLC
  request beats leave from the strip below it, where the ``llc_req_*`` and
  ``llc_rsp_*`` pins are. The staging pair stands above it against the north
  edge, mirrored the same way about the unpacker. The filter stands on the
  east edge in R0, with its pins facing west towards the line store and the
  filter logic between them.

Channels
--------

.. begin figures channels

.. list-table:: Channels, run ``scan_signoff``
   :header-rows: 1
   :widths: 34 46 20

   * - Channel
     - Between
     - Width (um)
   * - Bank channel 0
     - banks 0 and 1
     - 24.000
   * - Bank channel 1
     - banks 2 and 3
     - 24.000
   * - Bank channel 2
     - banks 4 and 5
     - 24.000
   * - Bank channel 3
     - banks 6 and 7
     - 24.000
   * - Array to line store
     - bank 7 and the line store
     - 20.000
   * - Line-store channel
     - the two line-store macros
     - 34.000
   * - Staging channel
     - the two staging macros
     - 34.000
   * - Line store to staging
     - the line-store and staging pairs, north to south
     - 32.496
   * - Line store to filter
     - the line store and the filter
     - 44.382
   * - Routing channel
     - the south strip and the bank array, north to south
     - 21.964
   * - South strip
     - the south edge of the core and the routing channel
     - 35.000

.. end figures channels

The widths are set in ``flow/macros.tcl`` and ``flow/floorplan.tcl`` for these
reasons:

* A bank channel holds the port arbitration, install buffers, compare and
  return registers of two banks. The pairs abut, because a gap narrower than
  14 um would leave rows without tap cells, and the gaps of the first cut
  were added to the channels.
* Each line-store and staging channel faces 1,042 macro pins. At 30 um the
  line-store channel was the tightest place of the global route, so both
  were widened to 34 um.
* The gap between the array and the line store is wider than the 14 um
  that tapped rows need, and the placer fills it with logic of the units on
  either side.
* The routing channel is what the frozen core height leaves between the bank
  columns, which stand against the north edge, and the south strip. It
  carries the install and victim lanes (about 620 wires at an install width
  of 2) on M4 and M6.
* The south strip holds the port registers, the lookup OR and prediction
  registers and the LLC beat registers, behind the edge where the pins take
  much of the routing.
* The gaps from the line store to the staging pair and to the filter follow
  from the staging pair standing against the north edge and the filter
  against the east edge. They hold the unpacker's and the filter's logic.

Lookup slack by bank
--------------------

A lookup takes exactly five cycles for every bank (*Ruff-BTB plan*, Lookup
section), and each of its register stages must close within one cycle at SS.
The address leg runs from the fetch register in the strip to the address and
enable pins of the bank's two macros. The compare runs from the macro outputs
through the way compare and the entry masking into the bank's return
registers. The return leg runs from the return registers down the channel to
the combined register in the strip. The prediction leg, from the combined
register to the output registers, is shared by all banks, and the last cycle
to the front end is the port budget that sign-off checks.

``scripts/lookup_slack.tcl`` times each leg on the routed design with
extracted parasitics and propagated clocks, setup at SS and hold at FF, and
ends its paths at the registers' data pins, so that scan hops are left out.
The worst setup of a bank is the least of its legs, the shared leg included.
The hold column gives the least of the bank's own three legs.

.. begin figures lookup

.. list-table:: Lookup slack by bank (ps), run ``scan_signoff``
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Bank
     - Address leg
     - Compare
     - Return leg
     - Worst setup
     - Worst hold at FF
   * - 0
     - 294.3
     - 353.2
     - 356.2
     - 294.3
     - 97.6
   * - 1
     - 261.9
     - 377.4
     - 431.9
     - 261.9
     - 91.5
   * - 2
     - 250.5
     - 348.4
     - 432.9
     - 250.5
     - 80.1
   * - 3
     - 345.9
     - 361.9
     - 393.7
     - 345.9
     - 95.7
   * - 4
     - 330.5
     - 387.3
     - 515.2
     - 330.5
     - 47.4
   * - 5
     - 292.0
     - 381.1
     - 537.8
     - 292.0
     - 51.7
   * - 6
     - 284.8
     - 372.3
     - 483.9
     - 284.8
     - 77.8
   * - 7
     - 301.1
     - 384.4
     - 449.4
     - 301.1
     - 74.8

Setup is timed at SS and hold at FF, with extracted parasitics and propagated clocks.
The prediction leg, from the combined register to the output register, is the same for
every bank and has 853.3 ps of setup slack and 29.3 ps of hold slack.

.. end figures lookup

The 1 GHz grade, ``ruff_btb_1g``, has the same macro places and channels in
a layout of its own, and the same legs timed with ``core_clk`` at 1.000 ns:

.. begin figures lookup_1g

.. list-table:: Lookup slack by bank (ps), run ``grade_1g_signoff``
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Bank
     - Address leg
     - Compare
     - Return leg
     - Worst setup
     - Worst hold at FF
   * - 0
     - 208.1
     - 218.6
     - 190.7
     - 190.7
     - 106.5
   * - 1
     - 233.9
     - 270.2
     - 243.5
     - 233.9
     - 120.0
   * - 2
     - 219.7
     - 200.1
     - 373.9
     - 200.1
     - 89.1
   * - 3
     - 215.7
     - 228.1
     - 282.5
     - 215.7
     - 97.2
   * - 4
     - 173.4
     - 261.7
     - 453.3
     - 173.4
     - 67.6
   * - 5
     - 196.5
     - 314.1
     - 473.8
     - 196.5
     - 69.9
   * - 6
     - 230.7
     - 209.7
     - 378.7
     - 209.7
     - 66.5
   * - 7
     - 222.5
     - 280.6
     - 357.2
     - 222.5
     - 70.0

Setup is timed at SS and hold at FF, with extracted parasitics and propagated clocks, and ``core_clk`` at 1000 ps.
The prediction leg, from the combined register to the output register, is the same for
every bank and has 674.7 ps of setup slack and 19.4 ps of hold slack.

.. end figures lookup_1g

Every leg that passes through an SRAM rests on the macros' typical-only
view with a 10% derate, so those figures are estimates. The script fails when
a leg is missing or misses setup or hold, and ``make own-checks``, which
``make signoff`` runs, includes it.

Refreshing the tables
---------------------

The tables are built from the routed database and spliced between the
``begin figures`` and ``end figures`` comments of this note and of
*Ruff-BTB integration*. After a new layout, run the following and commit the
notes with the views:

.. code-block:: sh

   make views contract-views notes NOTES_RUN=run_name

``NOTES_RUN`` names the run in every table title. ``make notes`` runs
``scripts/layout_tables.tcl`` (outline, pins, supply, macros and channels
from ``final.def``), ``scripts/lookup_slack.tcl``, ``scripts/model_check.tcl``
and ``scripts/model_figures.tcl``, and ``scripts/splice_notes.tcl`` puts their
tables into the notes. The layout picture is not redrawn by it: run
``make picture`` and reduce ``build/ruff_btb/final.png`` to 900 pixels
across for ``doc/images/ruff_btb_final.png``.
