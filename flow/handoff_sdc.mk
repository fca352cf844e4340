# Hand-off constraints with fixed reference pins

.PHONY: handoff-sdc check-handoff-sdc test-handoff-sdc

HANDOFF_SDC_WORK := $(BUILD)/handoff_sdc
HANDOFF_SDC_JOBS ?= 4
HANDOFF_SDC_RUN = python3 scripts/handoff_sdc.py --pnr "$(PNR)" --build $(BUILD) --jobs $(HANDOFF_SDC_JOBS)

# Generate from the routed levels as they stand, one file for each mode and corner
# The final netlists and parasitics are not named as prerequisites, because their rules lead back
# to the layout stages, and a copied build must not rerun them. Each run writes all twelve files anew.
handoff-sdc:
	$(HANDOFF_SDC_RUN) --work $(HANDOFF_SDC_WORK)/generate generate

# Time both levels on the hand-off and the project's constraints, at SS and FF in each mode
check-handoff-sdc:
	@start=$$(date +%s); \
	$(HANDOFF_SDC_RUN) --work $(HANDOFF_SDC_WORK)/compare compare; status=$$?; \
	echo "handoff sdc: comparison took $$(( $$(date +%s) - start )) s, table in $(HANDOFF_SDC_WORK)/compare/comparison.txt"; \
	exit $$status

# Copies of the top's functional constraints with the AHB-Lite input budget 10 ps smaller must fail
HANDOFF_SDC_CASE := tests/cases/handoff_sdc_budget
HANDOFF_SDC_CASE_OUT := $(BUILD)/tests/handoff_sdc_budget

test-handoff-sdc:
	@mkdir -p $(HANDOFF_SDC_CASE_OUT)
	@echo "test: hand-off comparison on copies of $(TOP)_func_SS.sdc and $(TOP)_func_FF.sdc with the AHB-Lite input budget at 1240 ps"
	@for corner in SS FF; do \
	    python3 $(HANDOFF_SDC_CASE)/change_budget.py $(BUILD)/$(TOP)/handoff/$(TOP)_func_$$corner.sdc \
	        $(HANDOFF_SDC_CASE_OUT)/$(TOP)_func_$$corner.sdc --delay 1240.0 || exit 1; \
	done
	@if $(HANDOFF_SDC_RUN) --work $(HANDOFF_SDC_CASE_OUT) --only $(TOP):func \
	    --handoff-sdc $(HANDOFF_SDC_CASE_OUT)/$(TOP)_func_%CORNER%.sdc compare > $(HANDOFF_SDC_CASE_OUT)/compare.log 2>&1; then \
	    cat $(HANDOFF_SDC_CASE_OUT)/compare.log; echo "test: FAIL, the comparison passed the changed budget"; exit 1; \
	fi
	@grep -E '^handoff sdc: FAIL, .* at $(TOP) func (SS|FF) port ahb_h[a-z]+(\[[0-9]+\])? input setup' \
	    $(HANDOFF_SDC_CASE_OUT)/compare.log || \
	    { cat $(HANDOFF_SDC_CASE_OUT)/compare.log; echo "test: FAIL, the comparison stopped for another reason"; exit 1; }
	@echo "test: PASS, the comparison failed the changed AHB-Lite input budget"
