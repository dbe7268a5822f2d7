// Delay engine

module bf_delay_engine #(
  parameter int K = 0,
  parameter bit TRANSMIT = 1'b0
) (
  input  logic        clk,
  // rst_n only disables the assertion
  input  logic        rst_n,
  input  logic        const_write,
  input  logic [5:0]  const_index,
  input  logic [31:0] const_value,
  input  logic        load,
  input  logic        step,
  input  logic        refill,
  input  logic [24:0] square,
  input  logic [8:0]  offset,
  input  logic        after_focus,
  output logic [15:0] result
);

  // Receive engines hold (k * p)^2, transmit engines LINE_ELEV^2
  logic [31:0] constant;

  // Radicand bits 43:18. Bits 17:4 are the low bits of the constant and are shifted in again at the
  // 13th step, and bits 3:0 are always zero.
  logic [25:0] radicand;
  logic [22:0] remainder;
  logic [20:0] root;

  logic [25:0] radicand_start;
  logic [23:0] shifted;
  logic [23:0] trial;
  logic [8:0]  excess_high;
  logic [17:0] excess;
  logic [15:0] next_result;

  // Store the constant of this engine
  always_ff @(posedge clk) begin
    if (const_write && const_index == 6'(K)) begin
      constant <= const_value;
    end
  end

  // Form the upper radicand, square * 2^18 + constant * 16 above bit 17
  assign radicand_start = {1'b0, square} + {8'b0, constant[31:14]};

  // Try the next root bit, a non-negative trial stays below 2^23 so bit 23 is the sign
  assign shifted = {remainder[21:0], radicand[25:24]};
  assign trial = shifted - {1'b0, root, 2'b01};

  // Run the digit recurrence, one root bit per step. The bank clock runs only for loads, steps and
  // constant writes, so the recurrence needs no enable, and what it does on a constant write is unused.
  always_ff @(posedge clk) begin
    if (load) begin
      radicand <= radicand_start;
      remainder <= '0;
      root <= '0;
    end else begin
      radicand <= refill ? {constant[13:0], 12'd0} : {radicand[23:0], 2'b00};
      if (!trial[23]) begin
        remainder <= trial[22:0];
        root <= {root[19:0], 1'b1};
      end else begin
        remainder <= shifted[22:0];
        root <= {root[19:0], 1'b0};
      end
    end
  end

  // Subtract the depth term, only the low 18 bits are needed because the excess is below 2^18
  assign excess_high = root[17:9] - offset;
  assign excess = {excess_high, root[8:0]};

  // Negate before the focus, floor(-v / 4) is ~(v >> 2) plus one when v is a multiple of 4
  assign next_result = (TRANSMIT && !after_focus)
                     ? ~excess[17:2] + 16'(excess[1:0] == 2'b00)
                     : excess[17:2];

  // Hold the finished frame while the next one is computed
  always_ff @(posedge clk) begin
    if (load) begin
      result <= next_result;
    end
  end

  // The remainder stays below 2^22 before every step, so a 24-bit trial is enough
  // The $past term skips the first clock edge, where a simulation from a random state has not yet
  // cleared the reset synchronizer. Before that edge $past reads 0.
  remainder_width : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || !step || !remainder[22]);

endmodule
