# leave the default goal to the including makefile
murphi_goal := $(.DEFAULT_GOAL)

MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := protocol pipeline
MURPHI_THREADS := 4
MURPHI_SECONDS := 300
MURPHI_CC ?= cc

.PHONY: model

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%)
	@failed=0; \
	for name in $(MURPHI_MODELS); do \
	  log=$(MURPHI_BUILD)/$$name.log; \
	  timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  summary=$$(grep -E 'states, [0-9]+ rules fired' $$log | tr -s ' \t' ' '); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$name: pass,$$summary"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, over $(MURPHI_SECONDS) s, cut the model down ($$log)"; failed=1; \
	  else \
	    echo "model $$name: FAIL ($$log)"; \
	    awk '/error trace for/ { getline; getline; print } /violated|not hit/' $$log | head -n 8; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

$(MURPHI_BUILD):
	mkdir -p $@

# the verifier's thread count is fixed when it is generated
$(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.c): $(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m | $(MURPHI_BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found, install the rumur package"; exit 1; }
	rumur --quiet --threads $(MURPHI_THREADS) --deadlock-detection off --output $@ $<

$(MURPHI_MODELS:%=$(MURPHI_BUILD)/%): $(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	$(MURPHI_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

.DEFAULT_GOAL := $(murphi_goal)
