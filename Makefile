# Miyakodori-PG build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all setup synth synth-head synth-top test-withdrawn-macro check-config \
        early early-head early-top signoff signoff-head signoff-top release clean-synth FORCE

include tools/tools.mk

TOP := miyakodori_pg
HEAD := pg_head
LEVELS := $(HEAD) $(TOP)
THREADS ?= 4

BUILD := build
STAMPS := $(BUILD)/stamps
PLATFORM := $(BUILD)/platform
KIT := $(FLOW_HOME)/platforms/asap7

all: synth

# Sources: the package first, then every other file under rtl/
RTL_FILES := rtl/pg_pkg.sv $(filter-out rtl/pg_pkg.sv,$(sort $(shell find rtl -name '*.sv')))

# Each level's own sources; the head reads no file of the top, so an edit there leaves it alone
$(HEAD)_RTL_FILES := rtl/pg_pkg.sv $(sort $(shell find rtl/lib rtl/head -name '*.sv'))
$(TOP)_RTL_FILES := $(RTL_FILES)

# Standard cells at the slow corner: LVT and SLVT, and the RVT clock gate that the RTL instantiates
CELL_GROUPS := SEQ INVBUF SIMPLE AO OA
cell_libs = $(foreach flavor,$(2),$(foreach group,$(CELL_GROUPS), \
    $(firstword $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_$(1)_nldm_2*.lib*))))
SS_CELL_LIBS := $(call cell_libs,SS,LVT SLVT) $(call cell_libs,SS,RVT)
TECH_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavor,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

# Cells that synthesis and repair leave alone: the platform's crowded small cells, scan flops and
# clock gates (placed by the flow or the RTL), flops without a scan twin, and latches
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R

# Macros of the design, from the run-time macro set
MACROS := fakeram7_256x32
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM)/lib/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)

# Content stamps
#
# A stamp's .sha file holds the hash of a stage's inputs and settings, and is rewritten only when
# that hash changes, so a stage reruns when its inputs change in content and not when a date moves.
define content_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Technology setup
KIT_MACRO_FILES = $(sort $(wildcard $(KIT)/lef/fake*.lef $(KIT)/lib/NLDM/fake*.lib $(KIT)/gds/fake*.gds))

$(STAMPS)/platform.sha: FORCE
	$(call content_hash,scripts/setup_platform.tcl $(KIT_MACRO_FILES),$(KIT))

$(STAMPS)/platform: $(STAMPS)/platform.sha
	@echo "setup: building the run-time macro set in $(PLATFORM)"
	@tclsh scripts/setup_platform.tcl $(KIT) $(PLATFORM)
	@touch $@

