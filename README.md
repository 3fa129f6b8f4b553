# Brassica-VOQ

Brassica-VOQ is the virtual-output-queue ingress cell writer of a
fabric-attached switch ASIC, in ASAP7 at 800 MHz. It takes four ingress
pipelines of 256-bit cells, writes every cell with its next pointer to the
packet buffer, links each packet into one of 4,096 VOQs through a 512-entry
map, keeps head, tail, pending and unrequested counts for every VOQ in 32
register-file banks, and requests service for the queues from the fabric
scheduler. It is hardened as three levels: `voq_slice` (placed four times),
`voq_classifier` and the top `voq_writer`.

![voq_writer after routing](runs/voq_writer_routed.png)

**Status: closure pass in progress. `voq_slice` is signed off (SIGNOFF PASS, `runs/layout_8.rst`); `voq_classifier` and the top `voq_writer` are not.** The first two layout
passes routed every level to GDS and ran `signoff run` on each in full
(`runs/signoff_voq_slice.rst`, `runs/signoff_layout_2.rst`); every level
failed on timing, clocks, IR drop and the unbuffered scan enable. The
closure pass (`runs/layout_3.rst`) moved every level to a revised
floorplan: a 126 x 91 um classifier at the east end of the middle row with
the top's own region west of it, a 100.5 x 151.8 um slice, the clock window
planned for the late derate, the top's edge registers on branches of the
slices' trunks, and the fixes listed under Open below. Its clean rebuild
(`runs/layout_4.rst`, commit d7d888d) routed both partitions with no
marker (the classifier in 16 passes, the slice in 6, each about 4.5 hours).
Sign-off's physical and timing checks on the classifier (no simulation,
DRC or LVS) met setup at SS and the 1.0% IR-drop limit, and left hold at
-6.3 ps at FF, 172 slew misses behind hold buffers, lane 0's far clock sinks
(port register skew 121 ps, clock slew 335 ps at TT) and a shift-mode miss
through the reset bypass. The shift SDCs now hold both resets high, as the
tester and the scan shift simulation do, which cleared the classifier's
shift misses in sign-off's `slack`, `sdc`, `constrained` and `exceptions`
checks. In `runs/layout_5.rst` the top was built again on the routed
partitions' views, with its power grid kept 1.5 um off the partitions' side
edges, and routed with no marker in six passes (38 minutes on 8 threads).
Every level then entered the new closure ECO stage (`make -f flow/flow.mk
LEVEL=L eco`): its edit sessions read +12.0 ps of hold at FF at every
level and +9.8, +5.0 and +35.1 ps of setup at SS (classifier, slice, top)
on their own extraction, but the route of the changed nets, with every
other net held as fixed wiring, proved slow (up to two hours an attempt).
The classifier's ECO routed with no marker on its third attempt, and
sign-off's timing checks on it met setup (+20.8 ps at SS), brought lane 0's
port register skew within the bar (121 to 60.2 ps) and the clock slew from
335 to 82.4 ps at TT, and left 6 slew misses and hold at -25.1 ps at FF,
so it needs a second round of hold repair; the top's stood at one marker on M3 at the
classifier's edge, and the slice's was stopped. In `runs/layout_6.rst`
sign-off's routing check on that classifier found 9,512 minimum-area and
1,867 corner-spacing markers: the ECO sessions had extracted the database in
place, which drops every wire patch, and the held wires carried none. With
the patches kept, the classifier's first ECO round left 377 corner-spacing
markers, which the router does not judge against held wiring; every route
attempt is now checked afresh for them (`flow/scripts/eco_check.tcl`), and
the ECO stage runs two rounds on the classifier. Those runs did not finish
within the session (the slice's route stood at 15 markers in its third
attempt). In `runs/layout_7.rst` the route session keeps every net
regular and runs the router in its incremental mode, in which an unchanged
net can give way at a marker; its passes took 25 to 40 minutes on the
partitions. In `runs/layout_8.rst` (commit fd373a1 and the two after it)
the slice was laid out again within its die-area goal, with global-route
layer adjustments that lift wiring off M2 and M3: its detailed route took
1 h 13 min in place of 4 h 45 min. Sign-off on that route failed only on
four slew pins, and after its ECO stage (423 cells, 846 nets, routed a
step at a time) its sign-off failed only on pending rows with nothing
left under them; with those rows removed, `signoff run
signoff/voq_slice.toml` gave SIGNOFF PASS (28 checks passed, 18 minutes on
8 threads). The classifier's second ECO round
routed with no marker once its clock leaf nets got the default rule, and
its sign-off passed every check but hold at FF (-11.6 ps, 35 endpoints).
The top has not yet been built on the new slice.

