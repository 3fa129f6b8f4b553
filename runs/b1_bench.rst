B1 top bench
============

B1's top bench is ``tb/voq_writer_tb.sv`` with ``eco/b1/tb_voq_writer_tb.patch``
applied by ``make b1-tb`` to a copy in ``build/b1/tb``, as ``make b1-rtl``
patches its copy of ``rtl/``, with no fuzz. ``make b1-bench`` compiles it with
Verilator 5.046 and the flags of sign-off's ``bench`` step, with the
project's models of the SRAMs and the clock gate in place of sign-off's own.
It builds on B1's RTL unless ``B1_BENCH_RTL`` names another copy, and runs
the runs of B1's design description (``eco/b1_designs.sh``) with ``+trace``.
These are A0's twelve, four of which continue with a B1 test (``+then``),
because sign-off takes twelve runs at most. ``B1_RUNS`` names tests to run
alone instead. Every trace is replayed through ``check_trace.py --stepping
b1``, and the target fails if a run or a replay fails.

The patch makes the whole bench follow B1's rules:

- Every request of class 0 to 5 is checked against the fabric scheduler's
  count (8, less the slice's requests, plus the credits returned in earlier
  cycles), which must be at least 2.
- The bench follows the invalid map entry flag at the ports, as the interface
  manual's outcome table gives it. Each start written on ``pb_wr_valid`` with
  an entry whose valid bit is clear sets it. A ``CLS_STATUS`` write clears
  the starts written before its request frame ended, and leaves those
  written before its response ended open. A read returns 1 for a start
  written before its request frame ended, and either value for one written
  before its response ended. The reads of ``CLS_STATUS`` in ``b1_flag`` and
  the final read of every run must fit, so the ``map`` run ends on a set
  flag. A start accepted during a map commit whose two words differ in the
  valid bit leaves the flag unknown until the next clear.
- The ``queue`` and ``bitmap`` runs spend a slice's last credit on a class 7
  packet, and the ``credits`` run allows one credit left while returns are
  withheld.

.. list-table:: B1 runs
   :header-rows: 1

   * - test (run)
     - content
   * - ``b1_class`` (``credits``)
     - every class at 2, 1 and 0 credits held, the slice rotating, with the
       other credits spent on class 7 packets. A class 0 to 5 queue must be
       requested within 80 cycles at 2 credits and not at 1 or 0, class 6 and
       7 at 2 and 1 and not at 0. ``REQ_CREDITS`` is read back, and the
       waiting packet is requested once the credits return.
   * - ``b1_hold`` (``queue``)
     - in each slice, one packet to every class of four destinations of one
       scan group in each of 8 rounds, while the bench returns a credit only
       when the slice has none. Classes 6 and 7 must be requested in every
       round and every class 0 to 5 packet must still wait (the first waits
       1,816 cycles in each slice), then all of them are requested when the
       credits return.
   * - ``b1_hold_groups`` (``bitmap``)
     - as ``b1_hold``, with the four destinations in four scan groups of the
       slice and their queues at different bit positions of each group
   * - ``b1_flag`` (``map``)
     - starts to valid entries and continuation cells that name invalid ones
       (flag stays clear). A start with an invalid entry on each lane, from
       the low and the high half of a word whose other half is valid, read
       twice, cleared and read. Starts on all four lanes in one cycle. A
       start written 2 cycles before a clearing frame ends (cleared) and 2
       after its response (kept). The edge of a read and of a write, found by
       bisection (below). Starts written 3 cycles before to 3 cycles after the
       write's edge, and one at the edge from each half on every lane. A core
       reset clears the flag and keeps the map.

Runs
----

All runs were made from an export of commit ``cd046f4``, seed 1, with two
threads::

  make b1-bench NUM_CORES=2
  make b1-bench NUM_CORES=2 B1_BENCH_RTL=rtl B1_BENCH=build/b1/bench_a0

