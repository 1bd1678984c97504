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

The units of the top level are listed in the following table. Their cell
counts are given in section 12.

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 48

   * - Unit
     - Module
     - Place
     - Function
   * - Intake
     - ``mtu_intake``
     - west column
     - Trace register with a one-bundle skid, split into memory operations,
       same-line merge, bundle slot allocation, store-queue reservation
   * - Translation
     - ``mtu_translate``
     - west column
     - Two lanes of region match, shift and offset, bank select
   * - Crossbar
     - ``mtu_xbar``
     - spine
     - Bank credits, issue check, per-bank request queues (E3) shared by
       lookups and drains
   * - Bundle queue
     - ``mtu_bundle_queue``
     - west column
     - Nine slots of bundle context and returned tags, head register
   * - Policy
     - ``mtu_policy``
     - west column
     - 64 register tags, rule table read, four chained rule evaluations,
       commit, bus-record insertion, violation queue
   * - Store queue
     - ``mtu_store_queue``
     - west column
     - 16 entries reserved in program order, forwarding select, drains,
       release
   * - AXI manager
     - ``mtu_axi_manager``
     - east column
     - Fill and eviction arbitration over the eight banks, AXI4 channels
   * - Register ring
     - ``mtu_ring``
     - south-west corner
     - Ring node, shadow set, live set, event counters and status snapshot
   * - Cache bank
     - ``mtu_bank``
     - partition
     - One of eight banks, see below

A partition contains an input register and a request FIFO with the credit
logic, the array port scheduler with the tag initialization walker, the lookup
pipeline with tag compare, way select and write-buffer overlay, the write
buffer, the miss handler with one miss status register and one victim buffer,
tree pseudo-LRU state in flip-flops (256 sets of 3 bits) and twelve SRAM
wrappers. The write buffer holds ``WB_DEPTH`` lines. Each line keeps its line
address, its way and the full 128-bit line, which is captured from the array
when the line is allocated, so no nibble mask is kept and the overlay replaces
the whole line read from the array.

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
     - ``ICGx1_ASAP7_75t_R`` with a test enable input

Two clock gates are used, both in the clk domain of the ring unit. One clocks
the live rule and region set, which changes only on a copy, and the other the
status snapshot. Their test enable is driven by ``scan_mode``, because the
ring unit has no ``scan_en`` input, so both gates are open throughout test.

2. Function
===========

2.1 Bundles and kinds
---------------------

A bundle is one transfer on the trace port. It holds four 96-bit slots, slot 0
being the oldest. A slot with its valid bit clear is ignored and gives no
record. A bundle without any valid slot is accepted, takes a bundle slot and
commits like any other, but produces nothing.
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

The old tag of a store is found in the same way as the tag of a load. A store
with result operation 0, or a store that matches no region, writes no nibble.
Its store-queue entry is not matched by later accesses and is not drained.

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
four nibble positions. The merge is decided from the data addresses at the
trace port, before translation, and registered at E0 with the bundle.
Position *p* of a request always carries the access of slot *p*, so a request
uses the positions of the slots it serves. Accesses in different blocks travel
as separate requests even when a shift above 2 puts them in one line. Requests
are numbered in the order of their lowest slot. A bundle whose memory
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
* The kind field carries the slot's kind code, 5 to 7 included, and the
  data address field carries bits 14:2 of the slot's data address, for
  every kind.

A bus record is written for each failed eviction and each failed drain. The
records of one bundle appear in slot order and bundles in program order. Bus
records are inserted between bundles. A pending bus record is written before
the head bundle commits, and a failed eviction goes before a failed drain.
Failed evictions wait in a queue of four lines in the order their responses
arrive (the AXI manager grants no eviction while the evictions granted and
not yet answered and the lines waiting reach four, so none is lost), and failed drains are reported from the head of the store queue, in
program order.

2.6 Configuration
-----------------

The pipeline uses the live set of rules and regions in the clk domain. The
ring writes a shadow set in the ring_clk domain. A write to the apply register
copies the whole shadow set into the live set. The copy is made only when the
engine is idle, which means that the trace port is closed, no bundle is
between E0 and E8, the spine queues are empty and the store queue is empty,
so no lookup or drain is outstanding at a bank. The whole set is then copied
in one clk cycle. Each bundle therefore uses one complete set, and a bundle
accepted before the copy uses the old one.

An apply runs through the steps in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Step
     - Domain
     - Event
   * - 1
     - ring_clk
     - The node takes the apply frame, clears ``shadow_dirty`` and raises
       the transfer request. Flag bit 0 is set from this edge.
   * - 2
     - clk
     - The request arrives through ``mtu_sync``. The clk side enters its
       wait state and raises ``cfg_hold`` at the same edge, so
       ``trace_ready`` falls at the next edge.
   * - 3
     - clk
     - Once the engine is idle, the live set is loaded in one cycle and the
       acknowledge is raised. ``cfg_hold`` falls at the same edge.
   * - 4
     - both
     - The ring side sees the acknowledge and drops its request, and the clk
       side then drops the acknowledge. Flag bit 0 clears when the ring side
       sees the acknowledge low.

A simulation of the ring unit with its idle input held high showed the copy
about 4 ns after the ring_clk edge that took the apply frame, which is two
clk edges of synchronizer, one for the wait state and one for the copy. In
the engine the trace port must close first and the idle state is registered,
which adds two clk cycles, so an idle engine copies about 6.5 ns after that
edge (estimate). The live set has no reset.
``cfg_hold`` is set by ``rst_n`` and stays high until a copy has replaced every
field of the live set, so the live set is not used before it is defined.

