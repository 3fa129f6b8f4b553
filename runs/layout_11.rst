The top's recorded sign-off and a route over the classifier
============================================================

Runs of this record: the top's full sign-off on its second ECO round of
``layout_10`` (the database that ``results/.../voq_writer/eco`` holds),
the project's own checks on the three final databases, and a reroute of
the top's long high-slew nets over the classifier on M6 and M7. The
scripts are those of commit ``d564208`` and the changes named below.

The top's sign-off
------------------

``signoff run signoff/voq_writer.toml -j 8 --record`` (66 minutes, DRC on
every window of the die)::

  OPEN  electrical   7 of 13 items passed, 246 s
        fail slew/func/SS: 55 pins over; worst wire8726/A 0.6357 ns (at most 0.32), wire8713/A 0.6085 ns (at most 0.32)
  OPEN  ir           0 of 2 items passed, 795 s
        fail drop/VDD: 6.9496 % (at most 1.5), 48.6 mV at u_slice3 (166.158, 82.827)
        fail drop/VSS: 6.8309 % (at most 1.5), 47.8 mV at u_slice3 (166.158, 83.211)
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF OPEN voq_writer (not signed off): 27 passed; open: ir, electrical

Every other check passed: setup +7.1 ps at SS (``bm_ptr_valid[3]`` into
the classifier), hold +1.5 ps at FF, clock slew 54.6 ps at TT, port
register skew 39.8 ps (``clk``) and 34.1 ps (``ring_clk``) at SS, routing,
DRC, LVS, the bench (3.9938 starts a cycle), gate-level simulation,
coverage, mutants and equivalence. ``levels`` now passes, since both
partitions' sign-off folders hold their SIGNOFF PASS reports. The power on
the workload is 286.5 mW at TT. The figures are in ``runs/signoff.csv``.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make ir-split``
     - IR SPLIT PASS: slice 0.566% and classifier 0.559% in their own runs;
       the top over its own cells with each partition's power on its grid
       0.628% (VDD) and 0.679% (VSS); sum 1.246% against 2.5%
   * - ``make layout-metrics``
     - every layout item passes on all three databases; the two ``ir total``
       items fail, since they read the top's sign-off figure of 6.950%
   * - ``make scan-shift``
     - every chain of every level flushes (28,808 flops at the top)
   * - ``make four-state``
     - FOUR-STATE PASS on the RTL and the netlist

The ``ir total`` items take the top's drop from its sign-off report, where
the command injects each hardened block's whole current at one node at the
block's centre (the ``tool:`` row of ``signoff/pending``). The IR split
reads the same sign-off current files and spreads each partition's power
over its own grid, so it stands in for that row.

A route over the classifier on M6 and M7
----------------------------------------

The 55 slew pins of the second round sit on nets that run about 100 um of
M3 and 100 um of M2 round the classifier's west edge (``net8726``: 93 um
of M2, 99 um of M3, 41 um of M4). Their slew hardly changes with the
corner (0.636 ns at SS, 0.630 ns at TT, 0.632 ns at FF on ``wire8726/A``),
so it is the wire's own RC (M2 and M3 at about 46 and 36 ohm/um in the
platform's figures), not the driver. The third round of ``layout_10`` had
routed such nets again with M4 to M7 allowed, and they went round the same
edge on M4 and M5 (``net8726``: 108 um of M4, 69 um of M5). M7 over the
classifier is nearly empty: 644 um of signal wire and ten strap pairs of
0.544 um on its 126 um width in the second round's DEF.