# Elaborate a design against the run-time cells and macros; a withdrawn macro stops it here
ELAB_LIBS = $(SS_CELL_LIBS) $(sort $(wildcard $(PLATFORM)/lib/*.lib))

define elab_rules
$(STAMPS)/elab-$(1).sha: FORCE $(STAMPS)/platform.sha
	$$(call content_hash,$(2) $(STAMPS)/platform.sha tools/elaborate.sh,$(1) $(3))

$(STAMPS)/elab-$(1): $(STAMPS)/elab-$(1).sha $(STAMPS)/platform
	@ELAB_LIBS="$$(ELAB_LIBS)" $$(ELABORATE) $(1) $(3) $(PLATFORM)/withdrawn.txt $(2)
	@touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call elab_rules,$(level),$($(level)_RTL_FILES),$(BUILD)/$(level)/setup)))

setup: $(STAMPS)/elab-$(TOP) $(STAMPS)/elab-$(HEAD)

# A design that instantiates the withdrawn macro must fail at setup
WITHDRAWN_CASE := tests/cases/withdrawn_macro
WITHDRAWN_LOG := $(BUILD)/tests/withdrawn_macro/make.log
$(eval $(call elab_rules,withdrawn_case,$(wildcard $(WITHDRAWN_CASE)/*.sv),$(BUILD)/tests/withdrawn_macro))

test-withdrawn-macro: $(STAMPS)/platform
	@mkdir -p $(dir $(WITHDRAWN_LOG))
	@echo "test: setup on $(WITHDRAWN_CASE), which instantiates fakeram_256x64"
	@if $(MAKE) --no-print-directory $(STAMPS)/elab-withdrawn_case > $(WITHDRAWN_LOG) 2>&1; then \
	    echo "test: FAIL, setup accepted the withdrawn macro"; exit 1; \
	fi
	@grep "fakeram_256x64 is withdrawn from the macro set" $(WITHDRAWN_LOG) || \
	    { echo "test: FAIL, setup stopped without naming the withdrawn macro"; cat $(WITHDRAWN_LOG); exit 1; }
	@echo "test: PASS, setup stopped on the withdrawn macro"

# Synthesis at the slow corner, one level at a time
#
# The top takes the head as a black box by its abstract's slow view, so the head's layout comes
# first. A top synthesized by the head's port list alone would depend on the order of the build.
HEAD_ABSTRACT_LIB ?= $(BUILD)/$(HEAD)/abstract/$(HEAD)_SS.lib
SDC_DIR := /opt/signoff

synth_settings = $(1) $(SS_CELL_LIBS) $(DONT_USE_CELLS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE) $(2)

$(HEAD)_SYNTH_MACRO_LIBS = $(MACRO_LIBS)
$(HEAD)_SYNTH_VIEWS =
$(HEAD)_SYNTH_BLACKBOXES = none
$(HEAD)_SYNTH_RESETS = core_srst_n
$(TOP)_SYNTH_MACRO_LIBS = $(HEAD_ABSTRACT_LIB)
$(TOP)_SYNTH_VIEWS = $(HEAD_ABSTRACT_LIB)
$(TOP)_SYNTH_BLACKBOXES = $(HEAD)
$(TOP)_SYNTH_RESETS = core_rst_n fabric_rst_n

define synth_rules
$(STAMPS)/synth-$(1).sha: FORCE $(STAMPS)/platform.sha $$($(1)_SYNTH_VIEWS)
	$$(call content_hash,$$($(1)_RTL_FILES) constraints/$(1).sdc tools/synth.tcl $$(STAMPS)/platform.sha $$($(1)_SYNTH_VIEWS),$$(call synth_settings,$(1),$$($(1)_SYNTH_BLACKBOXES)))

$(BUILD)/$(1)/synth/$(1).v: $(STAMPS)/synth-$(1).sha $(STAMPS)/elab-$(1)
	@mkdir -p $$(@D)
	@echo "synth: $(1), log in $$(@D)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_FILES="$$($(1)_RTL_FILES)" \
	SYNTH_LIBS="$$(SS_CELL_LIBS)" SYNTH_MACRO_LIBS="$$($(1)_SYNTH_MACRO_LIBS)" \
	SYNTH_LEFS="$$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS)" SYNTH_DONT_USE="$$(DONT_USE_CELLS)" \
	SYNTH_BLACKBOXES="$$($(1)_SYNTH_BLACKBOXES)" SYNTH_RESETS="$$($(1)_SYNTH_RESETS)" \
	SYNTH_SDC=constraints/$(1).sdc SYNTH_SDC_DIR=$$(SDC_DIR) SYNTH_THREADS=$$(THREADS) \
	SYNTH_EFFORT=$$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$$(SYNTH_LEAK_PRICE) \
	$$(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $$(@D)/synth.log || true
	@cat $$(@D)/cells_by_unit.txt $$(@D)/cells_by_flavor.txt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

synth-head: $(BUILD)/$(HEAD)/synth/$(HEAD).v
synth-top: $(BUILD)/$(TOP)/synth/$(TOP).v
synth: synth-head synth-top

clean-synth:
	rm -rf $(BUILD)/$(HEAD)/synth $(BUILD)/$(TOP)/synth $(STAMPS)/synth-*

# Sign-off configuration and early checks
check-config:
	@for level in $(LEVELS); do \
	    echo "signoff: validate signoff/$$level.toml"; \
	    signoff validate signoff/$$level.toml || exit 1; \
	    signoff run signoff/$$level.toml --only lock,design --out $(BUILD)/signoff-only/$$level || exit 1; \
	done

early-head: $(BUILD)/$(HEAD)/synth/$(HEAD).v
	signoff run signoff/$(HEAD).toml --early $< --out $(BUILD)/signoff-early/$(HEAD)

early-top: $(BUILD)/$(TOP)/synth/$(TOP).v
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff-early/$(TOP)

early: early-head early-top

# Physical stages of both levels
-include flow/flow.mk
include tools/checks.mk
include tools/equiv.mk
include flow/flat_timing.mk
include flow/handoff_sdc.mk
include flow/top_views.mk

# Whole sign-off, the head first since the top takes its views and its run
#
# A design that instantiates the withdrawn macro must fail at setup, and is tried first. Each
# level's run writes its figures to runs/signoff.csv. The project's own checks and flat
# timing follow the top's run, since neither may share the machine with it, and run even when a
# sign-off run fails, so that one make call gives every verdict.
SIGNOFF_FLAGS ?= --record
signoff-head: head-layout
	signoff run signoff/$(HEAD).toml $(SIGNOFF_FLAGS)

signoff-top: signoff-head top-layout
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS)

# Release: both levels' sign-off under the release bars, which compare the run's figures with the
# committed runs/signoff.csv and accept no open item, then the hand-off views of the same build
release:
	status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

signoff:
	status=0; \
	$(MAKE) test-withdrawn-macro || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status

FORCE:

# Continuous integration
#
# Every landing runs the function checks at both levels beside the flow at full size through
# detailed routing, then gates each routed level, runs the early constraint checks on each placed
# level, proves each level's last netlist equal to its RTL, and runs the project's own checks.
CI_OUT := $(BUILD)/signoff-ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-physical ci-early ci-flow-gate bench

# The self-checking testbench of both levels, as the sign-off command runs it
bench: setup
	$(MAKE) --no-print-directory ci-function CI_FUNCTION_CHECKS=design,bench CI_OUT=$(BUILD)/bench
ci-function:
	@for level in $(LEVELS); do \
	    echo "ci: signoff $(CI_FUNCTION_CHECKS) on $$level"; \
	    signoff run signoff/$$level.toml --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/$$level \
	        > $(BUILD)/ci-function-$$level.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF" $(BUILD)/ci-function-$$level.log; \
	    test $$status -eq 0 || exit 1; \
	done

ci-early: layout
	signoff run signoff/$(HEAD).toml --early $(HEAD_LAYOUT)/5_place.def --out $(BUILD)/signoff-early/$(HEAD)
	signoff run signoff/$(TOP).toml --early $(TOP_LAYOUT)/5_place.def --out $(BUILD)/signoff-early/$(TOP)

ci-flow-gate: layout
	tclsh scripts/flow_gate.tcl $(HEAD) $(BUILD)/$(HEAD)/final/final.log signoff/pending
	tclsh scripts/flow_gate.tcl $(TOP) $(BUILD)/$(TOP)/final/final.log signoff/pending

ci-physical:
	$(MAKE) --no-print-directory -j1 layout
	$(MAKE) --no-print-directory -j1 ci-flow-gate handoff test-pin-order test-top-lef check-handoff-sdc test-handoff-sdc \
	    check-top-views ci-early checks test-checks equiv test-equiv-changed-gate test-equiv-head-changed-gate

ci: setup test-withdrawn-macro check-config
	$(MAKE) --no-print-directory -j2 ci-function ci-physical
	@echo "ci: every step passed"

# Hand-off views, gathered from the routed levels of this build
#
# The folder is emptied first, so that the manifest describes exactly one build.
HANDOFF := $(BUILD)/handoff

# The constraints go out one file a level, mode and corner, with the reference registers written
# in, since the project's own SDC takes them from the sign-off installation's procedures.
HANDOFF_SDC_FILES = $(foreach level,$(HEAD) $(TOP),$(foreach mode,func shift,$(foreach corner,SS TT FF, \
    $(BUILD)/$(level)/handoff/$(level)_$(mode)_$(corner).sdc)))

.PHONY: handoff
handoff: layout
	$(MAKE) --no-print-directory handoff-sdc top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/$(TOP)/final/$(TOP).gds $(BUILD)/$(TOP)/final/$(TOP).v $(BUILD)/$(TOP)/final/$(TOP).spef \
	    $(BUILD)/$(TOP)/final/$(TOP).def $(HANDOFF)/
	cp $(TOP_ABSTRACT)/$(TOP).lef $(TOP_ABSTRACT)/$(TOP)_SS.lib $(TOP_ABSTRACT)/$(TOP)_TT.lib \
	    $(TOP_ABSTRACT)/$(TOP)_FF.lib $(HANDOFF)/
	cp $(BUILD)/$(HEAD)/final/$(HEAD).gds $(BUILD)/$(HEAD)/final/$(HEAD).v $(BUILD)/$(HEAD)/final/$(HEAD).spef $(HANDOFF)/
	cp $(BUILD)/$(HEAD)/abstract/$(HEAD).lef $(BUILD)/$(HEAD)/abstract/$(HEAD)_SS.lib \
	    $(BUILD)/$(HEAD)/abstract/$(HEAD)_TT.lib $(BUILD)/$(HEAD)/abstract/$(HEAD)_FF.lib $(HANDOFF)/
	cp $(HANDOFF_SDC_FILES) flow/pin_order.tcl runs/runs.rst runs/signoff.csv $(HANDOFF)/
	python3 scripts/pin_table.py $(PIN_DEF) --out $(PIN_TABLE)
	$(PIN_CHECK) $(PIN_TABLE)
	$(TOP_LEF_CHECK) --lef $(HANDOFF)/$(TOP).lef
	python3 scripts/handoff_manifest.py $(HANDOFF) --top $(TOP) --head $(HEAD)

# Pin order of the routed top
#
# The table is listed from the routed DEF, and the check compares it with the flow's lists, the
# interface specification and the heads' placement. With only the DEF at hand, as in a copied
# build, pass -o $(PIN_DEF) so that make does not try to rebuild the layout behind it.
PIN_DEF := $(BUILD)/$(TOP)/final/$(TOP).def
PIN_TABLE := $(HANDOFF)/pin_order.txt
PIN_CHECK = python3 scripts/check_pin_order.py --def $(PIN_DEF) --lef $(BUILD)/$(HEAD)/abstract/$(HEAD).lef \
    --pin-order flow/pin_order.tcl --head $(HEAD)

.PHONY: pin-order test-pin-order
$(PIN_TABLE): $(PIN_DEF) scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py $< --out $@

pin-order: $(PIN_TABLE)
	$(PIN_CHECK) $(PIN_TABLE)

# A copy of the table with two data bits of head 1 swapped must fail the check
PIN_SWAP_CASE := tests/cases/pin_order_swapped
PIN_SWAP_OUT := $(BUILD)/tests/pin_order_swapped

test-pin-order: $(PIN_TABLE)
	@mkdir -p $(PIN_SWAP_OUT)
	@echo "test: pin order check on a copy of $(PIN_TABLE) with frame_data[36] and frame_data[37] swapped"
	@python3 $(PIN_SWAP_CASE)/swap_pins.py $(PIN_TABLE) 'frame_data[36]' 'frame_data[37]' $(PIN_SWAP_OUT)/pin_order.txt
	@if $(PIN_CHECK) $(PIN_SWAP_OUT)/pin_order.txt > $(PIN_SWAP_OUT)/check.log 2>&1; then \
	    cat $(PIN_SWAP_OUT)/check.log; echo "test: FAIL, the pin order check passed the swapped table"; exit 1; \
	fi
	@grep -E '^pin order: FAIL, .*frame_data\[3[67]\]' $(PIN_SWAP_OUT)/check.log || \
	    { cat $(PIN_SWAP_OUT)/check.log; echo "test: FAIL, the pin order check stopped for another reason"; exit 1; }
	@echo "test: PASS, the pin order check failed the swapped table"
