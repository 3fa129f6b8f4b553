B1 ECO on the previous pass's databases
=======================================

B1 is built from A0's routed database of each partition by the scripts in
``eco/``. ``eco/b1_layout.sh`` synthesizes B1's RTL with the flow's own
settings into the ``b1`` variant of its own work folder, runs the edit
session (``eco/LEVEL_b1.tcl``, which sources ``eco/b1.tcl``), the routing
session (``eco/b1_route.tcl``), and the stock ``do-6_report`` and ``do-gds``
steps. ``eco/b1_top.sh`` merges A0's top with the B1 partitions' GDS, since
the top's netlist does not change: its register bus registers all 32 bits of
the classifier's read data. ``make b1-layout`` and ``make b1-signoff`` run
the whole chain on the final A0 databases.

Method
------

The edit session dumps both netlists and simulates each as combinational
logic, with registers, macro outputs and input ports as inputs (4,096
vectors in uniform and biased groups, ``scan_en`` and ``scan_mode`` held
low). Registers match by name. Flops that synthesis left unnamed are paired
by their next-state value. Endpoints whose values differ are the changed
registers, and a register that only B1 has takes the free spare ``SDFHx1``
nearest the cells it feeds.

A patch forces one A0 pin. For pins shared by the changed cones, the script
computes on which vectors each pin value makes every endpoint in reach equal
B1's, and looks for at most four A0 nets that decide the required value.
Such a table is mapped by exhaustive search over networks of up to two spare
gates. Otherwise B1's new cone, cut where its nets equal A0 nets, is mapped
by ABC onto a library of the five spare kinds with unit area. Each gate goes
to the nearest free spare of its kind (LVT first within 1 um), and the gate
that drives the patched pin goes to that pin.

A change that B1 makes at several nets at once (the slice's last-credit
scan) is found from the condition under which B1's logic is A0's, which the
level script names. A0 nets that equal a B1 net wherever the condition
holds, and not elsewhere, are forced to that net's value together, each
with a table or a copy of its partner's cone, mapped as one module. The
single-pin search runs first and takes what it can as tables.

The edits are proved on the edited netlist dump before the database is
touched: ABC's ``cec`` over every endpoint, and on a failure a whole
counterexample from Yosys's SAT goes into the signatures and the patch is
found again. The database is then edited, read back and proved once more.

Only the touched nets are routed. Access points are found in the edit
session. In the routing session every other net's wiring is copied into
special wiring and its own wire and guides are set aside, so that global and
detailed routing take only the touched nets, and everything is put back
afterwards. A net left with a single pin is removed, and a routing violation
next to a spare keeps that spot out of the spare choice of a second attempt.

What was run
------------

