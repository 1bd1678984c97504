==========================
pheasant-mtu specification
==========================

1. Design
=========

pheasant-mtu is the metadata translation and cache engine of one monitored
core in the instruction monitor of a safety processor. The chip carries eight
engines, one for each application core. An engine receives the committed
instruction trace of its core at four instructions per cycle, maps the data
address of each load and store to the address of a 4-bit metadata tag, looks
the tag up in eight cache banks, applies the rule of each instruction's class
in program order and writes a record for each violation. Misses go to the
cluster L2 through one AXI4 manager. Rules, regions and status are reached
over a daisy-chained register ring.

The engine is implemented in ASAP7 at 800 MHz. The top level ``mtu_top``
holds the pipeline and eight hardened copies of the partition ``mtu_bank``
(``u_bank0`` to ``u_bank7``). Each partition holds twelve fakeram macros, 96
in all. The ports, field layouts and register map are given in the Interface
specification.

1.1 Units
---------

The units of the top level are listed in the following table. The cell counts
are the planning estimates that the first synthesis replaces.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 44 10

   * - Unit
     - Module
     - Place
     - Function
     - Cells
   * - Intake
     - ``mtu_intake``
     - west column
     - Trace register with a one-bundle skid, split into memory operations,
       same-line merge, bundle slot allocation, store-queue reservation
     - 2,000
   * - Translation
     - ``mtu_translate``
     - west column
     - Two lanes of region match, shift and offset, bank select
     - 1,500
   * - Crossbar
     - ``mtu_xbar``
     - spine
     - Per-bank request queues (E3) with credits, drains to the banks,
       response return
     - 2,000
   * - Bundle queue
     - ``mtu_bundle_queue``
     - west column
     - Nine slots of bundle context and returned tags, in-order commit
     - 4,000
   * - Policy
     - ``mtu_policy``
     - west column
     - 64 register tags, rule table, four chained rule evaluations,
       violation queue
     - 2,500
   * - Store queue
     - ``mtu_store_queue``
     - west column
     - 16 entries reserved in program order, forwarding, drains, release
     - 2,500
   * - AXI manager
     - ``mtu_axi_manager``
     - east column
     - Fill and eviction arbitration over the eight banks, AXI4 channels
     - 1,500
   * - Register ring
     - ``mtu_ring``
     - south-west corner
     - Ring node, shadow set, status snapshot, transfers to the clk domain
     - 1,500
   * - Cache bank
     - ``mtu_bank``
     - partition
     - One of eight banks, see below
     - 21,000 each

A partition contains the request FIFO and scheduler, the lookup pipeline with
tag compare and way select, the write buffer (``WB_DEPTH`` lines of 128 bits
with a 32-nibble mask), the miss handler with one miss status register and one
victim buffer, tree pseudo-LRU state in flip-flops (256 sets of 3 bits), the
tag initialization walker and twelve SRAM wrappers.

Macros, clock gates and synchronizers are instantiated only through the
wrappers in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Wrapper
     - Contents
   * - ``mtu_sram_256x64``
     - ``fakeram_256x64`` as instance ``u_macro``
   * - ``mtu_sram_256x34``
     - ``fakeram7_256x34`` as instance ``u_macro``
   * - ``mtu_sync``
     - Two-flop synchronizer (``stage1``, ``stage2``) without reset,
       parameter ``WIDTH``
   * - ``mtu_reset_sync``
     - Reset synchronizer with asynchronous assertion and release after two
       edges, bypassed when ``scan_mode`` is 1
   * - ``mtu_clock_gate``
     - ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``

2. Function
===========

2.1 Bundles and kinds
---------------------

A bundle is one transfer on the trace port. It holds four 96-bit slots, slot 0
being the oldest. A slot with its valid bit clear is ignored and gives no
record, and a bundle without any valid slot is accepted and produces nothing.
Loads and stores are memory operations, so a bundle carries up to four of
them.

Each kind reads and writes tags as given in the following table. Kind codes 0
and 5 to 7 are all treated as other.

.. list-table::
   :header-rows: 1
   :widths: 12 8 24 14 14 28

   * - Kind
     - Code
     - Checks
     - Primary
     - Secondary
     - Result written to
   * - alu
     - 1
     - rs1, rs2
     - rs1
     - rs2
     - rd
   * - load
     - 2
     - rs1, mem
     - mem
     - rs1
     - rd
   * - store
     - 3
     - rs1, rs2, mem (old tag)
     - rs2
     - rs1
     - the nibbles of the access
   * - branch
     - 4
     - rs1, rs2
     - none
     - none
     - nothing
   * - other
     - 0, 5 to 7
     - none
     - none
     - none
     - nothing

2.2 Tags
--------

The engine keeps a 4-bit tag for each of the 64 architectural registers and
for each metadata nibble. All 64 register tags are writable and reset to 0 on
``rst_n``. Memory tags are held in the banks and in the L2.

Slot *i* sees the register writes of the lower slots of its bundle. The memory
tag of an access is the OR of the tags of the nibbles it covers. Each nibble
is taken from the first of these sources that holds it:

