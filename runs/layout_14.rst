The ECO routes mended, and the top on the mended slice
======================================================

Runs of this record: the slice's ECO and sign-off on the mended RTL
(commit ``0fc2432``), the cause of the ECO route sessions' memory growth,
a scripted mend of an ECO route from a routing report, the classifier's
rebuild signed off, and the top laid out on the new partitions. The
databases of ``runs/layout_13.rst`` were at hand. Scripts: commit
``5ca693b`` and the commits named below.

The slice's ECO
---------------

``make -f flow/flow.mk LEVEL=voq_slice NUM_CORES=8 eco`` on the base route
of ``layout_13`` (setup -14.6 ps at SS). The edit session, on its own
extraction:

.. code-block:: text

    before slow: setup -14.6 ps, hold 25.9 ps
    before fast: setup 344.2 ps, hold 3.7 ps
    before: slew violations 59
    repaired slow: setup 5.5 ps, hold 37.9 ps
    repaired fast: setup 344.2 ps, hold 12.0 ps
    repaired: slew violations 0
    cells placed or resized: 316
    nets routed again: 629

The first route attempt stopped on a pin without access point
(``u_scan.active[300]$_DFF_P_/SE``, DRT-1231); the second routed that net
afresh, and the router's markers fell from 864 to none in three steps. On
the route's extraction: setup +6.3 ps at SS, hold +11.4 ps at FF, no slew
miss.

Sign-off (``signoff run signoff/voq_slice.toml -j 8``) passed 26 checks
and failed three. ``record`` failed because the figures of
``runs/signoff.csv`` were those of the slice before the mends (die 15,294
against 14,900 um2, synthesis 36,015 against 33,319 cells). ``routing``
and ``drc`` failed on the route::

    fail rules/Corner_Spacing/M2: 1
    fail rules/Corner_Spacing/M3: 24
    fail rules/Corner_Spacing/M4: 2
    fail rules/Lef58EolKeepOut/M4: 3
    fail rules/Lef58SpacingEndOfLine/M4: 1
    fail rule/M3.S.6: 9 ...
    fail rule/M4.S.2: 2 ...

Each of the 31 routing markers lies between a net that the ECO routed and
a clock net that the route session holds as built, which the router does
not judge; the slice's ECO runs without the project's whole-die corner
check (``ECO_CORNER_CHECK=0``), so nothing had looked for them before
sign-off.

The memory growth of the ECO route sessions
-------------------------------------------

The classifier's route attempts of ``layout_13`` had been ended by the
kernel at 23 and 49 GB, and its ECO databases had grown: 44 MB after the
base route, 1.2 GB for the fifth round's edit and 4.8 GB for its route.
Taking the edit's database apart object class by object class (guides,
markers, wires, special wires and preferred access points removed in turn)
left it at 1.2 GB; its block held 22,522,784 access points, against 21,216
after the base route. On the slice the count went from 14,712 (base route)
to 15,590 (edit) and 22,772 (route): every session that the router or
``pin_access`` runs adds a set and none is destroyed, and the classifier
had five rounds with several attempts each. Destroying every access point
of the classifier's edit database brought it to 243 MB in 80 seconds.

Commit ``1008e96``: the ECO's and B1's edit sessions destroy every access
point and run pin access on the whole die before writing the database for
the route (``flow/scripts/access_points.tcl``). The top's first round then
read 37,520 access points before and 28,121 after.

The mend of a route
-------------------

``make -f flow/flow.mk LEVEL=L eco_mend ECO_MEND_FROM=REPORT`` reads a
routing report in the form that sign-off's routing check writes
(``RULE/LAYER: NET and NET at X Y um``; a line of another form stops it),
finds the routed database's access points afresh (``flow/scripts/eco_access.tcl``),
and runs the ECO's route session from it with the report's nets routed
afresh, then its check session and the final report.

Slice, first mend (31 markers in the list): the router ended with no
marker; setup +6.2 ps at SS, hold +11.4 ps at FF. Sign-off's routing check
(``--only routing,drc``, ``-j 4``) left 5 markers and ``drc`` one M3.S.6
marker. Four of the five were in the list: the route session had looked
up each name as the report gives it, with bare brackets, where the
database escapes the brackets of a hierarchical name, and had skipped the
nets that it did not find. It now tries the escaped name too and stops on a
name that it cannot find.