The first took 2 min 7 s, the second 1 min 58 s, build included. Each
B1 run takes at most 21 us of simulated time and 1.1 s. The write to
``CLS_STATUS`` reached the classifier 46 cycles after its frame started.

.. list-table:: Results
   :header-rows: 1

   * - run
     - B1's RTL
     - A0's RTL
   * - A0's twelve runs
     - bench and model pass
     - ``map`` and ``credits`` fail, the other ten pass
   * - ``b1_class``
     - pass
     - fail
   * - ``b1_hold``
     - pass
     - fail
   * - ``b1_hold_groups``
     - fail
     - fail
   * - ``b1_flag``
     - pass
     - fail

On B1's RTL (bench and model)::

  b1_class: BENCH PASS / MODEL PASS cells=192 writes=192 packets=192 links=164 requests=192 grants=28 credits=192 frames=81 resets=0
  b1_hold: BENCH PASS / MODEL PASS cells=1052 writes=1052 packets=1052 links=924 requests=380 grants=128 credits=380 frames=47 resets=0
  b1_hold_groups: BENCH FAIL cycle 5236: voq 226: 0 of 1 packets requested after 600 cycles / MODEL FAIL the trace has no END line
  b1_flag: BENCH PASS / MODEL PASS cells=57 writes=57 packets=45 links=0 requests=45 grants=45 credits=45 frames=156 resets=1

On A0's RTL, which requests classes 0 to 5 with one credit and never sets
the flag::

  map: BENCH FAIL cycle 7720: ring: CLS_STATUS[0] reads 0, the starts and clears at the classifier give 1 (read in cycle 7662)
  credits: BENCH FAIL cycle 3600: request lane 1 voq c18: class 0 took the last credit of slice 3 (request 8, 0 credits returned)
  b1_class: BENCH FAIL cycle 6219: request lane 0 voq 028: class 0 took the last credit of slice 1 (request 22, 14 credits returned)
  b1_hold: BENCH FAIL cycle 3816: request lane 0 voq 001: class 1 took the last credit of slice 0 (request 8, 0 credits returned)
  b1_hold_groups: BENCH FAIL cycle 4655: request lane 0 voq 220: class 0 took the last credit of slice 0 (request 8, 0 credits returned)
  b1_flag: BENCH FAIL cycle 5568: ring: CLS_STATUS[0] reads 0, the starts and clears at the classifier give 1 (read in cycle 5510)

The model's B1 stepping fails each of these at the same request or read.

Miss: the last credit with queues in several scan groups
---------------------------------------------------------

``b1_hold_groups`` fails on B1's RTL and stays in as a miss. With one credit
held, slice 0 made no request in 600 cycles although every class 6 and 7
queue of the four destinations waited. The scan keeps one ``bit_pointer``
for all groups, and a refused offer leaves its queue's active bit set. Here
the groups take turns in the first stage, and in each the first set bit at
or after the pointer is the class 0 queue at the group's lowest position, so
the pointer wraps back to it in every turn and only class 0 queues are ever
offered. In A0 such an offer is requested and its bit cleared, so the scan
moves on, and with no credit nothing could be requested anyway. In B1 the
class 6 and 7 queues never get the kept credit until a returned credit lets
the class 0 queues go. ``b1_hold``, whose queues share one group, passes
because the pointer walks the group. The replay cannot see this, because the
model checks no request latency. The RTL is unchanged.

Checks seen to fail
-------------------

Four copies of B1's RTL, each with one edit, were run through ``b1_class``,
``b1_hold`` and ``b1_flag`` (``B1_RUNS``, ``B1_BENCH_RTL``). The bench caught
every edit. The replay of the first found no mismatch before the bench
stopped, because the model allows either value for a start written while the
clearing frame is answered.

