rtl/iqc_pkg.sv
rtl/iqc_skew_table_pkg.sv
rtl/iqc_bist.sv
rtl/iqc_block_counter.sv
rtl/iqc_broadcast.sv
rtl/iqc_clock_gate.sv
rtl/iqc_clock_mux.sv
rtl/iqc_coef_bank.sv
rtl/iqc_distribute.sv
rtl/iqc_divider.sv
rtl/iqc_fir_lane.sv
rtl/iqc_input_capture.sv
rtl/iqc_lockup.sv
rtl/iqc_moment_acc.sv
rtl/iqc_moment_sum.sv
rtl/iqc_multiplier.sv
rtl/iqc_output_return.sv
rtl/iqc_packet.sv
rtl/iqc_regs.sv
rtl/iqc_reset_pipe.sv
rtl/iqc_reset_sync.sv
rtl/iqc_scan_gate.sv
rtl/iqc_slice.sv
rtl/iqc_solver.sv
rtl/iqc_sqrt.sv
rtl/iqc_sram.sv
rtl/iqc_sync.sv
rtl/iqc_tap.sv
rtl/iqc_test_sync.sv
rtl/iqc_window.sv
rtl/carpo_iqc.sv
tb/asap7_cells.sv
tb/models/fakeram7_64x256.sv
tb/iqc_packet_bfm.sv
tb/iqc_tap_bfm.sv
tb/carpo_iqc_tb.sv
