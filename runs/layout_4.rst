Closure pass, clean rebuild
===========================

Every level was built again from an empty ``build/`` at commit ``d7d888d``
(the closure pass's RTL, floorplan, constraints and flow, with the clock
nets on the double-spacing rule). The partitions ran side by side, the
slice on 8 threads and the classifier on 6, and the top on 4 (3 for its
detailed route) as soon as the partitions' views allowed it::

  make -f flow/flow.mk LEVEL=voq_slice NUM_CORES=8 layout
  make -f flow/flow.mk LEVEL=voq_classifier NUM_CORES=6 layout
  make -f flow/flow.mk LEVEL=LEVEL abstract ABSTRACT_FROM=3_6_place_repair_timing ABSTRACT_SDC=3_place.sdc
  make -f flow/flow.mk LEVEL=voq_writer NUM_CORES=4 place
  make -f flow/flow.mk LEVEL=LEVEL abstract ABSTRACT_FROM=5_1_grt ABSTRACT_SDC=5_1_grt.sdc
  make -f flow/flow.mk LEVEL=voq_writer orfs ORFS_TARGET=do-cts, then clock_rebalance and do-grt
  make -f flow/flow.mk LEVEL=voq_writer NUM_CORES=3 orfs ORFS_TARGET='do-5_2_route ... do-finish do-gds'

The top was placed on the partitions' placement views and took its clock
tree and global route on their global-route views. The ``do-`` targets keep
the stock flow from synthesizing the top again when the views change.

Synthesis to global route
-------------------------

Each level reached global route in about half an hour. The slack below is
the flow's own, over both corners, at the end of repair at global route
(repair stops once the worst endpoint is at its margin, so a small positive
figure means the level was repaired to it).

.. list-table::
   :header-rows: 1

   * - level
     - synthesis to global route
     - setup (flow)
     - hold (flow)
     - overflow
     - hold buffers at global route
   * - ``voq_slice``
     - 31 minutes
     - +0.1 ps (56 endpoints repaired)
     - +8.0 ps
     - 0
     - 178
   * - ``voq_classifier``
     - 24 minutes
     - +0.6 ps (14 endpoints repaired)
     - +8.0 ps
     - 54 (M4 19, M6 31)
     - 171
   * - ``voq_writer``
     - 45 minutes from placement views
     - +4.0 ps
     - +8.1 ps
     - 0
     - 89

The top's plan put each slice's register branch within 8 ps of the 518 ps
target on global-route parasitics::

  [INFO FLW-0872] u_slice1 registers' branch: target 518.0 ps, on global-route parasitics 540.3 ps before and 516.2 ps after -1 stages
  [INFO FLW-0872] u_slice2 registers' branch: target 518.0 ps, on global-route parasitics 512.9 ps before and 512.9 ps after +0 stages
  [INFO FLW-0872] u_slice3 registers' branch: target 518.0 ps, on global-route parasitics 534.9 ps before and 509.8 ps after -1 stages

The top's stage report at global route, which estimates wires from the
placement (``report_stage.tcl`` with no SPEF at that stage), read -40.2 ps
at SS on ``scan_out[1]``, the chain output of ``u_slice1`` carried through
four buffers to the top's north edge against its 500 ps output budget.
Repair at global route saw the same path met on global-route parasitics.

The three levels at global route:

.. image:: voq_slice_layout_4_grt.png

.. image:: voq_classifier_layout_4_grt.png

.. image:: voq_writer_layout_4_grt.png

Detailed routing
----------------

Detailed routing is most of the time of every level, many times the rest
of the flow. The first passes, with their markers:

.. list-table::
   :header-rows: 1

   * - level
     - after pass 0
     - pass 1
     - pass 2
     - pass 3 and later
     - time
   * - ``voq_slice``
     - 24,112
     - 4,728
     - 4,055
     - 130, 6, 0
     - 4 hours 50 minutes on 8 threads; pin access and pass 0 took 80 minutes, passes 1 and 2 about 95 each
   * - ``voq_classifier``
     - 12,437
     - 1,264
     - 1,061
     - 22, 3, 3, 1
     - see below
   * - ``voq_writer``
     - 7,015
     - 726
     - see below
     - see below
     - passes 0 and 1 took about 2 hours on 3 threads

The slice's first pass, by kind and layer::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
  CutSpcTbl            0      0      0      0    351      0    200      0      0
  EOL                  0   1247      0    378      0     94      0     12      0
  Metal Spacing      245    581      0   3540      0    308      0    122      1
  Recheck              9   1978      0   1359      0    521      0     91      2
  Short               23   2121    100   1766     20    221     27    123      0
  eolKeepOut           0   6792      0   1393      0    445      0     42      0