.. list-table:: Edited RTL
   :header-rows: 1

   * - edit
     - failing run and line
   * - the clear wins over a start in its cycle
     - ``b1_flag``, at the start in the cycle of the clear: ``CLS_STATUS[0] reads 0, the starts and clears at the classifier give 1``
   * - lane 3's ``invalid_start`` not connected
     - ``b1_flag``, first start on lane 3
   * - bit 31 of the word used for both halves
     - ``b1_flag``, after starts to valid entries beside invalid ones: ``CLS_STATUS[0] reads 1, the starts and clears at the classifier give 0``
   * - threshold 2 for every class
     - ``b1_class`` (``class 6 not requested in 80 cycles while slice 3 holds 1 credits``) and ``b1_hold``

``make b1-tb`` was run once on a ``tb/`` whose final ``CLS_STATUS`` read had
been edited, and stopped with ``B1 patch eco/b1/tb_voq_writer_tb.patch does
not apply to tb/``.

Not run: other seeds, sign-off's ``bench`` step (its design file lists A0's
runs on A0's RTL), coverage and mutants on B1's RTL, and gate-level
simulation.

Scan fix for the last credit
----------------------------

The miss above is fixed in B1's RTL by ``eco/b1/slice_scan.patch`` and a
second hunk in ``eco/b1/voq_slice.patch`` (*Stepping B1*, Last-credit scan).
While the slice holds fewer than two request credits, the scan stays in one
group until it has offered bit 31, and bits 31, 0 and 1 of every group read
as set, so each group is walked from bit 2 upwards and no group's low class
0 queue can hold the shared ``bit_pointer``.

The runs were made from an export of commit ``8456af8`` with the two patches,
seed 1, two threads. Since ``cd046f4`` the twelve A0 runs have gained
``burst_grants`` and lost ``reset_transfer``. ::

  make b1-rtl b1-lint b1-unit NUM_CORES=2
  make b1-bench NUM_CORES=2
  make b1-bench NUM_CORES=2 B1_BENCH_RTL=build/old/rtl B1_BENCH=build/old/bench
  make model-test

``build/old/rtl`` is B1's RTL without the scan change, as the patches of
``8456af8`` give it. The patches apply with no fuzz and no offset, the lint
is clean, every unit bench passes and ``model-test`` runs 29 tests, all
passing. ``make b1-bench`` took 2 min 16 s and every run passes bench and
replay::

  b1_class: BENCH PASS / MODEL PASS cells=192 writes=192 packets=192 links=164 requests=192 grants=28 credits=192 frames=81 resets=0
  b1_hold: BENCH PASS / MODEL PASS cells=1052 writes=1052 packets=1052 links=924 requests=380 grants=128 credits=380 frames=47 resets=0
  b1_hold_groups: BENCH PASS / MODEL PASS cells=1052 writes=1052 packets=1052 links=920 requests=380 grants=132 credits=380 frames=55 resets=0
  b1_flag: BENCH PASS / MODEL PASS cells=57 writes=57 packets=45 links=0 requests=45 grants=45 credits=45 frames=156 resets=1

The wait below is the largest number of cycles from a cell's ``PBW`` line to
the ``REQ`` line of its request, taken from the traces, for classes 6 and 7.

.. list-table:: B1's runs before and after the scan fix
   :header-rows: 1

   * - run
     - before
     - after
   * - A0's twelve runs
     - pass
     - pass
   * - ``b1_class``
     - pass, 13,916 cycles
     - pass, 13,924 cycles
   * - ``b1_hold``
     - pass, 13,304 cycles, waits 94 (class 6) and 121 (class 7)
     - pass, 13,404 cycles, waits 105 and 128
   * - ``b1_hold_groups``
     - fail: ``voq 226: 0 of 1 packets requested after 600 cycles``
     - pass, 13,888 cycles, waits 118 and 84
   * - ``b1_flag``
     - pass, 16,816 cycles
     - pass, 16,816 cycles

The change acts only while a slice's counter is below 2. A copy of the fixed
RTL that counted those cycles in each slice found none in ``multicell`` and
``b1_flag``, whose cycle counts are unchanged, and 3 in ``ring``, also
unchanged. Every other A0 run has such cycles (from 15 in ``reset_core`` to
13,183 in ``credits``) and ends between 32 cycles earlier (``reset_core``)
and 320 later (``bitmap``). The
``workload`` run's steady rate goes from 3.9928 to 3.9943 starts a cycle.

