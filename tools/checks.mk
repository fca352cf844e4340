# Project checks

.PHONY: checks check-slvt check-slvt-head check-slvt-top check-scan check-scan-head check-scan-top \
        check-reset-xcheck test-checks test-slvt-over test-broken-chain test-unreset-output

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 2
SLVT_LIMIT := 28

# Simulator options shared by every check
CHECK_SIM = $(SIM) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed 1

checks: check-slvt check-scan check-reset-xcheck bench-four-state
test-checks: test-slvt-over test-broken-chain test-unreset-output

# Final routed layout and netlist of each level, as they are handed off
CHECK_DEF = $(BUILD)/$(1)/final/$(1).def
CHECK_NETLIST = $(BUILD)/$(1)/final/$(1).v

# SLVT share
#
# The top counts each head's cells once for every instance, so its share is that of the chip.
check-slvt: check-slvt-head check-slvt-top

check-slvt-head:
	@mkdir -p $(CHECKS)/$(HEAD)
	python3 scripts/slvt_share.py $(call CHECK_DEF,$(HEAD)) --limit $(SLVT_LIMIT) | tee $(CHECKS)/$(HEAD)/slvt.txt

check-slvt-top:
	@mkdir -p $(CHECKS)/$(TOP)
	python3 scripts/slvt_share.py $(call CHECK_DEF,$(TOP)) --limit $(SLVT_LIMIT) \
	    --block $(HEAD)=$(call CHECK_DEF,$(HEAD)) | tee $(CHECKS)/$(TOP)/slvt.txt

test-slvt-over:
	@mkdir -p $(CHECKS)/tests
	@echo "test: SLVT share of tests/cases/slvt_over, which is above the limit"
	@if python3 scripts/slvt_share.py tests/cases/slvt_over/slvt_over.v --limit $(SLVT_LIMIT) \
	    > $(CHECKS)/tests/slvt_over.log 2>&1; then \
	    cat $(CHECKS)/tests/slvt_over.log; echo "test: FAIL, the SLVT check passed a bad netlist"; exit 1; \
	fi
	@grep "^slvt: FAIL" $(CHECKS)/tests/slvt_over.log || \
	    { cat $(CHECKS)/tests/slvt_over.log; echo "test: FAIL, the SLVT check stopped for another reason"; exit 1; }
	@echo "test: PASS, the SLVT check failed the bad netlist"

# Cell models for gate-level simulation
#
# The kit ships RVT models only, so each flavour gets a renamed run-time copy. The kit's clock gate
# is dropped in favour of the project's own model. Every sequential output gets 0.1 ns, so that a
# clock that reaches a flop a few deltas late through buffers or a gate does not race the data.
KIT_MODELS := $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v) $(KIT)/verilog/stdcell/empty.v
CELL_MODELS := $(foreach flavor,L SL R,$(CHECKS)/models/cells_$(flavor).v)

$(CHECKS)/models/cells_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	@for source in $(KIT_MODELS); do \
	    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	        -e '/^module ICGx1_ASAP7_75t_R\b/,/^endmodule/d' \
	        -e '/^module \(SDF\|DFF\|DLL\|DHL\)/,/^endmodule/s/^\(\s*\)buf (\(QN\|Q\), /\1buf #0.1 (\2, /' \
	        $$source; \
	done > $@

GATE_MODELS = $(CELL_MODELS) tb/models/asap7_icg.sv tb/models/sram_fault_pkg.sv tb/models/fakeram7_256x32.sv

# Scan shift through every chain
#
# The trace and the simulation read each level's final netlist, which holds every cell that
# the clock tree, repair and the hold and reset delay buffers added after stitching. The trace
# learns each chain's length and polarity from it and compares the counts with the stitch step's
# chain report.
SCAN_REPORT = $(BUILD)/$(1)/layout/reports/scan_chains.txt

# $(1) design, $(2) chains, $(3) report, $(4) output folder, $(5) netlists, $(6) trace options, $(7) defines
scan_check = mkdir -p $(4); trace=0; sim=0; \
	python3 scripts/check_scan_chains.py $(lastword $(5)) --chains $(2) --report $(3) $(6) \
	    --out $(4)/chains.f 2>&1 | tee $(4)/trace.log || trace=1; \
	echo "scan: simulating, log in $(4)/scan_shift.log"; \
	$(CHECK_SIM) -nospecify +define+SCAN_TOP=$(1) +define+SCAN_CHAINS=$(2) $(7) --top scan_shift_tb \
	    -f $(4)/chains.f $(GATE_MODELS) $(5) tb/scan_shift_tb.sv > $(4)/scan_shift.log 2>&1 || sim=1; \
	grep "^scan\|^ERROR" $(4)/scan_shift.log; \
	grep -q "^scan shift: PASS" $(4)/scan_shift.log || sim=1; \
	test $$trace = 0 -a $$sim = 0

# The head's chain file also gives the top the length and polarity of each head's chains
$(CHECKS)/$(HEAD)/chains.f: $(call CHECK_NETLIST,$(HEAD)) $(call SCAN_REPORT,$(HEAD)) $(CELL_MODELS) \
    tb/scan_shift_tb.sv scripts/check_scan_chains.py
	@$(call scan_check,$(HEAD),8,$(call SCAN_REPORT,$(HEAD)),$(@D),$<)

