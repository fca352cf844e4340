# Layout stages

comma := ,
LAYOUT_THREADS ?= 8
SRAM_LEF ?= $(abspath build/platform/lef/fakeram7_256x32.lef)
SRAM_LIB ?= $(abspath build/platform/lib/fakeram7_256x32.lib)

HEAD_NETLIST ?= build/pg_head/synth/pg_head.v
HEAD_SDC ?= constraints/pg_head.sdc
HEAD_LAYOUT = build/pg_head/layout
HEAD_FINAL = build/pg_head/final
HEAD_ABSTRACT = build/pg_head/abstract
TOP_NETLIST ?= build/miyakodori_pg/synth/miyakodori_pg.v
TOP_SDC ?= constraints/miyakodori_pg.sdc
TOP_LAYOUT = build/miyakodori_pg/layout
TOP_FINAL = build/miyakodori_pg/final
LAYOUT_CORNERS = SS FF
REPAIR_CORNERS = SS FF
ABSTRACT_CORNERS = SS TT FF

# Views that each level reads beside the cells
$(HEAD_LAYOUT)/%: LAYOUT_DESIGN = pg_head
$(HEAD_LAYOUT)/%: LAYOUT_SDC = $(HEAD_SDC)
$(HEAD_LAYOUT)/%: LAYOUT_LEFS = $(SRAM_LEF)
$(HEAD_LAYOUT)/%: LAYOUT_LIBS = $(SRAM_LIB)
$(HEAD_FINAL)/%: LAYOUT_DESIGN = pg_head
$(HEAD_FINAL)/%: LAYOUT_SDC = $(HEAD_SDC)
$(HEAD_FINAL)/%: LAYOUT_LEFS = $(SRAM_LEF)
$(HEAD_FINAL)/%: LAYOUT_LIBS = $(SRAM_LIB)
$(HEAD_ABSTRACT)/%: LAYOUT_DESIGN = pg_head
$(HEAD_ABSTRACT)/%: LAYOUT_SDC = $(HEAD_SDC)
$(HEAD_ABSTRACT)/%: LAYOUT_LEFS = $(SRAM_LEF)
$(HEAD_ABSTRACT)/%: LAYOUT_LIBS = $(SRAM_LIB)
$(TOP_LAYOUT)/%: LAYOUT_DESIGN = miyakodori_pg
$(TOP_LAYOUT)/%: LAYOUT_SDC = $(TOP_SDC)
$(TOP_LAYOUT)/%: LAYOUT_LEFS = $(abspath $(HEAD_ABSTRACT))/pg_head.lef
$(TOP_LAYOUT)/%: LAYOUT_LIBS = $(abspath $(HEAD_ABSTRACT))/pg_head_%CORNER%.lib
$(TOP_FINAL)/%: LAYOUT_DESIGN = miyakodori_pg
$(TOP_FINAL)/%: LAYOUT_SDC = $(TOP_SDC)
$(TOP_FINAL)/%: LAYOUT_LEFS = $(abspath $(HEAD_ABSTRACT))/pg_head.lef
$(TOP_FINAL)/%: LAYOUT_LIBS = $(abspath $(HEAD_ABSTRACT))/pg_head_%CORNER%.lib

# Run one stage script on the previous stage's checkpoint
# $(1) script, $(2) input, $(3) stage name, $(4) corner, $(5) corners that repair sees together,
# $(6) further settings of the session
define run_layout
	mkdir -p $(@D)/reports
	$(6) STAGE=$(3) DESIGN=$(LAYOUT_DESIGN) THREADS=$(LAYOUT_THREADS) CORNER=$(4) CORNERS="$(5)" \
	FLOW_IN=$(abspath $(2)) OUT=$(abspath $(@D)) SDC=$(abspath $(LAYOUT_SDC)) \
	MACRO_LEFS="$(LAYOUT_LEFS)" MACRO_LIBS="$(LAYOUT_LIBS)" \
	$(PNR) -exit $(abspath $(1)) > $(@D)/$(3).log 2>&1 || (tail -20 $(@D)/$(3).log; exit 1)
	@grep -h "^floorplan:\|^scan:\|^place:\|^clock:\|^route:\|^eco:\|^final:" $(@D)/$(3).log || true
