# dtc_slice flow constraints, idle output untimed

source constraints/dtc_slice_flow.sdc

# Drop the budget of the idle output
unset_output_delay -clock clk [get_ports idle]
