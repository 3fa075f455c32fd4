Ruff-BTB integration
====================

Ruff-BTB is the second-level branch target buffer of the core's front end. It
is handed over as one hardened block, ``ruff_btb``, laid out flat in ASAP7
with 21 SRAM macros, and each core carries one instance. Every wide interface
is on the south edge, and the register port and the scan pins are on the west
edge. The ports themselves are specified in *Ruff-BTB interface*.

The figures in the tables come from the routed build named in each table's
title. They are written by ``make notes``, which takes them from the routed
database, its DEF and SPEF and the views themselves.

Outline
-------

The outline was fixed at RTL freeze, and a new layout must keep it and the
pin order. The block's origin is the south-west corner of the die.

.. begin figures outline

.. list-table:: Outline, run ``scan_signoff``
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width
     - Height
   * - Die
     - 405.162 um
     - 188.460 um
   * - Core
     - 403.002 um
     - 183.060 um
   * - Core offset from the die's south-west corner
     - 1.080 um
     - 2.700 um

.. end figures outline

Views
-----

``make views`` writes the views into ``build/ruff_btb/views/`` from the routed
database that ``make final gds`` builds. The rules are in ``flow/views.mk``
and the layout commands in ``flow/views.tcl``. The layout sessions and the
pin order run again only when the content of their inputs changes, and the
copies follow their sources. Two builds of the pin order, the abstract and
the timing models from the same database are equal byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Contents
     - Made from
   * - ``ruff_btb.lef``
     - Abstract with the outline, the signal pins, the M9 supply pins and
       an obstruction over the whole outline on every layer from M1 to M9
     - ``final.odb``, ``write_abstract_lef -bloat_occupied_layers``
   * - ``ruff_btb_ss.lib``, ``ruff_btb_tt.lib``, ``ruff_btb_ff.lib``
     - Port timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
       (0.77 V, 0 C), cell ``ruff_btb``
     - ``final.odb`` and ``final.spef``, ``write_timing_model``, one session
       for each corner
   * - ``ruff_btb_model.sdc``
     - The functional constraints without the ``set_driving_cell`` line,
       which the timing models were written from
     - ``constraints/ruff_btb_func.sdc``
   * - ``ruff_btb.sdc``
     - Functional-mode constraints as the block is timed, with propagated
       clocks and each port delay resolved to its reference register
     - ``constraints/ruff_btb_func.sdc`` read on ``final.odb``, ``write_sdc``
   * - ``ruff_btb.v``
     - Routed netlist, including tap and filler cells, without supply
       connections
     - Copy of ``final.v``
   * - ``ruff_btb.spef``
     - Extracted parasitics of the routed design. One extraction serves
       every corner.
     - Copy of ``final.spef``
   * - ``ruff_btb.gds``
     - Routed layout merged with the kit's cell layouts, top cell
       ``ruff_btb``
     - Copy of ``final.gds``
   * - ``ruff_btb.pins``
     - Edge, order, position, layer and direction of every signal pin
     - ``final.def``, ``scripts/pin_order.tcl``

The pin order, the abstract and the three timing models are the block's
contract, and a copy of each is kept in ``views/`` in the repository
(``views/README.rst``). ``make contract-views`` refreshes the copies from the
build. Every sign-off run holds the rebuilt views to these copies (the
``rebuilt`` check): the pin order and the abstract must be equal, so the
outline and every pin stay where they are, and each Liberty figure must lie
within 1% of the committed one. ``make signoff`` builds the views before it
runs sign-off. Each of these files starts with a comment that names the make
target and the script that wrote it.

Each timing model is written in a session that has only its own corner
loaded. With several corners loaded, every model would take the slow
corner's clock-to-output, and the fast model would hide hold misses at the
top. The models are also written without the driving cell on the inputs,
because the model would otherwise count the clock port's driving cell into
every arc. Your own clock driver sets the slew at ``core_clk``, and the
tables are indexed by that slew.

The kit has no layout for the four SRAM types, so ``ruff_btb.gds`` holds the
21 macros as empty cells named ``fakeram_256x128``, ``fakeram_256x64``,
``fakeram7_64x256`` and ``fakeram7_256x32``. The standard cells in the GDS
carry the kit's own cell names and layouts, so a chip merge that also reads
the kit's GDS finds identical cells under the same names.

