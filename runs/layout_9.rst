Closure pass, the top on the new slice and the clock nets held through the ECO route
===================================================================================

Runs of this record: the classifier's views from its second ECO round
(``make -f flow/flow.mk LEVEL=voq_classifier FLOW_VARIANT=eco abstract``,
one corner a session: mean clock insertion 315.5 ps at SS), the top's
layout on the slice's views of ``layout_8`` (``make -f flow/flow.mk
LEVEL=voq_writer layout``, 8 threads), the classifier's third and fourth
ECO rounds (6 threads), the top's ECO (8 threads) and stepping B1's slice
patch on the slice's signed-off ECO database (2 threads), side by side.
The scripts are those of commit ``cef0560`` and the ones after it, as
named below.

The classifier's hold shift: clock nets rerouted by the ECO route
-----------------------------------------------------------------

The second ECO round's edit session had read hold +12.0 ps at FF, and
sign-off on its routed database read -11.6 ps
(``g_lane[1].u_lane.west_data[237]`` to ``mid_data[237]``). In sign-off's
path the capture clock took 61.7 ps through one leaf buffer of 14.8 fF,
against about 15 ps for its neighbours::

     8   37.1839    0.0113    0.0360    0.1920 ^ clkbuf_2_3_0_g_lane[1].u_lane.mid_clk/Y (BUFx16f_ASAP7_75t_L)
    10   14.8367    0.0124    0.0617    0.2537 ^ clkbuf_leaf_23_g_lane[1].u_lane.mid_clk/Y (BUFx16f_ASAP7_75t_L)

The delay is the wire into that buffer. Counting the wire segments of
every clock net in the base route, the first round and the second round
shows that the route's marker-driven steps had ripped up clock trunks
beside the new cells and routed them again through M2 and M3:

.. list-table:: clock nets with at least half as many M2 and M3 segments again
   :header-rows: 1

   * - rounds
     - nets
     - examples (M2 and M3 segments before, after)
   * - base route to first round
     - 6 of 627
     - ``clknet_0_g_lane[0].u_lane.east_clk`` 16, 38
   * - first round to second round
     - 16 of 635
     - ``clk`` 9, 87; ``clknet_1_0__leaf_clk`` 10, 115;
       ``clknet_2_3_0_g_lane[1].u_lane.mid_clk`` 34, 106

``flow/scripts/eco_route.tcl`` now holds every clock net that keeps its
wires as fixed special wiring through the detailed route and gives the
wires back afterwards. The router judges no corner spacing against special
wiring, so the check session looks for it as before, and a clock net named
in one of its markers is left free (with its wires) in the next attempt,
while the signal net of the marker is routed afresh. With held nets the
router stopped twice at its end, as it wrote its own access points back
(``[ERROR DRT-0300] Preferred access point is not found``); the route now
takes the edit session's access points (``-no_pin_access``).

The classifier's third and fourth rounds
----------------------------------------

The third round's edit (from the second round's database) read hold
+12.1 ps at FF after its repair, with 132 cells placed or resized and 264
nets to route. Its route with the clock nets held:

.. list-table:: the classifier's third round, markers after each step
   :header-rows: 1

   * - attempt
     - incremental step
     - marker-driven steps
     - check
   * - 1 (633 clock nets held)
     - 508
     - 274, 7, 1, 1, 0
     - 7 new corner-spacing markers
   * - 2 (8 signal nets afresh, their 6 clock nets held)
     - 128
     - 68, 28, 27, 27, 0
     - 6 new
   * - 3 (8 signal nets afresh, their 4 clock nets free)
     - 120
     - 51, 17, 17, 0
     - 0 new (10 in all, 17 in the base route)

After fill and extraction hold at FF read +10.6 ps (it had read -11.6 ps
after the second round), but setup at SS read -99.9 ps. The edit session
had already read -106.2 ps after its repair: its hold repair, run with
``-allow_setup_violations``, had put ``hold7350`` (HB4xp67, 123.8 ps at
SS) on ``ig_valid[0]`` to ``g_lane[0].u_lane.ready_q`` for a few ps of
hold margin at FF. The hold repair now runs without that flag, and an
edit session first removes every hold buffer whose output misses setup.

