// Output FIFO

module bf_output_fifo #(
  parameter int NUM_LINES = 4
) (
  input  logic                       clk,
  // rst_n also disables the assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic                       rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                       scan_en,
  input  logic [NUM_LINES-1:0]       word_valid,
  input  logic [NUM_LINES-1:0]       word_terminator,
  input  logic [NUM_LINES-1:0][63:0] word_data,
  input  logic [NUM_LINES-1:0]       last_capture,
  output logic [63:0]                out_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic                       ev_out_overflow
);

  localparam int DEPTH = 20;
  localparam logic [4:0] DATA_LIMIT = 5'd16;
  localparam logic [4:0] TERMINATOR_LIMIT = 5'(DEPTH);

  logic                  fifo_clk;
  logic                  fifo_enable;

  logic                  in_valid;
  logic                  in_terminator;
  logic [63:0]           in_data;
  logic                  out_free;
  logic                  drop;
  logic                  direct;
  logic                  push;
  logic                  pop;

  logic [DEPTH-1:0][63:0] entry;
  logic [4:0]            head;
  logic [4:0]            tail;
  logic [4:0]            count;

  // Gate the FIFO while it is empty and the port is idle
  // A held entry always comes with out_valid, so the count and pointer terms change nothing in
  // operation. They open the gate for pointers left random at the start of a simulation, which sees
  // no reset edge when the reset is low from time 0 and so clears gated flops only on a clock edge.
  assign fifo_enable = in_valid | out_valid | ev_out_overflow | (count != 5'd0) | (head != tail);

  bf_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_enable),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  // Merge the accumulator words, at most one arrives per cycle
  always_comb begin
    in_data = '0;
    for (int line = 0; line < NUM_LINES; line++) begin
      in_data = in_data | (word_data[line] & {64{word_valid[line]}});
    end
  end

  assign in_valid = |word_valid;
  assign in_terminator = |(word_valid & word_terminator);

  // Decide between the output register, the storage and a drop
  assign out_free = ~out_valid | out_ready;
  assign drop = in_valid & (in_terminator ? (count >= TERMINATOR_LIMIT) : (count >= DATA_LIMIT));
  assign direct = in_valid & (count == 5'd0) & out_free;
  assign push = in_valid & ~direct & ~drop;
  assign pop = (count != 5'd0) & out_free;

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 5'd0;
      tail <= 5'd0;
      count <= 5'd0;
      out_valid <= 1'b0;
      ev_out_overflow <= 1'b0;
    end else begin
      if (push) begin
        tail <= (tail == 5'(DEPTH - 1)) ? 5'd0 : tail + 5'd1;
      end
      if (pop) begin
        head <= (head == 5'(DEPTH - 1)) ? 5'd0 : head + 5'd1;
      end
      count <= count + 5'(push) - 5'(pop);
      if (out_free) begin
        out_valid <= pop | direct;
      end
      ev_out_overflow <= drop;
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (push) begin
      entry[tail] <= in_data;
    end
    if (pop) begin
      out_data <= entry[head];
    end else if (direct) begin
      out_data <= in_data;
    end
  end

  // Check the merge and the latency from the last read to the port
  // The $past term skips the first clock edge, where a simulation from a random state has not yet
  // cleared the reset synchronizer. Before that edge $past reads 0.
  single_word : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (word_valid & (word_valid - 1'b1)) == '0);

  // Check that held entries keep the port valid and an empty FIFO has equal pointers
  held_entries_valid : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || count == 5'd0 || out_valid);
  empty_pointers : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || count != 5'd0 || head == tail);

  // Expect the word 8 edges after the SRAM captured the line's last read, one inside the limit of 9,
  // whenever the FIFO was empty and out_ready stayed high
  for (genvar line = 0; line < NUM_LINES; line++) begin : g_latency
    latency : assert property (@(posedge clk) disable iff (!rst_n)
      !($past(last_capture[line] && (count == 5'd0) && out_free && rst_n, 8)
        && $past(out_ready && rst_n, 1) && $past(out_ready && rst_n, 2) && $past(out_ready && rst_n, 3)
        && $past(out_ready && rst_n, 4) && $past(out_ready && rst_n, 5) && $past(out_ready && rst_n, 6)
        && $past(out_ready && rst_n, 7))
      || (out_valid && (out_data[61:60] == 2'(line))));
  end

endmodule
