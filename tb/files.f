// Simulation file list, run from the repository root
+define+FUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/bf_pkg.sv
rtl/bf_sync.sv
rtl/bf_reset_sync.sv
rtl/bf_clock_gate.sv
rtl/bf_sram_2p.sv
rtl/bf_async_fifo.sv
rtl/bf_ingest.sv
rtl/bf_apb_bridge.sv
rtl/bf_registers.sv
rtl/bf_sequencer.sv
rtl/bf_delay_engine.sv
rtl/bf_delay_gather.sv
rtl/bf_rotation_lane.sv
rtl/bf_line_buffer.sv
rtl/bf_line_accumulator.sv
rtl/bf_output_fifo.sv
rtl/sestri_bf.sv
model/bf_model.sv
tb/sestri_bf_tb.sv
