# Hand-off views of each revision

HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF

# Late-change revision: its build folder, the ECO's own unless named, and
# the constraints of its modes
# Shift keeps every port at 25% of its clock in both revisions.
HANDOFF_ECO_BUILD ?= $(or $(ECO),build/dtc_eco)
HANDOFF_ECO_FUNC_SDC ?= constraints/dtc_eco.sdc
HANDOFF_ECO_SHIFT_SDC ?= constraints/dtc_shift.sdc

# Drivers that the SPEF may leave unannotated, as in the flat timing check
# The final top has 11 nets that only an adder's unused carry output drives.
HANDOFF_UNANNOTATED_MAX ?= 16

# Content stamp of files that no rule here may rebuild
# The stamp changes only with their content, and it names no rule of the
# files themselves, so that a hand-off never reruns a layout stage.
# $(call handoff_stamp,FILES)
handoff_stamp = mkdir -p $(@D) && \
  for file in $(1); do test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; done && \
  { md5sum $(1) | cmp -s - $@ 2>/dev/null || md5sum $(1) > $@; }

# Fail on a file that is older than one it is made from
# A final top older than the slice's views was closed against other views,
# a GDS older than its DEF or the slice's GDS shows another layout, and scan
# chains newer than the final DEF belong to a build still under way.
# $(call handoff_newer,FILE,SOURCES)
handoff_newer = stale=0 && for source in $(2); do test $(1) -nt $$source || \
  { echo "handoff: $(1) is older than $$source, so it was not made from it; rebuild it first"; stale=1; }; done && \
  test $$stale = 0

# Layout session on a revision's final top, with the slice's final views
# The session's own settings follow the call, as words of its export.
# $(call handoff_session,BUILD)
handoff_session = export SLICE_BUILD=$(SLICE_VIEWS) && $(call pnr_env,dtc,$(1))

# $(call handoff_run,SCRIPT,LOG WITHOUT SUFFIX)
handoff_run = { $(PNR_STAGE) flow/$(1).tcl $(2).log $(SIDE_THREADS) > $(2).out 2>&1 || \
  { grep -E "ERROR|Error" $(2).out | tail -5; exit 1; } }

# Views of one corner: Liberty and SPEF, and from the slow session the LEF and netlist
# $(call handoff_view,REVISION,BUILD,CORNER)
handoff_view = echo "handoff: $(1) views at $(3)" && rm -f $(HANDOFF)/$(1)/manifest.txt && \
  $(call handoff_session,$(2)) CORNER=$(3) INPUT_DB=$(2)/6_final.odb VIEW_SDC=constraints/dtc_views.sdc \
  HANDOFF_DIR=$(HANDOFF)/$(1) && $(call handoff_run,top_views,$(HANDOFF)/work/$(1)/views_$(3))

# Constraints of one mode, written by the timer and read back
# The written file must give the same worst setup and hold slack on the
# hand-off's netlist and slow SPEF as the project's own constraints.
# $(call handoff_mode,REVISION,BUILD,MODE,SDC FILES)
handoff_mode = echo "handoff: $(1) $(3) constraints from $(4)" && rm -f $(HANDOFF)/$(1)/manifest.txt && \
  $(call handoff_session,$(2)) HANDOFF_NETLIST=$(HANDOFF)/$(1)/dtc.v HANDOFF_SPEF=$(HANDOFF)/$(1)/dtc_SS.spef \
  HANDOFF_MODE=$(3) HANDOFF_UNANNOTATED_MAX=$(HANDOFF_UNANNOTATED_MAX) && \
  export HANDOFF_SDC="$(4)" HANDOFF_WRITE=$(HANDOFF)/$(1)/dtc_$(3).sdc \
    HANDOFF_SLACK=$(HANDOFF)/work/$(1)/$(3)_project.slack && \
  $(call handoff_run,handoff_sdc,$(HANDOFF)/work/$(1)/sdc_$(3)) && \
  unset HANDOFF_WRITE && export HANDOFF_SDC=$(HANDOFF)/$(1)/dtc_$(3).sdc \
    HANDOFF_SLACK=$(HANDOFF)/work/$(1)/$(3)_written.slack && \
  $(call handoff_run,handoff_sdc,$(HANDOFF)/work/$(1)/sdc_$(3)_check) && \
  paste -d ' ' $(HANDOFF)/work/$(1)/$(3)_project.slack $(HANDOFF)/work/$(1)/$(3)_written.slack | \
    awk '{ gap = 0; for (i = 3; i <= 5; i += 2) { d = $$i - $$(i + 5); if (d < 0) d = -d; if (d > gap) gap = d } \
      if (NF != 10 || gap > 0.1) { print "handoff: FAIL the written constraints time differently: " $$0; exit 1 } \
      print "handoff: $(3) slack repeats from the written file: setup " $$3 " ps, hold " $$5 " ps" }'