1. the youngest store in a lower slot of the same bundle that wrote the
   nibble,
2. the youngest older store in the store queue that wrote the nibble, whether
   committed or not,
3. the bank, with the contents of its write buffer overlaid.

A store with result operation 0, or a store that matches no region, writes no
nibble and is not a source for later loads.

2.3 Rules
---------

Each of the 16 classes has a rule word with three check masks, a result
operation, a set mask, a clear mask and a report bit. A check fails when the
tag ANDed with its mask is not zero, and a kind makes only the checks of the
table in section 2.1. The result is formed as follows::

    op 1:  value = primary | secondary
    op 2:  value = primary
    op 3:  value = 0
    result = (value | set) & ~clear

The result is written only when the operation is not 0 and the kind has a
destination. A failing check does not suppress the write, because the engine
reports and does not stop the core. A store writes the result into each nibble
it covers. Rule words reset to 0, so after reset no check fails and nothing is
written.

2.4 Translation
---------------

Each of the four regions has a base, a limit, an offset, a shift and an enable
bit. Region *r* matches a 48-bit data byte address when it is enabled and
``base <= addr < limit``, and the lowest matching region is used. Bounds are
aligned to 128 bytes and the offset to one line (32 nibbles). The metadata
nibble address is 41 bits wide::

    M = offset + ((addr - base) >> shift)      (modulo 2**41)

The shift is 2 to 31, and the values 0 and 1 act as 2. The fields of ``M``
are used as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Field
     - Bits of M
     - Bits of the metadata byte address
   * - Nibble in line
     - 4:0
     - 3:0 and the nibble half of the byte
   * - Line address
     - 40:5
     - 39:4
   * - Bank
     - 7:5
     - 6:4
   * - Set
     - 15:8
     - 14:7
   * - Tag
     - 40:16
     - 39:15

With shift 2 a nibble covers one 32-bit word and a line covers one 128-byte
block of data. A double access with shift 2 covers nibbles ``M`` and ``M+1``
(a pair). ``M`` is then even, because base and offset are aligned, so a pair
does not cross a line. Any other access covers one nibble. An access that
matches no region performs no lookup, its memory tag reads 0, and a store to
it writes nothing.

Accesses of one bundle in one 128-byte data block (equal data address bits
47:7) always share a metadata line, because the region bounds are aligned to
128 bytes and the shift is at least 2. They travel as one request with up to
four nibble positions, and the merge is decided at E1 from the data addresses,
before translation. Accesses in different blocks travel as separate requests
even when a shift above 2 puts them in one line. A bundle whose memory
operations fall in one or two blocks issues in one cycle. Three or four blocks
take a second issue cycle.

2.5 Records
-----------

An instruction record is written for a valid slot when one of its checks
fails, when its access was answered with a bus error, or when the report bit
of its rule is set. The record fields that the layout leaves open are settled
as follows:

* The rs1 and rs2 tag fields carry the register tags of ``rs1`` and ``rs2`` as
  seen by the slot, for all kinds, whether or not the kind checks them.
* The mem tag field is 0 for kinds without memory and for accesses outside
  all regions.
* The result tag field is 0 when nothing is written (operation 0, a kind
  without destination, or a store outside all regions).
* Bit 30 is set for each access of a request answered with an error. The
  nibbles of such an access that would come from the bank read 0, and nibbles
  supplied by an older store keep that store's tag.

A bus record is written for each failed eviction and each failed drain. The
records of one bundle appear in slot order and bundles in program order. Bus
records are inserted between bundles in the order the errors arrive.

2.6 Configuration
-----------------

The pipeline uses the live set of rules and regions in the clk domain. The
ring writes a shadow set in the ring_clk domain. A write to the apply register
copies the whole shadow set into the live set. The copy is made only when the
engine is idle, which means that no bundle is between E0 and E8, no lookup or
drain is outstanding at a bank and the store queue is empty. When a transfer
request reaches the clk domain, ``trace_ready`` is held low, the pipeline
drains, and the set is copied in one clk cycle. Each bundle therefore uses
one complete set, and a bundle accepted before the copy uses the old one.

A ring-domain flag ``shadow_dirty`` is set by any shadow write and cleared
when an apply command is taken. After ``rst_n`` alone the clk domain has no
live set and requests a reload. The reload is answered at once when
``shadow_dirty`` is clear and otherwise at the next apply. ``trace_ready``
stays low until the set has arrived, so a half-written shadow set does not
become live.

Frames that address the shadow set or the apply register while a transfer is
in flight are passed on with their not-taken flag set and their data
unchanged. Status reads are always served.

3. Pipeline
===========

3.1 Stages
----------

