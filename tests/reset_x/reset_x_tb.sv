// Four-state reset bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_HALF = 4.0ns;
  localparam realtime ADC_HALF = 12.5ns;
  localparam realtime PCLK_HALF = 10.0ns;
  localparam realtime RESET_LENGTH = 400ns;
  localparam realtime SETTLE = 100ns;
  localparam int RUN_CYCLES = 400;
  localparam logic [11:0] ADDR_ID = 12'h100;
  localparam logic [27:0] ID_UPPER = 28'h5BF0000;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         adc_clk = 1'b0;
  logic         adc_rst_n = 1'b1;
  logic         adc_valid = 1'b0;
  logic [2:0]   adc_tag = '0;
  logic [191:0] adc_data = '0;
  logic [63:0]  out_data;
  logic         out_valid;
  // Hold out_ready low, so that an unknown out_valid is kept and not cleared by a transfer
  logic         out_ready = 1'b0;
  logic         tx_marker = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  sestri_bf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_clk   (adc_clk),
    .adc_rst_n (adc_rst_n),
    .adc_valid (adc_valid),
    .adc_tag   (adc_tag),
    .adc_data  (adc_data),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .tx_marker (tx_marker),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run the three clocks at unrelated phases
  initial begin
    #1.5ns;
    forever #CLK_HALF clk = ~clk;
  end

  initial begin
    #4.5ns;
    forever #ADC_HALF adc_clk = ~adc_clk;
  end

  initial begin
    #8.5ns;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // Control outputs and their names
  localparam int CONTROLS = 11;
  logic [CONTROLS-1:0] controls;
  string control_name [CONTROLS] = '{"out_valid", "pready", "pslverr",
                                     "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
                                     "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"};
  assign controls = {scan_out[7:0], pslverr, pready, out_valid};

  // Run state
  string                reset_case;
  bit                   reset_core;
  bit                   reset_adc;
  bit                   reset_apb;
  bit                   watch_after = 1'b0;
  bit                   watch_during = 1'b0;
  bit [CONTROLS-1:0]    unknown_seen = '0;
  int                   errors = 0;

  function automatic string unknown_list(bit [CONTROLS-1:0] seen);
    string text;
    text = "";
    for (int index = 0; index < CONTROLS; index++) begin
      if (seen[index]) begin
        text = {text, (text == "") ? "" : ",", control_name[index]};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 5) begin
      $display("reset_x: ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // Watch the outputs at every change and every clock edge
  always @(controls or posedge clk or posedge adc_clk or posedge pclk) begin
    if (watch_after) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index]) && !unknown_seen[index]) begin
          unknown_seen[index] = 1'b1;
          $display("reset_x: %s is %b at %0t", control_name[index], controls[index], $realtime);
        end
      end
      if (reset_case == "all" && out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b with no transmit", out_valid));
      end
    end
    if (watch_during) begin
      if (reset_core && out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b while rst_n is low", out_valid));
      end
      if (reset_apb && {pready, pslverr, prdata} !== '0) begin
        fail($sformatf("pready %b, pslverr %b, prdata %h while presetn is low", pready, pslverr, prdata));
      end
    end
  end

  // Read one register over APB and check the handshake stays known
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    @(posedge pclk);
    psel <= 1'b1;
    paddr <= address;
    pwrite <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < 40);
    if (pready !== 1'b1) begin
      fail($sformatf("APB read of %h did not complete in 40 pclk cycles", address));
    end
    data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  initial begin
    logic [31:0] id;
    bit          id_error;

    if (!$value$plusargs("reset=%s", reset_case)) begin
      reset_case = "all";
    end
    reset_core = reset_case inside {"all", "rst_n"};
    reset_adc = reset_case inside {"all", "adc_rst_n"};
    reset_apb = reset_case inside {"all", "presetn"};
    if (!(reset_core || reset_adc || reset_apb)) begin
      $fatal(1, "reset_x: unknown reset case %s", reset_case);
    end
    $timeformat(-9, 1, " ns", 0);

    // Silence the design's assertions when a domain is never reset, since they see its unknown state
    if (reset_case != "all") begin
      $assertoff(0, dut);
    end
    $display("reset_x: case %s, resets held low for %0t from an unknown start", reset_case, RESET_LENGTH);

    // Hold the resets under test low for their minimum length
    rst_n = !reset_core;
    adc_rst_n = !reset_adc;
    presetn = !reset_apb;
    #(RESET_LENGTH / 2);
    watch_during = 1'b1;
    #(RESET_LENGTH / 2);
    watch_during = 1'b0;

    // Release them off the clock edges, one after the other
    #1ns;
    rst_n = 1'b1;
    #2ns;
    adc_rst_n = 1'b1;
    #2ns;
    presetn = 1'b1;
    $display("reset_x: resets released at %0t", $realtime);

    // Let every domain leave reset, then watch the outputs
    #SETTLE;
    watch_after = 1'b1;
    $display("reset_x: watching control outputs from %0t", $realtime);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("reset_x: %0d core cycles run, unknown so far: %s", RUN_CYCLES, unknown_list(unknown_seen));

    // Read the ID register once all domains are out of reset
    if (reset_case == "all") begin
      apb_read(ADDR_ID, id, id_error);
      if (id_error !== 1'b0 || id[31:4] !== ID_UPPER || $isunknown(id)) begin
        fail($sformatf("ID read gave %h with pslverr %b", id, id_error));
      end else begin
        $display("reset_x: ID reads %h", id);
      end
      repeat (20) @(posedge clk);
    end

    // The run with every reset must leave no output unknown
    if (reset_case == "all" && unknown_seen != '0) begin
      fail($sformatf("unknown control outputs after reset: %s", unknown_list(unknown_seen)));
    end
    $display("reset_x: RESULT case=%s errors=%0d unknown=%s", reset_case, errors, unknown_list(unknown_seen));
    if (errors != 0) begin
      $error("reset_x: case %s failed", reset_case);
    end
    $finish;
  end

endmodule
