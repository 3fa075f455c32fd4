Protocol models
===============

Two small Murphi models check the rules that the LLC port and the bank
install path depend on. The first follows the messages between the block and
the LLC, and any message that arrives in a state that does not expect it is an
error. The second follows one bank's install read-modify-write cycle by cycle,
with its tables, the single macro port and only the stalls that the plan
allows. Both check ownership, data, order and progress. You run them with
``make model``, which uses rumur and compiles its output with ``-O2 -mcx16``.
The target lives in ``model/model.mk`` and fails when a model finds an error
or runs longer than five minutes.

LLC message model
-----------------

``model/llc_messages.m`` holds two regions that share ``region[13:0]`` and so
one LLC line, with different check bits. The packer closes one line at a
time, and it leaves as a line write of two consecutive beats. The filter
learns the region when the first beat is sent. A miss in a region that the
filter holds reserves a staging line and issues a group read of one beat, and
the filter forgets the region at that point. A miss may also match the other
region's partial tag, which sends a read for a region that owns no line.

The LLC side is written as the requirements that the interface places on it.
It takes each request beat into a buffer that the request credits size,
performs the beats in order, one half-line per write beat, and answers each
read with two beats in read order. It sends a beat only with a response
credit. The unpacker checks the header of every returned line and either
installs it or rejects it.

A core reset may start at any time. Each side then enters reset on its own,
so that for a while one side still runs while the other is held. A beat or
credit sent to a side in reset is lost. After ``core_rst_n`` rises, the LLC
side restores its response count, and the block restores its request count
and runs the clear walk.

The model checks the following.

* Neither credit count exceeds its depth, and with both sides running every
  credit is in the count, on the wire or held by a beat at the LLC.
* Every response beat arrives for the oldest outstanding read, in beat order,
  into the staging line that the read reserved.
* Every beat that the LLC owes has a staging line reserved for it.
* A line is installed only when each half that holds slots belongs to the
  read's region, and is rejected only when some half holds another region's
  slots.
* A waiting line write is passed by at most one group read, and a waiting read
  by at most one line write.
* The clear walk starts with the full request count, no staging line in use,
  no line waiting and an empty filter, and no beat or credit reaches the block
  during it.
* Once traffic stops, every reachable state can drain to a state with nothing
  outstanding and both counts full.

Install pipeline model
----------------------

``model/bank_install.m`` holds one set of one bank. The set has two ways,
each with valid, recent and tag bits in the tag macro and an offset and
fields in the data macro. Three branches share the set. Two of them share a
tag and differ in offset, two share an offset and differ in tag, and the
third forces a victim. The install buffer holds two entries, oldest first,
each with its age.

In each cycle a lookup, to this set or another one, may take the port, and
the install lane may offer one entry when the buffer had room at the start of
the cycle. A lookup always wins the port. Otherwise the oldest entry writes
its set if it has read it, or reads it if it has not. The row that the read
returns is held in the bank until the write. An entry is dropped when its age
reaches the drop bound, which is 4 in the model against 32 in the design.

The model checks the following.

* The rows that a lookup reads in both macros come from the same write.
* The set that an install writes is the set that it read, so no write falls
  between its read and its write.
* After each write the installed entry is stored, and every valid entry that
  was there before is still stored, was the same branch, or is the reported
  victim.
* A victim is a valid entry that the write removed.
* The same branch is never stored in both ways, and two valid ways have
  exactly one recent bit set.
* No entry stays in the buffer for the bound or longer, and an entry is
  dropped only after lookups took at least ``bound - 3`` of its cycles.
* Every reachable state can reach an empty buffer.

Results
-------

The figures come from ``make model`` with four threads.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``llc_messages``
     - 1,553,946
     - 7,396,951
     - 36 s
     - No error, liveness proved
   * - ``bank_install``
     - 112,238
     - 663,126
     - 4 s
     - No error, liveness proved