The edit session has a reroute-only mode for this (``ECO_REROUTE_ONLY=1``
in ``flow/flow.mk``): it changes no cell and takes away the wires of the
long nets whose loads see over ``ECO_REROUTE_SLEW`` at any corner, and a
round can be written as a variant of its own (``ECO_VARIANT``), so that the
signed-off ``eco`` database stays as it is. The run::

  make -f flow/flow.mk LEVEL=voq_writer ECO_VARIANT=eco4 ECO_ROUND=3 ECO_REROUTE_ONLY=1 \
    ECO_REROUTE_SLEW=250 ECO_LONG_NET_LAYERS=M6-M7 ECO_CORNER_CHECK=0 NUM_CORES=6 eco_edit eco_route

chose 138 nets (``_02282_``, ``credit_return[2]``, ``enq_ptr[26]``,
``net6891``, ...). A global route of them alone (``ECO_GRT_ONLY``) gave
guides straight across the classifier on M7 (``net6891``, the net of
``wire8740/A``, within x = 163.0 to 164.7 um), and the route put 19,285 um
on M7 against 8,785 um in the third round. The detailed router did not
converge:

.. list-table:: reroute over the classifier, first attempt
   :header-rows: 1

   * - step
     - markers
   * - incremental step (138 nets)
     - 41,802
   * - marker-driven steps 1 to 7
     - 36,640, 3,351, 2,312, 1,864, 1,271, 980, 745
   * - steps 8 to 14
     - 658 to 475
   * - steps 15 to 23
     - 460 to 404

The second and third rounds, which routed more nets on every layer, read
7,280 and 7,869 markers after their incremental steps. The run was stopped
at step 23 (about two hours, 16.5 GB) to give the machine to B1's runs,
and wrote no database or marker report, so the markers' rules were not
read. The likely cause, not confirmed, is the M6 and M7 bound itself: each
pin in the channels then needs a via stack from M1 to M6 inside the one
global-route cell that its guide gives it, beside the channels' M5 and M6
straps and the M2 rails. A route of the vertical run alone on M7, with
the pins' own ends left on every layer (guides of the net split at the
channels' edges), is the next step that this points to.

B1 of the classifier
--------------------

The second edit of ``layout_10`` (spares reading the input ports' nets
behind their buffers) had routed with no router marker, and its check was
stopped twice for memory. It was finished here without the window check,
which took 23 GB: its routed database was written as the fill step, and
sign-off's routing check, which covers the whole die, judged its corner
spacing. ``signoff run signoff/voq_classifier_b1.toml -j 3`` on it passed
``port_buffers`` and hold, so both pending rows of the first edit were
removed, and found two corner-spacing markers against clock nets that the
route holds as built::

  FAIL  drc          3 of 4 items passed, 1262 s
        fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (68.29, 11.01) in voq_classifier
  FAIL  routing      5 of 7 items passed, 1503 s
        fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: clknet_leaf_76_clk_regs and eco_b1_5 at 68.286 11.007 um
        fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_leaf_13_g_lane[3].u_lane.mid_clk and g_lane[3].u_lane.mid_data[182] at 54.063 15.486 um

A third route attempt took the two clock nets out of the hold and routed
the two signal nets afresh (3 markers after the incremental step, none
after the next). Its sign-off (``-j 4 --record``, 41 minutes)::

  PASS  electrical   13 of 13 items passed, 951 s
  PASS  slack        36 of 36 items passed, 951 s
  PASS  drc          3 of 3 items passed, 1490 s
  FAIL  routing      5 of 6 items passed, 2484 s
        fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_leaf_96_clk_regs and eco_b1_5 at 70.803 32.340 um
  FAIL  goals        5 of 6 items passed, 0 s
        fail nets_rerouted: 370 (at most 90)

