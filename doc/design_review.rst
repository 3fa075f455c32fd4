Ruff-BTB design review
======================

The plan was reviewed before any design work, from the requirements and the
plan alone. Each finding below is a concrete failing case, and the plan was
corrected for all of them. DR-10 was first accepted and is now fixed by the
line merge of SR-4. Cases SR-1 to SR-4 come from a later reading of the plan
against *Ruff-BTB interface* and were handled in the same way. The line merge
was then reviewed against the requirements and the plan (MR-1 to MR-5), and
once more by a reviewer who had no part in it and read only the requirements,
the plan and the change (MRR-1 to MRR-11). The plan of release 1.1, which
orders the scan chains along the clock tree, was read against the
requirements and the released design's flow, constraints and run records
(R11-1 to R11-5), and so was the plan of release 1.2, a 1 GHz speed grade on
the same footprint (R12-1 to R12-3), and the plan of release 1.3, a
functional ECO on both released layouts (R13-1 to R13-6). Bench figures in the last column
come from the bench runs of the commit that each row names, and the flow runs
are those listed in *Runs*.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - Evictions arrive at 0.5 a cycle from 32 rotating regions, more than the
       CAM holds. Each group closes with one entry and costs four line-store
       accesses, two filter accesses and two request beats, which leaves
       nothing for victims or group reads.
     - High
     - A half's first slot is written without a read, new lines start in the
       less busy half, and only used halves are read out. The filter is
       written only for absent regions. Above eight closed lines, one-entry
       groups are dropped and counted and ``evict_ready`` stays high. The
       plan gives the budget against entries per group and defines the
       sustained workload.
     - Bench runs ``workload`` (0.952 evictions per cycle) and
       ``regions32`` (1.0 per cycle, 2,702 entries dropped and read back)
   * - DR-2
     - An install reads and then writes its bank, which holds the port for
       two cycles. Width 6 then needs three cycles for a group instead of
       two, and at width 4 the last write lands in cycle 4.
     - Medium
     - The bound is ceil(12 / ``INSTALL_WIDTH``) issue cycles with the best
       spread and the last write one cycle later, with at most four installs
       per cycle. The trial synthesis covered widths 2 to 4, and width 2 was
       chosen, so a group issues in 6 cycles and installs are capped at 2 per
       cycle.
     - Run ``synth_install_width``. Bench run ``installs``, a spread group
       found whole 8 cycles after its last beat and a bank-0 group after
       52
   * - DR-3
     - A loop inside one 32-byte block looks up the same bank in each cycle.
       The install there cannot start, its staging line is not freed, and
       all fills stop.
     - High
     - Each bank has a two-entry install buffer, and the unpacker goes on to
       other banks. An entry that waits 32 cycles is dropped and counted in
       ``INSTALLS_DROPPED``.
     - Bench run ``fetchloop``
   * - DR-4
     - Only installs write the tag and filter macros, whose valid bits are
       unknown after power-on. The first lookup returns unknown hits and the
       first install can spill a random entry. The kit's models also merge a
       write into the old word.
     - High
     - ``btb_init`` clears all rows of the tag macros and the filter after
       each core reset while the ports are held. The project simulates with
       its plain-write models of the four macro types.
     - Bench run ``core_reset`` in the four-state simulator, with a lookup
       and a miss in the first cycle after the walk. Sign-off's netlist runs
       of the bench from all-ones contents. Bench run ``installs``, a third
       entry into a full set
   * - DR-5
     - A core reset alone arrives with two group reads and a line write
       outstanding. A credit returned during the reset is lost or counted
       twice, and the first response afterwards lands in the wrong staging
       line.
     - High
     - A core reset also resets the LLC's side of the port, stated as an
       integration requirement in *Ruff-BTB interface*. The message model
       includes a reset with messages in flight.
     - Protocol model ``llc_messages`` (credits within their depth, each beat
       reserved, across a reset). Bench runs ``core_reset`` and
       ``model_cases`` (reset with a slow LLC side)
   * - DR-6
     - A counter read is acknowledged on the core side, and the core reset
       falls one cycle later. The acknowledge reaches ``cfg_ack`` while the
       read-data register has already been cleared.
     - Medium
     - The acknowledge and read-data holding registers have no reset and
       follow the request alone, so an acknowledged access completes with
       its data. No access starts during reset or the clear walk.
     - Bench runs ``core_reset`` (resets at eight offsets after a register
       request, access in the first cycle after the walk) and ``cfg_reset``
   * - DR-7
     - Eight back-to-back responses write staging half 0 and half 1 in
       alternate cycles. The unpacker needs both halves in one cycle and
       cannot start before the burst ends.
     - Medium
     - Beat 0 is held in a 256-bit register and both halves are written with
       beat 1, which leaves alternate cycles to the unpacker.
     - Bench run ``installs``, first entry of the first line found 11 cycles
       after its last beat, before the burst ends
   * - DR-8
     - A cell estimate of 5,500 um2 leaves too little area for about 11,000
       scan flops and omits hold buffers and taps. With about 7,300 um2 the
       first outline of 364 x 166 um is at 51% instead of 48%.
     - Medium
     - Cells are planned at about 7,300 um2 and the outline at about
       375 x 171 um, set at RTL freeze from the placed area. The placed cells
       came to 10,673 um2, which puts that core at 54%. At RTL freeze the
       outline becomes about 397 x 181 um at 48%.
     - Run ``synth_install_width`` (cells by unit), run ``place_first``
       (placed cell area and utilization)
   * - DR-9
     - The bank columns and the south strip fill the whole height, and over
       the macros only M6 runs east to west. Per-bank install and victim
       ports need about 1,650 wires, 135% of M6 over the array.
     - Medium
     - Broadcast install lanes and four victim lanes (about 830 wires at
       width 4, 620 at the chosen width of 2) run in a channel between the
       array and the strip, 22 um at the frozen outline, with M6 above. The
       placement fences each bank pair's logic into its channel, so that the
       return wires do not cross the macros on M6.
     - Global route of run ``route_freeze``, zero overflow (congestion map
       in ``doc/images/ruff_btb_congestion.png``)
   * - DR-10
     - A region's twelve entries are read back, installed and later
       displaced one at a time. Each displaced entry closes a one-entry group
       that replaces the region's line, and the LLC copy shrinks to the last
       small group.
     - Medium
     - First accepted, now fixed by the line merge of SR-4. A partial group
       is merged with the region's line before it is written, and the
       request traffic that this adds is counted in the plan's budgets.
     - Bench run ``installs``. The DR-10 case now expects the first victim
       group after the fill to be written unmerged, because the fill
       consumed the line (MR-1), and the SR-4 case expects later groups to
       merge
   * - SR-1
     - The 34-bit base takes two 32-bit writes. A line issued between them,
       or a closed line that drains after the block is disabled, is written
       at a mix of old and new base bits, outside the reserved area.
     - High
     - ``BASE`` is written only while ``CTRL`` is zero and the block is idle
       apart from a filter clear, and a write at any other time is ignored.
       Clearing ``spill_en`` discards open groups, and closed lines drain at
       the current base. A performed base write clears the filter, and one
       that lands during that clear starts it again.
     - Bench run ``collisions``, a base write while busy is ignored, then
       disable, poll idle, move the base and fill at the new base
   * - SR-2
     - The unit and start value of the LLC credits were open. With one
       credit per line write, the second beat can be sent without room and
       beats are lost.
     - High
     - One credit per beat in both directions, and a write starts only with
       two credits. The request count is 8 and the response count 4 at the
       end of core reset, with no initial credit pulses.
     - Every bench run, which fails on a beat sent without a credit. Bench
       runs ``limits`` (credits withheld under full traffic), ``core_reset``
       (a line write waiting for credits at the reset) and ``model_cases``
   * - SR-3
     - Installs deferred by lookups let five banks displace entries in one
       cycle, and only four victim lanes exist.
     - Medium
     - Each bank holds its victim register until a round-robin lane grant.
       A second victim that arrives before the grant is dropped and counted
       in ``VICTIMS_DROPPED``.
     - Bench runs ``workload``, ``regions32`` and ``random``, with every
       counter checked against the pins. No run forces five victims in one
       cycle: at ``INSTALL_WIDTH`` = 2 at most four banks write in one cycle,
       so the case cannot arise, and the two mutants that only it would
       show survive.
   * - SR-4
     - Single victims of one region each close a one-entry group that
       replaces the region's full line, and after twelve displacements the
       LLC copy holds one entry of twelve.
     - High
     - Fixed. A group that does not fill its twelve slots, for a region that
       the filter holds, reads the line, keeps its own slots and appends the
       old entries in slot order until the line is full (the Line merge
       section of the plan).
     - Bench run ``installs``, ``region_entries_restored`` = 12 (a full
       line read back, its twelve entries displaced one at a time, and a
       second miss). Protocol model ``llc_messages`` with merge reads
   * - MR-1
     - The filter forgets a region when its group read issues, so the first
       victim after a fill writes a one-entry line, and entries dropped at
       install were only in the old line.
     - Medium
     - Stated as the design. A group read consumes its line, later groups
       merge back into it, and an install dropped after 32 cycles is a
       counted capacity cost.
     - Bench run ``fetchloop``, the SR-4 case with one install dropped by
       a fetch loop, ``INSTALLS_DROPPED`` + 1, eleven entries restored and
       the dropped one absent
   * - MR-2
     - Two groups of one line close 32 cycles apart, and the second merge
       read is performed before the first write, so its write erases the
       first group's entries.
     - High
     - Merge reads issue in close order and wait while an earlier line of
       the same line number is unwritten. A group that closes behind such a
       line merges whatever the filter holds, and learns go ahead of probes.
     - Bench runs ``collisions`` (two groups closing back to back) and
       ``model_cases`` (a second group before the first write, requests
       W W R W W). Protocol model ``llc_messages``, which fails when the
       ordering rule is removed
   * - MR-3
     - An eviction's new target and the line's old one are both kept for
       one ``pc``, and the fill installs the stale one last, or a victim's
       stale copy overrides the line's newer one.
     - Medium
     - Merge by ``pc``. An old entry whose ``pc`` the group holds is not
       appended. An eviction's slot keeps its fields, and a victim's slot
       takes the old entry's fields when both have the same size.
     - Bench run ``collisions``, an updated target evicted while the old one
       is in the line and in a bank, and the stale copy displaced later
   * - MR-4
     - In the 32-region overload, lines waiting for merge data count against
       the eight-line threshold, and drops rise while the channel is idle.
     - Medium
     - Lines with a merge read outstanding count only against the merge
       limit of twelve, and the threshold counts the other queued lines
       (more than six). A group that fills twelve slots skips the read.
     - Bench run ``regions32``, figures before and after in run
       ``merge_rtl``, and run ``limits`` (threshold with and without merges)
   * - MR-5
     - Regions 2\ :sup:`21` regions apart share a line and its seven check
       bits, so a merge carries one region's entries into the other's line.
     - Medium
     - Each half carries seven bits of a 14-bit check value,
       ``region[27:14] ^ {6'b0, region[35:28]}``, an empty half included,
       and a failed check discards the old line. Pairs whose differences
       cancel in the fold are still not told apart (Requests that meet in
       *Ruff-BTB interface*), because the 32-bit header has no room for all
       22 bits.
     - Bench run ``collisions``, two regions 2\ :sup:`21` apart,
       ``LINES_REJECTED`` counted and nothing installed at the other
       region's addresses
   * - MRR-1
     - An empty half still went out as zeros while the check needs its bits,
       so every line with an empty half would be rejected.
     - High
     - An empty half carries a header with count 0 and its check bits.
     - Bench run ``model_cases`` (empty half), and every run with regions
       whose check value is not zero
   * - MRR-2
     - The overload rule read two ways, and one reading never drops, so the
       queue fills and ``evict_ready`` falls in ``regions32``.
     - High
     - The states of a closed line are named, only merge-read-outstanding
       is exempt, and the drop is decided at close, before any probe.
     - Bench runs ``regions32`` (``evictions_per_cycle`` 1.0) and ``limits``
   * - MRR-3
     - Six merges at a time and a slow merge unit cap the spill rate below
       what the request channel allows, and the budgets were not recomputed.
     - Medium
     - Merge limit 12, a 24-line queue, a merge unit that takes a line every
       four cycles, and the budget table recomputed.
     - Bench run ``regions32``, figures in run ``merge_rtl``
   * - MRR-4
     - A group read between a probe and the merged write forgets the region,
       and the merged line is then never filled.
     - Medium
     - The probe only reads, and the filter learns at write issue as before,
       so the merged write teaches the region again.
     - Bench run ``collisions`` (a merge read, a group read and a write of
       one line in flight, then a second miss)
   * - MRR-5
     - Merge data waits in the staging store behind group reads whose
       installs are held by a fetch loop, and the spill path stalls.
     - Medium
     - The merge unit reads a merge line from the staging store as soon as
       its beats are in, and the unpacker passes over merge lines.
     - Bench run ``fetchloop``, the MR-1 case, in which victim groups merge
       while the loop holds installs back. No run measures ``evict_ready``
       during such a stall
   * - MRR-6
     - A merge unit that reads the line store directly misses a slot still
       held in an engine's row register.
     - Medium
     - The merge unit reads through the outgoing path, row registers
       included.
     - Bench run ``installs``, the SR-4 case, whose one-entry victim groups
       leave their slot in an engine's row register and are each checked as
       a merged line bit for bit. No directed case forces it alone
   * - MRR-7
     - The order of group reads and merge reads, and whether a read without a
       staging line holds the turn, were open.
     - Low
     - Group reads go first, and a read without a free staging line does not
       hold the turn.
     - Bench run ``credits`` (read priority)
   * - MRR-8
     - Ties in the merge (the old line holding a ``pc`` twice, a line with no
       or two first bits, a ``pc`` held by an eviction and a victim) were
       open.
     - Low
     - The later old copy leaves its fields, a line with entries needs
       exactly one first bit, and with an eviction present every group slot
       keeps its fields.
     - Bench run ``limits``, merge rules
   * - MRR-9
     - A dropped one-entry group might probe and teach the filter a region
       with no write.
     - Low
     - The drop is decided at close, and a dropped group never probes.
     - Bench run ``regions32``, counters against the pins
   * - MRR-10
     - Back-to-back operations on one filter set might overlap their read
       and write-back.
     - Low
     - The filter performs one operation at a time from its read to its
       write-back.
     - Bench run ``credits`` (filter sets, regions in turn into one set).
       No directed case forces two operations on one set in back-to-back
       cycles
   * - MRR-11
     - Plan text on ``fill_en``, the units and the filter was not brought in
       line, and no run covered resets and enable clears with merges.
     - Low
     - Plan corrected.
     - Bench runs ``core_reset`` (reset with a merge read outstanding, and
       with its first beat returned, then a miss right after the walk) and
       ``collisions`` (``spill_en`` and ``fill_en`` cleared with merges
       outstanding, a ``BASE`` write ignored with ``STATUS.idle`` low)
   * - R11-1
     - Crossings ordered by nominal clock arrival at FF still fail: two
       branches that arrive together lose 15 to 20 ps to the derate below
       their common point, the uncertainty and the repair margin, and a
       gate's arrival moves with its subtree and the extracted wires.
     - High
     - The chains are ordered after the tree, before hold repair, by the
       tree itself, so that most links have a low common point, and sibling
       branches from the latest arrival at FF to the earliest. The stage
       times every scan input at FF with derates, CRPR and uncertainty before
       and after the order.
     - Run ``scan_order``: scan inputs under 10 ps before hold repair 3,838
       in location order and 20 in tree order (under 5 ps, 1,583 and 2);
       ``make cell-census`` after the ECO, 35 scan-link hold cells against
       7,426
   * - R11-2
     - Balancing gated branches in the tree would move the port budgets'
       reference register, the port register skew, the SRAM feed and the
       timing models.
     - Medium
     - The tree is kept as released. The diagnosis found the crossings, not
       the balance, to be the cause (run ``scan_links_release_1_0``).
     - Sign-off ``slack``, ``clocks`` and ``rebuilt`` in run
       ``scan_signoff`` (port register skew 17 ps); lookup slack of every bank 250.5 to 345.9 ps
   * - R11-3
     - The shift test took each chain's length and inversion from the
       database it checked, and the interface said every chain inverts.
     - Medium
     - ``flow/scan_chains.txt`` holds each chain's released length,
       inversion and end flops. The shift test fails on any difference and
       shifts with the table's figures. The interface lists the chains:
       0, 2, 5 and 8 invert.
     - ``make scan-shift`` against the table on the final netlist of run
       ``scan_signoff``; seen to fail on a changed table
       (``checks_fail_once``)
   * - R11-4
     - A hold bar of +10 ps at FF makes every scan link clear about 20 ps
       with the uncertainty, and the ECO adds a cell for each end under it.
     - Medium
     - Hold at FF keeps at least +5 ps in both modes, the margin that flat
       timing at the parent takes. The ECO repairs to 6 ps, and the
       integration notes state the margin.
     - Sign-off ``slack``, +9.8 ps at FF in both modes; ``--record`` in run ``scan_signoff``,
       then ``--release`` in run ``release_1_1``
   * - R11-5
     - Stitching again after the port buffers would join ``scan_in`` to a
       new first flop, leave its buffer on a dead net, and put a late first
       flop behind an input with zero delay.
     - Medium
     - Each chain keeps its first and last flop, its port buffers and its
       scan ports. Only interior links are ordered again.
     - Sign-off ``electrical`` and ``slack`` in run ``scan_signoff``; the
       chain table check on the final netlist
   * - R12-1
     - Port budgets given as the same share of the period (360 ps fetch,
       540 ps LLC at 1.000 ns) let the block use 605 ps on fetch, while the
       neighbours' 400 ps of logic and wire does not shrink with the clock:
       in the parent the path takes 400 + 605 + 35 = 1,040 ps and misses by
       40 ps (60 ps on the LLC paths).
     - High
     - The grade's constraints keep the requirements' budgets in absolute
       time (400, 450, 450, 500 and 600 ps, 4 ns on the register port); the
       grade's files set only the period and source the 900 MHz files. Inside
       the block that leaves 565, 515, 465 and 365 ps less the uncertainty
       (plan, Timing budgets).
     - Sign-off ``sdc`` (21 of 21 items) and ``slack`` of ``ruff_btb_1g`` in
       run ``grade_1g_signoff``, +33.9 ps at SS; run ``grade_1g_diagnosis``,
       release 1.1's database at 1.000 ns, worst LLC response input +5.5 ps
       before any repair
   * - R12-2
     - A repair for the grade made in the shared RTL or flow scripts would
       move the netlist and layout of ``ruff_btb``, its committed Liberty
       views and recorded figures, and the 64 integrated instances.
     - High
     - ``ruff_btb`` keeps its RTL, and its constraints and scripts keep their
       effect: the period is a variable whose default is 1,111 ps, and
       ``GRADE`` stays out of its environment. The grade closed with the
       released scripts, so no layout setting sits behind ``GRADE``. The RTL
       does not change in this release.
     - The rebuild of ``ruff_btb`` from synthesis at 8 threads gives release
       1.1's final DEF and netlist byte for byte, in the working tree
       (commit ``e280539``) and from the clean checkout of run
       ``rebuild_1_1``, whose sign-off passes ``rebuilt`` and ``record``
       against release 1.1's figures
   * - R12-3
     - The period was fixed at 1,111 ps in the functional and shift
       constraints, the design description (bench and workload), the
       timing-model check and the lookup-slack script; built from the same
       sources, the grade's lookup slack and workload would be timed at
       1.111 ns, and its views would overwrite ``views/ruff_btb_*.lib``.
     - Medium
     - The grade has its own design description (``design_1g.json``) and
       constraint files at 1.000 ns; the model check takes the period from
       the build and the lookup-slack script from the constraints, and both
       report it; the grade's models are ``views/ruff_btb_1g_*.lib``, and its
       LEF and pin order must equal the committed ones.
     - Sign-off ``power`` (the workload runs ``core_clk`` at 1 ns, as mode
       ``func`` signs off), ``bench`` and ``rebuilt`` of ``ruff_btb_1g`` in
       run ``grade_1g_signoff``; ``make GRADE=1g lookup-slack`` and
       ``make GRADE=1g model-check`` print ``core_clk`` at 1000 ps
   * - R13-1
     - A filter bypass bit in the first plan of release 1.3 made every
       I-cache miss issue a group read. The requirements allow one only for a
       miss that matches the filter: group reads rose from about 0.05 to 0.19
       a cycle in the workload, a run of misses in one region read its line
       once per miss, and a line write torn by a core reset could be read,
       pass the check bits and install stale entries.
     - High
     - The bypass is dropped. ECO 1 adds only the two event counters
       ``LEARNS_LOST`` and ``REGIONS_REPLACED``, which change no behaviour of
       the requirements.
     - Every released case of the bench runs unchanged on the patched RTL in
       both ECO parts, under sign-off's ``bench`` and its throughput goals
       (run ``eco1``)
   * - R13-2
     - Copying the cones of changed registers alone misses a register whose
       D input is unchanged but whose clock-gate enable changed (in the
       filter, ``read_request_region`` is clocked through a gate enabled by
       ``miss_issue``): it keeps its old enable, holds a stale value, and
       ``equiv`` finds it only after a whole ECO and sign-off run.
     - High
     - The changed points are every register D pin, clock-gate enable and
       test enable and macro input whose function differs between the
       released and the patched synthesis, and each released register's clock
       source is compared too. Their cones are copied, and the list is
       written to the build.
     - The 104 changed points of run ``eco1``, none of them a released
       register's enable or clock; the project's own proof of each final ECO
       netlist against the patched RTL (EQUIVALENT); sign-off's ``equiv`` and
       ``rtl`` in run ``eco1``
   * - R13-3
     - About 18,200 of the 19,178 flops sit behind 276 clock gates. A new
       counter gate hung from the nearest leaf can sit below another counter's
       gate and count only when that counter counts, losing events and clear
       writes. One gate driving 32 flops breaks the clock slew limit, and a
       buffer added under it is a tree cell that ``[frozen]`` does not expect.
     - High
     - Each new gate hangs from the nearest leaf net that the tree drives
       from ``core_clk`` through no gate, and drives its 32 flops through one
       buffer. The gates, buffers and new flops are named in ``except`` with
       their reason, and no existing tree cell moves, changes size or goes.
     - Sign-off's ``frozen`` (``clock_tree``, 180 changes, all excepted),
       ``clocks`` and ``electrical`` in run ``eco1``; the bench case
       ``learn_counters``, in which one new counter counts while the other's
       gate is closed and a clear write meets its own events
   * - R13-4
     - The first plan changed ``rtl/`` and the bench in place. The bench is
       locked, its model returns zero for 0x1E, and raising the last counter
       address would change released loops, so no case of the new counters
       could land, and the requirements ask an ECO to leave the frozen
       design's RTL and scripts as they are.
     - High
     - ``rtl/``, ``tb/``, the flow scripts and the released configurations
       stay, the RTL is locked too, and make applies ``eco/rtl.patch`` and
       ``eco/tb.patch`` to a copy. The bench patch adds constants, model
       state and cases, and edits no released case or loop bound.
       ``ruff_btb_eco1`` and ``ruff_btb_1g_eco1`` have their grades' limits,
       locked under their own names.
     - Sign-off's ``lock`` in every configuration; the ECO record lists the
       released lines that the bench patch changes: none
   * - R13-5
     - The release 1.2 layouts were made at 8 threads, and the Makefile's
       default is 4. A plain ``make signoff`` from a clean checkout could
       rebuild start databases that differ from the released ones, and the
       ECO would start from a layout that was never signed off.
     - Medium
     - The rule that builds a start database pins 8 threads whatever the
       caller gives, and fails unless the final DEF and netlist have the
       checksums of the release 1.2 record. The ECO stages are pinned to 8
       threads as well.
     - The checksum step of each start database (``START PASS``); built at
       4 threads, both grades came out byte for byte equal to the release
       here, so the step passed, and it was seen to fail on a start that
       differs (run ``eco1``); ``START PASS`` for both grades in the
       release build (run ``release_1_3``)
   * - R13-6
     - The first plan counted learns lost during a clear as well. No learn is
       lost to a clear in the RTL: line writes do not issue during the core
       clear, and learns wait through a filter clear. A model that counts them
       would disagree with the RTL.
     - Low
     - ``LEARNS_LOST`` counts learn requests that find the learn queue full.
     - The bench case that fills the learn queue with a burst of line writes
       and compares the count with the model
