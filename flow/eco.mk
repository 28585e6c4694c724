# Late change: the L2 pins move east, as an ECO on the base's final top

# Build folders: the base revision's top, and the ECO's own
ECO_BASE ?= $(TOP)
ECO ?= build/dtc_eco

# The pins and their port buffers go to the east third of the die as built,
# which the pin script reads from the base's DEF. The span starts this far
# (um) east of two thirds of the die's width, since the legalizer may set the
# first port buffers a few sites west of their pins.
ECO_PIN_WEST_GUARD ?= 1.0

# The most cells the ECO may change, in percent of the base's top-level
# standard cells
ECO_CHANGE_LIMIT ?= 10

# Setup slack (ps) that the ECO's repair aims for, against the routes of the
# nets that it changes, which come out slower than its estimates
ECO_SETUP_MARGIN ?= 20

ECO_SDC := constraints/dtc_eco_flow.sdc
ECO_FLOW := $(TOP_FLOW) constraints/dtc_eco.sdc $(ECO_SDC)
eco_inputs = $(call stamp,$(ECO_FLOW) $(1)) $(TOP)/slice_views.md5

# Layout session of the ECO, with the top's stage settings and the ECO's
# constraints
# $(call eco_session,SCRIPT,LOG,INPUT DATABASE,THREADS[,SETTINGS])
eco_session = export SLICE_BUILD=$(SLICE_VIEWS) $(TOP_STAGE_ENV) && $(call pnr_env,dtc,$(ECO)) \
  INPUT_DB=$(3) FLOW_SDC=$(ECO_SDC) $(5) && echo "layout: dtc eco $(2)" && \
  { $(PNR_STAGE) flow/$(1).tcl $(ECO)/$(2).log $(4) > $(ECO)/$(2).out 2>&1 || \
    { grep -E "ERROR|Error|check: |fail" $(ECO)/$(2).out | tail -12; exit 1; } }

# New pin places, the port buffers that follow them and the buffers that
# come out between them and the port's logic
ECO_BAND_LEFS = $(TOP_CELL_LEFS) $(SLICE_VIEWS)/dtc_slice.lef

$(ECO)/l2_pins.tcl $(ECO)/l2_moves.txt $(ECO)/l2_removals.txt &: $(call stamp,flow/eco_l2_pins.py flow/eco_def.py \
    flow/top_pins.py flow/dtc.cfg $(ECO_BASE)/6_final.def)
	@mkdir -p $(ECO)
	@. flow/dtc.cfg && $(PYTHON) flow/eco_l2_pins.py --def $(ECO_BASE)/6_final.def --lef $(ECO_BAND_LEFS) \
	  --band $$NORTH_BAND --west-guard $(ECO_PIN_WEST_GUARD) --core-margin $$CORE_MARGIN --pins $(ECO)/l2_pins.tcl \
	  --moves $(ECO)/l2_moves.txt --removals $(ECO)/l2_removals.txt | tee $(ECO)/l2_pins.txt

# Move the pins and their buffers on the base's final database, take out
# the old chains and route the moved nets
$(ECO)/5_4_l2_move.odb $(ECO)/5_4_l2_move.def $(ECO)/5_4_l2_move.spef &: $(call eco_inputs,flow/corners.tcl \
    flow/eco_clock.tcl flow/eco_l2_move.tcl $(ECO)/l2_pins.tcl $(ECO)/l2_moves.txt $(ECO)/l2_removals.txt \
    $(ECO_BASE)/6_final.odb)
	@$(call eco_session,eco_l2_move,5_4_l2_move,$(ECO_BASE)/6_final.odb,$(PNR_THREADS))

# Repair the ECO's nets at both corners and route them, in up to five
# rounds, each timed on the extraction of the one before and free to change
# the nets that the rounds before changed; a round whose input meets both
# corners passes it on
# $(call eco_round,INPUT STAGE,STAGE,NETS OF THE ROUNDS BEFORE)
ECO_REPAIR_INPUTS := flow/corners.tcl flow/eco_clock.tcl flow/eco_l2_repair.tcl $(ECO)/l2_moves.txt

define eco_round
$(ECO)/$(2).odb $(ECO)/$(2).def $(ECO)/$(2).spef $(ECO)/$(2)_nets.txt &: \
    $$(call eco_inputs,$(ECO_REPAIR_INPUTS) $(ECO)/$(1).odb $(3))
	@$$(call eco_session,eco_l2_repair,$(2),$(ECO)/$(1).odb,$$(PNR_THREADS), \
	  ECO_STAGE=$(2) ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) $(if $(3),ECO_NETS_IN=$(3)))
