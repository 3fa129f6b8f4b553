LEVEL ?= voq_slice
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
WORK_HOME ?= $(PROJECT_DIR)/build/flow/$(LEVEL)
FLOW_VARIANT ?= base
RESULTS = $(WORK_HOME)/results/asap7/$(LEVEL)/$(FLOW_VARIANT)

# the platform sets its own list over a config's, so DFFHQx4 (which has no scan twin) is barred here.
# SLVT is loaded for the spares; the resizer's threshold swap ignores the bar and takes a few cells
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

# the classifier's hold repair at global route needed about 1,700 buffers on its scan hops and gated
# branches, so its delay cells (HB1xp67 to HB4xp67) are freed from the stock bar on fractional cells
ifeq ($(LEVEL),voq_classifier)
FRACTIONAL_CELLS := $(sort $(subst _ASAP7_75t_R,,$(shell zcat -f $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib* | \
	grep '^ *cell' | grep -o '[A-Za-z0-9]*xp[A-Za-z0-9]*_ASAP7_75t_R')))
DONT_USE_CELLS = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(filter-out HB%,$(FRACTIONAL_CELLS))) SDF* ICG* DFFHQx4_ASAP7* \
	*_ASAP7_75t_SL
endif

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(LEVEL)/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" $(ORFS_ARGS)

# the top's plan is built around the partitions' own plans
FLOORPLAN_CMD ?= python3 $(PROJECT_DIR)/floorplan/floorplan.py $(LEVEL) --netlist $(RESULTS)/1_2_yosys.v --out $(WORK_HOME) \
	$(if $(filter voq_writer,$(LEVEL)),--partitions $(PROJECT_DIR)/build/flow)

.PHONY: synth floorplan global_place ci_checks place repair report layout cts clock_rebalance finish report_layout eco eco_edit eco_route eco_mend eco_finish abstract count clean

synth:
	$(ORFS) synth

$(WORK_HOME)/floorplan.mk: $(RESULTS)/1_2_yosys.v
	$(FLOORPLAN_CMD)

floorplan: synth $(WORK_HOME)/floorplan.mk
	$(ORFS) floorplan

global_place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# constraints, macros and supplies of the globally placed design
MACRO_HALO_UM ?= 2.0
ci_checks:
	$(ORFS) run CORNERS=slow MACRO_HALO_UM=$(MACRO_HALO_UM) RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=3_9_ci_checks

# legal placement without timing repair, for the CI's floorplan check
detail_place: global_place
	$(ORFS) $(RESULTS)/3_5_place_dp.odb

# placement ends with setup repair at both corners and a detailed placement
place: floorplan
	$(ORFS) place
	$(ORFS) place_repair_timing
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) report

# setup repair again on an existing placement, for a variant of the cell list
repair:
	$(ORFS) do-3_6_place_repair_timing
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) report

# worst paths and slack at the slow corner alone
report:
	$(ORFS) run CORNERS=slow RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_7_report
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/save_layout.tcl RUN_LOG_NAME_STEM=3_8_layout

# clock tree, routing and the final database
# the tree starts from the timing-repaired placement, which the stock flow would pass by
layout: place cts finish report_layout

cts:
	cmp -s $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb || cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) cts
	$(if $(filter voq_writer,$(LEVEL)),$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) clock_rebalance)

# the top's clock plan again on global-route parasitics, written into the database that global routing reads
clock_rebalance:
	$(ORFS) run CORNERS=slow RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/clock_rebalance_step.tcl RUN_LOG_NAME_STEM=4_2_clock_rebalance

finish:
	$(ORFS) finish

# slack, clock arrival and layout picture of a stage (REPORT_STAGE: 4_cts, 5_1_grt or 6_final)
REPORT_STAGE ?= 6_final
report_layout:
	$(ORFS) run CORNERS=slow REPORT_STAGE=$(REPORT_STAGE) RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report
	QT_QPA_PLATFORM=offscreen $(ORFS) run REPORT_STAGE=$(REPORT_STAGE) RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/save_layout.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_layout