A ring-domain flag ``shadow_dirty`` is set by any shadow write and cleared
when an apply command is taken. After ``rst_n`` alone the clk domain has no
live set, and the flag that reports a loaded live set is low. The ring side
sees that flag through ``mtu_sync`` and starts a reload, which copies the
shadow set in steps 2 to 4, at once when ``shadow_dirty`` is clear and no
shadow write is taken in the same cycle. Otherwise the next apply serves as
the reload. ``trace_ready`` stays low until the set has arrived, so a
half-written shadow set does not become live.

Frames that address the shadow set or the apply register while a transfer is
in flight are passed on with their not-taken flag set and their data
unchanged. Status reads are always served.

3. Pipeline
===========

3.1 Stages
----------

A bundle accepted at edge E0 writes its records into the violation queue at
edge E8 when all its requests that look up a bank hit, and earlier when it
has none (section 3.2). The stages are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Stage
     - Place
   * - E0
     - Trace register with a one-bundle skid. The request plan (memory
       operations, same-block merge, request index of each slot, leading
       slot of each lane) is formed from the port and registered with the
       bundle.
     - west column
   * - E1
     - Issue register with the lanes of this issue cycle, bundle slot
       allocation with the result flag of each slot's rule, store-queue
       reservation, region compare and base subtraction for both lanes
     - west column
   * - E2
     - Shift and offset, line address and bank, store-queue line and nibbles
       written
     - west column
   * - E3
     - Per-bank request queue of two entries, written after the issue check
       on the E2 register (bank credit and queue room)
     - spine, next to its partition
   * - E4
     - Partition input register, youngest-older store choice written into
       the bundle slot
     - partition, west column
   * - E5
     - SRAM access
     - partition
   * - E6
     - Tag compare, way and nibble select, write-buffer overlay, response
       register
     - partition
   * - E7
     - Response into the bundle slot and the head register, rule words,
       register tags and chosen store-queue tags read
     - spine, west column
   * - E8
     - Bank tags from the head register and late tags per nibble, four
       chained rule evaluations, commit, violation queue write
     - west column

No stage from E3 to E7 stalls. Flow control uses registered credits for the
bank queues and registered counts for the bundle slots and the store-queue
entries (section 6). Each lane writes the E3 queue of its bank directly, so
two requests to one bank are both taken at one edge and the second is served
a cycle later. Lookups take their credits first and enter the queue ahead of
a drain of the same cycle, so a drain does not delay a lookup. A bundle that
needs a second issue cycle sends its third and fourth requests one cycle
after the first two. ``trace_ready`` is then held low for one cycle, decided
from the E0 register, so that no accepted bundle waits for issue.

Decisions that several units act on are registered, because those units
stand apart on the floor. Each is worked out in the cycle before from the
state after the coming edge. The issue check for E2 uses the lanes that
enter E2 and the bank credits and queue counts after the edge, and the
commit uses the head bundle's responses, the room in the violation queue and
the pending bus records. The intake, translation, crossbar and store queue
each keep their own copy of the stall, and the intake, bundle queue, store
queue and policy their own copy of the commit. The bus-record decision, the
free-slot and free-entry checks of the allocation and the state of the
store-queue entry at the drain pointer are registered in the same way. Each
register holds the value that the decision would have on the state of its
own cycle, so no stage moves and the latency and rate are unchanged.

The youngest older store of each operation and nibble is chosen in the cycle
from E3 to E4 and kept in the bundle slot. The choice is made this late so
that a load in the first issue cycle also sees a lower-slot store of the same
bundle that issues in the second cycle, whose line is written one edge later.
This case arises when a shift above 2 puts two data blocks into one nibble.
At E7 the chosen entry's tag is read. When the entry belongs to a lower slot
of the same bundle, or to the bundle that commits at that edge, E8 takes the
result of that slot instead (rule 6).

The E8 cone is the critical path of the top and must close in LVT. It holds
only the bank tags of the head register, the late tags from the bundle
committed at the previous edge and from lower slots, the four chained rule
steps and the queue write. All compares against the store queue and the
register file reads are complete before E8. The bank tags are masked to the
nibbles that no older store supplies and registered with the head bundle at
E7 rather than with the other operands, because a response from a partition
at the far end of the spine reaches the west column late in that cycle.

3.2 Hit latency
---------------

The hit latency of a bundle is the number of clk edges from the edge that
accepts it (E0) to the edge that writes its first record into the violation
queue (E8). It is 8, or 9 for a bundle that needs a second issue cycle or
sends two requests to one bank in one cycle. The requirement is at most 9, so
no stage can be added. Only requests that look up a bank count. A slot
without a load or store is done when its bundle slot is allocated, and an
access outside every region is done at E3. A bundle without such a request
writes its records at E3 (E6 when it has loads or stores, E7 with a second
issue cycle) if it is the head bundle then, and a second issue cycle that
carries only accesses outside every region adds no cycle.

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
(section 6.1). These bundles qualify. A hit bundle accepted before the
missing bundle has committed is in flight behind it and waits for it at E8.
It does not qualify, because the bound would otherwise fail by design, with a
latency of 10 behind a miss in another bank (section 13.2).

