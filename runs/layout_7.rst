Closure pass, the ECO route in the router's incremental mode
=============================================================

The partitions' base routes of ``layout_4`` and the ECO edits of
``layout_6`` (the slice's first round, 681 nets without wires; the
classifier's second round, 360) were kept. Only the route session
changed. Runs were on 8 threads (slice) and 6 threads (classifier), side
by side.

Why the route session changed
-----------------------------

Routing the changed nets with every other net held as special wiring did
not converge: the slice's attempts of ``layout_6`` ended at 39, 32 and 15
markers and the fourth stood at 86, and the router judged no corner
spacing against the held wires. The markers left were a handful of sites
where a new wire met a held one (``Lef58EolKeepOut`` and ``Metal Spacing``
on M2 and M3, two shorts to a clock net of ``g_bank[0]``), which no pass
could clear, since a held net cannot be ripped up.

The detailed router has an incremental mode of its own. A net that enters
it with regular wires is taken as initially routed: the first three
passes route only the nets without wires, and later passes may rip up any
net with guides beside a marker, so that an unchanged net can give way.
Every net stays regular, so every rule, corner spacing included, is
judged against every wire. ``eco_route.tcl`` now:

- holds the unchanged nets as special wiring only through a global route,
  which thereby gives guides to the nets without wires alone, then gives
  them back their wires, patches and guides;
- runs ``detailed_route`` over the whole database, with pin access;
- writes the routed database at once, then fails the attempt if any net
  is left without wires or any marker is left, and leaves that routing for
  the next attempt.

``eco_check.tcl`` (the corner-spacing check against the base route, fill
and extraction) follows unchanged.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - guides for the changed nets
     - markers after passes 0, 1, 2
     - end
   * - slice, A
     - incremental global route
     - 548, 41, then 0 at pass 4 (1 h 13 min)
     - 337 nets left unrouted; the session stopped on FLW-0884 before
       writing the database
   * - classifier, A
     - incremental global route
     - 3,045, 2,431, 2,415
     - stopped in pass 3 once attempt A of the slice showed the cause
   * - slice, B
     - global route with held wires
     - 1,019, 104
     - DRT-1231 in pass 2
   * - classifier, B
     - global route with held wires
     - 3,523, 2,519, 2,466
     - about 1,400 in pass 3; stopped to start C with a database after
       each pass
   * - slice, C
     - global route with held wires, pin access
     - 1,019, 104
     - DRT-1231 in pass 2, at the same pin
   * - classifier, C
     - as B, pin access, a database after each pass
     - 3,523, 2,519
     - stopped in pass 2 at the session's end; ``drt_iter1.odb`` kept
   * - slice, D
     - as C, with that pin's net routed afresh
     - 1,019
     - stopped in pass 1 at the session's end; ``drt_iter0.odb`` kept

Attempt A: ``global_route -start_incremental`` and ``-end_incremental``
in the route session, with each changed net marked by disconnecting and
connecting one pin again, routed no net (``rerouting 0 nets`` in a scratch
run of the same steps): 344 of the 681 nets kept the base route's guides,
which the edit session had left, and the 337 nets that the edit session
had made had none. The router skips a net without guides without a
marker, so it reported none::

  [INFO FLW-0882] detailed route violations: 0
  [ERROR FLW-0884] net net13692 was left unrouted

``net13692`` joins two new buffers (``wire13693/Y`` to ``place10428/A``).
The route session now gives guides by a global route with every other net
held (as the held-wiring version did), checks that each unrouted net got
some (FLW-0889), and writes its database before any check, since this
stop lost an hour's routing.

Attempt B of the slice stopped in its third pass::

  [ERROR DRT-1231] Pin g_bank\[6\].u_bank.e2_row\[0\]$_DFF_P_/D does not have access point

The register and its net are unchanged (the same master and place in the
base and the edited database, with one preferred access point stored).
The router was run without pin access, on the access points stored in
the database. Attempt C, with pin access (under a minute on the slice),
stopped in the same pass at the same pin, so that was not the cause. The
router raises this error when none of a pin's access points lies in the
worker's box; why it does so for this pin in this pass was not traced.
The workaround that the sign-off command's closing notes give for this
error in an ECO route, routing the net afresh, is now scripted: the route
session catches the error, reads the pin from its log, adds the pin's net
to ``afresh.txt`` in the work folder and fails the attempt, and every
later attempt destroys those nets' wires before its global route. Attempt
D of the slice started with ``g_bank[6].u_bank.lane_row[0]`` in that list
(682 nets without wires).

The router writes its database after every pass (``drt_iterN.odb`` in the
work folder; 44 MB on the classifier after its first pass), and the
session's database follows it, so that a failed attempt hands on the
last finished pass and ``make -f flow/flow.mk LEVEL=L ECO_ROUND=N
ECO_RESUME=1 eco_route`` continues a route stopped from outside from the
newest of its partial database and those files.

What was not run
----------------

- No route attempt of this session finished, so neither the corner-spacing
  check, nor the fill, extraction and final report, nor any sign-off run
  was made on an ECO database of the slice or of the classifier's second
  round. The passes take 25 to 40 minutes each on 6 and 8 threads, against
  15 minutes for the classifier's first pass with held wiring; where the
  time goes was not measured. The first three passes route only the
  nets without wires; whether the later passes bring the classifier from
  its 2,466 markers to none, and how long they take, is not yet known.
- The attempts that stopped on DRT-1231 were not yet resumed through the
  scripted workaround; attempt D took the net afresh from the start.
- The top's ECO, the partitions' views from ECO databases, flat timing,
  B1 on ECO databases and the top's IR drop with sign-off 1.6d.