The fourth round's first edit session crashed in the setup repair's
buffer removal::

  2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*) in /usr/local/bin/openroad.bin
  7# rsz::UnbufferMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin
  Segmentation fault

From the second round on, the setup repair now skips buffer removal.
Run again, the edit removed ``hold7350`` and read setup +6.7 ps at SS and
hold +12.1 ps at FF, with 8 cells placed or resized.

Its route had 17 nets without wires: the incremental step read 34
markers and the first marker-driven step none, and the check found no new
corner-spacing marker (10 in all, 17 in the base route). After fill and
extraction: setup +6.7 ps at SS, hold +36.7 ps at SS and +12.1 ps at FF,
no slew miss.

Sign-off on the fourth round (``signoff run signoff/voq_classifier.toml -j
6 --record``, 14 minutes, with the classifier's pending hold row removed)::

  FAIL  slack        34 of 36 items passed, 173 s
        fail hold/func/FF: -0.002632 ns (at least 0), bm_ptr[20] to g_lane[1].u_lane.u_pointers.entries[0][6]$_DFFE_PP_/D; 49 of 10086 endpoints miss, by 0.07937 ns in all
  SIGNOFF FAIL voq_classifier (not signed off): 27 passed; failed: slack; ...

Every other check passed: setup +17.6 ps at SS, clock slew 34.5 ps at TT,
port register skew 38.1 ps, IR drop 0.559%, 28.3 mW. The misses are input
paths, whose budgets sign-off measures from the register nearest the mean
clock arrival (``at_mean_arrival``), chosen on the extracted database at
each corner (``g_lane[3].u_lane.mid_data[112]`` at FF). The ECO sessions
loaded the base flow's written SDC, in which that choice had been fixed
before routing (``u_registers.data_high[27]``), so their hold repair
aimed at other budgets: the fourth round's edit read +12.1 ps at FF where
sign-off read -2.6 ps. The edit and check sessions now load the database
without constraints and source the level's SDC once the extraction is
read. On the fourth round's database the fifth round's edit then read
hold -1.1 ps at FF and setup +16.5 ps at SS before its repair (sign-off:
-2.6 and +17.6 ps).

The fifth round placed or resized 375 cells and routed 750 nets (383
markers after the incremental step, then 203, 2 and 0). Its corner-spacing
check was ended twice by the kernel (``Out of memory: Killed process ...
(openroad.bin) ... anon-rss:25169772kB`` on 6 threads, 23,863,744 kB on 2)
while the top's route and sign-off ran beside it; between them a resumed
attempt routed the 3 nets of a first check's new markers (35 markers, then
0). On one thread the check found no new marker (10 in all, 17 in the
base route), and after fill and extraction setup read +16.6 ps at SS, hold
+35.6 ps at SS and +11.7 ps at FF, with no slew miss.

Sign-off on the fifth round (``signoff run signoff/voq_classifier.toml -j
8 --record``, 14 minutes)::

  PASS  slack        36 of 36 items passed, 295 s
  PASS  clocks       10 of 10 items passed, 708 s
  PASS  routing      6 of 6 items passed, 814 s
  SIGNOFF PASS voq_classifier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: the classifier at sign-off
   :header-rows: 1

   * - item
     - second round (``layout_8``)
     - fourth round
     - fifth round
   * - setup, func, SS
     - +15.5 ps
     - +17.6 ps
     - +17.6 ps
   * - hold, FF, func and shift
     - -11.6 ps, 35 endpoints
     - -2.6 ps, 49 endpoints (input paths)
     - +10.5 ps
   * - clock slew at TT (limit 60 ps)
     - 34.5 ps
     - 34.5 ps
     - 34.5 ps
   * - port register skew (limit 62.5 ps)
     - 54.3 ps
     - 38.1 ps
     - 38.2 ps
   * - IR drop (limit 1.0%)
     - 0.558%
     - 0.559%
     - 0.559%
   * - power, workload at TT
     - 28.4 mW
     - 28.3 mW
     - 28.4 mW
   * - mutants, all and control
     - 29 of 30, 20 of 20
     -
     - 29 of 30, 20 of 20

