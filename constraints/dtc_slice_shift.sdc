# dtc_slice, scan shift (ps, fF)

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift
# Shift holds the scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Shift keeps the functional split: 30% of the period outside each way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 3000

proc budget_ports {ports outside budget} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# Request
budget_ports {req_valid req_fields[*] req_data[*] req_credit} $outside $budget

# Response
budget_ports {rsp_valid rsp_ready rsp_data[*] rsp_tag[*]} $outside $budget

# L2 read
budget_ports {l2_rreq_valid l2_rreq_ready l2_rreq_tile[*] l2_rdata_valid l2_rdata[*] l2_rdata_last} $outside $budget

# L2 write
budget_ports {l2_wr_valid l2_wr_ready l2_wr_tile[*] l2_wr_data[*] l2_wr_last l2_wr_done l2_wr_pending} $outside $budget

# Control
budget_ports {rst_n wake flush_req flush_done idle} $outside $budget

# Scan
budget_ports {scan_en scan_in[*] scan_out[*]} $outside $budget
