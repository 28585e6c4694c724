# dtc, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan idle
# Functional mode holds the scan enable low; shift has its own file.
set_case_analysis 0 [get_ports scan_en]

# Leave the scan paths' setup to the shift mode
# A scan input, a slice's scan_in and a chain's lockup latch take their bit
# only with scan_en at 1, which functional mode never sets (the testbench
# asserts it), and the shift mode times their setup at its 10 ns clock.
# Their hold stays checked here too. Slice to slice, such a path crosses two
# slices' budgets, so it could not meet one core period. The scan flops exist
# only after the swap.
set scan_inputs [concat [get_pins -quiet -hierarchical */SI] \
  [get_pins -quiet -hierarchical */scan_in*] [get_pins -quiet scan_lockup_*/D]]
if {[llength $scan_inputs]} {
  set_false_path -setup -to $scan_inputs
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# APB crossing
# pclk and clk are asynchronous. Request, acknowledge and the core's reset
# state cross through two-flop synchronizers. Each crossing keeps a bound of
# one core period and loses its hold check; the clocks are not cut apart.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Find the APB side's held address and data register
set held [get_cells {u_apb.request_address* u_apb.request_write_data* u_apb.request_write$*}]
# That register holds still while the request is high, and the core reads it
# only once the request has passed its two synchronizer stages, so its paths
# into the core get two core periods.
set_max_delay 1818 -ignore_clock_latency -from $held -to [get_clocks clk]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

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

# Depth-test port: 40% of the core period
budget_ports {dt_req_* dt_rsp_*} $core 364

# L2 port: 45% of the core period
budget_ports {l2_rreq_* l2_rdata_* l2_wr_*} $core 409

# APB: 50% of its own period
budget_ports {apb_*} $apb 5000

# Resets: 25% of their own period
budget_ports {rst_n} $core 227
budget_ports {presetn} $apb 2500

# Scan: chains 0 to 15 on the core clock, chain 16 on the APB clock
set core_scan {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan scan_in[$chain] scan_out[$chain]
}
budget_ports $core_scan $core 227
budget_ports {scan_in[16] scan_out[16]} $apb 2500
