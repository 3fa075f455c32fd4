Ruff-BTB interface
==================

Ruff-BTB is the second-level branch target buffer of the core's front end.
You present one fetch address in each cycle and receive both ways of the
addressed set five cycles later. Entries that leave the first-level buffer
are taken on the eviction port, packed by 4 KB code region into 64-byte lines,
and written to reserved ways of the last-level cache (LLC). An instruction-cache
miss in a region that was spilled reads that line back, and its entries are
installed into the target store. Software reaches the configuration and the
event counters through a 32-bit register port on its own clock.

Every port on ``core_clk`` is sampled and driven at the rising edge. Every
output is driven straight from a register. All names below are the pins of
the top module ``ruff_btb``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Pin
     - Dir
     - Use
   * - ``core_clk``
     - in
     - 900 MHz (1.111 ns), or 1 GHz (1.000 ns) in the speed grade
       ``ruff_btb_1g``, which has the same pins and cycle behaviour. Clocks
       everything except the register port's own side of the handshake.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. It is synchronized
       by two flops and then acts synchronously, so it must be held low for
       at least four ``core_clk`` cycles.
   * - ``cfg_clk``
     - in
     - 100 MHz register-port clock, asynchronous to ``core_clk``.
   * - ``cfg_rst_n``
     - in
     - Register-port reset, active low, asynchronous at the pin, synchronized
       by two ``cfg_clk`` flops. Hold it low for at least four ``cfg_clk``
       cycles.

After ``core_rst_n`` rises, the block clears the tag macros and the filter
macro in 256 cycles (the clear walk). With the two synchronizer stages, every
port on ``core_clk`` takes its first transfer at the rising edge 258 cycles
after the first rising edge of ``core_clk`` that samples ``core_rst_n`` high,
all ports at the same edge, after every reset. During reset and the clear walk
every port on ``core_clk`` refuses transfers, as listed under `Resets`_.

Formats
-------

A branch is identified by its 48-bit byte address ``pc``. Its region is
``pc[47:12]`` and its offset ``pc[11:0]``. The bank is ``pc[7:5]`` and the set
is ``{pc[17:12], pc[9:8]}``.

Eviction entry (112 bits, ``evict_entry0`` and ``evict_entry1``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[47:0]``
     - pc
     - Branch address
   * - ``[95:48]``
     - target
     - Branch target address
   * - ``[97:96]``
     - type
     - Branch type, stored and returned unchanged
   * - ``[99:98]``
     - confidence
     - Confidence, stored and returned unchanged
   * - ``[111:100]``
     - reserved
     - Must be zero. An entry with any of these bits set is taken, discarded
       and counted in ``EVICTS_DISCARDED``, because a later format may give
       them a meaning that this block cannot store.

Prediction entry (64 bits, ``pred_entry0`` and ``pred_entry1``), which is also
one way of a data macro row:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[47:0]``
     - target
     - Branch target address
   * - ``[49:48]``
     - type
     - As evicted
   * - ``[51:50]``
     - confidence
     - As evicted
   * - ``[63:52]``
     - offset
     - ``pc[11:0]`` of the branch

Tag way (32 bits, one way of a tag macro row): ``[29:0]`` tag (``pc[47:18]``),
``[30]`` recent, ``[31]`` valid. Way 0 lies in bits ``[63:0]`` of a data row
and ``[31:0]`` of a tag row, way 1 above it.

A packed line is 512 bits in two 256-bit halves. Half 0 is LLC beat 0 and
half 1 is beat 1. Each half holds a 16-bit header in bits ``[15:0]`` and six
40-bit slots, slot ``i`` in bits ``[16+40*i +: 40]``.

.. list-table:: Half-line header
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[2:0]``
     - count
     - Slots used in this half, 0 to 6, always slots 0 to count-1
   * - ``[7:3]``
     - far
     - Bit ``i`` set: slots ``i`` and ``i+1`` hold one far entry
   * - ``[8]``
     - first
     - This half was filled first. Set in exactly one non-empty half of a
       line, and a line that breaks this is rejected. A line with both
       halves empty passes, installs nothing and is not counted.
   * - ``[15:9]``
     - check
     - Half 0 holds bits ``[6:0]`` and half 1 bits ``[13:7]`` of the
       line's check value, ``region[27:14] ^ {6'b0, region[35:28]}``

