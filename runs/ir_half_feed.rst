Static IR drop with half the supply feed points
================================================

Ruff-BTB's supply pins are the M9 straps of its mesh, and sign-off feeds each
rail at points that stand for the parent's bumps over the block, one bump of
each rail every 43.2 um in both directions (50 points on VDD, 36 on VSS). The
requirements give no bump pitch, so that density is an assumption of the
block. This run measures the margin that the assumption leaves: the same
layout was judged with every feed point and with half of them.

What ran
--------

Both runs judged the routed layout of run ``route_freeze`` (commit
``0ef555e``, unchanged by run ``cells_as_placed``) with sign-off's ``power``
and ``ir`` checks. Power comes from the ``workload`` bench on the final
netlist at 900 MHz, 112.6 mW in both runs, of which 103.2 mW are the SRAMs'
estimated powers. The two configurations differ only in the power file that
they include.

``scripts/power_sources.py`` takes the share of bump sites as
``--density``, 1 by default, which writes the committed
``signoff/ruff_btb.power.toml`` unchanged. At 0.5 it keeps every second site
on staggered diagonals, so the fed points of a rail stand 61.1 um apart along
the diagonals and 86.4 um along the straps, and each serves twice the area.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Density
     - VDD points
     - VSS points
     - Site pitch
   * - 1 (committed)
     - 50
     - 36
     - 43.2 um
   * - 0.5
     - 25
     - 18
     - 43.2 um, every second site fed

How to reproduce
----------------

From the project's root, with a routed layout in ``build/ruff_btb``::

    mkdir -p build/ir
    python3 scripts/power_sources.py build/ruff_btb/final.def build/ir/power_half.toml --density 0.5
    sed -e 's|"signoff/ruff_btb.power.toml"|"build/ir/power_half.toml"|' -e '1a name = "ruff_btb"' \
        signoff/ruff_btb.toml > build/ir/ir_half.toml
    signoff run build/ir/ir_half.toml -j 4 --only power,ir --out build/signoff/ir_half

The run at full density used a copy of the configuration made the same way
with the committed power file, with ``--out build/signoff/ir_full``. Both
configurations and the half-density file stay in ``build/`` and are not
committed. Each run took about 20 minutes with ``-j 4``, half of it in the
workload and half in the two drop analyses.

Figures
-------

Sign-off's lines::

    full  drop/VDD 1.5974 % (at most 3), 11.2 mV at u_bank_4.u_tag_ram.u_macro (124.32, 80.832)
    full  drop/VSS 2.0697 % (at most 3), 14.5 mV at u_filter.u_filter_ram.u_macro (399.902, 80.448)
    half  drop/VDD 2.4223 % (at most 3), 17 mV at u_bank_4.u_tag_ram.u_macro (124.32, 80.832)
    half  drop/VSS 2.5123 % (at most 3), 17.6 mV at u_filter.u_filter_ram.u_macro (399.902, 80.448)

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Rail, of 0.7 V
     - Full density
     - Half density
     - Limit
     - Left at half
   * - VDD
     - 1.60% (11.2 mV)
     - 2.42% (17.0 mV)
     - 3% (21 mV)
     - 4.0 mV
   * - VSS
     - 2.07% (14.5 mV)
     - 2.51% (17.6 mV)
     - 3% (21 mV)
     - 3.4 mV

Both runs pass. Halving the feed points raises the worst drop by half on VDD
and by a fifth on VSS, at the same places in both runs: the tag macro of
bank 4 (x = 124 um) for VDD, and the filter macro at the east edge for VSS.

What it means for integration
-----------------------------

The block meets its 3% limit with as few as half the assumed bumps, with
0.5 points (3.4 mV) to spare on the worse rail. That margin is the block's own:
the drop in the parent's grid down to the M9 pins adds to these figures, and
the requirements share the limit between the levels of a hierarchy. A parent
that lands fewer than half the bumps, or spaces them wider than about 86 um
along the straps, needs the block's IR check run again with its own bump
positions, which ``scripts/power_sources.py`` does not generate.

The figures are estimates, because the SRAM powers are the limits' figures
and not a model's, and the activity comes from a run without cell delays.
The layout with fewer cells (run ``cells_as_placed``) was not judged for IR
drop.

On the merged layout
--------------------

The same comparison was run again on the layout of run ``merge_signoff``
(commit ``d36d2ec``), whose grid is unchanged and whose logic holds the line
merge (run ``ir_half_merge``, ``signoff run`` with ``--only power,ir`` and a
configuration in ``build/`` that includes the half-density power file written
by ``scripts/power_sources.py --density 0.5``). The full density comes from
the whole sign-off run itself. Power on the ``workload`` run is 113.6 mW at
TT, of which 103.2 mW are the SRAMs' estimated powers.

.. list-table::
   :header-rows: 1

   * - Rail, of 0.7 V
     - Full density (50 and 36 points)
     - Half density (25 and 18 points)
     - Limit
   * - VDD
     - 1.5973%, 11.2 mV at ``u_bank_4`` tag macro
     - 2.4234%, 17.0 mV, same place
     - 3%
   * - VSS
     - 2.0814%, 14.6 mV at the filter macro
     - 2.5444%, 17.8 mV, same place
     - 3%
