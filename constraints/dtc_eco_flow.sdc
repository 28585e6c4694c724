# dtc, layout flow after the L2 move (ps, fF)

# Read the base revision's layout constraints
source constraints/dtc_flow.sdc

# L2 port: 55% of the core period
budget_ports {l2_rreq_* l2_rdata_* l2_wr_*} $core 500

# Hold the L2 inputs 15 ps early in layout
# The pins' long wires read faster at the fast corner in sign-off's
# extraction than in the layout's, and sign-off places the capture clock of
# the fill pin register later against the mean arrival: in run E1
# these inputs met hold by 10 ps in layout and missed by 5 ps in sign-off.
# The layout therefore takes their minimum delay as -15 ps, so that hold
# repair pads them that much further; sign-off keeps the budget's 0.
set_input_delay {*}$core -min -15 [get_ports {l2_rreq_* l2_rdata_* l2_wr_*} -filter "direction == input"]