.. list-table:: Slot
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[11:0]``
     - offset
     - ``pc[11:0]``
   * - ``[13:12]``
     - type
     -
   * - ``[15:14]``
     - confidence
     -
   * - ``[39:16]``
     - delta
     - ``target - pc`` modulo 2\ :sup:`48`, 24 bits two's complement

A target is near when ``target - pc``, taken modulo 2\ :sup:`48` as a signed
48-bit value, lies in -2\ :sup:`23` to 2\ :sup:`23`-1. A far entry takes two
adjacent slots of one half. Its first slot carries offset, type and confidence
with ``target[23:0]`` in the delta field, and its second slot carries
``target[47:24]`` in bits ``[23:0]`` and zero above. An empty half has count 0,
no far or first bit, its check bits, and zero slots. Both halves of every line
carry their check bits, so a line passes the check only when all 14 bits agree.

Fetch and prediction
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Pin
     - Dir
     - Use
   * - ``fetch_valid``
     - in
     - A lookup is requested this cycle
   * - ``fetch_addr[47:0]``
     - in
     - Fetch address (byte address)
   * - ``pred_valid``
     - out
     - The prediction for the lookup taken five cycles earlier
   * - ``pred_hit[1:0]``
     - out
     - Way hit, bit 0 for way 0
   * - ``pred_entry0[63:0]``
     - out
     - Way 0 entry when ``pred_hit[0]``, else zero
   * - ``pred_entry1[63:0]``
     - out
     - Way 1 entry when ``pred_hit[1]``, else zero

Every cycle can carry a lookup, and there is no ready. A lookup presented at
rising edge ``n`` (``fetch_valid`` high) is answered by ``pred_valid`` high
with the hits and entries of that address, sampled by you at rising edge
``n+5``. The latency is exactly five cycles, for every bank, whatever else the
block is doing. A lookup presented while the core is in reset or in the clear
walk gets ``pred_valid`` low five cycles later, and is not counted.

Way ``w`` hits when its tag way is valid, its tag equals
``fetch_addr[47:18]``, and the offset of its data way has bits ``[11:10]``
equal to ``fetch_addr[11:10]``. Bits ``[4:0]`` of the fetch address are not
compared, so both ways of a 32-byte fetch block may hit at once. A lookup
never changes the store.

Evictions
---------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Pin
     - Dir
     - Use
   * - ``evict_valid[1:0]``
     - in
     - Lane 0 and lane 1 each offer one entry
   * - ``evict_entry0[111:0]``
     - in
     - Lane 0 entry
   * - ``evict_entry1[111:0]``
     - in
     - Lane 1 entry
   * - ``evict_ready``
     - out
     - The block takes both lanes at this edge

An entry on lane ``i`` is taken at a rising edge where ``evict_valid[i]`` and
``evict_ready`` are both high. ``evict_ready`` is a registered output and
always means room for two entries, so you never need to split a pair. Lane 0
is older than lane 1 in the same cycle. Either lane may be valid alone.
``evict_ready`` is low during reset and the clear walk. It is high while
spilling is disabled (``CTRL.spill_en`` low), and every entry taken then is
discarded and counted in ``EVICTS_DISCARDED``.

The block takes at least one eviction every two cycles in the sustained
workload defined in the plan (``evictions_per_cycle`` at least 0.5 with two
entries offered in every cycle).

I-cache misses
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Pin
     - Dir
     - Use
   * - ``icm_valid``
     - in
     - An instruction-cache miss occurred
   * - ``icm_addr[47:0]``
     - in
     - Its address

Misses have no ready and are always taken. While ``CTRL.fill_en`` is set, each
miss is registered, waits in a queue of two and then looks up the spill filter
with its region. A miss enters the queue at the edge after the one that
registered it, unless both places are taken then. A place frees when its miss's
filter lookup starts, and no lookup starts while an earlier group read waits
for the request channel. A miss issues a group read when the filter holds the
region and a staging line is free. A matching miss that cannot issue is dropped
and counted in ``MISSES_DROPPED``, and so is a miss that finds the queue full,
without a lookup. A miss that does not match is ignored, and so is every miss
while ``CTRL.fill_en`` is low. The filter forgets a region when its group read
issues, so a run of misses in one region reads its line once.

