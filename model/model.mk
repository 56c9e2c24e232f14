# MURPHI PROTOCOL MODELS

MODEL_SOURCES := model/protocol
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model model-messages model-pipeline model-set-reserve model-set-reserve-hang

model: model-messages model-pipeline model-set-reserve model-set-reserve-hang

# The message and set models stop dead when they deadlock. The pipeline model
# steps every cycle, so there a deadlock is a state that only ever steps to
# itself.
model-messages:
	$(call model_check,sb_messages,stuck)

model-pipeline:
	$(call model_check,sb_snoop_pipeline,stuttering)

model-set-reserve:
	$(call model_check,sb_set_reserve,stuck)

# The set model without the eviction must stop dead, as the allocator did before it
# (design review, row 11). This target fails if the checker finds no deadlock.
model-set-reserve-hang:
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  EVICTION: true;/  EVICTION: false;/' $(MODEL_SOURCES)/sb_set_reserve.m \
	  > $(MODEL_BUILD)/sb_set_reserve_hang.m
	@grep -q '^  EVICTION: false;' $(MODEL_BUILD)/sb_set_reserve_hang.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/sb_set_reserve_hang.c $(MODEL_BUILD)/sb_set_reserve_hang.m
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/sb_set_reserve_hang $(MODEL_BUILD)/sb_set_reserve_hang.c -lpthread
	@timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/sb_set_reserve_hang > $(MODEL_BUILD)/sb_set_reserve_hang.log 2>&1 || true
	@grep -A2 "^State Space Explored" $(MODEL_BUILD)/sb_set_reserve_hang.log | tail -1
	@if grep -qx "[[:space:]]*deadlock" $(MODEL_BUILD)/sb_set_reserve_hang.log; then \
	  echo "model: sb_set_reserve without the eviction deadlocks, as it must"; \
	else \
	  echo "model: sb_set_reserve without the eviction found no deadlock, log in $(MODEL_BUILD)/sb_set_reserve_hang.log"; exit 1; \
	fi

define model_check
	@command -v rumur > /dev/null || { echo "model: rumur is missing (apt-get install -y rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(2) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_SOURCES)/$(1).m
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1) did not finish within $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	grep -A2 "error trace for the error" $(MODEL_BUILD)/$(1).log | tail -1 || true; \
	grep "not hit" $(MODEL_BUILD)/$(1).log || true; \
	grep -A2 "^State Space Explored" $(MODEL_BUILD)/$(1).log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	  echo "model: $(1) FAILED (exit $$status), trace in $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "model: $(1) passed"
endef