A bundle accepted at edge E0 writes its records into the violation queue at
edge E8 when all its requests hit. The stages are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Stage
     - Place
   * - E0
     - Trace register, taken when ``trace_valid`` and ``trace_ready`` are high
     - west column
   * - E1
     - Split into memory operations, same-line merge, bundle slot
       allocation, store-queue reservation
     - west column
   * - E2
     - Region match, shift and offset, bank select, store-queue line and
       nibbles written, credit check
     - west column
   * - E3
     - Per-bank request queue of two entries
     - spine, next to its partition
   * - E4
     - Partition input register
     - partition
   * - E5
     - SRAM access
     - partition
   * - E6
     - Tag compare, way and nibble select, write-buffer overlay, response
       register
     - partition
   * - E7
     - Response into the bundle slot, head slot read, youngest-older store
       select, rule words read by class
     - spine, west column
   * - E8
     - Merge of store-queue, same-bundle and bank tags per nibble, four
       chained rule evaluations, violation queue write
     - west column

No stage from E3 to E7 stalls. Flow control uses registered credits for the
bank queues, the bundle slots and the store-queue entries (section 6). Each
lane writes the E3 queue of its bank directly, so two requests to one bank are
both taken at one edge and the second is served a cycle later. A bundle that
needs a second issue cycle sends its third and fourth requests one cycle after
the first two. ``trace_ready`` is then held low for one cycle, decided from
the E0 register, so that no accepted bundle waits for issue.

The E8 cone is the critical path of the top and must close in LVT. It holds
only the tag read of the selected store-queue entries, the per-nibble merge,
the four chained rule steps and the queue write. The forwarding compare of
each load against every older store, committed or not, is complete before E8,
because entries are reserved at E1 and receive their line and nibbles at E2.

3.2 Hit latency
---------------

The hit latency of a bundle is the number of clk edges from the edge that
accepts it (E0) to the edge that writes its first record into the violation
queue (E8). It is 8, or 9 for a bundle that needs a second issue cycle or
sends two requests to one bank in one cycle. The requirement is at most 9, so
no stage can be added.

At the port the record is shown with ``viol_valid`` high in the cycle after
that edge, when the violation queue was empty and ``viol_ready`` is high. It
is therefore sampled at edge E0 + latency + 1. The testbench reports
``FIGURE hit_latency N`` for the worst qualifying bundle, with N = (sampled
edge) − (accepting edge) − 1. Only bundles that write a record can be
measured.

A hit bundle qualifies for the 9-cycle check when all of the following hold
from its accepting edge to its record:

* each of its requests hits, and finds no other request waiting in its bank
  queue or written to that queue at the same edge,
* no older bundle is waiting for a fill, no commit stalls at E8, and no bus
  record is inserted,
* the violation queue is empty before its first record, and ``viol_ready`` is
  high.

A bundle whose second issue cycle sends two requests to one bank commits at
E10. The first condition excludes it, and so it is not held to the bound.
After a miss with a continuous trace the nine bundle slots fill, and each
bundle accepted once the missing bundle has committed takes 9 cycles
(section 6.1). These bundles qualify.

3.3 Trace ready
---------------

``trace_ready`` is low in each of the following cases:

* during reset, the bank walk and the reload,
* while the ring holds the intake for a transfer (``cfg_hold``),
* for one cycle after accepting a bundle that needs a second issue cycle,
* when no bundle slot or no store-queue entry would be free for the bundle,
* when a request at E2 lacks its bank credit or room in its E3 queue, in
  which case E0 to E2 hold.

3.4 Throughput
--------------

The sustained rate is two lookups per cycle on hits spread across banks, one
bundle per cycle with two memory operations. The testbench counts lookups as
memory operations accepted per cycle over the steady window of its workload
run and prints ``FIGURE lookup_rate X`` with three decimals. The goals are a
rate of at least 2.0 and a hit latency of at most 9.

4. Memories
===========

4.1 Macro map
-------------

The memory release withdrew the 256x128 shape, so each way is built from two
``fakeram_256x64`` halves and one ``fakeram7_256x34`` tag macro. The twelve
macros of each partition are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Way
     - Data bits 63:0 (nibbles 0 to 15)
     - Data bits 127:64 (nibbles 16 to 31)
     - Tag
   * - 0
     - ``u_data_w0_lo``
     - ``u_data_w0_hi``
     - ``u_tag_w0``
   * - 1
     - ``u_data_w1_lo``
     - ``u_data_w1_hi``
     - ``u_tag_w1``
   * - 2
     - ``u_data_w2_lo``
     - ``u_data_w2_hi``
     - ``u_tag_w2``
   * - 3
     - ``u_data_w3_lo``
     - ``u_data_w3_hi``
     - ``u_tag_w3``

Nibble *n* of a line is held in bits 4n+3 to 4n of the 128-bit line, and the
same order is used on the AXI data buses. The set (metadata address bits 14:7)
addresses all twelve macros.

The tag word is laid out as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 24:0
     - Tag, metadata byte address bits 39:15
   * - 25
     - Valid
   * - 26
     - Dirty
   * - 33:27
     - Zero

4.2 Macro behaviour
-------------------

The macros are single-port and have no write mask, so each write is a full
word. A lookup reads all four tags and all eight data halves in the same
cycle (E5). The kit model drives X when ``ce_in`` is low, so read data is
valid only in the cycle after the access and is used or captured in that
cycle. The model also ORs a write into the old contents, which the macro does
not do. The testbench and the sign-off simulation use a corrected model in
which a write replaces the word.