Pins
----

Pins are placed by ``flow/pins.tcl`` from the interface list, group by group,
each bus with bit 0 at its west or south end. They are on M5 along the south
edge and on M4 along the west edge, at a pitch of 0.24 um, with 2 um between
the south groups. A south pin that would fall on an M5 power strap is moved
past it. Fetch, the clock and reset, and prediction are centred under the
bank array. The plan counts pin positions from the core's west edge, so a
position below is larger by the core offset of the outline table.

.. begin figures pin_groups

.. list-table:: Signal pins by group, run ``scan_signoff``
   :header-rows: 1
   :widths: 10 38 8 28 10

   * - Edge
     - Group, in pin order
     - Pins
     - Centres along the edge (um)
     - Layer
   * - South
     - ``icm_*``
     - 49
     - 75.852 to 88.476
     - M5
   * - South
     - ``fetch_*``
     - 49
     - 90.492 to 102.780
     - M5
   * - South
     - ``core_clk``, ``core_rst_n``
     - 2
     - 104.796 to 105.036
     - M5
   * - South
     - ``pred_*``
     - 131
     - 107.052 to 140.364
     - M5
   * - South
     - ``evict_*``
     - 227
     - 142.380 to 200.220
     - M5
   * - South
     - ``llc_req_*``
     - 307
     - 202.236 to 280.764
     - M5
   * - South
     - ``llc_rsp_*``
     - 258
     - 282.780 to 348.780
     - M5
   * - West
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - 6.684 to 11.004
     - M4
   * - West
     - ``cfg_clk``, ``cfg_rst_n``
     - 2
     - 11.244 to 11.484
     - M4
   * - West
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - 73
     - 11.724 to 29.004
     - M4

The table counts 1117 signal pins. Positions are measured from the die's south-west
corner, along the south edge in x and along the west edge in y.

.. end figures pin_groups

Pin order
---------

``scripts/pin_order.tcl`` does not copy the interface list. It reads the pins
back from ``final.def``, takes as each pin's edge the outline edge that its
shape touches, and as its position the centre of the shape along that edge.
It then sorts the south edge from west to east and the west edge from south
to north, and numbers the pins of each edge from 1. The file therefore shows
where the pins are in the routed layout. After its comment lines, each line
gives the edge, the order on that edge, the position in um, the layer, the
direction and the pin name.

The order and outline must stay as they are for the block to be accepted.
The ``rebuilt`` check of sign-off compares the rebuilt file with
``views/ruff_btb.pins``, and the floorplan check (``make check-floorplan``)
holds the placed pins to the interface order.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal. Its supply
pins are the straps of its M9 mesh, which run north to south across the
core. The M8 mesh below runs east to west, and M5 to M7 straps carry the
supply down to the rails and to the SRAMs' M4 supply bars.

.. begin figures supply_pins

.. list-table:: Supply pins, run ``scan_signoff``
   :header-rows: 1
   :widths: 12 10 10 14 14 20 20

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - First and last centre, x (um)
     - Extent in y (um)
   * - ``VDD``
     - M9
     - 19
     - 1.600
     - 21.600
     - 6.280 to 395.080
     - 2.691 to 185.769
   * - ``VSS``
     - M9
     - 19
     - 1.600
     - 21.600
     - 3.080 to 391.880
     - 2.691 to 185.769

.. end figures supply_pins

You connect the block from above, at the M9 pins. Place no wire over the
block, because the abstract blocks every layer up to M9.

Supply feed
-----------