Three copies of the fixed RTL, each with one edit, were run through
``b1_class``, ``b1_hold`` and ``b1_hold_groups``. ``b1_hold_groups`` fails on
each and the other two pass, because their queues share one group.

.. list-table:: Edited scan
   :header-rows: 1

   * - edit
     - ``b1_hold_groups``
   * - bit 1 not forced
     - ``voq 386: 0 of 1 packets requested after 600 cycles``
   * - bit 31 not forced
     - ``voq 2c6: 0 of 1 packets requested after 600 cycles``
   * - ``group_hold`` tied to 0
     - ``voq 226: 0 of 1 packets requested after 600 cycles``

The slack figures of *Stepping B1* were read with OpenROAD from the first
layout pass's ``6_final.odb``, ``6_final.sdc`` and ``6_final.spef`` of the
slice, with the slow libraries that the flow's final report reads.

Not run: the slice's ECO script and its equivalence proof on this change,
whose limit of 4 spare gates (``eco/voq_slice_b1.tcl``) is below the
change's count, timing of the patched database, other seeds, and the items
not run above.

Ports only, within twelve runs
------------------------------

Sign-off's ``design`` check failed on B1's three configurations for two
reasons. ``bench/inside`` found the patched bench reading
``dut.u_classifier.cfg_*`` to follow the flag, and ``bench/runs`` counted 16
runs against a limit of 12 once B1's four runs were added. The limit is
locked, so the bench was changed instead.

The bench now follows the flag at the ports, by the interface manual's
outcome table, with the request frame's end and the response's end as the
bounds of each access. What the old bench took from the register port, the
cycle in which a clear reaches the classifier, is found over the ring.
``b1_flag`` bisects the offset, from the end of a request frame, of the first
start that a read of ``CLS_STATUS`` misses and of the first that outlives a
write. A read and a write take the same path to the register port, so the
two offsets are equal exactly when a start in the cycle of the clear is
kept. The run then places starts from 3 cycles before to 3 cycles after the
write's offset, and one at the offset from each half on every lane, as
before.

B1's four tests run after the A0 test of the same logic in its run
(``+then``): ``b1_class`` after ``credits``, ``b1_hold`` after ``queue``,
``b1_hold_groups`` after ``bitmap`` and ``b1_flag`` after ``map``. Each B1
test starts from the state that the A0 test leaves after its drain, and
``b1_flag`` first clears the flag that ``map`` leaves set. Every run of A0's
list stays, so nothing that the A0 runs check is lost, and
``eco/b1_designs.sh`` stops if one of the four A0 runs is renamed.

The runs were made on B1's RTL with seed 1 and two threads::

  make b1-bench NUM_CORES=2 B1_RTL=build/b1dev/rtl B1_TB=build/b1dev/tb \
    B1_BENCH=build/b1dev/bench B1_DESIGNS=build/b1dev/designs