After ``rst_n`` each bank walks all 256 sets and writes the tag words invalid.
It returns no request credit until the walk ends. The flow removes the
withdrawn 256x128 views from its copy of the platform, so any reference to
that shape fails.

The kit describes the macros at the typical corner only (218 ps from clock to
read data, 50 ps setup). Their paths are timed with a 10% derate, and figures
that depend on them are estimates. The E5 to E6 path starts with the 240 ps
derated access, which leaves about 940 ps after uncertainty and setup for the
25-bit tag compare, the way and nibble select and the overlay (estimate).

5. Ordering and misses
======================

5.1 Rules
---------

A bank serves its requests in arrival order and blocks on a miss. A lookup
that misses stays at the head of the bank FIFO. The miss handler captures the
victim from the same array read, writes it back when it is dirty, requests
the fill, writes the filled line, and the lookup then runs again and hits.
Other banks continue, and their responses wait in the bundle queue until the
head bundle commits.

A store, like a load, performs a lookup for its old tag. Its new tag
is written into its store-queue entry at commit, and the entry drains to its
bank after commit, in program order. The following rules keep each load equal
to the youngest older store of each of its nibbles.

1. A store-queue entry is released once its bank has reported the merge and
   all bundles that issued a request before the drain was issued have
   committed. Requests issued after the drain reach the bank behind it and
   see the merge.
2. A write-buffer line is released only after its array write and after all
   lookups that read the array before that write have passed E6.
3. A victim held in the write buffer takes that line's nibbles, is written
   back dirty and releases the write-buffer line before the fill writes the
   way.
4. A drain that misses allocates the line through the miss handler and
   merges its nibbles into the filled data.
5. A bank requests no fill while one of its evictions is unacknowledged,
   because AXI does not order a read after a write.
6. Within a bundle, an access takes the tag of an older store in a lower slot
   before the store queue and the bank.
7. A drain or fill writes the two data macros and the tag macro of the way in
   one cycle.

5.2 Bus errors
--------------

An AXI response with ``resp[1]`` set is an error. The outcome of each error
is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Error
     - Bank and top
     - Record
   * - Fill for a lookup
     - The bank writes the tag word of the victim way invalid in all three
       macros of the way, then answers the lookup with ``rsp_error`` and all
       tags 0. A dirty victim has already been written back, so no data is
       lost.
     - Instruction record with bit 30 set for each access of the request
   * - Fill for a drain
     - The bank discards the drain's nibbles, frees its write-buffer claim
       and answers with ``rsp_store_done`` and ``rsp_error``. The top frees
       the store-queue entry by rule 1.
     - Bus record, source drain, with the store's instruction identifier
   * - Eviction
     - The line is already replaced in the bank. The AXI manager reports the
       line.
     - Bus record, source eviction

A line that always fails therefore cannot hang a bank, and the store whose
drain failed is lost and reported.

5.3 Protocol models
-------------------

Two Murphi models check the messages between bank and L2
(``bank_messages``) and the commit pipeline (``commit_pipeline``) at the
smallest size at which requests collide. They are run by ``make model``
outside CI. The message model treats a message that a state does not expect
as an error and includes an L2 that fails one line forever. Both models check
ownership, data, order and freedom from deadlock. Their sizes, results and
the decisions taken in writing them are recorded in the notes kept with the
models.

6. Credit loops
===============

The credit pools and their loops are summarized in the following table. A
loop is counted in clk cycles from the edge that takes a credit to the first
edge at which the same credit can be taken again.

.. list-table::
   :header-rows: 1
   :widths: 22 12 26 14 26

   * - Pool
     - Size
     - Held from, to
     - Loop
     - Needed at full rate
   * - Bundle slots
     - 9
     - E1, commit at E8
     - 8
     - 8
   * - Store-queue entries
     - 16
     - E1, release by rule 1
     - about 14
     - 14 at one store per bundle, 28 at two
   * - Bank credits
     - 6 per bank
     - E3 write, ``req_credit`` back in the spine
     - 5 to 6
     - up to 6 at one request per cycle to one bank
   * - Violation queue
     - 8 records
     - E8 write, port handshake
     - not a credit
     - 1 record per bundle

6.1 Bundle slots
----------------

A slot is taken at E1 and freed when its bundle commits at E8. A slot freed
at an edge is taken again at the next edge by the bundle accepted at the
freeing edge. At one bundle per cycle eight slots are therefore in use, and
the ninth slot absorbs a bundle that commits at E9.

When the head bundle waits on a miss and the trace continues, the queue fills.
Once the missing bundle commits, each new bundle enters behind eight waiting
bundles that commit one per cycle, so its latency equals the number of slots.
Nine slots keep this latency at the bound of 9, whereas ten slots would give
10 for as long as the trace stays continuous. Nine slots sustain one bundle
per cycle over a 9-cycle loop, which keeps two lookups per cycle when each
bundle carries two memory operations. The request identifier carries the slot
number in 4 bits.