# the closure ECO on the routed database (flow/scripts/eco_repair.tcl), written as the eco variant's fill
# step and followed by the stock final report and GDS. Sinks farther than the reach from their clock
# buffer, with a clock slew over ECO_CLOCK_SLEW at any corner, get one of their own; the margins are in ps, the slew margin in percent
ECO_CLOCK_REACH ?= 25
# the top's fifth and sixth rounds take only loads over the 320 ps slew limit: on round 4's route it would have hung
# the leaf buffer clkbuf_leaf_183_clk (east of u_slice1) on a new buffer whose input wire runs round the slice
ECO_CLOCK_SLEW ?= $(if $(and $(filter voq_writer,$(LEVEL)),$(filter 5 6,$(ECO_ROUND))),320,150)
# a later round takes far registers whose clock pins still miss the 60 ps limit at TT (about 75 ps at SS). The
# classifier's rebuild (layout_13) left g_lane[0].u_lane.mid_data[34] at 69.3 ps at TT, 30 um from its branch
# buffer, under 75 ps in the edit session's own extraction, so its fourth round takes 65 ps
ECO_CLOCK_SLEW_REG ?= $(if $(filter 1,$(ECO_ROUND)),$(ECO_CLOCK_SLEW),$(if $(and $(filter voq_classifier,$(LEVEL)),$(filter 4 5,$(ECO_ROUND))),65,75))
# the top's round 1 read 14 slew misses on its estimate and 84 on the extraction of its route (layout_9), most
# on its repair buffers' long wires, so the top repairs with the larger margin
ECO_SLEW_MARGIN ?= $(if $(filter voq_writer,$(LEVEL)),20,10)
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 12
# the router's passes an attempt; a later attempt continues from the last one's routing
ECO_ROUTE_ITERATIONS ?= 40
# threads of the standalone corner-spacing check, whose memory grows with them
ECO_CHECK_THREADS ?= 2
# the slice's standalone check of the whole die grew past 40 GB on 2 and on 8 threads (layout_8), so there
# sign-off's routing check alone judges the ECO's corner spacing
ECO_CORNER_CHECK ?= $(if $(filter voq_slice,$(LEVEL)),0,1)
# Round 1 starts from the base route; a later round (ECO_ROUND=2 ...) starts from the previous round's
# eco/6_final and writes the eco variant again, so that a round repairs on the parasitics of the last
# one's routing. ECO_ROUNDS is how many rounds `eco` runs for the level at most, since a round whose edit
# changes no net ends the stage on the round before it
ECO_ROUNDS ?= $(if $(filter voq_classifier,$(LEVEL)),5,$(if $(filter voq_writer,$(LEVEL)),6,1))
ECO_ROUND ?= 1
ECO_FROM = $(if $(filter 1,$(ECO_ROUND)),../base,../eco)
# at the top, nets whose pins span more than ECO_LONG_NET_UM get their global route on ECO_LONG_NET_LAYERS first
# (flow/scripts/eco_route.tcl); 0 leaves every net to one global route on all layers
ECO_LONG_NET_UM ?= $(if $(filter voq_writer,$(LEVEL)),40,0)
ECO_LONG_NET_LAYERS ?= M4-M7
# ECO_REROUTE_SLEW above 0 routes again such nets whose loads see more than that slew (ps, at any corner) on
# the extracted route. Tried as the top's third round at 250 (layout_10): slew misses fell from 55 to 49
# and hold at FF from +1.5 to -7.1 ps, so it is off and the top's ECO runs two rounds
ECO_REROUTE_SLEW ?= 0
# ECO_REROUTE_ONLY=1 routes those nets again and changes no cell (flow/scripts/eco_repair.tcl). Tried on the top
# with ECO_LONG_NET_LAYERS=M6-M7 (layout_11): the guides crossed the classifier on M7, and the detailed route
# stood at 404 markers after 23 steps
ECO_REROUTE_ONLY ?= 0
# ECO_REPEATERS=1 puts a repeater halfway along the routed wire of each long net whose loads see more than
# ECO_REPEATER_SLEW ps at any corner and whose wire is at least ECO_REPEATER_MIN_UM long, and changes nothing
# else (flow/scripts/eco_repair.tcl). At the top, 250 ps chose 138 nets, 133 of them over 140 um; 290 ps
# leaves 30 ps below the 320 ps limit and chooses fewer, so that fewer nets are routed again
# The top's third round is such a round (layout_12), and so is the classifier's fifth, for a scan flop's QN
# whose routed wire runs 103 um between pins 28 um apart (0.333 ns at SS in layout_13), which repair_design
# left in three rounds
ECO_REPEATERS ?= $(if $(or $(and $(filter voq_writer,$(LEVEL)),$(filter 3 5,$(ECO_ROUND))),$(and $(filter voq_classifier,$(LEVEL)),$(filter 5,$(ECO_ROUND)))),1,0)
# the top's fifth round puts repeaters on the nets whose loads see over 300 ps, and repairs as well
ECO_REPEATER_SLEW ?= $(if $(and $(filter voq_writer,$(LEVEL)),$(filter 5,$(ECO_ROUND))),300,290)
ECO_REPEATERS_REPAIR ?= $(if $(and $(filter voq_writer,$(LEVEL)),$(filter 5,$(ECO_ROUND))),1,0)
ECO_CLOCK_UNREPEAT ?= $(if $(and $(filter voq_writer,$(LEVEL)),$(filter 5,$(ECO_ROUND))),1,0)
ECO_REPEATER_MIN_UM ?= $(if $(filter voq_classifier,$(LEVEL)),20,100)
# nets whose loads have less hold slack (ps, at any corner) keep their wires
ECO_REPEATER_HOLD ?= 50
# ECO_CLOCK_REBUILD names clocks whose whole tree the round builds again (flow/scripts/clock_rebuild.tcl):
# groups of at most CLOCK_REBUILD_LEAF registers within CLOCK_REBUILD_SPAN um, repeaters every
# CLOCK_REBUILD_REACH um, branches balanced on an estimate of CLOCK_REBUILD_STAGE_PS a stage and
# CLOCK_REBUILD_WIRE_PS_UM a um of wire. The top's fourth round rebuilds the ring clock
ECO_CLOCK_REBUILD ?= $(if $(and $(filter voq_writer,$(LEVEL)),$(filter 4,$(ECO_ROUND))),ring_clk,)
# ECO_CLOCK_REPEAT=1 puts repeaters on the path to a clock load far from its driver with a slew over
# ECO_CLOCK_SLEW (flow/scripts/eco_repair.tcl)
ECO_CLOCK_REPEAT ?= $(if $(and $(filter voq_writer,$(LEVEL)),$(filter 4,$(ECO_ROUND))),1,0)
CLOCK_REBUILD_LEAF ?= 16
CLOCK_REBUILD_SPAN ?= 32
CLOCK_REBUILD_REACH ?= 60
CLOCK_REBUILD_MASTER ?= BUFx12f_ASAP7_75t_L
CLOCK_REBUILD_STAGE_PS ?= 17
CLOCK_REBUILD_WIRE_PS_UM ?= 0.3
# the variant that a round writes; a later round reads the eco variant's previous round (ECO_FROM)
# ECO_SKIP_VT_SWAP=1 leaves the threshold swap out of the edit's setup repair (flow/scripts/eco_repair.tcl)
ECO_SKIP_VT_SWAP ?= 0
ECO_VARIANT ?= eco
ECO_ARGS = ECO_FROM=$(ECO_FROM) ECO_ROUND=$(ECO_ROUND) ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	ECO_CLOCK_SLEW_REG=$(ECO_CLOCK_SLEW_REG) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_CHECK_THREADS=$(ECO_CHECK_THREADS) ECO_CORNER_CHECK=$(ECO_CORNER_CHECK) \
	ECO_LONG_NET_UM=$(ECO_LONG_NET_UM) ECO_LONG_NET_LAYERS=$(ECO_LONG_NET_LAYERS) ECO_REROUTE_SLEW=$(ECO_REROUTE_SLEW) \
	ECO_REROUTE_ONLY=$(ECO_REROUTE_ONLY) ECO_REPEATERS=$(ECO_REPEATERS) ECO_REPEATER_SLEW=$(ECO_REPEATER_SLEW) \
	ECO_REPEATER_MIN_UM=$(ECO_REPEATER_MIN_UM) ECO_REPEATER_HOLD=$(ECO_REPEATER_HOLD) ECO_MEND_CLOCKS=$(ECO_MEND_CLOCKS) \
	ECO_ACCESS_VIA_DEF=$(ECO_ACCESS_VIA_DEF) ECO_HOLD_CLOCKS=$(ECO_HOLD_CLOCKS) ECO_CLOCK_REBUILD=$(ECO_CLOCK_REBUILD) ECO_CLOCK_REPEAT=$(ECO_CLOCK_REPEAT) \
	ECO_REPEATERS_REPAIR=$(ECO_REPEATERS_REPAIR) ECO_SKIP_VT_SWAP=$(ECO_SKIP_VT_SWAP) ECO_CLOCK_UNREPEAT=$(ECO_CLOCK_UNREPEAT) \
	CLOCK_REBUILD_LEAF=$(CLOCK_REBUILD_LEAF) CLOCK_REBUILD_SPAN=$(CLOCK_REBUILD_SPAN) \
	CLOCK_REBUILD_REACH=$(CLOCK_REBUILD_REACH) CLOCK_REBUILD_MASTER=$(CLOCK_REBUILD_MASTER) \
	CLOCK_REBUILD_STAGE_PS=$(CLOCK_REBUILD_STAGE_PS) CLOCK_REBUILD_WIRE_PS_UM=$(CLOCK_REBUILD_WIRE_PS_UM)