When a line write issues, the filter learns its region. Learns wait in a
queue of four, and a learn that finds the queue full is lost. Releases 1.0
to 1.2 do not count it, and the ECO 1 parts count it in ``LEARNS_LOST``. The
region's next miss then does not match, which costs a fill but
never correctness. A group that closes with free slots first probes the
filter, and a region that the filter holds makes the line a merge (see
`Line merges`_).

LLC request channel
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Pin
     - Dir
     - Use
   * - ``llc_req_valid``
     - out
     - One request beat this cycle
   * - ``llc_req_write``
     - out
     - The beat belongs to a line write (else a group read or a merge read)
   * - ``llc_req_addr[47:0]``
     - out
     - 64-byte line number
   * - ``llc_req_data[255:0]``
     - out
     - Write data, half 0 in the first beat and half 1 in the second;
       zero for a read
   * - ``llc_req_credit``
     - in
     - One request-beat credit returned by the LLC

Each beat costs one credit. The block's credit count is 8 when the core
reset ends, and each cycle with ``llc_req_credit`` high adds one. The LLC must
never return more credits than beats it has taken. A line write is two beats
in consecutive cycles with the same address, and starts only with two
credits in hand. A group read and a merge read are one beat each. The line number of a region is
``{BASE[47:14], region[13:0]}``, so every write and read stays inside the
16,384-line reserved area that ``BASE`` names.

Group reads go ahead of merge reads, and the order of two such reads at the
pins is otherwise free. When a line write and a read both wait, they
alternate, so a waiting
read gets at least every other request. The one whose turn it is keeps the
turn until it has the credits it needs, so a waiting write is passed by at
most one read.

LLC response channel
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Pin
     - Dir
     - Use
   * - ``llc_rsp_valid``
     - in
     - One response beat this cycle
   * - ``llc_rsp_data[255:0]``
     - in
     - Beat data
   * - ``llc_rsp_credit``
     - out
     - One response-beat credit returned to the LLC

Every group read and merge read is answered by exactly two beats, half 0 first, in the order
of the reads. The beats of one read need not be in consecutive cycles. The
LLC's response credit count is 4 when the core reset ends, it spends one per
beat, and it may send only with a credit in hand. The block returns a credit
(``llc_rsp_credit`` high for one cycle) in the cycle after it takes each beat.
The block reserves a staging line for each read when it issues it, so it
never refuses a beat.

Requirements on the LLC
~~~~~~~~~~~~~~~~~~~~~~~

The block relies on the following, which integration must provide:

* Requests to one line address are performed in issue order.
* Read responses return in request order.
* ``core_rst_n`` also resets the LLC's side of this port. Pending requests
  and beats are discarded, the request count returns to 8 and the response
  count to 4, and no credit is sent for a discarded beat. The LLC's side must
  leave reset within 256 cycles after ``core_rst_n`` rises, before the clear
  walk ends.
* A line write whose first beat was taken before a reset may be performed or
  dropped. The reset also empties the filter, so a torn line can be read only
  through a false match of the filter's partial tag. It then passes the
  header check, and its entries, from either write, are installed or merged.
* The LLC never holds back request credits to wait for response credits.

Line merges
~~~~~~~~~~~

A group that does not fill all twelve slots, for a region that the filter
holds, is merged with the region's line before it is written. The block reads
the line with a merge read, keeps the group's slots, and appends the old
line's entries in its slot order until the line is full. An old entry with a
``pc`` that the group holds is not appended. A group slot that came from an
eviction keeps its fields, and a group slot that came from a victim takes the
old entry's fields when both have the same size. An old line that fails the
header check is discarded and the group is written alone. A group that
closes while an earlier group of its line number waits unwritten is merged as
well. Merge reads are issued in close order, at most twelve at a time, and a
merge read waits until every earlier closed group of the same line number has
been written. Lines
are written in close order. *Ruff-BTB plan*, Line merge, gives the
rules step by step.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Pin
     - Dir
     - Use
   * - ``cfg_req``
     - in
     - Request, four-phase
   * - ``cfg_write``
     - in
     - 1 for a write
   * - ``cfg_addr[5:0]``
     - in
     - Word address
   * - ``cfg_wdata[31:0]``
     - in
     - Write data
   * - ``cfg_ack``
     - out
     - Acknowledge
   * - ``cfg_rdata[31:0]``
     - out
     - Read data, valid while ``cfg_ack`` is high

