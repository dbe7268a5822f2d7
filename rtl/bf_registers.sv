// Configuration and status registers

module bf_registers #(
  parameter int NUM_LINES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       reg_access,
  input  logic                       reg_write,
  input  logic [9:0]                 reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                reg_rdata,
  output logic                       reg_error,

  input  logic                       ev_out_overflow,
  input  logic                       ev_flush,
  input  logic                       ev_fifo_overflow,
  input  logic                       ev_tag_error,
  input  logic                       ev_marker_ignored,
  input  logic                       tx_active,
  input  logic                       ready,
  input  logic [4:0]                 window_miss_count,

  output logic                       ctrl_enable,
  output logic [6:0]                 cfg_lag,
  output logic [11:0]                cfg_depth,
  output logic [9:0]                 cfg_pitch,
  output logic [15:0]                cfg_carrier,
  output logic [11:0]                cfg_fnum,
  output logic [10:0]                cfg_focus,
  output logic [NUM_LINES-1:0][5:0]  cfg_line_pos,
  output logic [NUM_LINES-1:0][13:0] cfg_line_elev,
  output logic [31:0][7:0]           cfg_apod,
  output logic [2:0]                 cfg_write
);

  localparam logic [9:0] CTRL        = 10'h000;
  localparam logic [9:0] STATUS      = 10'h001;
  localparam logic [9:0] WINDOW_MISS = 10'h002;
  localparam logic [9:0] LAG         = 10'h004;
  localparam logic [9:0] DEPTH       = 10'h005;
  localparam logic [9:0] PITCH       = 10'h006;
  localparam logic [9:0] CARRIER     = 10'h007;
  localparam logic [9:0] FNUM        = 10'h008;
  localparam logic [9:0] FOCUS       = 10'h009;
  localparam logic [9:0] ID          = 10'h040;

  localparam logic [6:0]  MAX_LAG   = 7'd84;
  localparam logic [11:0] MIN_DEPTH = 12'd2;
  localparam logic [31:0] ID_VALUE  = 32'h5BF0_0000 | 32'(NUM_LINES);

  logic        write;
  logic        line_block;
  logic [1:0]  line_index;
  logic        line_exists;
  logic        apod_block;
  logic [4:0]  apod_index;
  logic [4:0]  sticky;
  logic [4:0]  events;
  logic [4:0]  clear;
  logic [15:0] window_miss;
  logic [16:0] window_miss_sum;

  // Decode the address
  assign write = reg_access && reg_write;
  assign line_block = reg_address[9:3] == 7'b0000_010;
  assign line_index = reg_address[2:1];
  assign line_exists = int'(line_index) < NUM_LINES;
  assign apod_block = reg_address[9:5] == 5'b00001;
  assign apod_index = reg_address[4:0];

  // Write the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable   <= 1'b0;
      cfg_lag       <= '0;
      cfg_depth     <= MIN_DEPTH;
      cfg_pitch     <= '0;
      cfg_carrier   <= '0;
      cfg_fnum      <= '0;
      cfg_focus     <= '0;
      cfg_line_pos  <= '0;
      cfg_line_elev <= '0;
      cfg_apod      <= '0;
    end else if (write) begin
      case (reg_address)
        CTRL:    ctrl_enable <= reg_wdata[0];
        LAG:     cfg_lag     <= (reg_wdata[6:0] > MAX_LAG) ? MAX_LAG : reg_wdata[6:0];
        DEPTH:   cfg_depth   <= (reg_wdata[11:0] < MIN_DEPTH) ? MIN_DEPTH : reg_wdata[11:0];
        PITCH:   cfg_pitch   <= reg_wdata[9:0];
        CARRIER: cfg_carrier <= reg_wdata[15:0];
        FNUM:    cfg_fnum    <= reg_wdata[11:0];
        FOCUS:   cfg_focus   <= reg_wdata[10:0];
        default: begin
        end
      endcase
      for (int line = 0; line < NUM_LINES; line++) begin
        if (line_block && int'(line_index) == line) begin
          if (reg_address[0]) begin
            cfg_line_elev[line] <= reg_wdata[13:0];
          end else begin
            cfg_line_pos[line] <= reg_wdata[5:0];
          end
        end
      end
      if (apod_block) begin
        cfg_apod[apod_index] <= reg_wdata[7:0];
      end
    end
  end

  // Tell the sequencer which constants changed
  assign cfg_write[0] = write && reg_address == PITCH;
  assign cfg_write[1] = write && reg_address == FOCUS;
  assign cfg_write[2] = write && line_block && line_exists && reg_address[0];

  // Keep the sticky status bits
  // An event in the cycle of a write-one-to-clear sets the bit again, so no event is lost.
  assign events = {ev_marker_ignored, ev_tag_error, ev_fifo_overflow, ev_flush, ev_out_overflow};
  assign clear = (write && reg_address == STATUS) ? reg_wdata[4:0] : 5'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~clear) | events;
    end
  end

  // Count out-of-window rows
  // A write clears the count, and the rows of that same cycle are counted from zero.
  assign window_miss_sum = (write && reg_address == WINDOW_MISS) ? 17'(window_miss_count) : 17'(window_miss) + 17'(window_miss_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_miss <= '0;
    end else begin
      window_miss <= window_miss_sum[16] ? 16'hFFFF : window_miss_sum[15:0];
    end
  end

  // Read the live values
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    if (line_block) begin
      for (int line = 0; line < NUM_LINES; line++) begin
        if (int'(line_index) == line) begin
          if (reg_address[0]) begin
            reg_rdata[13:0] = cfg_line_elev[line];
          end else begin
            reg_rdata[5:0] = cfg_line_pos[line];
          end
        end
      end
    end else if (apod_block) begin
      reg_rdata[7:0] = cfg_apod[apod_index];
    end else begin
      case (reg_address)
        CTRL:        reg_rdata[0] = ctrl_enable;
        STATUS:      reg_rdata[9:0] = {ready, tx_active, 3'b000, sticky};
        WINDOW_MISS: reg_rdata[15:0] = window_miss;
        LAG:         reg_rdata[6:0] = cfg_lag;
        DEPTH:       reg_rdata[11:0] = cfg_depth;
        PITCH:       reg_rdata[9:0] = cfg_pitch;
        CARRIER:     reg_rdata[15:0] = cfg_carrier;
        FNUM:        reg_rdata[11:0] = cfg_fnum;
        FOCUS:       reg_rdata[10:0] = cfg_focus;
        ID:          reg_rdata = ID_VALUE;
        default:     reg_error = 1'b1;
      endcase
    end
  end

endmodule