endef

# Content stamps of each stage's sources
# A stage's stamp holds the hash of its script, the session setup, the level's settings and its
# constraints, and is rewritten only when one of these changes in content. A stage reruns when its
# stamp or its input checkpoint is newer, so a fresh checkout over an old build reruns nothing.
LAYOUT_SETUP = flow/load.tcl
stage_sources = $(LAYOUT_SETUP) flow/$(1).cfg constraints/$(1).sdc

define stage_stamp
$(2)/.sources/$(3).sha: FORCE
	$$(call content_hash,$(4) $$(call stage_sources,$(1)),$(3))
endef
HEAD_STAGES := 1_floorplan:flow/head_floorplan.tcl 2_grid:flow/grid.tcl 3_scan:flow/scan_swap.tcl \
    4_global_place:flow/global_place.tcl 5_place:flow/place.tcl 6_clock_tree:flow/clock_tree.tcl \
    7_global_route:flow/global_route.tcl,$(HOLD_REPAIR_HOOK) 8_detail_route:flow/detail_route.tcl 9_eco:flow/eco.tcl,flow/spine.tcl,$(ROUTED_REPAIR_HOOK),$(HOLD_REPAIR_HOOK) \
    floorplan_check:scripts/check_floorplan.tcl
TOP_STAGES := 1_floorplan:flow/top_floorplan.tcl,flow/pin_order.tcl 2_grid:flow/top_grid.tcl 3_scan:flow/scan_swap.tcl \
    4_global_place:flow/global_place.tcl 5_place:flow/place.tcl \
    6_clock_tree:flow/top_clock_tree.tcl,flow/spine.tcl,$(ESTIMATE_HOOK) 7_global_route:flow/global_route.tcl,$(ESTIMATE_HOOK),$(HOLD_REPAIR_HOOK) \
    8_detail_route:flow/detail_route.tcl 9_eco:flow/eco.tcl,flow/spine.tcl,flow/open_rc.tcl,flow/open_extraction.tcl,$(ROUTED_REPAIR_HOOK),$(HOLD_REPAIR_HOOK) \
    11_hold_eco:flow/hold_eco.tcl,flow/open_rc.tcl,flow/open_extraction.tcl,$(HOLD_REPAIR_HOOK) floorplan_check:scripts/check_floorplan.tcl
$(foreach stage,$(HEAD_STAGES),$(eval $(call stage_stamp,pg_head,$(HEAD_LAYOUT),$(word 1,$(subst :, ,$(stage))),$(subst $(comma), ,$(word 2,$(subst :, ,$(stage)))))))
$(foreach stage,$(TOP_STAGES),$(eval $(call stage_stamp,miyakodori_pg,$(TOP_LAYOUT),$(word 1,$(subst :, ,$(stage))),$(subst $(comma), ,$(word 2,$(subst :, ,$(stage)))))))
$(eval $(call stage_stamp,pg_head,$(HEAD_FINAL),final,flow/final.tcl))
$(eval $(call stage_stamp,miyakodori_pg,$(TOP_FINAL),final,flow/final.tcl flow/open_rc.tcl flow/open_extraction.tcl))
$(eval $(call stage_stamp,pg_head,$(HEAD_FINAL),gds,flow/stream_gds.py))
$(eval $(call stage_stamp,miyakodori_pg,$(TOP_FINAL),gds,flow/stream_gds.py))
$(eval $(call stage_stamp,pg_head,$(HEAD_ABSTRACT),abstract,flow/abstract.tcl))