All register-port pins are on ``cfg_clk``. You raise ``cfg_req`` with
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and hold all four until
``cfg_ack`` rises. You then lower ``cfg_req``, and the block lowers
``cfg_ack``. The next request may start once ``cfg_ack`` is low. The request
crosses to ``core_clk`` by a two-flop synchronizer, the access is performed
on the core side, and the acknowledge returns the same way, so an access
takes about four ``cfg_clk`` cycles. An access does not start while the core
is in reset or in the clear walk. It waits and completes afterwards.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 22 10 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``CTRL``
     - RW
     - ``[0]`` spill_en, ``[1]`` fill_en. Reset 0.
   * - 0x01
     - ``STATUS``
     - RO
     - ``[0]`` init_done, ``[1]`` idle
   * - 0x02
     - ``BASE_LO``
     - RW
     - Line-number bits ``BASE[45:14]``. Reset 0.
   * - 0x03
     - ``BASE_HI``
     - RW
     - ``[1:0]`` line-number bits ``BASE[47:46]``. Reset 0.
   * - 0x10 to 0x1F
     - counters
     - RW
     - 32-bit event counters, listed below. A write of any value clears the
       counter. 0x1E and 0x1F are present in the ECO 1 parts only.

Other addresses read as zero and ignore writes. Unused bits read as zero.

The block is idle (``STATUS.idle``) when no closed line waits for the LLC or
for merge data, no line write is in progress, no group read or merge read is
outstanding, no staging line is in
use, the filter is not being cleared, no learn waits for the filter and,
while ``CTRL.fill_en`` is set, no miss does. A write to ``BASE_LO`` or
``BASE_HI`` is performed only while ``CTRL`` is zero and the block is idle
apart from a filter clear, and is otherwise ignored, so no line is ever
written or read at a mix of old and new base bits. A performed base write
starts the filter clear again from its first row, because the filter's
regions were stored at the old base. To move the reserved area, clear
``CTRL``, poll ``STATUS`` until idle is 1, write both base registers, poll
again until idle is 1 and set ``CTRL``. ``STATUS.init_done`` always reads 1,
because no access starts during the clear walk.

Clearing ``spill_en`` discards the open groups and the entries queued for
packing. Entries still queued are counted in ``EVICTS_DISCARDED`` (evictions)
or ``VICTIMS_DROPPED`` (victims), and the entries of the open groups are not
counted. Lines that were already closed are still merged and written to the
LLC at the current base, and their merge reads are still issued. Clearing
``fill_en`` stops new group reads. Outstanding group reads complete and are
installed. Outstanding merge reads complete and are merged, not installed,
and merges go on, because they belong to the spill path. While a
merge is outstanding the block is busy, so a ``BASE`` write is ignored.

.. list-table:: Event counters
   :header-rows: 1
   :widths: 10 26 64

   * - Address
     - Name
     - Counts
   * - 0x10
     - ``LOOKUPS``
     - Lookups taken
   * - 0x11
     - ``LOOKUP_HITS``
     - Lookups with at least one way hit
   * - 0x12
     - ``EVICTS_TAKEN``
     - Entries taken on the eviction lanes
   * - 0x13
     - ``EVICTS_DISCARDED``
     - Entries taken and discarded (spilling disabled, reserved bits set)
   * - 0x14
     - ``VICTIMS``
     - Valid entries displaced by installs
   * - 0x15
     - ``VICTIMS_DROPPED``
     - Victims lost because the victim path was full or spilling was disabled
   * - 0x16
     - ``LINES_WRITTEN``
     - Line writes issued
   * - 0x17
     - ``ENTRIES_DROPPED``
     - Packed entries dropped: one-entry groups above the outgoing threshold,
       and far entries that no longer fit their group
   * - 0x18
     - ``LINES_MERGED``
     - Merge reads issued
   * - 0x19
     - ``GROUP_READS``
     - Group reads issued
   * - 0x1A
     - ``MISSES_DROPPED``
     - Misses lost because the miss queue was full, and matching misses
       that could not issue a read
   * - 0x1B
     - ``LINES_REJECTED``
     - Returned lines, of group reads and merge reads, whose header does not
       match the read's region
   * - 0x1C
     - ``INSTALLS``
     - Entries written into the target store
   * - 0x1D
     - ``INSTALLS_DROPPED``
     - Entries dropped after waiting 32 cycles for their bank
   * - 0x1E
     - ``LEARNS_LOST``
     - Learn requests that found the filter's learn queue full, whose regions
       are not learned. Each line write makes one learn request, so
       ``LINES_WRITTEN`` less ``LEARNS_LOST`` is the number of regions queued
       for learning. Present in the ECO 1 parts (``ruff_btb_eco1`` and
       ``ruff_btb_1g_eco1``). Reads zero in releases 1.0 to 1.2.
   * - 0x1F
     - ``REGIONS_REPLACED``
     - Learned regions written over a live region, because all three ways of
       their filter set were taken. A region that the set already holds is not
       written and not counted. Present in the ECO 1 parts. Reads zero in
       releases 1.0 to 1.2.

