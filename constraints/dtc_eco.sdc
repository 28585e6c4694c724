# dtc, functional mode after the L2 move (ps, fF)

# Read the base revision's constraints
source constraints/dtc.sdc

# L2 port: 55% of the core period
# The L2 crossbar stop moved east and its side now takes 500 ps of each
# cycle. Setting the delays again on the same clock and reference pin
# replaces the base's 409 ps.
budget_ports {l2_rreq_* l2_rdata_* l2_wr_*} $core 500
