Line merge in the RTL, bench figures before and after
=====================================================

Review case SR-4 reopened the frozen RTL. The line merge of the plan (a probe
of the filter for each closed partial group, a merge read, a merge unit and a
24-line outgoing queue) was added at commit ``4391ccd``, and the bench and its
reference model were brought to the same specification at commit ``05ffccc``.
The bench ran under ``signoff run --only lock,design,bench,coverage,mutants``
and in the four-state simulator (``tb/run_bench.sh``). The figures before come
from the RTL of commit ``c42c265`` with the bench of that commit.

Bench figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``c42c265``)
     - After (``05ffccc``)
   * - ``lookups_per_cycle``
     - 1.000
     - 1.000
   * - ``evictions_per_cycle``
     - 0.968
     - 0.960
   * - ``lookup_latency_cycles``
     - 5
     - 5
   * - ``region_entries_restored``
     - 1
     - 12
   * - ``regions32_evictions_per_cycle``
     - 1.000
     - 1.000
   * - ``regions32_entries_dropped``
     - 2,702
     - 3,335
   * - ``regions32_lines_written``
     - 1,082
     - 449
   * - ``regions32_lines_merged``
     - none (``LINES_REPLACED`` 837)
     - 269
   * - Coverage, lines and branches
     - 99.9%, 99.8%
     - 99.9% (1,483 of 1,485), 99.8% (517 of 518)
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Twelve runs, Verilator under sign-off
     - under 40 s
     - 6.9 s

The ``region_entries_restored`` figure before was measured with a scratch copy
of the new bench relaxed to the old line format, and is given only to show the
fault. In ``regions32`` each merged one-entry line costs a merge read and a
line write, three request beats instead of two, so fewer lines are written and
about a fifth more entries are dropped above the threshold, while
``evict_ready`` stays high (review case MR-4). Each written line now keeps the
region's older entries.

The first bench build of the new tests spent 778 s compiling in Verilator,
because every test was inlined into one function. Each test now starts from an
``initial`` block of its own, and the check takes 262 s in all.

Survivors
---------

Two mutants survive in the victim lanes, where five victims in one cycle
cannot happen at ``INSTALL_WIDTH`` = 2 (review case SR-3). The third inverts
the free bit of line 43 in the term that picks line 47, so it only shows when
lines 0 to 46 are all in use. At most 40 of the 64 lines can be in use (16
open groups, 12 lines with merge reads outstanding, 7 more before drops start
and 5 for groups of two or more), so no sequence at the pins reaches it. The
run ``credits`` fills the store to those 40 lines, and hand-made mutants that
mis-pick lines up to 41 fail there or in other runs.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Synthesized cells
     - 52,289
     - 64,975
   * - Registers
     - 16,762
     - 19,154
   * - Synthesized area, macros included
     - 31,545 um2
     - 33,411 um2
   * - Merge unit (``btb_pack_merge``)
     - none
     - 8,368 cells, 1,242 um2
   * - Outgoing queue (``btb_pack_outgoing``)
     - 1,451 cells
     - 4,560 cells

The merge unit holds the old line, the line being built and the finished line
in three 512-bit registers, and appends up to four old entries a cycle, so a
line takes at most four cycles. Victim marks of the group's slots ride in the
check-bit field of the line-store row while the line is open, which saved
about 580 flops; the real check bits are put in when the line leaves the
store.

The first placement of the new RTL broke one existing path, the target-delta
encode of the CAM (``p1_entry`` to ``p2_first``, -17 ps), because the cells
moved. Its adder was rewritten as a split subtraction with compares, checked
equal to the old logic on two million random and boundary values, and the path
then had +46 ps.

Fault found by the four-state run
---------------------------------

The four-state run first hung on the first merge: an unreset register fed a
control flag of the merge unit. Verilator's two-state runs had passed. The
flag was given a reset, and both simulators pass.
