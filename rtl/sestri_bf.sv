// Sestri-BF receive beamformer

module sestri_bf
  import bf_pkg::*;
#(
  parameter int NUM_LINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adc_clk,
  input  logic         adc_rst_n,
  input  logic         adc_valid,
  input  logic [2:0]   adc_tag,
  input  logic [191:0] adc_data,
  output logic [63:0]  out_data,
  output logic         out_valid,
  input  logic         out_ready,
  input  logic         tx_marker,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Resets
  logic                              core_reset_n;
  logic                              adc_reset_n;
  logic                              apb_reset_n;

  // Marker
  logic                              marker_in;
  logic                              marker_last;
  logic                              marker_pulse;

  // Register access
  logic                              reg_access;
  logic                              reg_write;
  logic [9:0]                        reg_address;
  logic [31:0]                       reg_wdata;
  logic [31:0]                       reg_rdata;
  logic                              reg_error;

  // Configuration and status
  logic                              ctrl_enable;
  logic [6:0]                        cfg_lag;
  logic [11:0]                       cfg_depth;
  logic [9:0]                        cfg_pitch;
  logic [15:0]                       cfg_carrier;
  logic [11:0]                       cfg_fnum;
  logic [10:0]                       cfg_focus;
  logic [NUM_LINES-1:0][5:0]         cfg_line_pos;
  logic [NUM_LINES-1:0][13:0]        cfg_line_elev;
  logic [31:0][7:0]                  cfg_apod;
  logic [2:0]                        cfg_write;
  logic                              ev_out_overflow;
  logic                              ev_flush;
  logic                              ev_fifo_overflow;
  logic                              ev_tag_error;
  logic                              ev_marker_ignored;
  logic                              tx_active;
  logic                              ready;
  logic [4:0]                        window_miss_count;

  // Ingest to line buffers
  logic                              wr_valid;
  logic [2:0]                        wr_tag;
  logic [6:0]                        wr_set_slot;
  logic [191:0]                      wr_data;
  logic                              wr_allow_new_set;
  logic [GROUPS-1:0]                 group_wr_ready;
  logic [GROUPS-1:0]                 group_set_written;
  logic                              abort_flush;
  logic                              abort_overflow;
  logic                              abort_tag;

  // Delay side
  logic                              engine_load;
  logic                              engine_step;
  logic [24:0]                       receive_square;
  logic [8:0]                        receive_offset;
  logic [24:0]                       transmit_square;
  logic [8:0]                        transmit_offset;
  logic                              after_focus;
  logic                              const_write_receive;
  logic [5:0]                        const_index;
  logic [31:0]                       const_value;
  logic [NUM_LINES-1:0]              const_write_transmit;
  logic [27:0]                       transmit_const;
  logic [NUM_LINES-1:0][3:0][15:0]   excess;

  // Front pipeline and shadow configuration
  logic                              front_adv;
  logic [4:0]                        head_slot;
  logic                              slot_issue;
  logic [4:0]                        front_slot;
  logic [11:0]                       front_n;
  logic                              front_n_ok;
  logic                              front_first;
  logic                              front_last;
  logic [6:0]                        front_fmod;
  logic [15:0]                       front_acc;
  logic [15:0]                       front_apstep;
  logic [6:0]                        sh_lag;
  logic [15:0]                       sh_carrier;
  logic [NUM_LINES-1:0][5:0]         sh_line_pos;
  logic [31:0][7:0]                  sh_apod;
  logic                              emit_terminators;

  // Read side
  logic [GROUPS-1:0][NUM_LINES-1:0][2:0] lane_rd_en;
  logic [GROUPS-1:0][NUM_LINES-1:0][8:0] lane_rd_addr;
  logic [GROUPS-1:0][2:0][23:0]          group_rd_sample;
  logic [NUM_LINES-1:0][3:0]             lane_window_miss;
  logic [NUM_LINES-1:0]                  line_last_capture;
  logic [NUM_LINES-1:0][3:0]             sum_valid;
  logic [NUM_LINES-1:0][3:0]             sum_first;
  logic [NUM_LINES-1:0][3:0]             sum_last;
  logic [NUM_LINES-1:0][3:0][27:0]       sum_i;
  logic [NUM_LINES-1:0][3:0][27:0]       sum_q;
  logic [NUM_LINES-1:0]                  word_valid;
  logic [NUM_LINES-1:0]                  word_terminator;
  logic [NUM_LINES-1:0][63:0]            word_data;

  assign scan_out = '0;

  // Synchronize each domain's reset
  bf_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  bf_reset_sync u_adc_reset (
    .clk       (adc_clk),
    .arst_n    (adc_rst_n),
    .test_mode (test_mode),
    .rst_n     (adc_reset_n)
  );

  bf_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_reset_n)
  );

  // Detect the marker edge
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      marker_in   <= 1'b0;
      marker_last <= 1'b0;
    end else begin
      marker_in   <= tx_marker;
      marker_last <= marker_in;
    end
  end

  assign marker_pulse = marker_in && !marker_last;

  // Registers and their bridge
  bf_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (apb_reset_n),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .clk         (clk),
    .rst_n       (core_reset_n),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  bf_registers #(.NUM_LINES(NUM_LINES)) u_registers (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .reg_access        (reg_access),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .ev_out_overflow   (ev_out_overflow),
    .ev_flush          (ev_flush),
    .ev_fifo_overflow  (ev_fifo_overflow),
    .ev_tag_error      (ev_tag_error),
    .ev_marker_ignored (ev_marker_ignored),
    .tx_active         (tx_active),
    .ready             (ready),
    .window_miss_count (window_miss_count),
    .ctrl_enable       (ctrl_enable),
    .cfg_lag           (cfg_lag),
    .cfg_depth         (cfg_depth),
    .cfg_pitch         (cfg_pitch),
    .cfg_carrier       (cfg_carrier),
    .cfg_fnum          (cfg_fnum),
    .cfg_focus         (cfg_focus),
    .cfg_line_pos      (cfg_line_pos),
    .cfg_line_elev     (cfg_line_elev),
    .cfg_apod          (cfg_apod),
    .cfg_write         (cfg_write)
  );

  // Ingest
  bf_ingest u_ingest (
    .adc_clk        (adc_clk),
    .adc_rst_n      (adc_reset_n),
    .adc_valid      (adc_valid),
    .adc_tag        (adc_tag),
    .adc_data       (adc_data),
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .tx_active      (tx_active),
    .wr_valid       (wr_valid),
    .wr_tag         (wr_tag),
    .wr_set_slot    (wr_set_slot),
    .wr_data        (wr_data),
    .wr_ready       (|group_wr_ready),
    .abort_flush    (abort_flush),
    .abort_overflow (abort_overflow),
    .abort_tag      (abort_tag)
  );

  // Sequencer
  bf_sequencer #(.NUM_LINES(NUM_LINES)) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .ctrl_enable          (ctrl_enable),
    .cfg_lag              (cfg_lag),
    .cfg_depth            (cfg_depth),
    .cfg_pitch            (cfg_pitch),
    .cfg_carrier          (cfg_carrier),
    .cfg_fnum             (cfg_fnum),
    .cfg_focus            (cfg_focus),
    .cfg_line_pos         (cfg_line_pos),
    .cfg_line_elev        (cfg_line_elev),
    .cfg_apod             (cfg_apod),
    .cfg_write            (cfg_write),
    .marker_pulse         (marker_pulse),
    .wr_valid             (wr_valid),
    .wr_tag               (wr_tag),
    .wr_ready             (|group_wr_ready),
    .set_written          (|group_set_written),
    .wr_allow_new_set     (wr_allow_new_set),
    .abort_flush          (abort_flush),
    .abort_overflow       (abort_overflow),
    .abort_tag            (abort_tag),
    .tx_active            (tx_active),
    .ready                (ready),
    .ev_flush             (ev_flush),
    .ev_fifo_overflow     (ev_fifo_overflow),
    .ev_tag_error         (ev_tag_error),
    .ev_marker_ignored    (ev_marker_ignored),
    .lane_window_miss     (lane_window_miss),
    .window_miss_count    (window_miss_count),
    .engine_load          (engine_load),
    .engine_step          (engine_step),
    .receive_square       (receive_square),
    .receive_offset       (receive_offset),
    .transmit_square      (transmit_square),
    .transmit_offset      (transmit_offset),
    .after_focus          (after_focus),
    .const_write_receive  (const_write_receive),
    .const_index          (const_index),
    .const_value          (const_value),
    .const_write_transmit (const_write_transmit),
    .transmit_const       (transmit_const),
    .front_adv            (front_adv),
    .head_slot            (head_slot),
    .slot_issue           (slot_issue),
    .front_slot           (front_slot),
    .front_n              (front_n),
    .front_n_ok           (front_n_ok),
    .front_first          (front_first),
    .front_last           (front_last),
    .front_fmod           (front_fmod),
    .front_acc            (front_acc),
    .front_apstep         (front_apstep),
    .sh_lag               (sh_lag),
    .sh_carrier           (sh_carrier),
    .sh_line_pos          (sh_line_pos),
    .sh_apod              (sh_apod),
    .emit_terminators     (emit_terminators)
  );

  // Delay engines and gather
  bf_delay_gather #(.NUM_LINES(NUM_LINES)) u_delay_gather (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .engine_load          (engine_load),
    .engine_step          (engine_step),
    .receive_square       (receive_square),
    .receive_offset       (receive_offset),
    .transmit_square      (transmit_square),
    .transmit_offset      (transmit_offset),
    .after_focus          (after_focus),
    .const_write_receive  (const_write_receive),
    .const_index          (const_index),
    .const_value          (const_value),
    .const_write_transmit (const_write_transmit),
    .transmit_const       (transmit_const),
    .front_adv            (front_adv),
    .head_slot            (head_slot),
    .line_pos             (sh_line_pos),
    .excess               (excess)
  );

  // Line buffers, one per group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    bf_line_buffer #(.GROUP(group), .NUM_LINES(NUM_LINES)) u_line_buffer (
      .clk              (clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .wr_valid         (wr_valid),
      .wr_tag           (wr_tag),
      .wr_set_slot      (wr_set_slot),
      .wr_data          (wr_data),
      .wr_allow_new_set (wr_allow_new_set),
      .wr_ready         (group_wr_ready[group]),
      .set_written      (group_set_written[group]),
      .rd_en            (lane_rd_en[group]),
      .rd_addr          (lane_rd_addr[group]),
      .rd_sample        (group_rd_sample[group])
    );
  end

  // Rotation lanes, one per line and group
  for (genvar line = 0; line < NUM_LINES; line++) begin : g_line
    for (genvar group = 0; group < GROUPS; group++) begin : g_lane
      /* verilator lint_off UNUSEDSIGNAL */
      logic lane_last_capture;
      /* verilator lint_on UNUSEDSIGNAL */

      bf_rotation_lane #(.LINE(line), .GROUP(group)) u_rotation_lane (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .slot_issue   (slot_issue),
        .front_slot   (front_slot),
        .front_n      (front_n),
        .front_n_ok   (front_n_ok),
        .front_first  (front_first),
        .front_last   (front_last),
        .front_fmod   (front_fmod),
        .front_acc    (front_acc),
        .front_apstep (front_apstep),
        .excess       (excess[line][group]),
        .sh_lag       (sh_lag),
        .sh_carrier   (sh_carrier),
        .sh_line_pos  (sh_line_pos[line]),
        .sh_apod      (sh_apod),
        .rd_en        (lane_rd_en[group][line]),
        .rd_addr      (lane_rd_addr[group][line]),
        .rd_sample    (group_rd_sample[group]),
        .window_miss  (lane_window_miss[line][group]),
        .last_capture (lane_last_capture),
        .sum_valid    (sum_valid[line][group]),
        .sum_first    (sum_first[line][group]),
        .sum_last     (sum_last[line][group]),
        .sum_i        (sum_i[line][group]),
        .sum_q        (sum_q[line][group])
      );

      // Take the latency reference from group 0 alone, because every group reads row 15 in the same slot
      if (group == 0) begin : g_reference
        assign line_last_capture[line] = lane_last_capture;
      end
    end

    bf_line_accumulator #(.LINE(line)) u_line_accumulator (
      .clk              (clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .sum_valid        (sum_valid[line]),
      .sum_first        (sum_first[line]),
      .sum_last         (sum_last[line]),
      .sum_i            (sum_i[line]),
      .sum_q            (sum_q[line]),
      .emit_terminators (emit_terminators),
      .word_valid       (word_valid[line]),
      .word_terminator  (word_terminator[line]),
      .word_data        (word_data[line])
    );
  end

  // Output FIFO and port register
  bf_output_fifo #(.NUM_LINES(NUM_LINES)) u_output_fifo (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_terminator (word_terminator),
    .word_data       (word_data),
    .last_capture    (line_last_capture),
    .out_data        (out_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .ev_out_overflow (ev_out_overflow)
  );

endmodule
