# Flat timing, power and layout targets

CHECKS_BUILD := build/checks_sta
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Databases that the checks read: the final slice and the final top. An
# earlier top can be tried with FLAT_TOP_STAGE=3_place
# FLAT_TOP_PARASITICS=estimated, and its figures then hold for estimated
# wires only.
FLAT_SLICE_STAGE ?= 6_final
FLAT_TOP_STAGE ?= 6_final
FLAT_TOP_PARASITICS ?= extracted
# Unannotated drivers allowed: tie cells and adders' unused carry outputs, 11 at the final top
FLAT_UNANNOTATED_MAX ?= 16
POWER_CORNER ?= TT
POWER_LIMIT_PCT ?= 15
SLICE_UTILIZATION_PCT ?= 53
SLICE_UTILIZATION_TOLERANCE ?= 1
SLICE_CHANNEL_MAX_UM ?= 10
SLVT_MAX_PCT ?= 32
CHECK_JOBS ?= 2
# FLAT_OPTIONS=--reuse keeps the flat sessions that finished on the same inputs
FLAT_OPTIONS ?=

VIEWS := $(CHECKS_BUILD)/views
SLICE_NETLIST := $(VIEWS)/dtc_slice_$(FLAT_SLICE_STAGE).v
SLICE_SPEF := $(VIEWS)/dtc_slice_$(FLAT_SLICE_STAGE).spef
TOP_NETLIST := $(VIEWS)/dtc_$(FLAT_TOP_STAGE).v
TOP_SPEF := $(VIEWS)/dtc_$(FLAT_TOP_STAGE).spef

.PHONY: flat-views flat-timing idle-power idle-breakdown layout-targets l2-margin idle-power-eco test-sta-checks

# Netlist and parasitics of each level, written by the layout tool
# The views are rewritten when the database, the script or the kind of
# parasitics changes. Their make rule names no database, so that no layout
# stage ever reruns for a check.
# $(call level_views,LEVEL,BUILD,STAGE,PARASITICS,NETLIST,SPEF)
level_views = mkdir -p $(VIEWS) && \
  sum=$$(cat $(2)/$(3).odb checks/flat_views.tcl | md5sum | cut -d' ' -f1)-$(4) && \
  if [ -f $(5) ] && [ -f $(6) ] && [ "$$(cat $(VIEWS)/$(1)_$(3).sum 2>/dev/null)" = "$$sum" ]; then \
    echo "views: $(1) $(3) up to date"; \
  else \
    rm -f $(VIEWS)/$(1)_$(3).sum && echo "views: $(1) $(3), $(4) parasitics" && \
    { $(call pnr_env,$(1),$(2)) INPUT_DB=$(2)/$(3).odb FLAT_NETLIST=$(5) FLAT_SPEF=$(6) FLAT_PARASITICS=$(4) && \
      $(PNR_STAGE) checks/flat_views.tcl $(VIEWS)/$(1)_$(3).log $(SIDE_THREADS) > $(VIEWS)/$(1)_$(3).out 2>&1; } || \
      { grep -E "ERROR|Error" $(VIEWS)/$(1)_$(3).out | tail -8; exit 1; }; \
    echo "$$sum" > $(VIEWS)/$(1)_$(3).sum; \
  fi

flat-views:
	@test -f $(SLICE)/$(FLAT_SLICE_STAGE).odb || { echo "views: no $(SLICE)/$(FLAT_SLICE_STAGE).odb"; exit 1; }
	@test -f $(TOP)/$(FLAT_TOP_STAGE).odb || { echo "views: no $(TOP)/$(FLAT_TOP_STAGE).odb"; exit 1; }
	@$(call level_views,dtc_slice,$(SLICE),$(FLAT_SLICE_STAGE),extracted,$(SLICE_NETLIST),$(SLICE_SPEF))
	@$(call level_views,dtc,$(TOP),$(FLAT_TOP_STAGE),$(FLAT_TOP_PARASITICS),$(TOP_NETLIST),$(TOP_SPEF))