Slice, second mend (those 5): no router marker; setup +6.0 ps at SS, hold
+11.4 ps at FF. The full sign-off (``-j 4 --record``) passed 26 checks and
failed ``routing`` on 2 corner-spacing markers on M3 (``_13555_`` against
``clknet_leaf_156_clk_regs``, a pair of the first list, and ``net13067``
against ``clknet_leaf_259_clk_regs``, a new one) and ``drc`` on the one
M3.S.6 marker of the second pair. Both mends had held every other clock
net as built, so a rerouted net could again end beside a held clock wire
unjudged; a mend now holds none (``ECO_HOLD_CLOCKS=0``).

Slice, third mend (those 2, no clock net held): the incremental step met
227 markers, now between wires that the router judges against clock
wires too, and four marker-driven steps took them to none (34, 3, 3, 0).
On the route's extraction: setup +1.7 ps at SS, hold +7.2 ps at FF (the
steps moved clock wires), no slew miss. Sign-off (``signoff run
signoff/voq_slice.toml -j 6 --record``, 17 minutes)::

    SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +1.7 ps at SS, hold +7.2 ps at FF, clock slew 33.3 ps, port register
skew 23.0 ps, clock latency 245.9 ps at SS, IR drop 0.668%, 61.7 mW,
371,563 um of wire, utilization 52.52% on the 14,900 um2 die; mutants
93.3% and 85% (control), lines and branches 100%. The hold margin is below
the 12 ps that the ECO repairs to, and flat timing with the top has not
been run on it. The layout metrics script passes utilization, threshold
and spares (2.96%, every 20 um square complete in each Vt), and
``scripts/scan_shift.py`` flushes its 5,353 scan flops.

.. image:: voq_slice_layout_14_signoff.png

The classifier signed off
-------------------------

The classifier's fifth round (4.8 GB) could not be mended the same way:
destroying its access points one by one grew the session past 39 GB, and it
was stopped. With ``ECO_ACCESS_VIA_DEF=1`` the mend writes the routed
database as DEF, with its guides and don't-touch flags beside it, and a
session of its own reads them into a new database with no access point
(21,164 nets, 22,588 cells and 238,815 guides, as in the original; 14,168
access points after pin access; 35.7 MB). Its route of the 18 markers'
nets (``mend1`` list: sign-off's routing check of ``layout_13``, which
holds the M3.S.6 pair too) ended with no router marker: setup +19.3 ps at
SS, hold +11.0 ps at FF, no slew miss.

Its first sign-off (``-j 4 --record``) passed ``routing`` and ``drc`` and
failed ``grid``: 65,816 supply pins of the fillers were on no net. DEF
carries no global connection rules, so the check session's
``global_connect`` had tied nothing. The check session now copies the base
route's rules into a database without any (and stops if there are still
none), and ``make -f flow/flow.mk LEVEL=voq_classifier ECO_ROUND=5
ECO_CORNER_CHECK=0 eco_finish`` ran it and the final report again
(``global connection rules copied from the base route: 2``).

Sign-off on that database (``signoff run signoff/voq_classifier.toml -j 4
--record``)::

    SIGNOFF PASS voq_classifier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +15.7 ps at SS, hold +11.0 ps at FF, clock slew 56.1 ps, port
