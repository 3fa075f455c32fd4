Release 1.1's routed layout timed at 1.000 ns
=============================================

Before any layout of the 1 GHz grade, the routed database of release 1.1 (run
``scan_signoff``, commit ``49dedb5``) was timed under the grade's functional
constraints, ``constraints/ruff_btb_1g_func.sdc`` (``core_clk`` at 1,000 ps,
the port budgets of the requirements in absolute time, 35 ps of setup
uncertainty, the 5% derate and the SRAMs' 10%). Setup is at SS and hold at FF,
with the clock tree propagated and the parasitics that sign-off extracted in
that run (its ``parasitics/SS.spef``). ``scripts/path_classes.tcl`` sorted the
endpoints into path classes. It ran at commit ``e280539``::

    make GRADE=1g path-classes CLASS_DATABASE=<scan_signoff>/final.odb \
        CLASS_SPEF=<scan_signoff>/signoff/parasitics/SS.spef SLACK_MAX=0
    make GRADE=1g path-classes ... SLACK_MAX=60
    make GRADE=1g lookup-slack LOOKUP_DATABASE=<scan_signoff>/final.odb SPEF=<same SPEF>

The plan asks for this record before the first trial. The timing runs above
were made before trial 1's clock tree was built, while its synthesis and
placement ran, but this file was written and committed only after trial 1 had
been routed. Trial 1 changed nothing in the scripts, so it took no decision
from this record.

Result
------

No endpoint fails. The worst setup slack at SS is +5.5 ps, at the LLC
response input ``llc_rsp_data[127]`` into ``u_llc.response_data[127]``, and
hold at FF keeps +10.1 ps. This agrees with the plan's estimate of about
+4.6 ps: every path loses 111 ps of period, and release 1.1's worst path
had +115.6 ps at sign-off. The 0.9 ps between the two comes from the port
reference pin, which the script picks with both corners loaded where sign-off
loads one. The table of failing endpoints (``SLACK_MAX=0``) is empty, so the
classes below are the endpoints within 60 ps of failing.

.. list-table:: Setup endpoints under +60.0 ps at SS, core_clk at 1000 ps, by class
   :header-rows: 1
   :widths: 30 10 12 14 34

   * - Class
     - Endpoints
     - Worst (ps)
     - Total negative (ps)
     - Worst path
   * - input, LLC response
     - 46
     - 5.5
     - 0.0
     - ``llc_rsp_data[127]`` to ``u_llc.response_data[127]$_DFF_P_/D``
   * - flop to flop, u_regs
     - 5
     - 17.0
     - 0.0
     - ``u_regs.g_counter[6].count[0]$_SDFF_PP0_/QN`` to ``u_regs.g_counter[6].count[31]$_SDFF_PP0_/D``
   * - clock-gate enable, u_pack
     - 2
     - 19.0
     - 0.0
     - ``u_pack.g_half[1].u_engine.head[1]$_SDFFE_PP0P_/QN`` to ``u_pack.g_half[1].u_engine.u_row_gate.u_icg/ENA``
   * - input, evictions
     - 1
     - 27.7
     - 0.0
     - ``evict_valid[0]`` to ``u_pack.evict_ready$_SDFF_PP0_/D``
   * - flop to flop, u_pack
     - 49
     - 30.0
     - 0.0
     - ``u_pack.u_outgoing.merge_pointer[1]$_SDFFE_PP0P_/QN`` to ``u_pack.u_outgoing.merge_count[4]$_SDFF_PP0_/D``
   * - output, LLC response
     - 1
     - 31.6
     - 0.0
     - ``u_llc.llc_rsp_credit$_SDFF_PP0_/QN`` to ``llc_rsp_credit``
   * - flop to macro, u_pack
     - 2
     - 38.5
     - 0.0
     - ``u_pack.g_half[1].u_engine.head[1]$_SDFFE_PP0P_/QN`` to ``u_pack.u_line_half1.u_macro/ce_in``
   * - macro to flop, u_unpack
     - 4
     - 44.0
     - 0.0
     - ``u_unpack.u_stage_half0.u_macro/rd_out[16]`` to ``u_unpack.u_issue.entry_fields[35]$_DFF_P_/D``
   * - output, LLC request
     - 3
     - 54.9
     - 0.0
     - ``u_llc.llc_req_data[3]$_SDFF_PP0_/QN`` to ``llc_req_data[3]``

The lookup legs of every bank keep 153.5 ps (bank 2) to 238.9 ps (bank 3) at
1,000 ps, so no lookup leg appears above. Hold on the lookup legs is 47.8 ps or
more (bank 4).

.. list-table:: Lookup slack at SS by bank, 1,000 ps
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Worst leg (ps)
     - 198.9
     - 167.9
     - 153.5
     - 238.9
     - 227.4
     - 189.1
     - 178.1
     - 198.3

Levers by class
---------------

* LLC response inputs (46 endpoints, worst +5.5 ps): the port register of each
  bit sits near its pin in the south strip, and the 600 ps budget leaves 365 ps
  less the uncertainty inside. The lever is timing-driven placement and repair
  at 1.000 ns, which sizes the input buffer and keeps the register at the pin.
  The register must stay near the mean clock arrival, since the budget counts
  from it, so the clock tree is not a lever here.
* Flop to flop in ``u_regs`` (5, +17.0 ps): the 32-bit counter increment
  carries across all bits. Sizing and the Vt swap.
* Clock-gate enable and flop to macro in ``u_pack`` (2 and 2, +19.0 and
  +38.5 ps): one head register of the pack engine fans out to a row gate and
  the macro enable. Sizing, and the repair at 1.000 ns.
* Flop to flop in ``u_pack`` (49, +30.0 ps): the outgoing merge counters and
  the merge cursor. Sizing and the Vt swap; placement guidance for the south
  strip if they fail after the tree.
* Eviction input, LLC request and response outputs (5, +27.7 to +54.9 ps):
  port paths, the same lever as the LLC inputs.
* Macro to flop in ``u_unpack`` (4, +44.0 ps): the staging macro's read into
  the issue register, 218 ps of macro read with the 10% derate. Buffering of the
  wire from the macro's pins.

The first lever, synthesis, placement and repair at the grade's period, comes
first. Release 1.1 closed its own repair at 1,111 ps, so the same scripts at
1,000 ps aim every repair 111 ps tighter.
