SHELL := /bin/bash
LEVELS = voq_slice voq_classifier voq_writer
PARTITIONS = voq_slice voq_classifier
NUM_CORES ?= 4
SIGNOFF_OUT = build/signoff
PROJECT_CHECKS = scan-shift four-state flat-timing layout-metrics ir-split
export TMPDIR = /tmp

.PHONY: all ci lint unit model-test trace-check bench mutants early place-ci check-floorplan model \
	synth place layout signoff project-checks $(PROJECT_CHECKS) clean b1-rtl b1-lint b1-unit b1-tb b1-bench ir-split

all: place

# checks of every landing
ci: lint unit model-test bench trace-check place-ci check-floorplan early b1-ci

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/voq_writer.json'))['files']))")
SIM_MODELS = sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeregfile_128x64.sv sim/models/fakeram_256x64.sv

lint:
	verilator --lint-only -Wall lint/waivers.vlt $(RTL_FILES) $(SIM_MODELS) --top-module voq_writer

unit:
	tests/cases/flat_timing/run.sh
	tests/cases/layer_compare/run.sh
	tests/cases/layout_metrics/run.sh
	tests/cases/ir_split/run.sh
	tests/cases/eco_mend/run.sh
	tests/cases/route_midpoint/run.sh
	tests/unit/slice/run.sh
	tests/unit/classifier/run.sh
	tests/unit/writer/run.sh

model-test:
	python3 -m unittest discover -s model

# the bench's runs again with +trace, each replayed through the reference model
trace-check:
	tests/trace_check.sh

# sign-off's own function checks: lock, design and coverage (from RTL freeze on) on every level, the bench
# and mutants on the top
bench:
	for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) --only lock,design,coverage --out $(SIGNOFF_OUT)/ci_$$level || exit 1; \
	done
	signoff run signoff/voq_writer.toml -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_voq_writer

# constraints and taps of every level: the slice's placed database, the classifier's netlist, and the
# top mapped with its partitions as black boxes (their views come only from a placement run)
CLASSIFIER_SYNTH = build/ci_synth/voq_classifier/results/asap7/voq_classifier/base/1_2_yosys.v

early: check-floorplan
	$(MAKE) -f flow/flow.mk LEVEL=voq_classifier WORK_HOME=$(CURDIR)/build/ci_synth/voq_classifier NUM_CORES=$(NUM_CORES) synth
	flow/ci_synth_top.sh
	signoff run signoff/voq_slice.toml --early build/ci_place/voq_slice/results/asap7/voq_slice/base/3_5_place_dp.odb --out $(SIGNOFF_OUT)/early_voq_slice
	signoff run signoff/voq_classifier.toml --early $(CLASSIFIER_SYNTH) --out $(SIGNOFF_OUT)/early_voq_classifier
	signoff run signoff/voq_writer.toml --early build/ci_synth/voq_writer/voq_writer.v --out $(SIGNOFF_OUT)/early_voq_writer

# the slice through global placement, failing on unconstrained endpoints, unmatched constraints,
# illegal macros and unconnected supplies
place-ci:
	flow/ci_place.sh

# keep-outs and legality are judged once the placement is legal
check-floorplan: place-ci
	$(MAKE) -f flow/flow.mk LEVEL=voq_slice WORK_HOME=$(CURDIR)/build/ci_place/voq_slice NUM_CORES=4 detail_place
	python3 scripts/check_floorplan.py voq_slice --odb build/ci_place/voq_slice/results/asap7/voq_slice/base/3_5_place_dp.odb --plan build/ci_place/voq_slice/floorplan.json

# Murphi models, outside CI
model:
	model/murphi/run.sh

# implementation, one level at a time (partitions first, then the top on their views)
synth:
	for level in $(LEVELS); do $(MAKE) -f flow/flow.mk LEVEL=$$level NUM_CORES=$(NUM_CORES) synth || exit 1; done

place:
	for level in $(PARTITIONS); do \
	  $(MAKE) -f flow/flow.mk LEVEL=$$level NUM_CORES=$(NUM_CORES) place abstract ABSTRACT_FROM=3_6_place_repair_timing ABSTRACT_SDC=3_place.sdc || exit 1; \
	done
	$(MAKE) -f flow/flow.mk LEVEL=voq_writer NUM_CORES=$(NUM_CORES) place

# every level to GDS and through the closure ECO (the eco variant): partitions first, each leaving its views
# of the ECO's database, then the top on them
layout:
	for level in $(PARTITIONS); do \
	  $(MAKE) -f flow/flow.mk LEVEL=$$level NUM_CORES=$(NUM_CORES) layout eco || exit 1; \
	  $(MAKE) -f flow/flow.mk LEVEL=$$level NUM_CORES=$(NUM_CORES) FLOW_VARIANT=eco abstract || exit 1; \
	done
	$(MAKE) -f flow/flow.mk LEVEL=voq_writer NUM_CORES=$(NUM_CORES) layout eco

