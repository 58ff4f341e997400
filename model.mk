# Murphi models of the memory ordering

RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_OUT ?= build/murphi
MURPHI_MODELS := scoreboard tail_overwrite
MURPHI_SECONDS := 300

.PHONY: model

.SECONDARY: $(MURPHI_MODELS:%=$(MURPHI_OUT)/%.c)

# Run every model, each within the time limit
model: $(MURPHI_MODELS:%=$(MURPHI_OUT)/%)
	@set -e; for name in $(MURPHI_MODELS); do \
	  echo "model: checking $$name"; \
	  if ! timeout $(MURPHI_SECONDS) $(MURPHI_OUT)/$$name > $(MURPHI_OUT)/$$name.log 2>&1; then \
	    cat $(MURPHI_OUT)/$$name.log; \
	    echo "model: $$name FAILED (error, uncovered case or over $(MURPHI_SECONDS) s)"; \
	    exit 1; \
	  fi; \
	  grep -q "No error found" $(MURPHI_OUT)/$$name.log || { cat $(MURPHI_OUT)/$$name.log; echo "model: $$name gave no verdict"; exit 1; }; \
	  grep -E "cover|states," $(MURPHI_OUT)/$$name.log; \
	  echo "model: $$name passed"; \
	done

# Generate the verifiers with signed values, so a difference in a guard may go below zero
$(MURPHI_OUT)/%.c: model/murphi/%.m
	mkdir -p $(MURPHI_OUT)
	$(RUMUR) --value-type int32_t --deadlock-detection stuck --threads 2 --output $@ $<

# Compile them, with -mcx16 for the double-width compare-and-swap of the state set
$(MURPHI_OUT)/%: $(MURPHI_OUT)/%.c
	$(MURPHI_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread
