Closure pass, the slice laid out again and the ECO route a step at a time
=========================================================================

Runs of this record: the slice's full layout from synthesis within the
die-area goal (``make -f flow/flow.mk LEVEL=voq_slice layout``, 1 thread up
to global route and 8 threads from detailed route on), sign-off on its
routed database, the slice's closure ECO on it (8 threads), and the
classifier's second ECO round resumed (6 threads), all side by side. The
scripts are those of commit ``fd373a1`` and the release-list change that
follows it.

Why the slice was laid out again
--------------------------------

The slice's routed database of ``layout_4`` has a die of 15,359 um2
(101.196 x 151.776 um) against the goal of at most 15,300 um2, and the
floorplan script has capped the width at the goal since ``layout_6``. No
ECO can shrink a routed die, so the slice's ECO on that database could
never pass the goal. That route had also been stopped: the session's
memory guard ended it at 02:18 while a standalone ``drt::check_drc`` of
the classifier ran beside it.

Global route: fewer tracks on M2 and M3
---------------------------------------

The detailed routes of ``layout_4`` took 4 h 45 min (slice) and 4 h 23 min
(classifier) on 8 threads. The slice's first pass ended with 20,152
markers, mostly end-of-line keep-out on M2 (6,792) and spacing on M3
(3,540). Its global route had put most of the wiring on M2 and M3 and left
M6 almost empty, since the platform takes a quarter of every layer's tracks
away alike:

.. list-table:: global-route demand on the slice, in tracks
   :header-rows: 1

   * - layer
     - ``layout_4`` (0.25 on every layer)
     - this run (0.60, 0.45, 0.25, 0.20, 0.20)
   * - M2
     - 141,028
     - 81,792
   * - M3
     - 244,567
     - 178,951
   * - M4
     - 115,984
     - 142,692
   * - M5
     - 104,248
     - 159,819
   * - M6
     - 9,951
     - 46,647
   * - wire length
     - 425,706 um
     - 430,149 um

``flow/scripts/pre_global_route.tcl`` now sets those adjustments ahead of
global routing, not at the floorplan, so that the placer's routability
model is left as it was. The global route had no overflow.

.. list-table:: the slice's detailed route, 8 threads
   :header-rows: 1

   * - pass
     - ``layout_4``: markers, time
     - this run: markers, time
   * - 0
     - 20,152, 49 min 37 s
     - 9,998, 16 min 26 s
   * - 1
     - 4,513, 1 h 42 min
     - 2,376, 24 min 52 s
   * - 2
     - 3,934, 1 h 18 min
     - 1,807, 19 min 36 s
   * - 3
     - (fell below 100 in later passes)
     - 34, 10 min 15 s
   * - end
     - 0 after 4 h 44 min 54 s
     - 0 after 1 h 12 min 47 s (pass 6)

The flow's final report at SS read setup +3.4 ps and hold +25.3 ps, 40,094
cells, a cell area of 5,576.2 um2 and 52.0% utilization; the die is
100.764 x 151.776 um (15,294 um2). Picture: ``voq_slice_layout_8_routed.png``.

Sign-off on the slice's routed database before the ECO
-------------------------------------------------------

``signoff run`` on a scratch copy of ``signoff/voq_slice.toml`` that reads
the base route in place of the ECO's (19 minutes with ``-j 8``; the copy
has no row in ``runs/signoff.csv``, so ``record`` failed, and it stood
outside the lock's folder, so ``lock`` read N/A)::

  FAIL  electrical   11 of 13 items passed, 190 s
        fail slew/func/SS: 4 pins over; worst g_bank[5].u_bank.deferred_row[2]$_DFF_P_/SI 0.3661 ns (at most 0.32), _45088_/B2 0.3622 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 198 s
  PASS  clocks       10 of 10 items passed, 878 s
  PASS  ir           2 of 2 items passed, 987 s
  PASS  routing      6 of 6 items passed, 835 s
  PASS  drc          3 of 3 items passed, 970 s
  PASS  goals        1 of 1 items passed, 0 s

Every other check passed (bench, gatesim, coverage, mutants, equivalence,
LVS, power, crossings among them).

.. list-table:: the slice at sign-off, second layouts against this route
   :header-rows: 1

   * - item
     - second layouts (``layout_1``)
     - ``layout_8`` base route
   * - setup, func, SS
     - -13.4 ps
     - +3.4 ps (``g_fifo[3].u_fifo.head_data[26]`` to ``g_bank[2].u_bank.e2_count[1]``)
   * - hold, FF (func and shift)
     - -12.8 ps (shift)
     - +4.7 ps (a scan hop into ``g_bank[2].u_bank.landed_row[4]``)
   * - clock slew at TT
     - (failed)
     - 30.9 ps (limit 60)
   * - port register skew at SS
     - (failed)
     - 22.2 ps (limit 62.5)
   * - IR drop VDD / VSS
     - 1.54% (VSS)
     - 0.566% / 0.518%
   * - slew at SS
     - 5,297 SE pins unbuffered
     - 4 pins over, worst 366.1 ps (limit 320)
   * - die area
     - 15,359 um2 (``layout_4``)
     - 15,294 um2 (goal 15,300)
   * - power, workload at TT
     - 61.7 mW
     - 62.2 mW