# The route session gives the changed nets new guides and runs the router in its incremental mode over the
# whole database; an attempt that ends with markers, or with corner-spacing markers in the check, hands its
# routing to the next one
ECO_OBJECTS = $(WORK_HOME)/objects/asap7/$(LEVEL)/$(ECO_VARIANT)/eco
ECO_STEM = 6_0_eco$(if $(filter 1,$(ECO_ROUND)),,_round$(ECO_ROUND))
eco:
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) ECO_ROUND=$$round eco_edit || exit 1; \
	  if [ $$round -gt 1 ] && [ -f $(ECO_OBJECTS)/unchanged ]; then \
	    echo "ECO round $$round changed no net, so round $$((round - 1)) is the final one"; \
	    break; \
	  fi; \
	  $(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) ECO_ROUND=$$round eco_route || exit 1; \
	  last=$$round; \
	done; \
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) ECO_ROUND=$$last eco_vt

eco_edit:
	rm -rf $(ECO_OBJECTS)
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) FLOW_VARIANT=$(ECO_VARIANT) orfs ORFS_TARGET=run \
	  ORFS_ARGS="RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=$(ECO_STEM) $(ECO_ARGS)"

# ECO_RESUME=1 continues a stopped route from the newest of its partial database and the router's last
# per-pass database
ECO_PARTIAL = $(WORK_HOME)/results/asap7/$(LEVEL)/$(ECO_VARIANT)/6_0_eco_partial.odb
eco_route:
ifdef ECO_RESUME
	last=$$(ls -t $(ECO_PARTIAL) $(ECO_OBJECTS)/drt_iter*.odb 2>/dev/null | head -n 1); \
	  [ -n "$$last" ] || { echo "nothing to resume from"; exit 1; }; \
	  [ "$$last" = $(ECO_PARTIAL) ] || cp $$last $(ECO_PARTIAL)
