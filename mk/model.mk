# ============================================================================
# model.mk : Murphi protocol and pipeline model checks
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := ha_message ha_pipeline
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model model-tools
.PRECIOUS: $(MODEL_BUILD)/%.c

model-tools:
	@command -v rumur >/dev/null 2>&1 || apt-get install -y rumur || \
	  (apt-get update && apt-get install -y rumur)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --pack-state off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that finds an error, stops early or runs out of time fails the target.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.bin > $(MODEL_BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log | tail -n 1); \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "MODEL $$name PASS $$states, $$seconds s"; \
	  elif [ $$code -eq 124 ]; then \
	    echo "MODEL $$name FAIL time limit of $(MODEL_SECONDS) s"; status=1; \
	  else \
	    echo "MODEL $$name FAIL see $(MODEL_BUILD)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status
