The rebuilt levels closed and signed off
========================================

This record takes the databases of ``runs/layout_16.rst`` (RTL of commit
``0fc2432``) on to sign-off: a threshold stage for the slice's last setup
miss, the mends of the partitions' routes from sign-off's routing reports,
the partitions' ECO views, the top's sixth ECO round on those views and
the top's sign-off. Runs of this record: the threshold stage, the mends,
the views, the top's round and the sign-off runs named below, each with
the thread count named.

The slice's last setup miss
---------------------------

Sign-off's timing (``signoff run signoff/voq_slice.toml --only timing``,
3 threads) read the slice's ECO database as the edit session had:

.. code-block:: text

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.002704 ns (at least 0), shared_e3_hit[0]$_SDFF_PP0_/QN to shared_e3_forward[14]$_DFF_P_/D; 1 of 11160 endpoints miss

The path runs from the shared updater's hit register through a 33-load
select (``_34565_``, three ``BUFx3`` stages) into the forward mux; its
largest stage is ``_43192_`` (``NOR2x1``, RVT, 17.3 fF, 271 ps of slew,
123 ps). The second edit round, which would have sized it, crashes in the
resizer (``runs/layout_16.rst``).

A threshold stage (``flow/scripts/eco_vt_swap.tcl``, ``make -f
flow/flow.mk LEVEL=voq_slice NUM_CORES=4 eco_vt``) now mends such misses on
the routed database: it gives the cells of the worst path of each path
group under the margin (3 ps) their lower-threshold variant, RVT to LVT and
LVT to SLVT, until the margin is met. ASAP7's threshold variants of a cell
share its footprint and its pin shapes, so no cell moves and no wire
changes; ``eco_finish`` then fills, checks and reports the database. It
runs in a session that never starts the global router, and
``replace_cell`` made every swap without a crash. On the slice:

.. code-block:: text

    threshold stage, before slow: setup -2.7 ps, hold 36.6 ps
    threshold stage, before fast: setup 344.2 ps, hold 11.1 ps
    threshold stage, after slow: setup 4.9 ps, hold 36.6 ps
    threshold stage, after fast: setup 344.2 ps, hold 11.1 ps
    cells given a lower threshold: 17

Its first run took the worst path of every path group, the slack-met
``rst_n`` group too, and swapped six of that path's cells (hold buffers
among them; hold fell to +8.6 ps at FF). It was stopped before its finish,
the routed database was put back, and the stage now takes only paths under
the margin; the run above is the second.

The partitions' sign-off and the mends of their routes
------------------------------------------------------