3.3 Trace ready
---------------

``trace_ready`` is a registered readiness, cleared for one cycle after a
bundle that needs a second issue cycle has entered E0. The registered part is
high only when all of the following hold for the state after the coming edge:

* every bank has returned a credit since ``rst_n``, so the walk and the reset
  of the top are over,
* ``cfg_hold`` is low, so the live set is loaded and no transfer is waiting,
* the skid register is empty,
* more bundle slots are free than bundles wait in E0 and in the skid,
* more store-queue entries are free than the stores of the bundles in E0 and
  in the skid.

The counts include the slots and entries freed at that edge, and the check
keeps one slot and one entry in hand for a bundle accepted at the following
edge. When a request in E2 lacks its bank credit or room in its E3 queue, E0
to E2 hold, the skid takes the bundle accepted in that cycle, and
``trace_ready`` then falls. A bundle with more stores than free entries waits
in E0.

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

5.1 Partition operation
-----------------------

A request enters the partition input register at E4 and is held in a FIFO
until it completes. The input register and the FIFO together hold at most six
requests, which the credits of section 6.3 enforce. When the FIFO is empty,
the request in the input register issues directly. The bank serves its
requests in arrival order, one array access per cycle. The single array port
is shared in the order of priority given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Priority
     - User
     - Condition
   * - 1
     - Tag walk
     - After ``rst_n``, one set per cycle for 256 cycles
   * - 2
     - Fill write
     - In the cycle after the fill data has been registered
   * - 3
     - Forced write-back
     - The write buffer is full and a line is waiting to be written
   * - 4
     - Next request
     - No miss is being handled
   * - 5
     - Write-back
     - Any cycle that no request uses

A lookup that hits is answered at E6 with the nibbles of its positions, taken
from the write-buffer line of the same address when there is one, and
otherwise from the hitting way. A drain that hits merges its nibbles into the
write-buffer line of its address. When there is none, it takes a free line,
which receives the full line read from the array with the new nibbles. When
the buffer is full and holds no line of its address, the drain runs again
from the head of the FIFO. A write-back writes the whole line and a valid,
dirty tag word into the way it came from, and frees the buffer line.

A lookup or drain that misses blocks its bank. Requests issued behind it are
dropped and issued again from the head. The victim is the first invalid way
of the set, or the pseudo-LRU way when all four are valid. The pseudo-LRU
state is a three-bit tree per set, cleared by the walk and updated by every
hit and every fill. Bit 0 selects the pair of ways that holds the victim (0
for ways 0 and 1, 1 for ways 2 and 3), bit 1 the way within ways 0 and 1, and
bit 2 the way within ways 2 and 3. An access to way w sets bit 0 to the
inverse of w[1] and the bit of its own pair to the inverse of w[0]. The way of
the most recent access to a set is therefore never the victim, provided that
access completed at least four cycles before the missing request reached the
array. A dirty victim is
sent for write-back first, and the fill is requested only after
``evict_done``. A clean victim is replaced at once. The AXI manager
registers each read beat, and a register in the spine beside each column of
two partitions passes it to the bank one edge later, together with the
bank's ``fill_valid`` and ``fill_error``. The bank registers the fill data on
arrival and writes it into the victim way in one cycle. A lookup then runs
again and hits. A drain that missed has its nibbles merged into the
fill data, the line is written dirty, and the drain is answered at the fill
write without running again.

Each request is counted once, either as a hit when it completes or as a miss
when its first array read misses. The run after a fill is not counted, so
hits and misses add up to the requests served.

5.2 Ordering rules
------------------

A store, like a load, performs a lookup for its old tag. Its new tag is
written into its store-queue entry at commit, and the entry drains to its
bank after commit, in program order, one entry per cycle. Other banks
continue while one bank waits on a miss, and their responses wait in the
bundle queue until the head bundle commits. The following rules keep each
load equal to the youngest older store of each of its nibbles.

1. A store-queue entry is released once its bank has reported the merge and
   the youngest bundle that sent a lookup to the same bank before the drain,
   or at the same edge, has committed. Only such a lookup can have chosen the
   entry and read the bank without the merge. Lookups issued later reach the
   bank behind the drain and see the merge.
2. A write-buffer line is released only after its array write and after all
   lookups that read the array before that write have passed E6. The rule
   counts lookups only, so a drain waiting at E6 for a free line cannot hold
   back the release it waits for.
3. A victim held in the write buffer takes that line's nibbles, is written
   back dirty, and releases the write-buffer line when it is chosen, before
   the fill writes the way.
4. A drain takes a write-buffer line only after it hits. A drain that misses
   allocates the line through the miss handler and merges its nibbles into
   the filled data, so a failed fill leaves it nothing to give back.
5. A bank requests no fill while one of its evictions is unacknowledged,
   because AXI does not order a read after a write. The rule holds from the
   moment the victim is chosen.
6. Within a bundle, an access takes the tag of an older store in a lower slot
   before the store queue and the bank.
7. A drain or fill writes the two data macros and the tag macro of the way in
   one cycle.

The tag of a store-queue entry is written only at commit and is kept after the
entry is released. A load whose request reached the bank after the drain can
have chosen an entry that is released at the edge of its E7 read, and that
read is correct only because the tag is still there.

