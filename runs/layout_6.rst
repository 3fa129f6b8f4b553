Closure pass, the ECO stage with patches and a corner-spacing check
====================================================================

The partitions' base routes of ``layout_4`` and the top's base route of
``layout_5`` were kept; every figure below comes from the closure ECO stage
run on them again (``make -f flow/flow.mk LEVEL=L eco``), from commit
``143a651`` on.

Why the ECO databases of ``layout_5`` were dropped
--------------------------------------------------

Sign-off's routing check on the classifier's ECO database of ``layout_5``
(``signoff run signoff/voq_classifier.toml --only routing,antenna``, 236 s)
failed with 9,512 minimum-area and 1,867 corner-spacing markers::

  FAIL  routing      5 of 14 items passed, 236 s
        fail rules/Corner_Spacing/M3: 1085 in .../routing/violations.txt: _00018_ and g_lane[0].u_lane.mid_pointer[11] at 121.563 65.403 um, ...
        fail rules/Min_Area/M2: 7177 in .../routing/violations.txt: _00122_ at 38.853 88.515 um, ...
        note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The same check on the classifier's base route passed (6 of 6 items,
138 s). The base's DEF holds 31,855 patches (the router's rectangles that
meet a layer's minimum area) and the ECO database's none: the edit session
extracted the loaded database in place and wrote it afterwards, and so did
the route session. The slice's ECO route of ``layout_5`` and the
classifier's second round, both started from such databases, were stopped.

Fixes (commits ``143a651``, ``9c03561``):

- The edit session extracts a copy of the database in a session of its
  own (12 s on the classifier, with the same SPEF as the final report's);
  the route session writes its database before extracting.
- Routing against held wiring: the held wires carried no patches, since a
  wire's path shapes leave them out (``_00001_`` has an M2 patch at
  (117.814, 63.126) to (117.837, 63.144) um that its path shapes lack), so
  the router could not see them. The patches are now read from the
  block's DEF (taper segments included) and held with the wires.
- ECO rounds chain: round 1 starts from the base route, round 2 from the
  previous round's ``eco/6_final.odb``, and ``eco`` runs two rounds on the
  classifier. A later round also moves a far register whose clock pin is
  over 75 ps at SS (about 60 ps at TT), which takes ``mid_data[34]`` of
  lane 0 off its branch buffer.

The corner-spacing gap
----------------------

With the patches kept, the classifier's first round routed with no router
marker after three attempts (3,010, then 179 nets), and sign-off's routing
check on it found no minimum-area marker but 377 corner-spacing ones
between ECO-routed and held wires (``Corner_Spacing/M3``: 326)::

  fail rules/Corner_Spacing/M3: 326 in .../routing/violations.txt: _00006_ and pb_wr_sideband[95] at 118.359 44.688 um, ...

The picture of that database is ``voq_classifier_layout_6_eco_round1.png``.
The router therefore judges no corner spacing against held wiring, as B1's
rehearsal had suggested (``b1_eco_2.rst``). ``drt::check_drc`` over the
whole die, on the result read back with every net regular, gave 390
corner-spacing markers in 239 s on 3 threads, and 17 on the base route
(which sign-off passes; a bare check reports markers at its own tiles'
edges), 10 of them at the same places, so 380 were new. The route session
now runs that check after every attempt that the router ends with no
marker, in a session of its own, and an attempt with any corner-spacing
marker that the base route lacks fails and hands its nets and boxes to the
next; ``eco_route`` now allows six attempts (commits ``0e6a7ec`` and the
one after it).
From commit ``1b586ac`` the check, fill and extraction run in a session of
their own after each route attempt (``flow/scripts/eco_check.tcl``): a
``drt::check_drc`` beside the slice's route took the machine's available
memory to 1 GB, and the guard that protects the other runs stopped the
slice's third attempt.

Runs of this session
--------------------

All on the base routes above, ``make -f flow/flow.mk LEVEL=L eco`` and,
after the stops, the same route steps resumed by hand from the last
attempt's partial database; the slice on 8 threads, the classifier on 4.