# sign-off of every level on its final database, then the project's own checks, then stepping B1's layouts
# on those databases, their layer comparison with A0 and B1's sign-off; every step runs, and the target fails
# if any did
signoff: layout
	status=0; \
	for level in $(PARTITIONS) voq_writer; do \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	$(MAKE) project-checks || status=1; \
	$(MAKE) b1-signoff || status=1; \
	exit $$status

# the project's own checks of the built levels
FINAL = $(foreach level,$(1),build/flow/$(level)/results/asap7/$(level)/eco/6_final.$(2))

scan-shift:
	python3 scripts/scan_shift.py voq_slice $(call FINAL,voq_slice,v)
	python3 scripts/scan_shift.py voq_classifier $(call FINAL,voq_classifier,v)
	python3 scripts/scan_shift.py voq_writer $(call FINAL,voq_writer voq_slice voq_classifier,v)

four-state:
	tests/four_state/run.sh

flat-timing:
	scripts/flat_timing.sh

layout-metrics:
	openroad -python -no_init -exit scripts/layout_metrics.py $(call FINAL,voq_slice voq_classifier voq_writer,odb)

# the partitions' drop in their own runs and the top's over its own cells with the partitions' power on its
# grid, since sign-off injects each hardened block's whole current at a single point
ir-split:
	python3 scripts/ir_split.py --signoff $(SIGNOFF_OUT) --plans build/flow

project-checks:
	status=0; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# stepping B1: A0's RTL with the patches in eco/b1, applied with offsets allowed and no fuzz
B1_RTL = build/b1/rtl

