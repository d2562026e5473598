# 0.92 GHz TIMING ECO
# Works on copies under $(ECO_BUILD). The frozen design's RTL, scripts and constraints stay as they
# are, so make still rebuilds the 0.88 GHz databases. ECO92_START_<level> names the frozen database
# and ECO92_MARKERS_<level> the router's marker report of its route. The slice's final wires are
# those of its eco stage's full route, so its report is that route's, not the detailed route's.
ECO_BUILD ?= $(FLOW_BUILD)/eco92
ECO92_START_rdc_slice ?= $(FLOW_BUILD)/rdc_slice/final.odb
ECO92_MARKERS_rdc_slice ?= $(FLOW_BUILD)/rdc_slice/reports/eco_route_drc.rpt
ECO92_START_rdc_top ?= $(FLOW_BUILD)/rdc_top/final.odb
ECO92_MARKERS_rdc_top ?= $(FLOW_BUILD)/rdc_top/reports/droute_drc.rpt
ECO92_ROUNDS ?= swap size buffer clock
# Rounds after the full route, which may only swap Vt, since they route nothing
ECO92_FINAL_ROUNDS ?= vt

.PHONY: eco92-slice eco92-top eco92-check-slice eco92-check-top eco-check-selftest

# CONSTRAINTS
# The frozen SDC with the period and the bounds that follow from it at 1,086 ps
eco_sdc_dir := $(ECO_BUILD)/constraints
$(eco_sdc_dir)/.patched: eco/constraints.patch $(wildcard flow/constraints/*.sdc)
	@rm -rf $(eco_sdc_dir) && mkdir -p $(eco_sdc_dir)
	@cp flow/constraints/*.sdc $(eco_sdc_dir)/
	patch -p1 -d $(eco_sdc_dir) < eco/constraints.patch
	@touch $@

eco_scripts := eco/load.tcl eco/clock_round.tcl eco/settings.tcl eco/risk.tcl eco/extract.tcl eco/round_after.tcl flow/scripts/eco_route.tcl \
  flow/scripts/eco_markers.py \
  flow/scripts/eco_held.py flow/scripts/eco_held.tcl flow/scripts/eco_splice.tcl \
  flow/scripts/extract.tcl flow/scripts/corners.tcl flow/scripts/load.tcl

# ROUNDS
# Round k reads round k-1's database and marker report, the first round the frozen ones. A round
# that adds a router marker fails and keeps its database as round_<name>_violations.odb.
eco_env = export LEVEL=$(1) LEVEL_DIR=$(ECO_BUILD)/$(1) THREADS=$(THREADS) FLOW_PYTHON=$(FLOW_PYTHON) \
  ECO_SDC=$(eco_sdc_dir)/$(1).func.sdc; env
eco_openroad = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit

# The rounds' routes, batched as the eco stage's
eco_held_route = $(FLOW_PYTHON) flow/scripts/eco_held.py route --base $(ECO_BUILD)/$(1)/$(2)_held \
  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --prefix $(2)_route \
  --iterations $(ECO_ROUTE_ITERATIONS) --batch $(eco_held_batch) --passes $(ECO_ROUTE_PASSES) --reports $(ECO_BUILD)/$(1)/reports \
  --logs $(ECO_BUILD)/$(1)/logs --report $(ECO_BUILD)/$(1)/reports/$(2)_route_drc.rpt \
  --odb $(ECO_BUILD)/$(1)/$(2)_routed.odb > $(ECO_BUILD)/$(1)/reports/$(2)_route.txt

# One round: $(1) level, $(2) round, $(3) the step before it (start or round_<name>). Each round is
# a target of its own, so a round that failed runs again on the database of the round before.
define eco_round
$(ECO_BUILD)/$(1)/round_$(2).odb: $(ECO_BUILD)/$(1)/$(3).odb $(eco_sdc_dir)/.patched eco/round.tcl $(eco_scripts)
	@echo "$(1): ECO round $(2)"
	@( $(call eco_env,$(1)) ROUND=$(2) ROUND_INPUT=$(ECO_BUILD)/$(1)/$(3).odb \
	    ROUND_MARKERS=$(ECO_BUILD)/$(1)/reports/$(if $(filter start,$(3)),start_drc.rpt,$(3)_all_drc.rpt) \
	    ROUND_OUTPUT=$$@ $(eco_openroad) eco/round.tcl \
	  && if [ -s $(ECO_BUILD)/$(1)/round_$(2)_held.touched ]; then \
	    $(call eco_env,$(1)) THREADS=$(THREADS) $(call eco_held_route,$(1),round_$(2)); fi \
	  && ( $(call eco_env,$(1)) ROUND=$(2) \
	    ROUND_MARKERS=$(ECO_BUILD)/$(1)/reports/$(if $(filter start,$(3)),start_drc.rpt,$(3)_all_drc.rpt) \
	    ROUND_OUTPUT=$$@ $(eco_openroad) eco/round_after.tcl ) ) \
	  > $(ECO_BUILD)/$(1)/logs/round_$(2).log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/$(1)/logs/round_$(2).log; echo "$(1): ECO round $(2) failed"; exit 1; }
endef

eco_steps := start $(addprefix round_,$(ECO92_ROUNDS))
eco_final_steps := full_routed $(addprefix round_,$(ECO92_FINAL_ROUNDS))

define eco_level
$(ECO_BUILD)/$(1)/start.odb: $(ECO92_START_$(1))
	@mkdir -p $(ECO_BUILD)/$(1)/logs $(ECO_BUILD)/$(1)/reports
	cp $(ECO92_START_$(1)) $$@
	cp $(ECO92_MARKERS_$(1)) $(ECO_BUILD)/$(1)/reports/start_drc.rpt

$(foreach index,$(shell seq $(words $(ECO92_ROUNDS))),$(eval $(call eco_round,$(1),$(word $(index),$(ECO92_ROUNDS)),$(word $(index),$(eco_steps)))))

# FULL ROUTE
# The rounds' held routes left corner spacing faults on M2 and M3 between touched and held nets,
# which the router did not see against the held nets' special wires (27 in sign-off's routing
# check, slice_eco16). So the repaired block is routed again in full from its guides, as the frozen
# flow's eco stage routes it, and may end with no marker.
$(ECO_BUILD)/$(1)/full_routed.odb: $(ECO_BUILD)/$(1)/$(lastword $(eco_steps)).odb eco/full_route.tcl \
  flow/scripts/eco_full_route.tcl flow/scripts/eco_route.tcl
	@echo "$(1): ECO full route"
	@( $(call eco_env,$(1)) ECO_INPUT=$$< $(eco_openroad) eco/full_route.tcl \
	  && $(call eco_env,$(1)) ECO_PREFIX=full $(eco_openroad) flow/scripts/eco_full_route.tcl \
	  && cat $(ECO_BUILD)/$(1)/reports/full_route.txt \
	  && grep -q ', 0 markers,' $(ECO_BUILD)/$(1)/reports/full_route.txt \
	  && cp $(ECO_BUILD)/$(1)/reports/full_route_drc.rpt $(ECO_BUILD)/$(1)/reports/full_routed_all_drc.rpt ) \
	  > $(ECO_BUILD)/$(1)/logs/full_route.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/$(1)/logs/full_route.log; echo "$(1): ECO full route failed"; exit 1; }

$(foreach index,$(shell seq $(words $(ECO92_FINAL_ROUNDS))),$(eval $(call eco_round,$(1),$(word $(index),$(ECO92_FINAL_ROUNDS)),$(word $(index),$(eco_final_steps)))))

$(ECO_BUILD)/$(1)/rounds.done: $(ECO_BUILD)/$(1)/$(lastword $(eco_final_steps)).odb
	cp $$< $(ECO_BUILD)/$(1)/eco.odb
	@touch $$@

$(ECO_BUILD)/$(1)/final.odb: $(ECO_BUILD)/$(1)/rounds.done eco/final.tcl flow/scripts/extract.tcl scripts/spef_corners.py
	( $(call eco_env,$(1)) ECO_INPUT=$(ECO_BUILD)/$(1)/eco.odb $(eco_openroad) eco/final.tcl ) \
	  > $(ECO_BUILD)/$(1)/logs/final.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/$(1)/logs/final.log; exit 1; }

# The SLVT cell layouts are merged beside LVT and RVT
$(ECO_BUILD)/$(1)/final.gds: $(ECO_BUILD)/$(1)/final.odb flow/scripts/gds.py
	$(FLOW_PYTHON) flow/scripts/gds.py --def $(ECO_BUILD)/$(1)/final.def \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --lef-list $(ECO_BUILD)/$(1)/final_lefs.txt \
	  $$(addprefix --gds ,$$(foreach vt,L R SL,$$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$$(vt)_*.gds))) \
	  $$(addprefix --block-gds ,$$($(1)_eco_block_gds)) --top $(1) --allow-empty 'fake.*' $(ECO_BUILD)/$(1)/final.tmp.gds \
	  > $(ECO_BUILD)/$(1)/logs/gds.log 2>&1 && mv $(ECO_BUILD)/$(1)/final.tmp.gds $$@

# CHANGE COUNTS
# The frozen and the ECO databases, the ECO's timing extracted as sign-off extracts it
eco92-check-$(2): $(ECO_BUILD)/$(1)/final.odb scripts/eco_check.tcl eco/risk.tcl
	ECO_LEVEL=$(1) ECO_FROZEN=$(ECO_BUILD)/$(1)/start.odb ECO_RESULT=$(ECO_BUILD)/$(1)/final.odb \
	  ECO_REPORT=$(ECO_BUILD)/$(1)/reports/eco_check.txt ECO_TIMING=1 ECO_SDC=$(eco_sdc_dir)/$(1).func.sdc \
	  ECO_SPEF=extract LEVEL=$(1) LEVEL_DIR=$(ECO_BUILD)/$(1) \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/eco_check.tcl \
	  > $(ECO_BUILD)/$(1)/logs/eco_check.log 2>&1; status=$$$$?; \
	  grep -v '^\[' $(ECO_BUILD)/$(1)/logs/eco_check.log; exit $$$$status
endef

rdc_top_eco_block_gds := $(ECO_BUILD)/rdc_slice/final.gds

$(eval $(call eco_level,rdc_slice,slice))
$(eval $(call eco_level,rdc_top,top))

eco92-slice: eco92-check-slice $(ECO_BUILD)/rdc_slice/final.gds

# The top's ECO reads the ECO slice's views, which the views stage writes from the ECO slice's final
# database in a build of its own
eco92-top: eco92-check-top $(ECO_BUILD)/rdc_top/final.gds

# SELF-TEST
# Four small databases made from one netlist: one ECO within the limits, and one over each limit
eco_selftest := $(FLOW_BUILD)/eco_check_selftest
eco_check_run = ECO_LEVEL=rdc_slice ECO_FROZEN=$(eco_selftest)/frozen.odb ECO_RESULT=$(eco_selftest)/$(1).odb \
  ECO_REPORT=$(eco_selftest)/$(1).txt LEVEL=rdc_slice LEVEL_DIR=$(eco_selftest) \
  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/eco_check.tcl

eco-check-selftest:
	@rm -rf $(eco_selftest) && mkdir -p $(eco_selftest)
	@CASE_DIR=$(eco_selftest) LEVEL=rdc_slice LEVEL_DIR=$(eco_selftest) $(OPENROAD) -threads 1 -no_init -no_splash \
	  -exit scripts/eco_check_case.tcl > $(eco_selftest)/cases.log 2>&1 \
	  || { tail -n 5 $(eco_selftest)/cases.log; echo "eco-check-selftest: no test databases"; exit 1; }
	@expect_failure() { \
	  name=$$1; shift; log=$(eco_selftest)/$$name.log; \
	  if env "$$@" > $$log 2>&1; then \
	    echo "eco-check-selftest: $$name passes its bad case"; exit 1; \
	  fi; \
	  grep -q -F -f tests/cases/eco_check_$$name.expect $$log \
	    || { echo "eco-check-selftest: $$name fails for another reason, see $$log"; exit 1; }; \
	  echo "eco-check-selftest: $$name is rejected: $$(cat tests/cases/eco_check_$$name.expect)"; \
	}; \
	expect_failure changed $(call eco_check_run,changed); \
	expect_failure moved $(call eco_check_run,moved); \
	expect_failure slvt ECO_LIMITS="50 2 32" $(call eco_check_run,slvt)
	@ECO_TIMING=1 ECO_SDC=tests/cases/eco_check_small.sdc ECO_SPEF=none ECO_RISK=0 $(call eco_check_run,good) \
	  > $(eco_selftest)/good.log 2>&1 \
	  || { tail -n 5 $(eco_selftest)/good.log; echo "eco-check-selftest: a good ECO is rejected"; exit 1; }
	@echo "eco-check-selftest: a good ECO passes: $$(grep -h 'setup WNS' $(eco_selftest)/good.log)"