.. list-table::
   :header-rows: 1

   * - level, round
     - edit session (setup SS, hold FF, slew misses; before, then after repair)
     - route attempts (nets routed, router markers at the end)
     - result
   * - ``voq_classifier``, 1
     - -1.9 ps, -6.3 ps, 172; +9.8 ps, +12.0 ps, 2 (as in ``layout_5``)
     - 3,010 nets, 8 markers (about 1 h 50 min); 179 nets, 0 (30 min)
     - own extraction: setup +9.2 ps at SS, hold -26.0 ps at FF, 7 slew
       misses; sign-off ``routing``: 377 corner-spacing markers, no
       minimum-area marker
   * - ``voq_classifier``, 2
     - +9.2 ps, -26.0 ps, 7; two clock sinks moved (``mid_data[34]`` of
       lane 0, and a leaf buffer of lane 0's east branch), then +9.2 ps,
       +12.0 ps, 0, with 181 cells placed or resized
     - 1,307 nets: 60 markers from the fifth pass to the seventh, each pass
       over 15 minutes
     - stopped at 17:00 to leave the machine to CI and the slice
   * - ``voq_slice``, 1
     - -19.7 ps, +4.0 ps, 4; +5.0 ps, +12.0 ps, 0 (as in ``layout_5``)
     - 3,014 nets, 39 markers (1 h 23 min, up to 27 GB); 797 nets, 32
       (55 min); 658 nets, stopped by the memory guard, then again 15
       (38 min); 496 nets, 86 markers at its seventh pass, stopped
     - not finished

The slice's markers after its first attempt were end-of-line keep-outs,
spacing and shorts on M2 next to held patches::

  violation type: Lef58EolKeepOut
    srcs: net:_32825_ net:_32951_
    bbox = (40.0010, 4.7610) - (40.0180, 4.7700) on Layer M2
  violation type: Short
    srcs: net:_26990_ net:net9605
    bbox = (51.3990, 10.7100) - (51.4530, 10.7280) on Layer M2

Each attempt now starts from the previous one's routing and reroutes only
the nets named at its markers and the wiring within 1 um of them, so the
count falls attempt by attempt (39, 32, 15), but each attempt still costs
half an hour or more on the slice, since the first pass reroutes the
released nets whole among 39,000 held ones.

The slice's floorplan
---------------------

``floorplan/floorplan.py`` now reads the die area goal from the level's
limits and caps the core width at it. For the slice's clean-rebuild netlist
it gives 100.764 x 151.776 um (15,294 um2, against 15,359 before) and plans
52.22%; CI's floorplan and placement checks on a clean checkout read 53.03%
(target 52 +/- 2) and pass, with the slice's ``--early`` sign-off. The
classifier's outline is unchanged. The routed slice predates the cap.

The check on a known bad input
------------------------------

``eco_check.tcl`` was run alone on a copy of the classifier's first-round
database (the one with 377 corner-spacing markers in sign-off), as
``6_0_eco_routed.odb`` of a scratch variant, on 6 threads. Its first run
stopped because the scratch variant had no work folder (the edit session
makes it in the flow; the shared script now makes it too). The second read
both databases in 5 min 48 s and failed as it should, leaving the partial
database, 380 marker boxes and 673 net names for a next attempt::

  [INFO FLW-0882] corner-spacing check: 380 new markers (390 in all, 17 in the base route)
  [ERROR FLW-0883] the ECO route left 380 corner-spacing markers

A trial: unchanged nets regular, without guides
-----------------------------------------------

To see whether the router would judge the unchanged nets' wires fully if
they stayed regular nets, a scratch session (not part of the flow) took the
classifier's second-round edit (360 changed nets), held the other nets only
through global routing, so that only the changed nets got guides, turned
them back into regular nets with their wires and no guides, and ran
``detailed_route`` on 8 threads. The router took them without complaint,
but its first pass over the whole die took 25 minutes and ended at 3,407
markers, and its second stood at 2,942 at 60% after 12 more minutes, when
the trial was stopped: no faster, and no closer, than routing against held
wiring. What the markers were was not read, since the run wrote no report
before it was stopped.

What was not run
----------------

- The corner-spacing check on a finished route attempt: neither the
  slice's route nor the classifier's second round reached it. The slice's
  fourth attempt (496 nets) stood at 86 markers at its seventh pass, more
  than the third left, and was stopped at 17:40, so that the third
  attempt's partial database (15 markers) stays the point to resume from.
- Any sign-off run other than the routing checks above; the top's ECO; the
  partitions' views from ECO databases; flat timing; B1 on ECO databases;
  the top's IR drop with sign-off 1.6d.
