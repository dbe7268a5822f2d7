// ADC ingest

module bf_ingest (
  input  logic         adc_clk,
  input  logic         adc_rst_n,
  input  logic         adc_valid,
  input  logic [2:0]   adc_tag,
  input  logic [191:0] adc_data,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tx_active,
  output logic         wr_valid,
  output logic [2:0]   wr_tag,
  output logic [6:0]   wr_set_slot,
  output logic [191:0] wr_data,
  input  logic         wr_ready,
  output logic         abort_flush,
  output logic         abort_overflow,
  output logic         abort_tag
);

  localparam int WORD_WIDTH = 195;
  localparam int BLANK_CYCLES = 32;

  // ADC side
  logic                  input_valid;
  logic [2:0]            input_tag;
  logic [191:0]          input_data;
  logic                  accept_at_adc;
  logic                  started;
  logic                  take;
  logic                  fifo_full;
  logic                  core_in_reset;
  logic                  overflow_toggle;

  // Core side
  logic                  accept_enable;
  logic [4:0]            blank_count;
  logic                  running;
  logic                  word_valid;
  logic                  abort_sent;
  logic                  fifo_empty;
  logic                  adc_in_reset;
  logic [WORD_WIDTH-1:0] fifo_word;
  logic [2:0]            fifo_tag;
  logic                  pop;
  logic                  load;
  logic                  tag_good;
  logic [2:0]            expected_tag;
  logic [6:0]            set_slot;
  logic                  overflow_at_core;
  logic                  overflow_seen;
  logic                  overflow_event;
  logic                  flush_event;
  logic                  flush_seen;
  logic                  tag_event;
  logic                  word_clk;

  // Register the ADC inputs
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= adc_valid;
    end
  end

  always_ff @(posedge adc_clk) begin
    input_tag  <= adc_tag;
    input_data <= adc_data;
  end

  // Bring the accept enable to the ADC side
  bf_sync #(.WIDTH(1), .STAGES(2)) u_accept_at_adc (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (accept_enable),
    .q     (accept_at_adc)
  );

  // Start at the first tag-0 word
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      started <= 1'b0;
    end else if (!accept_at_adc || core_in_reset) begin
      started <= 1'b0;
    end else if (input_valid && input_tag == 3'd0) begin
      started <= 1'b1;
    end
  end

  assign take = input_valid && accept_at_adc && !core_in_reset && (started || input_tag == 3'd0);

  // Flag each word dropped on a full FIFO
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (core_in_reset) begin
      overflow_toggle <= 1'b0;
    end else if (take && fifo_full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  bf_async_fifo #(.WIDTH(WORD_WIDTH), .ADDRESS_BITS(3)) u_fifo (
    .scan_en  (scan_en),
    .wr_clk   (adc_clk),
    .wr_rst_n (adc_rst_n),
    .wr_en    (take),
    .wr_data  ({input_tag, input_data}),
    .wr_full  (fifo_full),
    .wr_flush (core_in_reset),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_en    (pop),
    .rd_data  (fifo_word),
    .rd_empty (fifo_empty),
    .rd_flush (adc_in_reset)
  );

  // Hold the ADC side off after a transmit
  // The accept enable stays low for 32 cycles after it falls, so the ADC side sees the gap and every
  // word that it took before then has been popped and dropped before the next transmit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_enable <= 1'b0;
      blank_count   <= '0;
    end else begin
      accept_enable <= tx_active && !abort_sent && blank_count == '0;
      if (accept_enable && !(tx_active && !abort_sent)) begin
        blank_count <= 5'(BLANK_CYCLES - 1);
      end else if (blank_count != '0) begin
        blank_count <= blank_count - 5'd1;
      end
    end
  end

  assign running = accept_enable && !abort_sent;

  // Pop into the word register, or drop when not running
  assign fifo_tag = fifo_word[WORD_WIDTH-1 -: 3];
  assign tag_good = fifo_tag == expected_tag;
  assign pop = !fifo_empty && (!running || !word_valid || (wr_valid && wr_ready));
  assign load = pop && running && tag_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      wr_tag       <= 3'd0;
      wr_set_slot  <= 7'd0;
      expected_tag <= 3'd0;
      set_slot     <= 7'd0;
    end else if (!running) begin
      word_valid   <= 1'b0;
      expected_tag <= 3'd0;
      set_slot     <= 7'd0;
    end else if (pop) begin
      word_valid <= tag_good;
      if (tag_good) begin
        wr_tag       <= fifo_tag;
        wr_set_slot  <= set_slot;
        expected_tag <= expected_tag + 3'd1;
        if (fifo_tag == 3'd7) begin
          set_slot <= (set_slot == 7'd85) ? 7'd0 : set_slot + 7'd1;
        end
      end
    end else if (wr_valid && wr_ready) begin
      word_valid <= 1'b0;
    end
  end

  // Offer the word only inside its own transmit
  // The accept enable lags tx_active by a cycle, so both gate the offer and no word of an ended
  // transmit reaches the line buffers once tx_active has fallen.
  assign wr_valid = word_valid && running && tx_active;

  // Gate the word register to its loads
  bf_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    wr_data <= fifo_word[191:0];
  end

  // Receive the overflow flag
  // The flag passes two more flops than the received reset, so its reset never reads as an overflow.
  bf_sync #(.WIDTH(1), .STAGES(4)) u_overflow_at_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_at_core)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
    end else begin
      overflow_seen <= overflow_at_core;
    end
  end

  // Report every error event of the transmit, the first and any later one
  // The first event stops the ingest; the sequencer sends one set of terminator words and reports each
  // event, including those after the first, until tx_active falls. Each report is one cycle long: the
  // received ADC reset stays high for as long as adc_rst_n is low, so a flush is reported only in the
  // first cycle of flush_event, and a write of 1 to clear the status bit after it holds.
  assign overflow_event = overflow_at_core != overflow_seen && !adc_in_reset && tx_active;
  assign flush_event = adc_in_reset && tx_active;
  assign tag_event = pop && running && !tag_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_sent     <= 1'b0;
      flush_seen     <= 1'b0;
      abort_flush    <= 1'b0;
      abort_overflow <= 1'b0;
      abort_tag      <= 1'b0;
    end else begin
      flush_seen     <= flush_event;
      abort_flush    <= flush_event && !flush_seen;
      abort_overflow <= overflow_event;
      abort_tag      <= tag_event;
      if (!tx_active) begin
        abort_sent <= 1'b0;
      end else if (flush_event || overflow_event || tag_event) begin
        abort_sent <= 1'b1;
      end
    end
  end

endmodule