endef

$(eval $(call eco_round,5_4_l2_move,5_5_l2_repair,))
$(eval $(call eco_round,5_5_l2_repair,5_6_l2_repair,$(ECO)/5_5_l2_repair_nets.txt))
$(eval $(call eco_round,5_6_l2_repair,5_7_l2_repair,$(ECO)/5_6_l2_repair_nets.txt))
$(eval $(call eco_round,5_7_l2_repair,5_8_l2_repair,$(ECO)/5_7_l2_repair_nets.txt))
$(eval $(call eco_round,5_8_l2_repair,5_9_l2_repair,$(ECO)/5_8_l2_repair_nets.txt))

# Count the changed cells against the base, and stop over the limit
$(ECO)/eco_changes.txt: $(call stamp,flow/eco_changes.py flow/eco_def.py $(ECO)/5_9_l2_repair.def $(ECO_BASE)/6_final.def)
	@$(PYTHON) flow/eco_changes.py --base $(ECO_BASE)/6_final.def --eco $(ECO)/5_9_l2_repair.def \
	  --limit $(ECO_CHANGE_LIMIT) --out $@

# Stop when an L2 pin or a cell on its net lies outside the north band's east third
$(ECO)/l2_span.txt: $(call stamp,flow/eco_band_check.py flow/eco_def.py $(ECO)/5_9_l2_repair.def $(ECO)/l2_moves.txt)
	@. flow/dtc.cfg && $(PYTHON) flow/eco_band_check.py --eco-def $(ECO)/5_9_l2_repair.def --moves $(ECO)/l2_moves.txt \
	  --lef $(ECO_BAND_LEFS) --band $$NORTH_BAND > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@ && tail -1 $@

# Fill, final checks and extraction, with the base's finish
$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v $(ECO)/6_final.spef &: $(call eco_inputs,flow/corners.tcl \
    flow/finish.tcl $(ECO)/5_9_l2_repair.odb) $(ECO)/eco_changes.txt $(ECO)/l2_span.txt
	@$(call eco_session,finish,6_final,$(ECO)/5_9_l2_repair.odb,$(PNR_THREADS))

$(ECO)/6_final.gds: $(call stamp,flow/top_gds.py $(ECO)/6_final.def $(SLICE_GDS))
	@echo "gds: dtc eco with $(SLICE_GDS)"
	@$(PYTHON_EXE) flow/top_gds.py --def $(ECO)/6_final.def --lyt $(TOP_KIT)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_CELL_LEFS) $(SLICE_VIEWS)/dtc_slice.lef) $(addprefix --gds ,$(SLICE_GDS) $(TOP_CELL_GDS)) \
	  --allow-empty 'fakeram_*' --out $@ > $(ECO)/6_final_gds.log 2>&1 || { tail -5 $(ECO)/6_final_gds.log; exit 1; }

# L2 port paths at both corners, under the functional constraints that
# sign-off reads: the base under its own budget and under the new one, and
# the ECO
$(ECO)/l2_paths_base.txt: $(call eco_inputs,flow/corners.tcl flow/eco_l2_paths.tcl $(ECO_BASE)/6_final.odb)
	@mkdir -p $(ECO)
	@$(call eco_session,eco_l2_paths,l2_paths_base,$(ECO_BASE)/6_final.odb,$(SIDE_THREADS), \
	  FLOW_SDC=constraints/dtc.sdc REPORT_SPEF=$(ECO_BASE)/6_final.spef PATHS_REPORT=$@)

$(ECO)/l2_paths_base_55.txt: $(call eco_inputs,flow/corners.tcl flow/eco_l2_paths.tcl $(ECO_BASE)/6_final.odb)
	@mkdir -p $(ECO)
	@$(call eco_session,eco_l2_paths,l2_paths_base_55,$(ECO_BASE)/6_final.odb,$(SIDE_THREADS), \
	  FLOW_SDC=constraints/dtc_eco.sdc REPORT_SPEF=$(ECO_BASE)/6_final.spef PATHS_REPORT=$@)

$(ECO)/l2_paths.txt: $(call eco_inputs,flow/corners.tcl flow/eco_l2_paths.tcl $(ECO)/6_final.odb)
	@$(call eco_session,eco_l2_paths,l2_paths,$(ECO)/6_final.odb,$(SIDE_THREADS), \
	  FLOW_SDC=constraints/dtc_eco.sdc REPORT_SPEF=$(ECO)/6_final.spef PATHS_REPORT=$@)