## Targets against results

Figures are from the runs named in the fourth column and in the column heads, all recorded in `runs/`.
Timing rests on the typical-only SRAM views (derated 10%) and, at the top,
on the partitions' Liberty views.

| target | limit | measured at sign-off (second layouts) | run | closure pass, stage report at global route (`layout_4`, commit d7d888d) | partitions at sign-off in the closure pass (`layout_8`: slice ECO on its new layout; classifier ECO round 2) |
|---|---|---|---|---| --- |
| core clock at SS, setup WNS | 800 MHz, at least 0 | slice -13.4 ps, classifier -40.6 ps, top -138.8 ps (sign-off) | `layout_1` (slice, commit 699d859), `layout_2` (classifier and top, commit e7448a9) | slice +10.3 ps, classifier +21.9 ps, top -40.2 ps (`scan_out[1]` on placement estimates; repair at global route read +4.0 ps on global-route parasitics) | slice +13.5 ps, classifier +15.5 ps; top not yet built on the new slice |
| hold at SS and FF | at least 0 | slice -12.8 ps in shift on `rst_n`; classifier -6.3 ps; top -31.6 ps (FF) | same sign-off runs | flow repair at global route, both corners: slice +8.0 ps, classifier +8.0 ps, top +8.1 ps (the stage report at SS on placement estimates reads the classifier at -8.4 ps) | slice +12.0 ps at FF (func and shift); classifier -11.6 ps at FF, 35 endpoints (open, third ECO round) |
| starts a cycle, sustained workload | at least 3.95 | 3.992 | bench `workload`, seed 1, in every sign-off run | 3.9938 (bench on the RTL with the grant skid) | bench `workload` passes at both partitions |
| cells after synthesis (limit) | slice 42,000, classifier 38,000, top 26,000 | 35,841, 13,656, 10,993 | sign-off `size` of each level | slice 40,175, classifier 19,835, top 17,673 placed cells at global route | slice 32,205, classifier 13,121 (sign-off `size`, buffers and ties aside) |
| utilization | slice 52%, classifier 54% | slice 54.18%, classifier 34.98% after routing | layout metrics script on the final databases | slice 51.8%, classifier 52.7% at global route; dies 15,261 and 11,526 um2 against the goals of 15,300 and 11,600 um2 | slice 52.0% in the flow's final report of its base route (layout metrics script not run); die 15,294 um2, within the goal (sign-off `goals`); classifier die 11,526 um2 |
| top channels | at most 12 um | 12.0, 12.0 and 11.8 um | layout metrics script, `layout_2` | 12.0 um (A, B and vertical), east 11.2 um, west strip 3.1 um (plan) | not run |
| SLVT share | at most 32% | 0% at every level | layout metrics script, `layout_2` | 1.4%, 1.0% and 1.4% (the resizer's threshold swap and the SLVT spares) | slice 1.5% in the flow's final report of its base route; script not run |
| clock insertion and skew, flat | 595 ps, 100 ps | 746.8 ps and 411.4 ps at SS (top registers 628 ps mean, classifier 335 to 733 ps, slices 492 to 559 ps) | flat timing script, `runs/layout_2.rst` | not measured flat; within each level at global route 230.3 to 310.0 ps (slice), 228.9 to 358.3 ps (classifier); top branches 509.8 to 516.2 ps against the 518 ps plan | not run flat; slice port register skew 22.3 ps, clock slew 30.9 ps at TT; classifier 54.3 ps and 34.5 ps (sign-off `clocks`) |
| static IR drop | 1.0% a partition, 1.5% top | slice 1.54%, classifier 1.08%; top 5.45% in its first run (256.5 mW), 0.44% in its recorded run (9.5 mW) | sign-off `ir`, `runs/signoff_layout_2.rst` | not run; the top's 5.45% traced to the command's single-point load (`runs/layout_3.rst`) | slice 0.566% (VDD), 0.518% (VSS); classifier 0.516%, 0.558%; top not run |
| spares | at least 2% of cell area, every kind in every 20 um square | slice 2.88%, classifier 3.63%, top 2.16%, no square missing a kind | layout metrics script, final databases | sets in RVT, LVT and SLVT in every square; slice 3.86%, classifier 3.08%, top 5.12% at global placement | not run |
| coverage, lines and branches | 90% each | top 99.4/98.1%, slice 100/98.1%, classifier 100/97.7% | sign-off `coverage` | not run | slice 100/100%, classifier 100/100% |
| mutants caught | 85% of 30, 70% of 20 in control | slice 96.7%/85%, classifier 86.7%/90%, top 90%/70% | `runs/mutants.rst`, `runs/signoff_layout_2.rst` | slice 30/30 and 17/20, classifier 29/30 and 20/20, top 29/30 and 18/20 on the RTL with the grant skid (`runs/mutants.rst`, commit 7e58660) | slice 30/30 and 17/20, classifier 29/30 and 20/20 |
| power, top's workload | (reported) | slice 61.7 mW, classifier 30.5 mW, top 256.5 mW | sign-off `power` | not run | slice 62.2 mW, classifier 28.4 mW |

## What is closed and what is open

Closed:

- The specification, interface manual, slice pipeline, floorplan,
  model-checking chapters and the review table (`doc/`), the Python reference
  model and trace checker, and two Murphi models.
- The RTL of all three levels, frozen (`runs/rtl_freeze.rst`, with the
  changes since: the assertions, the slice's registered sweep select and
  its grant skid), with unit benches and the twelve-run top testbench;
  coverage runs in CI.
- The flow through clock tree, routing, fill and GDS (`make layout`), with
  memories hung on the register tree, scan chains stitched gate by gate, the
  top's clock plan, HB delay cells for the classifier's hold repair, and
  reroutes that keep small congestion for detailed routing to clear.
- Every level routed with no violation, with GDS, and a full `signoff run`
  (bench, gatesim, coverage, mutants, equivalence, LVS and DRC pass at every
  level).
- The project's own checks: scan shift simulation (`scripts/scan_shift.py`,
  every chain of every level passes on the routed netlists, 28,479 flops at
  the top), four-state simulation (`tests/four_state/`), flat timing with the
  flat insertion and skew check (`scripts/flat_timing.sh`), and layout
  metrics (`scripts/layout_metrics.py`), each seen to fail on a bad input.

