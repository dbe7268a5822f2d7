// Reference model self-test

module bf_model_selftest;
  import bf_model_pkg::*;

  bf_model model;
  int failures = 0;
  int checks = 0;

  task automatic expect_value(string what, int actual, int expected);
    checks++;
    if (actual != expected) begin
      $display("FAIL %s: got %0d, expected %0d", what, actual, expected);
      failures++;
    end
  endtask

  task automatic expect_word(string what, logic [63:0] actual, logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      $display("FAIL %s: got %h, expected %h", what, actual, expected);
      failures++;
    end
  endtask

  function automatic logic [63:0] make_word(longint sum_i, longint sum_q, int line, bit first, bit last);
    logic [63:0] result;

    result[29:0] = sum_i[29:0];
    result[59:30] = sum_q[29:0];
    result[61:60] = line[1:0];
    result[62] = first;
    result[63] = last;
    return result;
  endfunction

  function automatic logic [23:0] make_sample(int sample_i, int sample_q);
    logic [23:0] iq;

    iq[11:0] = sample_i[11:0];
    iq[23:12] = sample_q[11:0];
    return iq;
  endfunction

  // Fill sets with zero samples
  task automatic load_zero_sets(int last_set);
    for (int set_index = 0; set_index <= last_set; set_index++)
      for (int channel = 0; channel < 64; channel++)
        model.put_sample(set_index, channel, 24'h0);
  endtask

  task automatic check_square_root();
    longint value;
    longint root;
    longint base;
    longint mask;

    $display("case square root: fixed values and 3000 random values against real sqrt");
    expect_value("isqrt(0)", int'(isqrt(0)), 0);
    expect_value("isqrt(3)", int'(isqrt(3)), 1);
    expect_value("isqrt(4)", int'(isqrt(4)), 2);
    expect_value("isqrt(65544^2 - 64)", int'(isqrt(64'd4296015872)), 65543);
    expect_value("isqrt(65544^2)", int'(isqrt(64'd4296015936)), 65544);

    mask = (longint'(1) << 44) - 1;
    for (int trial = 0; trial < 3000; trial++) begin
      case (trial % 3)
        0: value = {$urandom, $urandom} & mask;
        1: begin
          base = longint'($urandom_range(1 << 22, 1));
          value = base * base - 1;
        end
        default: begin
          base = longint'($urandom_range(1 << 22, 0));
          value = base * base;
        end
      endcase
      root = isqrt(value);
      checks++;
      if (root * root > value || (root + 1) * (root + 1) <= value ||
          root != longint'($floor($sqrt(real'(value))))) begin
        $display("FAIL isqrt(%0d) = %0d, real sqrt %f", value, root, $sqrt(real'(value)));
        failures++;
      end
    end
  endtask

  task automatic check_sine();
    $display("case sine table");
    expect_value("S[0]", model.sin_table(0), 0);
    expect_value("S[32]", model.sin_table(32), 1447);
    expect_value("S[64]", model.sin_table(64), 2047);
  endtask

  // On axis at n = 128
  // A = 128*512 = 65536 and F*1024 = 64*1024 = 65536, so D = 0.
  // Line 0 (Y = 0): TX = 0. Channel 20 (k = 0): RX = 0, E = 0, e = 0, m = 128.
  // Channel 21 (k = 1, B = 1024): A*A + B*B = 4296015872, 65543^2 = 4295884849 and
  // 65544^2 = 4296015936, so root = 65543 and RX = 7 >> 2 = 1.
  // Line 1 (Y = 1024) at the focus: rt = 1024, TX = 1024 >>> 2 = 256, E = 256, e = 1, m = 129.
  // CARRIER = 0 gives ph = 0, cos = S[64] = 2047, sin = 0, cw = 128*2047 >>> 8 = 1023.
  // Channel 20 holds (s, -s) in set s:
  // word(128, 0) = (128*1023, -128*1023) = (130944, -130944)
  // word(128, 1) = (129*1023, -129*1023) = (131967, -131967)
  task automatic check_on_axis();
    $display("case on axis at n = 128");
    model = new(2);
    model.pitch = 256;
    model.focus = 64;
    model.lag = 10;
    model.depth = 200;
    model.line_pos[0] = 20;
    model.line_pos[1] = 20;
    model.line_elev[1] = 256;
    model.apod[0] = 128;
    load_zero_sets(138);
    for (int set_index = 0; set_index <= 138; set_index++)
      model.put_sample(set_index, 20, make_sample(set_index, -set_index));

    expect_value("rx(128, 0)", model.rx(128, 0), 0);
    expect_value("rx(128, 1)", model.rx(128, 1), 1);
    expect_value("tx(128, 0)", model.tx(128, 0), 0);
    expect_value("tx(128, 1)", model.tx(128, 1), 256);
    expect_value("excess(128, 0, 20)", model.excess(128, 0, 20), 0);
    expect_value("excess(128, 0, 21)", model.excess(128, 0, 21), 1);
    expect_value("sample_index(128, 0, 20)", model.sample_index(128, 0, 20), 128);
    expect_value("sample_index(128, 1, 20)", model.sample_index(128, 1, 20), 129);
    expect_value("phase(128, 0, 20)", model.phase(128, 0, 20), 0);
    expect_word("word(128, 0)", model.word(128, 0), make_word(130944, -130944, 0, 0, 0));
    expect_word("word(128, 1)", model.word(128, 1), make_word(131967, -131967, 1, 0, 0));
  endtask

  // Two equal echoes one sample apart, CARRIER = 0.7 (45875)
  // TX(40) with F = 0, Y = 3252: 20480^2 + 3252^2 = 430005904, root = 20736, TX = 256 >> 2 = 64.
  // RX(40, 2) with B = 6560: 20480^2 + 6560^2 = 462464000, root = 21504, RX = 1024 >> 2 = 256.
  // Channel 0: E = 64 (delay 40.25), reads sample 40. Channel 2: E = 320 (delay 41.25), reads 41.
  // ACC(40) = 45875*40 mod 65536 = 65528.
  // Channel 0: 45875*64 >>> 8 = 11468, P = 11460, ph = 44 (0.172 cycle), cos = S[20] = 965,
  // sin = S[44] = 1805, cw = 961, sw = 1797.
  // Channel 2: 45875*320 >>> 8 = 57343, P = 57335, ph = 223 (0.871 cycle), quadrant 3, j = 31,
  // cos = S[31] = 1411, sin = -S[33] = -1483, cw = 1405, sw = -1478.
  // The echoes, amplitude 1000 at phases 0.175 and 0.875, are (454, -891) and (707, 707).
  // y0 = (454*961 + 891*1797, 454*1797 - 891*961) = (2037421, -40413)
  // y2 = (707*1405 + 707*1478, -707*1478 + 707*1405) = (2038281, -51611)
  // Sum (4075702, -92024), twice one echo. A phase from the fraction of E alone would rotate
  // channel 2 by ph = 44 and give 1.18 echoes.
  // Rows with e in -80..4 are k = 0..4 on both lines (k = 5 gives e = 6), so 2*59 = 118 miss.
  task automatic check_two_echoes();
    $display("case two echoes one sample apart, CARRIER 0.7");
    model = new(2);
    model.carrier = 45875;
    model.pitch = 820;
    model.lag = 4;
    model.depth = 64;
    model.line_pos[0] = 0;
    model.line_elev[0] = 813;
    model.line_pos[1] = 63;
    model.apod[0] = 255;
    load_zero_sets(44);
    model.put_sample(40, 0, make_sample(454, -891));
    model.put_sample(41, 2, make_sample(707, 707));

    expect_value("tx(40, 0)", model.tx(40, 0), 64);
    expect_value("rx(40, 2)", model.rx(40, 2), 256);
    expect_value("excess(40, 0, 2)", model.excess(40, 0, 2), 320);
    expect_value("sample_index(40, 0, 0)", model.sample_index(40, 0, 0), 40);
    expect_value("sample_index(40, 0, 2)", model.sample_index(40, 0, 2), 41);
    expect_value("phase(40, 0, 0)", model.phase(40, 0, 0), 11460);
    expect_value("phase(40, 0, 2)", model.phase(40, 0, 2), 57335);
    expect_word("word(40, 0)", model.word(40, 0), make_word(4075702, -92024, 0, 0, 0));
    expect_word("word(40, 1)", model.word(40, 1), make_word(0, 0, 1, 0, 0));
    expect_value("window_misses(40)", model.window_misses(40), 118);
  endtask

  // A row exactly 84 samples late at LAG = 84
  // At n = 0, A = 0 and Y = 0, so root = B exactly and E = RX = k*PITCH = 512k, e = 2k.
  // Channel 42 of line 0 has e = 84 = LAG and reads sample 84, the set just written.
  // k = 43 gives e = 86, so line 0 misses channels 43..63 and line 1 misses 0..20 (42 rows).
  // cw = 255*2047 >>> 8 = 2039, sw = 0: word(0, 0) = (100*2039, -50*2039) = (203900, -101950).
  // At LAG = 83 channel 42 of line 0 and channel 21 of line 1 also miss (44 rows).
  task automatic check_late_row();
    $display("case row 84 samples late at LAG = 84");
    model = new(2);
    model.pitch = 512;
    model.lag = 84;
    model.depth = 100;
    model.line_pos[0] = 0;
    model.line_pos[1] = 63;
    model.apod[0] = 255;
    load_zero_sets(84);
    model.put_sample(84, 42, make_sample(100, -50));

    expect_value("excess(0, 0, 42)", model.excess(0, 0, 42), 21504);
    expect_value("sample_index(0, 0, 42)", model.sample_index(0, 0, 42), 84);
    expect_value("in_window(0, 0, 42)", int'(model.in_window(0, 0, 42)), 1);
    expect_value("in_window(0, 0, 43)", int'(model.in_window(0, 0, 43)), 0);
    expect_word("word(0, 0)", model.word(0, 0), make_word(203900, -101950, 0, 1, 0));
    expect_value("window_misses(0)", model.window_misses(0), 42);

    model.lag = 83;
    expect_value("in_window(0, 0, 42) at LAG 83", int'(model.in_window(0, 0, 42)), 0);
    expect_word("word(0, 0) at LAG 83", model.word(0, 0), make_word(0, 0, 0, 1, 0));
    expect_value("window_misses(0) at LAG 83", model.window_misses(0), 44);
  endtask

  // Before the focus, F = 200, y = 10, n = 380, PITCH = 0.65 (166), LAG = 60, lines at row 32
  // A = 194560, F*1024 = 204800, D = 10240, Y = 10240.
  // rt = floor(10240*sqrt(2)) = 14481, T10 = D - rt = -4241, TX = -4241 >>> 2 = -1061.
  // RX runs from 0 (k = 0) to 289 (k = 32, B = 21248), so E is -1061 .. -772 and e is -4 .. -3.
  // All of them lie in LAG-84 .. LAG = -24 .. 60, so no row misses.
  // Channel 35 (k = 3, B = 1992): 194560^2 + 1992^2 = 37857561664, root = 194570, RX = 10 >> 2 = 2,
  // E = -1059, e = (-1059 + 128) >>> 8 = -4, m = 376.
  // ACC(380) = 16384*380 mod 65536 = 0, 16384*(-1059) >>> 8 = -67776, P = 63296, ph = 247,
  // quadrant 3, j = 55, cos = S[55] = 1997, sin = -S[9] = -449.
  // APSTEP = 95*4096/380 = 1024, ai = k = 3, w = APOD[3] = 31.
  // cw = 31*1997 >>> 8 = 241, sw = 31*(-449) >>> 8 = -55 (floor of -54.4).
  // y = (300*241 + 200*55, -300*55 + 200*241) = (83300, 31700) on both lines.
  task automatic check_before_focus();
    $display("case before the focus, F = 200, n = 380");
    model = new(2);
    model.focus = 200;
    model.pitch = 166;
    model.lag = 60;
    model.depth = 400;
    model.carrier = 16384;
    model.fnum = 95;
    for (int line = 0; line < 2; line++) begin
      model.line_pos[line] = 32;
      model.line_elev[line] = 2560;
    end
    foreach (model.apod[i])
      model.apod[i] = 8 * i + 7;
    load_zero_sets(380);
    model.put_sample(376, 35, make_sample(300, 200));

    expect_value("tx(380, 0)", model.tx(380, 0), -1061);
    expect_value("rx(380, 32)", model.rx(380, 32), 289);
    expect_value("excess(380, 0, 32)", model.excess(380, 0, 32), -1061);
    expect_value("excess(380, 0, 0)", model.excess(380, 0, 0), -772);
    expect_value("sample_index(380, 0, 32)", model.sample_index(380, 0, 32), 376);
    expect_value("sample_index(380, 0, 0)", model.sample_index(380, 0, 0), 377);
    expect_value("excess(380, 0, 35)", model.excess(380, 0, 35), -1059);
    expect_value("phase(380, 0, 35)", model.phase(380, 0, 35), 63296);
    expect_value("weight(380, 0, 35)", model.weight(380, 0, 35), 31);
    expect_value("weight(380, 0, 0)", model.weight(380, 0, 0), 0);
    expect_value("window_misses(380)", model.window_misses(380), 0);
    expect_word("word(380, 0)", model.word(380, 0), make_word(83300, 31700, 0, 0, 0));
    expect_word("word(380, 1)", model.word(380, 1), make_word(83300, 31700, 1, 0, 0));
  endtask

  // APSTEP limits, last flag and terminator
  // FNUM = 4095 at n = 0: 4095*4096/16 = 1048320, held at 65535, so k = 1 gives ai = 63 and w = 0.
  // FNUM = 100 at n = 20: APSTEP = 20480, k = 1 gives ai = 20, k = 2 gives ai = 40.
  task automatic check_limits();
    $display("case aperture limits, last flag and terminator");
    model = new(4);
    model.depth = 2;
    model.line_pos[3] = 10;
    foreach (model.apod[i])
      model.apod[i] = i + 1;
    load_zero_sets(1);

    model.fnum = 4095;
    expect_value("weight(0, 3, 10)", model.weight(0, 3, 10), 1);
    expect_value("weight(0, 3, 11)", model.weight(0, 3, 11), 0);
    model.fnum = 100;
    expect_value("weight(20, 3, 11)", model.weight(20, 3, 11), 21);
    expect_value("weight(20, 3, 12)", model.weight(20, 3, 12), 0);

    expect_word("word(1, 3)", model.word(1, 3), make_word(0, 0, 3, 0, 1));
    expect_word("terminator(1)", model.terminator(1), 64'hD000_0000_0000_0000);
  endtask

  initial begin
    model = new(2);
    check_square_root();
    check_sine();
    check_on_axis();
    check_two_echoes();
    check_late_row();
    check_before_focus();
    check_limits();

    if (failures != 0)
      $fatal(1, "MODEL SELFTEST FAIL: %0d of %0d checks failed", failures, checks);
    $display("%0d checks done", checks);
    $display("MODEL SELFTEST PASS");
    $finish;
  end

endmodule