5.3 Bus errors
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
     - The bank writes the victim way invalid (tag word and data 0) in all
       three macros of the way, then answers the lookup with ``rsp_error``
       and all tags 0. A dirty victim has already been written back, so no
       data is lost.
     - Instruction record with bit 30 set for each access of the request
   * - Fill for a drain
     - The victim way is written invalid in the same way. The bank discards
       the drain's nibbles and answers with ``rsp_store_done`` and
       ``rsp_error``. No write-buffer line was taken (rule 4). The top frees
       the store-queue entry when the bus record is written.
     - Bus record, source drain, with the store's instruction identifier
   * - Eviction
     - The line is already replaced in the bank. The AXI manager reports the
       line.
     - Bus record, source eviction

A line that always fails therefore cannot hang a bank, and the store whose
drain failed is lost and reported.

6. Credit loops
===============

The credit pools and their loops are summarized in the following table. A
loop is counted in clk cycles from the edge that takes a credit to the first
edge at which the same credit can be taken again.

.. list-table::
   :header-rows: 1
   :widths: 20 12 28 12 28

   * - Pool
     - Size
     - Held from, to
     - Loop
     - Needed at full rate
   * - Bundle slots
     - 9
     - E1, commit at E8
     - 9
     - 9 at one bundle per cycle
   * - Store-queue entries
     - 16
     - E1, release by rule 1
     - 15
     - 15 at one store per bundle, about 30 at two
   * - Bank credits
     - 6 per bank
     - E3 write, credit counted again
     - 6
     - 6 at one request per cycle to one bank
   * - Violation queue
     - 8 records
     - E8 write, port handshake
     - not a credit
     - 1 record per bundle

6.1 Bundle slots
----------------

A slot is taken at E1 and freed when its bundle commits at E8, seven edges
later. Because ``trace_ready`` is registered (section 3.3), the slot freed at
an edge is counted for a bundle accepted at the next edge, which takes it at
its own E1. The loop is therefore 9 cycles. At one bundle per cycle seven
slots hold bundles between E1 and E8, one is kept for the bundle in E0 and one
for the bundle accepted at the next edge, so nine slots sustain one bundle
per cycle. That keeps two lookups per cycle when each bundle carries
two memory operations. A commit that is one cycle late costs one cycle at the
trace port.

When the head bundle waits on a miss and the trace continues, the queue fills.
Once the missing bundle commits, each new bundle enters behind eight waiting
bundles that commit one per cycle, so its latency equals the number of slots.
Nine slots keep this latency at the bound of 9, whereas ten slots would give
10 for as long as the trace stays continuous. The request identifier carries
the slot number in 4 bits.

6.2 Store-queue entries
-----------------------

The life of an entry of a store in a bundle accepted at edge T is given in the
following table, for a drain that finds its bank free.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - T+1
     - Entry reserved (E1)
   * - T+2
     - Line, nibbles and write flag stored (E2)
   * - T+8
     - New tag written at commit, entry ready to drain
   * - T+9
     - Drain written into the E3 queue of its bank
   * - T+12
     - Bank reports the merge (E6 of the drain)
   * - T+13
     - Report registered in the store queue
   * - T+14
     - Entry released. The youngest bundle that can have sent a lookup to
       the same bank at the drain's edge was accepted at T+6 and commits at
       this edge.
   * - T+16
     - Entry reserved again by a bundle accepted at T+15

The loop is 15 cycles. At one store per bundle and one bundle per cycle 13
entries are reserved, and the readiness check keeps one for the bundle in E0
and one in hand, so 16 entries leave one entry for a drain that waits on a
busy bank.

Two stores in each bundle at two lookups per cycle would need about 30
entries at this loop. The store queue also drains only one entry per cycle,
so such a stream is limited to one store per cycle, that is one bundle every
two cycles and one lookup per cycle, whatever the number of entries. The
``two_stores`` run of the testbench measured 1.000 lookups per cycle, so
second-review case 3 is open. No release rule can shorten the loop below
ten cycles, because the new tag exists only at commit (E8) and a released
entry is reserved again two edges later, so 16 entries at two stores per
cycle fall short of the 20 that even that loop needs. A variant with 32
entries and two drains per cycle reached 2.000 in the ``two_stores`` run at
about 16,300 more cells (run 201) and was not adopted. Allocation at commit,
with forwarding from the stores still in the bundle slots, is the remaining
candidate and changes the architecture.

6.3 Bank credits
----------------

Each bank holds six request entries (its input register and FIFO). After
``rst_n`` the top holds no credit for a bank. When the walk ends, the bank
pulses ``req_credit`` six times, one per cycle, the first about 258 cycles
after the release of the reset. Afterwards it pulses once for each request
that completes, at the E6 edge of a hit, or at the fill write when the miss
handler answers the request. A credit taken at the E3 write (edge a) returns
as follows: the request enters the bank input register at a+1, accesses the
array at a+2, completes and launches ``req_credit`` at a+3, the spine
registers the pulse at a+4 and adds it to the count at a+5, and the credit is
taken again at a+6. A bank serves at most one request per cycle, so six
credits carry one request per cycle into one bank. At two lookups per cycle
spread over eight banks each bank sees 0.25 requests per cycle, and the
credits limit only bursts into one bank and banks that wait on a miss.

The E3 queue holds two entries and passes one request per cycle to its bank.
The issue check also counts the room in the E3 queue, because the credits do
not bound that queue, so it cannot overflow when both lanes and a drain
address one bank.

6.4 Violation queue
-------------------