The target took 5 min 8 s, and every run passes bench and replay::

  test=workload: BENCH PASS / MODEL PASS cells=9875 writes=9875 packets=9875 links=7941 requests=3815 grants=3402 credits=3815 frames=55 resets=0
  test=queue,then=b1_hold: BENCH PASS / MODEL PASS cells=5298 writes=5298 packets=5294 links=5124 requests=452 grants=198 credits=452 frames=78 resets=0
  test=map,then=b1_flag: BENCH PASS / MODEL PASS cells=10073 writes=10073 packets=10061 links=8640 requests=4544 grants=3143 credits=4544 frames=272 resets=1
  test=multicell: BENCH PASS / MODEL PASS cells=1777 writes=1777 packets=411 links=27 requests=406 grants=408 credits=406 frames=27 resets=0
  test=credits,then=b1_class: BENCH PASS / MODEL PASS cells=11657 writes=11657 packets=9786 links=8372 requests=3175 grants=1581 credits=3175 frames=123 resets=1
  test=reset_core: BENCH PASS / MODEL PASS cells=10208 writes=10180 packets=5127 links=2075 requests=4238 grants=3790 credits=4178 frames=46 resets=6
  test=reset_ring: BENCH PASS / MODEL PASS cells=44294 writes=44294 packets=44294 links=31215 requests=34435 grants=26428 credits=34435 frames=378 resets=27
  test=reset_both: BENCH PASS / MODEL PASS cells=7275 writes=7272 packets=3700 links=1631 requests=3048 grants=2650 credits=3006 frames=48 resets=3
  test=ring: BENCH PASS / MODEL PASS cells=6861 writes=6861 packets=6861 links=2089 requests=6128 grants=6043 credits=6128 frames=117 resets=0
  test=bitmap,then=b1_hold_groups: BENCH PASS / MODEL PASS cells=6956 writes=6956 packets=6956 links=4776 requests=2460 grants=2200 credits=2460 frames=311 resets=0
  test=bank: BENCH PASS / MODEL PASS cells=18184 writes=18184 packets=18184 links=17336 requests=4232 grants=1116 credits=4232 frames=203 resets=0
  test=burst_grants: BENCH PASS / MODEL PASS cells=18368 writes=18368 packets=18368 links=17663 requests=3787 grants=3989 credits=3787 frames=75 resets=0

``b1_flag`` prints ``CLS_STATUS: a start 18 cycles after the request frame
is missed by a read and outlives a write (18)``. Without ``+trace`` the
twelve runs take 30.8 s of CPU together, under sign-off's 40 s.

.. list-table:: The runs that carry a B1 test
   :header-rows: 1

   * - run
     - cycles
     - CPU, no trace
   * - ``queue`` then ``b1_hold``
     - 19,628
     - 2.0 s
   * - ``map`` then ``b1_flag``
     - 29,476
     - 3.7 s
   * - ``credits`` then ``b1_class``
     - 27,848
     - 3.6 s
   * - ``bitmap`` then ``b1_hold_groups``
     - 48,356
     - 4.4 s

The port-level check was seen to fail once. A copy of B1's RTL in which the
clear wins over a start in its cycle (``invalid_map <= ((|invalid_start) |
invalid_map) & ~status_write``) was run through ``b1_flag`` alone
(``B1_RUNS=b1_flag B1_BENCH_RTL=...``)::

  test=b1_flag: BENCH FAIL cycle 14636: ring: a start 18 cycles after a read's frame is missed by it, while one needs 19 after a write's frame to outlive it / MODEL FAIL the trace has no END line

``eco/b1_designs.sh`` was run once on design descriptions without a
``credits`` run and stopped with ``b1_designs: A0's bench has no run
+test=credits to carry b1_class``.

Sign-off's ``lock`` and ``design`` then pass on all three B1 configurations,
with ``bench/runs`` at 12 of 12 and ``bench/inside`` at 0::

  signoff run signoff/LEVEL_b1.toml --only lock,design -j 1 --out build/signoff/b1dev_design_NAME \
    -D designs=build/b1dev/designs

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 10 s
  SIGNOFF PARTIAL voq_slice_b1 (not signed off): 2 passed; not run: bench, coverage, ...

Both checks need only the sources, so nothing of them was left out for want
of a routed database. Sign-off's ``bench`` step, which also needs only the
sources, passes on the top's B1 configuration::

  signoff run signoff/voq_writer_b1.toml --only bench -j 1 --out build/signoff/b1dev_bench_top -D designs=build/b1dev/designs

  PASS  bench        16 of 16 items passed, 186 s
  figures: bench_starts_per_cycle=3.9943 bench_steady_start_ns=4693.8 bench_steady_end_ns=7535 bench_cycles=7244

Not run: sign-off's ``coverage`` and ``mutants`` on B1's RTL, its ``bench``
on the partitions' B1 configurations, the runs on A0's RTL with the new
bench, other seeds, and every check that needs B1's netlists or layouts.
