# Brassica-VOQ

Brassica-VOQ is the virtual-output-queue ingress cell writer of a
fabric-attached switch ASIC, in ASAP7 at 800 MHz. It takes four ingress
pipelines of 256-bit cells, writes every cell with its next pointer to the
packet buffer, links each packet into one of 4,096 VOQs through a 512-entry
map, keeps head, tail, pending and unrequested counts for every VOQ in 32
register-file banks, and requests service for the queues from the fabric
scheduler. It is hardened as three levels: `voq_slice` (placed four times),
`voq_classifier` and the top `voq_writer`.

![voq_writer, the repeater round of layout_12](runs/voq_writer_layout_12_repeaters.png)

**Status.** The slice's RTL was mended in `runs/layout_13.rst` (commits
bb505d3 and 0fc2432): the request scan walks each group's active queues
from bit 0 on every visit, grants and scan offers are placed so that every
enqueue head and offer is served within the slice chapter's bounds beside
any grant stream that keeps the interface's grant rule, and each source has
its own count of initial enqueue credits. The slice's and the top's
layouts and sign-offs of `layout_8` to `layout_12` below are of the previous
slice RTL, so neither is signed off on the current RTL, and the top and
stepping B1 are still to be laid out on the mended slice. The classifier's
RTL is unchanged, and its SIGNOFF PASS of `layout_9` is of that RTL. In `layout_13` the classifier (RTL
unchanged) was laid out again from a clean build folder, and the mended
slice was laid out to its base route. Each run record in `runs/` gives its
figures, causes and fixes, and `runs/table.csv` lists the runs.

## Targets against results

Figures are from the runs named in the fourth column and in the column heads, all recorded in `runs/`.
Timing rests on the typical-only SRAM views (derated 10%) and, at the top,
on the partitions' Liberty views.

