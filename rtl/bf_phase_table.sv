// Quadrant and quarter-wave lookup of the rotation angle.
module bf_phase_table
  import bf_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic [ANGLE_WIDTH-1:0] angle,
  output logic signed [TRIG_WIDTH-1:0] cosine,               // two cycles later
  output logic signed [TRIG_WIDTH-1:0] sine
);

  localparam int INDEX_WIDTH = ANGLE_WIDTH - 2;

  logic [1:0] quadrant;                                      // C1
  logic [INDEX_WIDTH-1:0] index;
  logic signed [TRIG_WIDTH-1:0] table_sine;
  logic signed [TRIG_WIDTH-1:0] table_cosine;

  // QUARTER-WAVE TABLE
  // Entry i is round(2047 * sin(pi * (2i + 1) / 512)), rounded half away from zero.
  function automatic logic [TABLE_WIDTH-1:0] quarter_wave(input logic [INDEX_WIDTH-1:0] entry);
    case (entry)
      7'd0: quarter_wave = 11'd13;
      7'd1: quarter_wave = 11'd38;
      7'd2: quarter_wave = 11'd63;
      7'd3: quarter_wave = 11'd88;
      7'd4: quarter_wave = 11'd113;
      7'd5: quarter_wave = 11'd138;
      7'd6: quarter_wave = 11'd163;
      7'd7: quarter_wave = 11'd188;
      7'd8: quarter_wave = 11'd213;
      7'd9: quarter_wave = 11'd238;
      7'd10: quarter_wave = 11'd263;
      7'd11: quarter_wave = 11'd288;
      7'd12: quarter_wave = 11'd313;
      7'd13: quarter_wave = 11'd338;
      7'd14: quarter_wave = 11'd362;
      7'd15: quarter_wave = 11'd387;
      7'd16: quarter_wave = 11'd412;
      7'd17: quarter_wave = 11'd436;
      7'd18: quarter_wave = 11'd461;
      7'd19: quarter_wave = 11'd485;
      7'd20: quarter_wave = 11'd510;
      7'd21: quarter_wave = 11'd534;
      7'd22: quarter_wave = 11'd558;
      7'd23: quarter_wave = 11'd582;
      7'd24: quarter_wave = 11'd606;
      7'd25: quarter_wave = 11'd630;
      7'd26: quarter_wave = 11'd654;
      7'd27: quarter_wave = 11'd678;
      7'd28: quarter_wave = 11'd701;
      7'd29: quarter_wave = 11'd725;
      7'd30: quarter_wave = 11'd748;
      7'd31: quarter_wave = 11'd772;
      7'd32: quarter_wave = 11'd795;
      7'd33: quarter_wave = 11'd818;
      7'd34: quarter_wave = 11'd841;
      7'd35: quarter_wave = 11'd864;
      7'd36: quarter_wave = 11'd887;
      7'd37: quarter_wave = 11'd909;
      7'd38: quarter_wave = 11'd932;
      7'd39: quarter_wave = 11'd954;
      7'd40: quarter_wave = 11'd976;
      7'd41: quarter_wave = 11'd998;
      7'd42: quarter_wave = 11'd1020;
      7'd43: quarter_wave = 11'd1042;
      7'd44: quarter_wave = 11'd1063;
      7'd45: quarter_wave = 11'd1085;
      7'd46: quarter_wave = 11'd1106;
      7'd47: quarter_wave = 11'd1127;
      7'd48: quarter_wave = 11'd1148;
      7'd49: quarter_wave = 11'd1168;
      7'd50: quarter_wave = 11'd1189;
      7'd51: quarter_wave = 11'd1209;
      7'd52: quarter_wave = 11'd1229;
      7'd53: quarter_wave = 11'd1249;
      7'd54: quarter_wave = 11'd1269;
      7'd55: quarter_wave = 11'd1289;
      7'd56: quarter_wave = 11'd1308;
      7'd57: quarter_wave = 11'd1328;
      7'd58: quarter_wave = 11'd1347;
      7'd59: quarter_wave = 11'd1365;
      7'd60: quarter_wave = 11'd1384;
      7'd61: quarter_wave = 11'd1402;
      7'd62: quarter_wave = 11'd1421;
      7'd63: quarter_wave = 11'd1439;
      7'd64: quarter_wave = 11'd1456;
      7'd65: quarter_wave = 11'd1474;
      7'd66: quarter_wave = 11'd1491;
      7'd67: quarter_wave = 11'd1508;
      7'd68: quarter_wave = 11'd1525;
      7'd69: quarter_wave = 11'd1542;
      7'd70: quarter_wave = 11'd1558;
      7'd71: quarter_wave = 11'd1574;
      7'd72: quarter_wave = 11'd1590;
      7'd73: quarter_wave = 11'd1606;
      7'd74: quarter_wave = 11'd1621;
      7'd75: quarter_wave = 11'd1637;
      7'd76: quarter_wave = 11'd1652;
      7'd77: quarter_wave = 11'd1666;
      7'd78: quarter_wave = 11'd1681;
      7'd79: quarter_wave = 11'd1695;
      7'd80: quarter_wave = 11'd1709;
      7'd81: quarter_wave = 11'd1723;
      7'd82: quarter_wave = 11'd1736;
      7'd83: quarter_wave = 11'd1749;
      7'd84: quarter_wave = 11'd1762;
      7'd85: quarter_wave = 11'd1775;
      7'd86: quarter_wave = 11'd1787;
      7'd87: quarter_wave = 11'd1799;
      7'd88: quarter_wave = 11'd1811;
      7'd89: quarter_wave = 11'd1823;
      7'd90: quarter_wave = 11'd1834;
      7'd91: quarter_wave = 11'd1845;
      7'd92: quarter_wave = 11'd1856;
      7'd93: quarter_wave = 11'd1866;
      7'd94: quarter_wave = 11'd1876;
      7'd95: quarter_wave = 11'd1886;
      7'd96: quarter_wave = 11'd1896;
      7'd97: quarter_wave = 11'd1905;
      7'd98: quarter_wave = 11'd1914;
      7'd99: quarter_wave = 11'd1923;
      7'd100: quarter_wave = 11'd1932;
      7'd101: quarter_wave = 11'd1940;
      7'd102: quarter_wave = 11'd1948;
      7'd103: quarter_wave = 11'd1955;
      7'd104: quarter_wave = 11'd1962;
      7'd105: quarter_wave = 11'd1969;
      7'd106: quarter_wave = 11'd1976;
      7'd107: quarter_wave = 11'd1983;
      7'd108: quarter_wave = 11'd1989;
      7'd109: quarter_wave = 11'd1994;
      7'd110: quarter_wave = 11'd2000;
      7'd111: quarter_wave = 11'd2005;
      7'd112: quarter_wave = 11'd2010;
      7'd113: quarter_wave = 11'd2015;
      7'd114: quarter_wave = 11'd2019;
      7'd115: quarter_wave = 11'd2023;
      7'd116: quarter_wave = 11'd2027;
      7'd117: quarter_wave = 11'd2030;
      7'd118: quarter_wave = 11'd2033;
      7'd119: quarter_wave = 11'd2036;
      7'd120: quarter_wave = 11'd2038;
      7'd121: quarter_wave = 11'd2040;
      7'd122: quarter_wave = 11'd2042;
      7'd123: quarter_wave = 11'd2044;
      7'd124: quarter_wave = 11'd2045;
      7'd125: quarter_wave = 11'd2046;
      7'd126: quarter_wave = 11'd2047;
      7'd127: quarter_wave = 11'd2047;
    endcase
  endfunction

  // QUADRANT AND INDEX
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quadrant <= '0;
      index <= '0;
    end else begin
      quadrant <= angle[ANGLE_WIDTH-1:ANGLE_WIDTH-2];
      index <= angle[INDEX_WIDTH-1:0];
    end
  end

  // LOOKUP
  assign table_sine = TRIG_WIDTH'(quarter_wave(index));
  assign table_cosine = TRIG_WIDTH'(quarter_wave(~index));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      case (quadrant)
        2'd0: begin
          cosine <= table_cosine;
          sine <= table_sine;
        end
        2'd1: begin
          cosine <= -table_sine;
          sine <= table_cosine;
        end
        2'd2: begin
          cosine <= -table_cosine;
          sine <= -table_sine;
        end
        default: begin
          cosine <= table_sine;
          sine <= -table_cosine;
        end
      endcase
    end
  end

endmodule
