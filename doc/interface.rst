====================================
pheasant-mtu interface specification
====================================

1. Design
=========

The engine ``mtu_top`` has five interfaces: the trace input and the violation
output toward the core on the west edge, an AXI4 manager toward the L2 on the
east edge, and the register ring and the test ports on the south edge. All of
them except the ring are synchronous to ``clk``. The ring is synchronous to
``ring_clk``. Inside the engine, each of the eight ``mtu_bank`` partitions
has one request port, one response port and the fill and eviction ports
toward the AXI manager.

The behaviour behind the ports is given in the Specification. This document
gives what is seen at the ports: names, widths, timing, field layouts, the
register map, the handshakes, and the outcome wherever two requests can meet
on one address or resource. Budgets are the external input and output delays
against the port's clock.

2. Top ports
============

2.1 Clocks and resets
---------------------

The clock and reset ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - 1.25 ns period
   * - ``rst_n``
     - in
     - 1
     - clk
     - Asynchronous, active low, at least 8 clk cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - 10 ns period, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - Asynchronous, active low, at least 4 ring_clk cycles

2.2 Trace and violation ports
-----------------------------

The ports toward the core are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``trace_valid``
     - in
     - 1
     - clk
     - 500 ps
   * - ``trace_ready``
     - out
     - 1
     - clk
     - 500 ps
   * - ``trace_data``
     - in
     - 384
     - clk
     - 500 ps
   * - ``viol_valid``
     - out
     - 1
     - clk
     - 560 ps
   * - ``viol_ready``
     - in
     - 1
     - clk
     - 560 ps
   * - ``viol_data``
     - out
     - 64
     - clk
     - 560 ps

2.3 AXI4 ports
--------------

