// Rotation lane

module bf_rotation_lane
  import bf_pkg::*;
#(
  parameter int LINE  = 0,
  parameter int GROUP = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slot_issue,
  input  logic [4:0]       front_slot,
  input  logic [11:0]      front_n,
  input  logic             front_n_ok,
  input  logic             front_first,
  input  logic             front_last,
  input  logic [6:0]       front_fmod,
  input  logic [15:0]      front_acc,
  input  logic [15:0]      front_apstep,
  input  logic [15:0]      excess,
  input  logic [6:0]       sh_lag,
  input  logic [15:0]      sh_carrier,
  input  logic [5:0]       sh_line_pos,
  input  logic [31:0][7:0] sh_apod,
  output logic [2:0]       rd_en,
  output logic [8:0]       rd_addr,
  input  logic [2:0][23:0] rd_sample,
  output logic             window_miss,
  output logic             last_capture,
  output logic             sum_valid,
  output logic             sum_first,
  output logic             sum_last,
  output logic [27:0]      sum_i,
  output logic [27:0]      sum_q
);

  localparam logic [4:0] FIRST_SLOT = schedule_active(LINE, 5'd0) ? 5'd0 : 5'd1;
  localparam logic [4:0] LAST_SLOT = 5'(20 + LINE);

  // Index the stage flags from the issue register (0) to the product register (5)
  localparam int STAGES = 6;
  localparam int WEIGHT = 1;
  localparam int PRODUCT = 5;

  logic                    lane_clk;
  logic                    lane_enable;

  logic [STAGES-1:0]       stage_active;
  logic [STAGES-1:0]       stage_row_first;
  logic [STAGES-1:0]       stage_row_last;
  logic [STAGES-1:0]       stage_sample_first;
  logic [STAGES-1:0]       stage_sample_last;

  logic                    take_issue;
  logic [4:0]              take_slot;
  logic [11:0]             take_n;
  logic                    take_first;
  logic                    take_last;
  logic [6:0]              take_fmod;
  logic [15:0]             take_acc;
  logic [15:0]             take_apstep;
  logic [15:0]             take_excess;
  logic [15:0]             carrier;
  logic [6:0]              lag;
  logic [5:0]              line_pos;

  logic                    scheduled;
  logic [3:0]              row;
  logic [5:0]              channel;
  logic [6:0]              channel_offset;
  logic [5:0]              offset;
  logic signed [7:0]       excess_whole;
  logic signed [9:0]       lag_offset;
  logic signed [9:0]       window_offset;
  logic signed [13:0]      sample_index;
  logic signed [9:0]       ring_offset;
  logic                    ring_wrap;
  logic [10:0]             base_plain;
  logic [10:0]             base_wrap;
  logic [10:0]             start_plain;
  logic [10:0]             start_wrap;
  logic [10:0]             address_plain;
  logic [10:0]             address_wrap;
  logic [9:0]              address_sum;
  logic                    in_window;
  logic                    read_valid;
  logic [1:0]              sram_select;
  logic [2:0]              next_rd_en;
  logic [8:0]              next_rd_addr;

  logic [15:0]             issue_excess;
  logic [11:0]             issue_aperture;
  logic [15:0]             issue_acc;

  logic [15:0]             carrier_low;
  logic [15:0]             carrier_high;
  logic [11:0]             aperture_index;
  logic [7:0]              next_weight;
  logic [15:0]             weight_acc;
  logic [15:0]             weight_low;
  logic [15:0]             weight_high;
  logic [7:0]              weight;

  logic [7:0]              phase;
  logic [5:0]              quarter_index;
  logic [10:0]             sine_direct;
  logic [10:0]             sine_mirror;
  logic signed [8:0]       weight_positive;
  logic signed [8:0]       weight_negative;
  logic [10:0]             sin_magnitude;
  logic [10:0]             cos_magnitude;
  logic signed [8:0]       sin_weight;
  logic signed [8:0]       cos_weight;

  logic signed [11:0]      cos_product;
  logic signed [11:0]      sin_product;
  logic signed [11:0]      cos_coefficient;
  logic signed [11:0]      sin_coefficient;

  logic [2:0]              select_weight;
  logic [2:0]              select_phase;
  logic [2:0]              select_coefficient;
  logic [2:0][23:0]        lane_sample;

  logic [23:0]             sample;
  logic signed [11:0]      sample_i;
  logic signed [11:0]      sample_q;
  logic signed [17:0]      i_cos_low;
  logic signed [17:0]      i_cos_high;
  logic signed [17:0]      q_sin_low;
  logic signed [17:0]      q_sin_high;
  logic signed [17:0]      i_sin_low;
  logic signed [17:0]      i_sin_high;
  logic signed [17:0]      q_cos_low;
  logic signed [17:0]      q_cos_high;

  logic signed [23:0]      i_cos;
  logic signed [23:0]      q_sin;
  logic signed [23:0]      i_sin;
  logic signed [23:0]      q_cos;
  logic signed [27:0]      term_i;
  logic signed [27:0]      term_q;

  // Gate the lane while no slot of a producing frame is in flight
  // A set read enable or miss flag always comes with stage_active[0], so both terms change nothing
  // in operation. They open the gate for flops left random at the start of a simulation, which sees
  // no reset edge when the reset is low from time 0. A stuck 1 would read the SRAMs and count misses.
  assign lane_enable = (slot_issue & front_n_ok) | take_issue | (|stage_active) | sum_valid | (|rd_en) | window_miss;

  bf_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Register the front values at the lane, because they arrive from across the die
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      take_issue <= 1'b0;
    end else begin
      take_issue <= slot_issue & front_n_ok;
    end
  end

  always_ff @(posedge lane_clk) begin
    take_slot <= front_slot;
    take_n <= front_n;
    take_first <= front_first;
    take_last <= front_last;
    take_fmod <= front_fmod;
    take_acc <= front_acc;
    take_apstep <= front_apstep;
    take_excess <= excess;
    carrier <= sh_carrier;
    lag <= sh_lag;
    line_pos <= sh_line_pos;
  end

  // Look up the row of this slot and its distance from the line
  assign scheduled = take_issue & schedule_active(LINE, take_slot);
  assign row = schedule_row(LINE, take_slot);
  assign channel = 6'(16 * GROUP) + 6'(row);
  assign channel_offset = {1'b0, channel} - {1'b0, line_pos};
  assign offset = channel_offset[6] ? 6'(-channel_offset) : channel_offset[5:0];

  // Scale the row distance to the apodization index in the same cycle, so that
  // only the table lookup from the sequencer's copy remains for the next one
  assign aperture_index = 12'((22'(offset) * 22'(take_apstep)) >> 10);

  // Round the excess to whole samples, e = excess[15:8] + excess[7]
  assign excess_whole = take_excess[15:8];
  assign lag_offset = -10'(lag);
  assign window_offset = 10'(excess_whole) + lag_offset + 10'(take_excess[7]);
  assign sample_index = 14'(take_n) + 14'(excess_whole) + 14'(take_excess[7]);
  assign in_window = (window_offset >= -10'sd84) && (window_offset <= 10'sd0) && (sample_index >= 14'sd0);
  assign read_valid = scheduled & in_window;

  // Form the ring slot from f mod 86 so that n never needs a divider
  assign ring_offset = 10'(take_fmod) + lag_offset;
  assign ring_wrap = (ring_offset + 10'(excess_whole) + signed'(10'(take_excess[7]))) < 10'sd0;

  // Add the row base ahead of the excess and pick the wrapped sum late, because the excess
  // arrives from across the die. Row 15 sums twice its base and halves the result, so the
  // parity of the sum still picks its SRAM.
  always_comb begin
    if (row == 4'd15) begin
      base_plain = 11'(2 * ROW15_BASE);
      base_wrap = 11'(2 * ROW15_BASE + RING);
    end else begin
      base_plain = 11'(int'(row) / 3 * RING);
      base_wrap = 11'((int'(row) / 3 + 1) * RING);
    end
  end

  assign start_plain = base_plain + 11'(ring_offset);
  assign start_wrap = base_wrap + 11'(ring_offset);
  assign address_plain = start_plain + 11'(excess_whole) + 11'(take_excess[7]);
  assign address_wrap = start_wrap + 11'(excess_whole) + 11'(take_excess[7]);
  assign address_sum = 10'(ring_wrap ? address_wrap : address_plain);
  assign next_rd_addr = (row == 4'd15) ? address_sum[9:1] : address_sum[8:0];
  assign sram_select = schedule_sram(LINE, take_slot, address_sum[0]);

  always_comb begin
    next_rd_en = '0;
    if (read_valid) begin
      next_rd_en[sram_select] = 1'b1;
    end
  end

  // Register the read request and the issue stage
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      window_miss <= 1'b0;
    end else begin
      rd_en <= next_rd_en;
      window_miss <= scheduled & ~in_window;
    end
  end

  always_ff @(posedge lane_clk) begin
    rd_addr <= next_rd_addr;
    issue_excess <= take_excess;
    issue_aperture <= aperture_index;
    issue_acc <= take_acc;
  end

  // Advance the stage flags every lane clock
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_active <= '0;
    end else begin
      stage_active <= {stage_active[STAGES-2:0], scheduled};
    end
  end

  always_ff @(posedge lane_clk) begin
    stage_row_first <= {stage_row_first[STAGES-2:0], take_slot == FIRST_SLOT};
    stage_row_last <= {stage_row_last[STAGES-2:0], take_slot == LAST_SLOT};
    stage_sample_first <= {stage_sample_first[STAGES-2:0], take_first};
    stage_sample_last <= {stage_sample_last[STAGES-2:0], take_last};
  end

  assign last_capture = stage_active[WEIGHT] & stage_row_last[WEIGHT];

  // Split carrier x excess at the byte and look up the apodization weight
  assign carrier_low = 16'((24'(carrier) * 24'(issue_excess[7:0])) >> 8);
  assign carrier_high = 16'(carrier * {{8{issue_excess[15]}}, issue_excess[15:8]});
  assign next_weight = (issue_aperture < 12'd32) ? sh_apod[issue_aperture[4:0]] : 8'd0;

  always_ff @(posedge lane_clk) begin
    weight_acc <= issue_acc;
    weight_low <= carrier_low;
    weight_high <= carrier_high;
    weight <= next_weight;
    select_weight <= rd_en;
  end

  // Add the phase and look up the quarter-wave sine
  assign phase = 8'((weight_acc + weight_high + weight_low) >> 8);
  assign quarter_index = phase[5:0];
  assign sine_direct = sine_value({1'b0, quarter_index});
  assign sine_mirror = sine_value(7'd64 - {1'b0, quarter_index});
  assign weight_positive = signed'({1'b0, weight});
  assign weight_negative = -signed'({1'b0, weight});

  always_ff @(posedge lane_clk) begin
    sin_magnitude <= phase[6] ? sine_mirror : sine_direct;
    cos_magnitude <= phase[6] ? sine_direct : sine_mirror;
    sin_weight <= phase[7] ? weight_negative : weight_positive;
    cos_weight <= (phase[7] ^ phase[6]) ? weight_negative : weight_positive;
    select_phase <= select_weight;
  end

  // Scale sine and cosine by the weight, floor after the shift
  assign cos_product = 12'((21'(cos_weight) * 21'(signed'({1'b0, cos_magnitude}))) >>> 8);
  assign sin_product = 12'((21'(sin_weight) * 21'(signed'({1'b0, sin_magnitude}))) >>> 8);

  always_ff @(posedge lane_clk) begin
    cos_coefficient <= cos_product;
    sin_coefficient <= sin_product;
    select_coefficient <= select_phase;
  end

  // Register the read data from the capture registers with no logic in front
  always_ff @(posedge lane_clk) begin
    lane_sample <= rd_sample;
  end

  // Select the sample, or zero for a row out of window, and form the half-width partial products
  always_comb begin
    sample = '0;
    for (int sram = 0; sram < 3; sram++) begin
      sample = sample | (lane_sample[sram] & {24{select_coefficient[sram]}});
    end
  end

  assign sample_i = signed'(sample[11:0]);
  assign sample_q = signed'(sample[23:12]);

  always_ff @(posedge lane_clk) begin
    i_cos_low <= sample_i * signed'({1'b0, cos_coefficient[5:0]});
    i_cos_high <= sample_i * signed'(cos_coefficient[11:6]);
    q_sin_low <= sample_q * signed'({1'b0, sin_coefficient[5:0]});
    q_sin_high <= sample_q * signed'(sin_coefficient[11:6]);
    i_sin_low <= sample_i * signed'({1'b0, sin_coefficient[5:0]});
    i_sin_high <= sample_i * signed'(sin_coefficient[11:6]);
    q_cos_low <= sample_q * signed'({1'b0, cos_coefficient[5:0]});
    q_cos_high <= sample_q * signed'(cos_coefficient[11:6]);
  end

  // Sum the halves into the four products
  always_ff @(posedge lane_clk) begin
    i_cos <= (24'(i_cos_high) <<< 6) + 24'(i_cos_low);
    q_sin <= (24'(q_sin_high) <<< 6) + 24'(q_sin_low);
    i_sin <= (24'(i_sin_high) <<< 6) + 24'(i_sin_low);
    q_cos <= (24'(q_cos_high) <<< 6) + 24'(q_cos_low);
  end

  // Combine and accumulate the group partial sum over the rows
  assign term_i = 28'(i_cos) - 28'(q_sin);
  assign term_q = 28'(i_sin) + 28'(q_cos);

  always_ff @(posedge lane_clk) begin
    if (stage_active[PRODUCT]) begin
      if (stage_row_first[PRODUCT]) begin
        sum_i <= term_i;
        sum_q <= term_q;
      end else begin
        sum_i <= sum_i + term_i;
        sum_q <= sum_q + term_q;
      end
    end
    sum_first <= stage_sample_first[PRODUCT];
    sum_last <= stage_sample_last[PRODUCT];
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= stage_active[PRODUCT] & stage_row_last[PRODUCT];
    end
  end

  // Check that a read request or a miss only comes with its issue stage
  // The $past term skips the first clock edge, where a simulation from a random state has not yet
  // cleared the reset synchronizer. Before that edge $past reads 0.
  request_with_stage : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || stage_active[0] || (rd_en == 3'b000 && !window_miss));

endmodule
