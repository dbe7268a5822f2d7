// Sestri-BF reference model

package bf_model_pkg;

  localparam int MODEL_SINE_TABLE [65] = '{
    0, 50, 100, 151, 201, 251, 300, 350, 399, 449, 497, 546, 594, 642, 690, 737,
    783, 830, 875, 920, 965, 1009, 1052, 1095, 1137, 1179, 1219, 1259, 1299, 1337, 1375, 1411,
    1447, 1483, 1517, 1550, 1582, 1614, 1644, 1674, 1702, 1729, 1756, 1781, 1805, 1828, 1850, 1871,
    1891, 1910, 1927, 1944, 1959, 1973, 1986, 1997, 2008, 2017, 2025, 2032, 2037, 2041, 2045, 2046,
    2047
  };

  // Take the exact floor of a square root
  function automatic longint isqrt(longint value);
    longint remainder;
    longint root;
    longint step;

    if (value < 0)
      $fatal(1, "bf_model: square root of negative value %0d", value);
    remainder = value;
    root = 0;
    step = longint'(1) << 62;
    while (step > remainder)
      step = step >> 2;

    while (step != 0) begin
      if (remainder >= root + step) begin
        remainder = remainder - root - step;
        root = (root >> 1) + step;
      end else begin
        root = root >> 1;
      end
      step = step >> 2;
    end
    return root;
  endfunction

  class bf_model;

    localparam int WINDOW_SPAN = 84;
    localparam int CHANNELS = 64;

    int num_lines;

    // Shadow configuration
    int lag;
    int depth;
    int pitch;
    int carrier;
    int fnum;
    int focus;
    int line_pos [4];
    int line_elev [4];
    int apod [32];

    local logic [23:0] samples [longint];

    // Keep the receive excess of the last frame
    local int cached_frame;
    local int cached_pitch;
    local int cached_rx [CHANNELS];

    function new(int num_lines);
      if (num_lines < 2 || num_lines > 4)
        $fatal(1, "bf_model: NUM_LINES %0d outside 2..4", num_lines);
      this.num_lines = num_lines;

      lag = 0;
      depth = 2;
      pitch = 0;
      carrier = 0;
      fnum = 0;
      focus = 0;
      foreach (line_pos[l]) begin
        line_pos[l] = 0;
        line_elev[l] = 0;
      end
      foreach (apod[i])
        apod[i] = 0;
      cached_frame = -1;
      cached_pitch = -1;

      check_sine_table();
    endfunction

    // Compare the literal table with the formula
    local function void check_sine_table();
      real angle;
      int formula;

      for (int j = 0; j <= 64; j++) begin
        angle = 3.14159265358979323846 * j / 128.0;
        formula = int'($floor(2047.0 * $sin(angle) + 0.5));
        if (formula != MODEL_SINE_TABLE[j])
          $fatal(1, "bf_model: S[%0d] is %0d in the table but %0d by the formula",
                 j, MODEL_SINE_TABLE[j], formula);
      end
    endfunction

    // Check the configuration ranges
    local function void check_config();
      if (lag < 0 || lag > WINDOW_SPAN)
        $fatal(1, "bf_model: LAG %0d outside 0..84", lag);
      if (depth < 2 || depth > 4095)
        $fatal(1, "bf_model: DEPTH %0d outside 2..4095", depth);
      if (pitch < 0 || pitch > 1023)
        $fatal(1, "bf_model: PITCH %0d outside 10 bits", pitch);
      if (carrier < 0 || carrier > 65535)
        $fatal(1, "bf_model: CARRIER %0d outside 16 bits", carrier);
      if (fnum < 0 || fnum > 4095)
        $fatal(1, "bf_model: FNUM %0d outside 12 bits", fnum);
      if (focus < 0 || focus > 2047)
        $fatal(1, "bf_model: FOCUS %0d outside 11 bits", focus);
      for (int l = 0; l < num_lines; l++) begin
        if (line_pos[l] < 0 || line_pos[l] > 63)
          $fatal(1, "bf_model: LINE_POS_%0d %0d outside 0..63", l, line_pos[l]);
        if (line_elev[l] < 0 || line_elev[l] > 16383)
          $fatal(1, "bf_model: LINE_ELEV_%0d %0d outside 14 bits", l, line_elev[l]);
      end
      foreach (apod[i])
        if (apod[i] < 0 || apod[i] > 255)
          $fatal(1, "bf_model: APOD_%0d %0d outside 8 bits", i, apod[i]);
    endfunction

    local function void check_point(int n, int line, int channel);
      if (n < 0)
        $fatal(1, "bf_model: output sample %0d is negative", n);
      if (line < 0 || line >= num_lines)
        $fatal(1, "bf_model: line %0d outside 0..%0d", line, num_lines - 1);
      if (channel < 0 || channel >= CHANNELS)
        $fatal(1, "bf_model: channel %0d outside 0..63", channel);
    endfunction

    // Store input samples
    function void put_sample(int set_index, int channel, logic [23:0] iq);
      if (set_index < 0 || channel < 0 || channel >= CHANNELS)
        $fatal(1, "bf_model: sample of set %0d channel %0d out of range", set_index, channel);
      if ($isunknown(iq))
        $fatal(1, "bf_model: sample of set %0d channel %0d is unknown (%h)", set_index, channel, iq);
      samples[longint'(set_index) * CHANNELS + longint'(channel)] = iq;
    endfunction

    local function logic [23:0] stored_sample(int set_index, int channel);
      longint key;

      key = longint'(set_index) * CHANNELS + longint'(channel);
      if (!samples.exists(key))
        $fatal(1, "bf_model: sample of set %0d channel %0d was never given", set_index, channel);
      return samples[key];
    endfunction

    // Compute the receive excess
    function int rx(int n, int k);
      check_config();
      if (n < 0 || k < 0 || k >= CHANNELS)
        $fatal(1, "bf_model: rx(%0d, %0d) out of range", n, k);
      return receive_excess(n, k);
    endfunction

    local function int receive_excess(int n, int k);
      longint axial;
      longint lateral;
      longint root;

      axial = longint'(n) * 512;
      lateral = longint'(k) * pitch * 4;
      root = isqrt(axial * axial + lateral * lateral);
      return int'((root - axial) >> 2);
    endfunction

    local function int frame_rx(int n, int k);
      if (n != cached_frame || pitch != cached_pitch) begin
        for (int offset = 0; offset < CHANNELS; offset++)
          cached_rx[offset] = receive_excess(n, offset);
        cached_frame = n;
        cached_pitch = pitch;
      end
      return cached_rx[k];
    endfunction

    // Compute the transmit excess
    function int tx(int n, int line);
      check_config();
      check_point(n, line, 0);
      return transmit_excess(n, line);
    endfunction

    local function int transmit_excess(int n, int line);
      longint axial;
      longint distance;
      longint elevation;
      longint root;
      longint excess10;

      axial = longint'(n) * 512 - longint'(focus) * 1024;
      distance = (axial < 0) ? -axial : axial;
      elevation = longint'(line_elev[line]) * 4;
      root = isqrt(distance * distance + elevation * elevation);

      // Before the focus the transmit path is shorter than n/2, so the sign turns.
      if (axial >= 0)
        excess10 = root - distance;
      else
        excess10 = distance - root;
      return int'(excess10 >>> 2);
    endfunction

    // Find the row offset and delay
    local function int offset_of(int line, int channel);
      int difference;

      difference = channel - line_pos[line];
      return (difference < 0) ? -difference : difference;
    endfunction

    local function int saturate16(longint value);
      if (value > 32767)
        return 32767;
      if (value < -32768)
        return -32768;
      return int'(value);
    endfunction

    local function int excess_with(int n, int line, int channel, int tx_value);
      return saturate16(longint'(frame_rx(n, offset_of(line, channel))) + longint'(tx_value));
    endfunction

    local function int delay_of(int excess_value);
      return (excess_value + 128) >>> 8;
    endfunction

    local function bit window_ok(int n, int excess_value);
      int delay;

      delay = delay_of(excess_value);
      return delay >= lag - WINDOW_SPAN && delay <= lag && n + delay >= 0;
    endfunction

    function int excess(int n, int line, int channel);
      check_config();
      check_point(n, line, channel);
      return excess_with(n, line, channel, transmit_excess(n, line));
    endfunction

    function int sample_index(int n, int line, int channel);
      return n + delay_of(excess(n, line, channel));
    endfunction

    function bit in_window(int n, int line, int channel);
      return window_ok(n, excess(n, line, channel));
    endfunction

    // Take the phase over the whole delay
    local function int phase_with(int n, int excess_value);
      longint depth_part;
      longint excess_part;

      depth_part = (longint'(carrier) * n) & 65535;
      excess_part = (longint'(carrier) * excess_value) >>> 8;
      return int'((depth_part + excess_part) & 65535);
    endfunction

    // Return the 16-bit phase P, whose upper byte is ph
    function int phase(int n, int line, int channel);
      return phase_with(n, excess(n, line, channel));
    endfunction

    // Look up sine and cosine of the phase
    function int sin_table(int j);
      if (j < 0 || j > 64)
        $fatal(1, "bf_model: sine index %0d outside 0..64", j);
      return MODEL_SINE_TABLE[j];
    endfunction

    local function void rotation(int phase_value, output int cosine, output int sine);
      int quadrant;
      int j;

      quadrant = (phase_value >> 14) & 3;
      j = (phase_value >> 8) & 63;
      case (quadrant)
        0: begin
          sine = MODEL_SINE_TABLE[j];
          cosine = MODEL_SINE_TABLE[64 - j];
        end
        1: begin
          sine = MODEL_SINE_TABLE[64 - j];
          cosine = -MODEL_SINE_TABLE[j];
        end
        2: begin
          sine = -MODEL_SINE_TABLE[j];
          cosine = -MODEL_SINE_TABLE[64 - j];
        end
        default: begin
          sine = -MODEL_SINE_TABLE[64 - j];
          cosine = MODEL_SINE_TABLE[j];
        end
      endcase
    endfunction

    // Look up the apodization weight
    local function int apstep(int n);
      longint step;

      step = (longint'(fnum) * 4096) / ((n > 16) ? longint'(n) : longint'(16));
      return (step > 65535) ? 65535 : int'(step);
    endfunction

    local function int weight_with(int n, int k);
      int index;

      index = int'((longint'(k) * apstep(n)) >> 10);
      return (index < 32) ? apod[index] : 0;
    endfunction

    function int weight(int n, int line, int channel);
      check_config();
      check_point(n, line, channel);
      return weight_with(n, offset_of(line, channel));
    endfunction

    // Form the output words
    function logic [63:0] word(int n, int line);
      logic [63:0] result;
      logic [23:0] iq;
      longint sum_i;
      longint sum_q;
      int tx_value;
      int excess_value;
      int w;
      int cosine;
      int sine;
      int cw;
      int sw;
      int sample_i;
      int sample_q;

      check_config();
      check_point(n, line, 0);
      if (n >= depth)
        $fatal(1, "bf_model: output sample %0d beyond DEPTH %0d", n, depth);
      tx_value = transmit_excess(n, line);
      sum_i = 0;
      sum_q = 0;

      for (int channel = 0; channel < CHANNELS; channel++) begin
        excess_value = excess_with(n, line, channel, tx_value);
        if (window_ok(n, excess_value)) begin
          iq = stored_sample(n + delay_of(excess_value), channel);
          sample_i = int'($signed(iq[11:0]));
          sample_q = int'($signed(iq[23:12]));

          w = weight_with(n, offset_of(line, channel));
          rotation(phase_with(n, excess_value), cosine, sine);
          cw = (w * cosine) >>> 8;
          sw = (w * sine) >>> 8;

          sum_i += longint'(sample_i * cw - sample_q * sw);
          sum_q += longint'(sample_i * sw + sample_q * cw);
        end
      end

      if (sum_i >= (longint'(1) << 29) || sum_i < -(longint'(1) << 29) ||
          sum_q >= (longint'(1) << 29) || sum_q < -(longint'(1) << 29))
        $fatal(1, "bf_model: line sum of sample %0d line %0d exceeds 30 bits", n, line);

      result[29:0] = sum_i[29:0];
      result[59:30] = sum_q[29:0];
      result[61:60] = line[1:0];
      result[62] = (n == 0);
      result[63] = (n == depth - 1);
      return result;
    endfunction

    function logic [63:0] terminator(int line);
      logic [63:0] result;

      check_point(0, line, 0);
      result = '0;
      result[61:60] = line[1:0];
      result[62] = 1'b1;
      result[63] = 1'b1;
      return result;
    endfunction

    // Count out-of-window rows
    function int window_misses(int n);
      int count;
      int tx_value;

      check_config();
      if (n < 0 || n >= depth)
        return 0;
      count = 0;
      for (int line = 0; line < num_lines; line++) begin
        tx_value = transmit_excess(n, line);
        for (int channel = 0; channel < CHANNELS; channel++)
          if (!window_ok(n, excess_with(n, line, channel, tx_value)))
            count++;
      end
      return count;
    endfunction

  endclass

endpackage
