# Wold-DTC build

include tools/tools.mk
include tb/bench.mk
include model/murphi/model.mk
include tests/ci.mk
include tests/fill_wait/fill_wait.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Whole sign-off runs write their figures to runs/signoff.csv, on a pinned
# number of cores. --release compares the figures with that file and so cannot
# go with --record: a release check is a run of its own after the record.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 8

# Keep a whole run that passed while all that it reads is unchanged
# A run of make signoff that stops can then be started again and goes on at
# the run that stopped. The key is the content of the tracked sources that
# sign-off reads and of the built files given. A run that ends in SIGNOFF
# OPEN is kept too, but its step fails each time, since its pending rows
# still stand; any other verdict leaves no key.
SIGNOFF_SOURCES := rtl tb sim constraints signoff design.json designs eco
# $(call signoff_kept,NAME,CONFIG,BUILT FILES,OPTIONS)
signoff_kept = mkdir -p build/signoff && \
  key=$$({ git ls-files -z $(SIGNOFF_SOURCES) | xargs -0 md5sum; md5sum $(3); } | md5sum | cut -d' ' -f1) && \
  kept=$$(cat build/signoff/$(1).key 2>/dev/null || true) && \
  if [ "$$kept" = "$$key" ] || [ "$$kept" = "$$key PASS" ]; then \
    echo "signoff: $(1) passed before on the same inputs, kept (build/signoff/$(1).log)"; \
  elif [ "$$kept" = "$$key OPEN" ]; then \
    echo "signoff: $(1) ended in SIGNOFF OPEN before on the same inputs, kept (build/signoff/$(1).log)"; \
    tail -1 build/signoff/$(1).log; exit 1; \
  else \
    rm -f build/signoff/$(1).key; echo "signoff: $(1), log in build/signoff/$(1).log"; \
    status=0; signoff run $(2) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) $(4) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1 || status=$$?; \
    tail -3 build/signoff/$(1).log; verdict=$$(tail -1 build/signoff/$(1).log | cut -d' ' -f1-2); \
    [ $$status -eq 0 ] || exit 1; \
    case "$$verdict" in \
      "SIGNOFF PASS") echo "$$key PASS" > build/signoff/$(1).key ;; \
      "SIGNOFF OPEN") echo "$$key OPEN" > build/signoff/$(1).key; exit 1 ;; \
      *) exit 1 ;; \
    esac; \
  fi

# Build folders
SLICE ?= build/dtc_slice
TOP ?= build/dtc
STAMPS := build/stamps
export SLICE_BUILD := $(SLICE)

# Sources of each level, from its design description
SLICE_RTL ?= $(shell $(PYTHON) flow/design_files.py designs/dtc_slice.json 2>/dev/null)
TOP_RTL ?= $(shell $(PYTHON) flow/design_files.py design.json 2>/dev/null)

.PHONY: all synth-slice place-slice cts-slice grt-slice route-slice report-route-slice abstract-slice eco-slice final-slice views-slice signoff-slice power-sources-slice synth-top place-top report-slice report-top \
        doc-picture lines-trial check-slice check-top picture-slice picture-top early-slice early-top early-top-synth equiv-slice \
        test-check test-flow-checks ci-flow clean-layout doc-picture-top doc-picture-top-cells drop-maps

all: place-slice place-top

synth-slice: $(SLICE)/synth.v
place-slice: $(SLICE)/3_place.odb
abstract-slice: $(SLICE)/dtc_slice.lef $(SLICE)/dtc_slice_SS.lib $(SLICE)/dtc_slice_TT.lib $(SLICE)/dtc_slice_FF.lib
synth-top: $(TOP)/synth.v
place-top: $(TOP)/3_place.odb

# Content stamps
# A stamp is rewritten only when its file's content changes, and stages
# depend on stamps, so a stage reruns on new content and never on a date.
$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ 2>/dev/null || md5sum $< > $@

FORCE:

stamp = $(addprefix $(STAMPS)/,$(addsuffix .md5,$(1)))