# Flat timing of both modes at the slow and fast corners, one corner a session
flat_timing = $(PYTHON) checks/flat_timing.py --platform $(PLATFORM_DIR) \
  --slice-netlist $(SLICE_NETLIST) --slice-spef $(SLICE_SPEF) \
  --func-sdc constraints/dtc.sdc --shift-sdc constraints/dtc_shift.sdc \
  --slice-func-sdc constraints/dtc_slice.sdc --slice-shift-sdc constraints/dtc_slice_shift.sdc \
  --unannotated-max $(FLAT_UNANNOTATED_MAX) --jobs $(CHECK_JOBS)

flat-timing: flat-views
	$(flat_timing) --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEF) --out $(CHECKS_BUILD)/flat $(FLAT_OPTIONS)

# Idle and workload power of the standard cells, from a gate-level run of the
# testbench on both netlists
power_ratio = $(PYTHON) checks/power_ratio.py --platform $(PLATFORM_DIR) --corner $(POWER_CORNER) \
  --simulator "$(SIM_GATE)" \
  --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) --top-spef $(TOP_SPEF) \
  --slice-spef $(SLICE_SPEF) --sdc checks/power_clocks.sdc --period-ns $(CLK_PERIOD_NS) \
  --sources rtl/dtc_pkg.sv sim/fakeram_256x128.sv tb/dtc_tb.sv checks/power_dump.sv \
  --limit-pct $(POWER_LIMIT_PCT) --threads $(CHECK_JOBS)

idle-power: flat-views
	$(power_ratio) --out $(CHECKS_BUILD)/power

# The late change's top, with views and results in a folder of their own
idle-power-eco:
	$(MAKE) --no-print-directory idle-power TOP=$(ECO) CHECKS_BUILD=build/checks_sta_eco

# The same, with each window's power by cell class and the hold buffers by
# what drives them; the classes are written even when the ratio fails
idle-breakdown: flat-views
	rm -f $(CHECKS_BUILD)/power/idle_instances.txt $(CHECKS_BUILD)/power/workload_instances.txt
	-$(power_ratio) --instances --out $(CHECKS_BUILD)/power
	@for test in idle workload; do \
	  $(PYTHON) checks/power_classes.py --instances $(CHECKS_BUILD)/power/$${test}_instances.txt \
	    --top-netlist $(TOP_NETLIST) > $(CHECKS_BUILD)/power/$${test}_classes.txt; \
	  status=$$?; cat $(CHECKS_BUILD)/power/$${test}_classes.txt; [ $$status -eq 0 ] || exit 1; \
	done

# Utilization, channels and SLVT share, from the levels' DEFs
# The slice's utilization is judged after the scan swap, where its outline
# was sized.
layout_targets = $(PYTHON) checks/layout_targets.py --platform $(PLATFORM_DIR) \
  --slice-lef $(SLICE)/dtc_slice.lef --utilization-pct $(SLICE_UTILIZATION_PCT) \
  --utilization-tolerance $(SLICE_UTILIZATION_TOLERANCE) --channel-max-um $(SLICE_CHANNEL_MAX_UM) \
  --slvt-max-pct $(SLVT_MAX_PCT)

layout-targets:
	$(layout_targets) --slice-floorplan-def $(SLICE)/2_floorplan.def --slice-sizing-def $(SLICE)/2_scan.def \
	  --slice-placed-def $(SLICE)/3_place.def \
	  --slice-def $(SLICE)/$(FLAT_SLICE_STAGE).def --top-def $(TOP)/$(FLAT_TOP_STAGE).def

# The plan's margin on the base's L2 port, read on the extraction and the
# constraints of a whole sign-off run of the top
L2_RUN ?= build/signoff/top
L2_MARGIN_PS ?= 130
l2_margin = L2_RUN=$(L2_RUN) L2_PLATFORM=$(PLATFORM_DIR) L2_SLICE_LIB=$(SLICE)/views/dtc_slice_SS.lib \
  sta -no_init -no_splash -threads 1 -exit checks/l2_margin.tcl

