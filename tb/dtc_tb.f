rtl/dtc_pkg.sv
rtl/dtc.sv
rtl/dtc_addr_gen.sv
rtl/dtc_apb.sv
rtl/dtc_data.sv
rtl/dtc_dist.sv
rtl/dtc_dt_port.sv
rtl/dtc_hazard.sv
rtl/dtc_icg.sv
rtl/dtc_l2_port.sv
rtl/dtc_line_addr.sv
rtl/dtc_merge.sv
rtl/dtc_miss.sv
rtl/dtc_obuf.sv
rtl/dtc_pair_merge.sv
rtl/dtc_regs.sv
rtl/dtc_repack.sv
rtl/dtc_ret.sv
rtl/dtc_skid.sv
rtl/dtc_slice.sv
rtl/dtc_slice_clock.sv
rtl/dtc_slice_inq.sv
rtl/dtc_slice_out.sv
rtl/dtc_sram.sv
rtl/dtc_sync.sv
rtl/dtc_tag.sv
sim/fakeram_256x128.sv
tb/dtc_tb.sv
tb/dtc_probes.sv
