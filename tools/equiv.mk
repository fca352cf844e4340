# Equivalence of the last netlists with the RTL

.PHONY: equiv equiv-head equiv-top test-equiv-changed-gate test-equiv-head-changed-gate

# The checker refuses paths through symbolic links, so everything lies under the real build folder
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 3600
EQUIV_LIBS = $(SS_CELL_LIBS) $(realpath $(MACRO_LIBS))

# The hub's reset leaves the synchronizer and passes five distribution stages, so the reset is held
# for eight cycles
EQUIV_RESET_CYCLES ?= 8

# The last netlist of each level's flow: the routed head, and the routed top read from its database
EQUIV_HEAD_SOURCE ?= $(HEAD_FINAL)/pg_head.v
EQUIV_TOP_SOURCE ?= $(TOP_FINAL)/miyakodori_pg.odb

# Reference of a level, without its scan outputs, which the RTL ties off
# $(1) level, $(2) options
define equiv_reference
$(EQUIV_DIR)/$(1)/inputs/ref.v: $$($(1)_RTL_FILES) tools/equiv.mk
	@mkdir -p $$(@D)
	@echo "equiv: reference of $(1)"
	@$(SYNTH) ref --top $(1) $$(foreach lib,$$(EQUIV_LIBS),--lib $$(lib)) $(2) --remove-port scan_out \
	    --findings $$(@D)/findings.txt -o $$@ $$($(1)_RTL_FILES) > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }
	@grep "^x \|^undriven \|^latch " $$(@D)/findings.txt || true
endef
$(eval $(call equiv_reference,$(HEAD),))
$(eval $(call equiv_reference,$(TOP),--blackbox $(HEAD)))

# Netlist copies without the scan outputs
# A placed level is written from its layout first, with the lockup latches taken out of the paths
# into the blocks' scan inputs.
$(EQUIV_DIR)/%/placed.v: tools/equiv/netlist.tcl
	@mkdir -p $(@D)
	EQUIV_LAYOUT=$(realpath $(EQUIV_SOURCE)) EQUIV_NETLIST=$@ \
	$(PNR) -exit tools/equiv/netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	@grep "^equiv netlist" $(@D)/netlist.log

$(EQUIV_DIR)/$(HEAD)/placed.v: EQUIV_SOURCE = $(EQUIV_HEAD_SOURCE)
$(EQUIV_DIR)/$(HEAD)/placed.v: $(EQUIV_HEAD_SOURCE)
$(EQUIV_DIR)/$(TOP)/placed.v: EQUIV_SOURCE = $(EQUIV_TOP_SOURCE)
$(EQUIV_DIR)/$(TOP)/placed.v: $(EQUIV_TOP_SOURCE)

EQUIV_HEAD_NETLIST = $(if $(filter %.v,$(EQUIV_HEAD_SOURCE)),$(EQUIV_HEAD_SOURCE),$(EQUIV_DIR)/$(HEAD)/placed.v)
EQUIV_TOP_NETLIST = $(EQUIV_DIR)/$(TOP)/placed.v

$(EQUIV_DIR)/$(HEAD)/inputs/net.v: $(EQUIV_HEAD_NETLIST) tools/equiv/drop_ports.py
	@mkdir -p $(@D)
	python3 tools/equiv/drop_ports.py $< $@ --module $(HEAD) --port scan_out

$(EQUIV_DIR)/$(TOP)/inputs/net.v: $(EQUIV_TOP_NETLIST) tools/equiv/drop_ports.py
	@mkdir -p $(@D)
	python3 tools/equiv/drop_ports.py $< $@ --module $(TOP) --port scan_out

# Job files
#
# Functional mode holds scan_en low, and each level is compared after its reset. The heads and the
# SRAMs are compared at their pins. The datapath's registers have no reset, so the check takes their
# values as chosen after the reset, and its pass line says so.
quoted_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]
space := $(subst ,, )
comma := ,

# $(1) level, $(2) netlist folder below the job, $(3) clocks, $(4) resets, $(5) further lines
define equiv_job
	@printf '%s\n' "input_paths:" \
	    "  - ['inputs/ref.v', 'inputs/ref.v.boxes']" \
	    "  - ['$(2)/net.v', 'inputs/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)'" \
	    "liberty_files: $(call quoted_list,$(EQUIV_LIBS))" \
	    "mode: replace" "coarse_cells: true" \
	    "clock: $(call quoted_list,$(3))" \
	    "constants: {scan_en: 0}" "reset: {$(4)}" "reset_cycles: $(EQUIV_RESET_CYCLES)" \
	    "unset_registers: chosen_after_reset" \
	    $(5) "threads: $(EQUIV_THREADS)" "budget_wall_s: $(EQUIV_BUDGET_S)" \
	    "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $@
endef

# The head's reference holds x where the RTL leaves a value open: the quad FIFO's read of an entry past
# the 24th, which the read pointer never reaches after the reset, and arms of choices that an enable
# or a default already covers. Such an x may match either value, as in simulation. With the netlist
# held to every value of each x, the search did not end within 25 minutes.
#
# The stages of the head's synthesis guide the search where the synthesis writes them, which cuts the
# run from minutes to seconds. The checker believes nothing in them, so stages of another run only
# slow it down.
EQUIV_HEAD_STAGES ?= $(BUILD)/$(HEAD)/synth/stages

# $(1) netlist folder below the job
define equiv_head_job
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	$(call equiv_job,$(HEAD),$(1),core_clk,core_srst_n: 0,"golden_x: dont_care")
	@if [ -f $(EQUIV_HEAD_STAGES)/hints.lec ]; then \
	    cp -r $(EQUIV_HEAD_STAGES) $(@D)/stages; echo "hints: ['stages']" >> $@; \
	else echo "equiv: no synthesis stages in $(EQUIV_HEAD_STAGES), so the search runs without hints"; fi