Signed off in the closure pass:

- `voq_slice`: SIGNOFF PASS on its ECO database of `runs/layout_8.rst`
  (setup +13.5 ps at SS, hold +12.0 ps at FF, clock slew 30.9 ps at TT,
  port register skew 22.3 ps, IR drop 0.566%, die 15,294 um2), and the
  layout metrics script's utilization (52.56%), threshold and spare checks
  pass on it. `make layout` then `make -f flow/flow.mk LEVEL=voq_slice eco`
  rebuild it; the database that sign-off read was built in a second
  checkout of the same scripts, and its ECO route session predates the
  one-pin guide clearing of commit 7afc6f8.

Closed in the closure pass (built and checked, not yet signed off):

- The revised floorplan, reviewed before its first placement (review table,
  rows 21 to 26, each fixed in the plan).
- Review row 19: a grant skid bounds the wait of a burst beside a grant in
  every cycle to zero cycles under the conditions of the slice chapter,
  with a unit-bench case, a Murphi check and a top-bench run
  (`burst_grants`).
- Flow SDCs (`constraints/*.flow.sdc`) that leave `scan_en` free, so that it
  is buffered and the shift paths' hold is repaired; `rst_n`'s hold into its
  synchronizer checked in every mode, and its asynchronous bound in the
  shift SDCs; a buffer on every `scan_out`.
- Spare sets in RVT, LVT and SLVT, and the layout metrics script judging
  each threshold.
- The IR-drop split check (`make ir-split`, `scripts/ir_split.py`), the
  layer comparison (`scripts/layer_compare.py`), the hand-off views
  (`make handoff`, into `build/handoff/REVISION/LEVEL/`) and the
  integration notes (`doc/integration.rst`).
- Stepping B1's documents, reference-model option and RTL patches
  (`eco/b1/`, `make b1-rtl b1-lint b1-unit`), its bench runs (`make
  b1-bench`, `runs/b1_bench.rst`), and its ECO scripts and sign-off
  configurations (`eco/`, `signoff/*_b1.toml`), so far run on the second
  layouts' databases only.