6.2 Store-queue entries
-----------------------

An entry is reserved at E1 (edge T+1 for a bundle accepted at T) and receives
its new tag at commit (T+8). At the earliest the drain is written into its E3
queue at T+9, reaches the bank at T+10 and is reported done at E7 of the
drain, T+13. The youngest bundle that issued a request before or with the
drain was accepted at T+6 and commits at T+14, so the entry is released at
T+14 and can be reserved again at T+15. The loop is about 14 cycles. At one
store per bundle and one bundle per cycle 14 entries are in use, so 16 entries
leave two cycles for a drain that waits on a busy bank.

Two stores in each bundle at two lookups per cycle would need about 28
entries at this loop. With 16 entries such a stream is limited to about 1.1
stores per cycle unless entries are released sooner, for example by
allocating them at commit. The design keeps 16 entries reserved at E1. The
testbench measures this case in its ``two_stores`` run, and the item stays
open if the run misses 2.0.

6.3 Bank credits
----------------

Each bank holds six request entries (its input register and FIFO). After
``rst_n`` the top holds no credit for a bank. When the walk ends, the bank
pulses ``req_credit`` six times, one per cycle, and afterwards once for each
freed entry. A credit taken at the E3 write (edge a) returns as follows: the
request enters the bank input register at a+1, leaves the FIFO for the SRAM
access at a+2, the bank registers ``req_credit``, the spine registers the
pulse at a+3, and the credit counts again for the E2 check ahead of edge a+5.
A bank that frees the entry at E6 instead adds one cycle. A bank serves at
most one request per cycle, so six credits cover the longer loop at its full
rate. At two lookups per cycle spread over eight banks each bank sees 0.25
requests per cycle, and the credits limit only bursts into one bank.

The E3 queue holds two entries and passes one request per cycle to its bank.
The credit check at E2 also counts the room in the E3 queue, so the queue
cannot overflow when both lanes and a drain address one bank.

6.4 Violation queue
-------------------

The violation queue holds eight records, takes up to four per cycle at E8 and
gives one per cycle to the port. The port therefore sustains one record per
bundle at one bundle per cycle. The queue is not an intake credit, since
covering four records for each of nine bundles in flight would take 36
entries. Instead, commit stalls at E8 while the queue has less room than the
head bundle has records. The bundle queue absorbs the stall, and the intake
stops once no slot is free. Eight entries let a bundle of four records commit
behind a backlog of four.

7. Resets
=========

7.1 Scheme
----------

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain. Both
are active low. Each is asserted asynchronously at its ``mtu_reset_sync`` and
released after two edges of its clock. All other flip-flops use synchronous
reset or none, because the scan flip-flops of the kit have no asynchronous
reset. The partitions receive the synchronized ``rst_n`` from the top. The
synchronized clk reset also gates the AXI valid and ready outputs
combinationally, so they drop as soon as ``rst_n`` falls. ``scan_mode``
bypasses both synchronizers.

No port accepts a transfer while the logic behind it is in reset.
``trace_ready``, ``viol_valid`` and all AXI valids and readies are low during
a clk reset, and ``ring_in_valid`` is ignored while the synchronized ring
reset is low.

7.2 Reset of one domain or both
-------------------------------

The effect of each reset on the state of the engine is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - State
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
   * - Pipeline, bundle queue, store queue
     - Cleared, queued stores discarded
     - Kept
   * - Bank arrays and write buffers
     - All 256 sets walked invalid, dirty lines and write-buffer lines
       discarded
     - Kept
   * - Register tags
     - 0
     - Kept
   * - AXI manager
     - Cleared, outstanding transfers forgotten
     - Kept
   * - Live set
     - None until the reload
     - Kept
   * - Shadow set and ``shadow_dirty``
     - Kept
     - Reset values (all zero), flag clear
   * - Event counters
     - 0
     - Kept, snapshot registers read 0 until the next snapshot
   * - Ring node
     - Keeps serving frames
     - ``ring_out_valid`` low, input ignored
   * - Transfer in flight
     - Restarted by the reload after the walk
     - Abandoned, the clk side returns to idle without copying

After ``rst_n`` alone the banks walk their sets (about 260 cycles) and then
return their credits. The clk domain requests the shadow set and keeps
``trace_ready`` low until it has arrived (section 2.6). An apply that was in
flight when ``rst_n`` fell has already cleared ``shadow_dirty``, so the reload
completes it. The AXI port of the L2 that faces the engine must be reset with
``rst_n``, so that no response to a forgotten transfer arrives.

The shadow registers clear two ``ring_clk`` edges after the synchronized
ring reset, and frames are ignored until that clear is done. A copy that the
clk domain makes in the synchronizer delay after a ring reset therefore
reads the complete held set, never a half-cleared one. The first frame that
is served after ``ring_rst_n`` rises is the one sampled at the fifth
``ring_clk`` edge.

