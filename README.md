# Brassica-VOQ

Brassica-VOQ is the virtual-output-queue ingress cell writer of a
fabric-attached switch ASIC, in ASAP7 at 800 MHz. It takes four ingress
pipelines of 256-bit cells, writes every cell with its next pointer to the
packet buffer, links each packet into one of 4,096 VOQs through a 512-entry
map, keeps head, tail, pending and unrequested counts for every VOQ in 32
register-file banks, and requests service for the queues from the fabric
scheduler. It is hardened as three levels: `voq_slice` (placed four times),
`voq_classifier` and the top `voq_writer`.

![voq_writer at its sign-off in layout_17](runs/voq_writer_layout_17_signoff.png)

**Status.** The slice's RTL was mended in `runs/layout_13.rst` (commits
bb505d3 and 0fc2432): the request scan walks each group's active queues
from bit 0 on every visit, grants and scan offers are placed so that every
enqueue head and offer is served within the slice chapter's bounds beside
any grant stream that keeps the interface's grant rule, and each source has
its own count of initial enqueue credits. The machine that held the build
databases of `runs/layout_14.rst` and `runs/layout_15.rst` was replaced,
and every level was laid out again from the committed files in
`runs/layout_16.rst`. In `runs/layout_17.rst` the slice (a threshold stage
for its last setup miss, one mend of its route) and the classifier (one
mend of its route) each got SIGNOFF PASS, their ECO views were written, and
the top's fifth ECO round, read on those views, was mended (a register
moved off a trunk clock net, the routing markers' nets routed afresh).
The top's sign-off gave SIGNOFF OPEN: every check passed (setup +53.9 ps at SS, hold +2.5 ps at FF, no routing or DRC marker, levels) but the IR `tool:` rows and the port register skew at one spare flop that ends a scan chain (103.3 ps against 62.5 ps at SS), both on the pending list, so the top is not signed off. Stepping B1's slice was laid out on the new A0 slice and reads
SIGNOFF OPEN on its rerouted-net goal alone (67 nets against 9), B1's
classifier SIGNOFF OPEN on one routing place and its goal, and B1's top is
not built on the new databases (see Open). The figures of `layout_17`
come from the scripts of commit 3774eac and the runs named in its record. Each run record in
`runs/` gives its figures, causes and fixes, and `runs/table.csv` lists
the runs.

## Targets against results

Figures are from the runs named in the fourth column and in the column heads, all recorded in `runs/`.
Timing rests on the typical-only SRAM views (derated 10%) and, at the top,
on the partitions' Liberty views.