The ECO stage's edit session then repaired the four slews and margins
(setup +12.9 ps at SS, hold +12.0 ps at FF, 0 slew misses on its own
extraction), with 423 cells placed or resized and 846 nets to route.

The ECO route a step at a time
------------------------------

In its incremental mode the router's first three passes route only the
nets without wires, and each still sweeps the whole die: the classifier's
resumed route read 2,519 markers after its first and second pass alike,
with the same wire length, 33 to 35 minutes a pass. ``eco_route.tcl`` now
runs the router with ``-single_step_dr``: one step in the incremental
mode, which routes the nets without wires and finds the markers, then the
router's own marker-driven rows (3 on, without those that rip up every net
in a box), until no marker is left. The router writes no database between
steps.

The classifier's router markers were nearly all ``Metal Spacing`` on M3 to
M6 (2,434 of 2,519), the layers of the double-spacing rule, while a
standalone ``drt::check_drc`` of the same database found 349 markers in all
and 45 of that kind. Its base route of ``layout_4`` predates the flow's
rule that gives only clock trunks and branches the double spacing, so its
leaf nets kept it, and wires that the first ECO round routed beside them
count against it in the router alone. The route session now gives the leaf
nets the default rule, as the flow does (521 nets): the incremental step
then read 1,132 markers.

.. list-table:: the classifier's second ECO round, markers after each step
   :header-rows: 1

   * - attempt
     - routed afresh
     - incremental step
     - marker-driven steps
     - check
   * - r1 (from the router's database of the last pass)
     - none
     - 1,132
     - 628, 271, 112, 69, ..., 0
     - 5 new corner-spacing markers
   * - r2
     - the 10 nets of those markers
     - stopped: DRT-1231 at ``g_lane[2].u_lane.mid_data[52]$_DFF_P_/SE``
     -
     -
   * - r3
     - that pin's net too
     - 162
     - 65, 18, 12, 0
     - 2 new corner-spacing markers
   * - r4
     - the 4 nets of those markers
     - 0 (steps: 0)
     - none
     - 0 new (10 in all, 17 in the base route)

A failed check now hands the nets of its markers to the next attempt,
which routes them afresh (``release.txt``); before, the next attempt got
the same wiring and the same markers. The route session also handles
DRT-0222 (a pin that no guide reaches) as it does DRT-1231.

The classifier's own extraction after the route read setup +7.1 ps at SS,
hold -11.6 ps at FF and no slew miss.

The slice's ECO route: 846 nets without wires, 715 markers after the
incremental step, 241 after the first marker-driven step and none after
the second. Its corner-spacing check could not run: the standalone
``drt::check_drc`` of the slice's whole die grew to 37.6 GB on 8 threads
and the kernel ended it, and on 2 threads it grew about 3 GB every 30
seconds to 40.8 GB, when it was stopped by hand before it took the
classifier's runs with it. (The same check of the classifier took 10
minutes on one thread.) ``ECO_CORNER_CHECK=0``, the slice's default in
``flow/flow.mk``, leaves the check out and says so in the stage's report;
sign-off's routing check then judges the slice's corner spacing alone.
After fill and extraction the slice read setup +13.5 ps at SS, hold
+12.0 ps at FF and no slew miss.

Sign-off on the ECO databases
-----------------------------

