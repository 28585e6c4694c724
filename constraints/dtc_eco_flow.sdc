# dtc, layout flow after the L2 move (ps, fF)

# Read the base revision's layout constraints
source constraints/dtc_flow.sdc

# L2 port: 55% of the core period
budget_ports {l2_rreq_* l2_rdata_* l2_wr_*} $core 500

# Time the L2 inputs 13 ps late and hold them 10 ps early in layout
# Sign-off reads the port's reference register from one corner at a time and
# from its own extraction, and the layout from both corners at once. On the
# pins' long wires the two differ: in run eco_final3 the layout met setup at
# SS by 11.6 ps where sign-off missed by 1.1 ps, and its 15 ps of extra hold
# left these inputs 17.6 ps or more of hold at FF in sign-off. The layout
# therefore times their setup against 513 ps and their hold against -10 ps;
# sign-off keeps the budget's 500 and 0.
set l2_inputs [get_ports {l2_rreq_* l2_rdata_* l2_wr_*} -filter "direction == input"]
set_input_delay {*}$core -max 513 $l2_inputs
set_input_delay {*}$core -min -10 $l2_inputs