.SECONDEXPANSION:
.PRECIOUS: %/layout/1_floorplan.odb %/layout/2_grid.odb %/layout/3_scan.odb %/layout/4_global_place.odb \
    %/layout/5_place.odb %/layout/6_clock_tree.odb %/layout/7_global_route.odb %/layout/8_detail_route.odb \
    %/layout/9_eco.odb %/layout/10_eco_shift.odb %/layout/11_hold_eco.odb

$(HEAD_LAYOUT)/1_floorplan.odb: $(HEAD_NETLIST) $(HEAD_LAYOUT)/.sources/1_floorplan.sha
	$(call run_layout,flow/head_floorplan.tcl,$<,1_floorplan,SS)

$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_LAYOUT)/.sources/1_floorplan.sha \
    $(HEAD_ABSTRACT)/pg_head.lef $(foreach corner,$(LAYOUT_CORNERS),$(HEAD_ABSTRACT)/pg_head_$(corner).lib)
	$(call run_layout,flow/top_floorplan.tcl,$<,1_floorplan,SS)

$(HEAD_LAYOUT)/2_grid.odb: $(HEAD_LAYOUT)/1_floorplan.odb $(HEAD_LAYOUT)/.sources/2_grid.sha
	$(call run_layout,flow/grid.tcl,$<,2_grid,SS)

# The top's grid adds the via stacks onto the heads' pins
$(TOP_LAYOUT)/2_grid.odb: $(TOP_LAYOUT)/1_floorplan.odb $(TOP_LAYOUT)/.sources/2_grid.sha
	$(call run_layout,flow/top_grid.tcl,$<,2_grid,SS)

%/layout/3_scan.odb: %/layout/2_grid.odb %/layout/.sources/3_scan.sha
	$(call run_layout,flow/scan_swap.tcl,$<,3_scan,SS)

%/layout/4_global_place.odb: %/layout/3_scan.odb %/layout/.sources/4_global_place.sha
	$(call run_layout,flow/global_place.tcl,$<,4_global_place,SS)

%/layout/5_place.odb: %/layout/4_global_place.odb %/layout/.sources/5_place.sha
	$(call run_layout,flow/place.tcl,$<,5_place,SS)

# Clock tree, routing and the final checkpoint repair at the slow and fast corners together
$(HEAD_LAYOUT)/6_clock_tree.odb: $(HEAD_LAYOUT)/5_place.odb $(HEAD_LAYOUT)/.sources/6_clock_tree.sha
	$(call run_layout,flow/clock_tree.tcl,$<,6_clock_tree,SS,$(REPAIR_CORNERS))

# The top's tree takes the heads' insertion delay from their views
$(TOP_LAYOUT)/6_clock_tree.odb: $(TOP_LAYOUT)/5_place.odb $(TOP_LAYOUT)/.sources/6_clock_tree.sha
	$(call run_layout,flow/top_clock_tree.tcl,$<,6_clock_tree,SS,$(REPAIR_CORNERS))

%/layout/7_global_route.odb: %/layout/6_clock_tree.odb %/layout/.sources/7_global_route.sha
	$(call run_layout,flow/global_route.tcl,$<,7_global_route,SS,$(REPAIR_CORNERS))

%/layout/8_detail_route.odb: %/layout/7_global_route.odb %/layout/.sources/8_detail_route.sha
	$(call run_layout,flow/detail_route.tcl,$<,8_detail_route,SS,$(REPAIR_CORNERS))

# Timing repair on the routed layout, as an engineering change of its own
%/layout/9_eco.odb: %/layout/8_detail_route.odb %/layout/.sources/9_eco.sha
	$(call run_layout,flow/eco.tcl,$<,9_eco,SS,$(REPAIR_CORNERS))

# Hold and removal repair in shift mode, on the functional repair's result
%/layout/10_eco_shift.odb: %/layout/9_eco.odb %/layout/.sources/9_eco.sha
	$(call run_layout,flow/eco.tcl,$<,10_eco_shift,SS,$(REPAIR_CORNERS),SIGNOFF_MODE=shift)

