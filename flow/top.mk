# Top clock tree, routes and GDS

# Stage settings of the top after placement
TOP_STAGE_ENV = MIN_CLOCK_LAYER=M4 CLOCK_PORT=clk ROUTING_ADJUSTMENT=0.25 HOLD_MARGIN=10 \
  CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L CTS_MAX_SKEW=40 \
  CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"

# Slice views of the routed slice, with its insertion delay in every arc
# The slice's own build makes them; no rule here rebuilds them.
SLICE_VIEWS ?= $(SLICE)/views

TOP_VIEWS := $(foreach corner,SS TT FF,$(SLICE_VIEWS)/dtc_slice_$(corner).lib) $(SLICE_VIEWS)/dtc_slice.lef

# Stamp the views' content without making them prerequisites, so that views
# from the slice's own build are read as they stand and never rebuilt from here
$(TOP)/slice_views.md5: FORCE
	@md5sum $(TOP_VIEWS) | cmp -s - $@ 2>/dev/null || md5sum $(TOP_VIEWS) > $@

# Layout session of a top stage after placement
# $(call top_stage,SCRIPT,STAGE,INPUT STAGE)
top_stage = export SLICE_BUILD=$(SLICE_VIEWS) $(TOP_STAGE_ENV) && \
  $(call pnr_stage,dtc,$(TOP),$(1),$(2),$(3))

TOP_FLOW := flow/setup.tcl flow/checks.tcl flow/top_room.tcl flow/common.cfg flow/dtc.cfg \
  constraints/dtc.sdc constraints/dtc_flow.sdc
top_inputs = $(call stamp,$(TOP_FLOW) $(1)) $(TOP)/slice_views.md5

# Clock trees
$(TOP)/4_1_cts.odb $(TOP)/4_1_cts.def &: $(call top_inputs,flow/top_clock_tree.tcl $(TOP)/3_place.odb)
	@$(call top_stage,top_clock_tree,4_1_cts,3_place)

# Clock arrivals at each corner: the slice pins plus the slice's own insertion, against the spine's registers
# $(call top_clock_report,STAGE,CORNER[,SPEF])
top_clock_report = export SLICE_BUILD=$(SLICE_VIEWS) $(TOP_STAGE_ENV) && $(call pnr_env,dtc,$(TOP)) \
  INPUT_DB=$(TOP)/$(1).odb CORNER=$(2) CLOCK_REPORT=$(TOP)/$(1)_clock_$(2).txt $(if $(3),REPORT_SPEF=$(3)) && \
  echo "layout: dtc clock report $(1) $(2)" && \
  $(PNR_STAGE) flow/top_clock_report.tcl $(TOP)/$(1)_clock_$(2).log $(SIDE_THREADS) > $(TOP)/$(1)_clock_$(2).out 2>&1

$(TOP)/4_1_cts_clock_%.txt: $(call top_inputs,flow/top_clock_report.tcl $(TOP)/4_1_cts.odb)
	@$(call top_clock_report,4_1_cts,$*)

$(TOP)/4_cts.odb $(TOP)/4_cts.def &: $(call top_inputs,flow/top_clock_repair.tcl $(TOP)/4_1_cts.odb)
	@$(call top_stage,top_clock_repair,4_cts,4_1_cts)

$(TOP)/4_cts_clock_%.txt: $(call top_inputs,flow/top_clock_report.tcl $(TOP)/4_cts.odb)
	@$(call top_clock_report,4_cts,$*)

# Global route and its congestion map
# Detailed routing starts only from a route without overflow, since the
# global route stops on it, and after the map is drawn.
$(TOP)/5_1_grt.odb $(TOP)/5_1_grt.def $(TOP)/5_1_grt.guide &: $(call top_inputs,flow/top_global_route.tcl $(TOP)/4_cts.odb)
	@$(call top_stage,top_global_route,5_1_grt,4_cts)

$(TOP)/5_1_grt_congestion.png: $(call stamp,flow/congestion_map.py $(TOP)/5_1_grt.odb)
	. flow/dtc.cfg && $(PYTHON) flow/congestion_map.py --report $(TOP)/5_1_grt_congestion.rpt \
	  --width $$DIE_WIDTH --height $$DIE_HEIGHT --scale 2 --out $@

# Detailed route, with the slice's stage script
$(TOP)/5_2_route.odb $(TOP)/5_2_route.def &: $(call top_inputs,flow/detail_route.tcl $(TOP)/5_1_grt.odb) \
    $(TOP)/5_1_grt_congestion.png
	@$(call top_stage,detail_route,5_2_route,5_1_grt)