A0 is the previous pass's slice and classifier (copied into the
development folder), and B1's RTL is the RTL those were built from (commit
d1b9ce1) with the patches of ``eco/b1``, since ``rtl/`` has changed since
then. The slice's figures predate the last-credit scan in ``eco/b1``, so its
patch here is the request gate alone. The scan fix and its patch at several
nets are recorded in *B1 slice ECO with the last-credit scan*. The commands,
with ``D`` the development folder::

  B1_RTL=$D/b1rtl B1_THREADS=4 eco/b1_layout.sh voq_slice $D/a0/voq_slice $D/work/voq_slice
  B1_RTL=$D/b1rtl B1_THREADS=3 eco/b1_layout.sh voq_classifier $D/a0/voq_classifier $D/work/voq_classifier
  make -f flow/flow.mk LEVEL=LEVEL WORK_HOME=$D/work/LEVEL FLOW_VARIANT=b1 VIEWS=$D/views abstract
  eco/b1_top.sh .../pass2/voq_writer/results/asap7/voq_writer/base $D/work/voq_writer $D/views
  scripts/layer_compare.py A0.gds B1.gds
  signoff run signoff/LEVEL_b1.toml -j 3 --only lock,design,equiv,frozen --out build/signoff/b1_dev_LEVEL \
    -D designs=$D/designs -D a0=$D/a0/LEVEL -D b1=$D/work/LEVEL/results/asap7/LEVEL/b1

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - voq_slice
     - voq_classifier
   * - changed endpoints, new registers
     - 228, none
     - 1 (``u_registers.cfg_rdata[0]``), 1 (``u_registers.invalid_map``)
   * - unnamed flops paired
     - 0
     - 8
   * - patches
     - 1 table at pin B of the request gate's AND3 ``_34826_``
     - 2 cones: 11 gates at ``cfg_rdata[0]``'s D, 26 gates at the flag's D
   * - spares taken
     - ``spare_1_NOR2x1_R_0``, ``spare_3_NAND2x1_L_0``
     - 37 gates in 8 squares (12 INVx1, 9 AOI21x1, 8 NOR2x1, 6 NAND2x1, 2 AO22x1)
       and ``spare_15_SDFHx1_R_0``
   * - proof rounds
     - 1
     - 2 (the first patch missed the reset in the flag's cone)
   * - nets rerouted (had wires)
     - 8 (6)
     - 75 (30), and ``_05240_`` removed with its last pin
   * - routing attempts, violations
     - 1, 0
     - 2, 0 (the first left a short on M2 at (108.247, 10.476) um with
       ``clknet_leaf_19_g_lane[3].u_lane.u_west_gate.gated_clk``)
   * - nets of the final DEF that differ from A0's
     - 8 of 40,817
     - 76 of 22,323
   * - elapsed, edit to GDS
     - 14.5 minutes on 4 threads
     - 35 minutes on 3 threads

The slice's patch is the one the specification expects: a NOR2 of
``e3_scan_queue[2]`` and ``[1]``'s QN outputs into a NAND2 with
``request_credits[0]``, driving the AND3's input that held the counter's
inverted bit 0. The classifier took 37 gates where the specification
expects 20 to 30, because the status read of bit 0 was copied as B1's cone
(11 gates) rather than added to A0's read term.

The spare names for the full list, as the configuration's ``[frozen]``
``except`` carries them, are printed in ``reports/.../b1/eco_b1.rpt``.

Layer comparison, slice (A0 against B1, 33 layers, 164 s)::

     19/0   M1         metal differs 0.0067 um2 in 36 polygons, 0 labels
     20/0   M2         metal differs 0.8288 um2 in 148 polygons, 0 labels
     21/0   V1         via   differs 0.0421 um2 in 130 polygons, 0 labels
     25/0   V2         via   differs 0.0791 um2 in 244 polygons, 0 labels
     30/0   M3         metal differs 1.2196 um2 in 123 polygons, 0 labels
     35/0   V3         via   differs 0.0264 um2 in 61 polygons, 0 labels
     40/0   M4         metal differs 1.5381 um2 in 34 polygons, 0 labels
     45/0   V4         via   differs 0.0035 um2 in 6 polygons, 0 labels
     50/0   M5         metal differs 0.0137 um2 in 3 polygons, 0 labels
  layer_compare: PASS 33 layers, 9 metal or via layers differ, every other layer is identical

Layer comparison, classifier (35 layers, 117 s), its metal lines::

     19/0   M1         metal differs 0.0191 um2 in 100 polygons, 0 labels
     20/0   M2         metal differs 8.9000 um2 in 976 polygons, 0 labels
     30/0   M3         metal differs 15.0368 um2 in 948 polygons, 0 labels
     40/0   M4         metal differs 8.5032 um2 in 300 polygons, 0 labels
     50/0   M5         metal differs 4.4958 um2 in 123 polygons, 0 labels
     60/0   M6         metal differs 15.3186 um2 in 47 polygons, 0 labels
  layer_compare: PASS 35 layers, 11 metal or via layers differ, every other layer is identical

Sign-off (``lock``, ``design``, ``equiv``, ``frozen``) on both B1
partitions: ``lock``, ``equiv`` and ``frozen`` pass (``frozen`` keeps the
netlist, placement, base layers, clock tree, pins and outline, with 3 and 39
changes allowed by name). ``design`` failed on ``bench/inside``, since B1's
bench patch of that time read ``dut.u_classifier.cfg_*``, and on
``bench/runs`` with B1's four runs added (16, at most 12). Both were changed
after this run: the bench follows the flag at the ports, and
``eco/b1_designs.sh`` carries each B1 test in one of A0's twelve runs
(``+then``).
The slice's own goals (``cells_added``, ``cells_removed``, ``cells_resized``,
``cells_moved`` at 0, ``nets_rerouted`` at most 12) passed on an earlier run
of the same patch with its NAND2 in the next square. The included
``die_area_um2`` goal needs the placement check, which was not run.

