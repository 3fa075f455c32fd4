ECO stage on the routed database
================================

The flow now has an ECO stage between routing and the final views.
``flow/eco.tcl`` reads ``route.odb`` with the parasitics extracted at the end
of routing (``route.spef``) and counts setup misses at SS, hold misses at both
corners and slew, capacitance and fanout violations. It repairs only the kinds
that it finds: setup to 10 ps and hold to 5 ps past zero, slew and load to the
limits themselves. The changed cells are legalized with every other cell
locked, the wires of each net whose pins changed are removed, and an
incremental global route and a detailed route wire them again. The result is
``eco.odb``, which ``final.tcl`` reads. When nothing fails, the stage writes
the routed database through unchanged. ``make final`` and ``make signoff``
run it, with its inputs stamped like the other stages.

ECO on the frozen layout
------------------------

The first run took the routed build of run ``route_record`` (the same
``final.def``) with the flow constraints of that time. The stage found the 18
setup misses from ``scan_en`` into the register port's ``cfg_clk`` registers
and nothing else::

    ECO, before: SS setup worst    -17.1 ps, total negative     -215.8 ps, 18 failing endpoints
    ECO: found 18 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout
    ECO: 71 cells new, resized or moved
    ECO: 113 nets to route again, 31 of them with their old wires removed here
    ECO, after: SS setup worst     -6.6 ps, total negative      -75.0 ps, 13 failing endpoints
    ECO: left 13 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout

The repair inserted 47 buffers and resized 24 cells, and the router ended with
no violation. The whole stage took 18 s. Thirteen misses of up to 6.6 ps
remain, where further steps on the ``scan_en`` tree gained less than the area
they cost. The sign-off run ``--only slack,electrical`` on the result passed::

    PASS  electrical   13 of 13 items passed, 971 s
    PASS  slack        36 of 36 items passed, 973 s
    figures: period_ns=1.111 setup_slack_ns=0.056091 hold_slack_ns=0.00533
    SIGNOFF PARTIAL ruff_btb (not signed off): 2 passed; not run: lock, design, ...

The repair also resized three cells on the macro write path of bank 5, which
the flow saw at +22.1 ps and sign-off at +28.3 ps, its worst. The worst is now
the same path in bank 1. The worst hold at FF fell from 7.6 to 5.3 ps at
``u_regs.request_data[31]``, a register that the repair swapped from LVT to
SLVT. A first version of the stage ran hold repair even where no hold check
failed, and padded narrow ends with 2,164 buffers. Hold repair now runs only
on a hold miss.

Scan enable at the shift rate
-----------------------------

The misses above exist only in the flow constraints. ``scan_en`` was timed as
an input of ``core_clk``, and the one-cycle bound from ``core_clk`` into
``cfg_clk`` caught its paths to the register port. Both sign-off modes hold
``scan_en`` constant. ``constraints/ruff_btb_flow.sdc`` now gives it 40% of
the 10 ns shift period outside, as the shift mode gives the scan ports, and
bounds it to its loads by one shift period. It stays free, so the scan inputs
of the flops are still timed and repaired for hold.

The layout was rebuilt from synthesis with that change. No stage shows a
setup miss, and the ECO stage wrote the routed database through::

    ECO, before: SS setup worst     93.3 ps, total negative        0.0 ps, 0 failing endpoints
    ECO: found 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout
    ECO: nothing to repair, the routed database is written through unchanged

Hold repair still covers the chain hops. Of the 16,762 scan inputs, 5,359 are
driven by a hold buffer (5,384 before), and the final report's new section
shows the worst of them at FF::

    u_unpack.g_region[11].line_region[34]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  248.97  255.77    6.80 (MET)

The worst path from ``scan_en`` now ends 3.7 ns inside its bound, with an
arrival of 1.7 ns through its tree. That is enough for the shift period, but
you should not expect ``scan_en`` to switch within a ``core_clk`` cycle. The
sign-off run on the rebuilt layout passed too::

    PASS  electrical   13 of 13 items passed, 975 s
    PASS  slack        36 of 36 items passed, 976 s
    figures: period_ns=1.111 setup_slack_ns=0.10759 hold_slack_ns=0.006411

