Model checking
==============

Two Murphi models check the request protocol and the slice's update pipeline
before and beside the RTL. Both are checked with rumur. ``make model`` runs
``model/murphi/run.sh``, which generates each verifier, compiles it with
``cc -O2 -mcx16`` with the state unpacked for speed, runs it on four threads
(``MURPHI_THREADS`` sets another count) under a limit of five minutes and
fails on any error, on a model that gives no result within the limit, and
when rumur is missing. The models are run outside CI.

Idle fields are undefined in both models (an empty FIFO entry, the head of a
queue without an unrequested packet, a register word that no later stage
reads), so that states differ only in what the design can still observe.
Reading such a field is an error in rumur, which also checks that no rule
uses a value that the design would not hold.

Request protocol model
----------------------

The model ``messages.m`` covers the request credits, the top's request
FIFOs and arbiter, the fabric scheduler and the grants, with the slices'
queue state reduced to counts. Every component acts in its own rules, so
every order of delivery and every latency is covered.

.. list-table:: Request protocol model
   :header-rows: 1

   * - item
     - model
     - design
   * - slices
     - 2, one queue each
     - 4, 1,024 queues each
   * - request credits and request FIFO entries per slice
     - 2
     - 8
   * - request lanes
     - 1
     - 2
   * - request cap
     - 2 packets
     - 4,095 packets
   * - packets per queue
     - 3
     - 65,535
   * - core resets per run
     - 1
     - any

Two slices share one request lane, so that a FIFO can lose arbitration as
with four slices on two lanes. A slice requests while it holds a credit and
its queue has unrequested packets, and a capped request leaves the queue
chained. The arbiter serves one FIFO per cycle in rotating order. The
scheduler takes requests, returns each credit at any later time and grants
any number of requested packets. A core reset enters the slices, the top and
the scheduler one at a time in any order. Messages keep moving between the
levels that are not yet in reset, and a message that reaches a level in reset
is dropped. The reset is released once every level is in reset, because all
levels are in reset together for most of the 32-cycle minimum. Each slice then
ends its sweep and loads its credits at an arbitrary later point.

These conditions are errors: a request FIFO overflow, a request credit
returned to a slice that holds all its credits or has not ended its sweep, a
request that reaches the scheduler beyond the slice's credits, a chained
request of a queue that the scheduler has not seen since reset, a grant for
more than the requested packets, and a FIFO passed over by the arbiter in two
successive cycles. Invariants hold the credits of each slice at exactly
``REQ_CREDITS`` after the sweep (held by the slice, in its FIFO, at the
scheduler or returning) and the packets of each queue (unrequested, waiting
in the FIFO, outstanding at the scheduler or being granted). A liveness
property requires that every state can reach, without a further reset, a
state where every packet has been requested and granted and every credit is
back at its slice.

Pipeline model
--------------