# Final layout, netlist and parasitics of the head
$(HEAD_FINAL)/pg_head.def: $(HEAD_LAYOUT)/10_eco_shift.odb $(HEAD_FINAL)/.sources/final.sha
	$(call run_layout,flow/final.tcl,$<,final,SS,$(REPAIR_CORNERS))

$(HEAD_FINAL)/pg_head.odb $(HEAD_FINAL)/pg_head.v: $(HEAD_FINAL)/pg_head.def
	test -f $@

# Final layout, netlist and parasitics of the top
# Hold repair of the top on the open extraction, as an engineering change of its own
$(TOP_LAYOUT)/11_hold_eco.odb: $(TOP_LAYOUT)/10_eco_shift.odb $(TOP_LAYOUT)/.sources/11_hold_eco.sha
	$(call run_layout,flow/hold_eco.tcl,$<,11_hold_eco,SS,$(REPAIR_CORNERS))

$(TOP_FINAL)/miyakodori_pg.def: $(TOP_LAYOUT)/11_hold_eco.odb $(TOP_FINAL)/.sources/final.sha
	$(call run_layout,flow/final.tcl,$<,final,SS,$(REPAIR_CORNERS))

$(TOP_FINAL)/miyakodori_pg.odb $(TOP_FINAL)/miyakodori_pg.v: $(TOP_FINAL)/miyakodori_pg.def
	test -f $@