Its figures are the rows of ``voq_classifier`` in ``runs/signoff.csv``.
On the same database the layout metrics script read utilization 54.29%
(target 54% +/- 2), SLVT 0.98% and spares 2.60% with every kind in each of
the 17 squares in every Vt, and ``scripts/scan_shift.py`` flushed all
4,940 scan flops (the slice's 5,354 flush too on its signed-off netlist).
Its views were written again from this database (mean clock insertion
316.4 ps at SS). Picture: ``voq_classifier_layout_9_eco_round5.png``.

The top on the new slice
------------------------

The floorplan took the slice's new outline (100.764 um wide). The clock
plan at global route, on global-route parasitics, against the 518 ps
target for every register:

.. list-table:: the top's clock plan (4_2_clock_rebalance)
   :header-rows: 1

   * - branch
     - target
     - before
     - after
   * - top registers' mean
     - 518.0 ps
     - 567.4 ps
     - 508.5 ps
   * - ``u_classifier/clk`` (518 less 315.5)
     - 202.5 ps
     - 220.0 ps
     - 194.8 ps
   * - ``u_slice0/clk`` to ``u_slice3/clk`` (518 less 240.2)
     - 277.8 ps
     - 283.9 to 308.1 ps
     - 245.7 to 283.9 ps

Global routing with the adjustments of ``layout_8`` ended with no
overflow after 30 extra iterations (8 min 10 s; M2 at 25.2% and M4 at
37.5% of their derated tracks). Detailed routing took 48 minutes on 8
threads and ended at 2 markers (4,979, 300, 100, 5, 3, then 2 from pass
7 on). The flow's final report at SS read setup -93.9 ps and hold
-7.3 ps. Picture: ``voq_writer_layout_9_routed.png``.

Buffers carried off their wire
------------------------------

The worst path, into ``u_arbiter.fs_req[0]``, runs through two buffers
that take 246.2 and 224.3 ps for 17.0 and 32.5 fF::

  44.3   22.4  130.8 1005.7 v wire8667/Y (BUFx12f_ASAP7_75t_L)
  17.0   39.4  246.2 1252.0 v wire8665/Y (BUFx12f_ASAP7_75t_L)
  ...
  32.5   45.1  224.3 1656.2 ^ wire8647/Y (BUFx16f_ASAP7_75t_L)

Their driver and loads lie in channel A, the top region and the upper
vertical channel, but ``wire8667`` stands at (28.7, 422.6) um on the
die's north edge, ``wire8665`` at (12.4, 258.4) and ``wire8647`` at
(6.6, 422.6). None is in the placement after the tree; all came from the
global-route stage's ``repair_design`` (292 slew misses, 469 buffers in
251 nets), whose legalization moved cells up to 82.8 um. A buffer that
repair puts over a partition has no row within reach, and the legalizer
takes whichever row it finds first. The channels themselves were not
full (cell area over channel area after that stage: A 15.8%, B 19.7%,
upper 17.8%, the top region 9.0%).