Counters wrap. Several events in one cycle add together.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Pin
     - Dir
     - Use
   * - ``scan_en``
     - in
     - Shift enable. Also the test enable of every clock gate.
   * - ``scan_in[8:0]``
     - in
     - Chain inputs. Chains 0 to 7 are on ``core_clk``, chain 8 on
       ``cfg_clk``.
   * - ``scan_out[8:0]``
     - out
     - Chain outputs. A chain inverts when it holds an odd number of flops,
       because the scan flops have only an inverted output.

``scan_en`` must be low in functional mode. The chains are stitched in layout,
and in the RTL ``scan_out`` is zero.

The chains, fixed since release 1.0 (commit ``a527592``), are listed below. The length
counts the scan flops from ``scan_in`` to ``scan_out``, the first flop is the
one that ``scan_in`` drives, and the last flop drives ``scan_out``. A chain that
inverts returns the complement of each bit shifted in.

.. list-table::
   :header-rows: 1
   :widths: 7 11 8 8 33 33

   * - Chain
     - Clock
     - Length
     - Inverts
     - First flop
     - Last flop
   * - 0
     - ``core_clk``
     - 2,387
     - yes
     - ``u_regs.g_counter[2].count[17]$_SDFF_PP0_``
     - ``u_pack.u_evict_queue.g_entry[2].stored[41]$_DFF_P_``
   * - 1
     - ``core_clk``
     - 2,388
     - no
     - ``u_pack.u_victim_queue.g_entry[3].stored[27]$_SDFF_PP0_``
     - ``u_pack.u_outgoing.head[4]$_SDFFE_PP0P_``
   * - 2
     - ``core_clk``
     - 2,387
     - yes
     - ``u_pack.u_outgoing.g_entry[19].stored[42]$_DFF_P_``
     - ``u_bank_5.lookup_tag[10]$_DFF_P_``
   * - 3
     - ``core_clk``
     - 2,388
     - no
     - ``u_bank_5.tag_rows[8]$_DFF_P_``
     - ``u_pack.g_half[1].u_engine.row_data[119]$_DFFE_PP_``
   * - 4
     - ``core_clk``
     - 2,388
     - no
     - ``u_pack.g_half[1].u_engine.row_data[104]$_DFFE_PP_``
     - ``u_unpack.g_region[27].line_region[24]$_DFF_P_``
   * - 5
     - ``core_clk``
     - 2,387
     - yes
     - ``u_unpack.g_region[44].line_region[24]$_DFF_P_``
     - ``u_bank_4.data_rows[73]$_DFF_P_``
   * - 6
     - ``core_clk``
     - 2,388
     - no
     - ``u_bank_4.head_stored[55]$_DFF_P_``
     - ``u_bank_6.data_rows[51]$_DFF_P_``
   * - 7
     - ``core_clk``
     - 2,388
     - no
     - ``u_bank_6.data_rows[49]$_DFF_P_``
     - ``u_unpack.u_issue.g_lane[1].fields[34]$_DFF_P_``
   * - 8
     - ``cfg_clk``
     - 77
     - yes
     - ``u_regs.request_data[4]$_DFF_P_``
     - ``u_regs.cfg_rdata[29]$_DFF_P_``

