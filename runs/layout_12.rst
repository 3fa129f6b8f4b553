Repeaters round the classifier, and B1's slice routed again
==========================================================

Runs of this record: a third ECO round on the top that puts a repeater on
each long net round the classifier (the fifth attempt at the top's slew
pins), the top's sign-off on it, B1's slice route resumed from its second
attempt, and the hand-off views. The scripts are those of commit
``3b11616`` and the changes named below.

The top's slew pins: what they are
----------------------------------

The 55 slew pins of ``layout_11`` (worst ``wire8726/A``, 0.636 ns at SS
against 0.32 ns) lie on 48 nets. A script of this run read each net's
driver, loads and routed wire from the second round's database and DEF:

- 40 nets run from a buffer in the 12 um channel above the classifier
  (y 257.8 to 269.8 um) to a buffer in the channel below it (y 154.5 to
  166.5 um), or back, at x 117 to 183 um, straight across the
  classifier's 91 um height;
- 8 run from the vertical channel between the slices (x 103.8 to 115.8
  um) round a slice to the east edge's ports.

The partitions' abstracts block M1 to M6 over their whole outline, and no
cell may stand over them, so every such net goes round the classifier's
west edge (x 88 um) or east edge (x 217 um): 151 to 248 um of wire, most
of it M2 and M3 (``net8726``: 93 um of M2, 99 um of M3). The drivers are
already ``BUFx12f`` and ``BUFx16f``, and the slew is the same at every
corner (0.636, 0.630 and 0.632 ns at SS, TT and FF), so it is the wire's
own RC. The repair buffers of the earlier rounds were placed on the
placement estimate, which runs straight across the classifier, and so
came out at the channels' edges, which leaves the whole detour between
two buffers.

The fix: a repeater halfway along the routed wire
-------------------------------------------------

A new ECO mode (``ECO_REPEATERS=1``, ``flow/scripts/eco_repair.tcl``)
takes the long nets (pins over ``ECO_LONG_NET_UM``, 40 um at the top)
whose loads see more than ``ECO_REPEATER_SLEW`` (290 ps, 30 ps below the
limit) on the extracted route, and whose wire is at least
``ECO_REPEATER_MIN_UM`` (100 um) long. ``flow/scripts/route_midpoint.py``
reads each net's routed wire from the DEF, finds the path from the driver
to the farthest load, and gives the point halfway along it (or the nearest
point outside every partition); the repeater (the driver's own buffer
type) goes there and drives the loads whose path passes that point.
Nothing else is repaired or moved, and only the repeaters are legalized.
Nets whose loads have less than ``ECO_REPEATER_HOLD`` (50 ps) of hold
slack keep their wires, since a halved wire makes the path faster; none
had. The script's test case (``tests/cases/route_midpoint``) runs in
``make unit``.

The edit session on the second round's database::

  make -f flow/flow.mk LEVEL=voq_writer ECO_VARIANT=eco5 ECO_ROUND=3 ECO_REPEATERS=1 NUM_CORES=8 eco_edit eco_route

  before: slew violations 55
  long nets with a load slew over 290 ps: 111; kept for hold under 50 ps at a load: 0
  repeaters placed: 111; nets left out, whose wire is under 100 um: 0
  cells placed or resized: 111
  nets routed again: 222

The halfway points lie at the classifier's west edge (x 88 to 90 um), in
the east channel (x 216.6 to 218.6 um), in the channels above and below
the slices, and in the strip below the south slices; legalization moved
the repeaters by 1.0 um (median) and 2.8 um at most. The edit session's
timing with the new nets on placement estimates is not a guide (hold read
-56.1 ps at FF, since the estimate's wire is lighter than the routed M2 and
M3), so the routed result is judged by its extraction and by sign-off.

The route session then routed the 222 nets, the long ones on M4 to M7
first, with every other net regular wiring and the clock nets held as
built (8 threads)::

