# MURPHI MODELS
MODEL_BUILD := build/model
MODEL_TIME_LIMIT := 300
MODEL_RUMUR_FLAGS := --threads 4 --pack-state off --set-capacity 2147483648

.PHONY: model model-protocol model-pipeline model-findings

model: model-protocol model-pipeline

$(MODEL_BUILD):
	mkdir -p $@

# Rumur comes from Debian's packages
RUMUR := $(or $(shell command -v rumur),/usr/bin/rumur)

$(RUMUR):
	apt-get install -y -qq rumur

$(MODEL_BUILD)/rdc_%.c: model/rdc_%.m | $(MODEL_BUILD) $(RUMUR)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/rdc_%: $(MODEL_BUILD)/rdc_%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.SECONDARY: $(MODEL_BUILD)/rdc_protocol.c $(MODEL_BUILD)/rdc_pipeline.c

# A time-out, a crash or any reported error fails the target.
model-protocol model-pipeline: model-%: $(MODEL_BUILD)/rdc_%
	@echo "running $<"
	@timeout $(MODEL_TIME_LIMIT) $< > $<.log 2>&1; status=$$?; \
	grep -A2 "error trace for" $<.log; \
	sed -n '/^Status:/,$$p' $<.log; \
	if [ $$status -eq 124 ]; then echo "$< timed out after $(MODEL_TIME_LIMIT) s"; fi; \
	[ $$status -eq 0 ] && grep -q "No error found" $<.log

# FINDINGS
# Each run switches one proposed change off and must reproduce its
# counterexample. The trace is left in the run's log.
define MODEL_FINDING
model-findings: $(MODEL_BUILD)/finding_$(1).log

$(MODEL_BUILD)/finding_$(1).log: model/rdc_$(2).m | $(MODEL_BUILD) $(RUMUR)
	sed -e 's/^  $(1): true;/  $(1): false;/' $(3) $$< > $(MODEL_BUILD)/finding_$(1).m
	grep -q "^  $(1): false;" $(MODEL_BUILD)/finding_$(1).m
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/finding_$(1).c $(MODEL_BUILD)/finding_$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/finding_$(1) $(MODEL_BUILD)/finding_$(1).c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/finding_$(1) > $$@.run 2>&1; \
	status=$$$$?; grep -A2 "error trace for" $$@.run; [ $$$$status -eq 1 ]
	grep -q "error trace for" $$@.run
	mv $$@.run $$@
endef

$(eval $(call MODEL_FINDING,MEMWR_IN_FORWARD_CLASS,protocol,))
$(eval $(call MODEL_FINDING,RECALL_WAITS_FOR_DATA,protocol,))
$(eval $(call MODEL_FINDING,GETM_EVICTS_DIRECTORY,protocol,))
$(eval $(call MODEL_FINDING,VICTIM_WAITS_FOR_HOME,protocol,))
$(eval $(call MODEL_FINDING,REPLAY_EVICTION_MARGIN,protocol,-e 's/^  REPLAY_TURNS: true;/  REPLAY_TURNS: false;/'))
$(eval $(call MODEL_FINDING,COMPARE_AFTER_BYPASS,pipeline,))
$(eval $(call MODEL_FINDING,LOOKUP_ON_EVEN_CYCLES,pipeline,))
