// Line accumulator

module bf_line_accumulator #(
  parameter int LINE = 0
) (
  input  logic             clk,
  // rst_n also disables the assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             scan_en,
  input  logic [3:0]       sum_valid,
  input  logic [3:0]       sum_first,
  input  logic [3:0]       sum_last,
  input  logic [3:0][27:0] sum_i,
  input  logic [3:0][27:0] sum_q,
  input  logic             emit_terminators,
  output logic             word_valid,
  output logic             word_terminator,
  output logic [63:0]      word_data
);

  // Wait this many cycles after emit_terminators so that every data word still in the lanes
  // leaves first, and stagger the lines by one cycle each to keep them in line order
  localparam logic [4:0] TERMINATOR_DELAY = 5'(9 + LINE);

  logic                    accumulator_clk;
  logic                    accumulator_enable;

  logic                    pair_valid;
  logic                    pair_first;
  logic                    pair_last;
  logic [1:0][28:0]        pair_i;
  logic [1:0][28:0]        pair_q;
  logic [4:0]              terminator_count;
  logic                    terminator_due;
  logic signed [29:0]      line_i;
  logic signed [29:0]      line_q;

  // Gate the accumulator between samples
  assign accumulator_enable = (|sum_valid) | pair_valid | (terminator_count != 5'd0) | word_valid | emit_terminators;

  bf_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // Add the group partial sums in pairs
  always_ff @(posedge accumulator_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_i[pair] <= 29'(signed'(sum_i[2*pair])) + 29'(signed'(sum_i[2*pair+1]));
      pair_q[pair] <= 29'(signed'(sum_q[2*pair])) + 29'(signed'(sum_q[2*pair+1]));
    end
    pair_first <= sum_first[0];
    pair_last <= sum_last[0];
  end

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= sum_valid[0];
    end
  end

  // Count down to this line's terminator
  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      terminator_count <= 5'd0;
    end else if (emit_terminators) begin
      terminator_count <= TERMINATOR_DELAY;
    end else if (terminator_count != 5'd0) begin
      terminator_count <= terminator_count - 5'd1;
    end
  end

  assign terminator_due = (terminator_count == 5'd1);

  // Form the line sum and the output word
  assign line_i = 30'(signed'(pair_i[0])) + 30'(signed'(pair_i[1]));
  assign line_q = 30'(signed'(pair_q[0])) + 30'(signed'(pair_q[1]));

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_terminator <= 1'b0;
    end else begin
      word_valid <= pair_valid | terminator_due;
      word_terminator <= terminator_due & ~pair_valid;
    end
  end

  always_ff @(posedge accumulator_clk) begin
    if (pair_valid) begin
      word_data <= {pair_last, pair_first, 2'(LINE), line_q, line_i};
    end else begin
      word_data <= {1'b1, 1'b1, 2'(LINE), 60'd0};
    end
  end

  // Check that the groups finish together and never meet a terminator
  // The $past term skips the first clock edge, where a simulation from a random state has not yet
  // cleared the reset synchronizer. Before that edge $past reads 0.
  groups_together : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || (sum_valid == 4'b0000) || (sum_valid == 4'b1111));

  groups_agree : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || !sum_valid[0] || ((sum_first == {4{sum_first[0]}}) && (sum_last == {4{sum_last[0]}})));

  terminator_apart : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || !(pair_valid && terminator_due));

endmodule