The violation queue holds eight records, takes up to four per cycle at E8 and
gives one per cycle to the port. It is a circular queue: a record stays in
its entry until it leaves, the port reads the entry at the head pointer, and
``viol_ready`` moves only the head pointer and the count. The port therefore sustains one record per
bundle at one bundle per cycle. The queue is not an intake credit, since
covering four records for each of nine bundles in flight would take 36
entries. Instead, the head bundle commits only when the queue holds at most
four records before the edge, whatever the number of records the bundle
writes, so ``viol_ready`` and the record-valid bits stay out of the E8 commit
decision. A pending bus record is written first, when the queue holds at most
seven records, and the commit waits for it. The bundle queue absorbs a stall,
and the intake stops once no slot is free.

7. Resets
=========

7.1 Scheme
----------

``rst_n`` resets the clk domain and ``ring_rst_n`` the ring_clk domain. Both
are active low. Each is asserted asynchronously at its ``mtu_reset_sync`` and
released after two edges of its clock. All other flip-flops use synchronous
reset or none, because the scan flip-flops of the kit have no asynchronous
reset. The partitions receive the synchronized ``rst_n`` from the top. A
second synchronizer of ``rst_n`` (``u_axi/u_reset_sync``) inside the AXI
manager gates the AXI valid and ready outputs combinationally, and a third
(``u_intake/u_port_reset_sync``) gates ``trace_ready``, so these drop as
soon as ``rst_n`` falls. Each has its own short net, because the main
synchronized reset drives every register of the clk domain through a large
buffer tree that would otherwise lie on the output paths. ``scan_mode``
bypasses every reset synchronizer. The live set and the status snapshot register
have no reset. The live set is not used before a copy has replaced it
(section 2.6), and the snapshot register must hold still while the ring side
may read it.

No port accepts a transfer while the logic behind it is in reset.
``trace_ready`` and all AXI valids and readies are low from the moment
``rst_n`` falls, ``viol_valid`` is low from the first clk edge after it falls
(a record taken at that edge is complete), and ``ring_in_valid`` is ignored
while the synchronized ring reset is low.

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
     - Not reset, unused until the reload has replaced it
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
     - Abandoned. The clk side keeps the live set that it holds: the old
       set, or the applied one when the copy was already made. The ring side
       cannot tell which.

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
domain reloads the reset set once the ring domain has left reset, so the
engine starts with all rules zero and all regions disabled. The order in
which the two resets are released is free.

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
   * - Synchronizers without reset flushed of levels from the other domain
     - 2
     - 2
   * - Handshake outputs seen low by the other domain (one ring_clk period)
     - 8
     - under 1
   * - Minimum length
     - **8**
     - **4**

The first three rows add up, and the handshake row stands alone. The longer
of the two sets the minimum. The partitions take the synchronized reset
directly, so they add no row. For ``rst_n`` the rows add up to 4 cycles, but
the clk side of each transfer must drive its handshake outputs low long
enough for a ring_clk edge to sample them. A pulse of 8 clk cycles lasts one
ring_clk period (10 ns), and the synchronizer release adds two more clk
edges, so that sample is certain. For ``ring_rst_n`` the rows add up to 4
ring_clk cycles (32 clk cycles), which is far longer than the clk side needs
to see the handshake outputs of the ring side low. The same lengths apply
when both resets are asserted together.

The units need less. Simulations of the units passed with ``rst_n`` low for 2
clk cycles and ``ring_rst_n`` low for 1 ring_clk cycle, so the
specification's figures keep a margin.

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
     - Ring node, shadow set and the ring-side copy of the status snapshot,
       asynchronous to ``clk``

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
   * - Live set loaded
     - clk to ring_clk
     - Level through ``mtu_sync``. The ring side starts a reload while it
       is low.
   * - Status snapshot
     - clk to ring_clk
     - Four-phase request and acknowledge, data held while the request is
       high. A new snapshot starts when the previous handshake has ended,
       about every 6 ring_clk cycles in simulation.
   * - ``rst_n``, ``ring_rst_n``
     - port to domain
     - ``mtu_reset_sync``

8.2 Clock tree
--------------

``clk`` enters at the south edge under the middle channel, runs up the
channel to the centre of the spine, and is distributed along the spine as a
balanced tree to the top logic and to the clock pin of each partition, at the
middle of its spine edge. The insertion delay from the ``clk`` pin to every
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
     - about 430 um
   * - Partition tree, clock pin to its sinks
     - 250 ps
     - up to about 210 um
   * - Margin against the 595 ps limit
     - 45 ps
     -

The partition tree is built by hand: a root buffer at the centre of the
spine, a buffer halfway to each of two branch buffers, a column buffer on
the spine's centre line for each pair of facing partitions, and a leaf
buffer at each partition clock pin. The top's own registers are clocked by
three trees, one for each of the west column, the spine and the east
column, each from a root at the centroid of its registers and fed straight
from the trunk. The ring registers at the south-west corner have a branch
of their own along the south edge. Delay stages above the roots that arrive
early match every group to the latest one, except the registers behind the
ring's clock gates, whose gate delay cannot be removed. The groups are
matched once on the tree step's estimate and again on the global routes,
since the routes' layers move them apart by up to 130 ps (runs 034 and
035). On the routed database, the clock buffers that drive only registers
arriving more than 90 ps before the latest sink are moved to slower
threshold flavours, which keeps every route. In run 037 this moved the
root buffer of the status snapshot registers from SLVT to RVT, and the
skew across the hierarchy came to 76.9 ps at SS.