Figures
-------

Flow figures are from ``route_timing.rpt``, ``eco_timing.rpt`` and
``final_timing.rpt``, with extracted parasitics. Paths through the SRAMs rest
on their typical-only views, so every slack is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (``route_record``)
     - After the ECO
     - Rebuilt, ``scan_en`` at the shift rate
   * - Flow setup WNS and TNS at SS
     - -17.1 ps, -215.8 ps (18 ends)
     - -6.6 ps, -75.0 ps (13 ends)
     - +93.3 ps, 0
   * - Flow hold WNS at FF, at SS
     - +7.4 ps, +22.1 ps
     - +5.6 ps, +22.1 ps
     - +6.6 ps, +14.9 ps
   * - Slew, capacitance and fanout violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Router violations, final ``check_drc``
     - 0, 0
     - 0, 0
     - 0, 0
   * - Global route overflow
     - 0
     - not rerun
     - 1 track on 1 edge (M2)
   * - Sign-off setup at SS, hold at FF (func)
     - +28.3 ps, +7.6 ps
     - +56.1 ps, +5.3 ps
     - +107.6 ps, +6.4 ps
   * - Cell area without taps and fill
     - 11,890 um2
     - 11,894 um2
     - 11,686 um2
   * - Utilization (cells, taps and macros over the core)
     - 48.2%
     - 48.2%
     - 47.96%
   * - SLVT share of logic cells
     - 6.1%
     - 6.1%
     - 3.0%

Misses and what was not checked
-------------------------------

The rebuilt layout fails the utilization floor of
``scripts/check_floorplan.tcl``::

    FAIL utilization        47.96% of 73774 um2, routed design, window 48.0 to 50.5%

The outline is unchanged, and synthesis wrote the same netlist as before. The
cells shrank by about 200 um2 in the layout's repairs once ``scan_en`` no
longer had to reach the register port within a ``core_clk`` cycle. This build
was not signed off, and the line merge later raised the utilization to 51.0%,
inside the window of 48 to 52% that the check now holds.

Only the ``slack`` and ``electrical`` checks of sign-off ran. DRC, LVS, IR
drop, equivalence and the bench on the ECO netlist were not run. In these runs
the stage used only its setup repair and its write-through, so its hold and
slew repairs have not yet been seen to work on this block.

On the merged design
--------------------

The first layout of the line merge (commit ``39daeee``) passed the sign-off
checks ``slack`` and ``electrical``, but with 4.0 ps of hold at FF, under the
+7.6 ps of run ``route_freeze``, at a scan input::

    Endpoint: u_bank_5.head_stored[44]$_DFF_P_ (SI)
    0.0040   slack (MET)
    figures: period_ns=1.111 setup_slack_ns=0.12706 hold_slack_ns=0.003981

The flow's own report gave the same end 10.6 ps. Timed in the router with
sign-off's parasitics the end read 4.0 ps, and with the router's own
extraction 10.6 ps, so the gap lay in the extraction: the router's gave about
12% more capacitance than the open extractor that sign-off runs (median over
88,845 nets), which makes data paths slower and hold look better. The stage
now times the routed database on parasitics from the open extractor
(``scripts/extract_rc.tcl``, about 80 s), which reproduced sign-off's figures
exactly at this end and in the count of ends under each bound.

With the router's hold repair and a margin of 10 ps, the 44 ends under 10 ps
took 3,911 hold buffers and 7,511 nets to route again, because the repair
buffered many ends that met the margin. That run was stopped. The stage now
puts one delay cell (``HB1xp67``) before each end under the target.

.. list-table::
   :header-rows: 1

   * - Figure (open extraction)
     - Before the ECO
     - After the ECO
   * - Hold at FF, worst
     - +4.0 ps
     - +10.0 ps
   * - Ends under 10 ps of hold
     - 44
     - 0
   * - Setup at SS, worst
     - +127 ps
     - unchanged (the cells sit on scan inputs)
   * - Cells added, nets routed again
     -
     - 44, 88