The block's static IR check assumes that the core feeds each rail through a
bump array over the block, with a bump of each rail every 43.2 um in both
directions: on every second M9 strap of that rail, where every second M8
strap of the rail crosses it. These are the 50 ``VDD`` and 36 ``VSS`` points
of ``signoff/ruff_btb.power.toml``. The block sets no bump pitch of its own,
so this is a requirement on the core: you must land the rails on the block's
M9 straps at these positions or more densely. At that density the worst
static drop is 1.60% of 0.7 V on ``VDD`` and 2.08% on ``VSS`` (run
``merge_signoff``), against the block's 3% (21 mV). With every second site
left out, on staggered diagonals (25 and 18 points), it rises to 2.42% and
2.54% on the same layout, so the block still meets its limit with half the
assumed bumps and 3.2 mV to spare on ``VSS`` (run ``ir_half_merge``, recorded
with run ``ir_half_feed``). The drop in your grid down to the M9 pins adds to these
figures and must be budgeted at the core level. If your bumps are sparser
than half this array, run the block's IR check again with your own positions
as the feed points.

Clocks and resets
-----------------

The clocks and resets are specified in the Clocks and resets and the Resets
sections of *Ruff-BTB interface*. The points below are the ones that the core
around the block must provide.

* ``core_clk`` runs at 900 MHz (1.111 ns), or 1 GHz (1.000 ns) in the grade
  ``ruff_btb_1g`` (`The 1 GHz grade`_), and ``cfg_clk`` at 100 MHz. The two
  are asynchronous, and the block crosses between them itself.
* Every port on ``core_clk`` is sampled and driven at the rising edge, and
  every output comes straight from a register.
* ``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the
  pin. Each passes through two synchronizing flops of its own clock, and
  each must be held low for the time that the interface gives. Either can be
  asserted alone.
* After ``core_rst_n`` rises, the ports on ``core_clk`` take their first
  transfer all in the same cycle, after the clear walk.
* ``scan_en`` must be low in functional mode. It is also the test enable of
  every clock gate.

The block's clock tree is part of the timing model. Its insertion delay, the
earliest and latest clock arrival at the block's registers and macros, is
carried by the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of
each model (`Timing model`_). The rows for the insertion delay in the tables
of `Timing model against the flat design`_ give the same figure measured on
the routed clock tree, with the kit's ``BUFx4`` driving the clock pin, and
the model agrees with it. Balance your tree to these arcs, and time the
instance with propagated clocks. With an ideal clock at the top, the timer
takes the block's insertion delay out of every arc, so each clock-to-output
reads short by the insertion delay, and each setup and hold time moves by the
same amount.

Requirements on the LLC
-----------------------

The block relies on the last-level cache for the following. Each is stated in
full, with the credit counts at reset and the credit rules, in the LLC request
channel and LLC response channel sections of *Ruff-BTB interface*.

* Requests to one line address are performed in issue order.
* Read responses, to group reads and merge reads alike, return in request
  order, each as two beats, half 0 first.
* ``core_rst_n`` also resets the LLC's side of the port. Pending requests and
  beats are discarded, both credit counts return to their reset values, and
  no credit is sent for a discarded beat. The LLC's side must leave reset
  before the block's clear walk ends.
* A line write whose first beat was taken before a reset may be performed or
  dropped.
* The LLC never returns more request credits than beats it has taken, and
  sends a response beat only with a response credit in hand.

Timing model
------------

Each model has one cell, ``ruff_btb``, with setup and hold checks at every
input and clock-to-output arcs at every output, against ``core_clk`` or
``cfg_clk``. No arc crosses between the two clocks. Every delay arc appears
twice. The group with ``sdf_cond : "1'b1"`` holds the early times, and the
other group holds the late times. The figures below were read by
``scripts/model_figures.tcl`` from each model's first table entry, at zero
input slew and the smallest load. The minimum period includes paths through
the SRAMs, whose views are typical only, so it is an estimate.

.. begin figures model_figures

.. list-table:: Timing model figures (ps), run ``scan_signoff``
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk`` minimum period
     - 992
     - 769
     - 667
   * - ``core_clk`` insertion delay, earliest to latest
     - 297 to 425
     - 231 to 321
     - 193 to 262
   * - ``cfg_clk`` insertion delay, earliest to latest
     - 76 to 89
     - 58 to 64
     - 46 to 51
   * - ``pred_valid`` clock-to-output, early and late
     - 586, 615
     - 428, 445
     - 337, 349
   * - Latest clock-to-output of the prediction pins
     - 636
     - 457
     - 359
   * - Largest setup time at the fetch pins
     - -85
     - -100
     - -104
   * - Largest hold time at any input
     - 330
     - 251
     - 207