148 buffers stood over 40 um off the line from their driver to their
loads (measured as the extra Manhattan length through the buffer).
``flow/scripts/detour.tcl`` moves each to the row point nearest the
middle of its driver and loads and repeats the pass for chains: on the
routed top, 148, 57, 27 and then 21 to 25 buffers were moved (the rest
lie over the classifier, whose middle is over 40 um from any row), the
legalizer then moved no cell more than 1.3 um, and the placed wire length
fell from 366,769 to 356,938 um. It runs on the top only
(``DETOUR_LIMIT_UM`` in the top's configuration): in the global-route
stage after each legalization, and in the ECO's edit session before the
repair and after its legalization.

The top's ECO
-------------

Without the buffer move, the edit session's repair left setup at SS at
-119.5 ps (from -93.9 ps); that session was stopped. With it (commit
``cef0560`` and the locked-cell fix after it), 173 buffers were moved
before the repair and 32 after its legalization:

.. list-table:: the top's ECO edit session, own extraction
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - slew misses
   * - before (base route)
     - -93.9 ps
     - -7.3 ps
     -
     -
     -
   * - moved buffers and clock sinks
     - -76.2 ps
     - -8.7 ps
     - +36.9 ps
     - -8.9 ps
     - 67
   * - after repair
     - +10.1 ps
     - +15.9 ps
     - +144.7 ps
     - +12.0 ps
     - 14

484 cells were placed or resized and 902 nets left to route. The route's
incremental step ended at 7,301 markers (3,370 of them shorts, mostly on
M2 to M4 in the channels), against 508 on the classifier.

The marker-driven steps then took the markers down (5,433 after the
first step, 30 after the second, 6 after the third) but stopped at 1 to 3
for the rest of the 40 steps, on a short between ``net1535`` and
``u_slice0`` on M6 at the slice's east edge (103.8 um; the base route's
two remaining markers were the same wire against ``link_addr[17]``'s pin)
and a spacing marker at the classifier's west edge:

.. list-table:: the top's ECO route, 8 threads
   :header-rows: 1

   * - attempt
     - routed afresh
     - incremental step
     - marker-driven steps
     - check
   * - 1
     - the edit's 902 nets
     - 7,301
     - 5,433, 30, 6, then 2 or 3 to step 40
     - (router markers left)
   * - 2
     - ``net1535``, ``net8954``
     - 108
     - 38, ..., 1 to step 40
     - (router markers left)
   * - 3
     - the last marker's net
     - 10
     - 2, 2, 0
     - 11 new corner-spacing markers, 8 of them against held clock nets
   * - 4
     - 14 nets, 8 clock nets left free
     - 396
     - 1 from step 13 on
     - stopped at 12:29 for the partial sign-off below

The third attempt's routed database was filled, extracted and written in
a variant of its own (``eco_try``, without the corner-spacing check:
``ECO_CORNER_CHECK=0``), and went through the sign-off checks that need no
simulation, DRC or LVS, on a scratch copy of ``signoff/voq_writer.toml``
that reads it (``--only
slack,clocks,electrical,ir,power,parasitics,routing,goals,levels,placement,grid,macros,corners``,
6 threads, 13 minutes). The partitions' views were those of the slice's
``layout_8`` ECO and the classifier's fourth round::

  FAIL  electrical   7 of 13 items passed, 156 s
        fail slew/func/SS: 84 pins over; worst _14040_/A 1.226 ns (at most 0.32), _13519_/A 1.2 ns (at most 0.32)
  FAIL  slack        29 of 30 items passed, 156 s
        fail setup/func/SS: -0.03371 ns (at least 0), _18753_/QN to u_arbiter.fs_req[1]$_DFF_P_/D; 1 of 6635 endpoints miss, by 0.03371 ns in all
  FAIL  routing      5 of 6 items passed, 349 s
        fail rules/Corner_Spacing/M3: 7 in .../routing/violations.txt: _00183_ and clknet_5_24_0_clk at 133.623 266.381 um, ...
  FAIL  ir           0 of 2 items passed, 441 s
        fail drop/VDD: 6.9496 % (at most 1.5), 48.6 mV at u_slice3 (166.158, 82.827)
  FAIL  clocks       14 of 16 items passed, 507 s
        fail slew/func/TT: 137.13 ps (at most 60), u_ring_node.scratch[13]$_SDFFE_PP0P_/CLK; 72 of 2452 pins over

.. list-table:: the top at sign-off, second layouts against this run
   :header-rows: 1

   * - item
     - second layouts
     - ``layout_9``, ECO route attempt 3 (partial run)
   * - setup, func, SS
     - -138.8 ps
     - -33.7 ps, 1 of 6,635 endpoints
   * - hold, FF (func and shift)
     - -31.6 ps
     - +4.7 ps
   * - setup, shift, SS
     - -3.65 ns
     - +947.8 ps
   * - port register skew
     - 115 ps
     - 40.4 ps
   * - clock slew at TT (limit 60 ps)
     - 128 ps
     - 137.1 ps, 72 pins (the ring node's registers)
   * - slew at SS (limit 320 ps)
     - 2,642 SE pins unbuffered
     - 84 pins, worst 1.226 ns on ``scan_mode``'s loads
   * - IR drop (command's own load model)
     - 5.45%
     - 6.95% at ``u_slice3``'s centre
   * - power, workload at TT
     - 256.5 mW
     - 286.4 mW
   * - routing
     - clean
     - 7 corner-spacing markers against held clock nets

The worst slew is on ``scan_mode``, which runs unbuffered from its port to
the five partitions and three cells: the flow SDC holds it by case
analysis, so repair never buffers it. The IR-drop figure is the command's
single-node load for each hardened block (the ``tool:`` row), tried again
with sign-off 1.6d as the release notes asked: the worst node is
``u_slice3``'s centre, as before.

B1's slice patch on the signed-off slice
----------------------------------------

``eco/b1_layout.sh voq_slice`` on ``build/flow/voq_slice/.../eco`` (the
signed-off slice), with B1's RTL from ``make b1-rtl``, 2 threads. The edit
session found the same 16-spare patch and the same 34 nets to route as on
``layout_4`` (the slice's netlist names are those of that run), and proved
it equal to B1 in its second round. The first run stopped after three
attempts on the corner-spacing check, written over the whole die; that
check now covers the window of the touched nets' pins and 5 um round them
(23.5 to 81.5 um by 0 to 37.9 um), and a held net named in a new marker is
routed as regular wiring in the next attempt. The second run:

.. list-table:: B1's slice route, four attempts
   :header-rows: 1

   * - attempt
     - held nets
     - router markers
     - corner-spacing check
   * - 1
     - 40,104
     - 4 (a held wire over a pin of ``spare_2_NOR2x1_L_1`` at 48.05, 10.84 um)
     - not run
   * - 2 (spares near that spot left out)
     - 40,104
     - 0
     - 12 new (17 in the window, 7 in A0's route)
   * - 3 (12 held nets freed)
     - 40,092
     - 4 (``net9525``, freed, against ``_31279_``, held, on M2 at 68.70, 37.89 um)
     - not run
   * - 4
     - 40,092
     - 4 (the same)
     - not run

The corner-spacing check ran and failed on a real route (12 new markers),
which is its first failing input. B1's slice patch is therefore not
routed: freeing the held nets of the markers moves the conflict to the next
held neighbour. The route has to give the router every net as regular
wiring, as the closure ECO's route now does, and then count the nets it
rerouted against B1's ``nets_rerouted`` goal.

What was not run
----------------

Flat timing
-----------

``scripts/flat_timing.sh --top build/signoff/voq_writer_try --out
build/flat_timing_try``, on the top's partial run above, the slice's
sign-off of ``layout_8`` and the classifier's of its fourth round (one
corner and mode a session, about 3 minutes each)::

  SS func:  setup worst slack -33.8 ps, hold 21.2 ps
            clock clk sinks 28747 max 560.9 min 423.2 mean 484.1 skew 137.7 ps
            FAIL setup slack, clk skew
  SS shift: setup 947.8 ps, hold 21.3 ps, PASS
  FF func:  hold 4.7 ps, PASS
  FF shift: hold 4.7 ps, PASS

.. list-table:: flat clock arrival at SS, clk
   :header-rows: 1

   * - level
     - sinks
     - min
     - mean
     - max
   * - ``voq_writer``
     - 2,323
     - 423.2 ps
     - 489.7 ps
     - 535.6 ps
   * - ``u_slice0`` to ``u_slice3``
     - 5,370 each
     - 461.1 ps
     - 475.8 to 494.3 ps
     - 528.5 ps
   * - ``u_classifier``
     - 4,944
     - 424.9 ps
     - 476.2 ps
     - 560.9 ps

Insertion (560.9 ps) is now within the 595 ps limit (746.8 ps in the
second layouts); skew is 137.7 ps against 100 ps (411.4 ps before), set by
the top's enqueue registers (423.2 ps) and the classifier's map memories
(555.6 ps).

What was not run
----------------

- A full sign-off of the top: its ECO route has not finished (the fourth
  attempt stood at one router marker on a slice pin's edge when it was
  stopped), and ``scan_mode`` needs a buffer tree that the flow does not
  build while its SDC holds the port by case analysis.
- The top's base route with ``flow/scripts/detour.tcl`` in its global-route
  stage: the base route of this record was made before that change.
- The layout metrics script, the IR split's sum and the four-state
  simulation on the new databases (the top has no final ECO database).
- B1 on the classifier's final database, B1's sign-off, the top's B1
  layout and the hand-off views.
