// Group line buffer

module bf_line_buffer
  import bf_pkg::*;
#(
  parameter int GROUP     = 0,
  parameter int NUM_LINES = 4
) (
  input  logic                      clk,
  // rst_n also disables the assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                      scan_en,
  input  logic                      wr_valid,
  input  logic [2:0]                wr_tag,
  input  logic [6:0]                wr_set_slot,
  input  logic [191:0]              wr_data,
  input  logic                      wr_allow_new_set,
  output logic                      wr_ready,
  output logic                      set_written,
  input  logic [NUM_LINES-1:0][2:0] rd_en,
  input  logic [NUM_LINES-1:0][8:0] rd_addr,
  output logic [2:0][23:0]          rd_sample
);

  logic                         write_clk;
  logic                         capture_clk;
  logic                         write_enable;
  logic                         capture_enable;

  logic                         accept;
  logic [1:0]                   phase;
  logic [1:0]                   step;
  logic                         step_odd;
  logic [6:0]                   step_slot;
  logic                         hold_odd;
  logic                         hold_final;
  logic [6:0]                   hold_slot;
  logic [7:0][23:0]             hold_lane;
  logic                         final_at_pins;

  logic [2:0]                   next_wr_en;
  logic [2:0][3:0]              next_row;
  logic [2:0][8:0]              next_wr_addr;
  logic [2:0][23:0]             next_wr_data;
  logic [2:0]                   sram_wr_en;
  logic [2:0][8:0]              sram_wr_addr;
  logic [2:0][23:0]             sram_wr_data;

  logic [2:0][NUM_LINES-1:0]    request;
  logic [2:0]                   sram_rd_en;
  logic [2:0][8:0]              sram_rd_addr;
  logic [2:0][31:0]             sram_rd_data;
  logic [2:0]                   read_pending;

  // Gate the write logic and the capture branch
  assign write_enable = accept | (phase != 2'd0) | (|sram_wr_en) | final_at_pins | set_written;
  assign capture_enable = (|sram_rd_en) | (|read_pending) | (|sram_wr_en);

  bf_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  bf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Accept one word of this group every third cycle
  // The word is registered here before its first write, because it comes from
  // the ingest across the die. Phases 1 to 3 are the three write cycles, and
  // the next word is taken in the third.
  assign wr_ready = (wr_tag[2:1] == 2'(GROUP)) && (phase == 2'd0 || phase == 2'd3) && ((wr_tag != 3'd0) || wr_allow_new_set);
  assign accept = wr_valid & wr_ready;

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (accept) begin
      phase <= 2'd1;
    end else if (phase == 2'd3) begin
      phase <= 2'd0;
    end else if (phase != 2'd0) begin
      phase <= phase + 2'd1;
    end
  end

  // Hold the word for its three write cycles
  always_ff @(posedge write_clk) begin
    if (accept) begin
      hold_odd <= wr_tag[0];
      hold_final <= (wr_tag == 3'd7);
      hold_slot <= wr_set_slot;
      for (int lane = 0; lane < 8; lane++) begin
        hold_lane[lane] <= wr_data[24*lane +: 24];
      end
    end
  end

  // Select the source of this cycle's writes
  assign step = phase - 2'd1;
  assign step_odd = hold_odd;
  assign step_slot = hold_slot;

  // Map this cycle's rows onto the three SRAMs
  always_comb begin
    for (int sram = 0; sram < 3; sram++) begin
      next_wr_en[sram] = 1'b0;
      next_row[sram] = 4'd0;
      if (phase != 2'd0) begin
        if (!step_odd) begin
          next_row[sram] = 4'(3 * int'(step) + sram);
          next_wr_en[sram] = (next_row[sram] <= 4'd7);
        end else if (sram == 2) begin
          next_row[sram] = 4'(8 + 3 * int'(step));
          next_wr_en[sram] = 1'b1;
        end else if (step != 2'd2) begin
          next_row[sram] = 4'(9 + sram + 3 * int'(step));
          next_wr_en[sram] = 1'b1;
        end else begin
          next_row[sram] = 4'd15;
          next_wr_en[sram] = (int'(step_slot[0]) == sram);
        end
      end
    end
  end

  // Form the ring address and pick the word lane of each row
  always_comb begin
    for (int sram = 0; sram < 3; sram++) begin
      if (next_row[sram] == 4'd15) begin
        next_wr_addr[sram] = 9'(ROW15_BASE) + 9'(step_slot[6:1]);
      end else begin
        next_wr_addr[sram] = 9'(int'(next_row[sram]) / 3 * RING) + 9'(step_slot);
      end
      next_wr_data[sram] = hold_lane[next_row[sram][2:0]];
    end
  end

  // Register the port A pins next to each SRAM
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_wr_en <= '0;
      final_at_pins <= 1'b0;
      set_written <= 1'b0;
    end else begin
      sram_wr_en <= next_wr_en;
      final_at_pins <= (phase == 2'd3) && hold_final;
      set_written <= final_at_pins;
    end
  end

  always_ff @(posedge write_clk) begin
    sram_wr_addr <= next_wr_addr;
    sram_wr_data <= next_wr_data;
  end

  // Combine the lane requests per SRAM
  always_comb begin
    for (int sram = 0; sram < 3; sram++) begin
      sram_rd_addr[sram] = '0;
      for (int line = 0; line < NUM_LINES; line++) begin
        request[sram][line] = rd_en[line][sram];
        sram_rd_addr[sram] = sram_rd_addr[sram] | (rd_addr[line] & {9{rd_en[line][sram]}});
      end
      sram_rd_en[sram] = |request[sram];
    end
  end

  // Instantiate the three SRAMs on the capture branch
  for (genvar sram = 0; sram < 3; sram++) begin : g_sram
    bf_sram_2p u_sram (
      .clk     (capture_clk),
      .wr_en   (sram_wr_en[sram]),
      .wr_addr (sram_wr_addr[sram]),
      .wr_data ({8'd0, sram_wr_data[sram]}),
      .rd_en   (sram_rd_en[sram]),
      .rd_addr (sram_rd_addr[sram]),
      .rd_data (sram_rd_data[sram])
    );
  end

  // Capture read data at the SRAM pins with no logic in front
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= sram_rd_en;
    end
  end

  always_ff @(posedge capture_clk) begin
    for (int sram = 0; sram < 3; sram++) begin
      rd_sample[sram] <= sram_rd_data[sram][23:0];
    end
  end

  // Check the port use of every SRAM
  // The $past term skips the first clock edge, where a simulation from a random state has not yet
  // cleared the reset synchronizer. Before that edge $past reads 0.
  for (genvar sram = 0; sram < 3; sram++) begin : g_check
    read_write_apart : assert property (@(posedge clk) disable iff (!rst_n)
      !$past(rst_n) || !(sram_wr_en[sram] && sram_rd_en[sram] && (sram_wr_addr[sram] == sram_rd_addr[sram])));

    single_request : assert property (@(posedge clk) disable iff (!rst_n)
      !$past(rst_n) || (request[sram] & (request[sram] - 1'b1)) == '0);

    upper_byte_zero : assert property (@(posedge clk) disable iff (!rst_n)
      !$past(rst_n) || !read_pending[sram] || (sram_rd_data[sram][31:24] == 8'd0));
  end

endmodule
