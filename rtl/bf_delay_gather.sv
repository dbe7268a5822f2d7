// Delay engines and excess gather

module bf_delay_gather
  import bf_pkg::*;
#(
  parameter int NUM_LINES = 4
) (
  input  logic                              clk,
  // rst_n only disables the engines' assertion
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              engine_load,
  input  logic                              engine_step,
  input  logic [24:0]                       receive_square,
  input  logic [8:0]                        receive_offset,
  input  logic [24:0]                       transmit_square,
  input  logic [8:0]                        transmit_offset,
  input  logic                              after_focus,
  input  logic                              const_write_receive,
  input  logic [5:0]                        const_index,
  input  logic [31:0]                       const_value,
  input  logic [NUM_LINES-1:0]              const_write_transmit,
  input  logic [27:0]                       transmit_const,
  input  logic                              front_adv,
  input  logic [4:0]                        head_slot,
  input  logic [NUM_LINES-1:0][5:0]         line_pos,
  output logic [NUM_LINES-1:0][3:0][15:0]   excess
);

  localparam int BANKS = ENGINES / 8;

  logic [BANKS-1:0]                 bank_clk;
  logic                             transmit_clk;
  logic                             gather_clk;
  logic                             receive_enable;
  logic                             transmit_enable;
  logic [ENGINES-1:0][15:0]         receive_excess;
  logic [NUM_LINES-1:0][15:0]       transmit_excess;
  logic [BANKS-1:0][24:0]           bank_square;
  logic [24:0]                      transmit_bank_square;
  logic [4:0]                       step_index;
  logic                             refill;

  logic [NUM_LINES-1:0][3:0][5:0]         offset_index;
  logic [NUM_LINES-1:0][3:0][3:0][15:0]   candidate;
  logic [NUM_LINES-1:0][3:0][1:0]         candidate_select;
  logic [NUM_LINES-1:0][15:0]             transmit_term;

  // Gate the engine banks, the transmit engines and the gather
  assign receive_enable = engine_load | engine_step | const_write_receive;
  assign transmit_enable = engine_load | engine_step | (|const_write_transmit);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_gate
    bf_clock_gate u_gate (
      .clk         (clk),
      .enable      (receive_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[bank])
    );
  end

  bf_clock_gate u_transmit_gate (
    .clk         (clk),
    .enable      (transmit_enable),
    .test_enable (scan_en),
    .gated_clk   (transmit_clk)
  );

  bf_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (front_adv),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  // Copy the squares into each bank, because the wide broadcast and the radicand add do not fit one cycle.
  // The sequencer changes them only at a load, and every load is followed by steps that clock the copies.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_square
    always_ff @(posedge bank_clk[bank]) begin
      bank_square[bank] <= receive_square;
    end
  end

  always_ff @(posedge transmit_clk) begin
    transmit_bank_square <= transmit_square;
  end

  // Count the steps for the radicand refill, the transmit clock runs whenever the banks step
  always_ff @(posedge transmit_clk) begin
    if (engine_load) begin
      step_index <= '0;
    end else begin
      step_index <= step_index + 5'd1;
    end
  end

  assign refill = step_index == 5'd12;

  // Receive engines, one per row offset k
  for (genvar k = 0; k < ENGINES; k++) begin : g_receive
    bf_delay_engine #(
      .K        (k),
      .TRANSMIT (1'b0)
    ) u_engine (
      .clk         (bank_clk[k / 8]),
      .rst_n       (rst_n),
      .const_write (const_write_receive),
      .const_index (const_index),
      .const_value (const_value),
      .load        (engine_load),
      .step        (engine_step),
      .refill      (refill),
      .square      (bank_square[k / 8]),
      .offset      (receive_offset),
      .after_focus (1'b0),
      .result      (receive_excess[k])
    );
  end

  // Transmit engines, one per line
  for (genvar line = 0; line < NUM_LINES; line++) begin : g_transmit
    bf_delay_engine #(
      .K        (line),
      .TRANSMIT (1'b1)
    ) u_engine (
      .clk         (transmit_clk),
      .rst_n       (rst_n),
      .const_write (const_write_transmit[line]),
      .const_index (6'(line)),
      .const_value ({4'b0000, transmit_const}),
      .load        (engine_load),
      .step        (engine_step),
      .refill      (refill),
      .square      (transmit_bank_square),
      .offset      (transmit_offset),
      .after_focus (after_focus),
      .result      (transmit_excess[line])
    );
  end

  for (genvar line = 0; line < NUM_LINES; line++) begin : g_line

    // Keep the transmit term with the candidates of its slot
    always_ff @(posedge gather_clk) begin
      transmit_term[line] <= transmit_excess[line];
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [3:0]  row;
      logic [6:0]  distance;
      logic [17:0] sum;

      // Find the engine index of the row read in the head slot
      assign row = schedule_row(line, head_slot);
      assign distance = {1'b0, 2'(group), row} - {1'b0, line_pos[line]};

      always_ff @(posedge gather_clk) begin
        offset_index[line][group] <= distance[6] ? 6'(-distance) : distance[5:0];
      end

      // Select one engine of each sixteen
      always_ff @(posedge gather_clk) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          candidate[line][group][quarter] <= receive_excess[16 * quarter + int'(offset_index[line][group][3:0])];
        end
        candidate_select[line][group] <= offset_index[line][group][5:4];
      end

      // Add the transmit term and clamp, the sum cannot fall below -32768 because RX is unsigned
      assign sum = {2'b00, candidate[line][group][candidate_select[line][group]]}
                 + {{2{transmit_term[line][15]}}, transmit_term[line]};

      always_ff @(posedge gather_clk) begin
        if (!sum[17] && sum[16:15] != 2'b00) begin
          excess[line][group] <= 16'h7fff;
        end else begin
          excess[line][group] <= sum[15:0];
        end
      end
    end
  end

endmodule