The model's cell area is 36397 um2. The outline is in the abstract.

.. end figures model_figures

Timing model against the flat design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-check`` compares each model at SS and FF with the routed design
(``scripts/model_check.tcl``). One session reads the routed database with its
SPEF at one corner, and another reads that corner's model in a wrapper that
passes every port through. Both get the same constraints: the kit's
``BUFx4`` on every input and 3.97 fF on every output, as in the sign-off
configuration, inputs and outputs timed from the clock edge, and the block's
derate (5% on cells and wires, 10% on the SRAMs in the flat design). The
model's instance is derated by 5%, as you must derate it at the top. The
script takes the fetch pin with the largest setup time and the input with
the largest hold time from the flat session, so that both sides measure the
same pins, and measures the insertion delay without derates on either side.

A figure passes when the model is within 5 ps of the flat design, or within
2% of the flat figure where that is larger. 5 ps is half of the 10 ps hold
uncertainty at the ports, and 2% of the clock-to-output stays well inside the
5% derate on it. Each known fault of a model moves a figure by at least twice
its bound: the driving cell counted into every arc, a missing instance
derate, or the slow corner's clock-to-output in the fast model. The check
fails when any figure is outside its bound, and ``make own-checks`` runs it.

.. begin figures model_check_ss

.. list-table:: Timing model against the flat design at SS (ps), run ``scan_signoff``
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Flat
     - Model
     - Difference
     - Bound
   * - ``pred_valid`` clock-to-output, late
     - 682.7
     - 683.6
     - +0.9
     - 13.7
   * - ``pred_valid`` clock-to-output, early
     - 587.7
     - 587.9
     - +0.2
     - 11.8
   * - Setup time at ``fetch_addr[10]``
     - -85.4
     - -84.4
     - +1.0
     - 5.0
   * - Hold time at ``llc_rsp_data[7]``
     - 328.0
     - 326.9
     - -1.1
     - 6.6
   * - ``core_clk`` insertion delay, earliest
     - 318.0
     - 318.7
     - +0.7
     - 6.4
   * - ``core_clk`` insertion delay, latest
     - 447.3
     - 448.0
     - +0.7
     - 8.9
   * - ``cfg_clk`` insertion delay, earliest
     - 85.4
     - 85.7
     - +0.3
     - 5.0
   * - ``cfg_clk`` insertion delay, latest
     - 99.2
     - 99.6
     - +0.3
     - 5.0

.. end figures model_check_ss

.. begin figures model_check_ff

.. list-table:: Timing model against the flat design at FF (ps), run ``scan_signoff``
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Flat
     - Model
     - Difference
     - Bound
   * - ``pred_valid`` clock-to-output, late
     - 382.2
     - 382.9
     - +0.7
     - 7.6
   * - ``pred_valid`` clock-to-output, early
     - 333.6
     - 333.8
     - +0.2
     - 6.7
   * - Setup time at ``fetch_addr[10]``
     - -102.2
     - -101.2
     - +1.0
     - 5.0
   * - Hold time at ``evict_entry0[87]``
     - 206.1
     - 205.4
     - -0.7
     - 5.0
   * - ``core_clk`` insertion delay, earliest
     - 201.6
     - 202.2
     - +0.6
     - 5.0
   * - ``core_clk`` insertion delay, latest
     - 270.4
     - 271.0
     - +0.6
     - 5.4
   * - ``cfg_clk`` insertion delay, earliest
     - 49.6
     - 49.8
     - +0.2
     - 5.0
   * - ``cfg_clk`` insertion delay, latest
     - 54.9
     - 55.1
     - +0.2
     - 5.0

.. end figures model_check_ff

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The on-chip-variation derate on delays. The clock-to-output arcs and the
  clock tree arcs are written without the block's derate (5% on cells and
  wires, 10% on the SRAMs), while the setup and hold checks already contain
  it. Apply a derate of 5% to the instance at the top, as the comparison
  above does. Without it the clock-to-output at SS reads about 5% short.