# Layout session: settings of the level, then one stage script
# $(call pnr_stage,LEVEL,BUILD,SCRIPT,STAGE,INPUT STAGE)
pnr_env = set -a && . flow/common.cfg && . flow/$(1).cfg && set +a && \
  export DESIGN_NAME=$(1) BUILD_DIR=$(2) NETLIST=$(2)/synth.v \
  FLOW_SDC=constraints/$(1)_flow.sdc

pnr_stage = $(call pnr_env,$(1),$(2)) $(if $(5),INPUT_DB=$(2)/$(5).odb) && \
  echo "layout: $(1) $(4)" && \
  { $(PNR_STAGE) flow/$(3).tcl $(2)/$(4).log $(PNR_THREADS) > $(2)/$(4).out 2>&1 || \
    { grep -E "ERROR|Error|check: |fail" $(2)/$(4).out | tail -12; exit 1; } }

# Synthesis: $(call synth,LEVEL,BUILD,SOURCES,HARDENED BLOCKS,THEIR VIEWS)
synth = test -n "$(3)" || { echo "synthesis: no sources for $(1)"; exit 1; } && \
  mkdir -p $(2) && echo "synthesis: $(1)" && \
  { SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLOCKS="$(4)" SYNTH_BLOCK_VIEWS="$(5)" \
    $(SYNTH_RUN) $(1) $(2) constraints/$(1)_flow.sdc $(3) > $(2)/synth.log 2>&1 || \
    { grep -E "ERROR" $(2)/synth.log | tail -5; exit 1; } }

# Stages after the floorplan, alike at both levels
# $(call layout_stages,LEVEL,BUILD)
define layout_stages
$(2)/2_scan.odb $(2)/2_scan.def &: $$(call stamp,$$($(1)_FLOW) flow/scan_swap.tcl $(2)/2_floorplan.odb)
	@$$(call pnr_stage,$(1),$(2),scan_swap,2_scan,2_floorplan)

$(2)/3_1_gplace.odb $(2)/3_1_gplace.def &: $$(call stamp,$$($(1)_FLOW) flow/global_place.tcl $(2)/2_scan.odb)
	@$$(call pnr_stage,$(1),$(2),global_place,3_1_gplace,2_scan)

$(2)/3_2_stitch.odb $(2)/3_2_stitch.def $(2)/scan_chains.txt &: $$(call stamp,$$($(1)_FLOW) flow/scan_stitch.tcl $(2)/3_1_gplace.odb)
	@$$(call pnr_stage,$(1),$(2),scan_stitch,3_2_stitch,3_1_gplace)

$(2)/3_place.odb $(2)/3_place.def &: $$(call stamp,$$($(1)_FLOW) flow/place.tcl $(2)/3_2_stitch.odb)
	@$$(call pnr_stage,$(1),$(2),place,3_place,3_2_stitch)

$(2)/3_place_cells.txt: $$(call stamp,$$($(1)_FLOW) flow/place_report.tcl $(2)/3_place.odb)
	@$$(call pnr_stage,$(1),$(2),place_report,3_place_report,3_place)

$(2)/3_place.png: $$(call stamp,flow/picture.tcl $(2)/3_place.def)
	@$$(call pnr_env,$(1),$(2)) && PICTURE_DEF=$(2)/3_place.def PICTURE_PNG=$$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(2)/picture.log 2>&1
endef

# Slice
dtc_slice_FLOW := flow/setup.tcl flow/common.cfg flow/dtc_slice.cfg \
  constraints/dtc_slice.sdc constraints/dtc_slice_flow.sdc

$(SLICE)/synth.v: $(call stamp,tools/synth.tcl constraints/dtc_slice.sdc constraints/dtc_slice_flow.sdc $(SLICE_RTL))
	@$(call synth,dtc_slice,$(SLICE),$(SLICE_RTL))

$(SLICE)/slice_pins.tcl: $(call stamp,flow/slice_pins.py flow/dtc_slice.cfg $(SLICE)/synth.v)
	. flow/dtc_slice.cfg && $(PYTHON) flow/slice_pins.py --netlist $(SLICE)/synth.v \
	  --width $$DIE_WIDTH --height $$DIE_HEIGHT --low $$PIN_LOW --out $@