Setup is +14.0 ps at SS and hold +10.4 ps at FF, clock slew 34.6 ps at TT,
port register skew 37.1 ps, IR drop within its limit, and ``frozen``
passes with no change outside the 38 named cells. ``eco_b1_5``, a net of
the patch, met a third held clock leaf. The goal on rerouted nets misses
for the same reason as on the slice: the route keeps every other net as
regular wiring, which the router moves beside the patch. A fourth attempt freed that clock net and the two held clock leaves that
``eco_b1_5`` had met before (``clknet_leaf_96_clk_regs``,
``clknet_leaf_76_clk_regs``, ``clknet_leaf_107_clk_regs``) and routed
``eco_b1_5`` afresh: no marker after the incremental step. Its sign-off
(``-j 4 --record``) passed every check but two::

  ERROR routing      5 of 6 items passed, 2008 s
        error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 30 STEP 3042 ;; see .../routing/tile21.log
  OPEN  goals        5 of 6 items passed, 0 s
  SIGNOFF FAIL voq_classifier_b1 (not signed off): 27 passed; failed: routing; open: goals

The kernel ended the routing check's tile at 28.5 GB
(``Out of memory: Killed process 4288 (openroad.bin) ... anon-rss:28575480kB``),
while B1's slice and top sign-offs ran beside it. The check was run again
alone (``--only routing``, 1 thread, 17 minutes)::

  PASS  routing      6 of 6 items passed, 1014 s

So every check of B1's classifier passes on its fourth attempt, across the
two runs, but the goal on rerouted nets, which stays pending; no single run
has given it SIGNOFF OPEN, and ``build/signoff/voq_classifier_b1`` holds
the run whose routing check was ended.
B1's views of the classifier were written from this database (mean clock
insertion 316.7 ps at SS, against A0's 316.4 ps), and the layer comparison
passed on it (36 layers, 11 metal or via layers differ, every other layer
identical).

B1 of the slice
---------------

Two changes to the B1 scripts (commits ``bc665f7`` and ``cb8ff27``):