Timing at SS on the final report's extraction (the flow's ``report_layout``
and ``report_checks`` through the named pins, slow libraries alone):

.. list-table::
   :header-rows: 1

   * - path
     - A0
     - B1
   * - slice, worst setup through the request gate's AND3
     - +119.9 ps
     - -1.8 ps (from ``e3_scan_queue[2]``, 40 um from the gate)
   * - slice, setup WNS and TNS
     - -13.4 ps, -20.6 ps
     - -13.4 ps, -22.4 ps
   * - classifier, ``cfg_rdata[0]`` setup and hold
     - +157.2 ps, +79.2 ps
     - +110.4 ps, +12.3 ps
   * - classifier, flag flop setup and hold
     - (spare, tied low)
     - +195.1 ps, +39.0 ps
   * - classifier, setup and hold WNS
     - +4.5 ps, +4.8 ps
     - +4.4 ps, +4.9 ps

Classifier on the final A0 database
-----------------------------------

The classifier was run again on A0's final ``6_final.odb`` of the current
flow run, with B1's RTL and bench from this checkout, on 4 threads::

  B1_RTL=$D/rtl B1_THREADS=4 eco/b1_layout.sh voq_classifier build/flow/voq_classifier/results/asap7/voq_classifier/base $D/voq_classifier
  scripts/layer_compare.py .../base/6_final.gds $D/voq_classifier/results/asap7/voq_classifier/b1/6_final.gds
  signoff run signoff/voq_classifier_b1.toml -j 2 --only lock,design,equiv,frozen --out build/signoff/b1dev_final_classifier \
    -D designs=$D/designs -D a0=build/flow/voq_classifier/results/asap7/voq_classifier/base \
    -D b1=$D/voq_classifier/results/asap7/voq_classifier/b1

The edit session took 36 spare gates and ``spare_9_SDFHx1_L_0`` and proved
in the second round. The first route attempt had 314 violations after its
first pass, 38 after the second and third and none after the fourth, with
72 nets rerouted (28 had wires) and 20,590 held. Edit to GDS took 20 minutes. The layer comparison passed
(36 layers, 11 metal or via layers differ, M1 to M6 and V1 to V5), and
``lock``, ``design``, ``equiv`` and ``frozen`` passed, the last with the 38
names that the configuration's ``except`` now carries. Timing, the other
checks and the slice's final layout were not run, because the slice's A0
route had not finished.

What is left
------------

- Of the final A0 databases only the classifier's was run. The slice's
  configuration still names the previous pass's spares.
- The slice's new path from the class bits misses setup by 1.8 ps on these
  databases. Spares are chosen by distance, not by slack.
- A spare whose open pin lies under another net's wire is found only by a
  failed route, which cost the classifier a second attempt (about 15
  minutes).
- The top's B1 GDS was merged from the development views; its layer
  comparison and the top's sign-off were not run here.
- Since the flow SDCs source the functional SDC, ORFS finds no clock period
  in them, so synthesis maps without ABC's delay target (the previous pass
  used 1250 ps). B1's synthesis uses the same settings as A0's, so the two
  stay comparable.
- Only ``lock``, ``design``, ``equiv``, ``frozen`` and the slice's goals
  were run; the remaining checks of the B1 configurations were not.
