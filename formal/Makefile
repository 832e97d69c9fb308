# Murphi models of the link protocol and the lane pipeline, checked with rumur

BUILD  := ../build/formal
RUMUR  := rumur
CC     := cc
LIMIT  := 900
MODELS := link_protocol lane_pipeline

# Liveness properties stand in for rumur's deadlock check, because every
# state keeps an idle step (the gatherer, the status word) enabled.
RUMUR_FLAGS := --threads 2 --deadlock-detection off --pack-state off
CFLAGS      := -O2 -mcx16

.PHONY: model model-broken tools

model: tools $(addprefix run-,$(MODELS))

model-broken: tools $(addprefix broken-,$(MODELS))

tools:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "$(CC) not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "timeout not found"; exit 1; }
	@mkdir -p $(BUILD)

run-%: %.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; echo "$*: FAIL"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$*.log || { echo "$*: FAIL, no verdict in the log"; exit 1; }
	@echo "$*: PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$*.log)"

# Switches whose fault no property of the model catches. Their runs must end
# without an error instead, within the same time limit.
HOLDS := lane_pipeline_broken_stage

# Each BROKEN switch of a model gets a run of its own, which must end on a
# counterexample, not on a crash or the time limit.
broken-%: %.m
	@switches=$$(sed -n 's/^  \(BROKEN[A-Z_]*\): false;$$/\1/p' $<); \
	test -n "$$switches" || { echo "$*: no BROKEN switch"; exit 1; }; \
	for name in $(filter $*_%,$(HOLDS)); do \
	  echo "$$switches" | tr A-Z a-z | sed 's/^/$*_/' | grep -qx "$$name" || { echo "$$name: listed in HOLDS but no such switch"; exit 1; }; \
	done; \
	for switch in $$switches; do \
	  name=$*_$$(echo $$switch | tr A-Z a-z); \
	  sed "s/^  $$switch: false;/  $$switch: true;/" $< > $(BUILD)/$$name.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) $(CFLAGS) -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  if echo " $(HOLDS) " | grep -q " $$name "; then \
	    timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1 || { tail -40 $(BUILD)/$$name.log; echo "$$name: FAIL"; exit 1; }; \
	    grep -q 'No error found' $(BUILD)/$$name.log || { echo "$$name: FAIL, no verdict in the log"; exit 1; }; \
	    echo "$$name: holds, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$$name.log)"; \
	    continue; \
	  fi; \
	  if timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; then echo "$$name: broken variant passed"; exit 1; fi; \
	  grep -q 'error(s) found' $(BUILD)/$$name.log || { tail -20 $(BUILD)/$$name.log; echo "$$name: ended without a counterexample"; exit 1; }; \
	  echo "$$name: caught: $$(grep -m1 -o 'Assertion failed.*\|invariant.*failed\|liveness property.*violated' $(BUILD)/$$name.log | \
	    sed 's/^Assertion failed: [^ ]*: \(.*\)$$/assertion "\1" failed/')"; \
	done