- The edit reads A0's extracted slack at each patch's sink (slow corner,
  A0's SPEF). The cells of a patch whose sink has under 150 ps of slack are
  chosen first, take SLVT spares before LVT and RVT (penalties 0, 1 and
  2 um), and sit at the median of their fan-in drivers, their sink's loads
  and the chain's other cells, including cells chosen after them. Every
  other patch keeps the nearest-spare rule, and got the same spares as
  before.
- The corner-spacing check covers every net whose wire differs from A0's,
  compared on the wire's own encoding so that a wire the router rewrote in
  place counts too (33 such nets hid three of sign-off's markers), in boxes
  of at most 18 um that overlap by 1 um and are checked side by side. One
  merged box of 64 by 56 um had reached 16.7 GB; an 18 um box takes about
  3 GB. On the route of ``layout_10`` it found exactly the 16 markers that
  sign-off had found and the old pins' window had missed.

The slice's edit chose the same 34 nets; the three tight chains now take
``spare_7_INVx1_SL_0`` and ``spare_7_AOI21x1_SL_0``, ``spare_8_INVx1_SL_1``
and ``spare_8_AOI21x1_SL_1``, and ``spare_8_INVx1_L_0`` and
``spare_8_AOI21x1_L_0`` (the square's SLVT spares were taken). On the path
that failed, the two spares take 13.0 and 22.0 ps at SS, against 47 and 34
ps before.

.. list-table:: B1's slice routes
   :header-rows: 1

   * - attempt
     - router markers (incremental step, then marker-driven steps)
     - nets whose wires changed
     - corner-spacing check
   * - 1
     - 287, 98, 1, 0
     - 229 (195 outside the patch)
     - 17 new markers, 16 of them those of the ``layout_10`` route
   * - 2 (from attempt 1, 17 clock nets free)
     - 211, 74, 7, 0
     - 480
     - 1 new marker
   * - 3 (from attempt 2, that marker's clock net free)
     - ended by the kernel for memory while the classifier's sign-off
       routing check took 30 GB
     -
     -

Sign-off's timing, routing and DRC checks on attempt 2 (``--only
slack,goals,frozen,routing,drc,electrical,clocks``) read setup +2.6 ps at
SS (``offer_queue[4]`` into bank 4's register file, a typical-only view),
hold +12.0 ps at FF, no DRC marker, and one corner-spacing marker
(``clknet_leaf_331_clk_regs`` and ``net10478`` at 83.259, 18.601 um), the
one that the check had found. The goal on rerouted nets reads 481 against
42: the router's incremental step finds 200 to 290 markers over the whole
die, 16 of attempt 1's 17 were the ``layout_10`` route's own, and its
marker-driven steps then move nets far from the patch. Putting A0's wires
back on those far nets was looked at and dropped: the router's patch
rectangles cannot be read from the database's Tcl interface, so a copied
wire would lose them. The worst setup paths after the change (+2.6 and
+4.3 ps) run through nets that the slack-rich patches load; weighing an
input net's own slack in the choice is the next step.

The full sign-off of attempt 2 (``signoff run signoff/voq_slice_b1.toml -j 4
--record`` with ``-D b1`` naming attempt 2's results, 43 minutes), with the pending rows of the
setup and DRC misses removed and the routing and goal rows updated::

  OPEN  routing      5 of 6 items passed, 1716 s
        fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_leaf_331_clk_regs and net10478 at 83.259 18.601 um
  OPEN  goals        5 of 6 items passed, 0 s
  SIGNOFF OPEN voq_slice_b1 (not signed off): 27 passed; open: routing, goals

Setup +2.6 ps at SS, hold +12.0 ps at FF, 62.1 mW on the workload, and
``frozen``, DRC, LVS, equivalence, the bench, gate-level simulation and
mutants pass. The database lies in a work folder of its own, not in
``build/b1/flow``, so B1's views of the slice and the top's B1 GDS are
still those of ``layout_10``'s patch.

B1 of the top
-------------

``eco/b1_top.sh`` had copied A0's routed top database as B1's, and
sign-off refused that as a frozen comparison (``error run: frozen.start is
the final layout itself``). B1's top database is now read from A0's routed
DEF against B1's partition abstracts (``eco/b1_top_db.tcl``), so that its
partition masters are B1's, and the GDS is merged with B1's partition GDS
as before. ``frozen`` then passed 9 of 9 items and ``routing`` 6 of 6 in a
partial run. The full run (``signoff run signoff/voq_writer_b1.toml -j 6
--record``, 84 minutes) took the classifier's fourth attempt and the
slice's views and GDS of ``layout_10``::

  OPEN  electrical   7 of 13 items passed, 112 s
  OPEN  ir           0 of 2 items passed, 1021 s
  FAIL  drc          3 of 4 items passed, 5060 s
        fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (176.35, 58.94) in voq_writer, (191.26, 56.37) in voq_writer; stock blocks have none
  OPEN  levels       0 of 2 items passed, 0 s
  SIGNOFF FAIL voq_writer_b1 (not signed off): 26 passed; failed: drc; open: ir, electrical, levels

Setup +8.1 ps at SS and hold +1.5 ps at FF, 257.6 mW on B1's workload.
The two DRC markers lie in ``u_slice3``, in the GDS of ``layout_10``'s
slice patch, whose own sign-off had five of that rule; the timing-aware
patch has none, and taking its views and GDS into the top is the next
run. The row is on the pending list with that reason. The layer
comparison of the top's B1 GDS was stopped for memory and not run again.

What was not run
----------------

- The top's slew reroute past step 23, its check and sign-off.
- B1's slice views and GDS from the timing-aware patch, and B1's top on
  them; the slice's third route attempt (ended by the kernel).
- A single sign-off run of B1's classifier with every check.
- The classifier's B1 edit with the timing-aware spare choice (its
  database was made with the choice of commit ``d564208``).
- The layer comparison of the top's B1 GDS, the hand-off views and the
  release.

Picture: ``voq_classifier_b1_layout_11_routed.png`` (B1's classifier, fourth
route attempt). The top's database is the one pictured in
``voq_writer_layout_10_eco_round2.png``.