| target | limit | measured at sign-off (second layouts) | run | closure pass, stage report at global route (`layout_4`, commit d7d888d) | closure pass at sign-off: slice ECO of `layout_8`; classifier ECO round 5 of `layout_9`; the top's ECO round 2 of `layout_10` (commit 141fca4 and the one after it), signed off in full in `layout_11` (commit ed8ddb6) | `layout_13`, the mended slice RTL (commit 0fc2432) and the classifier rebuilt: flow reports and edit sessions, not sign-off, except where named |
|---|---|---|---|---| --- | --- |
| core clock at SS, setup WNS | 800 MHz, at least 0 | slice -13.4 ps, classifier -40.6 ps, top -138.8 ps (sign-off) | `layout_1` (slice, commit 699d859), `layout_2` (classifier and top, commit e7448a9) | slice +10.3 ps, classifier +21.9 ps, top -40.2 ps (`scan_out[1]` on placement estimates; repair at global route read +4.0 ps on global-route parasitics) | slice +13.5 ps, classifier +17.6 ps, top +7.1 ps; flat -30.1 ps | slice -14.6 ps at its base route (flow's final report); classifier +18.6 ps after its fifth ECO round (edit session), sign-off's `slack` passed on it |
| hold at SS and FF | at least 0 | slice -12.8 ps in shift on `rst_n`; classifier -6.3 ps; top -31.6 ps (FF) | same sign-off runs | flow repair at global route, both corners: slice +8.0 ps, classifier +8.0 ps, top +8.1 ps (the stage report at SS on placement estimates reads the classifier at -8.4 ps) | slice +12.0 ps at FF (func and shift); classifier +10.5 ps at FF; top +1.5 ps at FF; flat -1.1 ps at FF, both modes | slice +25.9 ps at SS at its base route; classifier +11.4 ps at FF (edit session) |
| starts a cycle, sustained workload | at least 3.95 | 3.992 | bench `workload`, seed 1, in every sign-off run | 3.9938 (bench on the RTL with the grant skid) | bench `workload` passes at both partitions | the top bench's `workload` on the A0 RTL, replayed through the model: 3.9942; sign-off's `bench` passes in `make ci` |
| cells after synthesis (limit) | slice 42,000, classifier 38,000, top 26,000 | 35,841, 13,656, 10,993 | sign-off `size` of each level | slice 40,175, classifier 19,835, top 17,673 placed cells at global route | slice 32,205, classifier 13,121 (sign-off `size`, buffers and ties aside) | slice 33,327 (synthesis, 6,560.6 um2) |
| utilization | slice 52%, classifier 54% | slice 54.18%, classifier 34.98% after routing | layout metrics script on the final databases | slice 51.8%, classifier 52.7% at global route; dies 15,261 and 11,526 um2 against the goals of 15,300 and 11,600 um2 | slice 52.56%, classifier 54.29% (layout metrics script on the ECO databases); dies 15,294 and 11,526 um2, within the goals (sign-off `goals`) | slice 52.36% at its base route on a 14,900 um2 die; 52.95% in the CI floorplan check |
| top channels | at most 12 um | 12.0, 12.0 and 11.8 um | layout metrics script, `layout_2` | 12.0 um (A, B and vertical), east 11.2 um, west strip 3.1 um (plan) | channels A and B 12.000 um, vertical 11.940 um (layout metrics script on the top's second round, `layout_11`) | not run |
| SLVT share | at most 32% | 0% at every level | layout metrics script, `layout_2` | 1.4%, 1.0% and 1.4% (the resizer's threshold swap and the SLVT spares) | slice 1.52%, classifier 0.98%, top 1.37% (layout metrics script) | not run |
| clock insertion and skew, flat | 595 ps, 100 ps | 746.8 ps and 411.4 ps at SS (top registers 628 ps mean, classifier 335 to 733 ps, slices 492 to 559 ps) | flat timing script, `runs/layout_2.rst` | not measured flat; within each level at global route 230.3 to 310.0 ps (slice), 228.9 to 358.3 ps (classifier); top branches 509.8 to 516.2 ps against the 518 ps plan | flat at SS: insertion 424.7 to 560.8 ps, skew 136.1 ps (`runs/layout_10.rst`); port register skew and clock slew at TT: slice 22.3 and 30.9 ps, classifier 38.2 and 34.5 ps, top 39.8 and 54.6 ps | not run |
| static IR drop | 1.0% a partition, 1.5% top | slice 1.54%, classifier 1.08%; top 5.45% in its first run (256.5 mW), 0.44% in its recorded run (9.5 mW) | sign-off `ir`, `runs/signoff_layout_2.rst` | not run; the top's 5.45% traced to the command's single-point load (`runs/layout_3.rst`) | slice 0.566% (VDD), 0.518% (VSS); classifier 0.559%; top 6.95% on the command's single-node load of each block (`tool:` row); `make ir-split`: top's own cells 0.679%, sum 1.246% (`layout_11`) | classifier: sign-off's `ir` passed |
| spares | at least 2% of cell area, every kind in every 20 um square | slice 2.88%, classifier 3.63%, top 2.16%, no square missing a kind | layout metrics script, final databases | sets in RVT, LVT and SLVT in every square; slice 3.86%, classifier 3.08%, top 5.12% at global placement | slice 3.56%, classifier 2.60%, top 4.24%, no square missing a kind in any Vt (layout metrics script) | not run |
| coverage, lines and branches | 90% each | top 99.4/98.1%, slice 100/98.1%, classifier 100/97.7% | sign-off `coverage` | not run | slice 100/100%, classifier 100/100% | sign-off's `coverage` passes at every level in `make ci` |
| mutants caught | 85% of 30, 70% of 20 in control | slice 96.7%/85%, classifier 86.7%/90%, top 90%/70% | `runs/mutants.rst`, `runs/signoff_layout_2.rst` | slice 30/30 and 17/20, classifier 29/30 and 20/20, top 29/30 and 18/20 on the RTL with the grant skid (`runs/mutants.rst`, commit 7e58660) | slice 30/30 and 17/20, classifier 29/30 and 20/20 (round 5) | sign-off's `mutants` passes at the top in `make ci` |
| power, top's workload | (reported) | slice 61.7 mW, classifier 30.5 mW, top 256.5 mW | sign-off `power` | not run | slice 62.2 mW, classifier 28.4 mW, top 286.5 mW (the top's recorded run, `layout_11`) | not run |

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

Signed off in the closure pass (the slice on its RTL before the mends of
`layout_13`, whose database and sign-off no longer stand for the current
RTL):

- `voq_classifier` (RTL unchanged since): SIGNOFF PASS on its fifth ECO
  round of `runs/layout_9.rst` (setup +17.6 ps at SS, hold +10.5 ps at FF, clock
  slew 34.5 ps at TT, port register skew 38.2 ps, IR drop 0.559%, die
  11,526 um2, 28.4 mW), figures in `runs/signoff.csv`; the layout metrics
  script's utilization (54.29%), threshold and spare checks pass on it,
  and its scan chains flush (4,940 flops). `make -f flow/flow.mk
  LEVEL=voq_classifier eco` runs the rounds again.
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

Open (each row of `signoff/pending` gives its figure and cause; the rows
name the databases of `layout_11` and `layout_12`, of the slice's previous
RTL):

- The layouts on the mended slice RTL (`runs/layout_13.rst`). The slice's
  synthesis reads 33,327 cells and 6,560.6 um2 (6,771.9 um2 before the
  mends), and the CI floorplan check reads 52.95% utilization. At global
  route the flow reads -16.3 ps of setup at SS, on E1's paths into the
  banks' `e2_count` and out to `credit_return[0]`, which the mends' head,
  grant and offer placement lengthened; the base route (45 minutes of
  detailed routing on 8 threads, no marker) reads -14.6 ps of setup at SS
  and +25.9 ps of hold in the flow's final report, and 52.36% utilization
  on a 14,900 um2 die. The slice's
  ECO and sign-off, the top on the new slice, B1's slice patch (now the
  request gate alone, `eco/voq_slice_b1.tcl`, whose sign-off configuration's
  except list and rerouted-net goal are still those of the previous A0
  database) and B1's top follow.
- The classifier's rebuild (`runs/layout_13.rst`, commit 866ce18's ECO
  settings): five ECO rounds end at +18.6 ps of setup at SS and +11.4 ps
  of hold at FF on the edit session's extraction, with no slew miss. Its
  sign-off without the routing check (`-j 4`) passed 26 checks, the clock
  slew at TT and the slew pins among them, and failed `drc` on one M3.S.6
  corner marker at (104.53, 44.38) um, between `clknet_leaf_51_clk_regs`
  and `net6452`, which the fifth round's route left once the project's
  corner check had been ended by the kernel (37.3 GB). Two route attempts
  on that net were ended by the kernel too (23 GB beside the slice's
  route, then 49 GB alone), a memory growth of the resumed route session
  that the top met in `layout_12` and whose cause is not yet found.
  Sign-off's routing check, run on it alone, found 18 markers, each
  against a clock net that the ECO route holds as built (corner spacing on
  M3 and M4, end-of-line rules on M4), listed pending.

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
  check of the whole die grows past 40 GB, so the slice's ECO leaves that
  check out (`ECO_CORNER_CHECK=0`); the classifier's check took 24 to 25 GB
  on 2 and 6 threads and was ended by the kernel twice while the top ran
  beside it, so it runs on one thread (`ECO_CHECK_THREADS=1`).
