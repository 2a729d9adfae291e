# ============================================================================
# rules.mk  Model checking of the handshake and the recall
# ============================================================================

MURPHI_SOURCE := model/murphi
MURPHI_BUILD  := build/murphi
MURPHI_CC     := cc -O2 -mcx16
MURPHI_LIMIT  := 300

.PHONY: model model-handshake model-recall model-bad

model: model-handshake model-recall model-bad

# $(call murphi_build,NAME,SOURCE)
define murphi_build
	@mkdir -p $(MURPHI_BUILD)
	@command -v rumur > /dev/null || { echo "rumur not installed"; exit 1; }
	rumur --quiet --deadlock-detection stuck $(2) --output $(MURPHI_BUILD)/$(1).c
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
endef

# $(call murphi_pass,NAME)
define murphi_pass
	$(call murphi_build,$(1),$(MURPHI_SOURCE)/$(1).m)
	@timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 \
	  || { tail -n 40 $(MURPHI_BUILD)/$(1).log; echo "$(1): FAIL"; exit 1; }
	@echo "$(1): PASS, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MURPHI_BUILD)/$(1).log)"
endef

# A variant that breaks one rule on purpose must stop with an error, so that a
# model which has lost its teeth fails here.
# $(call murphi_fail,NAME,BASE,SED_EDIT)
define murphi_fail
	@mkdir -p $(MURPHI_BUILD)
	sed -e '$(3)' $(MURPHI_SOURCE)/$(2).m > $(MURPHI_BUILD)/$(1).m
	@! cmp -s $(MURPHI_SOURCE)/$(2).m $(MURPHI_BUILD)/$(1).m \
	  || { echo "$(1): edit did not apply"; exit 1; }
	$(call murphi_build,$(1),$(MURPHI_BUILD)/$(1).m)
	@status=0; \
	  timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(MURPHI_BUILD)/$(1).log; then \
	    tail -n 20 $(MURPHI_BUILD)/$(1).log; echo "$(1): no counterexample (status $$status)"; exit 1; \
	  fi
	@echo "$(1): counterexample as expected, $$(grep -m1 -A2 'error trace for' $(MURPHI_BUILD)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//')"
endef

# ============================================================================
# Models
# ============================================================================

model-handshake:
	$(call murphi_pass,handshake)

model-recall:
	$(call murphi_pass,recall)

# ============================================================================
# Broken variants
# ============================================================================

model-bad:
	$(call murphi_fail,handshake_short_reset,handshake,s/RESET_LENGTH_KEPT  : true;/RESET_LENGTH_KEPT  : false;/)
	$(call murphi_fail,handshake_long_defer,handshake,s/DEFER_CYCLES       : 5;/DEFER_CYCLES       : 8;/)
	$(call murphi_fail,recall_short_defer,recall,s/DEFER_CYCLES   : 5;/DEFER_CYCLES   : 4;/)