``signoff run signoff/voq_slice.toml -j 8 --record`` (15 minutes) and
``signoff run signoff/voq_classifier.toml -j 6 --record`` (12 minutes)::

  SIGNOFF FAIL voq_slice (not signed off): 24 passed; failed: ir, slack, electrical, goals; ...
        fail pending/slew/*: nothing fails under the pending row voq_slice:electrical:slew/*: remove the row
        fail pending/port_buffers: nothing fails under the pending row voq_slice:electrical:port_buffers: remove the row
        fail pending/setup/func/SS: nothing fails under the pending row voq_slice:slack:setup/func/SS: remove the row
        fail pending/hold/shift/*: nothing fails under the pending row voq_slice:slack:hold/shift/*: remove the row
        fail pending/drop/*: nothing fails under the pending row voq_slice:ir:drop/*: remove the row
        fail pending/die_area_um2: nothing fails under the pending row voq_slice:goals:die_area_um2: remove the row

  SIGNOFF FAIL voq_classifier (not signed off): 24 passed; failed: routing, clocks, electrical; open: slack; ...
        fail hold/func/FF: -0.011561 ns (at least 0), g_lane[1].u_lane.west_data[237]$_DFF_P_/QN to g_lane[1].u_lane.mid_data[237]$_DFF_P_/D; 35 of 10086 endpoints miss, by 0.1359 ns in all
        fail pending/rules/*: nothing fails under the pending row voq_classifier:routing:rules/*: remove the row
        fail pending/*: nothing fails under the pending row voq_classifier:clocks:*: remove the row
        fail pending/slew/*: nothing fails under the pending row voq_classifier:electrical:slew/*: remove the row

Every failure of the slice was a pending row with nothing left under it;
those rows were removed and the slice's sign-off run again (below). The
classifier's rows for routing, clocks and slew were removed too, and its
hold row keeps the -11.6 ps.

.. list-table:: the partitions at sign-off on their ECO databases
   :header-rows: 1

   * - item
     - slice
     - classifier (second round)
   * - setup, func, SS
     - +13.5 ps
     - +15.5 ps
   * - hold, FF, func and shift
     - +12.0 ps
     - -11.6 ps, 35 endpoints
   * - clock slew at TT (limit 60 ps)
     - 30.9 ps
     - 34.5 ps
   * - port register skew at SS (limit 62.5 ps)
     - 22.3 ps
     - 54.3 ps
   * - slew at SS (limit 320 ps)
     - 0 pins over, worst 278.5 ps
     - 0 pins over, worst 318.3 ps
   * - IR drop, VDD and VSS
     - 0.566%, 0.518%
     - 0.516%, 0.558%
   * - die area (goal)
     - 15,294 um2 (15,300)
     - 11,526 um2 (11,600)
   * - cells (sign-off ``size``)
     - 32,205
     - 13,121
   * - power, workload at TT
     - 62.2 mW
     - 28.4 mW
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 30 of 30, 17 of 20
     - 29 of 30, 20 of 20

The layout metrics script on both ECO databases (``scripts/layout_metrics.py``,
the top left out since it has no database on the new slice)::

  voq_slice      utilization PASS 52.56% ..., target 52% +/- 2; slvt PASS 1.52%; spare share PASS 3.56%
                 spare squares RVT, LVT, SLVT PASS 0 of 40 squares miss a kind
  voq_classifier utilization PASS 53.83% ..., target 54% +/- 2; slvt PASS 1.00%; spare share PASS 2.64%
                 spare squares RVT, LVT, SLVT PASS 0 of 17 squares miss a kind
  ir drop FAIL voq_writer: no sign-off report; ir total FAIL the sum needs the reports of the top and both partitions
  LAYOUT METRICS FAIL (3 failures; left out: channels (no top database))

(The slice's ``ir drop`` line also failed in that run, since its sign-off
folder was being written again at the time.) The pending rows for both
partitions' utilization were removed.

With the six stale rows removed, ``signoff run signoff/voq_slice.toml -j 8
--record`` again (18 minutes)::

  SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are the rows of ``voq_slice`` in ``runs/signoff.csv``. The
slice's layout and ECO ran in a second checkout of commit ``dd6eb0c``
(``fd373a1`` with its first message) with the route session's release list
and the corner-check switch of ``7afc6f8`` copied in (``ECO_CORNER_CHECK=0``
given on the command line), and its build folder was then moved into this
checkout's ``build/``. The one-pin guide clearing of ``7afc6f8`` came after
the slice's route.

The classifier's third ECO round
--------------------------------

``make -f flow/flow.mk LEVEL=voq_classifier ECO_ROUND=3 eco_edit
eco_route`` from the second round's database (kept in ``build/`` as
``results/.../eco_round2``): the edit session read hold +12.1 ps at FF and
setup +269.7 ps at FF after its repair, with 132 cells placed or resized
and 264 nets to route. The route attempts:

- the first stopped in the router's set-up::

    [ERROR DRT-0222] Pin clkbuf_2_1_0_g_lane\[0\].u_lane.east_clk/Y is not visited by any guide

  The edit had moved every sink of that clock buffer to new buffers, so
  its net kept only the driver and the base route's guides. The route
  session now clears the guides and wires of every net with one pin or
  none (commit ``7afc6f8``; one net here);
- a second stopped on the same pin and then on ``STA-0341 incomplete
  command at end of file`` in its error handler; the script had been
  edited while that attempt ran, which is the likely cause (not traced
  further);
- the resumed third read 474 markers after its incremental step and 297
  at 80% of its first marker-driven step (13 minutes), and was stopped by
  hand at the session's end, before any check or sign-off. Its router
  keeps no database between steps, so the next attempt starts again from
  the partial database of the first attempt.

The classifier's figures above are the second round's; its third round
has to be run again.

What was not run
----------------

- The top: it was built around the slice's earlier outline (``layout_5``),
  so it has to be laid out again on the new slice's views (written in this
  session, one corner a session: mean clock insertion 240.2 ps at SS),
  then its ECO and sign-off; flat timing and the flat insertion and skew
  check wait for it, as do the top's IR-drop row and the IR split's sum.
- The scan shift and four-state scripts on the new slice.
- A new layout of the classifier with this record's global-route
  adjustments.
- B1 on the final A0 databases; B1's corner-spacing check
  (``eco/b1_route.tcl``) is written but has not run, so it has not yet
  been seen to fail on a bad input.