After ``ring_rst_n`` alone the clk domain keeps its live set and returns
``trace_ready`` when it was held only for the abandoned transfer. When the clk
domain was waiting for a reload, it requests the set again once the ring
domain leaves reset. The reset set is then answered at once, since
``shadow_dirty`` is clear.

When both resets are asserted together, all of the above applies. The clk
domain reloads the reset set after its walk, so the engine starts with all
rules zero and all regions disabled. The order in which the two resets are
released is free.

7.3 Minimum lengths
-------------------

The minimum reset lengths are given in the following table, with the items
that they must clear.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item to clear
     - ``rst_n`` (clk cycles)
     - ``ring_rst_n`` (ring_clk cycles)
   * - Assertion arriving just after an edge
     - 1
     - 1
   * - One edge with the synchronous reset low
     - 1
     - 1
   * - Reset register at the partition input
     - 1
     - none
   * - Synchronizers without reset flushed of levels from the other domain
     - 2
     - 2
   * - Handshake outputs seen low by the other domain (one ring_clk period)
     - 8
     - under 1
   * - Minimum length
     - **8**
     - **4**

The first four rows add up, and the handshake row stands alone. The longer
of the two sets the minimum. For ``rst_n`` the rows add up to 5 cycles, but
the clk side of each transfer must drive its handshake outputs low long
enough for a ring_clk edge to sample them. A pulse of 8 clk cycles lasts one
ring_clk period (10 ns), and the synchronizer release adds two more clk
edges, so that sample is certain. For ``ring_rst_n`` the rows add up to 4
ring_clk cycles (32 clk cycles), which is far longer than the clk side needs
to see the handshake outputs of the ring side low. The same lengths apply
when both resets are asserted together.

8. Clocks
=========

8.1 Clocks and modes
--------------------

The clocks and modes are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.25 ns
     - All of the engine except the ring node and the shadow set. It is the
       chip clock shared with the core and the L2, so misses need no
       crossing.
   * - ``ring_clk``
     - 10 ns
     - Ring node, shadow set and status snapshot, asynchronous to ``clk``

In the functional mode (``func``) ``scan_en`` and ``scan_mode`` are 0. In
the shift mode (``shift``) both clocks run at 10 ns with ``scan_en`` and
``scan_mode`` at 1. Setup is closed at SS, 0.63 V, 100 C with 5% OCV, and
hold at SS and FF. The clock uncertainty is 40 ps for setup and 10 ps for
hold.

The crossings between the clocks are listed in the following table. Each
request and acknowledge passes through ``mtu_sync``, and held data is captured
only when the synchronized request is seen.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Crossing
     - Direction
     - Scheme
   * - Shadow set to live set (apply, reload)
     - ring_clk to clk
     - Four-phase request and acknowledge, data held while the request is
       high
   * - Reload request
     - clk to ring_clk
     - Level through ``mtu_sync``
   * - Status snapshot
     - clk to ring_clk
     - Four-phase request and acknowledge, data held while the request is
       high
   * - ``rst_n``, ``ring_rst_n``
     - port to domain
     - ``mtu_reset_sync``

8.2 Clock tree
--------------

``clk`` enters at the middle of the south edge, runs up the middle channel to
the centre of the spine, and is distributed along the spine as a balanced
tree to the top logic and to the clock pin of each partition, at the middle
of its spine edge. The insertion delay from the ``clk`` pin to every
flip-flop and macro clock pin, partitions included, must be at most 595 ps at
every corner, and the skew at most 100 ps. The budget is divided as given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Segment
     - Budget
     - Route
   * - Top tree, ``clk`` pin to partition clock pins
     - 300 ps
     - about 384 um
   * - Partition tree, clock pin to its sinks
     - 250 ps
     - up to about 210 um
   * - Margin against the 595 ps limit
     - 45 ps
     -

The route to a partition pin runs 160 um from the south edge to the spine
centre and up to 224 um along the spine. The top's own flip-flops are
balanced against the partition sinks and not against the partition clock
pins, so that the skew limit holds across the hierarchy. The far corners of
the two columns lie about 640 um of route from the ``clk`` pin and are
reached within the same 550 ps. Each tree is built to half of the skew limit (50 ps).
Macro clock pins are timed with the typical-only model, so their insertion
figures are estimates.

``ring_clk`` drives only the ring logic at the south-west corner. Clock gates
are used only where a large register group has a clear enable.

9. Floorplan
============

9.1 Top level
-------------

The top outline is a 2:1 rectangle of 640 x 320 um. The partitions stand in
two rows of four, the south row (``u_bank0`` to ``u_bank3``) in R0 and the
north row (``u_bank4`` to ``u_bank7``) mirrored about the x axis, so that
each partition faces the spine with its pin edge. The outline follows from
the regions in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Region
     - Size (um)
     - Contents
   * - West column
     - 26 x 312
     - Intake, translation, bundle queue, policy and store queue, next to
       the trace and violation pins
   * - Partitions
     - 4 x 140 wide, 136 tall
     - Eight ``mtu_bank`` instances
   * - Channels between partitions
     - 3 x 10 wide
     - Plain channels, no logic
   * - East column
     - 24 x 312
     - AXI manager next to the AXI pins
   * - Spine
     - 560 x 40
     - E3 queues, response return, eviction OR bus, clock trunk
   * - South and north edge strips
     - 2 x 4 tall
     - Pin access