Sign-off on the rebuilt classifier's fifth ECO round (``signoff run
signoff/voq_classifier.toml -j 6 --record``) failed its routing check alone,
on 12 markers at three places on M4, each between a signal net and a clock
net that the ECO route holds as built (``_02010_`` against
``clknet_0_g_lane[1].u_lane.u_west_gate.gated_clk`` at (12.57, 47.10) um,
``_04591_`` and ``g_lane[1].u_lane.mid_data[160]`` against two leaf clock
nets of lane 2). Its timing passed (setup +17.6 ps at SS, hold +9.8 ps at
FF). The mend (``make -f flow/flow.mk LEVEL=voq_classifier NUM_CORES=6
ECO_ROUND=5 ECO_ACCESS_VIA_DEF=1 eco_mend ECO_MEND_FROM=<the routing
report>``) routed the three signal nets afresh with no clock net held. Its
first attempt routed to no router marker and left one new corner-spacing
marker in the project's check; the second, routing that marker's two nets
afresh, left none (9 in all against 18 in the base route). On the mend's
own extraction hold at FF fell to +0.2 ps (from +11.4 ps on the fifth
round's own extraction).

Sign-off on the slice after the threshold stage (``-j 8``) failed routing
(34 corner-spacing markers, 31 of them on M3, each between a signal net and
a held clock net) and drc (the same places: one M2.S.6 and nine M3.S.6
markers); every other check passed, timing among them (setup +4.9 ps at
SS, hold +11.1 ps at FF). The mend
(``make -f flow/flow.mk LEVEL=voq_slice NUM_CORES=5 ECO_ROUND=1 eco_mend
ECO_MEND_FROM=<the routing report>``) routed the markers' 34 signal nets
afresh in one attempt (566 markers at the incremental step, none after its
third step) and read setup +3.9 ps at SS and hold +10.9 ps at FF.

Sign-off on the mended databases:

.. code-block:: text

    SIGNOFF PASS voq_classifier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off's ``report.json``)
     - ``voq_slice``
     - ``voq_classifier``
   * - setup at SS
     - +3.9 ps
     - +14.9 ps
   * - hold (worst, FF)
     - +10.9 ps
     - +0.2 ps
   * - clock slew
     - 40.8 ps
     - 56.5 ps
   * - port register skew
     - 23.3 ps
     - 45.6 ps
   * - IR drop
     - 0.669%
     - 0.553%
   * - utilization
     - 52.52%
     - 53.59%
   * - power
     - 61.7 mW
     - 28.5 mW
   * - mutants (all, control)
     - 93.3%, 85%
     - 96.7%, 100%
   * - starts a cycle (``workload``)
     - 3.9942
     - 3.9942

The classifier's hold of +0.2 ps at FF passes with no margin; the mend
rerouted signal nets beside its lane clocks and the flow has no hold round
after a mend.

The partitions' views
---------------------

``make -f flow/flow.mk LEVEL=L FLOW_VARIANT=eco abstract`` (one corner a
session) on each signed-off database. Mean clock insertion at SS: slice
247.5 ps, classifier 277.4 ps.

The top's sixth round
---------------------

The top's ECO database is round 5 of ``runs/layout_16.rst``, routed on the
partitions' base views. Round 6 (``ECO_ROUND=6``, 8 threads) read it on the
new views:

.. code-block:: text

    before slow: setup 16.9 ps, hold 21.4 ps
    before fast: setup 241.5 ps, hold 12.0 ps
    before: slew violations 1
    cells placed or resized: 0
    nets routed again: 0

With nothing to repair, the round changed no net and its route was not
run; round 5 stays the top's final round. Its GDS was merged again with the
partitions' new GDS (``do-gds``).

The top's sign-off on round 5
-----------------------------

``signoff run signoff/voq_writer.toml -j 6 --record`` on round 5 with the
new views and GDS (41 minutes, ``drc`` the last):

.. code-block:: text

    FAIL  electrical   11 of 13 items passed
          fail slew/func/FF: 1 pins over; worst clkbuf_eco_2/A 0.3235 ns (at most 0.32)
    PASS  slack        30 of 30 items passed
    FAIL  routing      5 of 10 items passed       (35 markers, each against a held clock net)
    FAIL  clocks       11 of 16 items passed
          fail port_skew/func/SS/clk: 0.09895 ns (at most 0.0625), spare_1_SDFHx1_SL_0/CLK at 0.5633, mean 0.4643
          fail slew/func/TT: 102.73 ps (at most 60), u_register_bus.cfg_wdata[23]$_DFFE_PP_/CLK
    OPEN  ir           0 of 2 items passed        (the tool: rows, 6.66% and 6.82% at u_slice3's centre)
    FAIL  drc          3 of 6 items passed        (M2.S.6 1, M3.S.6 14, M4.S.2 6, at the routing markers' places)
    SIGNOFF FAIL voq_writer (not signed off): 24 passed; failed: routing, drc, clocks, electrical; open: ir

Setup at SS read +53.8 ps and hold at FF +12.0 ps; levels, bench (3.9942
starts a cycle), gatesim, coverage (99.4% lines, 98.7% branches), mutants
(86.7%, control 100%), equivalence, LVS, power (284.8 mW) and the rest
passed.

Causes, read in the database:

- ``clkbuf_eco_2/A`` is the farthest of three far-sink buffers of round 1
  at x = 216.5 um (y 241 to 322 um) on ``clknet_3_6_1_clk``, whose driver
  ``clkbuf_3_6_1_clk`` stands at (110.8, 293.5) um beside four leaf
  buffers; the wire's resistance sets the slew, 3.5 ps over the limit at
  FF. The threshold stage gave the driver its SLVT variant and the pin
  stayed over the limit, so the stage stopped with its error and wrote
  nothing.
- ``u_register_bus.cfg_wdata[23]`` hangs on a trunk net (``net7573``,
  driven by ``wire7574`` at (150.9, 155.5) um, feeding six leaf buffers up
  to 65 um east) rather than on a leaf net.
- ``spare_1_SDFHx1_SL_0`` is the last flop of a scan chain (its ``QN``
  drives ``scan_out`` through ``wire9997``), so it is a port register. It
  stands at the die's south-east corner, (216.1, 11.3) um, on the leaf of a
  trunk that runs 150 um south from ``wire7573`` at (195.4, 157.4) um, and
  its clock arrives 99 ps after the port registers' mean at SS.

A clock pin stage (``flow/scripts/eco_clock_pins.tcl``) moves a register's
clock pin from a trunk net, where its slew exceeds ``ECO_CLOCK_SLEW_REG``
(75 ps), to the nearest leaf net of its clock and clears both nets' wires
for the mend's route:

.. code-block:: text

    register clock pins moved from trunk nets to leaf nets: 1
      u_register_bus.cfg_wdata\[23\]$_DFFE_PP_/CLK (106 ps on net7573) to clknet_leaf_210_clk, 4.7 um from its driver
    clock nets that lost their wires: 2 net7573 clknet_leaf_210_clk

The mend (``make -f flow/flow.mk LEVEL=voq_writer NUM_CORES=8 ECO_ROUND=5
ECO_CORNER_CHECK=0 eco_mend ECO_MEND_FROM=<the routing report>``) then
routes the two clock nets and the markers' 21 signal nets afresh.
