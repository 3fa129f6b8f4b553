The slice's mends, and the partitions laid out again
=====================================================

Runs of this record: the slice's RTL mends (scan, grant and offer
placement, initial credits) with their unit-bench cases, the area that the
mends cost and its cut, the classifier laid out again from a clean build
folder (its RTL is unchanged), and the slice's first layouts on the mended
RTL. No earlier database was at hand, so every level is built anew. The
scripts are those of commit ``9622aa0`` and the commits named below.

The slice's three defects
-------------------------

Six cases in the slice unit bench (``tests/unit/slice/``), each run at
``ENQ_FIFO_DEPTH`` 4, 5 and 8, were written against the slice chapter's
bounds and run first on the RTL of ``9622aa0``. Their failing lines at
depth 4::

    scan_three_queues: requests of queues 38, 14 and 22: 748 748 1
    ERROR cycle 7007: queue 22 waited 1506 cycles for a request beyond the scan's waits, bound 1029
    ERROR cycle 10252: queue 388 waited 2823 cycles for a request beyond the scan's waits, bound 1029   (scan_workload)
    ERROR cycle 13951: source 0 head waited 1577 cycles, bound 16                                       (grant_stream_backlog)
    ERROR cycle 17999: source 0 head waited 2038 cycles, bound 16                                       (zero_grant_stream)
    ERROR cycle 21006: queue 74 waited 1599 cycles for a request beyond the scan's waits, bound 1029    (burst_grant_stream)

and at depth 8, with the slice's own assertion (``voq_slice.sv``, no pop
during the initial return) firing first and the run continued past it::

    ERROR cycle 7134: source 0: 5 initial credits in a run of 8 pulses with 3 pops
    ERROR cycle 21293: source 0 ends with 4 credits, expected 8
    TEST initial_credits FAIL (8 errors)

The bound of 1,029 cycles in these runs is the one that the slice chapter
gave with per-group pointers (1,026 cycles to the offer, three to the
request). With the shared-pointer walk below the chapter gives 1,025 cycles
to the offer, and the bench now checks 1,028, which every failing wait above
also exceeds.

Commit ``bb505d3`` mended the three causes: a bit pointer per scan group;
grant and offer placement in which a grant of 0 makes no update, a grant
joins a grant-only update of its queue in E2, the shared updater takes a
queue that the bank lane holds where the write port forwards it, a result
that a younger update of its queue has taken is not written, and an offer
that is not placed waits in E1 and then takes its turn; and one initial
credit count per source. The interface now states the rule on the fabric
scheduler (no grants for two different queues of one bank of a slice in
consecutive cycles) and the bounds that hold under it. All six cases pass
at the three depths, with at most 5 cycles of head wait against 16 and 385
cycles of request wait beyond the scan's waits against 1,029. The Murphi
pipeline model with the new rules passed (2,293,844 states, 262 s on three
threads).

The cases drive the slice alone. Cases (a) and (b) check the slice's head
waits and lane stalls, not the classifier's lane stopping for every slice,
and the top bench has no run of them, since sign-off takes twelve runs and
the bench has twelve. The older unit cases and the top bench's random
grants do not keep the new grant rule; they check that every grant is
placed in full and in order, which the interface still promises, and no
waiting bound.

The area of the mends
---------------------

The mended slice's synthesis grew from 6,771.9 to 6,984.1 um2 (ORFS
synthesis, macros included) and from 5,114 to 5,300 flops, and the
floorplan check in CI failed::

    utilization 55.15% (cells 5575 um2 and 478 um2 of repair to come, macros 2247 um2, core 15051 um2), target 52 +/- 2
    FAIL: utilization 55.15% is off the target 52%

The die stood at the specification's die-area goal (15,300 um2), so only
the cells could give. Measured by synthesis:

.. list-table::
   :header-rows: 1

   * - version
     - area (um2)
     - flops
   * - ``9622aa0``, before the mends
     - 6,771.9
     - 5,114
   * - ``bb505d3``, per-group pointers
     - 6,984.1
     - 5,300
   * - one shared pointer, each group visit from bit 0
     - 6,871.4
     - 5,134
   * - and the walked group kept one-hot
     - 6,768.5
     - 5,161
   * - and a bitmap bit cleared by any write, set by a write of 1 (``0fc2432``)
     - 6,560.6
     - 5,161

