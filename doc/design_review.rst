==========================
pheasant-mtu design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it, and the fixed plan was reviewed a second time. Every finding of
both reviews has a row in the table of section 1.

1. Findings
===========

The findings are listed in the following table. Rows F1 to F9 come from the
first review, rows S1 to S6 from the second, and row L1 from the layout runs
of the top. Bench runs are named by their ``+test`` argument, and the Murphi
models are run by ``make model``.
The status tells whether the fix is in the RTL or in the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 29 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - Four loads in one 128-byte block went to one bank one per cycle and
       committed at E11. A four-operation bundle on four banks used the
       cycle reserved for a spine repeater, and the next bundle took 10.
     - high
     - Accesses in one block travel as one request with up to four
       positions. ``trace_ready`` drops for one cycle after a bundle that
       needs a second issue cycle. Both lanes write a two-entry E3 queue per
       bank. The repeater reserve is withdrawn.
     - ``same_line``, and the 9-cycle check in all runs
     - fixed
   * - F2
     - A load in bundle N+1 compared against the store queue before the
       store of bundle N had entered it and read the old bank tag. Bundles
       behind a miss missed every store committed during the wait.
     - high
     - Store-queue entries are reserved in program order at E1 and get line
       and nibbles at E2. Each access is compared against all older
       entries, committed or not, between E3 and E4, and E7 reads the chosen
       tag.
     - ``forwarding``, ``commit_pipeline``
     - fixed
   * - F3
     - A clean line with stores still in the write buffer was chosen as
       victim and overwritten by the fill. The later drain rebuilt the line
       from the new data.
     - high
     - A victim held in the write buffer takes its nibbles, is written back
       dirty and frees the buffer line before the fill (rule 3). A drain that
       misses allocates through the miss handler (rule 4).
     - ``misses``, ``bank_messages``
     - fixed
   * - F4
     - Store-queue entries were held about 20 cycles, so a copy loop of one
       load and one store per bundle ran at 1.6 lookups per cycle.
     - high
     - An entry is released once its merge is reported and the youngest
       bundle that sent a lookup to the same bank before the drain, or at the
       same edge, has committed (rule 1). The loop is 15 cycles, so 16 entries
       carry one store per bundle at one bundle per cycle.
     - ``workload`` (copy loop), ``commit_pipeline``
     - fixed
   * - F5
     - Eight bundle slots held from E1 to E8 left no margin, and one extra
       cycle gave 1.78 lookups per cycle. The violation queue as an intake
       credit needed 32 or more entries.
     - high
     - More bundle slots (nine after S5). The violation queue is not an
       intake credit, and commit stalls when it cannot take the head bundle's
       records. The credit loops are derived in the Specification, section 6.
     - ``workload``, ``backpressure``
     - fixed
   * - F6
     - ``rst_n`` alone cleared the AXI manager with a W beat owed and a fill
       outstanding. The next eviction's data paired with the old AW, and a
       stale R was taken as a new fill.
     - high
     - ``rst_n`` is the AXI reset. The L2 port facing the engine is reset
       with it, and the AXI valids are gated by the asynchronously asserted
       reset. Waiting for the L2 was rejected because a power-on reset must
       clear the same state.
     - ``reset_clk``
     - fixed
   * - F7
     - A handshake per ring frame took about six ring_clk cycles, so
       back-to-back frames were dropped, and frames during a clk reset or the
       walk vanished.
     - medium
     - Ring registers live in the ring_clk domain, and each frame completes
       in one ring_clk cycle. An apply copies the shadow set in one
       handshake. A frame arriving during a transfer passes on marked not
       taken.
     - ``ring``, ``reset_ring``
     - fixed
   * - F8
     - A region update reached live traffic field by field over about 290
       clk cycles, and a store wrote its tag into an unrelated line. After
       ``rst_n`` alone traffic ran with the reset rules.
     - medium
     - The apply changes the whole set in one clk cycle. After ``rst_n``
       alone the clk domain reloads the shadow set and holds
       ``trace_ready`` low until it has arrived.
     - ``ring``, ``reset_clk``
     - fixed
   * - F9
     - The E8 cone came to 31 to 34 gate levels, against about 30 in LVT
       and 23 in RVT at SS, so it needed SLVT almost throughout.
     - medium
     - The store-queue compare moves to E3 and E4, and the head slot, rule
       words, register tags and chosen store-queue tags are read at E7. E8
       keeps only the late tags, the chained rules and the queue write.
     - Placement timing runs of the top at SS, with the SLVT share
       (run records)
     - fixed, top timing not yet run
   * - S1
     - A victim took buffered nibbles, was written back, and its buffer line
       was freed. The fill then failed and the way still held the old valid
       line, so the next load returned old data.
     - high
     - On a fill error the victim way's tag is written invalid in all three
       macros before the lookup completes with tag 0 and an error.
     - ``axi_errors``, ``bank_messages``
     - fixed
   * - S2
     - A store to a line whose fill always fails made its drain miss and
       retry forever, and the write-buffer line was not freed, so the bank
       hung.
     - high
     - A drain takes a write-buffer line only after it hits, so a drain
       whose fill fails holds none. It discards its nibbles and answers with
       an error. The top writes a bus record and frees the store-queue entry.
     - ``axi_errors``, ``bank_messages``
     - fixed
   * - S3
     - Two stores per bundle at two lookups per cycle need about 24 to 28
       store-queue entries at the present hold time, against 16.
     - medium
     - None adopted. The store queue drains one entry per cycle, which
       limits such a stream to one lookup per cycle, and 16 entries cover
       only one store per bundle. A variant with 32 entries and two drains
       per cycle reached 2.000 at about 16,300 more cells and was not
       adopted (run 201). Allocation at commit is the remaining candidate.
     - ``two_stores``
     - open
   * - S4
     - ``rst_n`` alone with a half-written shadow set reloaded that set and
       made it live.
     - medium
     - ``shadow_dirty`` is set by shadow writes and cleared by an apply. A
       reload is answered at once only when the flag is clear, otherwise at
       the next apply.
     - ``ring``, ``reset_clk``
     - fixed
   * - S5
     - After one miss with a continuous trace, ten bundle slots gave a
       latency of 10 for all following bundles.
     - high
     - Nine bundle slots, so a full queue gives a latency of 9.
     - ``two_stores`` (hits after a miss), ``commit_pipeline``
     - fixed
   * - S6
     - An apply during traffic changed the configuration under bundles in
       flight, which then mixed two sets.
     - medium
     - The copy is made only when the engine is idle. ``trace_ready`` is held
       low and the pipeline drains first.
     - ``ring``
     - fixed
   * - L1
     - The planned 40 um spine carried up to 3,425 crossing nets on about
       1,600 horizontal tracks. Global routing of the top overflowed by
       794,434 and detailed routing could not start.
     - high
     - Spine of 119.88 um and an outline of 815.40 x 407.70 um at the same
       2:1 ratio, with ``clk`` entering under the middle channel
       (Specification, section 9.1).
     - runs 026, 027 and 030 (top routing)
     - floorplan

2. Open items
=============

S3 is open. The design keeps 16 store-queue entries reserved at E1 and drains
one entry per cycle, so two stores per bundle cannot reach two lookups per
cycle. The loop that sets the number of entries and the drain limit are
derived in the Specification, section 6.2. The ``two_stores`` run reports its
rate, and the result is kept with the measured figures in the README.

F9 is fixed in the RTL, but the timing of the E8 cone at SS is shown only by
placement runs of the top, which are not yet recorded.
