// APB bridge to the core clock

module bf_apb_bridge (
  input  logic        pclk,
  // Each reset is also sampled as data by the other side
  /* verilator lint_off SYNCASYNCNET */
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        reg_access,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } apb_state_t;

  // APB side
  apb_state_t  state;
  logic        request_toggle;
  logic        acknowledge_at_apb;
  logic        core_running;
  logic        settled;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_wdata;

  // Core side
  logic        request_at_core;
  logic        acknowledge_toggle;
  logic        apb_running;
  logic        pending;
  logic [31:0] held_rdata;
  logic        held_error;

  // Receive the core reset and the acknowledge
  // The acknowledge passes two more flops than the reset, so the jump that a core reset causes in
  // the acknowledge is always seen after the reset itself.
  bf_sync #(.WIDTH(1), .STAGES(2)) u_core_reset_at_apb (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (rst_n),
    .q     (core_running)
  );

  bf_sync #(.WIDTH(1), .STAGES(4)) u_acknowledge_at_apb (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge_toggle),
    .q     (acknowledge_at_apb)
  );

  // Wait two cycles after an APB reset before judging the core reset
  bf_sync #(.WIDTH(1), .STAGES(2)) u_settle (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (settled)
  );

  // Run the APB access
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state          <= IDLE;
      request_toggle <= 1'b0;
      pready         <= 1'b0;
      pslverr        <= 1'b0;
      prdata         <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (psel && settled) begin
            pready <= !core_running;
            pslverr <= !core_running;
            prdata <= '0;
            if (core_running) begin
              request_toggle <= !request_toggle;
              state <= WAIT;
            end else begin
              state <= DONE;
            end
          end
        end
        WAIT: begin
          if (!core_running) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            state <= DONE;
          end else if (acknowledge_at_apb == request_toggle) begin
            pready <= 1'b1;
            pslverr <= held_error;
            prdata <= held_rdata;
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (!core_running) begin
        request_toggle <= 1'b0;
      end
    end
  end

  // Hold the access for the core
  always_ff @(posedge pclk) begin
    if (state == IDLE && psel && settled && core_running) begin
      held_write   <= pwrite;
      held_address <= paddr[11:2];
      held_wdata   <= pwdata;
    end
  end

  // Receive the APB reset and the request
  bf_sync #(.WIDTH(1), .STAGES(2)) u_apb_reset_at_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (presetn),
    .q     (apb_running)
  );

  bf_sync #(.WIDTH(1), .STAGES(4)) u_request_at_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_at_core)
  );

  // Take the held access and run it one cycle later
  assign pending = apb_running && request_at_core != acknowledge_toggle && !reg_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_access         <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      reg_access <= pending;
      if (!apb_running) begin
        acknowledge_toggle <= 1'b0;
      end else if (reg_access) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      reg_write   <= held_write;
      reg_address <= held_address;
      reg_wdata   <= held_wdata;
    end
  end

  // Hold the result for the APB side
  always_ff @(posedge clk) begin
    if (reg_access) begin
      held_rdata <= reg_rdata;
      held_error <= reg_error;
    end
  end

  // Check the completion and the held access
  // The $past term skips the first clock edge, where a simulation from a random state has not yet
  // cleared the reset synchronizer. Before that edge $past reads 0.
  ready_in_access : assert property (@(posedge pclk) disable iff (!presetn)
    !$past(presetn) || !pready || (psel && penable));

  held_stable : assert property (@(posedge pclk) disable iff (!presetn)
    !$past(presetn) || !(state == WAIT && $past(state) == WAIT) || ({held_write, held_address, held_wdata} == $past({held_write, held_address, held_wdata})));

endmodule