Every cover property of both models was reached, among them a rejected line,
an installed line with an empty half, a reset with a write half taken by the
LLC, a torn line left in the LLC, a reported victim and an entry dropped at
the bound.

Some larger sizes were run once and are not part of ``make model``. With three
request credits, so that a read can also wait at the LLC ahead of a whole
write, the message model has 3,213,806 states and takes 83 s without error.
The install model without error has 212,606 states (7 s) at a bound of 5 and
724,958 states (19 s) at a bound of 8. At both bounds an entry was dropped
only after lookups took at least ``bound - 3`` of its cycles.

Rules for the specification
---------------------------

The models had to fix the following points, and the specification should
state them.

* A group read is issued when its miss matches the filter and finds a
  staging line free. It then reserves that line and the filter forgets the
  region, before the read wins the request channel.
* The filter learns a region when the first beat of its line write is sent.
* The header check compares the check bits of each half whose count is not
  zero. A half with count 0 is all zeros and is not compared.
* When a line write and a group read both wait, the one whose turn it is keeps
  the channel until it holds the credits it needs. The other waits even when
  its own credits are in hand.
* The LLC side stays in reset while ``core_rst_n`` is low and leaves reset
  before the clear walk ends, that is within 256 ``core_clk`` cycles after
  ``core_rst_n`` rises. Either side may enter reset first, and a beat or
  credit sent to a side in reset is lost.
* The LLC may perform or drop a line write whose first beat it took before a
  reset. A line torn this way is never read, because the reset empties the
  filter and a region is read only after a whole new write of it.
* A bank performs one install read-modify-write at a time, in the order that
  it took the entries. It holds both rows that the read returns (192 bits) in
  a register until the write, because a lookup between the two replaces the
  macro outputs. The write takes the next cycle that no lookup takes.
* An entry ages in every cycle that it spends in the buffer until its write,
  also after its read, and it is dropped when the age reaches the bound.
  Without lookups an entry writes within its first four cycles in the buffer,
  so the bound must be at least 4. The model shows at bounds 4, 5 and 8 that
  an entry is dropped only when lookups took all but three of its cycles, so
  at 32 lookups must have taken at least 29.
* An install writes the way that holds the same ``pc`` (tag and offset),
  else the lower invalid way, else the way whose recent bit is clear. It sets
  the recent bit of that way and clears the other. A victim is reported only
  when the chosen way held a valid entry of another ``pc``.
* The install lane waits while a bank's buffer is full, and the drop bound
  limits that wait. The bank offers room from its buffer count at the start
  of the cycle, so a slot freed in a cycle is taken in the next one.

What the models leave out
-------------------------

The message model is not cycle-accurate. Its steps interleave, so it covers
every order of events but says nothing about latency. It uses 2 request
credits instead of 8, 2 response credits instead of 4, 2 staging lines
instead of 64 and one closed line in the packer. A line is reduced to whether
each half holds slots and which region wrote it. Slot counts, far pairs and
targets are not modelled, and neither are installs, which end when the
unpacker frees the staging line. A line whose second half alone is empty is
left out, because the check treats both halves alike and the model with that
shape took about three minutes. Regions that agree in their check bits, the
filter's capacity and replacement, learns lost from a full learn queue, reads
of a line never written since ``BASE`` was set, ``CTRL`` and ``BASE`` writes
and dropped misses are left out.

The install model holds one set. Other sets appear only as lookups that take
the port, and an install to another set would take the port exactly as one
to this set does. The branches carry one bit of fields, and the bound is 4
instead of 32. The victim queue, the clear walk, the lookup pipeline after the
macro read and the install lanes' choice of entries are left out.

Bench cases from earlier drafts
-------------------------------