The route to a partition pin runs 204 um from the south edge to the spine
centre and up to 226 um along the spine. The top's own flip-flops are balanced
against the partition sinks and not against the partition clock pins, so that
the skew limit holds across the hierarchy. The far corners of the west column
lie about 900 um of route from the ``clk`` pin and are reached within the same
550 ps. Each tree is built to half of the skew limit (50 ps). Macro clock pins
are timed with the typical-only model, so their insertion figures are
estimates.

``ring_clk`` drives only the ring logic at the south-west corner. The only
clock gates are the two of the ring unit (section 1.1), in the clk domain at
the same corner.

9. Floorplan
============

9.1 Top level
-------------

The top outline is a 2:1 rectangle of 815.40 x 407.70 um. The partitions
stand in two rows of four, the south row (``u_bank0`` to ``u_bank3``) in R0
and the north row (``u_bank4`` to ``u_bank7``) mirrored about the x axis, so
that each partition faces the spine with its pin edge. The outline follows
from the regions in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Region
     - Size (um)
     - Contents
   * - West column
     - 200.02 wide
     - Intake, translation, bundle queue, policy and store queue, next to
       the trace and violation pins
   * - Partitions
     - 4 x 140.02 wide, 139.59 tall
     - Eight ``mtu_bank`` instances
   * - Channels between partitions
     - 3 x 10.31 wide
     - Plain channels, no logic
   * - East column
     - 24.35 wide
     - AXI manager next to the AXI pins
   * - Spine
     - 591.03 x 119.88
     - E3 queues, response return, eviction OR bus, clock tree
   * - South and north edge strips
     - 2 x 4.32 tall
     - Pin access

The height is 4.32 + 139.59 + 119.88 + 139.59 + 4.32 = 407.70 um, and the
width is twice the height. The plain channels stay below the 12 um limit of
the specification.

The spine height is set by the nets that run along it. The partitions block
M2 to M6, so every top net between the west column, the spine registers and
the partitions crosses the partition columns inside the spine or an edge
strip. In the placed top, up to 3,425 nets cross a vertical line in the
middle channel (run 026). The spine offers about 40 horizontal tracks per
micron on M2, M4 and M6 after the global router's layer adjustments and the
M6 straps, so these crossings alone need about 86 um, and the spine's own
cells add their local wiring. The planned spine of 40 um routed with an
overflow of 794,434, and the same netlist in a spine of 119.88 um (444 rows)
with 1,443 (runs 026 and 027). The 2:1 ratio then sets the width, and the
columns take what the partitions and channels leave, most of it on the west
side, where the first synthesis puts 60,485 of the top's cells (section 12).
At 53% those units would need a column of about 46 um, so the west column
is set by the outline and not by its cells. The top's own cells fill about
10% of the area outside the partitions. The global placer still packs each
unit around its own nets, so it aims at a density of 0.45 and every
legalization keeps a free site beside each cell. The densest 25 um square
of the west column then holds 37.5% cells, against 49.2% at a target of
0.60, and the router's first pass leaves 13.5% fewer markers (runs 035
and 036).

The columns are unequal, so the middle channel does not lie under the middle
of the south edge. ``clk`` enters the south edge under the middle channel,
at about x = 495.5 um, which keeps the trunk straight.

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
     - about 0.6 um (trace), 1.3 um (violation)
   * - East
     - ``axi_*``
     - 406
     - about 1.0 um
   * - South
     - ``ring_*`` at the west end, ``clk`` under the middle channel, resets,
       ``scan_*``
     - 192
     - about 2.5 um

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
of 53%, counted as cells, taps and macros over the core. The planning
derivation is given in the following table (estimate).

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
hold about 10,500 um², of which the cells use about 30%. The flow sizes the
core height from the synthesized cell area at each run, at the same target,
so the outline follows the size of section 12.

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

The bumps are 16 x 16 um and centred on the M9 straps. Their landing
pads are left to the chip level, because a 16 um pad on M9 breaks the
layer's 2 um width limit (run 038). The straps are 2 um wide, the widest
that the layer allows, and alternate between ``VDD``
and ``VSS`` every 25 um, the first ``VDD`` strap at x = 20.84 um and the
first ``VSS`` strap at x = 45.84 um. Each net therefore has a bump column
every 50 um. Along a strap the bumps stand 25 um apart from y = 35 um, which
gives 16 columns of 14 bumps for each net and 448 bumps in all. The M8
straps below are 2 um wide, with a strap of each net every 10 um. With
1.6 um straps on both layers and bumps 50 um apart along the straps, the
drop of run 032 was 2.74% on ``VDD`` and 3.29% on ``VSS``. On the present
grid the drop of run 035 is 1.36% on ``VDD`` and 1.67% on ``VSS``, with 549 mW
in all. The feed points are listed in the top's
sign-off configuration, written by scripts/power_sources.py from the bumps
that the grid stage draws. The drop analysis feeds each bump at three
points on its strap, at its centre and 6 um above and below it.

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

Every flip-flop except those of the three reset synchronizers is a scan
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
     - Flip-flops
   * - 0 to 31
     - clk
     - Four in each partition
     - about 3,700 per partition (plan)
   * - 32 to 42
     - clk
     - Top
     - about 10,800 (unit synthesis)
   * - 43
     - ring_clk
     - Top, ring logic
     - about 1,090 (from the RTL)