Open (each row of `signoff/pending` gives its figure and cause):

- The closure ECO stage's route (`flow/scripts/eco_route.tcl`, then
  `eco_check.tcl`; `runs/layout_6.rst` to `runs/layout_8.rst`) now runs the
  router a step at a time: one incremental step for the nets without wires,
  then the router's own marker-driven rows. The slice's ECO routed in two
  steps and the classifier's second round in four; a check that finds new
  corner-spacing markers hands their nets to the next attempt. On the
  slice, the standalone check of the whole die grew past 40 GB and was
  ended (by the kernel on 8 threads, by hand on 2), so the slice's ECO
  leaves that check out (`ECO_CORNER_CHECK=0`) and sign-off's routing check
  alone judges its corner spacing (it passed).
- The classifier's hold at FF: -11.6 ps in sign-off on its second ECO
  round (35 endpoints), whose edit session had read +12.0 ps. A third round
  (`ECO_ROUND=3`) repairs on that routing; its first route attempt stopped
  on a clock buffer's pin that no guide reached (DRT-0222: the edit had
  left that net with its driver alone), and the route session now clears
  such nets; the resumed attempt stood at 297 markers in its first
  marker-driven step when it was stopped at the session's end, so the
  third round has to be run again.
- B1's route now checks for new corner-spacing markers
  (`eco/b1_route.tcl`); that check has not run yet.
- The slice was laid out again in `layout_8` (its die is within the goal)
  and its ECO database went through sign-off there; the top (`layout_5`)
  was built around the slice's earlier outline (101.196 um wide, now
  100.764 um), so it has to be laid out again on the new slice's views
  before its ECO and sign-off.
- The top has still to go through sign-off in full; until then its pending
  rows keep the latest figures.
- The classifier's routed database of `layout_4` was built before the flow
  gave only clock trunks and branches the double-spacing rule; its ECO
  gives the leaf nets the default rule. A new layout of the classifier with
  the flow of `layout_8` was not run.
- Flat timing and the flat insertion and skew check wait for the routed
  ECO databases.
- The top's IR drop: the command places each hardened block's whole current
  at one node at the block's centre (`tool:` row); `make ir-split` stands
  in. The row has not been tried again with sign-off 1.6d, since no top of
  the closure pass has a finished ECO database yet. The partitions' own drops (1.54% and 1.08% in the second layouts)
  wait for the closure pass's sign-off with the closer M5 straps; the
  classifier read 0.57% in its `layout_4` run.
- B1: on A0's routed classifier of the clean rebuild, the classifier's ECO
  took 36 spare gates and a spare flop, routed 72 nets with no violation,
  and passes the layer comparison and sign-off's `lock`, `design`, `equiv`
  and `frozen` checks (`runs/b1_eco.rst`). The slice's ECO, rehearsed on
  the routed slice of `layout_4` (`runs/b1_eco_2.rst`), took 16 spare gates
  and rerouted 34 nets with no router marker, and passed the layer
  comparison and sign-off's `placement`, `structure`, `lvs` and `equiv`; it
  failed `routing` and `drc` on the corner spacing above and setup at SS by
  -43.1 ps, where two spares sit on the scan path from `scan_group_index[2]`
  to `bit_pointer[3]`, so that patch needs spares off that path. B1's route session (`eco/b1_route.tcl`) now holds the
  wires' patches too, but has no corner-spacing check of its own yet. Both levels
  wait for A0's ECO databases, after which the B1 configurations' `except`
  lists and `nets_rerouted` goals follow from those runs; B1's full
  sign-off, the top's B1 layout and the release are still to come.
- The top's `levels` check waits for both partitions to pass.
- `runs/signoff.csv`, written by `signoff run --record`, holds the second
  layouts' recorded figures.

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
own checks, the IR-drop split among them), `make handoff` (the hand-off
views of every level), `make place`, `make synth`, and for stepping B1
`make b1-rtl`, `b1-lint`, `b1-unit`, `b1-tb`, `b1-bench`, `b1-ci`, `b1-layout` (each partition's ECO on A0's routed database, the top's merged GDS and the layer comparison) and `b1-signoff`.