.. list-table:: the repeater round's route attempts
   :header-rows: 1

   * - attempt
     - nets routed afresh
     - markers after the incremental step
     - result
   * - 1
     - 222 (the edit's)
     - 7,281
     - 1 marker left through 40 steps
   * - 2
     - 1 (the marker's net)
     - 88
     - no marker at step 1; the check found 7 new corner-spacing markers
       (10 in all, 8 in the base route)
   * - 3
     - 10, two clock nets among them left free
     - 347
     - 5 markers through 40 steps: M4 spacing between ``net8713`` and
       ``net_repeater_r3_85`` and the classifier's obstruction at its west
       edge (x = 90.18 to 90.24 um)
   * - 4
     - 2
     - 109
     - 1 marker through 40 steps, ``net_repeater_r3_85`` at the same edge
   * - 5
     - 1
     - 17
     - no marker at step 3

The check of the fifth attempt was ended by the kernel for memory, with
B1's slice route beside it (both were killed), and was run again alone.
``repeater_r3_85`` stands 1.6 um west of the classifier (88.6, 213.4 um),
and its net's guides ran along the edge column of global-route cells: a
repeater point kept a few microns off the partitions' outlines would give
the router room there.

The top's sign-off
------------------

The repeater round's database became the top's ``eco`` variant (the
second round's folders kept as ``eco_layout11``), and
``signoff run signoff/voq_writer.toml -j 8 --record`` ran on it. Before
the run ended, its timing reports gave::

  func and shift, FF:  max slew worst _18263_/A1 0.3086 ns (MET); hold +0.4 ps (MET)
  func, TT:            max slew worst _18263_/A1 0.3146 ns (MET)
  shift, SS:           place6651/Y 0.3620 ns (VIOLATED), _18263_/A1 0.3270 ns (VIOLATED)

So the round took the slew pins at SS from 55 (worst 0.636 ns) to 2. The
two left were not on the round's list: ``place6651`` is a ``BUFx2`` in the
channel below the classifier that drives ``cfg_addr[6]`` into
``u_slice3`` and, round the classifier, into ``u_slice1``; ``net9020`` runs
from ``wire9021`` below the classifier to ``_18263_`` above it. Neither
net had a load over 290 ps on the second round's route. Hold at FF fell
from +1.5 to +0.4 ps in both modes. The flow's own check of the route
(``eco_check.tcl``, flow SDC) read the same two slew misses.

Its routing check stopped with an error::

  ERROR routing      5 of 6 items passed, 3849 s
        error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 174 STEP 2428 ;; see .../routing/tile17-1.log

The kernel ended the tile's router process at 41.1 GB of resident memory
(its log), while the same check had taken 719 s on the second round in
``layout_11``. The project's whole-die corner-spacing check on this route
had likewise grown to 33.8 GB while the router read the design, and was
ended twice, so the route was finished with ``ECO_CORNER_CHECK=0``. Both
point at something in this database that the router's reading of the
design multiplies; it was not traced in this session.

The run's other checks, as they ended::

  PASS  slack        30 of 30 items passed, 4661 s
  FAIL  electrical   11 of 13 items passed, 4661 s
        fail slew/func/SS: 2 pins over; worst place6651/Y 0.362 ns (at most 0.32), _18263_/A1 0.327 ns (at most 0.32)
        fail slew/shift/SS: 2 pins over; worst place6651/Y 0.362 ns (at most 0.32), _18263_/A1 0.327 ns (at most 0.32)
  OPEN  ir           0 of 2 items passed, 4880 s
        fail drop/VDD: 6.9496 % (at most 1.5), 48.6 mV at u_slice3 (166.158, 82.827)
  FAIL  drc          3 of 5 items passed, 4935 s
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (107.74, 260.34) in voq_writer
        fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (115.55, 155.53) in voq_writer, (115.55, 155.51) in voq_writer

Setup at SS passes in both modes (``slack`` 30 of 30), and lock, design,
bench (16 of 16), coverage, mutants, gatesim (24 of 24), size, equiv,
rtl, structure, crossings, placement, grid, LVS, power, macros,
parasitics and corners pass. The slew row had been taken off the pending
list before the run, in the expectation that the round would clear it,
and put back with the two pins while the run went on, so the run reads
the slew items as plain failures. The IR-drop ``tool:`` row, tried again
with signoff 1.6d, reads as before (6.95% at ``u_slice3``'s centre). The
three DRC markers sit at the channels' corners beside the slices; the
project's corner check, which the kernel had ended, would have been the
place to find the M3 one. The session's work was landed before the run's
last checks and its verdict line.

What is left
------------

- The top's repeater round: find why the router's reading of this
  database grows past 33 GB (the second round's read fitted), run the
  routing check again on its own, and mend the two slew pins (a repeater
  on ``net6650`` and ``net9020``, or a larger driver in place of
  ``place6651``), then a full sign-off. A repeater point kept a few
  microns off the partitions' outlines would also spare the router the
  edge column that ``net_repeater_r3_85`` needed three attempts for.
- B1's slice: the corner-spacing markers move from net to net; the
  attempts need a different remedy (the markers' neighbours freed as well,
  or the patch's nets kept off the held clock nets' tracks).
- B1's classifier with the current spare choice, and B1's top on the new
  A0 top and on B1's slice.
- The top's and B1's hand-off views, and release 1.0.