$(SLICE)/2_floorplan.odb $(SLICE)/2_floorplan.def &: $(call stamp,$(dtc_slice_FLOW) flow/slice_floorplan.tcl \
    flow/slice_pdn.tcl $(SLICE)/slice_pins.tcl $(SLICE)/synth.v)
	@$(call pnr_stage,dtc_slice,$(SLICE),slice_floorplan,2_floorplan,)

$(eval $(call layout_stages,dtc_slice,$(SLICE)))

# Slice clock tree and routes
$(SLICE)/4_1_cts.odb $(SLICE)/4_1_cts.def &: $(call stamp,$(dtc_slice_FLOW) flow/clock_tree.tcl $(SLICE)/3_place.odb)
	@$(call pnr_stage,dtc_slice,$(SLICE),clock_tree,4_1_cts,3_place)

$(SLICE)/4_cts.odb $(SLICE)/4_cts.def &: $(call stamp,$(dtc_slice_FLOW) flow/clock_repair.tcl $(SLICE)/4_1_cts.odb)
	@$(call pnr_stage,dtc_slice,$(SLICE),clock_repair,4_cts,4_1_cts)

$(SLICE)/5_1_grt.odb $(SLICE)/5_1_grt.def $(SLICE)/5_1_grt.guide &: $(call stamp,$(dtc_slice_FLOW) flow/global_route.tcl $(SLICE)/4_cts.odb)
	@$(call pnr_stage,dtc_slice,$(SLICE),global_route,5_1_grt,4_cts)

# Draw the congestion map of the global route before detailed routing, which
# starts only from a route without overflow (the global route stops on it)
$(SLICE)/5_1_grt_congestion.png: $(call stamp,flow/congestion_map.py $(SLICE)/5_1_grt.odb)
	. flow/dtc_slice.cfg && $(PYTHON) flow/congestion_map.py --report $(SLICE)/5_1_grt_congestion.rpt \
	  --width $$DIE_WIDTH --height $$DIE_HEIGHT --out $@

$(SLICE)/5_2_route.odb $(SLICE)/5_2_route.def &: $(call stamp,$(dtc_slice_FLOW) flow/detail_route.tcl $(SLICE)/5_1_grt.odb) \
    $(SLICE)/5_1_grt_congestion.png
	@$(call pnr_stage,dtc_slice,$(SLICE),detail_route,5_2_route,5_1_grt)

$(SLICE)/5_2_route_failing.tsv: $(call stamp,$(dtc_slice_FLOW) flow/route_report.tcl $(SLICE)/5_2_route.odb)
	@$(call pnr_stage,dtc_slice,$(SLICE),route_report,5_2_route_report,5_2_route)

cts-slice: $(SLICE)/4_cts.odb
grt-slice: $(SLICE)/5_1_grt.odb
route-slice: $(SLICE)/5_2_route.odb
report-route-slice: $(SLICE)/5_2_route_failing.tsv

# Slice views for the top: one session a corner, the LEF from the slow one
# $(call slice_view,CORNER)
slice_view = $(call pnr_env,dtc_slice,$(SLICE)) CORNER=$(1) ABSTRACT_SDC=constraints/dtc_slice_abstract.sdc \
  INPUT_DB=$(SLICE)/3_place.odb && echo "layout: dtc_slice view $(1)" && \
  $(PNR_STAGE) flow/abstract.tcl $(SLICE)/abstract_$(1).log $(SIDE_THREADS) > $(SLICE)/abstract_$(1).out 2>&1

SLICE_VIEW_INPUTS := $(call stamp,flow/setup.tcl flow/abstract.tcl constraints/dtc_slice_abstract.sdc $(SLICE)/3_place.odb)

$(SLICE)/dtc_slice_SS.lib $(SLICE)/dtc_slice.lef &: $(SLICE_VIEW_INPUTS)
	@$(call slice_view,SS)

$(SLICE)/dtc_slice_TT.lib: $(SLICE_VIEW_INPUTS)
	@$(call slice_view,TT)

