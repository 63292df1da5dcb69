rtl/rac_pkg.sv
rtl/rac_apb_regs.sv
rtl/rac_async_fifo.sv
rtl/rac_clock_gate.sv
rtl/rac_defer.sv
rtl/rac_dfi_bridge.sv
rtl/rac_intake.sv
rtl/rac_merge.sv
rtl/rac_pending.sv
rtl/rac_plru.sv
rtl/rac_reset_sync.sv
rtl/rac_rf_plru.sv
rtl/rac_slice.sv
rtl/rac_sram_defer.sv
rtl/rac_sram_tag.sv
rtl/rac_sync.sv
rtl/rac_tag_pipe.sv
rtl/rac_tag_way.sv
models/AO22x1_ASAP7_75t_L.v
models/ICGx1_ASAP7_75t_L.v
models/fakeram7_128x64.v
models/fakeram7_2048x39.v
models/fakeregfile_128x64.v
tb/rac_tb_pkg.sv
tb/rac_slice_tb.sv
tb/rac_closed_port_check.sv
tb/rac_slice_bench.sv
tb/rac_slice_top.sv