l2-margin:
	@mkdir -p $(CHECKS_BUILD)/l2
	@status=0; L2_MARGIN_PS=$(L2_MARGIN_PS) L2_REPORT=$(CHECKS_BUILD)/l2/margin.txt $(l2_margin) \
	  > $(CHECKS_BUILD)/l2/margin.log 2>&1 || status=$$?; grep "l2 margin" $(CHECKS_BUILD)/l2/margin.log || echo "FAIL l2 margin: no result, see $(CHECKS_BUILD)/l2/margin.log"; \
	  grep -q "^PASS l2 margin" $(CHECKS_BUILD)/l2/margin.log && exit $$status || exit 1

# Each check must fail on its bad inputs
# $(call expect_fail,NAME,COMMAND,LOG,LINE THAT THE FAILURE PRINTS)
expect_fail = echo "test: $(1)" && mkdir -p $(CHECKS_BUILD)/cases && \
  if $(2) > $(3) 2>&1; then echo "test: $(1) passed a bad input, see $(3)"; exit 1; fi && \
  grep -q "$(4)" $(3) || { echo "test: $(1) failed without '$(4)', see $(3)"; tail -5 $(3); exit 1; } && \
  echo "test: $(1) failed as it must: $$(grep -m1 '$(4)' $(3))"

test-sta-checks: flat-views
	@$(call expect_fail,flat timing with a missing SPEF,$(flat_timing) --top-netlist $(TOP_NETLIST) \
	  --top-spef $(CHECKS_BUILD)/cases/missing.spef --out $(CHECKS_BUILD)/cases/flat_missing,\
	  $(CHECKS_BUILD)/cases/flat_missing.log,FAIL flat timing: inputs missing)
	@$(call expect_fail,flat timing with a wide uncertainty,$(flat_timing) --top-netlist $(TOP_NETLIST) \
	  --top-spef $(TOP_SPEF) --func-sdc tests/cases/flat_wide_uncertainty.sdc --scopes flat --modes func \
	  --corners SS --out $(CHECKS_BUILD)/cases/flat_uncertainty,$(CHECKS_BUILD)/cases/flat_uncertainty.log,\
	  func SS: negative slack)
	@$(call expect_fail,flat shift with scan_en not held,$(flat_timing) --slice-shift-sdc constraints/dtc_slice.sdc \
	  --scopes slice --modes shift --corners SS --out $(CHECKS_BUILD)/cases/flat_shift_held,\
	  $(CHECKS_BUILD)/cases/flat_shift_held.log,holds scan_en at 1 in 0 lines)
	@$(call expect_fail,idle power without activity,$(power_ratio) --idle-activity tests/cases/power_no_activity.saif \
	  --workload-activity tests/cases/power_no_activity.saif --out $(CHECKS_BUILD)/cases/power,\
	  $(CHECKS_BUILD)/cases/power.log,activity covers)
	@$(call expect_fail,power classes without instance lines,$(PYTHON) checks/power_classes.py \
	  --instances tests/cases/power_no_activity.saif --top-netlist $(TOP_NETLIST),\
	  $(CHECKS_BUILD)/cases/power_classes.log,no instance lines)
	@$(call expect_fail,layout targets on a bad layout,$(layout_targets) --slice-sizing-def tests/cases/layout_bad_slice.def \
	  --slice-placed-def tests/cases/layout_bad_slice.def --slice-def tests/cases/layout_bad_slice.def \
	  --top-def tests/cases/layout_bad_top.def,$(CHECKS_BUILD)/cases/layout.log,FAIL layout targets: 5 failed)
	@$(call expect_fail,L2 margin above the port's reach,env L2_MARGIN_PS=1000 L2_REPORT=$(CHECKS_BUILD)/cases/l2_margin.txt \
	  $(l2_margin),$(CHECKS_BUILD)/cases/l2_margin.log,FAIL l2 margin: worst)