Four chains carry up to 6,000 flip-flops in a partition and eleven carry up to
16,500 at the top. The top units have 11,875 flip-flops in their synthesis
(section 12). About 1,090 of them are in the ring_clk domain: the shadow set
(864 bits, only the defined rule bits are kept), the ring-side copy of the
status snapshot (161 bits), the frame register (49 bits) and the handshake
flip-flops. The rest, about 10,800, fill the eleven clk chains to about 980
each, and the ring domain fits one chain. ``scan_mode`` bypasses the reset
synchronizers, so the resets are controlled from their ports during test. The
kit's scan flip-flop has only an inverted output, so data may be inverted
along a chain.

12. Sizes and margins
=====================

12.1 Cell counts
----------------

The plan estimated 21,000 cells for each partition and 17,000 for the top's
own logic, 185,000 in all. The first synthesis corrects these figures. The
counts of the top units are given in the following table, from a flat Yosys
synthesis of each unit with ABC.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Unit
     - Planned cells
     - Cells
     - Flip-flops
   * - Bundle queue
     - 4,000
     - 21,093
     - 3,663
   * - Policy
     - 2,500
     - 15,620
     - 1,249
   * - Store queue
     - 2,500
     - 13,744
     - 1,479
   * - Crossbar
     - 2,000
     - 8,069
     - 1,224
   * - Translation
     - 1,500
     - 5,192
     - 235
   * - Intake
     - 2,000
     - 4,836
     - 923
   * - AXI manager
     - 1,500
     - 2,964
     - 772
   * - Register ring
     - 1,500
     - 5,344
     - 2,330

The units were synthesized one at a time, so their sum differs from the count
of the whole top. The top's own logic comes to 73,034 cells in a flat Yosys
synthesis with ABC and to 107,151 cells in the flow's synthesis, which is
hierarchical, keeps the partitions as black boxes and runs without ABC
(``SYNTH_ARGS`` = ``-noabc``). The partition comes to 21,464 cells at
``WB_DEPTH`` 6 in the flow's synthesis (section 12.2).

The top is over its planned size by a factor of four in the flat synthesis,
against a locked limit of 34,000 cells of which the size check allows 1.5
times (51,000). The size check therefore stays open. The main contributors
are the following:

* the nine bundle slots of 365 bits each, with the head register,
* the 16 store-queue entries with their forwarding comparators for four
  operations and two nibbles each,
* the eight 4-bit read ports of the register tags (``rs1`` and ``rs2`` of four
  slots),
* the violation queue with four write ports,
* the shadow and live configuration of 864 bits each,
* the lack of an enable flip-flop in the library, so that every held bit
  costs a multiplexer in front of its flip-flop.

The size can be reduced by clock gates for each bundle slot, which replace
the hold multiplexers of the slot's 365 flip-flops, and by narrower slot
fields. The west column of section 9.1 is sized for the planned figures and
follows whichever reduction is made.

12.2 Write-buffer depth
-----------------------