else
	rm -f $(ECO_OBJECTS)/release.txt $(ECO_OBJECTS)/markers.txt $(ECO_OBJECTS)/drt_iter*.odb $(ECO_PARTIAL)
endif
	for attempt in $(if $(ECO_RESUME),r1 r2 r3 r4 r5 r6,1 2 3 4 5 6); do \
	  rm -f $(ECO_OBJECTS)/attempt_failed; \
	  $(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) FLOW_VARIANT=$(ECO_VARIANT) orfs ORFS_TARGET=run \
	    ORFS_ARGS="RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)_route_$$attempt $(ECO_ARGS)" \
	    && $(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) FLOW_VARIANT=$(ECO_VARIANT) orfs ORFS_TARGET=run \
	    ORFS_ARGS="RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_check.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)_check_$$attempt $(ECO_ARGS)" \
	    && break; \
	  [ $${attempt#r} -lt 6 ] && [ -f $(ECO_OBJECTS)/attempt_failed ] || exit 1; \
	done
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) FLOW_VARIANT=$(ECO_VARIANT) orfs ORFS_TARGET="do-6_report do-gds"

# ECO_MEND_FROM names a routing report whose every line reads "RULE/LAYER: NET and NET at X Y um", as
# sign-off's routing check writes it. The nets of its markers are routed afresh from the ECO's routed
# database, whose access points are found afresh first (flow/scripts/eco_access.tcl), with no clock net
# held (flow/scripts/eco_route.tcl), so that the router judges every spacing, and the result is finished
# as the ECO's is. Run it with the ECO_ROUND of
# the level's last round; a line of another form stops it. Without ECO_MEND_FROM it routes only the nets
# that have no wires, as the clock pin stage leaves them
# ECO_MEND_CLOCKS=1 routes the markers' clock nets afresh too, for a marker that a mend left in place
ECO_MEND_CLOCKS ?= 0
# the route session holds the clock nets as built (flow/scripts/eco_route.tcl); a mend holds none
ECO_HOLD_CLOCKS ?= 1
# ECO_ACCESS_VIA_DEF=1 takes the routed database through DEF to drop its access points (flow/scripts/eco_access.tcl)
ECO_ACCESS_VIA_DEF ?= 0
ECO_ROUTED = $(WORK_HOME)/results/asap7/$(LEVEL)/$(ECO_VARIANT)/6_0_eco_routed.odb
eco_mend:
ifdef ECO_MEND_FROM
	test -s "$(ECO_MEND_FROM)"
	lines=$$(grep -c . "$(ECO_MEND_FROM)"); \
	  parsed=$$(grep -cE '^[^:]+: [^ ]+ and [^ ]+ at [0-9.]+ [0-9.]+ um$$' "$(ECO_MEND_FROM)"); \
	  [ "$$lines" = "$$parsed" ] || { echo "$$((lines - parsed)) unparsed lines in $(ECO_MEND_FROM)"; exit 1; }
	echo "report read: $$(grep -c . "$(ECO_MEND_FROM)") markers"
	test -f $(ECO_ROUTED)
	sed -E 's/^[^:]+: ([^ ]+) and ([^ ]+) at .*/\1\n\2/' "$(ECO_MEND_FROM)" | grep -vxE 'VDD|VSS' | sort -u \
	  > $(ECO_OBJECTS)/release.txt
	test -s $(ECO_OBJECTS)/release.txt
else
	test -f $(ECO_ROUTED)
	echo "no routing report: the route takes the nets without wires alone"
	rm -f $(ECO_OBJECTS)/release.txt
endif
	rm -f $(ECO_OBJECTS)/drt_iter*.odb $(ECO_OBJECTS)/afresh.txt $(ECO_PARTIAL)
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) FLOW_VARIANT=$(ECO_VARIANT) orfs ORFS_TARGET=run \
	  ORFS_ARGS="RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_access.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)_access $(ECO_ARGS)"
	test -f $(ECO_PARTIAL)
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) ECO_RESUME=1 ECO_HOLD_CLOCKS=0 eco_route