* Paths inside the block. Only the minimum period tells of them, and the
  block's own timing is checked at its own level.
* The exceptions of the clock crossing. The tool leaves out exceptions given
  with ``-to``, which here are the bounds between ``cfg_clk`` and
  ``core_clk``. They apply only to paths inside the block.
* Hold at the reset pins. ``core_rst_n`` and ``cfg_rst_n`` carry a setup check
  from the block's one-cycle bound on them and no hold check, because the
  block drops hold there. Treat them as asynchronous at the top.
* Scan shift. The models are of functional mode, with ``scan_en`` held low,
  so ``scan_en`` has no arc. Shift timing needs the netlist and SPEF with
  ``constraints/ruff_btb_shift.sdc``.
* Power. The models have no leakage or internal power.
* The outline. The model's area is a cell area, and the outline is in the
  abstract.
* Crosstalk. The arcs hold no crosstalk delay, and the block's own timing
  has none either.

The SRAMs have a typical view only, and the same view is used in all three
models, with the 10% derate. Every figure that rests on an SRAM path is an
estimate.

The abstract has no antenna data on its pins. Check antennas on the nets that
reach the block in the chip's own layout.

The 1 GHz grade
---------------

``ruff_btb_1g`` is the same block with ``core_clk`` at 1 GHz (1.000 ns). It
has the same outline, pins, pin order and abstract, so ``ruff_btb.lef`` and
``ruff_btb.pins`` serve both grades, and a parent floorplan built for one
takes the other. Its own views are the netlist, SPEF, GDS and SDC of its
layout, which ``make GRADE=1g views`` writes into ``build/ruff_btb_1g/views/``,
and its timing models, ``ruff_btb_1g_ss.lib``, ``ruff_btb_1g_tt.lib`` and
``ruff_btb_1g_ff.lib``, whose cell is ``ruff_btb`` as in the 900 MHz models.
Use one grade's netlist, SPEF and models together, never one grade's models
with the other's netlist. ``cfg_clk`` and mode ``shift`` are the same in both
grades.

The port budgets are the requirements' in absolute time, as in the 900 MHz
grade: 400 ps for the fetch inputs, 450 ps for the prediction outputs and the
evictions, 500 ps for the I-cache miss inputs, 600 ps for the LLC request and
response, and 4 ns on the register port, from the mean clock arrival of the
port registers. Inside the block that leaves 565, 515, 465 and 365 ps less
the 35 ps of setup uncertainty. Your side of each port keeps the same budget
at both frequencies. The scan ports get 40% of the period outside in mode
``func``, 400 ps.

Hold is kept as in the 900 MHz grade: at least 5 ps beyond zero slack at FF
in both modes, with the routed ECO repairing to 6 ps. The clock-to-output
and the insertion delay of the grade's models differ from the 900 MHz
models', because its layout is its own.

.. begin figures model_figures_1g

.. list-table:: Timing model figures (ps), run ``grade_1g_signoff``
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk`` minimum period
     - 974
     - 740
     - 654
   * - ``core_clk`` insertion delay, earliest to latest
     - 263 to 403
     - 203 to 305
     - 168 to 249
   * - ``cfg_clk`` insertion delay, earliest to latest
     - 76 to 91
     - 57 to 65
     - 46 to 51
   * - ``pred_valid`` clock-to-output, early and late
     - 536, 570
     - 387, 407
     - 302, 316
   * - Latest clock-to-output of the prediction pins
     - 615
     - 438
     - 338
   * - Largest setup time at the fetch pins
     - -94
     - -82
     - -78
   * - Largest hold time at any input
     - 319
     - 241
     - 200

The model's cell area is 36233 um2. The outline is in the abstract.

.. end figures model_figures_1g

.. begin figures model_check_ss_1g

