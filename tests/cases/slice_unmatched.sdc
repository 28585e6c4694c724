# dtc_slice flow constraints, exception on a misspelled port

source constraints/dtc_slice_flow.sdc

# Cut the response data, spelled rsp_dta
set_false_path -to [get_ports {rsp_dta[*]}]