The model ``pipeline.m`` follows the slice pipeline chapter (*Slice
pipeline*) cycle by cycle. One rule is one clock cycle, and its parameters
are the inputs of the cycle. It holds one bank with three queues (rows), two
sources, each with its FIFO head register and the entries behind it, the
grant register with ``grant_held`` and the grant skid, the scan offer held
in E1 with its turn, the bank lane and the shared updater through E1 to E4
with ``deferred``, ``landed1``, ``landed2_word``, ``bank_data`` and
``shared_e3_forward``, and the 1R1W macro, which returns the old word when a
read and a write meet on one row at one edge. Grant placement (G0 to G4,
with the merge into a grant-only update in E2, the shared updater's reach and
G4's one-cycle wait) with the test of a bank clear for the enqueue queue,
scan placement (S1 to S5), the reads of both lanes outside the window, both
forwarding tables, the write port table with the results that are not
written, and the update equations are modelled as written.

Three queues are the fewest that reach the bank clear test. With two, the
grant or offer that G3 or S3 sends to the shared updater is the only queue
besides the enqueue queue and is in no bank lane register, so every valid
bank lane register holds the enqueue queue and the test always passes.

.. list-table:: Pipeline model
   :header-rows: 1

   * - item
     - model
     - design
   * - queues in the bank
     - 3
     - 128
   * - sources and FIFO depth
     - 2, the head and one entry behind it
     - 4, the head and ``ENQ_FIFO_DEPTH - 1`` entries behind it
   * - pending and unrequested counts
     - 0 to 2
     - 16 bits
   * - request cap
     - 1 packet (the ``U[15:12] != 0`` test becomes ``U > 1``)
     - 4,095 packets
   * - grant count
     - 1, and 0 for the second queue while a run meets the conditions of
       the bound on waiting (below); two merged grants add up
     - 0 to 16,383, and up to 32,766 merged
   * - input events per run
     - 5 (enqueues, scan offers and grants)
     - unbounded
   * - packets at the start
     - one requested packet in the third queue
     - none
   * - ``scan_turn`` at the start
     - free
     - 0 after reset, either value later

The third queue starts with one requested packet, so that a grant of it
costs one input event instead of three. The turn of a waiting offer starts
free, because after a long run it can have either value, and a fixed start
would need a second contention, beyond five events, to reach S4. A sequential queue is kept beside the pipeline, with the packets of each
queue in order and the rules of the interface manual (grant, then request,
then enqueues in ascending source order). In every cycle the model checks
that the word each lane takes from forwarding or from the bank equals the
sequential queue's state, that the word computed by the equations equals the
state after the update, that every request has the sequential count, head and
head-valid bit, and that every link is written behind the queue's current
tail and chains the same-cycle enqueues in ascending source order. It also
checks that the bank issues one read a cycle at most, that an update of
either lane without a read always finds a forwarding source, that the two
lanes never hold one queue in E3, that ``deferred`` never has to keep two
rows, that a shared result is never written while an older result of its
queue waits in ``deferred``, that an enqueue head is passed over for another
source in one cycle at most outside the cycles in which G4 or S4 takes the
bank, that the bank holds the sequential state whenever the pipeline is
empty, and that no FIFO entry waits behind an empty head register. After the
last input every grant must be placed, every enqueue taken, the held offer
placed and every deferred write landed within 12 cycles.

The wait of an enqueue head is checked in every cycle, G4 included, in three
ways. G4 may take the bank from a waiting head only when its grant has
already waited, the skid holds a grant or an offer waits in the bank. While
the run's grants keep the fabric scheduler's rule, the bank pops a head in
at least one of every four cycles in which it has one, and a held offer
waits at most 12 cycles. While a run meets the conditions of the slice
chapter's bound for a burst beside grants, every head is popped in the first
cycle in which it is valid. The model's run meets them while only
the first queue is enqueued, once or twice in every cycle from its first
enqueue to its last, a grant arrives in every cycle from the first grant on,
no grant names the first queue, and no scan offer names another queue. The
grants of such a run name the second queue with a count of 0 or the third
queue with its requested packet, so the grants of a run can name one queue
or two.

Inputs are free in every cycle within the run's event budget. The scan offer
can name either queue in any cycle, which covers stale offers, and the request
gate passes or refuses freely. A grant names requested packets only.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``messages.m``
     - 3,272,371
     - 24,913,500
     - 72 s on two threads
     - no error
   * - ``pipeline.m``
     - 2,293,844
     - 6,787,160
     - 250 s on three threads
     - no error

Neither model found a counterexample to the protocol or to the pipeline
chapter. With the cap of five input events the pipeline model reaches every
placement rule: G0, G1 with the enqueue queue and G1 into a grant-only update
of either lane, both outcomes of G2, G3 with the grant's queue and with the
enqueue queue in the window, G4's wait, G4 taking the bank for the shared
updater and for the bank lane, S1 to S3 for new and for waiting offers and
beside a grant, S4 for the shared updater and for the bank lane, S5 and a
contention lost to the heads. It reaches a shared update without a read, the
shared updater taking a queue whose bank lane result is in ``e3`` or ``e4``,
a bank clear for the enqueue queue only because the grant supersedes a
shared result, bank lane and shared results that are not written, a shared
update that forwards an unwritten ``shared_e4``, deferred writes that are
loaded, written and dropped, and a bank that pops no head in two cycles in a
row. A held offer waits up to three cycles. In the FIFOs it reaches a push
behind the head, a head refilled from behind in the cycle of a push, and a
push into the head register in the cycle in which the head is popped.

Each of these checks was seen to fail on a planted fault. With G4's wait
removed, the pipeline model stops in the second cycle, where a grant takes
the bank from a head beside an empty skid. With the ``landed1_row`` match
removed from the bank lane's E2 compare, it stops in the sixth cycle at a
bank lane update without a read that finds no forwarding source. With the
match of an unwritten ``shared_e4`` removed from the shared updater's E2
compare, or with the shared updater allowed to take a queue whose bank lane
result in ``e3`` or ``e4`` is deferred, it stops in the fifth cycle at a
shared update without a read that finds no source. With a bank lane result
left unwritten while ``e2`` holds its row, it stops in the fifth cycle at a
bank lane update without a read that finds no source. With the ``e4`` term
removed from the bank clear test the model finds no error, as the terms of
that test need more input events than a run has (below). With the request
FIFO one entry short of the credit limit, the request protocol model stops
with a FIFO overflow.

Decisions
---------

The chapter on the slice pipeline left these points open, and the models
settle them as follows.

* The interface manual makes the first enqueued packet the head "if no packet
  was unrequested". The pipeline chapter reads this as no packet unrequested
  after the same cycle's request, and the sequential queue follows it, because
  the head must name the first unrequested packet.
* ``landed2_word`` has no valid bit or row. It is used only when the update
  matched ``landed1_row`` in E2, and the model holds it only then.
* An enqueue head waits while G4 takes the bank for a grant, which it does
  only for a grant that has already waited once, beside a full skid or beside
  an offer waiting in the bank, or while S4 takes it for a waiting offer. The
  model checks that rule in every cycle, the slice chapter's bound for a
  burst beside a grant in every cycle, and, while the grants keep the fabric
  scheduler's rule, the bounds on a bank's pops and on a held offer. Grants
  to different queues of the bank in consecutive cycles can take its read
  port in every cycle, and the heads and offers that need it then wait for a
  cycle without such a grant.
* With one bank in the model, a scan offer in a cycle with a grant always
  meets the grant's bank, and it is held (S5) unless the grant is placed by
  G0 or G1. A grant for another bank leaves the offer's bank as in a cycle
  without a grant, except that the shared updater goes to the grant unless
  the offer has waited, which is the same as a cycle in which the offer is
  held or placed by S4. The model therefore covers an offer beside a grant
  for another bank without a second bank.
* A push that finds the head popped and an entry behind it goes behind, and
  the oldest entry moves to the head in the same cycle, so the push never
  overtakes an entry.
* The top's arbiter sends at most one request of a slice in a cycle, so that
  two requests of one VOQ never leave on the two lanes of one cycle.
* The fabric scheduler keeps the last packet of each VOQ's latest request
  until a core reset, also after it has granted every requested packet,
  because a later request with ``req_head_valid`` at 0 continues from it.

What the models leave out
-------------------------

The request protocol model has no packet pointers, link writes, request
gate classes or enqueue credits, and it assumes that the scheduler and the
block share ``rst_n``. The pipeline model has one bank, so it leaves out the
shared updater's choice among banks, a grant that takes its bank lane while
an offer in another bank keeps the shared updater, and the scan's bitmap and
rotating pointers, whose bound rests on the argument in the slice chapter's
Scan section. It has no sweep, reset, register access or request credits, no
grant of more than the requested packets (``GRANT_ERROR``), no grant of more
than one packet. A run ends after five input events, so a same-queue burst is at most a few updates long and
sustained bursts are covered only up to that length. A grant in every cycle
lasts at most four cycles, so the bound on waiting is checked over the first
cycles of a burst beside grants, where the grant waits and the skid fills,
and the steady state after them rests on the argument in the slice chapter.
For the same reason a run reaches a bank without a pop in two cycles in a row
and an offer held for three, so the bounds of four and 12 cycles beside
grants that keep the rule rest on that argument too. Each term of the bank
clear test guards a case that needs six or seven input events to arise (a
row other than the enqueue queue left in ``deferred``, or in ``e2`` to
``e4`` beside a shared update of the same stage, when a grant or an offer
reaches G3 or S3). The model reaches every placement that these terms allow
but not a run in which a missing term leaves two rows for ``deferred``, so
the terms rest on the argument in the chapter's section on the bank write.
Packets are named by their source alone, so the model does not check the
order of two packets of one source. The ordering between a link write
reaching the packet buffer and the request that depends on it reaching the
fabric scheduler is left to the latency table of the specification.