# Clock trees of both revisions at each corner, and their comparison
$(ECO)/clock_base_%.txt: $(call eco_inputs,flow/eco_clock.tcl flow/eco_clock_report.tcl $(ECO_BASE)/6_final.odb)
	@mkdir -p $(ECO)
	@$(call eco_session,eco_clock_report,clock_base_$*,$(ECO_BASE)/6_final.odb,$(SIDE_THREADS), \
	  CORNER=$* REPORT_SPEF=$(ECO_BASE)/6_final.spef CLOCK_RECORD=$@)

$(ECO)/clock_eco_%.txt: $(call eco_inputs,flow/eco_clock.tcl flow/eco_clock_report.tcl $(ECO)/6_final.odb)
	@$(call eco_session,eco_clock_report,clock_eco_$*,$(ECO)/6_final.odb,$(SIDE_THREADS), \
	  CORNER=$* REPORT_SPEF=$(ECO)/6_final.spef CLOCK_RECORD=$@)

$(ECO)/clock_compare.txt: $(call stamp,flow/eco_clock_compare.py) $(foreach rev,base eco,$(foreach corner,SS FF, \
    $(ECO)/clock_$(rev)_$(corner).txt)) $(ECO_BASE)/6_final.def $(ECO)/6_final.def
	@$(PYTHON) flow/eco_clock_compare.py --base $(ECO)/clock_base_SS.txt $(ECO)/clock_base_FF.txt \
	  --eco $(ECO)/clock_eco_SS.txt $(ECO)/clock_eco_FF.txt --base-def $(ECO_BASE)/6_final.def \
	  --eco-def $(ECO)/6_final.def --out $@

# The room that the ECO fills: no logic of the base in the north band's east
# third, and after the ECO every L2 pin and the cells on its net inside it
.PHONY: final-eco report-eco signoff-eco check-eco-band test-eco-band picture-eco power-sources-eco
check-eco-band: $(ECO_BASE)/6_final.def $(ECO)/6_final.def $(ECO)/l2_moves.txt
	@. flow/dtc.cfg && $(PYTHON) flow/eco_band_check.py --def $(ECO_BASE)/6_final.def --eco-def $(ECO)/6_final.def \
	  --moves $(ECO)/l2_moves.txt --lef $(ECO_BAND_LEFS) --band $$NORTH_BAND

# The band check must fail on L2 pins and port buffers west of the east third
test-eco-band:
	$(PYTHON) tests/test_eco_band_check.py

final-eco: $(ECO)/6_final.odb $(ECO)/6_final.gds
trunk-repeaters: $(ECO)/trunk_repeaters.txt
report-eco: $(ECO)/eco_changes.txt $(ECO)/clock_compare.txt $(ECO)/l2_paths_base.txt $(ECO)/l2_paths_base_55.txt \
  $(ECO)/l2_paths.txt

# North band of the base above that of the ECO, at 0.15 um a pixel: L2 pins,
# port buffers, and the cells that the ECO added or resized; committed as
# runs/eco_north_band.png
ECO_PICTURE_AREA ?= 110 798 329.048 844.56

picture-eco: $(ECO_BASE)/6_final.def $(ECO)/6_final.def $(ECO)/l2_moves.txt
	@. flow/dtc.cfg && $(PYTHON_EXE) flow/eco_picture.py --base $(ECO_BASE)/6_final.def --eco $(ECO)/6_final.def \
	  --moves $(ECO)/l2_moves.txt --lef $(ECO_BAND_LEFS) --area $(ECO_PICTURE_AREA) --band $$NORTH_BAND \
	  --resolution 0.15 --out runs/eco_north_band.png

# Bump feed points of the ECO's sign-off, from its grid, which the ECO leaves as it is
power-sources-eco: $(ECO)/6_final.def
	. flow/dtc.cfg && $(PYTHON) flow/top_power_sources.py --def $< --width $$DIE_WIDTH --height $$DIE_HEIGHT \
	  --toml signoff/dtc_eco.toml

signoff-eco: final-eco
	@$(call signoff_kept,eco,signoff/dtc_eco.toml,$(ECO_BASE)/synth.v $(ECO_BASE)/6_final.def $(ECO)/6_final.def \
	  $(ECO)/6_final.gds $(SLICE_VIEW_FILES),-D base_build=$(ECO_BASE) -D eco_build=$(ECO))
