// Reset synchronizer

module bf_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // Hold the reset inactive in scan so the flops stay controllable
  assign rst_n = second | test_mode;

endmodule