# Rules of one revision
# $(call handoff_rules,REVISION,BUILD,FUNC SDC FILES,SHIFT SDC FILES)
define handoff_rules
$(HANDOFF)/work/$(1)/views.md5: FORCE
	@$$(call handoff_stamp,$(2)/6_final.odb $(TOP_VIEWS) flow/setup.tcl flow/checks.tcl flow/top_views.tcl \
	  flow/common.cfg flow/dtc.cfg constraints/dtc_views.sdc)
	@$$(call handoff_newer,$(2)/6_final.odb,$(TOP_VIEWS)) || { rm -f $(HANDOFF)/$(1)/manifest.txt; exit 1; }

$(HANDOFF)/$(1)/dtc_SS.lib $(HANDOFF)/$(1)/dtc_SS.spef $(HANDOFF)/$(1)/dtc.lef $(HANDOFF)/$(1)/dtc.v &: \
    $(HANDOFF)/work/$(1)/views.md5
	@$$(call handoff_view,$(1),$(2),SS)

$(HANDOFF)/$(1)/dtc_TT.lib $(HANDOFF)/$(1)/dtc_TT.spef &: $(HANDOFF)/work/$(1)/views.md5
	@$$(call handoff_view,$(1),$(2),TT)

$(HANDOFF)/$(1)/dtc_FF.lib $(HANDOFF)/$(1)/dtc_FF.spef &: $(HANDOFF)/work/$(1)/views.md5
	@$$(call handoff_view,$(1),$(2),FF)