.. list-table:: Timing model against the flat design at SS (ps), ``core_clk`` at 1000 ps, run ``grade_1g_signoff``
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Flat
     - Model
     - Difference
     - Bound
   * - ``pred_valid`` clock-to-output, late
     - 639.8
     - 640.7
     - +0.9
     - 12.8
   * - ``pred_valid`` clock-to-output, early
     - 543.0
     - 543.6
     - +0.6
     - 10.9
   * - Setup time at ``fetch_addr[45]``
     - -122.3
     - -121.3
     - +1.0
     - 5.0
   * - Hold time at ``llc_rsp_data[217]``
     - 323.0
     - 323.6
     - +0.6
     - 6.5
   * - ``core_clk`` insertion delay, earliest
     - 286.5
     - 287.2
     - +0.7
     - 5.7
   * - ``core_clk`` insertion delay, latest
     - 427.7
     - 428.5
     - +0.8
     - 8.6
   * - ``cfg_clk`` insertion delay, earliest
     - 85.5
     - 85.8
     - +0.3
     - 5.0
   * - ``cfg_clk`` insertion delay, latest
     - 100.5
     - 100.9
     - +0.3
     - 5.0

.. end figures model_check_ss_1g

.. begin figures model_check_ff_1g

.. list-table:: Timing model against the flat design at FF (ps), ``core_clk`` at 1000 ps, run ``grade_1g_signoff``
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Flat
     - Model
     - Difference
     - Bound
   * - ``pred_valid`` clock-to-output, late
     - 349.2
     - 350.0
     - +0.8
     - 7.0
   * - ``pred_valid`` clock-to-output, early
     - 302.7
     - 303.2
     - +0.5
     - 6.1
   * - Setup time at ``fetch_addr[45]``
     - -104.8
     - -103.9
     - +0.9
     - 5.0
   * - Hold time at ``llc_rsp_data[218]``
     - 199.8
     - 200.1
     - +0.3
     - 5.0
   * - ``core_clk`` insertion delay, earliest
     - 177.3
     - 177.9
     - +0.6
     - 5.0
   * - ``core_clk`` insertion delay, latest
     - 258.6
     - 259.2
     - +0.7
     - 5.2
   * - ``cfg_clk`` insertion delay, earliest
     - 50.0
     - 50.1
     - +0.2
     - 5.0
   * - ``cfg_clk`` insertion delay, latest
     - 55.6
     - 55.8
     - +0.2
     - 5.0

.. end figures model_check_ff_1g

The ECO 1 parts
---------------

Release 1.3 adds the counters ``LEARNS_LOST`` and ``REGIONS_REPLACED`` to both
grades as a functional ECO on their released layouts, which gives two more
parts: ``ruff_btb_eco1`` at 900 MHz and ``ruff_btb_1g_eco1`` at 1 GHz.
``make ECO=1 views`` and ``make ECO=1 GRADE=1g views`` write their views into
``build/ruff_btb_eco1/views/`` and ``build/ruff_btb_1g_eco1/views/``.

Nothing changes at the pins. The outline, the pins and their shapes, the pin
order and ``ruff_btb.lef`` are release 1.2's byte for byte, so a parent
floorplan built for either grade takes its ECO part unchanged. What you
refresh is the part's netlist, SPEF, GDS and timing models
(``ruff_btb_eco1_ss.lib``, ``_tt`` and ``_ff``, or ``ruff_btb_1g_eco1_*``,
cell ``ruff_btb``). The port figures of the models move by less than 1 ps
against the grade's. The latest ``core_clk`` insertion delay rises, from 447
to 521 ps at SS in ``ruff_btb_eco1`` and from 428 to 557 ps in
``ruff_btb_1g_eco1``, because the 64 counter flops sit under a new clock gate
and buffer hung from a leaf of the tree. No port register is among them, and
the earliest insertion delay and the port registers' arrivals are unchanged.

Two things change for the chip's test and software:

* Scan chain 3 of ``ruff_btb_eco1`` and chain 7 of ``ruff_btb_1g_eco1`` are
  68 flops longer (2,456), with the new flops at their scan-out end. The chain
  tables are ``eco/ruff_btb_eco1_chains.txt`` and
  ``eco/ruff_btb_1g_eco1_chains.txt``. The other eight chains are as
  released.
* Registers 0x1E and 0x1F read the new counters (*Ruff-BTB interface*,
  Event counters). In releases 1.0 to 1.2 they read zero.

Spare cells
~~~~~~~~~~~