| target | limit | measured at sign-off (second layouts) | run | closure pass, stage report at global route (`layout_4`, commit d7d888d) | closure pass at sign-off: slice ECO of `layout_8`; classifier ECO round 5 of `layout_9`; the top's ECO round 2 of `layout_10` (commit 141fca4 and the one after it), signed off in full in `layout_11` (commit ed8ddb6) | `layout_17`, sign-off of the rebuilt slice (commit 0fc2432; threshold stage, one mend) and classifier (one mend), and of the top's round 5 with one mend |
|---|---|---|---|---| --- | --- |
| core clock at SS, setup WNS | 800 MHz, at least 0 | slice -13.4 ps, classifier -40.6 ps, top -138.8 ps (sign-off) | `layout_1` (slice, commit 699d859), `layout_2` (classifier and top, commit e7448a9) | slice +10.3 ps, classifier +21.9 ps, top -40.2 ps (`scan_out[1]` on placement estimates; repair at global route read +4.0 ps on global-route parasitics) | slice +13.5 ps, classifier +17.6 ps, top +7.1 ps; flat -30.1 ps | slice +3.9 ps, classifier +14.9 ps, top +53.9 ps (sign-off) |
| hold at SS and FF | at least 0 | slice -12.8 ps in shift on `rst_n`; classifier -6.3 ps; top -31.6 ps (FF) | same sign-off runs | flow repair at global route, both corners: slice +8.0 ps, classifier +8.0 ps, top +8.1 ps (the stage report at SS on placement estimates reads the classifier at -8.4 ps) | slice +12.0 ps at FF (func and shift); classifier +10.5 ps at FF; top +1.5 ps at FF; flat -1.1 ps at FF, both modes | slice +10.9 ps at FF, classifier +0.2 ps at FF, top +2.5 ps at FF (sign-off) |
| starts a cycle, sustained workload | at least 3.95 | 3.992 | bench `workload`, seed 1, in every sign-off run | 3.9938 (bench on the RTL with the grant skid) | bench `workload` passes at both partitions | 3.9942 (sign-off's `bench` at every level) |
| cells after synthesis (limit) | slice 42,000, classifier 38,000, top 26,000 | 35,841, 13,656, 10,993 | sign-off `size` of each level | slice 40,175, classifier 19,835, top 17,673 placed cells at global route | slice 32,205, classifier 13,121 (sign-off `size`, buffers and ties aside) | slice 33,319, classifier 13,648, top 10,959 (sign-off `size`) |
| utilization | slice 52%, classifier 54% | slice 54.18%, classifier 34.98% after routing | layout metrics script on the final databases | slice 51.8%, classifier 52.7% at global route; dies 15,261 and 11,526 um2 against the goals of 15,300 and 11,600 um2 | slice 52.56%, classifier 54.29% (layout metrics script on the ECO databases); dies 15,294 and 11,526 um2, within the goals (sign-off `goals`) | slice 52.52%, classifier 53.59% (layout metrics script); dies 14,900 and 11,526 um2 |
| top channels | at most 12 um | 12.0, 12.0 and 11.8 um | layout metrics script, `layout_2` | 12.0 um (A, B and vertical), east 11.2 um, west strip 3.1 um (plan) | channels A and B 12.000 um, vertical 11.940 um (layout metrics script on the top's second round, `layout_11`) | channels A and B 12.000 um, vertical 11.844 um (layout metrics script) |
| SLVT share | at most 32% | 0% at every level | layout metrics script, `layout_2` | 1.4%, 1.0% and 1.4% (the resizer's threshold swap and the SLVT spares) | slice 1.52%, classifier 0.98%, top 1.37% (layout metrics script) | slice 1.38%, classifier 1.02%, top 1.82% (layout metrics script) |
| clock insertion and skew, flat | 595 ps, 100 ps | 746.8 ps and 411.4 ps at SS (top registers 628 ps mean, classifier 335 to 733 ps, slices 492 to 559 ps) | flat timing script, `runs/layout_2.rst` | not measured flat; within each level at global route 230.3 to 310.0 ps (slice), 228.9 to 358.3 ps (classifier); top branches 509.8 to 516.2 ps against the 518 ps plan | flat at SS: insertion 424.7 to 560.8 ps, skew 136.1 ps (`runs/layout_10.rst`); port register skew and clock slew at TT: slice 22.3 and 30.9 ps, classifier 38.2 and 34.5 ps, top 39.8 and 54.6 ps | not run flat; port register skew and clock slew: slice 23.3 and 40.8 ps, classifier 45.6 and 56.5 ps, top 103.3 ps (`spare_1_SDFHx1_SL_0`, pending) and 44.3 ps (sign-off) |
| static IR drop | 1.0% a partition, 1.5% top | slice 1.54%, classifier 1.08%; top 5.45% in its first run (256.5 mW), 0.44% in its recorded run (9.5 mW) | sign-off `ir`, `runs/signoff_layout_2.rst` | not run; the top's 5.45% traced to the command's single-point load (`runs/layout_3.rst`) | slice 0.566% (VDD), 0.518% (VSS); classifier 0.559%; top 6.95% on the command's single-node load of each block (`tool:` row); `make ir-split`: top's own cells 0.679%, sum 1.246% (`layout_11`) | slice 0.669%, classifier 0.553% (sign-off); top 6.82% (VSS) on the command's single-node load of each block (`tool:` rows); `make ir-split`: the top's own cells 0.488%, the sum with the worst partition 1.156% |
| spares | at least 2% of cell area, every kind in every 20 um square | slice 2.88%, classifier 3.63%, top 2.16%, no square missing a kind | layout metrics script, final databases | sets in RVT, LVT and SLVT in every square; slice 3.86%, classifier 3.08%, top 5.12% at global placement | slice 3.56%, classifier 2.60%, top 4.24%, no square missing a kind in any Vt (layout metrics script) | slice 2.96%, classifier 2.67%, top 5.55%, no square missing a kind in any Vt (layout metrics script) |
| coverage, lines and branches | 90% each | top 99.4/98.1%, slice 100/98.1%, classifier 100/97.7% | sign-off `coverage` | not run | slice 100/100%, classifier 100/100% | slice 100/100%, classifier 100/100%, top 99.4/98.7% (sign-off) |
| mutants caught | 85% of 30, 70% of 20 in control | slice 96.7%/85%, classifier 86.7%/90%, top 90%/70% | `runs/mutants.rst`, `runs/signoff_layout_2.rst` | slice 30/30 and 17/20, classifier 29/30 and 20/20, top 29/30 and 18/20 on the RTL with the grant skid (`runs/mutants.rst`, commit 7e58660) | slice 30/30 and 17/20, classifier 29/30 and 20/20 (round 5) | slice 93.3%/85%, classifier 96.7%/100%, top 86.7%/100% (sign-off) |
| power, top's workload | (reported) | slice 61.7 mW, classifier 30.5 mW, top 256.5 mW | sign-off `power` | not run | slice 62.2 mW, classifier 28.4 mW, top 286.5 mW (the top's recorded run, `layout_11`) | slice 61.7 mW, classifier 28.5 mW, top 284.8 mW (sign-off) |

The rate target of four packet starts a cycle, same-queue bursts included,
holds for starts spread over the slices' banks or repeating one queue, as in
the sustained workload (random queues over all four slices, with same-queue
bursts). A bank updates one queue a cycle, so starts to different queues of
one bank are taken at one a cycle between them, and random queues of a
single slice lose starts to bank conflicts.

## What is closed and what is open

Closed:

- The specification, interface manual, slice pipeline, floorplan,
  model-checking chapters and the review table (`doc/`), the Python reference
  model and trace checker, and two Murphi models.
- The RTL of all three levels, frozen (`runs/rtl_freeze.rst`, with the
  changes since: the assertions, the slice's registered sweep select, its
  grant skid, and the mends of `runs/layout_13.rst` to its scan, its grant
  and offer placement and its initial credits), with unit benches and the
  twelve-run top testbench; coverage runs in CI.
- The flow through clock tree, routing, fill and GDS (`make layout`), with
  memories hung on the register tree, scan chains stitched gate by gate, the
  top's clock plan, HB delay cells for the classifier's hold repair, and
  reroutes that keep small congestion for detailed routing to clear.
- Every level routed with no violation, with GDS, and a full `signoff run`
  (bench, gatesim, coverage, mutants, equivalence, LVS and DRC pass at every
  level), on the slice's RTL before the mends of `layout_13`.
- The project's own checks: scan shift simulation (`scripts/scan_shift.py`,
  every chain of every level passes on the routed netlists, 28,479 flops at
  the top), four-state simulation (`tests/four_state/`), flat timing with the
  flat insertion and skew check (`scripts/flat_timing.sh`), and layout
  metrics (`scripts/layout_metrics.py`), each seen to fail on a bad input.

Signed off, on the current RTL (`runs/layout_17.rst`, figures in
`runs/signoff.csv`):

- `voq_slice` on the mended RTL (commit 0fc2432), laid out again in
  `runs/layout_16.rst`: SIGNOFF PASS on its ECO database after the
  threshold stage and one mend of its route (setup +3.9 ps at SS, hold
  +10.9 ps at FF, clock slew 40.8 ps, port register skew 23.3 ps, IR drop
  0.669%, die 14,900 um2, utilization 52.52%, 61.7 mW). `make -f
  flow/flow.mk LEVEL=voq_slice layout eco` rebuilds the ECO database
  through the threshold stage; the mend (`eco_mend`, fed the routing report
  of the sign-off before it) is a step by hand.
- `voq_classifier` (RTL unchanged since `layout_9`), laid out again in
  `runs/layout_16.rst`: SIGNOFF PASS on its fifth ECO round after one mend
  of its route taken through DEF (setup +14.9 ps at SS, hold +0.2 ps at
  FF, clock slew 56.5 ps, port register skew 45.6 ps, IR drop 0.553%, die
  11,526 um2, utilization 53.59%, 28.5 mW). The mend rerouted signal nets
  beside lane clocks and took hold from +11.4 ps to +0.2 ps; the flow has
  no hold round after a mend.

On the databases of `runs/layout_17.rst` the scan shift simulation flushes
every chain (slice 5,353, classifier 4,940 and top 28,852 flops), and the
layout metrics script passes utilization, channels, threshold share and
spares at every level (its IR total, which adds sign-off's single-node figure of the top, fails at 7.49%, and `make ir-split` stands in: 1.156% against 2.5%).

Closed in the closure pass (built and checked, not yet signed off):

- The revised floorplan, reviewed before its first placement (review table,
  rows 21 to 26, each fixed in the plan).
- The slice's progress beside grants and its scan (review row 19, the
  slice chapter's sections Scan and Enqueue progress beside grants): while
  the fabric scheduler keeps the interface's grant rule (no grants for two
  different queues of one bank of a slice in consecutive cycles), a bank
  pops a head in at least one of every four cycles, every head is taken
  within 16 cycles and every offer placed within 12, and a queue is offered
  within 1,025 cycles of its active bit plus those waits. Each source gets
  exactly `ENQ_FIFO_DEPTH` initial credits at every depth. Six slice
  unit-bench cases, run at depths 4, 5 and 8, failed on the RTL before the
  mends and pass on it (`runs/layout_13.rst`), with the Murphi pipeline
  model and the top-bench run `burst_grants`.
- Flow SDCs (`constraints/*.flow.sdc`) that leave `scan_en` free, so that it
  is buffered and the shift paths' hold is repaired; a buffer on every
  `scan_out`. `rst_n` is timed into its synchronizer (its bound and its
  hold) in `func` only. The shift SDCs hold `rst_n`, and at the top
  `ring_rst_n`, at 1 by case analysis and bound nothing, so the scan-mode
  reset bypass is timed in neither mode.
- Spare sets in RVT, LVT and SLVT, and the layout metrics script judging
  each threshold.
- The IR-drop split check (`make ir-split`, `scripts/ir_split.py`), the
  layer comparison (`scripts/layer_compare.py`), the hand-off views
  (`make handoff`, into `build/handoff/REVISION/LEVEL/`) and the
  integration notes (`doc/integration.rst`).
- Stepping B1's route by the closure ECO's route session (every other net
  regular wiring, the clock nets held) with the corner-spacing check over
  the patch's window (`eco/b1_check.tcl`); both partitions' patches routed
  on their signed-off databases, and the layer comparison passed on both
  (`runs/layout_10.rst`).
- Stepping B1's documents, reference-model option and RTL patches
  (`eco/b1/`, `make b1-rtl b1-lint b1-unit`), its bench runs (`make
  b1-bench`, `runs/b1_bench.rst`), and its ECO scripts and sign-off
  configurations (`eco/`, `signoff/*_b1.toml`), run on the signed-off
  partitions in `runs/layout_10.rst`.

Open (each row of `signoff/pending` gives its figure and cause; the
`voq_writer_b1` rows but its `levels` rows still name B1's top of
`layout_11`, built on the slice's previous RTL):

- The top on the new partitions (`runs/layout_16.rst`, `runs/layout_17.rst`):
  base route and five ECO rounds on the partitions' base views (round 4
  builds the ring clock's tree again with `flow/scripts/clock_rebuild.tcl`,
  round 5 puts repeaters on long nets round the classifier), read on the
  partitions' signed-off ECO views (round 6 found nothing to repair), then
  the clock pin stage (`flow/scripts/eco_clock_pins.tcl` as of commit
  29b1804, run by hand on round 5's routed database; it moved
  `u_register_bus.cfg_wdata[23]` off a trunk clock net) and one mend of the
  route from sign-off's routing report, which routed the two clock nets
  and the markers' signal nets afresh. `make -f flow/flow.mk
  LEVEL=voq_writer ECO_ROUND=5 eco_clock_pins` runs the stage and a mend
  of its nets alone; the stage's second task (clock nets with a load over
  its slew limit) came after this run.
  Its sign-off gives SIGNOFF OPEN (`runs/layout_17.rst`): setup +53.9
  ps at SS, hold +2.5 ps at FF, no routing or DRC marker, levels passed;
  open are the IR `tool:` rows and the port register skew of
  `spare_1_SDFHx1_SL_0`, the last flop of a scan chain at the die's
  south-east corner, whose clock arrives 103.3 ps after the port
  registers' mean at SS (limit 62.5 ps). The cure, a chain that ends on a
  flop clocked near the mean, is not built.
- Stepping B1 on the new A0 databases: B1's slice (the request gate on two
  spares and one A0 pin, 7 nets) reads SIGNOFF OPEN on 67 rerouted nets
  against its goal of 9 (`runs/layout_17.rst`). B1's classifier (38
  cells, 71 nets) reads SIGNOFF OPEN on its routing and DRC markers at one
  place, where the patch net `g_lane[1].u_lane.map_read_data[31]` ends
  beside a held clock net on M4 (as on the A0 database of `layout_15`),
  and on 388 rerouted nets against its goal of 89.
  B1's top has not been built on the new databases, and `make signoff` has
  not been run on them.

- The closure ECO stage's route (`flow/scripts/eco_route.tcl`, then
  `eco_check.tcl`) runs the router a step at a time: one incremental step
  for the nets without wires, then the router's own marker-driven rows. In
  `runs/layout_9.rst` it holds every clock net that keeps its wires as
  fixed wiring (the classifier's second round had rerouted 16 clock nets
  through M2 and M3, which turned +12.0 ps of hold into -11.6 ps), takes the
  edit session's access points, and frees a clock net for the next attempt
  when the check finds a corner-spacing marker against it. The edit and
  check sessions read the level's own SDC once the extraction is loaded, so
  that the port budgets' reference register is the one sign-off chooses;
  the hold repair may no longer cost setup. On the slice, the standalone
  check of the whole die grew past 40 GB, so the slice's ECO leaves that
  check out (`ECO_CORNER_CHECK=0`); the classifier's took 24 to 37 GB.
  Those sessions read databases whose access points had grown in every ECO
  session (22.5 million in the classifier's fifth round, whose route wrote
  4.8 GB, `runs/layout_14.rst`); the edit sessions now destroy them and
  run pin access afresh, and the check's memory has not been measured
  since. The partitions' last routes and the top's rounds of `layout_14`
  ran without it, and sign-off's routing check judged them. `make -f
  flow/flow.mk LEVEL=L eco_mend ECO_MEND_FROM=REPORT` routes the nets of a
  routing report's markers afresh with no clock net held (with
  `ECO_ACCESS_VIA_DEF=1` through DEF, for a database that grew), and
  `eco_finish` runs the check session and the final report again.
- The classifier's ECO stage runs five rounds (`ECO_ROUNDS` in
  `flow/flow.mk`); its signed-off database is the fifth round of its
  layout in `runs/layout_16.rst` with one mend of its route
  (`runs/layout_17.rst`). Every level's ECO stage ends with the threshold
  stage (`eco_vt`, `flow/scripts/eco_vt_swap.tcl`), which gives the cells
  of paths under 3 ps of setup, and the drivers of pins over their slew
  limit, their lower-threshold variant without moving a cell or a wire; it
  changed the slice alone (17 cells) and is skipped where nothing misses.
- The top on the previous slice RTL (`runs/layout_9.rst` to
  `runs/layout_12.rst`): its second ECO round passed every check but 55
  slew pins at SS and the IR `tool:` row (`layout_11`), and its repeater
  round left 2 slew pins and 3 DRC markers (`layout_12`).
- Flat timing (`scripts/flat_timing.sh`) was last run on the previous top
  (`layout_10`): setup -30.1 ps at SS, hold -1.1 ps at FF, clock
  insertion 424.7 to 560.8 ps and skew 136.1 ps against 100 ps (pending
  row `flat_timing`, with its three attempts); it has not been run on the
  new partitions.
- The top's IR drop: the command places each hardened block's whole
  current at one node at the block's centre (`tool:` row). Tried again with
  signoff 1.6d on the new top's second round, it reads 6.66% (VDD) and
  6.82% (VSS) at `u_slice3`'s centre. `make ir-split` stands in; it passed
  on the previous top (the top's own cells 0.679%, the sum with the worst
  partition 1.246% against 2.5%) and has not been run on the new one.
- B1's earlier layouts (`runs/layout_10.rst` to `runs/layout_12.rst`),
  on A0 databases of the previous slice RTL and the classifier's
  `layout_9` database: B1's slice stood open on one corner-spacing marker
  against a held clock net and on 481 rerouted nets against the goal of
  42, B1's classifier on its goal of rerouted nets (370 against 90), and
  B1's top on A0's slew pins, the IR `tool:` row and `levels`; the
  `voq_writer_b1` rows of `signoff/pending` are of that top.
- Hand-off views (`make handoff`): A0's views of both partitions and B1's
  classifier were written in `runs/layout_12.rst`; the top's views, B1's
  slice and top, and release 1.0 are still to come.
- `runs/signoff.csv`, written by `signoff run --record`, holds the
  recorded figures of the latest full runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/models/` | the project's simulation models of the two SRAMs and the clock gate |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `tests/unit/` | unit benches of the three levels |
| `tests/cases/` | inputs written for the project's own checks |
| `model/` | Python reference model, trace checker, Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS settings per level and stage, Tcl hooks |
| `floorplan/` | floorplan, pin plan and Steiner estimate scripts |
| `scripts/` | the floorplan and scan check, the scan shift and flat timing simulations, layout metrics |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface manual, slice pipeline, floorplan, model checking, design review |
| `runs/` | run table and run records with layout pictures |

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off: only `SIGNOFF PASS` from it counts as signed off. It also uses
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3.11
and, for `make model` only, the Debian package `rumur`.

## Test

The test command, which `.ci/run` calls on every landing:

    make ci

It runs lint, the unit benches and the flat timing script's own test case,
the reference model's own tests, the sign-off command's `lock`, `design` and
`coverage` checks on every level and its `bench` and `mutants` checks on the
top, every bench run replayed through the reference model, the slice through
global placement with its checks, the floorplan and scan check, and
`signoff run --early` on every level, and B1's checks (`make b1-ci`: its
lint, its twelve bench runs with the model's B1 stepping, and sign-off's
`lock` and `design` checks of the three B1 configurations).

Other targets: `make model` (the Murphi models, outside CI), `make layout`
(every level to GDS and through the closure ECO stage, partitions first,
each leaving its views for the top),
`make signoff` (layout, then `signoff run` on every level and the project's
own checks, the IR-drop split among them, then `make b1-signoff`), `make handoff` (the hand-off
views of every level), `make place`, `make synth`, and for stepping B1
`make b1-rtl`, `b1-lint`, `b1-unit`, `b1-tb`, `b1-bench`, `b1-ci`, `b1-layout` (each partition's ECO on A0's routed database, the top's merged GDS and the layer comparison) and `b1-signoff`.