The final models found no counterexample. Earlier drafts found six, and each
led to one of the rules above. Each becomes a bench case, written here in
terms of the pins and the bench's LLC responder.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Draft rule
     - Counterexample
     - Rule now
   * - The clear walk ends without regard to the LLC side
     - Core reset, both sides reset, ``core_rst_n`` rises, the walk ends while
       the LLC side is still held, a group closes and its first write beat
       reaches the LLC side in reset.
     - The LLC side leaves reset before the clear walk ends.
   * - The header check compares both halves
     - A group with slots only in half 1 is written and read back. Half 0
       carries check bits of zero, and the line is rejected although it holds
       only its own region's entries.
     - Only halves with a nonzero count are checked.
   * - A read may take the write's turn when the write lacks credits
     - With one credit in hand and a write waiting, a read goes, a credit
       returns, and a second read goes before the write.
     - The turn holds until its owner has its credits.
   * - Drop bound of 3
     - Two entries arrive in consecutive cycles, and a lookup takes the port
       in the cycle that the second one arrives. The second entry waits for
       the first one's read and write, and it is dropped before its own write
       although no lookup took a cycle of its own wait.
     - The bound is at least 4.
   * - The bound applies only before an entry's read
     - An entry reads its set, then lookups take every cycle and its write
       waits without limit.
     - The entry ages until its write and is dropped at the bound.
   * - The write merges into the macro outputs
     - An entry reads its set, a lookup to another set takes the next cycle,
       and the write merges into that set's row.
     - The read row is held in a register until the write.

Write the cases as follows.

Reset with a slow LLC side
   Run line writes and two group reads so that both are outstanding. Pull
   ``core_rst_n`` low for four cycles while the responder discards its queue
   and restores its count. Let the responder leave reset 256 cycles after
   ``core_rst_n`` rises. Check that ``llc_req_valid`` and ``llc_rsp_credit``
   stay low from the fourth cycle after the fall until ``STATUS.init_done``
   reads 1. Set ``CTRL`` to 3 in the first access after the walk, spill one
   full group of one region and raise a miss in that region. Check that the
   responder takes both write beats and the read without returning a credit
   first, that the read returns that line and that its entries are
   installed.

Line with an empty half
   Spill a group of region R and let its write go. Raise a miss in R. Have the
   responder return beat 0 as all zeros and beat 1 with count 2, the check
   bits ``R[20:14]`` and two near slots. Check that ``INSTALLS`` rises by 2,
   ``LINES_REJECTED`` is unchanged, and lookups of both branches hit five
   cycles after their fetch. Repeat with the slots in beat 0 and beat 1 all
   zeros. Repeat once more with wrong check bits in the half that holds
   slots, and check that ``LINES_REJECTED`` rises by 1 and nothing is
   installed.

Write and reads short of credits
   Have the responder withhold every request credit. Spill four full groups
   of different regions, so that their eight beats use the whole count. Raise
   misses in two of those regions, so that two group reads wait, and close a
   fifth group so that a write waits. Return one credit and check that one
   read goes. Return one more credit ten cycles later and check that nothing
   goes. Return a third credit and check that the write's two beats go in
   consecutive cycles, and that the second read follows the next credit.

Crowded bank without lookups
   Install one group whose twelve entries all fall in bank 0, with
   ``fetch_valid`` low. Check that ``INSTALLS`` rises by 12 and
   ``INSTALLS_DROPPED`` is unchanged. Repeat with fetches to bank 0 in every
   other cycle and check again that nothing is dropped.

Lookups after an install's read
   Install a single entry into bank 0. Start holding ``fetch_valid`` high at
   an address of bank 0 in a cycle that you step from the second response
   beat onwards, one run per cycle over the install window, and hold it for
   40 cycles. In every run check that the entry is either installed (a
   lookup of its ``pc`` hits after the fetches stop) or counted in
   ``INSTALLS_DROPPED``, and that a second group then installs normally.

Lookup to another set between read and write
   Fill set S of bank 0 with one entry and set T of bank 0 with two entries.
   Install a new entry into S while one fetch to set T lands in a cycle that
   you step across the install window, one run per cycle. Check that S then
   holds its old entry and the new one, and that T is unchanged.