b1-rtl:
	rm -rf $(B1_RTL)
	mkdir -p $(B1_RTL)
	cp rtl/*.sv $(B1_RTL)/
	for patch in $(filter-out eco/b1/tb%,$(wildcard eco/b1/*.patch)); do \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(B1_RTL) < $$patch \
	    || { echo "B1 patch $$patch does not apply to rtl/"; exit 1; }; \
	done

b1-lint: b1-rtl
	verilator --lint-only -Wall lint/waivers.vlt $(patsubst rtl/%,$(B1_RTL)/%,$(RTL_FILES)) $(SIM_MODELS) --top-module voq_writer

# the classifier and top benches read rtl/ under the repository root, so they run from a tree whose rtl/ is B1's
B1_ROOT = build/b1/root

b1-unit: b1-rtl
	rm -rf $(B1_ROOT)
	mkdir -p $(B1_ROOT)/build
	ln -s ../rtl $(B1_ROOT)/rtl
	ln -s $(CURDIR)/sim $(CURDIR)/tests $(CURDIR)/lint $(B1_ROOT)/
	$(B1_ROOT)/tests/unit/slice/run.sh
	$(B1_ROOT)/tests/unit/classifier/run.sh
	cd $(B1_ROOT) && tests/unit/writer/run.sh

# B1's top bench: tb/ with the patches eco/b1/tb*.patch, applied as the RTL's are
B1_TB = build/b1/tb

b1-tb:
	rm -rf $(B1_TB)
	mkdir -p $(B1_TB)
	cp tb/* $(B1_TB)/
	for patch in $(wildcard eco/b1/tb*.patch); do \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 -d $(B1_TB) < $$patch \
	    || { echo "B1 patch $$patch does not apply to tb/"; exit 1; }; \
	done

# the runs of B1's design descriptions (A0's twelve, four of them followed by a B1 test) on the patched copies, built
# as sign-off builds the bench, each run's trace replayed through the reference model's B1 stepping.
# B1_BENCH_RTL=rtl runs the same bench on A0's RTL, and B1_RUNS="NAME ..." runs +test=NAME alone instead
B1_BENCH = build/b1/bench
B1_BENCH_RTL = $(B1_RTL)
B1_DESIGNS = build/b1/designs
B1_RUNS =

b1-bench: b1-rtl b1-tb
	B1_RTL=$(B1_RTL) B1_TB=$(B1_TB) eco/b1_designs.sh $(B1_DESIGNS)
	rm -rf $(B1_BENCH)
	mkdir -p $(B1_BENCH)
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench --top-module voq_writer_tb -o bench \
	  --x-initial unique --x-assign unique --output-groups $(NUM_CORES) --output-split-cfuncs 1000 --Mdir $(B1_BENCH)/obj \
	  $(SIM_MODELS) $(patsubst rtl/%,$(B1_BENCH_RTL)/%,$(RTL_FILES)) $(B1_TB)/voq_writer_tb.sv > $(B1_BENCH)/build.log 2>&1 \
	  || { tail -20 $(B1_BENCH)/build.log; exit 1; }
	$(MAKE) -s -C $(B1_BENCH)/obj -f Vbench.mk -j $(NUM_CORES) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $(B1_BENCH)/build.log 2>&1 \
	  || { tail -20 $(B1_BENCH)/build.log; exit 1; }
	if [ -n "$(B1_RUNS)" ]; then \
	  for run in $(B1_RUNS); do echo "+test=$$run"; done > $(B1_BENCH)/runs; \
	else \
	  python3 -c "import json; print('\n'.join(json.load(open('$(B1_DESIGNS)/voq_writer.json'))['bench']['plusargs']))" \
	    > $(B1_BENCH)/runs; \
	fi
	status=0; \
	while read -r plusargs; do \
	  run=$$(echo $$plusargs | sed 's/^+//; s/ +/,/g'); \
	  timeout 600 $(B1_BENCH)/obj/bench +verilator+seed+1 $$plusargs +period_ns=1.25 +trace > $(B1_BENCH)/$$run.log 2>&1; \
	  bench=$$(grep -E '^BENCH (PASS|FAIL)' $(B1_BENCH)/$$run.log | tail -1); \
	  model=$$(python3 model/check_trace.py --stepping b1 $(B1_BENCH)/$$run.log) || status=1; \
	  case "$$bench" in "BENCH PASS"*) ;; *) status=1 ;; esac; \
	  echo "$$run: $${bench:-no verdict} / $$model"; \
	done < $(B1_BENCH)/runs; \
	exit $$status

# B1's checks of every landing: its RTL's lint, its bench runs with the model's B1 stepping, and sign-off's lock and
# design checks of the three B1 configurations, which need no layout
b1-ci: b1-lint b1-bench
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}_b1.toml -j $(NUM_CORES) --only lock,design --out $(SIGNOFF_OUT)/ci_$${level}_b1 || exit 1; \
	done

# B1's layouts: each partition's spare patch on A0's routed database (B1_A0, % standing for the level) with its
# views for the top, then the top's GDS merged with them, each compared with A0's GDS layer by layer
B1_A0 ?= build/flow/%/results/asap7/%/eco
B1_FLOW = build/b1/flow
B1_VIEWS = build/b1/views
B1_THREADS ?= 4
B1_GDS = $(B1_FLOW)/$(1)/results/asap7/$(1)/b1/6_final.gds

.PHONY: b1-layout b1-signoff b1-ci
b1-layout: b1-rtl
	for level in $(PARTITIONS); do \
	  B1_RTL=$(B1_RTL) B1_THREADS=$(B1_THREADS) eco/b1_layout.sh $$level $(subst %,$$level,$(B1_A0)) $(B1_FLOW)/$$level \
	    || exit 1; \
	  $(MAKE) -f flow/flow.mk LEVEL=$$level WORK_HOME=$(CURDIR)/$(B1_FLOW)/$$level FLOW_VARIANT=b1 NUM_CORES=$(B1_THREADS) \
	    VIEWS=$(CURDIR)/$(B1_VIEWS) abstract || exit 1; \
	done
	eco/b1_top.sh $(subst %,voq_writer,$(B1_A0)) $(B1_FLOW)/voq_writer $(B1_VIEWS)
	for level in $(LEVELS); do \
	  python3 scripts/layer_compare.py $(subst %,$$level,$(B1_A0))/6_final.gds $(call B1_GDS,$$level) || exit 1; \
	done

# B1's design descriptions carry A0's twelve bench runs, the most that sign-off takes, with B1's tests in four of them
b1-signoff: b1-layout b1-tb
	B1_RTL=$(B1_RTL) B1_TB=$(B1_TB) eco/b1_designs.sh $(B1_DESIGNS)
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$${level}_b1.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/$${level}_b1 || status=1; \
	done; \
	exit $$status

# hand-off views of every level from its final database, each corner and mode in a session of its own.
# B1 sets HANDOFF_REVISION=b1 and its own HANDOFF_RESULTS (% stands for the level)
HANDOFF_REVISION ?= a0
HANDOFF_FLOW ?= build/flow
HANDOFF_RESULTS ?= $(HANDOFF_FLOW)/%/results/asap7/%/eco
HANDOFF_VIEWS ?= $(HANDOFF_FLOW)/views
HANDOFF_THREADS ?= 2

.PHONY: handoff
handoff:
	for level in $(LEVELS); do \
	  HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_VIEWS=$(HANDOFF_VIEWS) flow/scripts/handoff.sh $$level \
	    $(subst %,$$level,$(HANDOFF_RESULTS)) build/handoff/$(HANDOFF_REVISION)/$$level || exit 1; \
	done

clean:
	rm -rf build/flow build/ci_place build/ci_synth build/signoff