# the check session and the final report again on the ECO's routed database, as the route's last
# attempt ends them
eco_finish:
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) FLOW_VARIANT=$(ECO_VARIANT) orfs ORFS_TARGET=run \
	  ORFS_ARGS="RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_check.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)_check_finish $(ECO_ARGS)"
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) FLOW_VARIANT=$(ECO_VARIANT) orfs ORFS_TARGET="do-6_report do-gds"

# the threshold stage (flow/scripts/eco_vt_swap.tcl) mends the last setup misses of the ECO's route by lower
# threshold variants of their paths' cells, which share each cell's footprint and pins, so that no wire
# changes; eco_finish then fills, checks and reports the database. It follows the level's last round
ECO_VT_MARGIN_PS ?= 3
ECO_VT_HOLD_PS ?= 5
eco_vt:
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) FLOW_VARIANT=$(ECO_VARIANT) orfs ORFS_TARGET=run \
	  ORFS_ARGS="RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_vt_swap.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)_vt $(ECO_ARGS) ECO_VT_MARGIN_PS=$(ECO_VT_MARGIN_PS) ECO_VT_HOLD_PS=$(ECO_VT_HOLD_PS)"
	if [ -f $(ECO_OBJECTS)/vt_unchanged ]; then echo "threshold stage: setup met, nothing swapped"; \
	  else $(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) ECO_ROUND=$(ECO_ROUND) eco_finish; fi

