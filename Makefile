# Wold-DTC build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Build folders
SLICE ?= build/dtc_slice
TOP ?= build/dtc
STAMPS := build/stamps
export SLICE_BUILD := $(SLICE)

# Sources of each level, from its design description
SLICE_RTL ?= $(shell $(PYTHON) flow/design_files.py designs/dtc_slice.json 2>/dev/null)
TOP_RTL ?= $(shell $(PYTHON) flow/design_files.py design.json 2>/dev/null)

.PHONY: all synth-slice place-slice abstract-slice synth-top place-top report-slice report-top \
        check-slice check-top picture-slice picture-top early-slice early-top test-check clean-layout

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
  { $(PNR_RUN) -log $(2)/$(4).log flow/$(3).tcl > $(2)/$(4).out 2>&1 || \
    { grep -E "ERROR|Error" $(2)/$(4).log | tail -5; exit 1; } }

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

# Slice views for the top: one session a corner, the LEF from the slow one
# $(call slice_view,CORNER)
slice_view = $(call pnr_env,dtc_slice,$(SLICE)) CORNER=$(1) ABSTRACT_SDC=constraints/dtc_slice_abstract.sdc \
  INPUT_DB=$(SLICE)/3_place.odb && echo "layout: dtc_slice view $(1)" && \
  $(PNR_RUN_SIDE) -log $(SLICE)/abstract_$(1).log flow/abstract.tcl > $(SLICE)/abstract_$(1).out 2>&1

SLICE_VIEW_INPUTS := $(call stamp,flow/setup.tcl flow/abstract.tcl constraints/dtc_slice_abstract.sdc $(SLICE)/3_place.odb)

$(SLICE)/dtc_slice_SS.lib $(SLICE)/dtc_slice.lef &: $(SLICE_VIEW_INPUTS)
	@$(call slice_view,SS)

$(SLICE)/dtc_slice_TT.lib: $(SLICE_VIEW_INPUTS)
	@$(call slice_view,TT)

$(SLICE)/dtc_slice_FF.lib: $(SLICE_VIEW_INPUTS)
	@$(call slice_view,FF)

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

# Constraints and taps of the placed levels, against the specification
early-slice: $(SLICE)/3_place.def
	signoff run signoff/dtc_slice.toml --early $(SLICE)/3_place.def

early-top: $(TOP)/3_place.def
	signoff run signoff/dtc.toml --early $(TOP)/3_place.def

clean-layout:
	rm -rf $(SLICE) $(TOP) $(STAMPS)