# GDS from the routed DEF and the cells' own layouts; the SRAMs have none and stay empty cells
CELL_GDS = $(foreach flavor,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_EMPTY = fakeram*

$(HEAD_FINAL)/pg_head.gds: $(HEAD_FINAL)/pg_head.def $(HEAD_FINAL)/.sources/gds.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py -rd def=$(abspath $<) -rd gds=$(abspath $@) \
	    -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	    -rd cells="$(CELL_GDS)" -rd empty="$(GDS_EMPTY)" > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep -h "^gds:" $(@D)/gds.log

# The top's GDS takes each head's from its own run
$(TOP_FINAL)/miyakodori_pg.gds: $(TOP_FINAL)/miyakodori_pg.def $(HEAD_FINAL)/pg_head.gds $(HEAD_ABSTRACT)/pg_head.lef $(TOP_FINAL)/.sources/gds.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/stream_gds.py -rd def=$(abspath $<) -rd gds=$(abspath $@) \
	    -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(abspath $(HEAD_ABSTRACT))/pg_head.lef" \
	    -rd cells="$(CELL_GDS) $(abspath $(HEAD_FINAL))/pg_head.gds" -rd empty="$(GDS_EMPTY)" > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)
	@grep -h "^gds:" $(@D)/gds.log

# Views of the routed head for the top, one session a corner
$(HEAD_ABSTRACT)/pg_head_%.lib: $(HEAD_FINAL)/pg_head.odb $(HEAD_ABSTRACT)/.sources/abstract.sha
	$(call run_layout,flow/abstract.tcl,$<,abstract_$*,$*)

$(HEAD_ABSTRACT)/pg_head.lef: $(HEAD_ABSTRACT)/pg_head_SS.lib
	test -f $@

# Pictures of the placed levels
PICTURE_WIDTH = 1200
$(TOP_LAYOUT)/placed.png: PICTURE_WIDTH = 4800
%/layout/placed.png: %/layout/5_place.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(abspath $*/layout/5_place.def) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	PICTURE_LEFS="$(LAYOUT_LEFS)" QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit scripts/layout_picture.tcl > $*/layout/picture.log 2>&1

# Floorplan check of each placed level
%/layout/floorplan_check.txt: %/layout/5_place.odb %/layout/.sources/floorplan_check.sha
	$(call run_layout,scripts/check_floorplan.tcl,$<,floorplan_check,SS)
	grep "^floorplan check" $(@D)/floorplan_check.log > $@

.PHONY: head-layout top-layout layout
head-layout: $(HEAD_FINAL)/pg_head.gds $(HEAD_ABSTRACT)/pg_head.lef \
    $(foreach corner,$(ABSTRACT_CORNERS),$(HEAD_ABSTRACT)/pg_head_$(corner).lib) \
    $(HEAD_LAYOUT)/placed.png $(HEAD_LAYOUT)/floorplan_check.txt
top-layout: $(TOP_FINAL)/miyakodori_pg.gds $(TOP_LAYOUT)/placed.png $(TOP_LAYOUT)/floorplan_check.txt
layout: head-layout top-layout

# Pictures of the routed levels for the documents, committed in runs/pictures
#
# They read the layouts that are built and never rebuild them, so that a picture taken beside a
# sign-off run leaves its inputs alone.
HEAD_UNITS = {u_raster*} {u_gather*} {u_queue*} {u_lane*} {u_mbist*} {u_trajectory*} {u_packer*} {u_filter* u_csr*}
TOP_UNITS = {u_warp*} {u_mesh_store*} {u_csr_hub*} {u_broadcast*} {u_quad_input*} \
    {u_bridge* u_ahb_slave* u_core_reset* u_fabric_reset_sync* u_core_reset_sync* scan_lockup*} {hold*} \
    {clock_* clkbuf_*}
CONGESTION_ADJUSTMENTS = M2=0.2 M3=0.2 M4=0.2 M5=0.2 M6=0.2 M7=0.2
.PHONY: pictures
pictures: runs/pictures/pg_head_routed.png runs/pictures/miyakodori_pg_routed.png runs/pictures/miyakodori_pg_congestion.png
define picture_rule
runs/pictures/$(1)_routed.png: scripts/unit_picture.tcl FORCE
	test -f build/$(1)/final/$(1).def
	PICTURE_DEF=$$(abspath build/$(1)/final/$(1).def) PICTURE_PNG=$$(abspath $$@) PICTURE_WIDTH=$(2) \
	PICTURE_LEFS="$(3)" PICTURE_UNITS="$(4)" QT_QPA_PLATFORM=offscreen \
	openroad -gui -no_splash -exit scripts/unit_picture.tcl > build/$(1)/final/picture.log 2>&1
	grep "^picture:" build/$(1)/final/picture.log
endef
$(eval $(call picture_rule,pg_head,500,$(abspath $(SRAM_LEF)),$(HEAD_UNITS)))
$(eval $(call picture_rule,miyakodori_pg,1800,$(abspath $(HEAD_ABSTRACT))/pg_head.lef,$(TOP_UNITS)))
runs/pictures/miyakodori_pg_congestion.png: scripts/congestion_picture.py FORCE
	test -f $(TOP_LAYOUT)/7_global_route.guide
	$(PYTHON_EXE) scripts/congestion_picture.py $(TOP_LAYOUT)/7_global_route.guide $(TOP_LAYOUT)/5_place.def \
	    $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $@ $(CONGESTION_ADJUSTMENTS) \
	    $(abspath $(HEAD_ABSTRACT))/pg_head.lef

# Clock offsets and hold buffers across the heads' edge on the routed top, one session a corner
CROSS_DIR = build/miyakodori_pg/cross_partition
CROSS_CORNERS = SS TT FF
$(CROSS_DIR)/clock_%.txt: $(TOP_FINAL)/miyakodori_pg.def scripts/cross_partition.tcl
	@mkdir -p $(@D)
	@echo "cross partition: $* corner, log in $(@D)/session_$*.log"
	DESIGN=miyakodori_pg THREADS=1 CORNER=$* CORNERS="" FLOW_IN=$(abspath $(TOP_FINAL))/miyakodori_pg.odb \
	OUT=$(abspath $(@D)) SDC=$(abspath $(TOP_SDC)) SPEF=$(abspath $(TOP_FINAL))/miyakodori_pg.spef \
	MACRO_LEFS="$(abspath $(HEAD_ABSTRACT))/pg_head.lef" MACRO_LIBS="$(abspath $(HEAD_ABSTRACT))/pg_head_%CORNER%.lib" \
	REPORT_DIR=$(abspath $(@D)) BREAKDOWN=$(if $(filter FF,$*),1,0) \
	$(PNR) -exit scripts/cross_partition.tcl > $(@D)/session_$*.log 2>&1 || (tail -20 $(@D)/session_$*.log; exit 1)
	@grep -h "^clock\|^hold" $(@D)/session_$*.log

.PHONY: cross-partition
cross-partition: $(foreach corner,$(CROSS_CORNERS),$(CROSS_DIR)/clock_$(corner).txt)

# Hold trace of the top by group of paths: the routed top's chains of hold buffers, and the ends
# that miss hold before repair, on the global-route estimates that the repair sees and on the
# layout routed without repair. Routed layouts are timed on the open extraction, which sign-off
# shares. Each session takes one corner.
TRACE_DIR = build/miyakodori_pg/hold_trace
TRACE_THREADS ?= 4
trace_session = DESIGN=miyakodori_pg THREADS=$(TRACE_THREADS) CORNERS="" OUT=$(abspath $(TRACE_DIR)) \
	SDC=$(abspath $(TOP_SDC)) REPORT_DIR=$(abspath $(TRACE_DIR)) MACRO_LEFS="$(abspath $(HEAD_ABSTRACT))/pg_head.lef" \
	MACRO_LIBS="$(abspath $(HEAD_ABSTRACT))/pg_head_%CORNER%.lib"
$(TRACE_DIR)/hold_trace_final_%.txt: $(TOP_LAYOUT)/11_hold_eco.odb scripts/hold_trace.tcl
	@mkdir -p $(@D)
	@echo "hold trace: routed top at $*, log in $(@D)/final_$*.log"
	$(trace_session) CORNER=$* LABEL=final FLOW_IN=$(abspath $<) \
	SPEF=$(abspath $(TOP_LAYOUT))/reports/11_hold_eco_after.spef \
	$(PNR) -exit scripts/hold_trace.tcl > $(@D)/final_$*.log 2>&1 || (tail -20 $(@D)/final_$*.log; exit 1)
$(TRACE_DIR)/hold_trace_estimated_%.txt: $(TOP_LAYOUT)/6_clock_tree.odb scripts/hold_trace.tcl
	@mkdir -p $(@D)
	@echo "hold trace: estimates before repair at $*, log in $(@D)/estimated_$*.log"
	$(trace_session) CORNER=$* LABEL=estimated FLOW_IN=$(abspath $<) ROUTE=1 JUDGE=ends STAGE=7_global_route \
	$(PNR) -exit scripts/hold_trace.tcl > $(@D)/estimated_$*.log 2>&1 || (tail -20 $(@D)/estimated_$*.log; exit 1)
$(TRACE_DIR)/hold_trace_unrepaired_%.txt: $(TOP_LAYOUT)/6_clock_tree.odb scripts/hold_trace.tcl
	@mkdir -p $(@D)
	@echo "hold trace: routed without repair at $*, log in $(@D)/unrepaired_$*.log"
	$(trace_session) CORNER=$* LABEL=unrepaired FLOW_IN=$(abspath $<) ROUTE=2 JUDGE=ends \
	$(PNR) -exit scripts/hold_trace.tcl > $(@D)/unrepaired_$*.log 2>&1 || (tail -20 $(@D)/unrepaired_$*.log; exit 1)

.PHONY: hold-trace
hold-trace: $(TRACE_DIR)/hold_trace_final_FF.txt $(TRACE_DIR)/hold_trace_final_SS.txt $(TRACE_DIR)/hold_trace_estimated_SS.txt \
    $(TRACE_DIR)/hold_trace_estimated_FF.txt $(TRACE_DIR)/hold_trace_unrepaired_FF.txt $(TRACE_DIR)/hold_trace_unrepaired_SS.txt
	@cat $^
