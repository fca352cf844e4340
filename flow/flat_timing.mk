# Flat timing across the hierarchy

.PHONY: flat-timing flat-setup flat-hold

FLAT := $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_PHYSICAL_CELLS := TAPCELL_ASAP7_75t_* DECAP*_ASAP7_75t_* FILLER*_ASAP7_75t_*

# The routed head, and the top at its last stage: final once the flow writes it, else placed
FLAT_HEAD_NETLIST ?= $(HEAD_FINAL)/pg_head.v
FLAT_HEAD_SPEF ?= $(HEAD_FINAL)/pg_head.spef
TOP_FINAL ?= build/miyakodori_pg/final
FLAT_TOP_PLACED ?= $(TOP_LAYOUT)/5_place.odb

ifneq ($(wildcard $(TOP_FINAL)/miyakodori_pg.spef),)
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/miyakodori_pg.v
FLAT_TOP_SPEF ?= $(TOP_FINAL)/miyakodori_pg.spef
FLAT_TREES ?= all
else
FLAT_TOP_NETLIST ?= $(FLAT)/placed/miyakodori_pg.v
FLAT_TOP_SPEF ?= $(FLAT)/placed/miyakodori_pg.spef
FLAT_TREES ?= heads
endif

# Netlist and estimated parasitics of the placed top
# The estimate comes from the placement, so the top's long nets count as unbuffered straight wires.
# The libraries are read first because the wire values are given in their units.
$(FLAT)/placed/miyakodori_pg.v $(FLAT)/placed/miyakodori_pg.spef &: $(FLAT_TOP_PLACED)
	@mkdir -p $(@D)
	@echo "flat: netlist and estimated parasitics of $<"
	@printf '%s\n' $(foreach lib,$(SS_CELL_LIBS) $(abspath $(SRAM_LIB)),"read_liberty $(lib)") \
	    "read_db $(abspath $<)" "source $(KIT)/setRC.tcl" \
	    "estimate_parasitics -placement -spef_file $(abspath $(@D))/miyakodori_pg.spef" \
	    "write_verilog -remove_cells {$(FLAT_PHYSICAL_CELLS)} $(abspath $(@D))/miyakodori_pg.v" > $(@D)/views.tcl
	$(PNR) -exit $(@D)/views.tcl > $(@D)/views.log 2>&1 || { tail -20 $(@D)/views.log; exit 1; }

# Setup at the slow corner and hold at the fast one, in each mode, one session each
FLAT_MODES := func shift

$(FLAT)/%/flat.log: scripts/flat_timing.tcl scripts/session.tcl $(FLAT_TIMING_HOOK) constraints/miyakodori_pg.sdc \
    $(FLAT_HEAD_NETLIST) $(FLAT_HEAD_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
	@mkdir -p $(@D)
	@echo "flat timing: $(subst /, mode at ,$*), log in $@"
	@FLAT_MODE=$(word 1,$(subst /, ,$*)) FLAT_CORNER=$(word 2,$(subst /, ,$*)) FLAT_OUT=$(abspath $(@D)) \
	THREADS=$(FLAT_THREADS) FLAT_TREES=$(FLAT_TREES) \
	FLAT_HEAD_NETLIST=$(abspath $(FLAT_HEAD_NETLIST)) FLAT_HEAD_SPEF=$(abspath $(FLAT_HEAD_SPEF)) \
	FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
	FLAT_MACRO_LIBS="$(abspath $(SRAM_LIB))" FLAT_SDC=$(abspath constraints/miyakodori_pg.sdc) \
	$(PNR) -exit scripts/flat_timing.tcl > $@.run 2>&1; status=$$?; \
	grep "^flat timing\|^FIGURE" $@.run; \
	if [ $$status -ne 0 ]; then grep -q "^FIGURE" $@.run || tail -5 $@.run; exit 1; fi; mv $@.run $@

flat-setup: $(foreach mode,$(FLAT_MODES),$(FLAT)/$(mode)/SS/flat.log)
flat-hold: $(foreach mode,$(FLAT_MODES),$(FLAT)/$(mode)/FF/flat.log)
flat-timing: flat-setup flat-hold
