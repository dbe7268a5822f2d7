// Beamformer constants and read schedule

package bf_pkg;

  // Array sizes
  localparam int GROUPS = 4;
  localparam int ENGINES = 64;
  localparam int SLOTS = 24;
  localparam int RING = 86;

  // Row 15 of a group is split by sample parity at this base
  localparam int ROW15_BASE = 430;

  // Check whether lane of line reads in slot
  function automatic logic schedule_active(input int line, input logic [4:0] slot);
    int quarter;
    if (slot < 5'd20) begin
      quarter = (int'(slot) % 4 - line + 4) % 4;
      return quarter < 3;
    end
    if (slot < 5'd24) begin
      return int'(slot) - 20 == line;
    end
    return 1'b0;
  endfunction

  // Return the row that lane of line reads in slot
  function automatic logic [3:0] schedule_row(input int line, input logic [4:0] slot);
    int quarter;
    int round;
    if (slot < 5'd20) begin
      quarter = (int'(slot) % 4 - line + 4) % 4;
      round = int'(slot) / 4;
      return 4'(3 * round + quarter);
    end
    return 4'd15;
  endfunction

  // Return the SRAM that lane of line reads in slot (row 15 by sample parity)
  function automatic logic [1:0] schedule_sram(input int line, input logic [4:0] slot, input logic odd_sample);
    if (slot < 5'd20) begin
      return 2'((int'(slot) % 4 - line + 4) % 4);
    end
    return {1'b0, odd_sample};
  endfunction

  // Look up the quarter-wave sine, round(2047 * sin(pi/2 * index/64))
  function automatic logic [10:0] sine_value(input logic [6:0] index);
    case (index)
      7'd0:  return 11'd0;
      7'd1:  return 11'd50;
      7'd2:  return 11'd100;
      7'd3:  return 11'd151;
      7'd4:  return 11'd201;
      7'd5:  return 11'd251;
      7'd6:  return 11'd300;
      7'd7:  return 11'd350;
      7'd8:  return 11'd399;
      7'd9:  return 11'd449;
      7'd10: return 11'd497;
      7'd11: return 11'd546;
      7'd12: return 11'd594;
      7'd13: return 11'd642;
      7'd14: return 11'd690;
      7'd15: return 11'd737;
      7'd16: return 11'd783;
      7'd17: return 11'd830;
      7'd18: return 11'd875;
      7'd19: return 11'd920;
      7'd20: return 11'd965;
      7'd21: return 11'd1009;
      7'd22: return 11'd1052;
      7'd23: return 11'd1095;
      7'd24: return 11'd1137;
      7'd25: return 11'd1179;
      7'd26: return 11'd1219;
      7'd27: return 11'd1259;
      7'd28: return 11'd1299;
      7'd29: return 11'd1337;
      7'd30: return 11'd1375;
      7'd31: return 11'd1411;
      7'd32: return 11'd1447;
      7'd33: return 11'd1483;
      7'd34: return 11'd1517;
      7'd35: return 11'd1550;
      7'd36: return 11'd1582;
      7'd37: return 11'd1614;
      7'd38: return 11'd1644;
      7'd39: return 11'd1674;
      7'd40: return 11'd1702;
      7'd41: return 11'd1729;
      7'd42: return 11'd1756;
      7'd43: return 11'd1781;
      7'd44: return 11'd1805;
      7'd45: return 11'd1828;
      7'd46: return 11'd1850;
      7'd47: return 11'd1871;
      7'd48: return 11'd1891;
      7'd49: return 11'd1910;
      7'd50: return 11'd1927;
      7'd51: return 11'd1944;
      7'd52: return 11'd1959;
      7'd53: return 11'd1973;
      7'd54: return 11'd1986;
      7'd55: return 11'd1997;
      7'd56: return 11'd2008;
      7'd57: return 11'd2017;
      7'd58: return 11'd2025;
      7'd59: return 11'd2032;
      7'd60: return 11'd2037;
      7'd61: return 11'd2041;
      7'd62: return 11'd2045;
      7'd63: return 11'd2046;
      default: return 11'd2047;
    endcase
  endfunction

endpackage
