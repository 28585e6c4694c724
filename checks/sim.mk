# Scan shift and reset simulations of the netlists

SIM_CHECKS := build/checks_sim
SIM_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_FILES := $(addprefix $(SIM_CELL_MODELS)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SIM_GATE_MODELS := $(SIM_CELL_FILES) sim/fakeram_256x128.sv
SLICE_SIM := $(SIM_CHECKS)/dtc_slice_sim.v
TOP_SIM := $(SIM_CHECKS)/dtc_sim.v

# Each level from its final database once there is one, else the routed one
SLICE_SIM_DB = $(firstword $(wildcard $(SLICE)/6_final.odb) $(SLICE)/5_2_route.odb)
TOP_SIM_DB = $(firstword $(wildcard $(TOP)/6_final.odb) $(TOP)/5_2_route.odb)

.PHONY: scan-shift-slice scan-shift-top scan-shift-eco reset-check-rtl reset-check-slice reset-check-top reset-check-eco \
        checks-sim checks-sim-cases

# Write a level's netlist and map it onto the cell models
# The databases are not rebuilt from here: a missing one fails the check.
# $(call sim_netlist,LEVEL,BUILD,DATABASE,MACROS[,NAME])
define sim_netlist
	@test -f $(3) || { echo "$(1): no database $(3)"; echo "netlist: FAIL"; exit 1; }
	@mkdir -p $(SIM_CHECKS)
	@$(call pnr_env,$(1),$(2)) INPUT_DB=$(3) SIM_NETLIST=$(SIM_CHECKS)/$(or $(5),$(1)).v && \
	  echo "layout: $(1) netlist for simulation from $(3)" && \
	  { $(PNR_STAGE) checks/scan_netlist.tcl $(SIM_CHECKS)/$(or $(5),$(1))_netlist.log $(SIDE_THREADS) \
	    > $(SIM_CHECKS)/$(or $(5),$(1))_netlist.out 2>&1 || { tail -5 $(SIM_CHECKS)/$(or $(5),$(1))_netlist.out; exit 1; } }
	@$(PYTHON) checks/scan_netlist.py --models $(SIM_CELL_MODELS) --macros $(4) --out $@ $(SIM_CHECKS)/$(or $(5),$(1)).v
endef

$(SLICE_SIM): FORCE
	$(call sim_netlist,dtc_slice,$(SLICE),$(SLICE_SIM_DB),fakeram_256x128)

$(TOP_SIM): FORCE
	$(call sim_netlist,dtc,$(TOP),$(TOP_SIM_DB),dtc_slice)

# The late change's top, whose chains are the base's
ECO_SIM := $(SIM_CHECKS)/dtc_eco_sim.v

$(ECO_SIM): FORCE
	$(call sim_netlist,dtc,$(ECO),$(ECO)/6_final.odb,dtc_slice,dtc_eco)

# Scan shift through every chain of a level
SCAN_SHIFT = $(PYTHON) checks/scan_shift.py --sim "$(SIM_CHECK_GATES)" --four-state \
  --slice-chains $(SLICE)/scan_chains.txt

scan-shift-slice: $(SLICE_SIM)
	$(SCAN_SHIFT) --level slice --out $(SIM_CHECKS)/scan_slice $(SIM_GATE_MODELS) $(SLICE_SIM) checks/scan_shift_tb.sv

scan-shift-top: $(SLICE_SIM) $(TOP_SIM)
	$(SCAN_SHIFT) --level top --top-chains $(TOP)/scan_chains.txt --out $(SIM_CHECKS)/scan_top \
	  $(SIM_GATE_MODELS) $(SLICE_SIM) $(TOP_SIM) checks/scan_shift_tb.sv

scan-shift-eco: $(SLICE_SIM) $(ECO_SIM)
	$(SCAN_SHIFT) --level top --top-chains $(ECO_BASE)/scan_chains.txt --out $(SIM_CHECKS)/scan_eco \
	  $(SIM_GATE_MODELS) $(SLICE_SIM) $(ECO_SIM) checks/scan_shift_tb.sv

# Control outputs and registers after reset, from X
RESET_CHECK = $(PYTHON) checks/reset_check.py
SLICE_RTL_SIM = $(SLICE_RTL) sim/fakeram_256x128.sv $(SIM_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
TOP_RTL_SIM = $(TOP_RTL) sim/fakeram_256x128.sv $(SIM_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

reset-check-rtl:
	@status=0; \
	$(RESET_CHECK) --level top --sim "$(SIM_CHECK_RTL)" --out $(SIM_CHECKS)/reset_rtl_top \
	  $(TOP_RTL_SIM) checks/reset_check_tb.sv || status=1; \
	$(RESET_CHECK) --level slice --sim "$(SIM_CHECK_RTL)" --out $(SIM_CHECKS)/reset_rtl_slice \
	  $(SLICE_RTL_SIM) checks/reset_check_tb.sv || status=1; \
	exit $$status

reset-check-slice: $(SLICE_SIM)
	$(RESET_CHECK) --level slice --sim "$(SIM_CHECK_GATES)" --out $(SIM_CHECKS)/reset_slice \
	  $(SIM_GATE_MODELS) $(SLICE_SIM) checks/reset_check_tb.sv

reset-check-top: $(SLICE_SIM) $(TOP_SIM)
	$(RESET_CHECK) --level top --sim "$(SIM_CHECK_GATES)" --out $(SIM_CHECKS)/reset_top --timeout 1800 \
	  $(SIM_GATE_MODELS) $(SLICE_SIM) $(TOP_SIM) checks/reset_check_tb.sv

reset-check-eco: $(SLICE_SIM) $(ECO_SIM)
	$(RESET_CHECK) --level top --sim "$(SIM_CHECK_GATES)" --out $(SIM_CHECKS)/reset_eco --timeout 1800 \
	  $(SIM_GATE_MODELS) $(SLICE_SIM) $(ECO_SIM) checks/reset_check_tb.sv

# Every simulation check, each run whatever the others gave
checks-sim:
	@failed=""; \
	for target in scan-shift-slice scan-shift-top reset-check-rtl reset-check-slice reset-check-top; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-sim: FAIL:$$failed"; exit 1; fi; \
	echo "checks-sim: PASS"

# Bad inputs: each must fail its check for the reason planted
# $(call sim_expect_fail,NAME,LOG,PATTERN,COMMAND)
define sim_expect_fail
	@echo "case $(1): expected to fail"
	@if $(4) > $(2) 2>&1; then echo "case $(1): the check passed a bad input"; exit 1; fi
	@grep -q -E "$(3)" $(2) || { tail -5 $(2); echo "case $(1): failed, but not on the planted fault"; exit 1; }
	@grep -E "$(3)" $(2) | head -3 | sed 's/^/    /'
	@echo "case $(1): failed as expected (log in $(2))"
endef

SIM_CASES := $(SIM_CHECKS)/cases

checks-sim-cases: $(SLICE_SIM) $(TOP_SIM)
	@mkdir -p $(SIM_CASES)
	$(PYTHON) tests/cases/scan_skip_flop.py --chain 4 --out $(SIM_CASES)/dtc_slice_skip.v $(SLICE_SIM)
	$(call sim_expect_fail,scan_skip_flop slice,$(SIM_CASES)/scan_skip_slice.log,chain  4: .*FAIL, \
	  $(SCAN_SHIFT) --level slice --out $(SIM_CASES)/scan_skip_slice $(SIM_GATE_MODELS) $(SIM_CASES)/dtc_slice_skip.v checks/scan_shift_tb.sv)
	$(PYTHON) tests/cases/scan_skip_flop.py --chain 3 --out $(SIM_CASES)/dtc_skip.v $(TOP_SIM)
	$(call sim_expect_fail,scan_skip_flop top,$(SIM_CASES)/scan_skip_top.log,chain  3: .*FAIL, \
	  $(SCAN_SHIFT) --level top --top-chains $(TOP)/scan_chains.txt --out $(SIM_CASES)/scan_skip_top \
	  $(SIM_GATE_MODELS) $(SLICE_SIM) $(SIM_CASES)/dtc_skip.v checks/scan_shift_tb.sv)
	$(call sim_expect_fail,bad scan_en,$(SIM_CASES)/scan_bad_scan_en.log,scan_en changed .* before the clock edge, \
	  $(SCAN_SHIFT) --level slice --bad-scan-en --out $(SIM_CASES)/scan_bad_scan_en $(SIM_GATE_MODELS) $(SLICE_SIM) checks/scan_shift_tb.sv)
	$(call sim_expect_fail,bad shift period,$(SIM_CASES)/scan_bad_shift_period.log,shift edges .* apart, \
	  $(SCAN_SHIFT) --level slice --bad-shift-period --out $(SIM_CASES)/scan_bad_shift_period $(SIM_GATE_MODELS) $(SLICE_SIM) checks/scan_shift_tb.sv)
	@rm -rf $(SIM_CASES)/rtl && mkdir -p $(SIM_CASES)/rtl && cp --parents $(TOP_RTL) $(SIM_CASES)/rtl/
	patch --quiet -d $(SIM_CASES)/rtl -p1 < tests/cases/reset_obuf_unreset.patch
	$(call sim_expect_fail,reset_obuf_unreset,$(SIM_CASES)/reset_obuf_unreset.log,X: dt_rsp_valid, \
	  $(RESET_CHECK) --level top --sim "$(SIM_CHECK_RTL)" --out $(SIM_CASES)/reset_obuf_unreset \
	  $(addprefix $(SIM_CASES)/rtl/,$(TOP_RTL)) sim/fakeram_256x128.sv $(SIM_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v checks/reset_check_tb.sv)