The write-buffer depth ``WB_DEPTH`` moves the partition size the most. Any
value from 4 to 12 is allowed, and the RTL sets 6, which the top uses without
an override. One line holds 164 flip-flops (128 data bits, a 33-bit line
address, a 2-bit way and a valid bit) with its compare and overlay logic. The
depth was chosen as the one whose synthesized partition lies nearest the
planned 21,000 cells, from the counts in the following table (flow
synthesis, ``-noabc``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``WB_DEPTH``
     - Cells
     - Against 21,000
   * - 4
     - 19,742
     - -1,258
   * - 5
     - 20,262
     - -738
   * - 6
     - 21,464
     - +464
   * - 8
     - 24,090
     - +3,090

The throughput does not depend on the depth, because a drain that finds the
buffer full runs again at its own bank while a write-back frees a line and
other banks continue.

12.3 Margins
------------

The main margins are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Margin
   * - Hit latency
     - 8 cycles against 9, spent only by a second issue cycle or a same-bank
       pair
   * - Bundle slots
     - 9, all used at one bundle per cycle, so a late commit costs a cycle
   * - Store-queue entries
     - 16 against 15 at one store per bundle. Two stores per bundle are
       limited to one lookup per cycle (open, section 6.2).
   * - Bank credits
     - 6 against a loop of 6
   * - Top cell count
     - 73,034 against 17,000 planned and 51,000 allowed (open)
   * - Insertion delay
     - 550 ps budgeted against 595 ps
   * - Partition ports
     - 130 ps outside, about 400 ps inside
   * - Static drop
     - 0.7% and 1.8%, together 2.5%

13. Verification
================

13.1 Testbench
--------------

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
     - Set conflicts, dirty victims, varied L2 latency, and a fixed
       replacement program on every set of every bank that checks each
       pseudo-LRU decision and one fill per new line, and four buffered
       stores to one set in every bank, rotated over the ways, whose
       write-backs are read back from each way; after a reset, the hit and
       miss counts of sixteen loads to new lines and of the same loads again
       (each request counted once, the run after a fill not a hit)
   * - ``forwarding``
     - Load in the next bundle, in the same bundle and behind a miss, and
       the younger of two stores taken from each of the 16 store-queue
       entries (the wrap from 15 to 0 included) in every slot
   * - ``same_line``
     - Four loads on one line, back-to-back four-operation bundles, same-bank
       pairs, a 1 KiB stride
   * - ``backpressure``
     - Back-pressure on all ports
   * - ``axi_errors``
     - Fill and eviction errors, a failed fill with a buffered victim, a store
       to a line whose fill always fails, 20 failed drains back to back
       followed by an apply that needs every entry released, and a failed
       eviction at a commit of three or of four records, swept over 25 fill
       delays, that must accept the following bundles in the same cycles
   * - ``ring``
     - Back-to-back frames, a region change during traffic, frames during a
       clk reset, a half-written shadow set followed by ``rst_n`` alone,
       status reads during traffic held to the snapshot refresh bound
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

13.2 Protocol models
--------------------

Two Murphi models, checked with rumur, cover the ordering rules of section 5
at the smallest size at which requests collide. They are run by ``make model``
outside CI, with two threads and a limit of 300 s for each configuration. The
models are listed in the following table, with the size of their full runs on
the project machine.

.. list-table::
   :header-rows: 1
   :widths: 18 52 16 14

   * - Model
     - Contents
     - States
     - Time
   * - ``bank_messages``
     - One bank with one set of two ways, three line addresses of two
       nibbles, one write-buffer line and one request entry. The AXI manager
       and the L2 are messages, one line fails every read, other fills can
       fail once and every write-back can fail.
     - 1,067,539
     - 12 s
   * - ``commit_pipeline``
     - One rule firing per clk edge with free inputs. E0 to E2, three bundle
       slots, two store-queue entries, the two-entry spine queue, one bank
       with three credited entries and its E5 and E6 stages, a violation
       queue of one record.
     - 1,973,742
     - 107 s

``bank_messages`` checks that a line is valid in at most one way, that a
lookup without an error returns the newest drain of its nibble, that the L2
never reads a line whose write-back is unacknowledged, and that every request
can complete, even with a line that fails forever. A message that its
receiver does not expect stops the run. It leaves out more than one bank,
paired nibbles, the tag walk, credit timing, the pseudo-LRU order and
overlapping requests in E5 and E6.

``commit_pipeline`` checks that every access at E8 sees the tag of the
youngest older store of its nibble, that no store-queue entry is released
early, that bank credits are conserved, and that the pipeline cannot
deadlock. It leaves out more than one bank and line, second issue cycles,
neighbouring nibbles, translation, rule evaluation beyond the memory tag, two
stores per bundle, out-of-order release and throughput. The same file, run
with nine and with ten bundle slots after one miss with a continuous trace,
reaches a latency of 9 and of 10.

A run with each rule removed (rules 1, 2, 3, 5 and 6, the invalidation after
a failed fill, the answer to a failed drain and the order of a lookup and a
drain in one cycle) finds its counterexample, and each counterexample is a
directed case of the testbench. The models fixed the following decisions,
which the RTL follows (the protocol models, section 6):

* A lookup issued at the same edge as a drain to the same bank counts as
  issued before the drain, and the drain waits for its bundle (rule 1).
* Rule 5 holds from the moment the victim is chosen, not from the AW
  handshake.
* The tag of a store-queue entry is written only at commit and kept after
  the entry is released (section 5.2).
* The issue check on the E2 register counts room in the spine queue as well
  as the bank credit.
* A drain takes its write-buffer line only after it hits (rule 4).
* Rule 2 counts lookups only.

The latency runs also showed that a hit bundle in flight behind an older
bundle's miss, or accepted before the missing bundle commits, waits at E8 and
must be excluded from the 9-cycle check (section 3.2).

13.3 RTL freeze
---------------

The RTL is frozen from the change that registers the stall and commit
decisions at the top (run 050) on. A later RTL change needs a reason from a
report, a review or a failing test, and the change names that reason. From
the freeze on, continuous integration also runs the coverage check of
``signoff``, with a bar of 90% of lines and of branches.

The changes made since the freeze are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Change
     - Reason
   * - 051
     - Fill register per column of two partitions in the spine, bank tags
       registered with the head bundle at E7, and six smaller changes to the
       intake, store queue, bundle queue, policy and AXI manager (sections
       3.1, 5.1 and 7.1)
     - Placed timing report of run 030: -463.2 ps on the fill broadcast,
       -312.9 ps on the E1 region compare, -291.1 ps on the responses into
       the policy
   * - 032
     - Violation queue kept as a circular queue with head and tail pointers
       instead of a shift queue (section 6.4)
     - Path search on the global routes of run 032: ``viol_ready`` steered
       all 512 entry registers and missed by 159.6 ps at SS on 513
       endpoints
   * - 032
     - Live rule and region set of the ring held in packed arrays instead
       of unpacked ones, with no change of function (section 2.6)
     - Sign-off's rtl check of run 032: 301 of 12,736 registers' next
       states differ from the RTL, since synthesis had widened the live
       rule set into a memory of eight rows and named its flops by row
   * - 035
     - Response compares and bank tag selects as units of their own, so
       that only the done flags wait on a response's ID, commit copies
       without reset, and head selects copied per field group, with no
       change of stage (sections 3.1 and 7.1)
     - Routed timing report of run 032: -213.5 ps on ``u_bank3/rsp_id`` to
       the policy's commit, -183.7 ps on 360 bundle-slot endpoints, and
       -94.6 ps on the head selects into the policy's operands