endef

$(EQUIV_DIR)/$(HEAD)/job.yaml: tools/equiv.mk $(EQUIV_HEAD_NETLIST)
	$(call equiv_head_job,inputs)

# The top has two clocks, so the guard against pulses on clocks, clears and crossings is off.
# Glitches on the gated clocks and the core and fabric crossings are then unchecked here, and rest
# on the crossing check of sign-off and on simulation.
$(EQUIV_DIR)/$(TOP)/job.yaml: tools/equiv.mk
	@mkdir -p $(@D)
	$(call equiv_job,$(TOP),inputs,core_clk fabric_clk,core_rst_n: 0$(comma) fabric_rst_n: 0,"golden_x: free" "control_rule: off")

# Run a job in its own folder
# Only exit 0 passes. Exit 2 (no answer) fails as exit 1 does.
# $(1) folder
define equiv_run
	@echo "equiv: $(notdir $(1)), log in $(1)/eqcheck.log"
	@cd $(1) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep "Verdict" $(1)/run.log | tail -1; \
	if [ $$status -ne 0 ]; then echo "equiv: FAIL, exit $$status"; exit 1; fi; \
	echo "equiv: PASS"
endef

$(EQUIV_DIR)/%/proved: $(EQUIV_DIR)/%/job.yaml $(EQUIV_DIR)/%/inputs/ref.v $(EQUIV_DIR)/%/inputs/net.v
	$(call equiv_run,$(@D))
	@touch $@

equiv-head: $(EQUIV_DIR)/$(HEAD)/proved
equiv-top: $(EQUIV_DIR)/$(TOP)/proved
equiv: equiv-head equiv-top

# A netlist with changed gates must fail
#
# The copy turns every two-input AND of the top into an OR, which the check has to find. One gate
# alone was not enough: on one netlist the first AND was still unsettled after 17 minutes.
EQUIV_CHANGED := $(EQUIV_DIR)/tests/changed_gate

$(EQUIV_CHANGED)/job.yaml: tools/equiv.mk
	@mkdir -p $(@D)
	$(call equiv_job,$(TOP),changed,core_clk fabric_clk,core_rst_n: 0$(comma) fabric_rst_n: 0,"golden_x: free" "control_rule: off")

test-equiv-changed-gate: $(EQUIV_CHANGED)/job.yaml $(EQUIV_DIR)/$(TOP)/inputs/ref.v $(EQUIV_DIR)/$(TOP)/inputs/net.v
	@mkdir -p $(EQUIV_CHANGED)/inputs $(EQUIV_CHANGED)/changed
	@cp $(EQUIV_DIR)/$(TOP)/inputs/ref.v $(EQUIV_DIR)/$(TOP)/inputs/ref.v.boxes $(EQUIV_CHANGED)/inputs/
	@sed 's/ AND2x2_ASAP7_75t_\([A-Z]*\) / OR2x2_ASAP7_75t_\1 /g' $(EQUIV_DIR)/$(TOP)/inputs/net.v > $(EQUIV_CHANGED)/changed/net.v
	@echo "test: equivalence of the top with every two-input AND made an OR"
	@diff $(EQUIV_DIR)/$(TOP)/inputs/net.v $(EQUIV_CHANGED)/changed/net.v | grep -c "^>" || true
	@cd $(EQUIV_CHANGED) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep "Verdict" $(EQUIV_CHANGED)/run.log | tail -1; \
	if [ $$status -eq 1 ]; then echo "test: PASS, the check found the changed gates"; \
	else echo "test: FAIL, exit $$status where 1 was due"; exit 1; fi

# The same for the head, whose x may match either value
EQUIV_HEAD_CHANGED := $(EQUIV_DIR)/tests/head_changed_gate

$(EQUIV_HEAD_CHANGED)/job.yaml: tools/equiv.mk $(EQUIV_HEAD_NETLIST)
	$(call equiv_head_job,changed)

test-equiv-head-changed-gate: $(EQUIV_HEAD_CHANGED)/job.yaml $(EQUIV_DIR)/$(HEAD)/inputs/ref.v $(EQUIV_DIR)/$(HEAD)/inputs/net.v
	@mkdir -p $(EQUIV_HEAD_CHANGED)/inputs $(EQUIV_HEAD_CHANGED)/changed
	@cp $(EQUIV_DIR)/$(HEAD)/inputs/ref.v $(EQUIV_DIR)/$(HEAD)/inputs/ref.v.boxes $(EQUIV_HEAD_CHANGED)/inputs/
	@sed 's/ AND2x2_ASAP7_75t_\([A-Z]*\) / OR2x2_ASAP7_75t_\1 /g' $(EQUIV_DIR)/$(HEAD)/inputs/net.v > $(EQUIV_HEAD_CHANGED)/changed/net.v
	@echo "test: equivalence of the head with every two-input AND made an OR"
	@diff $(EQUIV_DIR)/$(HEAD)/inputs/net.v $(EQUIV_HEAD_CHANGED)/changed/net.v | grep -c "^>" || true
	@cd $(EQUIV_HEAD_CHANGED) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep "Verdict" $(EQUIV_HEAD_CHANGED)/run.log | tail -1; \
	if [ $$status -eq 1 ]; then echo "test: PASS, the check found the changed gates"; \
	else echo "test: FAIL, exit $$status where 1 was due"; exit 1; fi