The ECO parts carry 54 clusters of spare cells, so that the next functional
change can be made in the metal layers alone. Each cluster holds two
inverters (``INVx2``), two buffers (``BUFx4``), two ``NAND2x1``, two
``NOR2x1``, an ``AO21x1``, an ``OA21x2``, an ``XOR2x1``, an ``AO22x1`` that
serves as a two-to-one mux with one of the inverters on its select, and two
scan flops (``SDFHx1``), 14 cells in all. Every input is tied low through a
tie cell of the spare's own, every output is open, and the cells are
``dont_touch``. The spare flops' clocks are tied low too, so using one means
moving its clock pin onto a clock net. A spare is named
``spare_<cluster>_<kind>`` (``spare_12_mux``, ``spare_40_flop_1``) and its tie
``spare_<cluster>_<kind>_tie``.

The clusters sit on a grid over the logic area, so that every logic cell lies
within 40 um of one (39.4 um at most in ``ruff_btb_eco1``, 39.1 um in
``ruff_btb_1g_eco1``). The middles below are rounded to 1 um, and the same
grid serves both parts. ``build/<part>/eco1_spares.txt`` lists each cluster's
middle as placed.

.. list-table:: Spare clusters along the south strip (um)
   :header-rows: 1
   :widths: 20 80

   * - Row
     - Clusters at x = 16, 47, 78, 109, 140, 171, 202, 233, 264, 295, 326, 357 and 388
   * - y = 16
     - clusters 0 to 12
   * - y = 45
     - clusters 13 to 25

.. list-table:: Spare clusters in the channels between and beside the macros (um)
   :header-rows: 1
   :widths: 20 20 60

   * - Channel
     - x
     - Clusters at y = 75, 106, 138 and 169
   * - Banks 0 and 1
     - 29
     - 26 to 29
   * - Banks 2 and 3
     - 87
     - 30 to 33
   * - Banks 4 and 5
     - 144
     - 34 to 37
   * - Banks 6 and 7
     - 201
     - 38 to 41
   * - Bank 7 and the line store
     - 240
     - 42 to 45
   * - Between the line-store and staging halves
     - 300
     - 46 to 49
   * - Between the east halves and the filter
     - 373
     - 50 to 53

.. image:: images/ruff_btb_eco1_spares.png
   :alt: Spare clusters of ruff_btb_eco1

The spare clusters of ``ruff_btb_eco1`` in green over the routed layout.

Reading the views into a chip's flat timing
-------------------------------------------

For sign-off at the chip level, time the block flat rather than through its
model. In each session, load one corner:

#. Read the kit's Liberty of that corner for the RVT, LVT and SLVT cells, and
   the four SRAM views. Read the kit's LEF and ``ruff_btb.lef`` if your tool
   builds its database from LEF.
#. Read ``ruff_btb.v`` together with the chip's netlist, so that the
   instance links to the routed netlist and not to the model. The tap and
   filler cells have no timing view and stay black boxes.
#. Read ``ruff_btb.spef`` for the instance with ``read_spef -path``, giving
   the instance's path in the chip. The same file serves every corner.
#. Apply the chip's constraints, and carry over the block's own exceptions
   from ``ruff_btb.sdc`` with the instance path in front of each name: the
   maximum delays between ``cfg_clk`` and ``core_clk``, the dropped hold
   between them, and the bounds and dropped hold on the two reset pins.
   Derate the SRAMs by 10% (``set_timing_derate`` on the ``fakeram*``
   library cells), as the block does, and use the chip's own derate on the
   rest.
#. Time with propagated clocks. The block's tree then hangs below your clock
   tree, and its port budgets follow from your tree and the block's together.

Hold inside a hardened block has read 4 to 6 ps worse in flat timing at a
parent than in the block alone. The block therefore keeps hold at FF at least
5 ps beyond zero slack in both modes, ``func`` and ``shift``, where zero slack
already includes the 10 ps hold uncertainty. The routed ECO repairs hold up to
6 ps, with 1 ps for the estimated wires of the nets it changes. Still check
hold at FF on the instance's port registers and SRAM inputs as part of the
chip's run.