# Timing repair on the routed database at both corners, then the finish with
# fill and the final checks, both with the slice's stage helpers
$(TOP)/5_3_eco.odb $(TOP)/5_3_eco.def &: $(call top_inputs,flow/corners.tcl flow/top_route_eco.tcl $(TOP)/5_2_route.odb)
	@$(call top_stage,top_route_eco,5_3_eco,5_2_route)

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v &: $(call top_inputs,flow/corners.tcl flow/finish.tcl $(TOP)/5_3_eco.odb)
	@$(call top_stage,finish,6_final,5_3_eco)

# GDS: the top's cells and wires, the slice's final GDS at each of its eight
# places, and the kit's cells, with the kit's layer map; the SRAMs have no
# layout in the kit and stay empty
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_CELL_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS := $(foreach vt,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_GDS ?= $(SLICE)/6_final.gds
PYTHON_EXE ?= python3

$(TOP)/6_final.gds: $(call stamp,flow/top_gds.py $(TOP)/6_final.def $(SLICE_GDS))
	@echo "gds: dtc with $(SLICE_GDS)"
	@$(PYTHON_EXE) flow/top_gds.py --def $(TOP)/6_final.def --lyt $(TOP_KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_CELL_LEFS) $(SLICE_VIEWS)/dtc_slice.lef) $(addprefix --gds ,$(SLICE_GDS) $(TOP_CELL_GDS)) \
	  --allow-empty 'fakeram_*' --out $@ > $(TOP)/6_final_gds.log 2>&1 || { tail -5 $(TOP)/6_final_gds.log; exit 1; }

# Timing of a stage at one corner: placement estimates up to the tree,
# extracted wires after routing
# $(call top_timing_report,STAGE,CORNER,SPEF)
top_timing_report = export SLICE_BUILD=$(SLICE_VIEWS) $(TOP_STAGE_ENV) && $(call pnr_env,dtc,$(TOP)) \
  INPUT_DB=$(TOP)/$(1).odb CORNER=$(2) TIMING_REPORT=$(TOP)/$(1)_timing_$(2).txt $(if $(3),REPORT_SPEF=$(3)) && \
  echo "layout: dtc timing $(1) $(2)" && \
  $(PNR_STAGE) flow/top_timing_report.tcl $(TOP)/$(1)_timing_$(2).log $(SIDE_THREADS) > $(TOP)/$(1)_timing_$(2).out 2>&1

$(TOP)/4_cts_timing_%.txt: $(call top_inputs,flow/top_timing_report.tcl $(TOP)/4_cts.odb)
	@$(call top_timing_report,4_cts,$*)

$(TOP)/6_final_timing_%.txt: $(call top_inputs,flow/top_timing_report.tcl $(TOP)/6_final.odb)
	@$(call top_timing_report,6_final,$*,$(TOP)/6_final.spef)

$(TOP)/6_final_clock_%.txt: $(call top_inputs,flow/top_clock_report.tcl $(TOP)/6_final.odb)
	@$(call top_clock_report,6_final,$*,$(TOP)/6_final.spef)

TOP_REPORTS := $(foreach corner,SS FF,$(TOP)/4_cts_clock_$(corner).txt $(TOP)/4_cts_timing_$(corner).txt \
  $(TOP)/6_final_clock_$(corner).txt $(TOP)/6_final_timing_$(corner).txt)

# Repeaters and hold buffers on the spine's trunks, by segment
TRUNK_LEFS = $(foreach lib,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(lib)_1x_220121a.lef) \
  --lef $(SLICE_VIEWS)/dtc_slice.lef

%/trunk_repeaters.txt: %/6_final.def flow/trunk_repeaters.py $(SLICE_VIEWS)/dtc_slice.lef
	$(PYTHON) flow/trunk_repeaters.py --def $< $(TRUNK_LEFS) > $@.tmp && mv $@.tmp $@
	@cat $@

.PHONY: cts-top grt-top route-top final-top report-final-top power-sources-top trunk-repeaters
trunk-repeaters: $(TOP)/trunk_repeaters.txt
cts-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt_congestion.png
route-top: $(TOP)/5_3_eco.odb
final-top: $(TOP)/6_final.odb $(TOP)/6_final.gds
report-final-top: $(TOP_REPORTS)

# Bump feed points of sign-off's drop analysis, written into signoff/dtc.toml
# from the routed grid; run again when the grid moves
power-sources-top: $(TOP)/6_final.def
	. flow/dtc.cfg && $(PYTHON) flow/top_power_sources.py --def $< --width $$DIE_WIDTH --height $$DIE_HEIGHT \
	  --toml signoff/dtc.toml
