Ruff-BTB integration
====================

Ruff-BTB is the second-level branch target buffer of the core's front end. It
is handed over as one hardened block, ``ruff_btb``, laid out flat in ASAP7
with 21 SRAM macros, and each core carries one instance. The block is
377.136 um wide and 174.69 um high, with every wide interface on its south
edge and the register port and scan pins on its west edge. This note tells
you what the hand-off views contain, how they are made, and what the block
needs from the core around it. The ports themselves are specified in
*Ruff-BTB interface*.

Views
-----

``make views`` writes the views into ``build/ruff_btb/views/`` from the routed
database that ``make final gds`` builds. The rules are in ``flow/views.mk``
and the layout commands in ``flow/views.tcl``. The layout sessions and the
pin order run again only when the content of their inputs changes, and the
copies follow their sources.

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

The netlist links against the kit's Liberty with the tap and filler cells as
black boxes, since those cells have no timing view. For flat timing, read
``ruff_btb.v`` with the kit's Liberty and the SRAM views, and read
``ruff_btb.spef`` for the instance with ``read_spef -path``.

Pins
----

The block's origin is the south-west corner of its outline. The core lies
1.08 um inside the west and east edges and 1.89 um inside the south and north
edges, so a position in the pin order file is 1.08 um larger than the same
pin's position in the Pins section of *Ruff-BTB plan*, which counts from the
core. Pins are 0.024 um wide and 0.084 um deep, on M5 along the south edge and
on M4 along the west edge, at a pitch of 0.24 um with 2 um between the south
groups. A south pin that would have fallen on an M5 power strap is moved past
it.

.. list-table::
   :header-rows: 1
   :widths: 10 32 10 24 12

   * - Edge
     - Group, in pin order
     - Pins
     - Position (um)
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
     - 104.796, 105.036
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
     - 5.868 to 10.188
     - M4
   * - West
     - ``cfg_clk``, ``cfg_rst_n``
     - 2
     - 10.428, 10.668
     - M4
   * - West
     - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - 73
     - 10.908 to 28.188
     - M4

Pin order
---------

The floorplan script places the pins from the interface list, group by group
from west to east, each bus with bit 0 at its west end. The pin order file is
not written from that list. ``scripts/pin_order.tcl`` reads the pins back from
``final.def``, takes as each pin's edge the outline edge that its shape
touches, and as its position the centre of the shape along that edge. It then
sorts the south edge from west to east and the west edge from south to north,
and numbers the pins of each edge from 1. The file therefore shows where the
pins are in the routed layout. It begins as follows.

.. code-block:: text

   # ruff_btb pin order, from final.def
   # Positions are pin centres in um from the die's south-west corner, along the pin's edge.
   # edge   order   position layer  direction pin
     south      1     75.852 M5     input     icm_addr[0]
     south      2     76.092 M5     input     icm_addr[1]
     south      3     76.332 M5     input     icm_addr[2]

The order and outline must stay as they are for the block to be accepted, so
compare a new pin order file with the previous one line by line. The
floorplan check (``make check-floorplan``) also holds the placed pins to the
interface order.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal. Its supply pins
are the straps of its M9 mesh. Each rail has 18 straps, 1.6 um wide, at a
pitch of 21.6 um, running from y = 1.881 um to y = 172.809 um. The ``VDD``
straps start at x = 5.48 um and the ``VSS`` straps at x = 2.28 um. The M8 mesh
below runs east to west, and M5 to M7 straps carry the supply down to the
rails and to the SRAMs' M4 supply bars.

You connect the block from above, at the M9 pins. The static IR check of the
block feeds each rail at the core's bump positions, one point every 43.2 um
on every second M9 strap of that rail, as listed in
``signoff/ruff_btb.power.toml``. The 3% limit on static drop applies from those
points to the cell and macro pins. The drop in your grid down to the M9 pins
adds to it and must be budgeted at the core level. Place no wire over the
block, because the abstract blocks every layer up to M9.

Clocks and resets
-----------------

The clocks and resets are specified in the Clocks and resets and the Resets
sections of *Ruff-BTB interface*. The points below are the ones that the core
around the block must provide.

* ``core_clk`` runs at 900 MHz (1.111 ns) and ``cfg_clk`` at 100 MHz. The two
  are asynchronous, and the block crosses between them itself.
* Every port on ``core_clk`` is sampled and driven at the rising edge, and
  every output comes straight from a register.
* ``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pin.
  Each passes through two synchronizing flops of its own clock, so each must
  be held low for at least four cycles of that clock. Either can be asserted
  alone.
* After ``core_rst_n`` rises, every port on ``core_clk`` takes its first
  transfer 258 cycles later, all in the same cycle.
* ``scan_en`` must be low in functional mode. It is also the test enable of
  every clock gate.

The block's clock tree is part of the timing model. Its insertion delay at
``core_clk`` is given by the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each model (see `Timing model`_). Balance your
tree to it, and time the instance with propagated clocks. With an ideal clock
at the top, OpenSTA takes the block's insertion delay out of every arc, and
the clock-to-output of ``pred_valid`` at SS, with a 3.97 fF load, reads
166 ps instead of 585 ps.

Requirements on the LLC
-----------------------

The block relies on the last-level cache for the ordering of requests to one
line, the order of read responses, a reset of the LLC's side of the port
together with ``core_rst_n``, and the handling of a line write that a reset
tears. These requirements are stated in the Requirements on the LLC section
of *Ruff-BTB interface*, under LLC response channel. The credit counts at
reset and the credit rules are stated in its LLC request channel and LLC
response channel sections.

Timing model
------------

Each model has one cell, ``ruff_btb``, with setup and hold checks at every
input and clock-to-output arcs at every output, against ``core_clk`` or
``cfg_clk``. No arc crosses between the two clocks. Every delay arc appears
twice. The group with ``sdf_cond : "1'b1"`` holds the early times, and the
other group holds the late times. The figures below were read from the models
at zero input slew and without an external load. The minimum period includes
paths through the SRAMs, whose views are typical only, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - ``core_clk`` minimum period
     - 1,080
     - 838
     - 716
   * - ``core_clk`` insertion delay, earliest to latest
     - 336 to 443
     - 255 to 341
     - 209 to 281
   * - ``pred_valid`` clock-to-output, early and late
     - 540, 571
     - 393, 412
     - 308, 321
   * - Latest clock-to-output of the prediction pins
     - 614
     - 440
     - 341
   * - Largest setup time at the fetch pins
     - -69
     - -90
     - -95
   * - Largest hold time at any input
     - 335
     - 255
     - 208

The models were checked against the flat design at SS and FF. A wrapper that
instantiates the model in OpenSTA, with propagated clocks, a 3.97 fF load
and the block's 5% derate on the instance, gives the same arrival at
``pred_valid`` as the flat routed design within 0.4 ps, and the same setup
time at ``fetch_addr[20]`` within 0.1 ps.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The on-chip-variation derate on delays. The clock-to-output arcs and the
  clock tree arcs are written without the block's derate (5% on cells and
  wires, 10% on the SRAMs), while the setup and hold checks already contain
  it. Apply a derate of 5% to the instance at the top, as the comparison
  above does.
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
* The outline. The cell's ``area`` is the placed cells and macros
  (34,577 um2). The outline is in the abstract.
* Crosstalk. The arcs hold no crosstalk delay.

The SRAMs have a typical view only, and the same view is used in all three
models, with the 10% derate. Every figure that rests on an SRAM path is an
estimate.

The abstract has no antenna data on its pins. Check antennas on the nets that
reach the block in the chip's own layout.
