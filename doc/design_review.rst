Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. A second
round on the plan followed. Each finding below held for the plan, was fixed
as stated, and is covered by the named testbench run (``+test=NAME``), model
or flow check. A row whose cover has not run yet says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The map macro has no write mask, so writing destination 5's entry
       rewrites all of word 2 and destination 4's entry takes whatever the
       other half of the bus holds.
     - high
     - The map is written as 64-bit words of two adjacent entries.
     - bench ``map``: one word written, then starts to both destinations
   * - 2
     - A start accepted in cycle w-1 reads the map in cycle w, so dropping the
       registered ``ig_ready`` in the write cycle is a cycle late and the
       lookup meets the write on the single port.
     - high
     - A pending write drops ``ig_ready`` on every lane for one cycle and
       commits when that bubble reaches the map port.
     - bench ``map`` and ``workload``: writes during traffic with a start in
       the cycle before each
   * - 3
     - Below a depth of 4 the four-cycle credit loop caps a same-queue burst
       (depth 2 gives 2.0 starts a cycle), and a choice by cell count alone
       could pick 2 or 3.
     - high
     - ``ENQ_FIFO_DEPTH`` is chosen in 4 to 8 only.
     - bench ``workload`` (``FIGURE starts_per_cycle``, goal 3.95) with
       same-queue bursts
   * - 4
     - A grant to another queue of a bursting bank steals the burst's E1 slot
       and costs four starts each time, taking the rate to about 3.75.
     - high
     - One shared grant-and-scan updater per slice uses the read port that a
       queue inside the forwarding window leaves free, with deferred writes.
     - pipeline model (Murphi); bench ``workload`` with grants to the burst's
       bank
   * - 5
     - The queue-state SRAMs are never initialized, so the first start reads a
       random tail, flag and count.
     - high
     - Each slice writes an empty word to all 128 rows of its eight banks
       after reset, before it returns any credit.
     - bench ``reset_core``: a start in the first cycle after the sweep;
       four-state simulation (not run yet)
   * - 6
     - A core reset alone leaves credits and grants out of step with the
       fabric scheduler (double credits, or pending driven to 65,526 by a
       stale grant).
     - medium
     - ``rst_n`` is shared with the core-clock neighbours. Credits restart at
       zero and are returned after the sweep. The ring node answers
       core-register accesses during a core reset with error status.
     - bench ``reset_core``, ``reset_both``, ``reset_handshake``
   * - 7
     - Asynchronous reset assertion with synchronous-reset registers lets a
       port accept a transfer at the reset edge, and reset reaches D pins
       untimed.
     - medium
     - Reset asserts and releases through the synchronizer. Handshake outputs
       enter reset a cycle before the logic and leave it a cycle after.
     - bench reset runs (no transfer while in reset); sign-off crossings
       check (not run yet)
   * - 8
     - A request that loses the top's 4-to-2 arbitration is dropped after its
       unrequested count was cleared.
     - medium
     - A request FIFO per slice in the top, as deep as the slice's credit
       limit.
     - bench ``credits``: three and four slices requesting in one cycle;
       message model (Murphi)
   * - 9
     - Forwarding over the write in flight alone misses updates one, two and
       three cycles apart, because the macro returns the old word on a
       same-row read and write.
     - high
     - Forwarding covers the three older updates of the bank.
     - pipeline model (Murphi); bench ``queue``: one queue updated 1, 2, 3 and
       4 cycles apart
   * - 10
     - The die as drawn leaves no room for the top's west and east pins.
     - high
     - A 3 um strip on the west and an 11 um channel on the east; the die is
       about 146 x 410 um. The strip was widened to 8 um after the first top
       layout, whose ``ig_`` input and hold buffers did not fit it
       (``DPL-0036``).
     - floorplan check in CI (pin sides, channel widths); top placement
   * - 11
     - A split clock budget puts top registers up to 300 ps ahead of the
       partitions' registers, three times the skew limit.
     - medium
     - Every sink of every level is held to one window of 450 to 550 ps at SS.
     - flat insertion and skew script (not run yet; the clock tree is built
       after this pass)
   * - 12
     - Four stacked register files with 2 um halos need 150.4 um, more than a
       143 um slice.
     - medium
     - The slice is planned at about 60 x 152 um.
     - slice floorplan and placement

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - A grant that crosses new enqueues loads a meaningless head. With one
       requested packet A in the queue, packets B and C arrive while the grant
       for A is in flight, and the slice, holding only A and C, loses the
       chain to B.
     - high
     - The stored head names the first unrequested packet and leaves with
       every request. The grant's head field is ignored.
     - bench ``queue``: the crossing case, checked by walking each request
       from its head
   * - 14
     - The first packet of an empty queue is known only inside the slice, so
       neither the scheduler nor the buffer's reader can find it.
     - high
     - Each request lane carries a 14-bit head and a head-valid bit, through
       the top's request FIFOs.
     - every bench run's request check
   * - 15
     - Initial request credits sent by the scheduler in the first cycles after
       reset are lost while the block is still in reset, and no limit was
       stated.
     - high
     - The limit is eight a slice. Each slice loads it when its sweep ends, and
       ``fs_req_credit`` returns only credits that requests used.
     - bench ``credits`` and reset runs; message model (Murphi)
   * - 16
     - A multi-cell packet is enqueued on its start, so it can be requested,
       granted and read before its later cells are written.
     - high
     - The lane holds the VOQ and first pointer and enqueues on the end cell.
     - bench ``multicell``: long gaps and pointer starvation inside packets
   * - 17
     - If the packet buffer keeps one next pointer a cell, a packet link write
       overwrites the cell chain of a multi-cell packet.
     - medium
     - The packet link is a separate field indexed by the first-cell pointer
       and never changes ``pb_wr_next``.
     - interface manual; bench ``multicell`` keeps the two fields apart