register skew 44.5 ps, IR drop 0.547%, 28.5 mW, utilization 53.59% on the
11,526 um2 die, 267,414 um of wire; mutants 96.7% and 100% (control). The
database passed with the project's corner check left out of its last route
(sign-off's routing check judged it).

The top on the new partitions
-----------------------------

``make -f flow/flow.mk LEVEL=voq_writer NUM_CORES=4 layout`` on the
partitions' views of their ECO databases (the slice before its mends, the
classifier's fifth round before its mend), then ``make -f flow/flow.mk
LEVEL=voq_writer NUM_CORES=8 ECO_CORNER_CHECK=0 eco`` (the top's three
rounds, the project's corner check left out so that sign-off's routing
check judges the result). The base route's final report read -67.8 ps of
setup at its worst corner.

.. list-table:: the top's ECO rounds, on their own extraction (setup at SS, hold at FF, slew misses)
   :header-rows: 1

   * - round
     - edit
     - route (markers after the incremental step, then each step)
     - after the route
   * - 1
     - 13 clock buffers, 565 cells placed or resized, 1,058 nets; +41.3 ps, +12.0 ps, 22
     - 10,732; 7,363, 47, 3, 3, 0
     - +30.9 ps, -44.0 ps, 33
   * - 2
     - 6 clock buffers, 203 cells, 371 nets; +26.4 ps, +12.0 ps, 30
     - attempt 1 stopped on a pin without access point
       (``u_ring_node.u_ack_sync.q$_DFF_P_/SE``); attempt 2: 3,571; 2,035,
       16, 3, 3, 0
     - +33.9 ps, -19.1 ps, 37
   * - 3 (repeaters)
     - 97 repeaters halfway along long routed wires; estimated -27.8 ps,
       -78.4 ps, 4
     - 6,979; 4,673, 22, 5, 5, 0
     - +27.3 ps, -25.7 ps, 3

The hold misses after rounds 1 and 2 have two causes. After round 1 the
worst were scan shift paths between ring node registers (-44.0 ps at FF
into ``u_ring_node.scratch[24]``), whose launch register's clock pin saw a
slew of 138.5 ps: the round hung 13 far ``ring_clk`` sinks on a new buffer
(``clkbuf_eco_3``), and its routed net is slower than the edit session's
estimate. After round 2 the worst are the top's registers into the slice's
``enq_valid`` inputs: the slice's views were written again from its third
mend (``make -f flow/flow.mk LEVEL=voq_slice FLOW_VARIANT=eco abstract``)
while the round's edit session ran on the earlier ones, and its check
session read the new ones. The third round is the repeater round, which
repairs no hold.

Sign-off on a copy of round 2's database (``signoff run
signoff/voq_writer.toml -j 6 -D eco=.../eco_r2 --only`` every layout and
timing check, without ``drc``, ``bench``, ``coverage``, ``mutants``,
``gatesim`` and ``rtl``; ``[vars] eco`` is new in the configuration)::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 37 pins over; worst wire8601/A 0.432 ns (at most 0.32), _14381_/A 0.4246 ns
    FAIL  slack        28 of 30 items passed
          fail hold/func/FF: -0.019085 ns (at least 0), g_enqueue[3].u_port.enq_valid[2]$_SDFF_PP0_/QN to u_slice3/enq_valid[2]; 85 of 6678 endpoints miss
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 192.99 ps (at most 60), u_ring_node.scratch[23]$_SDFFE_PP0P_/CLK; 23 of 2500 pins over
    FAIL  routing      5 of 13 items passed
          (31 markers, each between a rerouted net and a clock net that the route holds as built)
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 6.6646 % (at most 1.5), 46.7 mV at u_slice3 (162.174, 82.827)
          fail drop/VSS: 6.8161 % (at most 1.5), 47.7 mV at u_slice3 (162.174, 83.211)

Placement, grid, structure, design, size, crossings, equivalence, LVS,
parasitics, corners, power (284.7 mW), macros, exceptions, constraints,
SDC and ``levels`` passed (17 checks; verdict SIGNOFF FAIL). ``goals``
ended in an error, since its goal reads the bench's starts a cycle and the
run had left the bench out. The IR rows are the ``tool:`` rows, tried again with signoff 1.6d:
the command still places each slice's whole
current at one node at its centre. Setup passed at every corner.

.. image:: voq_writer_layout_14_eco_round2.png

Sign-off on round 3 (``signoff run signoff/voq_writer.toml -j 8 --only``
the same checks without ``equiv``, ``ir`` and ``goals``, run while LVS
was still going at the time of writing)::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 3 pins over; worst _18688_/A 0.3551 ns (at most 0.32), clkbuf_eco_r2_5/A 0.3393 ns
    FAIL  slack        28 of 30 items passed
          fail hold/func/FF: -0.025744 ns (at least 0), g_enqueue[3].u_port.enq_valid[2]$_SDFF_PP0_/QN to u_slice3/enq_valid[2]; 98 of 6678 endpoints miss
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 185.74 ps (at most 60), u_ring_node.scratch[23]$_SDFFE_PP0P_/CLK; 23 of 2500 pins over
    FAIL  routing      4 of 14 items passed
          (67 markers against clock nets held as built, among them a short between clknet_trunk_58_1 and net7189 on M4 at 147.520 156.732 um)

The repeaters took the slew pins at SS from 37 to 3; the hold misses into
the slices' inputs remain (a round of hold repair on the new views is
next), as does the ring clock's slew. Placement, size, design, structure,
parasitics, corners, crossings, grid, macros, power, exceptions,
constraints and SDC passed.

What was not run
----------------

- The top's full sign-off, a fourth round (hold repair
  against the slice's new views, the ring clock's far buffer), its mend from the routing report, its DRC, its
  full sign-off, flat timing, and the layout metrics script's channel check.
- Stepping B1 on the new A0 databases.
- The project's whole-die corner check on a database without grown access
  points; its memory has not been measured again.
