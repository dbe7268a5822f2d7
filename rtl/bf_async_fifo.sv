// Ingest clock-crossing FIFO

module bf_async_fifo #(
  parameter int WIDTH = 195,
  parameter int ADDRESS_BITS = 3
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  // Each reset is also sampled as data by the other side
  /* verilator lint_off SYNCASYNCNET */
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_flush,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_flush
);

  localparam int ENTRIES = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [WIDTH-1:0]        storage [ENTRIES];
  logic [ENTRIES-1:0]      entry_clk;

  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic [POINTER_BITS-1:0] wr_gray_next;
  logic [POINTER_BITS-1:0] rd_gray_at_wr;
  logic                    rd_running_at_wr;
  logic                    wr_push;

  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] rd_binary_next;
  logic [POINTER_BITS-1:0] rd_gray_next;
  logic [POINTER_BITS-1:0] wr_gray_at_rd;
  logic                    wr_running_at_rd;
  logic                    rd_pop;

  // Receive the other side's reset
  // Each side flushes synchronously on its own clock while the other domain is in reset. The
  // pointers pass two more flops than these resets, so the pointer jump that a reset causes
  // always lands inside the flush.
  bf_sync #(.WIDTH(1), .STAGES(2)) u_rd_reset_at_wr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_rst_n),
    .q     (rd_running_at_wr)
  );

  bf_sync #(.WIDTH(1), .STAGES(2)) u_wr_reset_at_rd (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (wr_running_at_rd)
  );

  assign wr_flush = !rd_running_at_wr;
  assign rd_flush = !wr_running_at_rd;

  // Cross the pointers
  bf_sync #(.WIDTH(POINTER_BITS), .STAGES(4)) u_rd_pointer_at_wr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  bf_sync #(.WIDTH(POINTER_BITS), .STAGES(4)) u_wr_pointer_at_rd (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  // Compare pointers
  assign wr_full = wr_gray == {~rd_gray_at_wr[POINTER_BITS-1:POINTER_BITS-2], rd_gray_at_wr[POINTER_BITS-3:0]};
  assign rd_empty = rd_flush || (rd_gray == wr_gray_at_rd);

  // Advance the write pointer
  assign wr_push = wr_en && !wr_full && !wr_flush;
  assign wr_binary_next = wr_binary + POINTER_BITS'(1);
  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_flush) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
    end
  end

  // Write the storage, one clock gate per entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    bf_clock_gate u_entry_gate (
      .clk         (wr_clk),
      .enable      (wr_push && wr_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= wr_data;
    end

    assign storage[entry] = word;
  end

  // Advance the read pointer
  assign rd_pop = rd_en && !rd_empty;
  assign rd_binary_next = rd_binary + POINTER_BITS'(1);
  assign rd_gray_next = rd_binary_next ^ (rd_binary_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_flush) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
    end
  end

  // Read the oldest word
  assign rd_data = storage[rd_binary[ADDRESS_BITS-1:0]];

  // Check single-bit Gray steps
  // The $past term skips the first clock edge, where a simulation from a random state has not yet
  // cleared the reset synchronizer. Before that edge $past reads 0.
  wr_gray_one_bit : assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    !$past(wr_rst_n) || !wr_push || ((wr_gray_next ^ wr_gray) & ((wr_gray_next ^ wr_gray) - POINTER_BITS'(1))) == '0);

  rd_gray_one_bit : assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    !$past(rd_rst_n) || !rd_pop || ((rd_gray_next ^ rd_gray) & ((rd_gray_next ^ rd_gray) - POINTER_BITS'(1))) == '0);

endmodule