The pre-mend slice files with the new scan read 6,772.5 um2, so the
placement mends cost about 99 um2. On ``0fc2432`` the CI floorplan check
reads 52.95% (cells 5,080 um2, 436 um2 of repair to come, core 14,660
um2) and passes, and ``make ci`` passes (22 minutes on three threads).

The slice on ``bb505d3``
------------------------

Before the area cut the slice was laid out on ``bb505d3`` (8 threads).
The flow's report at global route read -4.83 ps at SS, on
``g_bank[6].u_bank.e3_source[3]`` into ``request_credits[3]``: a path that
the mends do not touch, captured 48 ps earlier (249 ps of clock) than it is
launched (297 ps), as the port registers' clock plan has it. The base route
read -4.0 ps and the ECO stage +4.3 ps of setup at SS and +11.7 ps of hold
at FF on its own extraction, with no slew miss. Its cells at the base
route (5,913 um2 with the macros' 2,247 um2 on the 15,051 um2 core) read
54.2%. The database was cleared for the next layout and its picture was not
kept.

The classifier laid out again
-----------------------------

``make -f flow/flow.mk LEVEL=voq_classifier NUM_CORES=8 layout`` took 50
minutes to the base route (the flow's report: setup +5.8 ps at SS, hold
+25.7 ps). The ECO stage's rounds, on their own extraction:

.. list-table::
   :header-rows: 1

   * - round
     - edit
     - after the route (setup SS, hold FF, slew misses)
   * - 1
     - 7 clock buffers, 645 cells placed or resized, 1,275 nets routed again
     - +15.5 ps, -7.9 ps, 2 (four route attempts)
   * - 2
     - 69 cells placed or resized, 137 nets
     - +15.3 ps, +10.5 ps, 1 (two attempts)
   * - 3
     - 3 cells placed or resized, 6 nets
     - +15.3 ps, +12.0 ps, 1 (two attempts)
   * - 4 (first run)
     - nothing placed or resized, no net changed
     - its route of no net still met 2 corner markers, and its third check
       was ended by the kernel at 28.0 GB beside the slice's route and CI

The fourth round had nothing to do, so an ECO round whose edit changes no
net now ends the stage on the round before it (commit ``866ce18``).

Sign-off on the third round (``signoff run signoff/voq_classifier.toml -j
4``, every check but ``routing``, which waited for memory) passed 25 checks
and failed two::

    FAIL  electrical   11 of 13 items passed, 322 s
          fail slew/func/SS: 1 pins over; worst _13252_/A 0.3333 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed, 560 s
          fail slew/func/TT: 69.279 ps (at most 60), g_lane[0].u_lane.mid_data[34]$_DFF_P_/CLK; 1 of 4940 pins over

``g_lane[0].u_lane.mid_data[34]`` hangs 30 um from its branch buffer
(``clkbuf_2_3_0``, a BUFx16f with nine sinks, most of them leaf buffers),
and the edit session read its clock slew under the 75 ps that the later
rounds take at SS. ``_13252_/A`` is an inverter fed by a scan flop's
``QN`` whose routed wire runs 103 um between pins 28 um apart, which the
edit's ``repair_design`` left in three rounds. The fourth round now takes
far registers over 65 ps, and the fifth is a repeater round for nets of
20 um and more (``flow/flow.mk``).

The fourth round, run again with that setting, hung
``mid_data[34]`` on a buffer of its own (``clkbuf_eco_r4_0`` at 62.8, 66.0
um) and routed with no marker on its second attempt: setup +18.6 ps at SS,
hold +11.4 ps at FF, 1 slew miss. The fifth round placed six repeaters,
one halfway along ``_03355_`` (51.6 of 103.2 um) and five on
``pb_wr_data`` nets of 150 to 190 um of wire; its first attempt left 6 new
corner markers, and the project's corner check on its second attempt was
ended by the kernel at 37.3 GB with nothing else of size running.

The slice on ``0fc2432``
------------------------

``make -f flow/flow.mk LEVEL=voq_slice NUM_CORES=8 layout`` on the
shared-pointer scan: synthesis 33,327 cells (6,560.6 um2), a die of 98.2 x
151.8 um (14,900 um2, within the goal of 15,300 um2), global route with no
overflow, and 45 minutes of detailed routing to no marker. The flow's
report at global route read -16.3 ps of setup at SS, worst on E1's paths
into the banks' enqueue counts and out to the credit port::

    g_bank[7].u_bank.e2_count[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1445.60 1461.89  -16.29 (VIOLATED)
    g_bank[4].u_bank.e2_count[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1428.13 1444.28  -16.15 (VIOLATED)
    credit_return[0] (output)            1304.92 1318.55  -13.63 (VIOLATED)

The pop of a head now also waits for the offer's placement in
the same cycle (an offer that takes the bank keeps the head), so the
placement's compares sit ahead of ``pop_any``, the enqueue count and the
credit port. The final report of the base route reads -14.6 ps of setup
(TNS -38.3 ps) and +25.9 ps of hold at SS, and its cells 5,429 um2 with
the macros' 2,247 um2 on the 14,660 um2 core, 52.36% utilization. The
slice's ECO stage and sign-off were not run in this pass.

.. image:: voq_slice_layout_13_routed.png

The classifier's fifth round, continued
---------------------------------------

The fifth round was continued from its routed database with the project's
corner check left out (``ECO_RESUME=1 ECO_CORNER_CHECK=0``): no router
marker, setup +18.6 ps at SS, hold +11.4 ps at FF and no slew miss on the
edit session's extraction. Sign-off on it without the routing check
(``-j 4``) passed 26 checks, the slew pins and the clock slew at TT among
them, and failed one::

    FAIL  drc          3 of 4 items passed, 651 s
          fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (104.53, 44.38) in voq_classifier; stock blocks have none
    SIGNOFF FAIL voq_classifier (not signed off): 26 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults; not run: routing, record

The marker lies between the held clock net ``clknet_leaf_51_clk_regs`` and
``net6452`` (read from the final DEF's M3 wires within 30 nm of it). Two
further attempts routed ``net6452`` afresh with the clock net free, from a
copy of the routed database: the first was ended by the kernel at 23 GB
beside the slice's detailed route, the second at 49 GB with nothing else
of size running, after its first router step had reached no marker. The
attempt that routed the round's six marker nets stayed within memory;
these two started from a copy of the routed database. The top's route
check grew the same way in ``layout_12``, and the cause is not found. The classifier's signed-off database remains that of ``layout_9``,
on the same RTL.

Sign-off's routing check on that database, run alone afterwards
(``--only routing``, ``-j 8``, 635 s), failed::

    FAIL  routing      5 of 9 items passed, 635 s
          fail rules/Corner_Spacing/M3: 5 in .../routing/violations.txt: _02204_ and clknet_leaf_1_g_lane[1].u_lane.mid_clk at 12.951 48.120 um, ...
          fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: clknet_2_0_0_g_lane[1].u_lane.mid_clk and net4185 at 20.636 44.820 um
          fail rules/Lef58EolKeepOut/M4: 9 in .../routing/violations.txt: _02010_ and clknet_0_g_lane[1].u_lane.u_west_gate.gated_clk at 12.572 47.088 um, ...
          fail rules/Lef58SpacingEndOfLine/M4: 3 in .../routing/violations.txt: _02010_ and clknet_0_g_lane[1].u_lane.u_west_gate.gated_clk at 12.572 47.100 um, ...

Each of the 18 markers lies against a clock net that the ECO route holds
as built, and two involve the fifth round's nets (``net_repeater_r5_5``
and ``net4185``). The project's corner check, which frees such clock nets
for the next attempt, was left out of the fifth round's last attempt and
judges corner spacing alone, not the end-of-line rules on M4. These items
stand in ``signoff/pending``.
