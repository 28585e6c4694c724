# dtc, layout flow (ps, fF)

# Read the functional constraints
source constraints/dtc.sdc

# Free the scan enable
# Layout times scan_en as a plain input, so that the scan paths from QN to
# SI get hold repair at the functional clock; sign-off holds it per mode.
unset_case_analysis [get_ports scan_en]

# Time the scan enable at the shift clock
# scan_en only changes in shift, whose clock is 10 ns, so its tree into the
# spine and the slices gets 11 core periods for setup and keeps the hold
# check of the same edge. The shift constraints time it at 10 ns.
set_multicycle_path -setup 11 -from [get_ports scan_en]
set_multicycle_path -hold 10 -from [get_ports scan_en]

# Leave scan_en out of the crossing into pclk
# scan_en is timed on clk, and the crossing's 909 ps maximum delay would hold
# its tree into the APB side to one core period. It is static in function,
# and in shift both clocks are one 10 ns clock, which the shift constraints
# time.
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]

# Keep a wider hold margin at the slices' inputs
# The layout repairs hold to the same margin as the slice. Paths into a
# slice are timed on its views, which sign-off does not read again, so they
# are held to 10 ps more.
foreach slice [get_cells g_slice*] {
  set_clock_uncertainty -hold 18 [get_pins [get_full_name $slice]/clk]
}

# Keep the late change's margin on the L2 port
# The plan keeps 130 ps of setup slack at SS on every l2_* path, so that the
# late change can take 91 ps of it. Layout times these paths at 409 + 130 ps,
# so that neither repair spends that margin: hold delay then goes onto short
# branches, and setup repair works on the paths under it.
budget_ports {l2_rreq_* l2_rdata_* l2_wr_*} $core 539

# Time the L2 inputs 8 ps later and hold them 6 ps early in layout
# Sign-off picks the port's reference register at each corner alone and reads
# its own extraction. On top_final7 it read the L2 inputs' setup 3.7 to
# 5.3 ps below the layout (l2_rdata +127.1 ps against +132.3 ps at 409 ps).
# With setup at 547 ps it read their hold at FF up to 7.6 ps below the
# layout's, on the read data in one trial and on l2_wr_ready in another
# (+2.5 ps, -0.6 ps). The layout therefore times the inputs' setup at 547 ps
# and their hold at -6 ps; sign-off keeps 409 ps and 0. l2_rdata_valid keeps
# a hold of 0: it feeds a clock gate's enable, whose setup the extra hold
# delay pushed under zero.
set l2_inputs [get_ports {l2_rreq_* l2_rdata_* l2_wr_*} -filter "direction == input"]
set_input_delay {*}$core -max 547 $l2_inputs
set_input_delay {*}$core -min -6 [get_ports {l2_rreq_ready l2_rdata_data* l2_rdata_id* l2_rdata_last l2_wr_ready}]

# Hold the core clock's scan inputs 15 ps early in layout
# Sign-off's reference register for the core clock's ports arrived 14 ps
# later at FF than the layout's (trial exp_l2: scan_in[4] met hold by 7.6 ps
# in layout and missed by 4.4 ps in sign-off). Their setup is timed only in
# shift, at 10 ns, so the extra hold delay costs no margin.
set core_scan_inputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs scan_in[$chain]
}
set_input_delay {*}$core -min -15 [get_ports $core_scan_inputs]