$(SLICE)/dtc_slice_FF.lib: $(SLICE_VIEW_INPUTS)
	@$(call slice_view,FF)

# Slice timing repair at both corners and finish
$(SLICE)/5_3_eco.odb $(SLICE)/5_3_eco.def &: $(call stamp,$(dtc_slice_FLOW) flow/corners.tcl flow/route_eco.tcl $(SLICE)/5_2_route.odb)
	@$(call pnr_stage,dtc_slice,$(SLICE),route_eco,5_3_eco,5_2_route)

$(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.spef &: $(call stamp,$(dtc_slice_FLOW) flow/corners.tcl flow/finish.tcl $(SLICE)/5_3_eco.odb)
	@$(call pnr_stage,dtc_slice,$(SLICE),finish,6_final,5_3_eco)

# Merge the kit's cell layouts into the routed DEF
# The SRAM has no layout in the kit and stays a black box with its LEF pins.
ASAP7 := $(FLOW_HOME)/platforms/asap7
SLICE_GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef
SLICE_CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/6_final.gds: $(call stamp,flow/gds_merge.py $(SLICE)/6_final.def)
	@echo "layout: dtc_slice 6_final.gds"
	@$(PYTHON_EXE) flow/gds_merge.py --def $(SLICE)/6_final.def --lyt $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(SLICE_GDS_LEFS) --gds $(SLICE_CELL_GDS) --black-box fakeram_256x128 --out $@ > $(SLICE)/6_final_gds.log 2>&1 || \
	  { tail -5 $(SLICE)/6_final_gds.log; exit 1; }

eco-slice: $(SLICE)/5_3_eco.odb
final-slice: $(SLICE)/6_final.odb $(SLICE)/6_final.gds

# Slice views from the final database, one session a corner
# The views' constraints set no port delays, which the timing model does not
# need, so the session runs without the stage's end checks and checks its
# own clocks instead.
# $(call final_view,CORNER)
final_view = $(call pnr_env,dtc_slice,$(SLICE)) CORNER=$(1) VIEW_SDC=constraints/dtc_slice_views.sdc \
  VIEW_SPEF=$(SLICE)/6_final.spef INPUT_DB=$(SLICE)/6_final.odb && echo "layout: dtc_slice final view $(1)" && \
  { $(PNR_STAGE) flow/slice_views.tcl $(SLICE)/views_$(1).log $(SIDE_THREADS) > $(SLICE)/views_$(1).out 2>&1 || \
    { grep -E "ERROR|Error" $(SLICE)/views_$(1).out | tail -5; exit 1; } }

FINAL_VIEW_INPUTS := $(call stamp,flow/setup.tcl flow/slice_views.tcl constraints/dtc_slice_views.sdc \
  $(SLICE)/6_final.odb $(SLICE)/6_final.spef)

$(SLICE)/views/dtc_slice_SS.lib $(SLICE)/views/dtc_slice.lef &: $(FINAL_VIEW_INPUTS)
	@$(call final_view,SS)

$(SLICE)/views/dtc_slice_TT.lib: $(FINAL_VIEW_INPUTS)
	@$(call final_view,TT)

$(SLICE)/views/dtc_slice_FF.lib: $(FINAL_VIEW_INPUTS)
	@$(call final_view,FF)

$(SLICE)/views/figures.txt: $(call stamp,flow/view_figures.py $(SLICE)/views/dtc_slice_SS.lib \
    $(SLICE)/views/dtc_slice_TT.lib $(SLICE)/views/dtc_slice_FF.lib)
	$(PYTHON) flow/view_figures.py $(SLICE)/views/dtc_slice_SS.lib $(SLICE)/views/dtc_slice_TT.lib \
	  $(SLICE)/views/dtc_slice_FF.lib | tee $@

views-slice: $(SLICE)/views/dtc_slice.lef $(SLICE)/views/figures.txt

# Power sources for sign-off: the top's M6 straps on the slice in its lowest row
# The output replaces the sources in signoff/dtc_slice.toml by hand.
power-sources-slice: $(SLICE)/6_final.def
	. flow/dtc.cfg && $(PYTHON) flow/power_sources.py --def $(SLICE)/6_final.def --height 185.76 \
	  --slice-y $$SOUTH_BAND --core-y $$CORE_MARGIN --offset 1.5 --width 0.288 --spacing 0.096 --pitch 5.4

# Slice from its netlist to sign-off
signoff-slice: views-slice final-slice
	@$(call signoff_kept,slice,signoff/dtc_slice.toml,$(SLICE)/synth.v $(SLICE)/6_final.def $(SLICE)/6_final.gds)

# Top
dtc_FLOW := flow/setup.tcl flow/common.cfg flow/dtc.cfg \
  constraints/dtc.sdc constraints/dtc_flow.sdc $(SLICE)/dtc_slice.lef $(SLICE)/dtc_slice_SS.lib

$(TOP)/synth.v: $(call stamp,tools/synth.tcl constraints/dtc.sdc constraints/dtc_flow.sdc $(TOP_RTL) \
    $(SLICE)/dtc_slice_SS.lib $(SLICE)/dtc_slice.lef)
	@$(call synth,dtc,$(TOP),$(TOP_RTL),dtc_slice,$(SLICE)/dtc_slice_SS.lib $(SLICE)/dtc_slice.lef)

$(TOP)/top_pins.tcl: $(call stamp,flow/top_pins.py flow/dtc.cfg $(TOP)/synth.v)
	. flow/dtc.cfg && $(PYTHON) flow/top_pins.py --netlist $(TOP)/synth.v \
	  --width $$DIE_WIDTH --height $$DIE_HEIGHT --spine $$SPINE_WIDTH --out $@

$(TOP)/2_floorplan.odb $(TOP)/2_floorplan.def &: $(call stamp,$(dtc_FLOW) flow/top_floorplan.tcl \
    flow/top_pdn.tcl $(TOP)/top_pins.tcl $(TOP)/synth.v)
	@$(call pnr_stage,dtc,$(TOP),top_floorplan,2_floorplan,)

$(eval $(call layout_stages,dtc,$(TOP)))

include flow/top.mk
include flow/eco.mk
include checks/sim.mk
include checks/sta.mk
include flow/handoff.mk

# LINES trial: the slice synthesized on a copy of its RTL for each value
# Each folder holds the flat netlist and, under units/, the same synthesis
# with the units kept apart, whose cell report goes unit by unit.
LINES_TRIAL ?= 40 48 56 64
LINES_BUILD := build/flow_lines
lines_rtl = $(addprefix $(LINES_BUILD)/$(1)/rtl/,$(notdir $(SLICE_RTL)))

$(LINES_BUILD)/%/rtl/dtc_pkg.sv: $(call stamp,$(SLICE_RTL))
	@rm -rf $(@D) && mkdir -p $(@D) && cp $(SLICE_RTL) $(@D)/
	@sed -i -E 's/(localparam int LINES = )[0-9]+;/\1$*;/' $@
	@grep -q "localparam int LINES = $*;" $@ || { echo "lines: LINES not found in $@"; exit 1; }

$(LINES_BUILD)/%/synth.v: $(LINES_BUILD)/%/rtl/dtc_pkg.sv $(call stamp,tools/synth.tcl constraints/dtc_slice.sdc constraints/dtc_slice_flow.sdc)
	@$(call synth,dtc_slice,$(@D),$(call lines_rtl,$*))

$(LINES_BUILD)/%/units/synth.v: $(LINES_BUILD)/%/rtl/dtc_pkg.sv $(call stamp,tools/synth.tcl constraints/dtc_slice.sdc constraints/dtc_slice_flow.sdc)
	@export SYNTH_UNITS=1 && $(call synth,dtc_slice,$(@D),$(call lines_rtl,$*))

lines-trial: $(foreach lines,$(LINES_TRIAL),$(LINES_BUILD)/$(lines)/synth.v $(LINES_BUILD)/$(lines)/units/synth.v)
	@$(CELL_COUNTS) $(foreach lines,$(LINES_TRIAL),$(LINES_BUILD)/$(lines)) | tee $(LINES_BUILD)/counts.txt

# Checks and pictures of the placed levels
check-slice: $(SLICE)/3_place.def $(SLICE)/scan_chains.txt
	$(PYTHON) flow/check_floorplan.py --level dtc_slice --def $(SLICE)/3_place.def \
	  --chains $(SLICE)/scan_chains.txt

check-top: $(TOP)/3_place.def $(TOP)/scan_chains.txt
	$(PYTHON) flow/check_floorplan.py --level dtc --def $(TOP)/3_place.def \
	  --chains $(TOP)/scan_chains.txt

picture-slice: $(SLICE)/3_place.png
picture-top: $(TOP)/3_place.png
report-slice: $(SLICE)/3_place_cells.txt
report-top: $(TOP)/3_place_cells.txt

# The floorplan check must fail on a bad floorplan
test-check:
	$(PYTHON) tests/test_check_floorplan.py

# The layout stages must stop on bad constraints, macros and supplies
test-flow-checks: $(SLICE)/slice_pins.tcl $(SLICE)/2_floorplan.odb $(SLICE)/2_scan.odb
	PNR_STAGE=$(PNR_STAGE) $(PYTHON) tests/test_flow_checks.py --build $(SLICE) --out build/flow_cases

# Constraints and taps of the placed levels, against the specification
early-slice: $(SLICE)/3_place.def
	signoff run signoff/dtc_slice.toml --early $(SLICE)/3_place.def

early-top: $(TOP)/3_place.def
	signoff run signoff/dtc.toml --early $(TOP)/3_place.def

# The top's constraints on its synthesized netlist, for CI, which places no top
early-top-synth: $(TOP)/synth.v $(SLICE)/dtc_slice_TT.lib $(SLICE)/dtc_slice_FF.lib
	signoff run signoff/dtc.toml --early $(TOP)/synth.v

# Equivalence of the placed slice with its RTL, in functional mode
# The netlist leaves out the scan outputs and the taps; the proof holds
# scan_en at 0 and takes the scan outputs off the RTL too.
$(SLICE)/3_place_equiv.v: $(call stamp,flow/setup.tcl flow/equiv_netlist.tcl $(SLICE)/3_place.odb)
	@$(call pnr_env,dtc_slice,$(SLICE)) INPUT_DB=$(SLICE)/3_place.odb EQUIV_NETLIST=$@ && \
	  echo "layout: dtc_slice netlist for equivalence" && \
	  $(PNR_STAGE) flow/equiv_netlist.tcl $(SLICE)/3_place_equiv.log $(SIDE_THREADS) > $(SLICE)/3_place_equiv.out 2>&1

$(SLICE)/equiv/proved: $(call stamp,tools/equiv.sh $(SLICE)/3_place_equiv.v $(SLICE)/synth.v $(SLICE_RTL))
	@rm -f $@
	@$(EQUIV_PROVE) dtc_slice $(SLICE)/equiv $(SLICE)/3_place_equiv.v $(SLICE)/stages $(SLICE_RTL)
	@touch $@

equiv-slice: $(SLICE)/equiv/proved

# CI's flow check, in order: the slice placed under the stage checks, the
# checks' bad inputs, the slice's proof, early sign-off of the placed slice
# and of the synthesized top, and the floorplan check's bad input
ci-flow:
	@start=$$(date +%s) && \
	  $(MAKE) --no-print-directory place-slice && \
	  $(MAKE) --no-print-directory test-flow-checks && \
	  $(MAKE) --no-print-directory equiv-slice && \
	  $(MAKE) --no-print-directory early-slice && \
	  $(MAKE) --no-print-directory early-top-synth && \
	  $(MAKE) --no-print-directory test-check && \
	  echo "ci-flow: passed in $$(( $$(date +%s) - start )) s"

clean-layout:
	rm -rf $(SLICE) $(TOP) $(STAMPS)

# README picture of the top: its final GDS, 480 pixels wide, committed as doc/top_final.png
doc-picture-top: $(TOP)/6_final.gds
	$(PYTHON_EXE) flow/gds_picture.py --gds $(TOP)/6_final.gds --width 480 --out doc/top_final.png

# README picture of the top without fill: the final GDS less its fill and
# decap cells, the wells and the grid layers M6 to M9, so that the spine's
# cells and trunks show; committed as doc/top_cells.png
TOP_PICTURE_HIDDEN := 1 2 3 60 65 70 75 80 85 88 90 97 98 100 235
doc-picture-top-cells: $(TOP)/6_final.gds
	$(PYTHON_EXE) flow/gds_picture.py --gds $(TOP)/6_final.gds --width 400 --hide-cell FILLER --hide-cell DECAP \
	  $(addprefix --hide-layer ,$(TOP_PICTURE_HIDDEN)) --out doc/top_cells.png

# Drop maps of the top's rails from the sign-off run top, at 2 um a pixel and
# full colour at the top's 2.5%; committed as runs/top_drop_VDD.png and VSS
drop-maps:
	@for net in VDD VSS; do \
	  . flow/dtc.cfg && $(PYTHON) flow/drop_map.py --voltages build/signoff/top/ir/$$net.voltage.csv --net $$net \
	    --limit-pct 2.5 --width $$DIE_WIDTH --height $$DIE_HEIGHT --pixel 2 --out runs/top_drop_$$net.png || exit 1; \
	done

# README picture: the routed slice at 0.25 um a pixel, committed as doc/slice_route.png
doc-picture: $(SLICE)/5_2_route.def
	@$(call pnr_env,dtc_slice,$(SLICE)) && PICTURE_DEF=$(SLICE)/5_2_route.def PICTURE_PNG=doc/slice_route.png \
	  PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(SLICE)/doc_picture.log 2>&1

# Every level from its RTL to GDS, then the sign-off command on each and the
# project's own checks; every step runs, and the target fails if any failed
SLICE_VIEW_FILES = $(SLICE)/6_final.gds $(SLICE)/views/dtc_slice.lef $(SLICE)/views/dtc_slice_SS.lib \
  $(SLICE)/views/dtc_slice_TT.lib $(SLICE)/views/dtc_slice_FF.lib
SIGNOFF_STEPS := signoff-slice final-top report-final-top signoff-top l2-margin final-eco report-eco signoff-eco \
  handoff-base handoff-eco layout-targets scan-shift-slice scan-shift-top scan-shift-eco reset-check-rtl \
  reset-check-slice reset-check-top reset-check-eco kept-flat-timing kept-idle-power kept-idle-power-eco

# Keep the long own checks that passed while all that they read is unchanged
KEPT_CHECKS := flat-timing idle-power idle-power-eco
KEPT_SOURCES := rtl tb sim constraints checks flow eco
KEPT_FILES = $(SLICE)/6_final.odb $(TOP)/6_final.odb $(ECO)/6_final.odb

# The check runs in a make of its own, named so that make -n leaves no key
KEPT_MAKE = $(MAKE)

.PHONY: $(addprefix kept-,$(KEPT_CHECKS))
$(addprefix kept-,$(KEPT_CHECKS)): kept-%:
	@mkdir -p build/kept && \
	  key=$$({ git ls-files -z $(KEPT_SOURCES) | xargs -0 md5sum; md5sum $(KEPT_FILES); } | md5sum | cut -d' ' -f1) && \
	  if [ "$$(cat build/kept/$*.key 2>/dev/null)" = "$$key" ]; then \
	    echo "check: $* passed before on the same inputs, kept"; \
	  else \
	    rm -f build/kept/$*.key && $(KEPT_MAKE) --no-print-directory $* && echo "$$key" > build/kept/$*.key; \
	  fi

.PHONY: signoff signoff-top
signoff-top: final-top
	@$(call signoff_kept,top,signoff/dtc.toml,$(TOP)/synth.v $(TOP)/6_final.def $(TOP)/6_final.gds $(SLICE_VIEW_FILES),\
	  -D top_build=$(TOP))

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"
