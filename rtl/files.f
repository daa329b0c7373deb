rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x32.sv
rtl/handshake.sv
rtl/pass_stage.sv
rtl/ring_node.sv
rtl/ring_regs.sv
rtl/sincos_rom.sv
rtl/srs_ingest.sv
rtl/seq_gen.sv
rtl/correlator.sv
rtl/ifft_bank_map.sv
rtl/ifft_group_map.sv
rtl/ifft_engine.sv
rtl/power_accum.sv
rtl/detector.sv
rtl/zoom_lane.sv
rtl/zoom_ctrl.sv
rtl/cordic.sv
rtl/report_out.sv
rtl/meas_ctrl.sv
rtl/srspm.sv
