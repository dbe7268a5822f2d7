// Sestri-BF top-level testbench

`timescale 1ns/1ps

module sestri_bf_tb;
  import bf_model_pkg::*;

  // Register map
  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_WINDOW_MISS = 12'h008;
  localparam logic [11:0] ADDR_LAG         = 12'h010;
  localparam logic [11:0] ADDR_DEPTH       = 12'h014;
  localparam logic [11:0] ADDR_PITCH       = 12'h018;
  localparam logic [11:0] ADDR_CARRIER     = 12'h01C;
  localparam logic [11:0] ADDR_FNUM        = 12'h020;
  localparam logic [11:0] ADDR_FOCUS       = 12'h024;
  localparam logic [11:0] ADDR_LINE_POS    = 12'h040;
  localparam logic [11:0] ADDR_LINE_ELEV   = 12'h044;
  localparam logic [11:0] ADDR_APOD        = 12'h080;
  localparam logic [11:0] ADDR_ID          = 12'h100;

  // Status bits
  localparam int OUT_OVERFLOW   = 1 << 0;
  localparam int ADC_FLUSH      = 1 << 1;
  localparam int FIFO_OVERFLOW  = 1 << 2;
  localparam int TAG_ERROR      = 1 << 3;
  localparam int MARKER_IGNORED = 1 << 4;
  localparam int TX_ACTIVE      = 1 << 8;
  localparam int READY          = 1 << 9;

  // Data words kept behind a stalled port, in the output register and 16 FIFO entries
  localparam int OUT_DATA_KEPT = 17;
  localparam int RESET_MIN_NS = 400;

  // Ports
  // Mark every input that a class method drives as public. Verilator does not
  // re-evaluate continuous logic fed by a signal that only a class method writes,
  // so a flattened netlist would keep stale APB and reset inputs.
  logic         clk = 1'b0;
  logic         rst_n /*verilator public_flat_rw*/ = 1'b0;
  logic         adc_clk = 1'b0;
  logic         adc_rst_n /*verilator public_flat_rw*/ = 1'b0;
  logic         adc_valid = 1'b0;
  logic [2:0]   adc_tag = '0;
  logic [191:0] adc_data = '0;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_ready /*verilator public_flat_rw*/ = 1'b1;
  logic         tx_marker /*verilator public_flat_rw*/ = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn /*verilator public_flat_rw*/ = 1'b0;
  logic         psel /*verilator public_flat_rw*/ = 1'b0;
  logic         penable /*verilator public_flat_rw*/ = 1'b0;
  logic         pwrite /*verilator public_flat_rw*/ = 1'b0;
  logic [11:0]  paddr /*verilator public_flat_rw*/ = '0;
  logic [31:0]  pwdata /*verilator public_flat_rw*/ = '0;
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

  // Beam configuration as written to the registers
  class beam_config;
    int enable = 1;
    int lag = 0;
    int depth = 2;
    int pitch = 0;
    int carrier = 0;
    int fnum = 0;
    int focus = 0;
    int line_pos [4];
    int line_elev [4];
    int apod [32];

    function new();
      foreach (line_pos[l]) begin
        line_pos[l] = 0;
        line_elev[l] = 0;
      end
      foreach (apod[i])
        apod[i] = 0;
    endfunction

    function beam_config copy();
      beam_config other = new();
      other.enable = enable;
      other.lag = lag;
      other.depth = depth;
      other.pitch = pitch;
      other.carrier = carrier;
      other.fnum = fnum;
      other.focus = focus;
      other.line_pos = line_pos;
      other.line_elev = line_elev;
      other.apod = apod;
      return other;
    endfunction
  endclass

  // One transmit as seen at the output port
  class tx_record;
    int id = 0;
    string name = "";
    int lines = 4;
    int lag = 0;
    int depth = 2;
    int first_set = 0;
    bit may_abort = 1'b0;
    bit capture = 1'b0;
    logic [63:0] expected [$];
    int next = 0;
    int terminators = 0;
    bit aborted = 1'b0;
    bit complete = 1'b0;
    bit done = 1'b0;
    logic [63:0] got [$];
    longint got_cycle [$];
    realtime got_ns [$];
    bf_model model;
  endclass

  // Bench state
  string test_name = "workload";
  int num_lines = 4;
  int errors = 0;
  int seed = 1;
  bit [31:0] random_state;
  int tx_count = 0;
  bit monitor_on = 1'b0;
  longint core_cycle = 0;
  real clk_half = 4.0;
  real adc_half = 12.5;
  real pclk_half = 10.0;
  real marker_lead_ns = 120.0;
  realtime marker_rise_ns;
  bit random_ready = 1'b0;
  int marker_floor_set = 0;
  realtime marker_floor_ns = 0;
  tx_record pending [$];
  beam_config live;

  // ADC stream state
  int adc_word = 0;
  int adc_tag0_set = 0;
  realtime adc_tag0_ns = 0;
  event adc_tag0_event;
  int tag_error_word = -1;
  int data_seed = 0;
  bit sparse_mode = 1'b0;
  int sparse_base = 0;
  logic [23:0] sparse_data [int];

  // APB results of the last access
  int apb_waits;
  realtime apb_done_ns;
  realtime apb_setup_ns;

  // Clocks, generated outside the class because the simulator does not evaluate the kit's clock-gate
  // latch on a clock toggled from a class method
  bit clocks_running = 1'b0;
  real adc_offset_ns = 0.0;
  real pclk_offset_ns = 0.0;

  initial begin
    wait (clocks_running);
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  initial begin
    wait (clocks_running);
    #(adc_offset_ns);
    forever begin
      #(adc_half);
      adc_clk = ~adc_clk;
    end
  end

  initial begin
    wait (clocks_running);
    #(pclk_offset_ns);
    forever begin
      #(pclk_half);
      pclk = ~pclk;
    end
  end

  // Bench procedures, kept as class methods so that the simulator compiles each once
  class bench;

    // Report and stop
    static function automatic void fail(string message);
      errors++;
      $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
      if (errors >= 30) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
        $error("%s failed", test_name);
        $finish;
      end
    endfunction

    static function automatic void note(string message);
      $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, message);
    endfunction

    static task automatic finish_run();
      repeat (20) @(posedge clk);
      foreach (pending[i])
        if (!pending[i].done && !pending[i].complete && !pending[i].capture)
          fail($sformatf("transmit %0d (%s) still open: %0d of %0d words seen",
                         pending[i].id, pending[i].name, pending[i].next, pending[i].expected.size()));
      if (errors == 0)
        $display("BENCH PASS");
      else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $error("%s failed", test_name);
      end
      $finish;
    endtask

    // Generate bench random numbers
    static function automatic int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    static function automatic int random_range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    // Input samples of the ADC stream
    static function automatic logic [23:0] data_iq(int set_index, int channel);
      int key;
      bit [31:0] hash;

      if (sparse_mode) begin
        key = (set_index - sparse_base) * 64 + channel;
        if (sparse_data.exists(key))
          return sparse_data[key];
        return 24'd0;
      end
      hash = (set_index * 64 + channel) ^ data_seed;
      hash = hash * 32'h9E3779B1;
      hash ^= hash >> 15;
      hash = hash * 32'h85EBCA77;
      hash ^= hash >> 13;
      return hash[23:0];
    endfunction

    // Start the clocks with the given phases
    static task automatic start_clocks(real adc_offset, real pclk_offset);
      adc_offset_ns = adc_offset;
      pclk_offset_ns = pclk_offset;
      clocks_running = 1'b1;
    endtask

    static function automatic string word_text(logic [63:0] word);
      return $sformatf("%016h (line %0d first %0b last %0b I %0d Q %0d)", word, word[61:60], word[62],
                       word[63], $signed(word[29:0]), $signed(word[59:30]));
    endfunction

    static function automatic bit is_terminator(logic [63:0] word);
      return word[63:62] === 2'b11 && word[59:0] === 60'd0;
    endfunction

    static function automatic void take_word(logic [63:0] word);
      tx_record record;

      // An abortable transmit with all its data words may still send terminators
      while (pending.size() > 0 && (pending[0].done ||
                                    (pending[0].complete && !is_terminator(word) && pending.size() > 1)))
        void'(pending.pop_front());
      if (pending.size() == 0) begin
        fail($sformatf("word with no transmit open: %s", word_text(word)));
        return;
      end
      record = pending[0];
      record.got.push_back(word);
      record.got_cycle.push_back(core_cycle);
      record.got_ns.push_back($realtime);
      if (record.capture)
        return;

      if (is_terminator(word)) begin
        if (!record.may_abort)
          fail($sformatf("transmit %0d (%s): terminator %s after %0d of %0d words", record.id,
                         record.name, word_text(word), record.next, record.expected.size()));
        else if (word[61:60] != record.terminators[1:0])
          fail($sformatf("transmit %0d: terminator of line %0d where line %0d was due", record.id,
                         word[61:60], record.terminators));
        if (record.terminators == 0)
          note($sformatf("transmit %0d aborted after %0d data words", record.id, record.next));
        record.terminators++;
        record.aborted = 1'b1;
        if (record.terminators >= record.lines) begin
          record.done = 1'b1;
          marker_floor_set = 0;
          marker_floor_ns = $realtime + 400.0;
        end
        return;
      end

      if (record.terminators > 0) begin
        fail($sformatf("transmit %0d: data word %s among its terminators", record.id, word_text(word)));
      end else if (record.next >= record.expected.size()) begin
        fail($sformatf("transmit %0d: extra word %s", record.id, word_text(word)));
      end else if (word !== record.expected[record.next]) begin
        fail($sformatf("transmit %0d (%s) word %0d (n %0d line %0d): expected %s, got %s", record.id,
                       record.name, record.next, record.next / record.lines, record.next % record.lines,
                       word_text(record.expected[record.next]), word_text(word)));
      end
      record.next++;
      if (record.next == record.expected.size()) begin
        record.complete = 1'b1;
        if (!record.may_abort)
          record.done = 1'b1;
      end
    endfunction


    // APB master, which drives 1 ns after the pclk edge and drops an access when presetn falls
    static task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                     output logic [31:0] rdata, output bit error, output bit cut);
      rdata = 'x;
      error = 1'b0;
      cut = 1'b0;
      apb_waits = 0;
      @(posedge pclk);
      #(1.0);
      if (presetn !== 1'b1) begin
        cut = 1'b1;
        return;
      end
      apb_setup_ns = $realtime + pclk_half * 2.0 - 1.0;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = address;
      pwdata = wdata;
      @(posedge pclk or negedge presetn);
      if (presetn === 1'b1)
        #(1.0);
      if (presetn !== 1'b1) begin
        psel = 1'b0;
        cut = 1'b1;
        return;
      end
      penable = 1'b1;
      forever begin
        @(posedge pclk or negedge presetn);
        if (presetn !== 1'b1) begin
          psel = 1'b0;
          penable = 1'b0;
          cut = 1'b1;
          return;
        end
        if (pready === 1'b1)
          break;
        if (pready !== 1'b0)
          fail($sformatf("pready unknown in access to %03h", address));
        apb_waits++;
        if (apb_waits > 1000) begin
          fail($sformatf("APB access to %03h never completes", address));
          break;
        end
      end
      rdata = prdata;
      error = pslverr;
      apb_done_ns = $realtime;
      if (pslverr !== 1'b0 && pslverr !== 1'b1)
        fail($sformatf("pslverr unknown in access to %03h", address));
      #(1.0);
      psel = 1'b0;
      penable = 1'b0;
    endtask

    // An access completes within 240 ns of its setup phase at nominal clocks
    static function automatic void check_access_time(logic [11:0] address);
      if (clk_half == 4.0 && pclk_half == 10.0 && apb_done_ns - apb_setup_ns > 240.0)
        fail($sformatf("access to %03h took %0.1f ns from its setup phase", address,
                       apb_done_ns - apb_setup_ns));
    endfunction

    static task automatic reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] ignored;
      bit error;
      bit cut;

      apb_access(1'b1, address, data, ignored, error, cut);
      if (error || cut)
        fail($sformatf("write of %08h to %03h: pslverr %0b, cut %0b", data, address, error, cut));
      check_access_time(address);
    endtask

    static task automatic reg_read(logic [11:0] address, output logic [31:0] data);
      bit error;
      bit cut;

      apb_access(1'b0, address, 32'd0, data, error, cut);
      if (error || cut)
        fail($sformatf("read of %03h: pslverr %0b, cut %0b", address, error, cut));
      check_access_time(address);
      if ($isunknown(data))
        fail($sformatf("read of %03h returns %08h", address, data));
    endtask

    static task automatic check_reg(logic [11:0] address, logic [31:0] expected, string what);
      logic [31:0] data;

      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    endtask

    static task automatic read_status(output int status);
      logic [31:0] data;

      reg_read(ADDR_STATUS, data);
      status = int'(data);
    endtask

    // Check the sticky status bits, then clear them
    static task automatic expect_status(int sticky, string what);
      int status;

      read_status(status);
      if ((status & 32'h1F) != sticky)
        fail($sformatf("%s: STATUS %03h, sticky bits expected %02h", what, status, sticky));
      if ((status & 32'h1F) != 0) begin
        reg_write(ADDR_STATUS, status & 32'h1F);
        read_status(status);
        if ((status & 32'h1F) != 0)
          fail($sformatf("%s: STATUS %03h after write one to clear", what, status));
      end
    endtask

    // Wait until a marker can be accepted
    static task automatic wait_ready(string what);
      int status;

      for (int poll = 0; poll < 200; poll++) begin
        read_status(status);
        if ((status & READY) != 0 && (status & TX_ACTIVE) == 0)
          return;
      end
      fail($sformatf("%s: READY never came, STATUS %03h", what, status));
    endtask

    // Register values after a core reset
    static function automatic beam_config reset_config();
      beam_config config_value = new();

      config_value.enable = 0;
      return config_value;
    endfunction

    // Write the registers that differ from the live values
    static task automatic write_config(beam_config target);
      if (target.enable != live.enable)
        reg_write(ADDR_CTRL, target.enable);
      if (target.lag != live.lag)
        reg_write(ADDR_LAG, target.lag);
      if (target.depth != live.depth)
        reg_write(ADDR_DEPTH, target.depth);
      if (target.pitch != live.pitch)
        reg_write(ADDR_PITCH, target.pitch);
      if (target.carrier != live.carrier)
        reg_write(ADDR_CARRIER, target.carrier);
      if (target.fnum != live.fnum)
        reg_write(ADDR_FNUM, target.fnum);
      if (target.focus != live.focus)
        reg_write(ADDR_FOCUS, target.focus);
      for (int l = 0; l < num_lines; l++) begin
        if (target.line_pos[l] != live.line_pos[l])
          reg_write(ADDR_LINE_POS + 12'(8 * l), target.line_pos[l]);
        if (target.line_elev[l] != live.line_elev[l])
          reg_write(ADDR_LINE_ELEV + 12'(8 * l), target.line_elev[l]);
      end
      for (int i = 0; i < 32; i++)
        if (target.apod[i] != live.apod[i])
          reg_write(ADDR_APOD + 12'(4 * i), target.apod[i]);
      live = target.copy();
      wait_ready("write_config");
    endtask

    // Configurations
    static function automatic beam_config base_config(int lag, int depth);
      beam_config config_value = new();

      config_value.lag = lag;
      config_value.depth = depth;
      config_value.pitch = 166;
      config_value.carrier = 19661;
      config_value.fnum = 31;
      config_value.focus = 300;
      for (int l = 0; l < 4; l++) begin
        config_value.line_pos[l] = 24 + 5 * l;
        config_value.line_elev[l] = 300 * l;
      end
      for (int i = 0; i < 32; i++)
        config_value.apod[i] = 255 - 7 * i;
      return config_value;
    endfunction

    // A configuration that needs few register writes after a core reset
    static function automatic beam_config small_config(int lag, int depth);
      beam_config config_value = new();

      config_value.lag = lag;
      config_value.depth = depth;
      config_value.pitch = 200;
      config_value.carrier = 12345;
      config_value.line_pos[1] = 21;
      config_value.line_pos[2] = 42;
      config_value.line_pos[3] = 63;
      config_value.apod[0] = 201;
      return config_value;
    endfunction

    static function automatic beam_config random_config(int lag, int depth);
      beam_config config_value = new();

      config_value.lag = lag;
      config_value.depth = depth;
      config_value.pitch = random_range(60, 400);
      config_value.carrier = random_range(0, 65535);
      config_value.fnum = random_range(0, 80);
      config_value.focus = random_range(0, 2047);
      for (int l = 0; l < 4; l++) begin
        config_value.line_pos[l] = random_range(0, 63);
        config_value.line_elev[l] = random_range(0, 5000);
      end
      for (int i = 0; i < 32; i++)
        config_value.apod[i] = random_range(0, 255);
      return config_value;
    endfunction

    // Expected words of a transmit whose set 0 is the given ADC set
    static function automatic tx_record plan_transmit(beam_config source, int set0, string name);
      tx_record record = new();
      bf_model model = new(num_lines);

      model.lag = source.lag;
      model.depth = source.depth;
      model.pitch = source.pitch;
      model.carrier = source.carrier;
      model.fnum = source.fnum;
      model.focus = source.focus;
      model.line_pos = source.line_pos;
      model.line_elev = source.line_elev;
      model.apod = source.apod;
      for (int s = 0; s < source.lag + source.depth; s++)
        for (int channel = 0; channel < 64; channel++)
          model.put_sample(s, channel, data_iq(set0 + s, channel));
      for (int n = 0; n < source.depth; n++)
        for (int l = 0; l < num_lines; l++)
          record.expected.push_back(model.word(n, l));
      tx_count++;
      record.id = tx_count;
      record.name = name;
      record.lines = num_lines;
      record.lag = source.lag;
      record.depth = source.depth;
      record.first_set = set0;
      record.model = model;
      return record;
    endfunction

    // Pick the next ADC set and the time of its tag-0 capture edge
    static task automatic next_set(output int set_index, output realtime capture_ns);
      @(adc_tag0_event);
      set_index = adc_tag0_set + 1;
      capture_ns = adc_tag0_ns + 17.0 * adc_half;
    endtask

    // Wait until an absolute time, which must not have passed
    static task automatic wait_until(realtime at_ns);
      if (at_ns < $realtime)
        fail($sformatf("bench timing: %0.3f ns has already passed", at_ns));
      else
        #(at_ns - $realtime);
    endtask

    // Raise tx_marker for two cycles at the first clk falling edge after the given time
    static task automatic pulse_marker(realtime at_ns);
      if (at_ns > $realtime)
        #(at_ns - $realtime);
      @(negedge clk);
      marker_rise_ns = $realtime;
      tx_marker = 1'b1;
      repeat (2) @(negedge clk);
      tx_marker = 1'b0;
    endtask

    // Start a checked transmit with the live configuration
    static task automatic start_transmit(string name, bit may_abort, output tx_record record);
      int set0;
      realtime capture_ns;

      // Keep four sets after a normal end, and 400 ns after terminators or a reset
      do
        next_set(set0, capture_ns);
      while (set0 < marker_floor_set || capture_ns - marker_lead_ns < marker_floor_ns);
      marker_floor_set = set0 + live.lag + live.depth + 4;
      if (sparse_mode)
        sparse_base = set0;
      record = plan_transmit(live, set0, name);
      record.may_abort = may_abort;
      foreach (pending[i])
        if (pending[i].complete)
          pending[i].done = 1'b1;
      pending.push_back(record);
      note($sformatf("transmit %0d (%s): LAG %0d DEPTH %0d, set 0 is ADC set %0d", record.id, name,
                     live.lag, live.depth, set0));
      pulse_marker(capture_ns - marker_lead_ns);
      check_marker_taken(record);
    endtask

    // Report a marker that was not accepted at once, since no word would say why
    static task automatic check_marker_taken(tx_record record);
      int status;

      read_status(status);
      if ((status & MARKER_IGNORED) != 0) begin
        fail($sformatf("transmit %0d: marker at %0.1f ns ignored, STATUS %03h", record.id, marker_rise_ns,
                       status));
        reg_write(ADDR_STATUS, MARKER_IGNORED);
      end
    endtask

    static function automatic real set_period_ns();
      return 16.0 * adc_half;
    endfunction

    static task automatic wait_done(tx_record record, real timeout_ns);
      realtime limit = $realtime + timeout_ns;

      while (!record.done && !record.complete && $realtime < limit)
        @(posedge clk);

      // Give terminators after the last data word time to come
      if (record.complete && !record.done)
        repeat (100) @(posedge clk);
      if (!record.done && !record.complete)
        fail($sformatf("transmit %0d (%s): %0d of %0d words, %0d terminators after %0.0f ns", record.id,
                       record.name, record.next, record.expected.size(), record.terminators, timeout_ns));
    endtask

    static function automatic real transmit_ns(tx_record record);
      return (record.lag + record.depth + 4) * set_period_ns() + 4000.0;
    endfunction

    // Run one checked transmit to its end
    static task automatic run_transmit(beam_config target, string name, output tx_record record);
      write_config(target);
      start_transmit(name, 1'b0, record);
      wait_done(record, transmit_ns(record));
      expect_status(0, name);
    endtask

    // Wait until a given output sample of a transmit has been seen
    static task automatic wait_words(tx_record record, int count, real timeout_ns);
      realtime limit = $realtime + timeout_ns;

      while (record.got.size() < count && !record.done && $realtime < limit)
        @(posedge clk);
      if (record.got.size() < count && !record.done)
        fail($sformatf("transmit %0d: only %0d words after %0.0f ns", record.id, record.got.size(),
                       timeout_ns));
    endtask

    // Hold each reset low for the given time
    static task automatic pulse_core_reset(real length_ns);
      rst_n = 1'b0;
      #(length_ns);
      rst_n = 1'b1;
      live = reset_config();
      marker_floor_set = 0;
      marker_floor_ns = $realtime + 400.0;

      // Accesses within 100 ns of the release may still see the core in reset
      #(120.0);
    endtask

    static task automatic pulse_adc_reset(real length_ns);
      adc_rst_n = 1'b0;
      #(length_ns);
      adc_rst_n = 1'b1;
      if (marker_floor_ns < $realtime + 250.0)
        marker_floor_ns = $realtime + 250.0;
    endtask

    static task automatic pulse_apb_reset(real length_ns);
      presetn = 1'b0;
      #(length_ns);
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0)
        fail($sformatf("presetn low: pready %b pslverr %b prdata %08h", pready, pslverr, prdata));
      presetn = 1'b1;
    endtask

    // Close a transmit that a core reset has cut
    static task automatic close_cut(tx_record record);
      if (!record.done) begin
        note($sformatf("transmit %0d cut by the core reset after %0d data words", record.id,
                       record.next));
        if (record.terminators != 0)
          fail($sformatf("transmit %0d: terminator before a core reset", record.id));
        record.done = 1'b1;
      end
    endtask

    // Check an aborted transmit and its status bit
    static task automatic expect_abort(tx_record record, int sticky, string what);
      wait_done(record, 20000.0);
      if (!record.aborted)
        fail($sformatf("%s: transmit %0d ended without terminators", what, record.id));
      repeat (300) @(posedge clk);
      expect_status(sticky, what);
    endtask

    // Sum of the out-of-window rows that WINDOW_MISS must count
    static function automatic int expected_misses(tx_record record);
      longint total = 0;

      for (int n = 0; n < record.depth; n++)
        total += record.model.window_misses(n);
      return (total > 65535) ? 65535 : int'(total);
    endfunction

    // Throughput over the sustained part of a transmit
    static function automatic real line_sample_cycles(tx_record record);
      real total = 0.0;
      int skip = 4;

      if (record.got_cycle.size() < record.depth * record.lines)
        return 0.0;

      for (int l = 0; l < record.lines; l++) begin
        int first_index = skip * record.lines + l;
        int last_index = (record.depth - 1) * record.lines + l;
        total += real'(record.got_cycle[last_index] - record.got_cycle[first_index]) /
                 real'(record.depth - 1 - skip);
      end
      return total / record.lines;
    endfunction

    // Sustained workload with an idle window between two transmits
    static task automatic test_workload();
      beam_config first_config = base_config(64, 200);
      beam_config second_config = base_config(64, 200);
      tx_record first;
      tx_record second;
      real cycles;
      realtime idle_from;
      realtime idle_to;

      note("two transmits of 200 samples, idle window between them");
      run_transmit(first_config, "workload 1", first);
      cycles = line_sample_cycles(first);
      if (cycles > 0.0) begin
        $display("FIGURE line_sample_cycles %0.3f", cycles);
        $display("FIGURE workload_from_ns %0.1f", first.got_ns[4 * first.lines]);
        $display("FIGURE workload_to_ns %0.1f", first.got_ns[first.got_ns.size() - 1]);
      end
      if (cycles > 25.0)
        fail($sformatf("line_sample_cycles %0.3f above 25", cycles));

      // Leave the array idle with the ADC stream running
      #(1000.0);
      idle_from = $realtime;
      #(20000.0);
      idle_to = $realtime;
      $display("FIGURE idle_from_ns %0.1f", idle_from);
      $display("FIGURE idle_to_ns %0.1f", idle_to);

      second_config.carrier = 40000;
      second_config.focus = 90;
      for (int l = 0; l < 4; l++)
        second_config.line_pos[l] = 6 + 17 * l;
      run_transmit(second_config, "workload 2", second);
      cycles = line_sample_cycles(second);
      note($sformatf("second transmit: %0.3f cycles between samples of a line", cycles));
      if (cycles > 25.0)
        fail($sformatf("second transmit: line_sample_cycles %0.3f above 25", cycles));
    endtask

    // Each reset alone in mid-traffic, with an access right after it ends
    static task automatic test_resets_alone();
      beam_config config_value = base_config(20, 60);
      tx_record record;
      int set_index;
      realtime capture_ns;
      logic [31:0] data;
      bit error;
      bit cut;

      // ADC reset alone, released one word before a tag-0 word
      note("adc_rst_n alone in mid-transmit");
      write_config(config_value);
      start_transmit("adc reset alone", 1'b1, record);
      wait_words(record, 10 * num_lines, 10000.0);
      next_set(set_index, capture_ns);
      wait_until(capture_ns + 4.0 * set_period_ns() - 605.0);
      pulse_adc_reset(600.0);
      expect_abort(record, ADC_FLUSH, "adc_rst_n alone");
      check_reg(ADDR_LAG, 20, "after adc_rst_n");
      check_reg(ADDR_CARRIER, config_value.carrier, "after adc_rst_n");
      run_transmit(config_value, "after adc reset", record);

      // Core reset alone, with APB accesses during it and a marker and an access right after it
      note("rst_n alone in mid-transmit");
      wait_ready("before the core reset");
      start_transmit("core reset alone", 1'b0, record);
      wait_words(record, 10 * num_lines, 10000.0);
      #(3.3);
      rst_n = 1'b0;
      #(200.0);
      close_cut(record);
      apb_access(1'b0, ADDR_ID, 0, data, error, cut);
      if (!error || apb_waits > 0 || data !== 32'd0)
        fail($sformatf("read during rst_n: pslverr %0b, prdata %08h, %0d wait states", error, data,
                       apb_waits));
      apb_access(1'b1, ADDR_LAG, 50, data, error, cut);
      if (!error || apb_waits > 0)
        fail($sformatf("write during rst_n: pslverr %0b after %0d wait states", error, apb_waits));
      #(600.0);
      rst_n = 1'b1;
      live = reset_config();
      fork
        begin
          @(negedge clk);
          tx_marker = 1'b1;
          @(negedge clk);
          tx_marker = 1'b0;
        end
        begin
          apb_access(1'b0, ADDR_DEPTH, 0, data, error, cut);
          if (!error && data !== 32'd2)
            fail($sformatf("first read after rst_n: DEPTH %08h without pslverr", data));
          note($sformatf("first read after rst_n: pslverr %0b", error));
        end
      join
      #(1000.0);
      expect_status(0, "marker in the first cycle after rst_n");

      // A marker once the core is out of reset is ignored with a status bit
      pulse_marker($realtime);
      #(1000.0);
      expect_status(MARKER_IGNORED, "marker after rst_n with ENABLE low");
      check_reg(ADDR_LAG, 0, "after rst_n");
      check_reg(ADDR_CTRL, 0, "after rst_n");
      check_reg(ADDR_DEPTH, 2, "after rst_n");
      check_reg(ADDR_CARRIER, 0, "after rst_n");
      check_reg(ADDR_LINE_POS + 8, 0, "after rst_n");
      check_reg(ADDR_APOD, 0, "after rst_n");
      run_transmit(config_value, "after core reset", record);

      // APB reset alone, which must leave the transmit untouched
      note("presetn alone in mid-transmit");
      wait_ready("before the APB reset");
      start_transmit("apb reset alone", 1'b0, record);
      wait_words(record, 10 * num_lines, 10000.0);
      @(posedge pclk);
      #(7.1);
      pulse_apb_reset(600.0);
      apb_access(1'b1, ADDR_CARRIER, 32'h0000BEEF, data, error, cut);
      note($sformatf("first write after presetn: pslverr %0b, %0d wait states", error, apb_waits));
      reg_read(ADDR_CARRIER, data);
      if (error || cut || data !== 32'h0000BEEF)
        fail($sformatf("first write after presetn: pslverr %0b, cut %0b, CARRIER %08h", error, cut, data));
      wait_done(record, transmit_ns(record));
      expect_status(0, "after presetn");
      live.carrier = int'(data);
    endtask

    // Minimum-length resets from random states, and swept over APB and FIFO transfers

    static task automatic test_resets_min();
      beam_config config_value;
      tx_record record;
      int kind;
      string kind_name [4] = '{"rst_n", "adc_rst_n", "presetn", "all three"};
      realtime duration;
      realtime reset_ns;
      int status;
      logic [31:0] data;
      bit error;
      bit cut;
      int set_index;
      realtime capture_ns;
      realtime write_ns;
      realtime start_ns;
      realtime done_ns;
      int cut_count = 0;

      // Random traffic, then one 400 ns reset at a random time
      for (int iteration = 0; iteration < 24; iteration++) begin
        kind = (iteration < 4) ? iteration : random_range(0, 3);
        config_value = random_config(random_range(0, 16), random_range(4, 24));
        write_config(config_value);
        random_ready = 1'b1;
        start_transmit($sformatf("random %0d", iteration), kind == 1, record);
        duration = transmit_ns(record) - 4000.0;
        #(random_range(0, int'(duration)) + random_range(0, 999) / 1000.0);
        reset_ns = $realtime;
        note($sformatf("%s low for 400 ns at %0.3f ns, %0d words seen", kind_name[kind], reset_ns,
                       record.got.size()));
        fork
          if (kind == 0 || kind == 3)
            pulse_core_reset(RESET_MIN_NS);
          if (kind == 1 || kind == 3)
            pulse_adc_reset(RESET_MIN_NS);
          if (kind == 2 || kind == 3)
            pulse_apb_reset(RESET_MIN_NS);
          if (kind == 0 || kind == 3) begin
            @(posedge clk);
            close_cut(record);
          end
        join
        random_ready = 1'b0;
        @(negedge clk);
        out_ready = 1'b1;
        if (kind == 0 || kind == 3) begin
          #(2000.0);
          check_reg(ADDR_LAG, 0, "after a minimum core reset");
          check_reg(ADDR_DEPTH, 2, "after a minimum core reset");
          expect_status(0, "after a minimum core reset");
        end else if (kind == 1) begin
          wait_done(record, transmit_ns(record));
          repeat (300) @(posedge clk);
          read_status(status);
          if (record.aborted != ((status & ADC_FLUSH) != 0))
            fail($sformatf("adc_rst_n: aborted %0b but STATUS %03h", record.aborted, status));
          expect_status(record.aborted ? ADC_FLUSH : 0, "after a minimum ADC reset");
        end else begin
          wait_done(record, transmit_ns(record));
          expect_status(0, "after a minimum APB reset");
        end
        write_config(small_config(2, 4));
        start_transmit("recovery", 1'b0, record);
        wait_done(record, transmit_ns(record));
      end

      // Core reset in each clk cycle of an APB write
      config_value = small_config(0, 24);
      write_config(config_value);
      start_ns = $realtime;
      reg_write(ADDR_CARRIER, 32'h5A5A);
      write_ns = apb_done_ns - start_ns;
      note($sformatf("rst_n swept over an APB write of %0.0f ns", write_ns));
      for (int step = 0; step * 8.0 < write_ns + 16.0; step++) begin
        write_config(config_value);
        reg_write(ADDR_CARRIER, 32'h5A5A);
        fork
          begin
            apb_access(1'b1, ADDR_CARRIER, 32'hA5A5, data, error, cut);
            done_ns = apb_done_ns;
          end
          begin
            @(posedge pclk);
            #(step * 8.0 + 1.0);
            reset_ns = $realtime;
            pulse_core_reset(RESET_MIN_NS);
          end
        join
        wait_ready("after rst_n in a write");
        reg_read(ADDR_CARRIER, data);
        if (data !== 32'd0)
          fail($sformatf("rst_n %0d ns into a write: CARRIER %08h, pslverr %0b, done %0.1f ns", step * 8,
                         data, error, done_ns - reset_ns));
        if (!error && done_ns > reset_ns + 2.0 * pclk_half * 3.0)
          fail($sformatf("rst_n %0d ns into a write: completed %0.1f ns after it without pslverr",
                         step * 8, done_ns - reset_ns));
        if (error)
          cut_count++;
        check_reg(ADDR_CTRL, 0, "after rst_n in a write");
        check_reg(ADDR_DEPTH, 2, "after rst_n in a write");
        live.carrier = int'(data);
      end

      note($sformatf("%0d of the swept writes ended with pslverr", cut_count));

      // Core reset in each clk cycle of a FIFO word transfer
      note("rst_n swept over a FIFO word transfer");
      for (int step = 0; step < 8; step++) begin
        write_config(config_value);
        start_transmit($sformatf("fifo rst_n %0d", step), 1'b0, record);
        wait_words(record, 2 * num_lines, 10000.0);
        next_set(set_index, capture_ns);
        wait_until(capture_ns + step * 8.0 + 0.5);
        fork
          pulse_core_reset(RESET_MIN_NS);
          begin
            @(posedge clk);
            close_cut(record);
          end
        join
        #(1000.0);
      end
      write_config(config_value);
      start_transmit("after the sweep", 1'b0, record);
      wait_done(record, transmit_ns(record));
      expect_status(0, "after the rst_n sweep");
    endtask

    // Output backpressure up to overflow
    static task automatic test_backpressure();
      tx_record record;
      tx_record dropped;
      int lines = num_lines;
      int expected_index [$];
      int terminator_lines [$];
      int held;
      int total;
      realtime fall_ns;

      // Hold out_ready low for 20 samples in the middle of a transmit
      note("out_ready low for 20 samples");
      write_config(base_config(4, 60));
      start_transmit("backpressure", 1'b0, record);
      record.capture = 1'b1;
      wait_words(record, 8 * lines, 10000.0);
      fall_ns = record.got_ns[7 * lines] + 0.5 * set_period_ns();
      wait_until(fall_ns);
      @(negedge clk);
      out_ready = 1'b0;
      #(20.0 * set_period_ns());
      @(negedge clk);
      out_ready = 1'b1;
      #(40.0 * set_period_ns());
      record.done = 1'b1;
      for (int i = 0; i < 8 * lines + OUT_DATA_KEPT; i++)
        expected_index.push_back(i);
      for (int i = 28 * lines; i < 60 * lines; i++)
        expected_index.push_back(i);
      if (record.got.size() != expected_index.size())
        fail($sformatf("backpressure: %0d words came, %0d expected", record.got.size(),
                       expected_index.size()));
      foreach (record.got[i])
        if (i < expected_index.size() && record.got[i] !== record.expected[expected_index[i]]) begin
          fail($sformatf("backpressure: word %0d is %s, expected word %0d %s", i,
                         word_text(record.got[i]), expected_index[i],
                         word_text(record.expected[expected_index[i]])));
          break;
        end
      expect_status(OUT_OVERFLOW, "backpressure");

      // Fill the FIFO, abort, then abort two more transmits while out_ready stays low
      note("terminators with the output FIFO full");
      write_config(base_config(4, 200));
      start_transmit("terminators kept", 1'b1, record);
      record.capture = 1'b1;
      wait_words(record, 4 * lines, 10000.0);
      fall_ns = record.got_ns[3 * lines] + 0.5 * set_period_ns();
      wait_until(fall_ns);
      @(negedge clk);
      out_ready = 1'b0;
      tag_error_word = (record.first_set + 4 + 14) * 8 + 3;
      wait_ready("first abort");
      tag_error_word = -1;
      held = 16 + lines;
      for (int extra = 0; extra < 2; extra++) begin
        int kept = (20 - held < lines) ? 20 - held : lines;

        for (int l = 0; l < kept; l++)
          terminator_lines.push_back(l);
        held += kept;
        marker_floor_set = 0;
        marker_floor_ns = $realtime + 1000.0;
        start_transmit($sformatf("terminators into a full FIFO %0d", extra), 1'b1, dropped);
        dropped.capture = 1'b1;
        tag_error_word = (dropped.first_set + 4 + 3) * 8 + 5;
        wait_ready("abort with the FIFO full");
        tag_error_word = -1;
        dropped.done = 1'b1;
      end
      #(1000.0);
      @(negedge clk);
      out_ready = 1'b1;
      #(3000.0);
      record.done = 1'b1;
      total = 4 * lines + OUT_DATA_KEPT + lines + terminator_lines.size();
      if (record.got.size() != total)
        fail($sformatf("full FIFO abort: %0d words came, %0d expected", record.got.size(), total));
      foreach (record.got[i]) begin
        logic [63:0] expected;

        if (i < 4 * lines + OUT_DATA_KEPT)
          expected = record.expected[i];
        else if (i < 4 * lines + OUT_DATA_KEPT + lines)
          expected = {2'b11, 2'(i - 4 * lines - OUT_DATA_KEPT), 60'd0};
        else if (i < total)
          expected = {2'b11, 2'(terminator_lines[i - 4 * lines - OUT_DATA_KEPT - lines]), 60'd0};
        else
          expected = 'x;
        if (record.got[i] !== expected)
          fail($sformatf("full FIFO abort: word %0d is %s, expected %s", i, word_text(record.got[i]),
                         word_text(expected)));
      end
      expect_status(OUT_OVERFLOW | TAG_ERROR, "terminators with the output FIFO full");
    endtask

    // Register map and APB behaviour
    static task automatic test_apb();
      logic [31:0] data;
      bit error;
      bit cut;
      int status;
      tx_record first;
      tx_record second;
      beam_config earlier;
      beam_config later;
      logic [11:0] unmapped [9] = '{12'h00C, 12'h028, 12'h02C, 12'h03C, 12'h060, 12'h07C, 12'h104,
                                    12'h200, 12'hFFC};

      // Reset values
      note("reset values");
      check_reg(ADDR_CTRL, 0, "reset value");
      check_reg(ADDR_WINDOW_MISS, 0, "reset value");
      check_reg(ADDR_LAG, 0, "reset value");
      check_reg(ADDR_DEPTH, 2, "reset value");
      check_reg(ADDR_PITCH, 0, "reset value");
      check_reg(ADDR_CARRIER, 0, "reset value");
      check_reg(ADDR_FNUM, 0, "reset value");
      check_reg(ADDR_FOCUS, 0, "reset value");
      for (int l = 0; l < 4; l++) begin
        check_reg(ADDR_LINE_POS + 12'(8 * l), 0, "reset value");
        check_reg(ADDR_LINE_ELEV + 12'(8 * l), 0, "reset value");
      end
      for (int i = 0; i < 32; i++)
        check_reg(ADDR_APOD + 12'(4 * i), 0, "reset value");
      check_reg(ADDR_ID, 32'h5BF0_0000 | num_lines, "ID");
      read_status(status);
      if ((status & ~READY) != 0)
        fail($sformatf("STATUS %03h after reset", status));

      // Field widths and limits
      note("field widths, LAG and DEPTH limits, address bits 1:0");
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
      check_reg(ADDR_CTRL, 1, "CTRL width");
      reg_write(ADDR_LAG, 127);
      check_reg(ADDR_LAG, 84, "LAG above 84");
      reg_write(ADDR_LAG, 85);
      check_reg(ADDR_LAG, 84, "LAG above 84");
      reg_write(ADDR_LAG, 84);
      check_reg(ADDR_LAG, 84, "LAG 84");
      reg_write(ADDR_LAG, 37);
      check_reg(ADDR_LAG | 12'h3, 37, "LAG through address bits 1:0");
      reg_write(ADDR_DEPTH, 0);
      check_reg(ADDR_DEPTH, 2, "DEPTH below 2");
      reg_write(ADDR_DEPTH, 1);
      check_reg(ADDR_DEPTH, 2, "DEPTH below 2");
      reg_write(ADDR_DEPTH, 32'hFFFF_FFFF);
      check_reg(ADDR_DEPTH, 32'hFFF, "DEPTH width");
      reg_write(ADDR_PITCH | 12'h2, 32'hFFFF_FFFF);
      check_reg(ADDR_PITCH, 32'h3FF, "PITCH width");
      reg_write(ADDR_CARRIER, 32'hFFFF_FFFF);
      check_reg(ADDR_CARRIER, 32'hFFFF, "CARRIER width");
      reg_write(ADDR_FNUM, 32'hFFFF_FFFF);
      check_reg(ADDR_FNUM, 32'hFFF, "FNUM width");
      reg_write(ADDR_FOCUS, 32'hFFFF_FFFF);
      check_reg(ADDR_FOCUS, 32'h7FF, "FOCUS width");
      for (int l = 0; l < 4; l++) begin
        reg_write(ADDR_LINE_POS + 12'(8 * l), 32'hFFFF_FFFF);
        reg_write(ADDR_LINE_ELEV + 12'(8 * l), 32'hFFFF_FFFF);
        check_reg(ADDR_LINE_POS + 12'(8 * l), (l < num_lines) ? 32'h3F : 0, "LINE_POS width");
        check_reg(ADDR_LINE_ELEV + 12'(8 * l), (l < num_lines) ? 32'h3FFF : 0, "LINE_ELEV width");
      end
      for (int i = 0; i < 32; i++) begin
        reg_write(ADDR_APOD + 12'(4 * i), 32'hFFFF_FF00 | i);
        check_reg(ADDR_APOD + 12'(4 * i), i, "APOD width");
      end

      // Unmapped addresses answer with pslverr and change nothing
      note("unmapped addresses");
      foreach (unmapped[i]) begin
        apb_access(1'b0, unmapped[i], 0, data, error, cut);
        if (!error || data !== 32'd0)
          fail($sformatf("read of unmapped %03h: pslverr %0b data %08h", unmapped[i], error, data));
        apb_access(1'b1, unmapped[i], 32'h0000_0000, data, error, cut);
        if (!error)
          fail($sformatf("write to unmapped %03h without pslverr", unmapped[i]));
      end
      apb_access(1'b1, ADDR_ID, 32'h0, data, error, cut);
      if (error)
        fail("write to ID answered with pslverr");
      check_reg(ADDR_ID, 32'h5BF0_0000 | num_lines, "ID after a write");
      check_reg(ADDR_CTRL, 1, "after unmapped writes");
      check_reg(ADDR_LAG, 37, "after unmapped writes");
      check_reg(ADDR_DEPTH, 32'hFFF, "after unmapped writes");
      check_reg(ADDR_PITCH, 32'h3FF, "after unmapped writes");
      check_reg(ADDR_CARRIER, 32'hFFFF, "after unmapped writes");
      check_reg(ADDR_FNUM, 32'hFFF, "after unmapped writes");
      check_reg(ADDR_FOCUS, 32'h7FF, "after unmapped writes");
      for (int i = 0; i < 32; i++)
        check_reg(ADDR_APOD + 12'(4 * i), i, "after unmapped writes");

      // Accesses during a core reset end at once with pslverr
      note("APB accesses during rst_n");
      rst_n = 1'b0;
      #(200.0);
      apb_access(1'b0, ADDR_LAG, 0, data, error, cut);
      if (!error || apb_waits > 0 || data !== 32'd0)
        fail($sformatf("read during rst_n: pslverr %0b, prdata %08h, %0d wait states", error, data,
                       apb_waits));
      apb_access(1'b1, ADDR_CARRIER, 32'h1111, data, error, cut);
      if (!error || apb_waits > 0)
        fail($sformatf("write during rst_n: pslverr %0b, %0d wait states", error, apb_waits));
      #(400.0);
      rst_n = 1'b1;
      live = reset_config();
      #(120.0);
      wait_ready("after rst_n");
      check_reg(ADDR_CARRIER, 0, "write during rst_n");
      check_reg(ADDR_LAG, 0, "after rst_n");

      // Writes during a transmit act only on the next one
      note("register writes during a transmit");
      earlier = base_config(30, 60);
      later = random_config(50, 40);
      write_config(earlier);
      start_transmit("before the writes", 1'b0, first);
      wait_words(first, 10 * num_lines, 20000.0);
      reg_write(ADDR_LAG, later.lag);
      reg_write(ADDR_DEPTH, later.depth);
      reg_write(ADDR_PITCH, later.pitch);
      reg_write(ADDR_CARRIER, later.carrier);
      reg_write(ADDR_FNUM, later.fnum);
      reg_write(ADDR_FOCUS, later.focus);
      for (int l = 0; l < num_lines; l++) begin
        reg_write(ADDR_LINE_POS + 12'(8 * l), later.line_pos[l]);
        reg_write(ADDR_LINE_ELEV + 12'(8 * l), later.line_elev[l]);
      end
      for (int i = 0; i < 32; i++)
        reg_write(ADDR_APOD + 12'(4 * i), later.apod[i]);
      live = later.copy();
      check_reg(ADDR_LAG, later.lag, "live value during a transmit");
      check_reg(ADDR_PITCH, later.pitch, "live value during a transmit");
      check_reg(ADDR_APOD + 12'd20, later.apod[5], "live value during a transmit");
      read_status(status);
      if ((status & TX_ACTIVE) == 0 || (status & READY) != 0)
        fail($sformatf("STATUS %03h during a transmit", status));
      wait_done(first, transmit_ns(first));
      wait_ready("after the first transmit");
      start_transmit("after the writes", 1'b0, second);

      // A marker during a transmit is ignored
      note("marker during a transmit");
      wait_words(second, 8 * num_lines, 20000.0);
      pulse_marker($realtime);
      wait_done(second, transmit_ns(second));
      expect_status(MARKER_IGNORED, "marker during a transmit");

      // A marker with ENABLE low is ignored
      note("marker with ENABLE low");
      reg_write(ADDR_CTRL, 0);
      live.enable = 0;
      pulse_marker($realtime);
      #(3000.0);
      read_status(status);
      if ((status & TX_ACTIVE) != 0)
        fail("a marker with ENABLE low started a transmit");
      expect_status(MARKER_IGNORED, "marker with ENABLE low");
      reg_write(ADDR_CTRL, 1);
      live.enable = 1;

      // A marker while the precompute runs is ignored
      note("marker right after a PITCH write");
      reg_write(ADDR_PITCH, 300);
      live.pitch = 300;
      pulse_marker($realtime);
      #(3000.0);
      read_status(status);
      if ((status & TX_ACTIVE) != 0)
        fail("a marker during the precompute started a transmit");
      expect_status(MARKER_IGNORED, "marker while not READY");

      // WINDOW_MISS clears on any write
      note("WINDOW_MISS");
      earlier = small_config(20, 6);
      earlier.pitch = 256;
      write_config(earlier);
      reg_write(ADDR_WINDOW_MISS, 0);
      start_transmit("window misses", 1'b0, first);
      wait_done(first, transmit_ns(first));
      check_reg(ADDR_WINDOW_MISS, expected_misses(first), "WINDOW_MISS");
      reg_write(ADDR_WINDOW_MISS, 32'h1234);
      check_reg(ADDR_WINDOW_MISS, 0, "WINDOW_MISS after a write");

      // A marker at the tag-0 word of set LAG + N + 3 must be taken without a wait for READY
      note("marker at the earliest spacing after a transmit");
      start_transmit("before the earliest marker", 1'b0, first);
      wait_done(first, transmit_ns(first));
      start_transmit("earliest marker", 1'b0, second);
      wait_done(second, transmit_ns(second));
      expect_status(0, "end of the APB run");
    endtask

    // ADC clock 1% fast, 1% slow and 4% fast
    static task automatic test_adc_fast_slow();
      tx_record record;
      beam_config config_value = base_config(64, 150);

      adc_half = 12.375;
      note("adc_clk 1% fast (24.75 ns)");
      run_transmit(config_value, "adc fast", record);
      adc_half = 12.625;
      #(1000.0);
      note("adc_clk 1% slow (25.25 ns)");
      config_value.carrier = 51234;
      run_transmit(config_value, "adc slow", record);

      // At a steady 4% fast the tag-0 word of set f + 2 still arrives a cycle after frame f releases, so
      // the write interlock never holds it. A burst of 50 sets at 23.8 ns queues about ten cycles of
      // words in the ingest FIFO, and the 4% fast stretch after it keeps frames behind the sets so that
      // every tag-0 word waits for its release. The queue must stay below about twelve cycles to avoid
      // FIFO_OVERFLOW, and it is drained at the nominal rate before the transmit ends.
      adc_half = 12.02;
      #(1000.0);
      config_value = base_config(84, 150);
      config_value.carrier = 27183;
      config_value.focus = 0;

      // Read the oldest ring slot with rows 14 and 15 at no excess, late in the frame
      config_value.line_pos = '{14, 15, 0, 1};
      config_value.line_elev = '{0, 0, 0, 0};
      write_config(config_value);
      note("adc_clk 4% fast (24.04 ns) with a burst at 23.8 ns");
      start_transmit("adc 4% fast", 1'b0, record);
      #(40.0 * set_period_ns());
      adc_half = 11.9;
      #(50.0 * set_period_ns());
      adc_half = 12.02;
      #(80.0 * set_period_ns());
      adc_half = 12.5;
      wait_done(record, transmit_ns(record));
      expect_status(0, "adc 4% fast");
    endtask

    // Deep transmits past n = 256 with a line at every row, then two to n = 999
    static task automatic test_deep();
      tx_record record;
      beam_config config_value;

      for (int group = 0; group < 16; group++) begin
        config_value = base_config(8, 280);
        config_value.focus = 60 + 25 * group;
        config_value.carrier = 3000 + 3907 * group;
        for (int l = 0; l < 4; l++) begin
          config_value.line_pos[l] = group + 16 * l;
          config_value.line_elev[l] = 1000 * l + 300 * group;
        end
        note($sformatf("280 samples, lines at rows %0d %0d %0d %0d", config_value.line_pos[0],
                       config_value.line_pos[1], config_value.line_pos[2], config_value.line_pos[3]));
        run_transmit(config_value, $sformatf("deep %0d", group), record);
      end

      // Far field to n = 999 with wide pitches, so that the roots of every engine reach about 2^19 and
      // the upper remainder bits of the recurrence decide the low root bits
      for (int far = 0; far < 2; far++) begin
        config_value = base_config(84, 1000);
        config_value.pitch = (far == 0) ? 1023 : 700;
        config_value.focus = (far == 0) ? 2047 : 400;
        config_value.carrier = 52000 - 9000 * far;
        config_value.fnum = 40;
        config_value.line_pos = '{0, 63, 25, 38};
        for (int l = 0; l < 4; l++)
          config_value.line_elev[l] = 900 * l + 2500 * far;
        note($sformatf("1000 samples, PITCH %0d/256, lines at rows 0 63 25 38", config_value.pitch));
        run_transmit(config_value, $sformatf("far field %0d", far), record);
      end
    endtask

    // Phase over the whole delay
    static task automatic test_phase();
      tx_record record;
      beam_config config_value = base_config(50, 30);
      bf_model probe;
      int n0 = 30;
      int channels [2];
      int best;
      real amplitude = 1000.0;
      real carrier_cycles;
      real angle;
      real magnitude;
      real single;
      int index;
      logic [63:0] word;

      note("CARRIER 0.7 on random data");
      config_value.carrier = 45875;
      run_transmit(config_value, "carrier 0.7", record);

      // Find two rows whose delays at n0 differ by close to one whole sample
      config_value = small_config(40, 40);
      config_value.pitch = 256;
      config_value.carrier = 45875;
      config_value.line_pos[0] = 32;
      config_value.apod[0] = 255;
      probe = new(num_lines);
      probe.lag = config_value.lag;
      probe.depth = config_value.depth;
      probe.pitch = config_value.pitch;
      probe.carrier = config_value.carrier;
      probe.line_pos = config_value.line_pos;
      best = 1000;
      for (int first = 0; first < 64; first++)
        for (int second = 0; second < 64; second++) begin
          int spread = probe.excess(n0, 0, second) - probe.excess(n0, 0, first);
          int whole = (probe.excess(n0, 0, second) >>> 8) - (probe.excess(n0, 0, first) >>> 8);

          if (whole == 1 && probe.in_window(n0, 0, first) && probe.in_window(n0, 0, second) &&
              probe.sample_index(n0, 0, second) == probe.sample_index(n0, 0, first) + 1 &&
              (spread - 256 < best && 256 - spread < best)) begin
            best = (spread > 256) ? spread - 256 : 256 - spread;
            channels[0] = first;
            channels[1] = second;
          end
        end
      if (best > 16) begin
        fail($sformatf("bench set-up: no two rows one sample apart (best %0d/256)", best));
        return;
      end

      // Place one echo on each row with the phase of its whole delay
      sparse_mode = 1'b1;
      sparse_data.delete();
      carrier_cycles = config_value.carrier / 65536.0;
      foreach (channels[i]) begin
        real delay = n0 + probe.excess(n0, 0, channels[i]) / 256.0;
        int real_part;
        int imaginary_part;

        angle = -2.0 * 3.14159265358979 * carrier_cycles * delay;
        real_part = int'($floor(amplitude * $cos(angle) + 0.5));
        imaginary_part = int'($floor(amplitude * $sin(angle) + 0.5));
        sparse_data[probe.sample_index(n0, 0, channels[i]) * 64 + channels[i]] =
            {12'(imaginary_part), 12'(real_part)};
        note($sformatf("echo on channel %0d at sample %0d, delay %0.4f samples", channels[i],
                       probe.sample_index(n0, 0, channels[i]), delay));
      end
      write_config(config_value);
      start_transmit("two echoes", 1'b0, record);
      wait_done(record, transmit_ns(record));
      sparse_mode = 1'b0;

      // Two coherent echoes give twice the magnitude of one
      index = n0 * num_lines;
      word = (record.got.size() > index) ? record.got[index] : record.expected[index];
      magnitude = $sqrt(real'($signed(word[29:0])) ** 2 + real'($signed(word[59:30])) ** 2);
      single = amplitude * ((255 * 2047) >> 8);
      note($sformatf("sum of the two echoes is %0.3f times one echo", magnitude / single));
      if (magnitude < 1.95 * single || magnitude > 2.02 * single)
        fail($sformatf("two echoes one sample apart sum to %0.3f times one echo", magnitude / single));
      expect_status(0, "phase");
    endtask

    // Delay window with a row 84 samples late, negative excess before the focus and WINDOW_MISS
    static task automatic test_window();
      tx_record record;
      beam_config config_value;
      longint total;

      // Row 63 of a line at row 0 is exactly 84 samples late at n = 0
      note("LAG 84, a row 84 samples late");
      config_value = small_config(84, 6);
      config_value.pitch = 340;
      config_value.line_pos[0] = 0;
      config_value.line_pos[1] = 63;
      write_config(config_value);
      reg_write(ADDR_WINDOW_MISS, 0);
      start_transmit("row 84 late", 1'b0, record);
      if (record.model.sample_index(0, 0, 63) != 84 || !record.model.in_window(0, 0, 63))
        fail($sformatf("bench set-up: channel 63 reads sample %0d", record.model.sample_index(0, 0, 63)));
      wait_done(record, transmit_ns(record));
      check_reg(ADDR_WINDOW_MISS, expected_misses(record), "WINDOW_MISS, LAG 84");

      // Focused transmit with negative excess before the focus
      note("F 200, y 10, n 380, PITCH 166/256, LAG 60, line at row 32");
      config_value = base_config(60, 381);
      config_value.focus = 200;
      config_value.pitch = 166;
      config_value.line_pos[0] = 32;
      config_value.line_elev[0] = 10 * 256;
      write_config(config_value);
      reg_write(ADDR_WINDOW_MISS, 0);
      start_transmit("before the focus", 1'b0, record);
      if (record.model.excess(380, 0, 32) >= 0 || !record.model.in_window(380, 0, 32))
        fail($sformatf("bench set-up: excess %0d at n 380", record.model.excess(380, 0, 32)));
      wait_done(record, transmit_ns(record));
      check_reg(ADDR_WINDOW_MISS, expected_misses(record), "WINDOW_MISS, focused");

      // Many rows out of the window
      note("LAG 20 with rows beyond it");
      config_value = small_config(20, 20);
      config_value.pitch = 256;
      write_config(config_value);
      reg_write(ADDR_WINDOW_MISS, 0);
      start_transmit("out of window", 1'b0, record);
      wait_done(record, transmit_ns(record));
      if (expected_misses(record) == 0)
        fail("bench set-up: no row out of the window");
      check_reg(ADDR_WINDOW_MISS, expected_misses(record), "WINDOW_MISS, LAG 20");

      // Enough misses to saturate WINDOW_MISS
      note("WINDOW_MISS saturation, LAG 0 with the largest pitch");
      config_value = small_config(0, 700);
      config_value.pitch = 1023;
      write_config(config_value);
      reg_write(ADDR_WINDOW_MISS, 0);
      start_transmit("saturation", 1'b0, record);
      wait_done(record, transmit_ns(record));
      total = 0;
      for (int n = 0; n < record.depth; n++)
        total += record.model.window_misses(n);
      if (total <= 65535)
        fail($sformatf("bench set-up: only %0d rows out of the window", total));
      check_reg(ADDR_WINDOW_MISS, 65535, "WINDOW_MISS saturation");
      expect_status(0, "window");
    endtask

    // Transmits ended by an ADC reset, a tag out of order and a FIFO overflow
    static task automatic test_abort();
      tx_record record;
      beam_config config_value = base_config(10, 100);
      int status;

      note("adc_rst_n in mid-transmit");
      write_config(config_value);
      start_transmit("adc reset", 1'b1, record);
      wait_words(record, 12 * num_lines, 20000.0);
      #(4.7);
      pulse_adc_reset(RESET_MIN_NS);
      expect_abort(record, ADC_FLUSH, "adc_rst_n in mid-transmit");

      note("tag out of order");
      start_transmit("tag error", 1'b1, record);
      tag_error_word = (record.first_set + 30) * 8 + 6;
      expect_abort(record, TAG_ERROR, "tag out of order");
      tag_error_word = -1;

      note("ADC words faster than the core takes them");
      start_transmit("fifo overflow", 1'b1, record);
      wait_words(record, 4 * num_lines, 20000.0);
      adc_half = 6.0;
      wait_done(record, 20000.0);
      adc_half = 12.5;
      if (!record.aborted)
        fail("FIFO overflow: no terminators");
      repeat (300) @(posedge clk);
      read_status(status);
      if ((status & FIFO_OVERFLOW) == 0 || (status & (OUT_OVERFLOW | ADC_FLUSH | MARKER_IGNORED)) != 0)
        fail($sformatf("FIFO overflow: STATUS %03h", status));
      expect_status(status & 32'h1F, "FIFO overflow");

      note("a normal transmit after the aborts");
      run_transmit(config_value, "after the aborts", record);
    endtask

    // Resets across clock-domain transfers
    static task automatic test_crossing_resets();
      beam_config config_value = small_config(20, 24);
      tx_record record;
      logic [31:0] data;
      bit error;
      bit cut;
      realtime start_ns;
      realtime access_ns;
      int set_index;
      realtime capture_ns;
      real step_ns = 3.3;
      int cut_kept = 0;
      int cut_landed = 0;
      int completed = 0;
      int cut_reads = 0;
      int error_reads = 0;

      config_value.depth = 300;
      config_value.pitch = 341;
      config_value.carrier = 32'h5A5A;
      write_config(config_value);
      start_ns = $realtime;
      reg_write(ADDR_LAG, 20);
      access_ns = apb_done_ns - start_ns;

      // presetn in each part of a write of LAG from 20 to 83, then of a read
      note($sformatf("presetn swept over a LAG write and a CARRIER read, %0.1f ns steps", step_ns));
      for (int step = 0; step * step_ns < access_ns + 20.0; step++) begin
        fork
          apb_access(1'b1, ADDR_LAG, 83, data, error, cut);
          begin
            @(posedge pclk);
            #(step * step_ns + 0.1);
            pulse_apb_reset(RESET_MIN_NS);
          end
        join
        reg_read(ADDR_LAG, data);
        if (data !== 32'd20 && data !== 32'd83)
          fail($sformatf("presetn %0.1f ns into a LAG write: LAG %0d", step * step_ns, data));
        if (!cut && data !== 32'd83)
          fail($sformatf("presetn %0.1f ns into a LAG write: completed but LAG %0d", step * step_ns,
                         data));
        check_reg(ADDR_CTRL, 1, "presetn in a write");
        check_reg(ADDR_DEPTH, 300, "presetn in a write");
        check_reg(ADDR_PITCH, 341, "presetn in a write");
        check_reg(ADDR_CARRIER, 32'h5A5A, "presetn in a write");
        if (!cut)
          completed++;
        else if (data === 32'd83)
          cut_landed++;
        else
          cut_kept++;
        if (data === 32'd83)
          reg_write(ADDR_LAG, 20);

        fork
          apb_access(1'b0, ADDR_CARRIER, 0, data, error, cut);
          begin
            @(posedge pclk);
            #(step * step_ns + 0.1);
            pulse_apb_reset(RESET_MIN_NS);
          end
        join
        if (!cut && (error || data !== 32'h5A5A))
          fail($sformatf("presetn %0.1f ns into a read: pslverr %0b data %08h", step * step_ns, error,
                         data));
        if (cut)
          cut_reads++;
        check_reg(ADDR_DEPTH, 300, "first read after presetn cut a read");
      end

      note($sformatf("writes: %0d cut with LAG kept, %0d cut after taking effect, %0d completed",
                     cut_kept, cut_landed, completed));
      note($sformatf("reads: %0d cut", cut_reads));

      // Core reset in each clk cycle of a CARRIER read
      note("rst_n swept over a CARRIER read");
      for (int step = 0; step * 8.0 < access_ns + 16.0; step++) begin
        write_config(config_value);
        check_reg(ADDR_DEPTH, 300, "read before the cut read");
        fork
          apb_access(1'b0, ADDR_CARRIER, 0, data, error, cut);
          begin
            @(posedge pclk);
            #(step * 8.0 + 1.3);
            pulse_core_reset(RESET_MIN_NS);
          end
        join
        if (error ? data !== 32'd0 : data !== 32'h5A5A)
          fail($sformatf("rst_n %0d ns into a read: pslverr %0b with prdata %08h", step * 8, error, data));
        if (error)
          error_reads++;
      end
      note($sformatf("%0d of the swept reads ended with pslverr", error_reads));

      // adc_rst_n in each part of a FIFO word transfer
      note("adc_rst_n swept over a FIFO word transfer, 2.3 ns steps");
      config_value = small_config(0, 40);
      write_config(config_value);
      for (int step = 0; step < 22; step++) begin
        start_transmit($sformatf("fifo adc_rst_n %0d", step), 1'b1, record);
        wait_words(record, 2 * num_lines, 10000.0);
        next_set(set_index, capture_ns);
        wait_until(capture_ns + step * 2.3);
        pulse_adc_reset(RESET_MIN_NS);
        expect_abort(record, ADC_FLUSH, $sformatf("adc_rst_n step %0d", step));
      end
      start_transmit("after the sweep", 1'b0, record);
      wait_done(record, transmit_ns(record));
      expect_status(0, "crossing_resets");
    endtask

    // Marker timing against the set that becomes set 0
    static task automatic test_marker();
      beam_config config_value = small_config(0, 2);
      tx_record record;
      tx_record candidate [3];
      int set_index;
      realtime capture_ns;
      realtime marker_edge_ns;
      real offset;
      int chosen;
      int first_allowed;
      int last_allowed;

      write_config(config_value);
      note("marker swept over one set period, 8 ns steps");
      for (int step = 0; step < 36; step++) begin
        wait_ready("marker sweep");
        do
          next_set(set_index, capture_ns);
        while (set_index < marker_floor_set || capture_ns - 260.0 < marker_floor_ns);
        set_index++;
        capture_ns += set_period_ns();
        for (int i = 0; i < 3; i++)
          candidate[i] = plan_transmit(live, set_index - 1 + i, "marker candidate");
        record = candidate[1];
        record.capture = 1'b1;
        pending.push_back(record);
        pulse_marker(capture_ns - 260.0 + 8.0 * step);
        marker_edge_ns = marker_rise_ns + clk_half;

        // Find the sets that the marker window allows (not taken by t_m + 37 ns, taken from t_m + 53 ns)
        first_allowed = -1;
        last_allowed = -1;
        for (int i = 0; i < 3 && last_allowed < 0; i++) begin
          offset = capture_ns + (i - 1) * set_period_ns() - marker_edge_ns;
          if (offset > 37.0 && first_allowed < 0)
            first_allowed = i;
          if (offset >= 53.0)
            last_allowed = i;
        end

        wait_words(record, 2 * num_lines, 3000.0);
        record.done = 1'b1;
        chosen = -1;
        for (int i = 0; i < 3; i++) begin
          bit same = record.got.size() == 2 * num_lines;

          foreach (record.got[w])
            if (record.got[w] !== candidate[i].expected[w])
              same = 1'b0;
          if (same)
            chosen = i;
        end
        offset = capture_ns - marker_edge_ns;
        if (chosen < 0) begin
          fail($sformatf("marker edge %0.1f ns before the tag-0 word of set %0d: words match no set", offset,
                         set_index));
          continue;
        end
        note($sformatf("tag-0 word of set %0d sampled %6.1f ns after the marker edge: set 0 is set %0d",
                       set_index, offset, set_index - 1 + chosen));
        if (chosen < first_allowed || chosen > last_allowed)
          fail($sformatf("set 0 is set %0d, the marker window allows sets %0d to %0d", set_index - 1 + chosen,
                         set_index - 1 + first_allowed, set_index - 1 + last_allowed));
        marker_floor_set = set_index - 1 + chosen + 6;
      end
      expect_status(0, "marker");
    endtask

    // Tag error followed by adc_rst_n, swept up to the terminators
    static task automatic test_error_pair();
      beam_config config_value = small_config(8, 31);
      tx_record record;
      int error_set = 13;
      int error_tag = 6;
      int set_index;
      int status;
      int flushed_first = 0;
      realtime capture_ns;
      realtime tag_ns;
      realtime terminator_ns = 0;
      real last_ns;
      real delay;
      real taken_ns;

      write_config(config_value);

      // Time the terminators of a tag error alone
      note($sformatf("tag out of order in set %0d, word %0d", error_set, error_tag));
      start_transmit("tag error alone", 1'b1, record);
      tag_error_word = (record.first_set + error_set) * 8 + error_tag;
      do
        next_set(set_index, capture_ns);
      while (set_index < record.first_set + error_set);
      tag_ns = capture_ns + error_tag * 2.0 * adc_half;
      expect_abort(record, TAG_ERROR, "tag error alone");
      tag_error_word = -1;
      foreach (record.got[w])
        if (terminator_ns == 0 && is_terminator(record.got[w]))
          terminator_ns = record.got_ns[w];
      if (terminator_ns == 0) begin
        fail("tag error alone: no terminator to time the sweep from");
        return;
      end
      last_ns = terminator_ns - tag_ns;
      note($sformatf("wrong tag sampled at %0.3f ns, first terminator %0.1f ns later", tag_ns, last_ns));

      // The wrong-tag word is written to the FIFO one adc_clk edge after it is sampled, and its pointer
      // then passes four clk flops where the received reset passes two. A reset within one adc_clk and
      // three clk periods (49 ns) of the sample can flush the word before its tag is checked.
      taken_ns = 2.0 * adc_half + 6.0 * clk_half;

      // Sweep adc_rst_n over each clk cycle up to the first terminator
      note($sformatf("adc_rst_n swept from 4 ns to %0.1f ns after the wrong tag, 8 ns steps", last_ns));
      for (int step = 0; 4.0 + 8.0 * step <= last_ns; step++) begin
        string name;

        delay = 4.0 + 8.0 * step;
        name = $sformatf("adc_rst_n %0.0f ns after a tag error", delay);
        start_transmit(name, 1'b1, record);
        tag_error_word = (record.first_set + error_set) * 8 + error_tag;
        do
          next_set(set_index, capture_ns);
        while (set_index < record.first_set + error_set);
        tag_ns = capture_ns + error_tag * 2.0 * adc_half;
        wait_until(tag_ns + delay);
        pulse_adc_reset(RESET_MIN_NS);
        tag_error_word = -1;
        if (delay > taken_ns) begin
          expect_abort(record, TAG_ERROR | ADC_FLUSH, name);
          continue;
        end

        // Early reset, the wrong tag may be flushed with the FIFO
        wait_done(record, 20000.0);
        if (!record.aborted)
          fail($sformatf("%s: transmit %0d ended without terminators", name, record.id));
        repeat (300) @(posedge clk);
        read_status(status);
        if ((status & ADC_FLUSH) == 0 || (status & (OUT_OVERFLOW | FIFO_OVERFLOW | MARKER_IGNORED)) != 0)
          fail($sformatf("%s: STATUS %03h, sticky bits expected 0a or 02", name, status));
        if ((status & TAG_ERROR) == 0) begin
          note($sformatf("%s: the wrong tag was flushed before its check", name));
          flushed_first++;
        end
        expect_status(status & 32'h1F, name);
      end
      note($sformatf("%0d early resets flushed the wrong tag before its check", flushed_first));

      note("a normal transmit after the sweep");
      start_transmit("after the sweep", 1'b0, record);
      wait_done(record, transmit_ns(record));
      expect_status(0, "error_pair");
    endtask



    // A write of 1 to ADC_FLUSH during the drain of a flushed transmit
    // The flush sets the bit within a few clk cycles of adc_rst_n falling, and no later event sets it
    // again, so a write of 1 that is served while the transmit still runs clears it for good. The fall
    // of adc_rst_n is swept over the 25 clk cycles of a frame, so that in some cases the last frame and
    // the drain are still running when the read after the write is served; that read then shows
    // TX_ACTIVE at 1, and the write before it was served in the transmit too.
    static task automatic test_flush_clear();
      beam_config config_value = small_config(0, 23);
      tx_record record;
      int status;
      int served_active = 0;
      real delay;

      write_config(config_value);
      note("adc_rst_n swept over a frame in 8 ns steps, write of 1 to ADC_FLUSH 56 to 112 ns after it");
      for (int step = 0; step < 25; step++) begin
        string name;

        delay = 56.0 + 8.0 * (step % 8);
        name = $sformatf("flush at +%0d ns, ADC_FLUSH cleared %0.0f ns after it", 8 * step, delay);
        start_transmit(name, 1'b1, record);
        wait_words(record, 5 * num_lines, 20000.0);
        #(8.0 * step + 1.3);
        fork
          pulse_adc_reset(677.0);
          begin
            #(delay);
            reg_write(ADDR_STATUS, ADC_FLUSH);
            read_status(status);
            if ((status & TX_ACTIVE) != 0)
              served_active++;
            if ((status & 32'h1F) != 0)
              fail($sformatf("%s: STATUS %03h after the write, sticky bits expected 00", name, status));
          end
        join
        wait_done(record, 20000.0);
        if (!record.aborted)
          fail($sformatf("%s: transmit %0d ended without terminators", name, record.id));
        repeat (300) @(posedge clk);
        expect_status(0, name);
      end
      note($sformatf("%0d of 25 reads after the write showed TX_ACTIVE at 1", served_active));
      if (served_active == 0)
        fail("ADC_FLUSH clear: no write was served while TX_ACTIVE was 1");

      note("a normal transmit after the flushes");
      start_transmit("after the flushes", 1'b0, record);
      wait_done(record, transmit_ns(record));
      expect_status(0, "flush_clear");
    endtask

    // Run selection
    static task automatic run();
      real period_ns = 8.0;
      real adc_period_ns = 25.0;
      real pclk_period_ns = 20.0;
      real watchdog_ns = 3.0e6;
      logic [31:0] id;

      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("adc_period_ns=%f", adc_period_ns));
      void'($value$plusargs("pclk_period_ns=%f", pclk_period_ns));
      void'($value$plusargs("marker_lead_ns=%f", marker_lead_ns));
      void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
      clk_half = period_ns / 2.0;
      adc_half = adc_period_ns / 2.0;
      pclk_half = pclk_period_ns / 2.0;
      random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
      if (random_state == 0)
        random_state = 1;
      data_seed = seed * 7919;
      live = reset_config();
      $display("[%10.3f us] %s: clk %0.3f ns, adc_clk %0.3f ns, pclk %0.3f ns, seed %0d", 0.0, test_name,
               period_ns, adc_period_ns, pclk_period_ns, seed);

      // Stop a run that hangs
      fork
        begin
          #(watchdog_ns);
          fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
          $display("BENCH FAIL %s: watchdog", test_name);
          $error("%s failed", test_name);
          $finish;
        end
      join_none

      // Start the clocks and release the resets at unrelated times
      start_clocks(3.0 + random_range(0, 9999) / 1000.0, 5.0 + random_range(0, 9999) / 1000.0);
      #(100.0);
      monitor_on = 1'b1;
      #(400.0 + random_range(0, 999) / 100.0);
      rst_n = 1'b1;
      #(random_range(0, 999) / 100.0);
      adc_rst_n = 1'b1;
      #(random_range(0, 999) / 100.0);
      presetn = 1'b1;
      #(100.0);

      reg_read(ADDR_ID, id);
      num_lines = int'(id[3:0]);
      if (id[31:4] !== 28'h5BF0000 || num_lines < 2 || num_lines > 4) begin
        fail($sformatf("ID reads %08h", id));
        num_lines = 4;
      end
      wait_ready("after the first reset");
      note($sformatf("%0d lines", num_lines));

      case (test_name)
        "workload":        test_workload();
        "resets_alone":    test_resets_alone();
        "resets_min":      test_resets_min();
        "backpressure":    test_backpressure();
        "apb":             test_apb();
        "adc_fast_slow":   test_adc_fast_slow();
        "deep":            test_deep();
        "phase":           test_phase();
        "window":          test_window();
        "abort": begin
          test_abort();
          test_error_pair();
          test_flush_clear();
        end
        "flush_clear":     test_flush_clear();
        "crossing_resets": test_crossing_resets();
        "marker":          test_marker();
        default:           fail($sformatf("no run named %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

  // Core cycle count and output monitor
  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    if (monitor_on) begin
      if (rst_n === 1'b0) begin
        if (out_valid !== 1'b0)
          bench::fail("out_valid is not 0 while rst_n is low");
      end else if (out_valid === 1'b1) begin
        if (out_ready === 1'b1)
          bench::take_word(out_data);
      end else if (out_valid !== 1'b0) begin
        bench::fail("out_valid is unknown");
      end
    end
  end

  // ADC stream, one word each adc_clk cycle with data changing at the falling edge
  always @(negedge adc_clk) begin
    int set_index;
    int tag;

    set_index = adc_word / 8;
    tag = adc_word % 8;
    adc_valid <= 1'b1;
    adc_tag <= (adc_word == tag_error_word) ? 3'(tag ^ 5) : 3'(tag);
    for (int lane = 0; lane < 8; lane++)
      adc_data[24 * lane +: 24] <= bench::data_iq(set_index, 8 * tag + lane);
    if (tag == 0) begin
      adc_tag0_set = set_index;
      adc_tag0_ns = $realtime;
      -> adc_tag0_event;
    end
    adc_word++;
  end


  always @(negedge clk)
    if (random_ready)
      out_ready = (bench::next_random() % 5) != 0;

  initial
    bench::run();

endmodule