Found during the work
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 18
     - The classifier spent a returned enqueue credit only a cycle after it
       arrived, which made the credit loop five registers long. Same-queue
       bursts ran at 16 starts in 5 cycles and the workload at 3.66.
     - high
     - The returned credit counts in the cycle it arrives.
     - bench ``workload`` (3.99 starts a cycle)
   * - 19
     - A scheduler that grants another queue of one bank in every cycle, each
       needing a read, can hold off the start of a burst in that bank
       indefinitely under rule G4, because the burst queue is not yet in the
       forwarding window. With grants at every cycle to one bank a stress
       copy of the workload fell to 3.81 starts a cycle. The same steal
       repeats while the bank's deferred register still holds another queue
       from before the burst, because the bank is then never clear for the
       burst queue until its lane has an idle cycle.
     - low
     - A grant that G4 would place beside a waiting enqueue waits one cycle,
       once, and one grant behind it waits in a skid, so the burst takes the
       bank lane and enters the window, and the grants after it go to the
       shared updater. A grant of 0 needs no update, a grant for a queue
       with a grant-only update in E2 joins it, the shared updater reads
       only a queue outside the window, and a result with a younger update
       of its queue behind it is not written, so a grant stream to one queue
       leaves the bank's ports to its enqueues. A scan offer that is not
       placed stays in E1 and takes its bank on its turn. Only grants to
       different queues of one bank in consecutive cycles can still take
       the read port in every cycle, and the fabric scheduler sends none
       (interface manual, section Grants). While it keeps that rule every
       head is popped within 16 cycles and every waiting offer is placed
       within 12, and a burst's heads beside a grant in every cycle wait
       zero cycles under the conditions of the slice chapter's bound.
     - slice unit bench, burst beside a grant in every cycle to eight other
       queues and to one; pipeline model (Murphi), the grant and scan rules,
       the bound on waiting in every cycle and the bounds beside grants that
       keep the rule
   * - 20
     - The plan turned the classifier's map SRAMs a quarter so that their
       16.7 um side took the strip's height. A quarter turn crosses the
       SRAM's poly with the cells' poly, and the router found no access point
       for the first pin of each turned copy (``DRT-0073``) at every position
       and orientation tried, so the classifier could not be routed.
     - high
     - The SRAMs stand upright in a row along the classifier's north edge,
       and the classifier is 75.4 um tall, so that the cell path passes below
       them. Its utilization falls to about 36% against the 54% target, which
       stays open until the top's arrangement is revisited.
     - classifier layout run (clock tree record); utilization in the layout
       metrics script, listed as pending

Revised floorplan
-----------------