# A mode's constraints may read others, so every constraint file counts
$(HANDOFF)/work/$(1)/func.md5: FORCE
	@$$(call handoff_stamp,$(3) $(wildcard constraints/*.sdc) flow/setup.tcl flow/handoff_sdc.tcl)

$(HANDOFF)/work/$(1)/shift.md5: FORCE
	@$$(call handoff_stamp,$(4) $(wildcard constraints/*.sdc) flow/setup.tcl flow/handoff_sdc.tcl)

$(HANDOFF)/$(1)/dtc_func.sdc: $(HANDOFF)/work/$(1)/func.md5 $(HANDOFF)/$(1)/dtc.v $(HANDOFF)/$(1)/dtc_SS.spef
	@$$(call handoff_mode,$(1),$(2),func,$(3))

$(HANDOFF)/$(1)/dtc_shift.sdc: $(HANDOFF)/work/$(1)/shift.md5 $(HANDOFF)/$(1)/dtc.v $(HANDOFF)/$(1)/dtc_SS.spef
	@$$(call handoff_mode,$(1),$(2),shift,$(4))

# Copy the top's GDS and the slice's abstract as built
$(HANDOFF)/work/$(1)/copies.md5: FORCE
	@$$(call handoff_stamp,$(2)/6_final.gds $(SLICE_GDS) $(TOP_VIEWS))
	@$$(call handoff_newer,$(2)/6_final.gds,$(2)/6_final.def $(SLICE_GDS)) || { rm -f $(HANDOFF)/$(1)/manifest.txt; exit 1; }

$(HANDOFF)/$(1)/dtc.gds $(HANDOFF)/$(1)/dtc_slice.gds $(HANDOFF)/$(1)/dtc_slice.lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/dtc_slice_$(corner).lib) &: $(HANDOFF)/work/$(1)/copies.md5
	@echo "handoff: $(1) GDS from $(2), slice views from $(SLICE_VIEWS)"
	@mkdir -p $(HANDOFF)/$(1)
	@cp $(2)/6_final.gds $(HANDOFF)/$(1)/dtc.gds
	@cp $(SLICE_GDS) $(HANDOFF)/$(1)/dtc_slice.gds
	@cp $(TOP_VIEWS) $(HANDOFF)/$(1)/

$(HANDOFF)/work/$(1)/pins.md5: FORCE
	@$$(call handoff_stamp,$(2)/6_final.def flow/pin_map.py)

$(HANDOFF)/$(1)/pin_map.rst: $(HANDOFF)/work/$(1)/pins.md5
	@$(PYTHON) flow/pin_map.py --def $(2)/6_final.def --target handoff-$(1) --out $$@

HANDOFF_$(1)_FILES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/dtc_$(corner).lib \
  $(HANDOFF)/$(1)/dtc_$(corner).spef $(HANDOFF)/$(1)/dtc_slice_$(corner).lib) \
  $(HANDOFF)/$(1)/dtc.lef $(HANDOFF)/$(1)/dtc.v $(HANDOFF)/$(1)/dtc.gds $(HANDOFF)/$(1)/dtc_func.sdc \
  $(HANDOFF)/$(1)/dtc_shift.sdc $(HANDOFF)/$(1)/dtc_slice.lef $(HANDOFF)/$(1)/dtc_slice.gds $(HANDOFF)/$(1)/pin_map.rst

# Check every file and list it with its size and sum
$(HANDOFF)/$(1)/manifest.txt: $$(HANDOFF_$(1)_FILES) flow/handoff_manifest.py
	@echo "handoff: $(1) check and manifest"
	@$(PYTHON_EXE) flow/handoff_manifest.py --dir $(HANDOFF)/$(1) --out $$@ \
	  --header "revision $(1), top from $(2), slice from $(SLICE) and $(SLICE_VIEWS)" \
	  --header "final database $(2)/6_final.odb, md5 $$$$(md5sum $(2)/6_final.odb | cut -d' ' -f1)" \
	  --header "mode constraints written from $(3) (func) and $(4) (shift)" \
	  --header "commit $$$$(git rev-parse --short HEAD)$$$$(git status --porcelain | grep -q . && echo ', with uncommitted changes')"

.PHONY: handoff-$(1) pin-map-$(1)
handoff-$(1): $(HANDOFF)/$(1)/manifest.txt

# Write the revision's pin map into the integration notes, and from the base
# the scan chains and the bumps, which both revisions share
pin-map-$(1):
	@test -s $(2)/6_final.def || { echo "pin map: no $(2)/6_final.def"; exit 1; }
	@$(if $(filter base,$(1)),$$(call handoff_newer,$(2)/6_final.def,$(2)/scan_chains.txt $(SLICE)/scan_chains.txt))
	$(PYTHON) flow/pin_map.py --def $(2)/6_final.def --target pin-map-$(1) --doc doc/integration.rst --name "pin map $(1)" \
	  $(if $(filter base,$(1)),--chains $(2)/scan_chains.txt --slice-chains $(SLICE)/scan_chains.txt --chains-name "scan chains" \
	  --sources signoff/dtc.toml --sources-name "power feed")
endef

$(eval $(call handoff_rules,base,$(TOP),constraints/dtc.sdc,constraints/dtc_shift.sdc))
$(eval $(call handoff_rules,eco,$(HANDOFF_ECO_BUILD),$(HANDOFF_ECO_FUNC_SDC),$(HANDOFF_ECO_SHIFT_SDC)))
