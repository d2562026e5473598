# CHECK SETTINGS
SHELL := /bin/bash
FLOW_BUILD ?= build
THREADS ?= 4
OPENROAD ?= openroad
STA ?= sta
CHECKS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
CHECKS_BUILD ?= build/checks
# Database stage that the layout checks read: final after routing, placed before it
CHECK_STAGE ?= final
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
BENCH_LOGS ?= build/signoff/*/bench/run.test=one_slice.log

.PHONY: scan-shift scan-shift-slice scan-shift-top four-state four-state-slice four-state-top \
  flat-timing flat-timing-views targets checks-selftest

# SCAN SHIFT
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	@mkdir -p $(CHECKS_BUILD)/scan_shift/rdc_slice
	$(CHECKS_PYTHON) scripts/scan_shift.py --level rdc_slice --odb $(FLOW_BUILD)/rdc_slice/$(CHECK_STAGE).odb \
	  --chains $(FLOW_BUILD)/rdc_slice/reports/scan_chains.txt --out $(CHECKS_BUILD)/scan_shift/rdc_slice \
	  | tee $(CHECKS_BUILD)/scan_shift/rdc_slice.log; exit $${PIPESTATUS[0]}

scan-shift-top:
	@mkdir -p $(CHECKS_BUILD)/scan_shift/rdc_top
	$(CHECKS_PYTHON) scripts/scan_shift.py --level rdc_top --odb $(FLOW_BUILD)/rdc_top/$(CHECK_STAGE).odb \
	  --chains $(FLOW_BUILD)/rdc_top/reports/scan_chains.txt \
	  --slice-odb $(FLOW_BUILD)/rdc_slice/$(CHECK_STAGE).odb \
	  --slice-chains $(FLOW_BUILD)/rdc_slice/reports/scan_chains.txt --out $(CHECKS_BUILD)/scan_shift/rdc_top \
	  | tee $(CHECKS_BUILD)/scan_shift/rdc_top.log; exit $${PIPESTATUS[0]}

# FOUR-STATE RESET
four-state: four-state-slice four-state-top

four-state-slice:
	@mkdir -p $(CHECKS_BUILD)/four_state
	$(CHECKS_PYTHON) scripts/four_state.py --level rdc_slice --netlist $(FLOW_BUILD)/rdc_slice/synth.v \
	  --reset rst_n --out $(CHECKS_BUILD)/four_state/rdc_slice_rst_n \
	  | tee $(CHECKS_BUILD)/four_state/rdc_slice_rst_n.log; exit $${PIPESTATUS[0]}

# The top adds two synchronizer stages and its own slice reset stage ahead of the walk
four-state-top:
	@mkdir -p $(CHECKS_BUILD)/four_state
	@status=0; for reset in rst_n reg_rst_n; do \
	  $(CHECKS_PYTHON) scripts/four_state.py --level rdc_top --netlist $(FLOW_BUILD)/rdc_top/synth.v \
	    --slice-netlist $(FLOW_BUILD)/rdc_slice/synth.v --reset $$reset --settle 200 --cycles 260 \
	    --out $(CHECKS_BUILD)/four_state/rdc_top_$$reset \
	    | tee $(CHECKS_BUILD)/four_state/rdc_top_$$reset.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; exit $$status

# FLAT TIMING
# Each level's netlist and parasitics are written from its database: extracted from the routed
# one, estimated from a placed one. Every mode and corner then runs in its own sta session.
flat_dir := $(CHECKS_BUILD)/flat_timing/$(CHECK_STAGE)
flat_extract := $(if $(filter final,$(CHECK_STAGE)),1,0)
flat_parasitics := $(if $(filter final,$(CHECK_STAGE)),extracted by OpenRCX from $(CHECK_STAGE).odb,estimated from placement in $(CHECK_STAGE).odb (no routing))

flat-timing-views:
	@mkdir -p $(flat_dir)
	@for level in rdc_slice rdc_top; do \
	  LEVEL=$$level LEVEL_DIR=$(FLOW_BUILD)/$$level FLAT_EXTRACT=$(flat_extract) \
	  FLAT_PREPARE=$(FLOW_BUILD)/$$level/$(CHECK_STAGE).odb \
	  FLAT_NETLIST=$(flat_dir)/$$level.v FLAT_SPEF=$(flat_dir)/$$level.spef \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(flat_dir)/$$level.views.log 2>&1 \
	  || { tail -n 5 $(flat_dir)/$$level.views.log; echo "flat-timing: no views of $$level"; exit 1; }; \
	done

flat-timing: flat-timing-views
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  MODE=$$mode CORNER=$$corner TOP_NETLIST=$(flat_dir)/rdc_top.v SLICE_NETLIST=$(flat_dir)/rdc_slice.v \
	  TOP_SPEF=$(flat_dir)/rdc_top.spef SLICE_SPEF=$(flat_dir)/rdc_slice.spef PARASITICS="$(flat_parasitics)" \
	  $(STA) -threads $(THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(flat_dir)/$$mode.$$corner.log 2>&1 || status=1; \
	  sed -n '/^rdc_top flat/,$$p' $(flat_dir)/$$mode.$$corner.log; \
	  grep -h '^flat_timing: FAIL' $(flat_dir)/$$mode.$$corner.log; \
	done; done; exit $$status

# TARGETS
targets:
	@mkdir -p $(CHECKS_BUILD)
	SLICE_FLOORPLAN=$(FLOW_BUILD)/rdc_slice/floorplan.odb SLICE_DESIGN=$(FLOW_BUILD)/rdc_slice/$(CHECK_STAGE).odb \
	TOP_FLOORPLAN=$(FLOW_BUILD)/rdc_top/floorplan.odb TOP_DESIGN=$(FLOW_BUILD)/rdc_top/$(CHECK_STAGE).odb \
	TOP_PLACED=$(FLOW_BUILD)/rdc_top/placed.odb BENCH_LOGS='$(BENCH_LOGS)' \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/targets.tcl 2>&1 \
	  | grep -v '^\[INFO' | tee $(CHECKS_BUILD)/targets.log; exit $${PIPESTATUS[0]}

# SELF-TEST
# Each check runs on its committed bad case and must fail, with the line that the case's .expect
# file gives
selftest_dir := $(CHECKS_BUILD)/selftest
spef_good := tests/cases/spef_corners_one.spef
spef_check := $(CHECKS_PYTHON) scripts/spef_corners.py --design spef_corners_case --nets 2

checks-selftest:
	@mkdir -p $(selftest_dir)
	@expect_failure() { \
	  name=$$1; shift; \
	  if "$$@" > $(selftest_dir)/$$name.log 2>&1; then \
	    echo "checks-selftest: $$name passes its bad case"; exit 1; \
	  fi; \
	  grep -q -F -f tests/cases/$$name.expect $(selftest_dir)/$$name.log \
	    || { echo "checks-selftest: $$name fails for another reason, see $(selftest_dir)/$$name.log"; exit 1; }; \
	  echo "checks-selftest: $$name rejects its bad case: $$(cat tests/cases/$$name.expect)"; \
	}; \
	expect_failure scan_shift_broken $(CHECKS_PYTHON) scripts/scan_shift.py --level rdc_slice \
	  --netlist tests/cases/scan_shift_broken.v --chains tests/cases/scan_shift_broken.chains \
	  --out $(selftest_dir)/scan_shift_broken; \
	expect_failure four_state_no_reset $(CHECKS_PYTHON) scripts/four_state.py --level rdc_slice \
	  --netlist tests/cases/four_state_no_reset.v --reset rst_n --out $(selftest_dir)/four_state_no_reset; \
	expect_failure def_layers_m6 $(CHECKS_PYTHON) flow/scripts/def_layers.py --def tests/cases/def_layers_m6.def \
	  --top M5 --layers M1,M2,M3,M4,M5,M6,M7,M8,M9; \
	expect_failure spef_corners_scaled $(spef_check) TT=$(spef_good) SS=tests/cases/spef_corners_scaled.spef; \
	expect_failure spef_corners_cut $(spef_check) SS=tests/cases/spef_corners_cut.spef; \
	expect_failure spef_corners_nets $(spef_check) --nets 3 SS=$(spef_good); \
	expect_failure spef_corners_design $(spef_check) --design rdc_slice SS=$(spef_good); \
	expect_failure spef_corners_stale $(spef_check) --after 4102444800 SS=$(spef_good); \
	expect_failure spef_corners_missing $(spef_check) SS=$(spef_good) FF=$(selftest_dir)/none.spef; \
	$(spef_check) SS=$(spef_good) TT=$(spef_good) FF=$(spef_good) > $(selftest_dir)/spef_corners_good.log 2>&1 \
	  || { echo "checks-selftest: spef_corners rejects a good set, see $(selftest_dir)/spef_corners_good.log"; exit 1; }; \
	echo "checks-selftest: spef_corners passes a good set: $$(tail -n 1 $(selftest_dir)/spef_corners_good.log)"; \
	expect_failure flat_timing_seven_slices env MODE=func CORNER=SS \
	  TOP_NETLIST=tests/cases/flat_timing_seven_slices.v SLICE_NETLIST=tests/cases/flat_timing_slice.v \
	  TOP_SPEF=$(selftest_dir)/none.spef SLICE_SPEF=$(selftest_dir)/none.spef PARASITICS=none \
	  $(STA) -threads 1 -no_init -no_splash -exit scripts/flat_timing.tcl; \
	expect_failure targets_slow_hit env SLICE_FLOORPLAN=$(selftest_dir)/none.odb \
	  SLICE_DESIGN=$(selftest_dir)/none.odb TOP_FLOORPLAN=$(selftest_dir)/none.odb \
	  TOP_DESIGN=$(selftest_dir)/none.odb TOP_PLACED=$(selftest_dir)/none.odb \
	  BENCH_LOGS=tests/cases/targets_slow_hit.log \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/targets.tcl

# KNOWN MISSES
# Bench cases that the block is known to fail, built with the sign-off bench's Verilator options.
# The clock gate comes from a behavioural model in tb, since the kit's cell model is made by sign-off.
KNOWN_MISSES_BUILD ?= build/known_misses
# Workload seeds whose throughput falls below the 999 flits a window that 998.6 rounds to
KNOWN_MISS_WORKLOAD_SEEDS ?=
VERILATOR ?= verilator
known_misses_files = $(shell $(CHECKS_PYTHON) -c "import json; d = json.load(open('designs/rdc_top.json')); print(' '.join(d['files'] + d['bench']['files']))")

# $(1) build folder, $(2) target name for the messages
define bench_build
	@mkdir -p $(1)
	@$(VERILATOR) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj --cc --main --exe \
	  --prefix Vbench --top-module rdc_tb -o bench --x-initial unique --x-assign unique --output-groups 3 \
	  --output-split-cfuncs 1000 -j $(THREADS) --build -MAKEFLAGS -j$(THREADS) -Itb -Irtl -I. \
	  tb/rdc_icg_model.sv sim/*.v $(known_misses_files) > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; echo "$(2): bench build failed"; exit 1; }
endef

.PHONY: known-misses workload-seeds
known-misses:
	$(call bench_build,$(KNOWN_MISSES_BUILD),known-misses)
	@timeout 600 $(KNOWN_MISSES_BUILD)/obj/bench +test=known_misses +period_ns=1.136 \
	  > $(KNOWN_MISSES_BUILD)/run.log 2>&1; status=$$?; \
	failed=0; \
	if grep -q '^KNOWN MISS' $(KNOWN_MISSES_BUILD)/run.log; then \
	  grep '^KNOWN MISS' $(KNOWN_MISSES_BUILD)/run.log; \
	  echo "known-misses: FAIL, $$(grep -c '^KNOWN MISS' $(KNOWN_MISSES_BUILD)/run.log) known misses still show"; failed=1; \
	elif [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(KNOWN_MISSES_BUILD)/run.log; then \
	  tail -n 5 $(KNOWN_MISSES_BUILD)/run.log; echo "known-misses: FAIL, run did not end (exit $$status)"; failed=1; \
	fi; \
	for seed in $(KNOWN_MISS_WORKLOAD_SEEDS); do \
	  timeout 600 $(KNOWN_MISSES_BUILD)/obj/bench +test=workload +workload_seed=$$seed +period_ns=1.136 \
	    > $(KNOWN_MISSES_BUILD)/workload_$$seed.log 2>&1; \
	  if ! grep -q '^BENCH PASS' $(KNOWN_MISSES_BUILD)/workload_$$seed.log; then \
	    grep -h '^BENCH FAIL' $(KNOWN_MISSES_BUILD)/workload_$$seed.log | head -n 1; \
	    echo "known-misses: FAIL, the workload at seed $$seed misses its throughput"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	echo "known-misses: PASS, no known miss shows"

# WORKLOAD SEEDS
# The workload with other orders of socket hits, one run a seed with its log, and the lowest
# window of each output over all of them. Outside CI: 640 seeds take about eight minutes at six
# runs at a time.
WORKLOAD_SEEDS_BUILD ?= build/workload_seeds
WORKLOAD_FIRST_SEED ?= 1
WORKLOAD_LAST_SEED ?= 640
WORKLOAD_SEED_JOBS ?= $(THREADS)

workload-seeds:
	$(call bench_build,$(WORKLOAD_SEEDS_BUILD),workload-seeds)
	@mkdir -p $(WORKLOAD_SEEDS_BUILD)/logs
	@seq $(WORKLOAD_FIRST_SEED) $(WORKLOAD_LAST_SEED) | xargs -P $(WORKLOAD_SEED_JOBS) -I{} sh -c \
	  'timeout 600 $(WORKLOAD_SEEDS_BUILD)/obj/bench +test=workload +workload_seed={} +period_ns=1.136 \
	    > $(WORKLOAD_SEEDS_BUILD)/logs/workload_{}.log 2>&1'
	@cd $(WORKLOAD_SEEDS_BUILD)/logs; failed=""; windows=""; \
	for seed in $$(seq $(WORKLOAD_FIRST_SEED) $(WORKLOAD_LAST_SEED)); do \
	  grep -q '^BENCH PASS' workload_$$seed.log || failed="$$failed $$seed"; \
	  windows="$$windows$$(sed -n 's/.*window [0-9]*: ls_out \([0-9]*\) flits, rf_out \([0-9]*\) flits/\1 \2/p' workload_$$seed.log)"$$'\n'; \
	done; \
	windows=$$(echo "$$windows" | grep .); \
	echo "workload-seeds: lowest window $$(echo "$$windows" | sort -n -k1 | head -n 1 | cut -d' ' -f1) flits on ls_out," \
	  "$$(echo "$$windows" | sort -n -k2 | head -n 1 | cut -d' ' -f2) on rf_out"; \
	if [ -n "$$failed" ]; then echo "workload-seeds: FAIL at seeds$$failed"; exit 1; fi; \
	echo "workload-seeds: PASS, seeds $(WORKLOAD_FIRST_SEED) to $(WORKLOAD_LAST_SEED)"