The arrangement with the classifier at the east end of the middle row and
the top's region west of it was reviewed in the same way, on the plans that
the floorplan script derives from the current netlists and on the measured
figures of the second layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - The clock plan times each arrival midway between the early and late
       derates, but the flat check reads the late arrival. A sink at the top
       of the 480 to 580 ps window then reads 609 ps against the 595 ps
       limit, and a spread of 100 ps reads 105 ps of skew. The second
       layouts show the factor, with a flat mean of 526.6 ps for a plan of
       500 ps.
     - high
     - The window becomes 470 to 565 ps as the plan times it, with its centre
       at 518 ps in the clock plan and in its rebalance after global
       routing, so that its edges read at most 593 ps and 100 ps with the
       derate.
     - flat insertion and skew script at SS (not run on this arrangement
       yet)
   * - 22
     - The classifier's ``clk`` pin lies on its south edge at (108.1, 166.6)
       um in the top, 200.5 um from the clock port at (0, 256.9) um, and no
       trunk can be shorter. Trunks of 191 and 207 um in the second layouts
       took three ``BUFx12f`` and arrived at 196 to 197 ps, while the pin's
       target is 177 ps (530 ps less the classifier's 352.8 ps), or 165 ps
       at a centre of 518 ps. The plan and its rebalance remove only top-up
       stages, so the classifier's mean lands 20 to 32 ps late.
     - medium
     - The classifier's ``clk`` and ``rst_n`` pins move to the west end of
       its north edge, facing channel A at the port's height. The trunk is
       then about 91 um with two ``BUFx12f`` (135 ps in the second layouts),
       and ``BUFx4`` stages make up the rest.
     - the top's clock plan log (``runs/layout_3.rst``): the classifier's
       pin at 232.3 ps after a two-buffer trunk and four stages, against
       its target of 237.3 ps; flat insertion and skew script
   * - 23
     - The credit loop keeps a top register at each slice's pin edge for
       every enqueue and credit return (416 flops in the four enqueue
       ports), and the ring node's core side stands at the south end of the
       lower vertical channel. These sinks lie up to 307 um (S3's pin edge)
       and about 365 um from the clock port, so the top's tree still spans
       the die as in the second layouts, where routing lengthened it by
       about 130 ps. Moved into the region instead, an enqueue register
       would drive the far pin of S1 or S3 over 133 um in about 166 ps at SS
       with the derate, which leaves 34 ps of the slice's 200 ps budget for
       a clock offset that the window allows up to 50 ps.
     - medium
     - Only the region's registers share the short tree. The clock plan
       takes every leaf whose registers all belong to one slice's enqueue
       port or request fifo off the tree and feeds it from a branch off that
       slice's trunk, delayed to the window's centre and timed like a
       partition pin, and the rebalance after global routing times the
       branches again. On the second layouts' top this moved 890 registers
       in 89 leaves. The ring node's core side stays on the main tree.
     - the top's clock plan log for each branch; flat insertion and skew
       script (the top's registers)
   * - 24
     - The classifier's band below the SRAM row is 42.1 um tall and holds
       878 M4 and 580 M6 tracks clear of straps. The cell path of the four
       lanes (1,160 bits in and 1,268 out) takes 87% of them before any lane
       logic. Above the band only M6 runs east (610 tracks), because the
       SRAMs block M1 to M4, and 358 of the west edge's and 406 of the east
       edge's M4 pins sit above the band, in front of a column of 15.9 um
       with 308 free M5 tracks, half the column of the second layouts.
     - medium
     - The band grows to 44 um, so that the band and M6 over the row give
       about 2,130 tracks and the cell path takes under 60% of them. The
       classifier becomes about 126 x 91 um at 54%, and the middle row and
       the die grow by 4 um. Its global route at the new outline must show
       no horizontal overflow at the SRAM columns before the top is placed.
     - classifier global route at the new outline (``runs/layout_3.rst``):
       65 units of overflow in 48 gcells, all just below the SRAM row
       between x = 50 and 90 um, and none in the band's lower part
   * - 25
     - The specification still describes the classifier as wide as the slice
       row (206 x 87 um), a 49 um classifier edge whose pins spill onto the
       north and south edges, and the 450 to 550 ps window with pins at
       500 ps less the partition's mean. On the plan no classifier pin
       spills, since the fullest lane takes 46% of its tracks. The floorplan
       chapter's strap table gives the slice 8.64 um and 1.9 mV, where the
       plan gives 10.8 um, 50.2 mW and 3.4 mV, and the top 1.5 mV in the V6
       cuts, where the plan gives 1.76 mV.
     - low
     - The specification's outline, floorplan and clock sections and the
       chapter's strap table follow the plan.
     - the floorplan script's printed estimates at the next plan run
   * - 26
     - The top is 8.064 + 213.096 + 11.16 = 232.32 um wide. The west strip
       was widened to 8 um for the ``ig_`` input and hold buffers
       (``DPL-0036``), which now stand in the region, and beside the slices
       it carries only the clock trunks. A 3 um strip gives 227.33 um and a
       die 2,100 um2 (2.2%) smaller.
     - low
     - The west strip returns to 3 um, so that the outline grows only as the
       partitions need.
     - top placement of the closure pass, legal with no failure
       (``runs/layout_3.rst``); floorplan check (channel widths)