The width is 26 + 4 x 140 + 3 x 10 + 24 = 640 um and the height is
4 + 136 + 40 + 136 + 4 = 320 um. The plain channels stay below the 12 um
limit of the specification. The west-column units, 12,500 cells of the
estimate, fill between a fifth and a third of the column's 8,100 um² at the
cell mix of section 9.2 (estimate). That leaves room for the repeaters of the
trace and violation buses.

Top signals route on M2 to M7, and only M7 crosses the partitions. M8 and M9
carry power only. The pins are placed as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 44 16 24

   * - Edge
     - Ports
     - Pins
     - Spacing
   * - West
     - ``trace_*``, ``viol_*``
     - 452
     - about 0.7 um
   * - East
     - ``axi_*``
     - 406
     - about 0.8 um
   * - South
     - ``ring_*`` at the west end, ``clk`` at the middle, resets, ``scan_*``
     - 192
     - about 3 um

9.2 Partition
-------------

A partition is 140 x 136 um. All its signal pins are on the north edge. Each
way is one column of three macros stacked from the pin edge: ``u_tag_wN``,
``u_data_wN_hi`` and ``u_data_wN_lo``. The column is 126 um tall and flush
with the south edge. The fakeram pins lie on the left edge of the macro, so
the columns stand as two facing pairs, and the pin edge of each macro faces a
logic channel. The columns from west to east are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Column
     - Width (um)
     - Contents
   * - Way 0, mirrored (MY)
     - 16.72
     - Macros of way 0, pins facing east
   * - Channel A
     - 36
     - Compare and nibble select of ways 0 and 1, part of the write buffer
   * - Way 1 (R0)
     - 16.72
     - Macros of way 1, pins facing west
   * - Gap
     - 1.12
     - Spacing between the backs of ways 1 and 2
   * - Way 2, mirrored (MY)
     - 16.72
     - Macros of way 2, pins facing east
   * - Channel B
     - 36
     - Compare and nibble select of ways 2 and 3, part of the write buffer
   * - Way 3 (R0)
     - 16.72
     - Macros of way 3, pins facing west

The widths add up to 140 um. The strip of 10 um along the pin edge holds the
port registers, the miss handler, the pseudo-LRU state and the rest of the
write buffer. Partitions route on M1 to M6.

The partition size follows from the macro areas and the utilization target
of 53%, counted as cells, taps and macros over the core. The derivation is
given in the following table (estimate until the first synthesis).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Count
     - Area (um²)
   * - ``fakeram_256x64``, 16.72 x 42.0 um
     - 8
     - 5,618
   * - ``fakeram7_256x34``, 8.93 x 42.0 um
     - 4
     - 1,500
   * - Scan flip-flops (SDFHx1, 0.365 um²)
     - about 3,700
     - 1,350
   * - Other cells, 0.09 um² on average
     - about 17,300
     - 1,560
   * - Tap cells
     - about 2,000
     - 60
   * - Total
     -
     - 10,088
   * - Core at 53%
     -
     - 19,030

The average of 0.09 um² lies between a NAND2xp5 (0.058 um²) and an AO22x1
(0.131 um²). The width of 140 um is set by the four macro columns and the two
channels, so the height is 19,030 / 140 = 136 um. The channels and the strip
hold about 10,500 um², of which the cells use about 30%.

The partition has 466 signal pins on its 140 um north edge, about 0.3 um
apart, which on M5 (48 nm pitch) leaves six tracks for each pin.

9.3 Partition port budgets
--------------------------

Each partition input and output has a budget of 600 ps of the 1,250 ps
period outside the partition. All partition ports are registered inside, and
each top net to a partition starts or ends at a register in the spine or in
the east column. The longest of these nets runs from the AXI manager to the
far partition of a row, about 590 um along the spine and 10 um into the pin
edge. The budget is derived in the following table (estimate).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Delay
   * - Clock to output of the launching register at SS
     - 70 ps
   * - 600 um on M7 with repeaters, about 50 ps per 100 um at SS
     - 300 ps
   * - Skew between the top's register and the partition's register
     - 100 ps
   * - Margin
     - 130 ps
   * - Budget outside the partition
     - 600 ps

The repeated-wire figure follows from the kit's M7 values of 12.5 Ω/um and
0.15 fF/um. Inside the partition an input has 1,250 − 600 − 40 = 610 ps to
reach its register, and a route of up to 140 um across the partition with
setup needs about 150 ps. An output register and its route to the pin need
about 200 ps of the same 610 ps.

10. Power
=========

Each partition has M1 and M2 rails, M5 vertical and M6 horizontal straps over
the logic and the macros, and its M6 straps as supply pins (``VDD``,
``VSS``). The macro supply pins on M4 are reached from the M5 straps. The top
repeats the rails and straps over its logic, joins the partition supply
pins with M7 straps, and carries M8 and M9 meshes fed from a bump array on
M9.

