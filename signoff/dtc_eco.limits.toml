# Wold-DTC top after the late change: the specification's L2 budget
kind = "block"
kit = "asap7"
# The L2 crossbar stop moved east, and the L2 side now takes 55% of the core
# period each way. This entry stands ahead of the base's limits, so that it
# binds on the l2_ ports before their 45% entry there.

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
