# Murphi model checks

MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := fence_messages slice_pipeline
MURPHI_TIME_LIMIT := 300

.PHONY: model

model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.verifier)
	@for name in $(MURPHI_MODELS); do \
	  echo "model $$name: checking"; \
	  timeout $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$$name.verifier > $(MURPHI_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MURPHI_BUILD)/$$name.log; then \
	    echo "model $$name: FAIL, exit status $$status, see $(MURPHI_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  grep "cover" $(MURPHI_BUILD)/$$name.log; \
	  echo "model $$name: pass, $$(grep 'rules fired' $(MURPHI_BUILD)/$$name.log | tail -1 | tr -s ' \t' ' ')"; \
	done
	@echo "model: checking that every known fault is caught"
	@bash $(MURPHI_SOURCE)/known_faults.sh $(MURPHI_SOURCE) $(MURPHI_BUILD) $(MURPHI_TIME_LIMIT)

# Check deadlock with each model's liveness property instead of the
# verifier's own check, because the message model ends in a state with no
# successor once every descriptor has left.
.PRECIOUS: $(MURPHI_BUILD)/%.c

$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m
	@mkdir -p $(@D)
	rumur --threads 2 --deadlock-detection off --pack-state off --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