The static drop may be at most 2.5% of the supply on each rail. The drops of
the two levels add, so the limit is divided as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level
     - Share
     - At 0.7 V
     - Path
   * - Partition
     - 0.7%
     - 4.9 mV
     - M6 pins to the cells
   * - Top
     - 1.8%
     - 12.6 mV
     - Bumps to the partition pins and the top cells

The drop is computed with 3.0 mW for each ``fakeram_256x64`` and 2.0 mW for
each ``fakeram7_256x34``. A partition therefore carries 32 mW of macro power
(46 mA at 0.7 V), and the top grid carries 256 mW (366 mA) for the macros of
all eight partitions, in addition to the logic power of the workload run. The
top receives the larger share because its current crosses the whole outline
from the bumps, while the current of a partition travels at most half a strap
pitch below its M6 pins.

11. Scan
========

Every flip-flop except those of the two reset synchronizers is a scan
flip-flop. Each chain holds one clock domain and at most 1,500 flip-flops. The
chains are stitched by placement after global placement, and no chain ends on
the first stage of a synchronizer. The chains are assigned as given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - Chains
     - Domain
     - Place
     - Flip-flops (estimate)
   * - 0 to 31
     - clk
     - Four in each partition
     - about 3,700 per partition
   * - 32 to 42
     - clk
     - Top
     - about 10,000
   * - 43
     - ring_clk
     - Top, ring logic
     - about 1,100 to 1,250

Four chains carry up to 6,000 flip-flops in a partition and eleven carry up
to 16,500 at the top. The ring domain holds the shadow set (864 bits when only
the defined rule bits are kept), the status snapshot and the frame register,
so it fits one chain. ``scan_mode`` bypasses the reset synchronizers, so the
resets are controlled from their ports during test. The kit's scan flip-flop
has only an inverted output, so data may be inverted along a chain.

12. Sizes and margins
=====================

The size estimates are 21,000 cells for each partition and 17,000 for the top
(the units of section 1.1 add up to 17,500), 185,000 in all. The first
synthesis replaces them, and the partition outline is then resized to hold
53%.

The write-buffer depth ``WB_DEPTH`` moves the partition size the most. It is
8, and any value from 4 to 12 is allowed. One line costs 194 flip-flops (128
data bits, a 32-bit nibble mask, a 33-bit line address and a valid bit) and
its compare and overlay logic, about 100 um² in all. The range from 4 to 12
therefore moves the partition by about ±400 um², or about 5 um of height at
53%, and the flip-flops from about 2,900 to 4,500, which the four chains still
hold. The throughput does not depend on the depth, because a drain that finds
the buffer full waits at the bank while other banks continue.

The main margins are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Margin
   * - Hit latency
     - 8 cycles against 9, spent only by a second issue cycle or a same-bank
       pair
   * - Bundle slots
     - 9 against 8 in use
   * - Store-queue entries
     - 16 against 14 at one store per bundle, none at two
   * - Bank credits
     - 6 against a loop of 5 to 6
   * - Insertion delay
     - 550 ps budgeted against 595 ps
   * - Partition ports
     - 130 ps outside, about 400 ps inside
   * - Static drop
     - 0.7% and 1.8%, together 2.5%

13. Verification
================

The self-checking testbench of ``mtu_top`` is written from this
specification and the Interface specification. Its reference model covers
register tags, memory nibble tags, rules, regions and the record formats, and
it compares each record in order. The L2 model varies latency, ready and
error responses and resets its port with ``rst_n``. The partition is tested
in place by the top testbench. The runs are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - Hits spread across banks at two lookups per cycle, then a copy loop of
       one load and one store per bundle, both figures printed
   * - ``misses``
     - Set conflicts, dirty victims, varied L2 latency
   * - ``forwarding``
     - Load in the next bundle, in the same bundle and behind a miss
   * - ``same_line``
     - Four loads on one line, back-to-back four-operation bundles, same-bank
       pairs, a 1 KiB stride
   * - ``backpressure``
     - Back-pressure on all ports
   * - ``axi_errors``
     - Fill and eviction errors, a failed fill with a buffered victim, a store
       to a line whose fill always fails
   * - ``ring``
     - Back-to-back frames, a region change during traffic, frames during a
       clk reset, a half-written shadow set followed by ``rst_n`` alone
   * - ``reset_clk``
     - ``rst_n`` alone at its minimum length in mid-traffic, with a W beat
       owed and a fill outstanding, then an access in the first ready cycle
   * - ``reset_ring``
     - ``ring_rst_n`` alone at its minimum length in each cycle of an apply
   * - ``reset_both``
     - Both resets together from a random state
   * - ``two_stores``
     - Two stores per bundle at two lookups per cycle, continuous hits after
       a miss
   * - ``random``
     - A random mix with a seed

All runs check the 9-cycle bound on each qualifying bundle (section 3.2).