- The classifier's ECO stage now runs five rounds (`ECO_ROUNDS` in
  `flow/flow.mk`), as its signed-off database was made; the third to fifth
  ran with the route and SDC changes above, the first two without them, so
  a clean rebuild repeats the rounds but not exactly their figures.
- The top (`runs/layout_9.rst` to `runs/layout_11.rst`): its ECO's second
  round buffered `scan_mode`, gave the ring node's registers leaf buffers
  beside them and routed long nets on M4 to M7 first. Its full sign-off
  (`signoff run signoff/voq_writer.toml -j 8 --record`, `runs/layout_11.rst`)
  gave SIGNOFF OPEN: setup +7.1 ps at SS and hold +1.5 ps at FF in both
  modes, `clocks`, `routing`, DRC on every window, LVS, `levels` and the
  simulations pass, and 55 slew pins at SS and the IR-drop `tool:` row
  stand open. The slew pins lie on nets that the first round routed on M2
  and M3 round the classifier's west edge, about 200 um of thin wire
  between two buffers in the channels above and below it. Four attempts
  are recorded: the free `scan_mode` (84 to 55 pins), the long nets' global
  route on M4 to M7 (second round), a third round that routed them again
  (49 pins, hold -7.1 ps at FF), and a reroute of 138 such nets bound to M6
  and M7, whose guides crossed the classifier on M7 and whose detailed
  route did not converge (41,802 markers after its first step, 404 after
  23, stopped). The fifth (`runs/layout_12.rst`) is the ECO's repeater
  round (`ECO_REPEATERS`, now the top's third round): a buffer halfway
  along each long net's routed wire whose loads saw over 290 ps, 111 in
  all at the classifier's edges and in the channels, routed with no router
  marker in five attempts. Sign-off's timing reports on it show 2 slew pins
  at SS (`place6651/Y` 0.362 ns, `_18263_/A1` 0.327 ns, nets that were
  under the round's threshold before it), setup met at SS, hold +0.4 ps at
  FF and 3 new DRC markers (M3.S.6 and M5.S.2, pending), and its
  routing check, and the project's whole-die corner check before it, were
  ended by the kernel for memory (41.1 and 33.8 GB, where the second
  round's check had passed), so the round is not signed off, and the
  cause of that memory growth is not yet found. The second round's
  databases are kept beside it (`eco_layout11`).
- Flat timing (`scripts/flat_timing.sh`) on the top's second round with
  the signed-off partitions: setup -30.1 ps at SS (`bm_ptr_valid[3]` into
  the classifier's lane 3, whose register is clocked 76 ps before the flat
  mean that the port budgets take), hold -1.1 ps at FF, shift met, and
  the clock at 424.7 to 560.8 ps (insertion within 595 ps; skew 136.1 ps
  against 100 ps). The classifier alone spreads from 424.7 ps to 560.8 ps
  (its map memories late), so the skew needs its memories on an earlier
  tap; three attempts are listed in `signoff/pending`.
- The top's IR drop: the command places each hardened block's whole current
  at one node at the block's centre (`tool:` row); with sign-off 1.6d on
  the second round it reads 6.95% at `u_slice3`'s centre (with 13 VDD and
  11 VSS pin shapes on M7 as the top's supply pins). `make ir-split` stands
  in and passes on the recorded runs: the top's own cells with every
  partition's power on its grid drop 0.628% (VDD) and 0.679% (VSS), and
  the sum with the worst partition is 1.246% against 2.5%. The layout
  metrics script's two `ir total` items read sign-off's top figure and
  fail.
- B1 (`runs/layout_10.rst`, `runs/layout_11.rst`): the route keeps every
  net regular and holds the clock nets, and both partitions' patches route
  on their signed-off databases; the layer comparison passes on both. The
  spare choice now reads A0's slack at each patch's sink and gives tight
  chains SLVT spares at the shortest wire, and the corner-spacing check
  covers every wire that differs from A0's. B1's slice (the patch's second
  route attempt, built in a separate work folder) gives SIGNOFF OPEN: setup
  +2.6 ps at SS (-38.6 ps before), hold +12.0 ps at FF, no DRC marker,
  and open on one corner-spacing marker against a held clock net and on
  481 rerouted nets against the goal of 42; its third attempt, which frees
  that clock net, was ended by the kernel for memory. B1's classifier (its
  second edit, spares reading the ports' nets behind their buffers) passes
  `port_buffers`, setup (+14.0 ps) and hold (+10.4 ps at FF), DRC and
  every other check of its third route attempt but one corner-spacing
  marker and the goal on rerouted nets (370 against 90); a fourth attempt
  routed with no marker, and sign-off's routing check on it, ended by the
  kernel (28.5 GB) in the full run, passed when run again on its own, so
  every check passes on it across the two runs but the goal. Its database
  was made with the spare choice of commit d564208, before the
  timing-aware choice; the current scripts choose three other spares and
  also name one A0 register (`runs/layout_12.rst`), so `make b1-layout`
  now builds a classifier patch that has not been routed or signed off.
  B1's slice route was taken up again in `runs/layout_12.rst`: attempts 3
  to 7 each routed with no router marker and left one or two new
  corner-spacing markers in the project's check, and the eighth was ended
  by the kernel for memory, so its signed-off figures stay those of the
  second attempt. B1's top reads A0's routed top against B1's
  partition views; its sign-off (SIGNOFF FAIL) ran with the slice views
  and GDS of `layout_10`, whose two M3 corner markers fail its `drc`, and
  stands open on A0's slew pins, the IR `tool:` row and `levels`, and was
  not run again on the top's repeater round.
- Hand-off views (`make handoff`): A0's views of both partitions and B1's
  classifier were written in `runs/layout_12.rst`; the top's views, B1's
  slice and top, and release 1.0 are still to come.
- A new layout of the classifier with the flow of `layout_8` was not run.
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
