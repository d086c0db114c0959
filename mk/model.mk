# =====================================================================
# model.mk            Murphi model checks of the map store
# =====================================================================

MODEL_RUMUR   ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 3
MODEL_FAULT_THREADS ?= 1
MODEL_TIMEOUT ?= 300
MODEL_BUILD   := build/murphi

MODEL_NAMES   := map_messages map_pipeline
MODEL_FAULTS  := $(basename $(notdir $(wildcard tests/cases/murphi/*.m)))

.PHONY: model model-selftest model-force

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

model-selftest: $(MODEL_FAULTS:%=$(MODEL_BUILD)/faults/%.log)
	@test -n "$(MODEL_FAULTS)" || { echo "model-selftest: no seeded faults in tests/cases/murphi"; exit 1; }

model-force:

# ---------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $@ $<

# One thread keeps the search order, and so the first violation found,
# the same from run to run.
$(MODEL_BUILD)/faults/%.c: tests/cases/murphi/%.m
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --threads $(MODEL_FAULT_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------

# A run passes only with exit status 0, the verifier's own no-error
# verdict and a state count.  A time-out gives status 124 and fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin model-force
	@rm -f $@
	@echo "model $*"
	@timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1; echo "exit status $$?" >> $@.run
	@grep -E "states, .* rules fired" $@.run || true
	@grep -q "^exit status 0$$" $@.run && grep -q "No error found" $@.run \
	  && grep -qE "states, .* rules fired" $@.run \
	  || { tail -n 60 $@.run; echo "model $*: FAILED, see $@.run"; exit 1; }
	@mv $@.run $@

# A seeded fault passes only when the verifier stops with a trace that
# names the violation given on the copy's "-- expect:" line.
$(MODEL_BUILD)/faults/%.log: $(MODEL_BUILD)/faults/%.bin model-force
	@rm -f $@
	@echo "model-selftest $*"
	@expect="$$(sed -n 's/^-- expect: //p' tests/cases/murphi/$*.m)"; \
	test -n "$$expect" || { echo "$*: no expect line"; exit 1; }; \
	timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1; echo "exit status $$?" >> $@.run; \
	grep -q "^exit status 1$$" $@.run && grep -q "error(s) found" $@.run \
	  && grep -q "error trace for the error" $@.run && grep -qF "$$expect" $@.run \
	  || { tail -n 30 $@.run; echo "model-selftest $*: no counterexample for '$$expect'"; exit 1; }; \
	echo "  counterexample: $$expect"
	@mv $@.run $@

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin $(MODEL_BUILD)/faults/%.c $(MODEL_BUILD)/faults/%.bin

# ---------------------------------------------------------------------
# Edge exchange between two boards
# ---------------------------------------------------------------------

# The exchange runs at two sizes, one row over two frames and two rows
# over one frame, the larger sizes taking more than five minutes. Its
# seeded faults are sed scripts applied to the model.
EDGE_MODELS := edge_exchange edge_exchange_rows
EDGE_FAULTS := $(basename $(notdir $(wildcard tests/cases/murphi/edge_*.sed)))
EDGE_RUMUR  := --deadlock-detection stuck

model: $(EDGE_MODELS:%=$(MODEL_BUILD)/%.log)

model-selftest: $(EDGE_FAULTS:%=$(MODEL_BUILD)/faults/%.log)

$(MODEL_BUILD)/edge_exchange_rows.m: model/murphi/edge_exchange.m
	@mkdir -p $(@D)
	sed -e 's/^\(  ROW_COUNT *\): 1;/\1: 2;/' -e 's/^\(  FRAME_COUNT *\): 2;/\1: 1;/' \
	    -e 's/^\(  SUPERFRAME_COUNT *\): 4;/\1: 3;/' $< > $@
	@! cmp -s $< $@ || { echo "$@: sizes not found"; exit 1; }

$(MODEL_BUILD)/edge_exchange.c: model/murphi/edge_exchange.m
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) $(EDGE_RUMUR) --output $@ $<

$(MODEL_BUILD)/edge_exchange_rows.c: $(MODEL_BUILD)/edge_exchange_rows.m
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) $(EDGE_RUMUR) --output $@ $<

$(MODEL_BUILD)/faults/edge_%.m: tests/cases/murphi/edge_%.sed model/murphi/edge_exchange.m
	@mkdir -p $(@D)
	sed -f $< model/murphi/edge_exchange.m > $@
	@! cmp -s model/murphi/edge_exchange.m $@ || { echo "$<: changes nothing"; exit 1; }

$(MODEL_BUILD)/faults/edge_%.c: $(MODEL_BUILD)/faults/edge_%.m
	$(MODEL_RUMUR) --threads $(MODEL_FAULT_THREADS) $(EDGE_RUMUR) --output $@ $<

$(MODEL_BUILD)/faults/edge_%.log: $(MODEL_BUILD)/faults/edge_%.bin model-force
	@rm -f $@
	@echo "model-selftest edge_$*"
	@expect="$$(sed -n 's/^# expect: //p' tests/cases/murphi/edge_$*.sed)"; \
	test -n "$$expect" || { echo "edge_$*: no expect line"; exit 1; }; \
	timeout $(MODEL_TIMEOUT) ./$< > $@.run 2>&1; echo "exit status $$?" >> $@.run; \
	grep -q "^exit status 1$$" $@.run && grep -q "error(s) found" $@.run \
	  && grep -q "error trace for the error" $@.run && grep -qF "$$expect" $@.run \
	  || { tail -n 30 $@.run; echo "model-selftest edge_$*: no counterexample for '$$expect'"; exit 1; }; \
	echo "  counterexample: $$expect"
	@mv $@.run $@

.PRECIOUS: $(MODEL_BUILD)/edge_exchange_rows.m $(MODEL_BUILD)/faults/edge_%.m