In the second layouts the classifier, at 35% utilization and with straps
twice as far apart, routed in 48 minutes on 8 threads from 6,948 markers.
At 52% and with M5 straps every 4.32 um, its first pass leaves twice as
many and the slice's over three times as many, most of them end-of-line
keep-outs and shorts on M2 and spacing on M3 between the cells' pins and
the strap vias. Each full pass of the slice costs about 95 minutes on 8
threads (6 hours of processor time for pass 0), so the slice's route alone
takes most of a session. This is the limit of the present flow, not of
timing: the next route of the slice needs fewer strap vias through M2 to
M4 (straps on M5 kept, vias dropped where no rail needs them) or a lower
pin density around them, judged on the first pass's marker count before a
full route.

The classifier's route ended with no marker after 16 passes (4 hours 27
minutes on 6 threads, 530% processor use), its last marker, a spacing
fault on M3 between ``clknet_leaf_2_g_lane[1].u_lane.east_clk`` and the
obstruction of lane 1's map SRAM, standing from pass 7 to pass 16::

  12437 1264 1061 22 3 3 1 1 1 1 1 1 0

The slice's route ended with no marker after its sixth pass, 4 hours 50
minutes on 8 threads (613% processor use, 17.1 GB at its peak)::

  24112 4728 4055 130 6 0

Its final report (SS alone, on the final extraction) reads -19.7 ps of
setup (-35.9 ps in all) at ``g_bank[2].u_bank.e2_count[0]`` and
``link_valid[3]``, +25.5 ps of hold, 51.8% utilization, and clock arrival
from 205.1 to 284.2 ps (79 ps of skew). Sign-off was not run on it within
the session.

.. image:: voq_slice_layout_4_routed.png The top's route went 7,015, 726, 328, then 18 to 25 markers through
its stubborn passes, and was stopped in pass 27 as not converging.

Two changes follow for the next route, neither run yet. Leaf clock nets
keep the default rule and only trunks and branches take double spacing
(104 of the classifier's 627 clock nets on its tree database), since the
markers sit mostly on M2 and M3 and the last one stood between
a leaf and an SRAM. Detailed routing ends after 24 passes, and a marker
that is left goes to the ECO stage.

The classifier after routing
----------------------------

The flow's final report (``6_final_report.rpt``, SS alone, on the final
extraction) reads -1.9 ps of setup on ``g_lane[0].u_lane.ready_q`` and
+25.3 ps of hold, with clock arrival spread from 245.4 to 452.5 ps (lane
0's ``pb_wr_sideband`` registers latest), a skew of 207 ps that its tree
had not had at global route (228.9 to 358.3 ps).

Sign-off ran on it without the simulation, equivalence and DRC/LVS steps,
which take most of a full run::

  signoff run signoff/voq_classifier.toml -j 6 --only lock,size,structure,placement,macros,grid,routing,
    antenna,power,ir,parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions,goals

.. list-table::
   :header-rows: 1

   * - check
     - second layouts
     - clean rebuild
   * - setup, func, SS
     - -40.6 ps
     - met (its pending row removed)
   * - hold, FF
     - -6.3 ps
     - -6.3 ps, 15 endpoints, on adjacent hops in lane 0
   * - static IR drop
     - 1.08% on VSS
     - met (its pending row removed)
   * - slew at SS
     - scan_en unbuffered
     - 172 pins over 320 ps, worst 473 ps behind the hold buffer ``hold6291``
   * - placement, grid, macros, routing, power, parasitics, corners
     - pass
     - pass

The shift mode failed by 3.7 ns from ``rst_n`` to ``ig_ready[0]``::

  fail output_setup/shift/SS: -3.7247 ns (at least 0), rst_n to ig_ready[0]; 8 of 1419 endpoints miss
  fail setup/shift/SS: -0.011003 ns (at least 0), rst_n to g_lane[1].u_lane.ready_q$_DFF_P_/D

The shift SDC applies the asynchronous bound (1,250 ps) to every path from
``rst_n``, and in shift mode the scan-mode reset bypass carries ``rst_n``
straight to the ready outputs, whose 4 ns output budget is then charged
against it. Two changes of the SDC were tried on this database and
withdrawn. Ending the bound at the synchronizer's first stage cleared both
shift misses in sign-off's slack check, but sign-off's SDC check then asked
for the shift budget on ``rst_n`` (at least 4 ns of input delay), which the
bound into the synchronizer can't take. A wider bound to the outputs alone
(5,250 ps) broke the specification's limit of 1.25 ns on any maximum delay.
The miss is listed in the pending file, and its fix lies in the design: the
bypass's path to the ready outputs is to be registered, or the outputs held
in shift mode. The slice's and the top's shift SDCs carry the same bound.

Not run on this database: bench, gate-level simulation, coverage, mutants,
equivalence, crossings, DRC and LVS, and the clock check's result was not
in when this record was written. The classifier's routed picture:

.. image:: voq_classifier_layout_4_routed.png