check-scan-head: $(CHECKS)/$(HEAD)/chains.f

check-scan-top: $(CHECKS)/$(HEAD)/chains.f $(call CHECK_NETLIST,$(TOP)) $(CELL_MODELS)
	@$(call scan_check,$(TOP),9,$(call SCAN_REPORT,$(TOP)),$(CHECKS)/$(TOP),$(call CHECK_NETLIST,$(HEAD)) $(call CHECK_NETLIST,$(TOP)),--block $(HEAD)=$(CHECKS)/$(HEAD)/chains.f,+define+SCAN_FABRIC)

check-scan: check-scan-head check-scan-top

BROKEN_CASE := tests/cases/broken_chain

test-broken-chain: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/tests
	@echo "test: scan shift on $(BROKEN_CASE), whose chain 1 is broken"
	@if { $(call scan_check,broken_chain,2,$(BROKEN_CASE)/scan_chains.txt,$(CHECKS)/tests/broken_chain,$(BROKEN_CASE)/broken_chain.v); } \
	    > $(CHECKS)/tests/broken_chain.log 2>&1; then \
	    cat $(CHECKS)/tests/broken_chain.log; echo "test: FAIL, the scan check passed a broken chain"; exit 1; \
	fi
	@grep "^scan\|scan: chain" $(CHECKS)/tests/broken_chain.log
	@grep "chain 1" $(CHECKS)/tests/broken_chain/scan_shift.log | grep -q "bits wrong" || \
	    { echo "test: FAIL, the simulation did not find the break in chain 1"; exit 1; }
	@echo "test: PASS, the scan check failed chain 1 and passed chain 0"

# Four-state reset check of the RTL
#
# A case folder may hold replacements for RTL files of the same name.
RESET_XCHECK_PASS ?= RESET XCHECK PASS
RESET_XCHECK_BENCH ?= tb/reset_xcheck_tb.sv
RESET_MODELS := tb/models/sram_fault_pkg.sv tb/models/fakeram7_256x32.sv tb/models/asap7_icg.sv

# $(1) output folder, $(2) case folder or empty
reset_xcheck = mkdir -p $(1); \
	echo "reset: four-state simulation of $(RESET_XCHECK_BENCH)$(if $(2), with $(2)), log in $(1)/reset_xcheck.log"; \
	$(CHECK_SIM) --top reset_xcheck_tb $(RESET_MODELS) \
	    $(foreach file,$(RTL_FILES),$(firstword $(if $(2),$(wildcard $(2)/$(notdir $(file)))) $(file))) \
	    $(RESET_XCHECK_BENCH) > $(1)/reset_xcheck.log 2>&1 || { tail -20 $(1)/reset_xcheck.log; exit 1; }; \
	grep "^$(RESET_XCHECK_PASS)" $(1)/reset_xcheck.log || \
	    { tail -20 $(1)/reset_xcheck.log; echo "reset: no pass line"; exit 1; }

check-reset-xcheck:
	@$(call reset_xcheck,$(CHECKS)/reset_xcheck,)

# The case must fail where the clean RTL passes
UNRESET_CASE := tests/cases/unreset_output

test-unreset-output: check-reset-xcheck
	@mkdir -p $(CHECKS)/tests
	@echo "test: reset check with $(UNRESET_CASE), whose ahb_hreadyout has no reset"
	@if ( $(call reset_xcheck,$(CHECKS)/tests/unreset_output,$(UNRESET_CASE)) ) > $(CHECKS)/tests/unreset_output.log 2>&1; then \
	    cat $(CHECKS)/tests/unreset_output.log; echo "test: FAIL, the reset check passed an unreset output"; exit 1; \
	fi
	@tail -5 $(CHECKS)/tests/unreset_output.log
	@echo "test: PASS, the reset check failed the unreset output"

# Bench runs in four states
#
# The sign-off command runs the bench in two states; these runs repeat every plusargs entry of
# design.json in the four-state simulator, where an unknown value cannot pass as a 0 or a 1.
BENCH_FILES = $(shell python3 -c 'import glob, json; d = json.load(open("design.json")); \
    names = [n for p in ["tb/models/asap7_icg.sv", "tb/models/fakeram7_256x32.sv"] + d["files"] + d["bench"]["files"] for n in sorted(glob.glob(p))]; \
    names = list(dict.fromkeys(names)); names.sort(key=lambda n: not n.endswith("_pkg.sv")); print(" ".join(names))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

bench-four-state:
	@mkdir -p $(CHECKS)/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(CHECKS)/bench/$$(echo $$run | tr -d '+' | tr ',=' '__').log; \
	    $(CHECK_SIM) --top miyakodori_pg_tb $(BENCH_FILES) $$args +period_ns=0.7407 > $$log 2>&1; \
	    if tail -1 $$log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	        echo "bench: $$args PASS"; \
	    else \
	        echo "bench: $$args FAIL, log in $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0