The parent's test patterns are built from this table, so it is fixed. The
shift test (``make scan-shift``) fails when a chain's length, inversion or end
flops differ from it. The order of the flops inside a chain can change from
one release to the next, while the lengths, the end flops and the inversion
stay as listed.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Lookup and install to one set in one cycle
     - The lookup takes the macros and the install waits. The lookup returns
       the set as it was before the install. An install reads its set and
       writes it back in a later access, and a lookup between the two also
       returns the old contents. Lookups after the write see the new entry.
   * - Two installs to one set
     - They are performed one after the other in the order that the bank
       took them. The second reads the set after the first has written it.
       When both are the same branch, the second one's fields remain.
   * - Install of a branch that is already stored
     - The way that holds the same ``pc`` is overwritten, and no victim is
       produced.
   * - Line write and group read of one LLC line
     - The order of the two requests is free. The LLC performs them in
       issue order, so the read returns the line written before it, if any.
       A read that overtakes a write of the same region installs the older
       line.
   * - Two regions on one LLC line (same ``region[13:0]``)
     - The newer line write replaces the older line, or merges with it when
       the filter holds its region. A group read or merge read for the other
       region returns a line whose check value differs unless the two regions
       agree in ``region[27:14] ^ {6'b0, region[35:28]}``. It is rejected and
       counted in ``LINES_REJECTED``, and a merge then writes the group
       alone. Every pair of regions that differ in ``region[35:14]`` by one
       bit, or only in ``region[27:14]``, or only in ``region[35:28]``, is
       told apart. Pairs whose differences cancel in the fold (for example
       ``region[14]`` and ``region[28]`` both different) are not, and the
       other region's entries are then installed at this region's addresses,
       or merged into its line. They are real branches at wrong addresses, so
       they mispredict until replaced, and never break the block.
   * - Two groups of one line closed before the first is written
     - Both are written in close order. The second one's merge read waits
       until the first write has issued, so it reads and keeps the first
       group's entries.
   * - Merge read, group read and line write of one line in flight
     - The LLC performs them in issue order. A group read issued before the
       merged write installs the older line and forgets the region, and the
       merged write then stores the line again and the filter learns the
       region again.
   * - Eviction and old line entry with one ``pc``
     - The eviction's slot is kept and the old entry is left out.
   * - Victim and old line entry with one ``pc``
     - The old entry's fields replace the victim's slot when both are near or
       both far, else the victim's slot is kept. The old entry is not
       appended.
   * - Eviction and victim of one region
     - Both join the region's open group in the order that the packer takes
       them (eviction lane 0, lane 1, then victims).
   * - Same ``pc`` twice in one group
     - Both slots are kept. A group fills its first half (marked by the
       header's first bit) and then the other half, each in slot order. The
       unpacker issues the entries in that order, so the later entry's
       fields remain.
   * - Filter update and miss lookup of one set
     - The order is free. A miss that is looked up before the region is
       learned does not match.
   * - Register write and counter event in one cycle
     - The write wins and the counter reads zero afterwards. A read
       returns the value before the events of its cycle.
   * - ``BASE`` write while busy, a merge outstanding included
     - Ignored, as described under `Register port`_.

Resets
------

A core reset alone (``core_rst_n`` low, ``cfg_rst_n`` high) resets every
``core_clk`` register except the holding registers of the register handshake.
``CTRL``, ``BASE`` and the counters return to zero. Open groups, queued lines,
lines waiting for merge data, outstanding group and merge reads, staging lines and install buffers are discarded, and the
clear walk then invalidates the whole target store and empties the filter.
The data macros and the line-store and staging macros keep stale contents,
which are never read before they are written again. A register access that
was acknowledged on the core side before the reset completes with the data
that it captured, because the acknowledge and read-data holding registers
follow ``cfg_req`` alone. An access that had not started waits until the
clear walk ends.

A register-port reset alone (``cfg_rst_n`` low, ``core_rst_n`` high) resets
only the ``cfg_clk`` side of the handshake. ``cfg_ack`` and ``cfg_rdata`` go
low, an access in progress is abandoned, and a write that the core side had
already performed stays done. Configuration and counters keep their values.

While the logic behind it is in reset or in the clear walk, no port accepts a
transfer:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - During core reset and the clear walk
   * - Fetch
     - Lookups are not taken. ``pred_valid`` is low.
   * - Evictions
     - ``evict_ready`` is low.
   * - I-cache misses
     - Ignored.
   * - LLC request
     - ``llc_req_valid`` is low. ``llc_req_credit`` must be low.
   * - LLC response
     - ``llc_rsp_valid`` must be low. ``llc_rsp_credit`` is low.
   * - Register port
     - No access starts.

A transfer is taken in the first cycle after the clear walk ends on every
port. During a register-port reset, ``cfg_req`` is ignored, and an access
may start in the first ``cfg_clk`` cycle after the reset ends.