The AXI4 manager ports are listed in the following table. All have a budget
of 650 ps on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Value or use
   * - ``axi_awvalid``
     - out
     - 1
     -
   * - ``axi_awready``
     - in
     - 1
     -
   * - ``axi_awid``
     - out
     - 3
     - Bank index
   * - ``axi_awaddr``
     - out
     - 40
     - Line address, bits 3:0 zero
   * - ``axi_awlen``
     - out
     - 8
     - 0
   * - ``axi_awsize``
     - out
     - 3
     - 4 (16 bytes)
   * - ``axi_awburst``
     - out
     - 2
     - 1 (INCR)
   * - ``axi_wvalid``
     - out
     - 1
     -
   * - ``axi_wready``
     - in
     - 1
     -
   * - ``axi_wdata``
     - out
     - 128
     - Evicted line
   * - ``axi_wstrb``
     - out
     - 16
     - All ones
   * - ``axi_wlast``
     - out
     - 1
     - 1 whenever ``axi_wvalid`` is high
   * - ``axi_bvalid``
     - in
     - 1
     -
   * - ``axi_bready``
     - out
     - 1
     -
   * - ``axi_bid``
     - in
     - 3
     - Bank index
   * - ``axi_bresp``
     - in
     - 2
     - Error when bit 1 is set
   * - ``axi_arvalid``
     - out
     - 1
     -
   * - ``axi_arready``
     - in
     - 1
     -
   * - ``axi_arid``
     - out
     - 3
     - Bank index
   * - ``axi_araddr``
     - out
     - 40
     - Line address, bits 3:0 zero
   * - ``axi_arlen``
     - out
     - 8
     - 0
   * - ``axi_arsize``
     - out
     - 3
     - 4 (16 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``axi_rvalid``
     - in
     - 1
     -
   * - ``axi_rready``
     - out
     - 1
     -
   * - ``axi_rid``
     - in
     - 3
     - Bank index
   * - ``axi_rdata``
     - in
     - 128
     - Filled line
   * - ``axi_rresp``
     - in
     - 2
     - Error when bit 1 is set
   * - ``axi_rlast``
     - in
     - 1
     - Expected high, not checked

2.4 Ring and test ports
-----------------------

The register ring and test ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - 4 ns
   * - ``ring_in_data``
     - in
     - 48
     - ring_clk
     - 4 ns
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - 4 ns
   * - ``ring_out_data``
     - out
     - 48
     - ring_clk
     - 4 ns
   * - ``scan_en``
     - in
     - 1
     -
     - Static, 0 in the functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - Static, 0 in the functional mode
   * - ``scan_in``
     - in
     - 44
     - clk, ring_clk
     - Shift mode only
   * - ``scan_out``
     - out
     - 44
     - clk, ring_clk
     - Shift mode only

All ports are timed with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

3. Trace port
=============

A bundle is transferred at a ``clk`` edge where ``trace_valid`` and
``trace_ready`` are both high. ``trace_ready`` does not depend on
``trace_valid`` in the same cycle, and the engine places no rule on
``trace_valid``. Slot *i* occupies ``trace_data[96*i +: 96]``, and slot 0 is
the oldest instruction. The slot layout is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 0
     - Valid
   * - 3:1
     - Kind: 0 other, 1 alu, 2 load, 3 store, 4 branch, 5 to 7 other
   * - 7:4
     - Rule class, 0 to 15
   * - 13:8
     - ``rd``
   * - 19:14
     - ``rs1``
   * - 25:20
     - ``rs2``
   * - 27:26
     - Size: 0 byte, 1 half, 2 word, 3 double, naturally aligned
   * - 75:28
     - Data address, 48 bits
   * - 95:76
     - Instruction identifier, 20 bits

The size and data address are used only for loads and stores. The tags read
and written by each kind are given in the Specification, section 2.1. A
bundle without any valid slot is accepted, takes a bundle slot and gives no
record.

4. Violation port
=================

A record is transferred at a ``clk`` edge where ``viol_valid`` and
``viol_ready`` are both high. Once ``viol_valid`` is high it stays high with
``viol_data`` unchanged until the record is taken. Bit 63 tells the two record
kinds apart.

The instruction record (bit 63 = 0) is laid out as given in the following
table. The conditions for writing it and the meaning of the tag fields are
given in the Specification, section 2.5.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 19:0
     - Instruction identifier
   * - 22:20
     - Kind
   * - 26:23
     - Class
   * - 27
     - rs1 check failed
   * - 28
     - rs2 check failed
   * - 29
     - mem check failed
   * - 30
     - Bus error on this access's fill, tag taken as 0
   * - 31
     - Report bit of the rule
   * - 35:32
     - rs1 tag
   * - 39:36
     - rs2 tag
   * - 43:40
     - mem tag, 0 for kinds without memory
   * - 47:44
     - Result tag, 0 when nothing is written
   * - 49:48
     - Slot in the bundle
   * - 62:50
     - Data address bits 14:2
   * - 63
     - 0

The bus record (bit 63 = 1) is written for a failed eviction or a failed
drain and is laid out as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 35:0
     - Metadata line address, byte address bits 39:4
   * - 55:36
     - Instruction identifier of the store for a drain, else 0
   * - 61:56
     - 0
   * - 62
     - Source: 0 eviction, 1 drain
   * - 63
     - 1

The records of one bundle appear in slot order, and bundles in program order.
Bus records are inserted between bundles. A pending bus record is written
before the next bundle commits, and a failed eviction goes before a failed
drain. Failed evictions keep the order in which their responses arrive, and
failed drains keep program order. When ``viol_ready`` stays low the violation
queue fills, commit stalls and then ``trace_ready`` falls. No record is lost.

5. AXI4 manager
===============

The engine is an AXI4 manager that uses single-beat transfers of one 16-byte
metadata line. The usage is summarized in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Use
   * - Reads
     - One fill of one line per transfer
   * - Writes
     - One eviction of one dirty line per transfer
   * - ID
     - Bank index (0 to 7) on AR and AW, R and B routed by ID
   * - Outstanding
     - At most one read and one write for each bank
   * - Address
     - ``{line[35:3], bank}`` in bits 39:4, bits 3:0 zero, where ``line`` is
       the partition's ``fill_req_line`` or ``evict_line``
   * - Data
     - Nibble *n* of the line in bits 4n+3 to 4n
   * - Arbitration
     - Round robin over the banks, separately for reads and writes.
       Evictions are granted one at a time, at most one every 5 cycles,
       and none while the evictions granted and not yet answered and the
       failed lines waiting for their bus records reach four.
   * - Channel order
     - AR independent of AW and W. ``axi_wvalid`` rises in the same cycle
       as ``axi_awvalid``, and each drops after its own handshake.
   * - Responses
     - ``axi_rready`` and ``axi_bready`` are high whenever the engine is out
       of reset
   * - Error
     - ``resp[1]`` set (SLVERR or DECERR). OKAY and EXOKAY are success.
   * - Unexpected response
     - An R or B with an ID that has nothing outstanding is ignored

Reads and writes are not ordered against each other by the engine. A fill
of a line whose eviction is unacknowledged is held back by its bank until the
B response has arrived. The effect of an error response is given in the
Specification, section 5.3.

``rst_n`` is also the reset of this interface. All AXI valid and ready
outputs are gated by the asynchronously asserted reset and drop in the same
cycle that ``rst_n`` falls. Transfers that were outstanding are forgotten, so
the L2 port that faces the engine must be reset with ``rst_n``.

6. Register ring
================

6.1 Frame and node
------------------

The ring passes through the engines of the chip without back-pressure. A
frame is 48 bits wide and is laid out as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Data
   * - 41:32
     - Register address
   * - 42
     - Not taken
   * - 43
     - Write
   * - 47:44
     - Hop count

Each engine registers every frame for one ``ring_clk`` cycle, so a frame
sampled on ``ring_in_*`` at one edge leaves on ``ring_out_*`` from that edge.
A frame with hop count 0 is taken. A write updates the register, a read
replaces the data field with the register's value, and the frame leaves with
hop count 15 and its not-taken bit as it arrived. Any other frame leaves with
its hop count decreased by one and its other fields unchanged.
``ring_out_data`` carries no meaning while ``ring_out_valid`` is low.

A frame with hop count 0 that addresses a shadow register or the apply
register while a transfer is in flight leaves with hop count 15, not-taken 1
and its data unchanged. Frames to status and unmapped addresses are always
taken.

6.2 Register map
----------------

The register map is given in the following table. Region *r* is 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Address
     - Register
     - Access
   * - 0x000 to 0x00F
     - Rule word of class 0 to 15
     - shadow, rw
   * - 0x010 + 8r + 0
     - Region base, data address bits 38:7
     - shadow, rw
   * - 0x010 + 8r + 1
     - Region base, bits 47:39 in [8:0]
     - shadow, rw
   * - 0x010 + 8r + 2
     - Region limit, data address bits 38:7
     - shadow, rw
   * - 0x010 + 8r + 3
     - Region limit, bits 47:39 in [8:0]
     - shadow, rw
   * - 0x010 + 8r + 4
     - Region offset, nibble address bits 36:5
     - shadow, rw
   * - 0x010 + 8r + 5
     - Region offset, nibble address bits 40:37 in [3:0]
     - shadow, rw
   * - 0x010 + 8r + 6
     - Region control: [0] enable, [8:4] shift
     - shadow, rw
   * - 0x040
     - Apply, a write copies the shadow set to the live set
     - wo, reads 0
   * - 0x080
     - Hit count
     - ro, snapshot
   * - 0x081
     - Miss count
     - ro, snapshot
   * - 0x082
     - Eviction count
     - ro, snapshot
   * - 0x083
     - Instruction records written
     - ro, snapshot
   * - 0x084
     - Bus records written
     - ro, snapshot
   * - 0x085
     - Flags
     - ro

Unused bits read 0, and unmapped addresses (0x010 + 8r + 7 among them) read
0 and ignore writes. Writes to read-only registers are ignored. All shadow
registers reset to 0 on ``ring_rst_n``. A write to the apply register takes
any data.

The rule word of each class is laid out as given in the following table. Its
use is given in the Specification, section 2.3.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 3:0
     - rs1 mask
   * - 7:4
     - rs2 mask
   * - 11:8
     - mem mask
   * - 13:12
     - Result operation: 0 keep (no write), 1 primary OR secondary,
       2 primary, 3 zero
   * - 17:14
     - Set mask, ORed into the result
   * - 21:18
     - Clear mask, removed from the result after the set mask
   * - 22
     - Report, a record for every instruction of this class
   * - 31:23
     - 0

6.3 Status
----------

The counters are 32 bits wide, wrap, and clear on ``rst_n``. They count in
the clk domain and are read from a snapshot in the ring_clk domain, of which
a new one arrives at least every 16 ``ring_clk`` cycles. After the engine has
been idle for 32 ``ring_clk`` cycles, a status read returns the exact counts.
The counters count the events given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Event
   * - Hit
     - A bank request, lookup or drain, whose first array read hits
   * - Miss
     - A bank request whose first array read misses. Its second read after
       the fill is not counted again. A read dropped behind another
       request's miss is not counted.
   * - Eviction
     - A dirty victim sent for write-back
   * - Instruction records
     - An instruction record written into the violation queue
   * - Bus records
     - A bus record written into the violation queue

The flags register is laid out as given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Bit
     - Flag
     - Source
   * - 0
     - Transfer in flight, from the edge that starts an apply or a reload
       until the ring side sees the acknowledge of the copy fall
     - ring_clk, current
   * - 1
     - ``shadow_dirty``, set by any shadow write and cleared by an apply
       command
     - ring_clk, current
   * - 2
     - Live set loaded since ``rst_n``
     - clk, snapshot

7. Partition ports
==================

7.1 Port list
-------------

The ports of ``mtu_bank`` are listed in the following table. Every input and
output is registered inside the partition. All are synchronous to ``clk``,
with a budget of 600 ps outside the partition for inputs and for outputs.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Clock pin, middle of the north edge
   * - ``rst_n``
     - in
     - 1
     - Synchronized clk reset, used synchronously
   * - ``req_valid``
     - in
     - 1
     - One request in each cycle where it is high
   * - ``req_store``
     - in
     - 1
     - 0 lookup, 1 drain
   * - ``req_line``
     - in
     - 33
     - Metadata byte address bits 39:7, set in [7:0], tag in [32:8]
   * - ``req_use``
     - in
     - 4
     - Position *p* in use. Position *p* carries the access of bundle slot
       *p*.
   * - ``req_nibble``
     - in
     - 20
     - Nibble of position *p* in ``[5p +: 5]``
   * - ``req_pair``
     - in
     - 4
     - Position *p* also covers the next nibble
   * - ``req_tag``
     - in
     - 4
     - New tag of a drain, 0 for a lookup
   * - ``req_id``
     - in
     - 6
     - Lookup: {bundle slot [3:0], request index [1:0]}. Drain: {2'b00,
       store-queue entry [3:0]}
   * - ``req_credit``
     - out
     - 1
     - Six pulses after the walk, then one for each completed request
   * - ``rsp_valid``
     - out
     - 1
     - One response per request, one cycle
   * - ``rsp_id``
     - out
     - 6
     - ``req_id`` of the request
   * - ``rsp_store_done``
     - out
     - 1
     - 1 for a drain, 0 for a lookup
   * - ``rsp_tag``
     - out
     - 32
     - Position *p* in ``[8p +: 8]``, 0 for a drain
   * - ``rsp_error``
     - out
     - 1
     - The fill for this request failed
   * - ``fill_req_valid``
     - out
     - 1
     - Fill requested, held until ``fill_req_ready``
   * - ``fill_req_ready``
     - in
     - 1
     - One-cycle pulse, the manager has taken the request
   * - ``fill_req_line``
     - out
     - 36
     - {``req_line`` bits, 3'b000}
   * - ``fill_valid``
     - in
     - 1
     - One-cycle pulse, fill data for this bank
   * - ``fill_data``
     - in
     - 128
     - From the spine register of the bank's column, valid with this
       bank's ``fill_valid``
   * - ``fill_error``
     - in
     - 1
     - The fill failed, valid with ``fill_valid``
   * - ``evict_valid``
     - out
     - 1
     - Eviction requested, held until the grant
   * - ``evict_grant``
     - in
     - 1
     - One-cycle pulse
   * - ``evict_line``
     - out
     - 36
     - {``req_line`` bits, 3'b000}, zero outside its one cycle
   * - ``evict_data``
     - out
     - 128
     - Victim line, zero outside its one cycle
   * - ``evict_done``
     - in
     - 1
     - One-cycle pulse after the B response
   * - ``evict_error``
     - in
     - 1
     - The write failed, valid with ``evict_done``
   * - ``evt_hit``
     - out
     - 1
     - One-cycle pulse per counted hit
   * - ``evt_miss``
     - out
     - 1
     - One-cycle pulse per counted miss
   * - ``evt_evict``
     - out
     - 1
     - One-cycle pulse per eviction
   * - ``scan_en``
     - in
     - 1
     - Scan enable
   * - ``scan_mode``
     - in
     - 1
     - Test mode
   * - ``scan_in``
     - in
     - 4
     - Chain inputs
   * - ``scan_out``
     - out
     - 4
     - Chain outputs, 0 in RTL until the flow stitches the chains

The partition has one parameter, ``WB_DEPTH`` (default 6, 4 to 12 allowed),
and the top instantiates it without an override. The partition has no bank
index, so bits 2:0 of ``fill_req_line`` and ``evict_line`` are 0 and the AXI
manager inserts the index.

7.2 Requests and responses
--------------------------

A lookup (``req_store`` = 0) carries up to four positions. Position *p* is in
use when ``req_use[p]`` is set, names nibble ``req_nibble[5p +: 5]`` of the
line and also covers the next nibble when ``req_pair[p]`` is set. The
response has ``rsp_tag[8p +: 8]`` = {tag of the next nibble when paired else
0, tag of the nibble}, 0 for unused positions, with the write-buffer contents
overlaid. When the fill of the line failed, ``rsp_error`` is 1 and all tags
are 0.

A drain (``req_store`` = 1) uses position 0 only, with ``req_tag`` as the
new tag of its nibble or pair. It is merged into the write buffer and
answered with ``rsp_store_done`` = 1. A drain that finds the buffer full, with
no line for its address, runs again until a write-back has freed a line.
A drain that misses has its nibbles merged into the filled line and is
answered at the fill write without running again. When its fill failed,
``rsp_error`` is 1 and the nibbles are discarded.

A bank serves its requests in arrival order. A request that arrives at E4
and hits is answered with ``rsp_valid`` from the E6 edge, two edges later. A
lookup that misses blocks its bank until the fill has been written and then
runs again and hits. A lookup whose fill failed is answered at the fill write
with ``rsp_error``. ``evt_hit`` and ``evt_miss`` count each request once, so
their pulses add up to the requests served.

7.3 Credits
-----------

The bank holds six request entries (``BANK_CREDITS``, its input register and
FIFO). After ``rst_n`` the top holds no credit for the bank. When the tag walk
ends, the bank pulses ``req_credit`` six times, one per cycle, the first
about 258 cycles after the reset is released. Afterwards it pulses once for
each request that completes: from the E6 edge of a request that hits, or from
the fill write when the miss handler answers a drain or a failed lookup. The
top sends a request only when it holds a credit for that bank.

7.4 Fill
--------

The bank raises ``fill_req_valid`` with ``fill_req_line`` and holds both
until it sees a one-cycle ``fill_req_ready`` pulse. The manager gives that
pulse when it takes the request and ignores the bank's ``fill_req_valid``
until the second edge after it has launched ``fill_valid`` for it. A bank has
one fill outstanding. The manager registers ``fill_valid``, ``fill_error``
and the read data from the R channel, and the spine registers all three
again beside each column of two partitions, so a bank sees them one edge
after the manager. ``fill_valid`` is a one-cycle pulse for one bank, with
``fill_error`` for that bank. The ``fill_data`` register of a column loads
only on a fill to one of its two banks, and a bank reads it only in the
cycle of its own ``fill_valid``. A bank raises no fill request while one of
its evictions is unacknowledged.

7.5 Eviction
------------

The bank raises ``evict_valid`` and holds it until it sees a one-cycle
``evict_grant`` pulse. The manager does not grant a bank again before it has
returned ``evict_done`` to it, and it grants one eviction at a time. The next
grant to any bank waits until the AW and W transfers of the previous one have
been taken, so at most one eviction is granted every 5 cycles. No grant is
made while the evictions granted and not yet answered (a bank's busy flag is
cleared the edge after its ``evict_done``) and the failed lines waiting in the
policy's queue reach four, since that queue holds four and empties only as
bus records enter the violation queue. The policy's count reaches the
manager through a register, and the manager counts a line pushed at the edge
that clears its busy flag from its own ``bus_err_valid``. The eight
``evict_line`` and ``evict_data`` buses are ORed in the spine, so a bank
drives them only in its one cycle. The timing after a grant launched at edge
*g* is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - g
     - The manager launches ``evict_grant`` for one cycle
   * - g+1
     - The bank registers the grant
   * - g+2
     - The bank launches ``evict_line`` and ``evict_data`` for one cycle
   * - g+3
     - The manager samples the OR of the eight buses

The manager raises ``axi_awvalid`` and ``axi_wvalid`` together at edge g+3,
with the sampled line and data.
``evict_done`` is a one-cycle pulse after the B response, with
``evict_error`` when the response was an error.

8. Scan
=======

The 44 chains of the engine are connected as given in the following table.
``u_bankB`` has four chains, and its chain *C* runs from ``scan_in[4B+C]`` to
``scan_out[4B+C]``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Place
   * - 0 to 31
     - clk
     - Through the partitions, four each
   * - 32 to 42
     - clk
     - Top logic
   * - 43
     - ring_clk
     - Ring logic

In RTL the top's own chains are tied through with ``scan_out`` at 0, and the
flow stitches them. Each chain holds at most 1,500 flip-flops. In the shift
mode both clocks run at 10 ns with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` also bypasses the reset synchronizers.

9. Requests that meet
=====================

9.1 Memory and banks
--------------------

The outcome of each case where requests meet on one address or resource is
given in the following table. "Youngest older store" means the youngest store
older in program order that wrote the nibble, as defined in the Specification,
section 2.2.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two accesses of one bundle in one 128-byte data block
     - One request with two positions. Both read one copy of the line.
   * - Two accesses of one bundle in one line but different data blocks
     - Two requests to one bank, served in lane order. Both see the same
       contents. The order is free.
   * - Store and load to one nibble in one bundle, store in the lower slot
     - The load sees the store's new tag.
   * - Store and load to one nibble in one bundle, load in the lower slot
     - The load sees the youngest older store ahead of the bundle.
   * - Store in one bundle, load to the same nibble in the next bundle
     - The load sees the store's new tag, taken from the store queue.
   * - Store, then a load to the same nibble while either bundle waits on a
       miss
     - The load sees the store's new tag. Rule 1 holds the store-queue entry
       until the bank result that the load reads includes the merge.
   * - Two stores to one nibble, in one bundle or in different bundles
     - The younger store's tag remains, for later loads and in memory.
   * - Drain and lookup on one line in one bank
     - Served in arrival order. A lookup behind the drain sees the merge in
       the write buffer. A lookup ahead of it takes the tag from the
       store-queue entry, which is still held. The load sees the youngest
       older store either way.
   * - Two drains to one line
     - Merged in order into one write-buffer line. The younger tag remains.
   * - Eviction and later fill of one line
     - The fill waits for the B response of the eviction and returns the
       written data.
   * - Eviction in one bank, fill in another
     - Independent. The order of AR and AW is free.
   * - Victim whose line is held in the write buffer
     - The victim takes the buffered nibbles, is written back dirty, and the
       buffer line is freed before the fill writes the way.
   * - Fill error on a lookup whose victim took buffered nibbles
     - The victim has been written back. The way is written invalid, and the
       lookup is answered with tag 0 and an error. A later load of the old
       line misses and fetches it again.
   * - Drain whose fill fails
     - Nibbles discarded, bus record with source drain, store-queue entry
       freed. The store is lost. The bank does not hang.
   * - Two lanes in one bank in one cycle
     - Both taken by the E3 queue, lane 0 first. The second is served one
       cycle later. Tags as if issued in separate cycles.
   * - Lookup and drain to one bank in one cycle
     - The lookup enters the E3 queue ahead of the drain and reads the line
       without the merge. The store-queue entry is held until the lookup's
       bundle has committed, so the load takes the store's tag from the
       entry.
   * - Miss in one bank, hits in others
     - Other banks continue. Their results wait in the bundle queue and
       commit in program order.
   * - Instruction and bus records ready in one cycle
     - The bus record is written first, and the head bundle commits in a
       later cycle. The position of a bus record among the bundles written
       near the error is free.
   * - Violation port held off
     - Commit stalls and then ``trace_ready`` falls. No record is lost.

9.2 Configuration and reset
---------------------------

The outcome of each case where configuration, frames and resets meet is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Apply during traffic
     - ``trace_ready`` falls, the pipeline drains, and the set is copied in
       one clk cycle. Bundles accepted before the copy use the old set, later
       ones the new set. No bundle mixes the two.
   * - Ring frame to a shadow register or the apply register during a
       transfer
     - Passed on with hop count 15, not-taken 1 and its data unchanged. The
       register is not read or written.
   * - Status read or unmapped address during a transfer
     - Taken normally.
   * - Ring frames back to back
     - Each is handled in one ring_clk cycle. None is dropped.
   * - Ring frame during a clk reset or the bank walk
     - Status and unmapped frames are taken, and a status read returns the
       last snapshot. Shadow and apply frames are refused while the reload
       that ``rst_n`` starts is in flight, until a few ring_clk cycles after
       the clk side leaves reset. With ``shadow_dirty`` set no reload starts,
       and an apply is taken and serves as the reload.
   * - ``rst_n`` alone during an apply or reload transfer
     - The clk side restarts and completes the transfer once it has left
       reset. The copy takes the shadow set as it was applied, because
       shadow writes are refused while the transfer is in flight.
   * - ``rst_n`` alone with a half-written shadow set
     - ``trace_ready`` stays low after the walk until the next apply.
   * - ``rst_n`` alone during a status snapshot
     - The ring side keeps its last snapshot until one with the cleared
       counters arrives.
   * - ``rst_n`` alone during AXI transfers
     - Valids and readies drop at once. Outstanding transfers, queued stores,
       write-buffer lines and dirty lines are discarded.
   * - ``ring_rst_n`` alone during an apply
     - The transfer is abandoned. The clk side keeps the live set that it
       holds: the old set, or the applied one when the copy was already
       made. The ring side cannot tell which. ``trace_ready`` returns. The
       shadow registers read 0.
   * - ``ring_rst_n`` alone during a reload
     - Once the ring domain leaves reset, the clk side receives the reset set.
   * - ``ring_rst_n`` alone during a status snapshot
     - The snapshot is abandoned and the next one starts after the reset.
   * - Both resets together
     - The engine starts with the reset set: all rules zero and all regions
       disabled.

10. Ports during and after reset
================================

The state of each port during a reset and the first transfer it accepts
afterwards are given in the following table. The minimum reset lengths are
derived in the Specification, section 7.3.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Port
     - During reset
     - First transfer
   * - ``trace_ready``
     - Low from the moment ``rst_n`` falls
     - In the first cycle in which ``trace_ready`` is high after the walk
       and the reload, about 260 clk cycles plus a few ring_clk cycles after
       release
   * - ``viol_valid``
     - Low from the first clk edge after ``rst_n`` falls
     - The first record of the first bundle
   * - AXI valids and readies
     - Low in the cycle that ``rst_n`` falls
     - The first miss after the reset
   * - ``ring_in_valid``
     - Ignored while the synchronized ring reset is low
     - A frame sampled at the fifth ``ring_clk`` edge after ``ring_rst_n``
       rises, or later (two edges of synchronizer release and two of the
       shadow-register clear)
   * - ``ring_out_valid``
     - Low
     - From the edge that samples the first frame after the reset

A reset of ``rst_n`` alone leaves the ring ports working. A reset of
``ring_rst_n`` alone leaves the trace, violation and AXI ports working.
