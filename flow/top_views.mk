# Block views for the chip

.PHONY: top-views check-top-lef test-top-lef check-top-views

TOP_ABSTRACT = build/miyakodori_pg/abstract
TOP_VIEW_CORNERS = SS TT FF
TOP_VIEWS = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_ABSTRACT)/miyakodori_pg_$(corner).lib) $(TOP_ABSTRACT)/miyakodori_pg.lef

# Timing model of the routed block, one session a corner, and its LEF from the slow corner's
$(TOP_ABSTRACT)/miyakodori_pg_%.lib: $(TOP_FINAL)/miyakodori_pg.def $(HEAD_ABSTRACT)/pg_head_%.lib \
    flow/top_abstract.tcl flow/load.tcl flow/miyakodori_pg.cfg $(TOP_SDC)
	@mkdir -p $(@D)/reports
	@echo "top views: $* corner, log in $(@D)/top_abstract_$*.log"
	@DESIGN=miyakodori_pg THREADS=1 CORNER=$* CORNERS="" FLOW_IN=$(abspath $(TOP_FINAL))/miyakodori_pg.odb \
	OUT=$(abspath $(@D)) SDC=$(abspath $(TOP_SDC)) SPEF=$(abspath $(TOP_FINAL))/miyakodori_pg.spef \
	MACRO_LEFS="$(abspath $(HEAD_ABSTRACT))/pg_head.lef" MACRO_LIBS="$(abspath $(HEAD_ABSTRACT))/pg_head_%CORNER%.lib" \
	$(PNR) -exit $(abspath flow/top_abstract.tcl) > $(@D)/top_abstract_$*.log 2>&1 || (tail -20 $(@D)/top_abstract_$*.log; exit 1)
	@grep -h "^top views:" $(@D)/top_abstract_$*.log

$(TOP_ABSTRACT)/miyakodori_pg.lef: $(TOP_ABSTRACT)/miyakodori_pg_SS.lib
	@test -f $@

top-views: $(TOP_VIEWS)

# LEF pins against the routed DEF
TOP_LEF_CHECK = python3 scripts/check_top_lef.py --def $(TOP_FINAL)/miyakodori_pg.def

check-top-lef: $(TOP_ABSTRACT)/miyakodori_pg.lef
	$(TOP_LEF_CHECK) --lef $<

# A copy of the LEF with frame_data[37] one track east must fail the check on that pin
TOP_LEF_CASE = tests/cases/top_lef_moved_pin
TOP_LEF_OUT = build/tests/top_lef_moved_pin

test-top-lef: $(TOP_ABSTRACT)/miyakodori_pg.lef
	@mkdir -p $(TOP_LEF_OUT)
	@echo "test: block LEF check on a copy of $< with frame_data[37] moved by one track"
	@python3 $(TOP_LEF_CASE)/move_pin.py $< 'frame_data[37]' $(TECH_LEF) $(TOP_LEF_OUT)/miyakodori_pg.lef
	@if $(TOP_LEF_CHECK) --lef $(TOP_LEF_OUT)/miyakodori_pg.lef > $(TOP_LEF_OUT)/check.log 2>&1; then \
	    cat $(TOP_LEF_OUT)/check.log; echo "test: FAIL, the block LEF check passed the moved pin"; exit 1; \
	fi
	@grep -E '^block lef: FAIL, differences 1: frame_data\[37\] ' $(TOP_LEF_OUT)/check.log || \
	    { cat $(TOP_LEF_OUT)/check.log; echo "test: FAIL, the block LEF check stopped for another reason"; exit 1; }
	@echo "test: PASS, the block LEF check failed the moved pin"

# Port slack through the model, against the block's own and the flat timing
# The model is timed at SS for setup and at FF for hold inside a chip netlist of one instance,
# and the flat chip at the same corners with the block's own constraints.
TOP_VIEWS_CHECK = build/miyakodori_pg/views_check
TOP_VIEWS_THREADS ?= 1
top_views_check = $(if $(filter FF,$(1)),hold,setup)

$(TOP_VIEWS_CHECK)/flat/ports_%.txt: scripts/flat_port_slack.tcl scripts/session.tcl scripts/port_slack.tcl $(FLAT_TIMING_HOOK) $(TOP_SDC) \
    $(FLAT_HEAD_NETLIST) $(FLAT_HEAD_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
	@mkdir -p $(@D)
	@echo "top views: flat port slack at $*, log in $(@D)/flat_$*.log"
	@FLAT_CORNER=$* FLAT_CHECK=$(call top_views_check,$*) THREADS=$(TOP_VIEWS_THREADS) FLAT_OUT=$(abspath $(@D)) \
	FLAT_HEAD_NETLIST=$(abspath $(FLAT_HEAD_NETLIST)) FLAT_HEAD_SPEF=$(abspath $(FLAT_HEAD_SPEF)) \
	FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
	FLAT_MACRO_LIBS="$(abspath $(SRAM_LIB))" FLAT_SDC=$(abspath $(TOP_SDC)) \
	$(PNR) -exit scripts/flat_port_slack.tcl > $(@D)/flat_$*.log 2>&1 || (tail -20 $(@D)/flat_$*.log; exit 1)
	@grep -h "^flat port slack:" $(@D)/flat_$*.log

$(TOP_VIEWS_CHECK)/model/ports_%.txt: $(TOP_ABSTRACT)/miyakodori_pg_%.lib scripts/top_model_slack.tcl scripts/session.tcl scripts/port_slack.tcl \
    tests/cases/top_views/miyakodori_pg_chip.v tests/cases/top_views/miyakodori_pg_chip.sdc
	@mkdir -p $(@D)
	@VIEW_CORNER=$* VIEW_CHECK=$(call top_views_check,$*) VIEW_LIB=$< VIEW_NETLIST=tests/cases/top_views/miyakodori_pg_chip.v \
	VIEW_ARRIVALS=$(TOP_ABSTRACT)/reports/top_arrival_$*.txt VIEW_SDC=tests/cases/top_views/miyakodori_pg_chip.sdc \
	VIEW_OUT=$(@D) $(PNR) -exit scripts/top_model_slack.tcl > $(@D)/model_$*.log 2>&1 || (tail -20 $(@D)/model_$*.log; exit 1)
	@grep -h "^model port slack:" $(@D)/model_$*.log

check-top-views: $(TOP_VIEWS) $(foreach corner,SS FF,$(TOP_VIEWS_CHECK)/flat/ports_$(corner).txt $(TOP_VIEWS_CHECK)/model/ports_$(corner).txt) \
    tests/cases/top_views/named_ports.txt
	python3 scripts/compare_top_views.py --model $(TOP_VIEWS_CHECK)/model --block $(TOP_ABSTRACT)/reports \
	    --flat $(TOP_VIEWS_CHECK)/flat --libs $(filter %.lib,$(TOP_VIEWS)) --named tests/cases/top_views/named_ports.txt \
	    --report $(TOP_VIEWS_CHECK)/compare.txt