# the clock pin stage (flow/scripts/eco_clock_pins.tcl) on the ECO's routed database: registers off trunk
# clock nets, and clock nets with a load over its slew limit cleared for the mend's route; then the mend
ECO_CLOCK_PINS_MEND_FROM ?=
eco_clock_pins:
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) FLOW_VARIANT=$(ECO_VARIANT) orfs ORFS_TARGET=run \
	  ORFS_ARGS="RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/eco_clock_pins.tcl RUN_LOG_NAME_STEM=$(ECO_STEM)_pins $(ECO_ARGS)"
	$(MAKE) -f $(lastword $(MAKEFILE_LIST)) LEVEL=$(LEVEL) ECO_ROUND=$(ECO_ROUND) \
	  $(if $(ECO_CLOCK_PINS_MEND_FROM),ECO_MEND_FROM=$(ECO_CLOCK_PINS_MEND_FROM)) eco_mend

# the partition's views for the top, one corner a session so that each view keeps its own clock to output.
# write_timing_model would add the clock port's driving cell to every arc, so the views are written without it
VIEWS = $(PROJECT_DIR)/build/flow/views
ABSTRACT_FROM ?= 6_final
ABSTRACT_SDC ?= $(ABSTRACT_FROM).sdc
abstract:
	grep -v 'set_driving_cell.*get_ports {clk}' $(RESULTS)/$(ABSTRACT_SDC) > $(RESULTS)/$(ABSTRACT_FROM)_abstract.sdc
	ln -sf $(ABSTRACT_FROM).odb $(RESULTS)/$(ABSTRACT_FROM)_abstract.odb
	if [ -f $(RESULTS)/$(ABSTRACT_FROM).spef ]; then ln -sf $(ABSTRACT_FROM).spef $(RESULTS)/$(ABSTRACT_FROM)_abstract.spef; fi
	$(ORFS) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_FROM)_abstract CORNERS=slow
	$(ORFS) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_FROM)_abstract CORNERS=fast
	$(ORFS) do-generate_abstract ABSTRACT_SOURCE=$(ABSTRACT_FROM)_abstract CORNERS=typical
	mkdir -p $(VIEWS)
	cp $(RESULTS)/$(LEVEL).lef $(RESULTS)/$(LEVEL)_slow.lib $(RESULTS)/$(LEVEL)_fast.lib $(RESULTS)/$(LEVEL)_typical.lib $(VIEWS)/
	if [ -f $(RESULTS)/6_final.gds ]; then cp $(RESULTS)/6_final.gds $(VIEWS)/$(LEVEL).gds; fi
	$(ORFS) run CORNERS=slow CLOCK_FILE=$(VIEWS)/$(LEVEL).clock CLOCK_STAGE=$(ABSTRACT_FROM) RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/clock_mean.tcl RUN_LOG_NAME_STEM=6_clock_mean

# cell count of the slice at each enqueue fifo depth, each from a build copy of the package
DEPTHS = 4 5 6 7 8
count: $(addprefix count-,$(DEPTHS))
	@for depth in $(DEPTHS); do \
	  printf '%s %s\n' $$depth "$$(grep -m1 -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(WORK_HOME)/reports/asap7/$(LEVEL)/depth$$depth/synth_stat.txt)"; \
	done

count-%:
	mkdir -p $(WORK_HOME)/depth$*
	sed -E 's/(ENQ_FIFO_DEPTH *= *)[0-9]+/\1$*/' $(PROJECT_DIR)/rtl/voq_pkg.sv > $(WORK_HOME)/depth$*/voq_pkg.sv
	$(ORFS) FLOW_VARIANT=depth$* VOQ_PKG=$(WORK_HOME)/depth$*/voq_pkg.sv NUM_CORES=1 synth

clean:
	rm -rf $(WORK_HOME)/results $(WORK_HOME)/logs $(WORK_HOME)/reports $(WORK_HOME)/objects

# any stock target or script, for work by hand (make -f flow/flow.mk orfs ORFS_TARGET=run ORFS_ARGS="RUN_SCRIPT=...")
ORFS_TARGET ?= run
orfs:
	$(ORFS) $(ORFS_TARGET)
