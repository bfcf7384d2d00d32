module bdm_sincos (
  input  logic [8:0]        angle,
  output logic signed [9:0] cosine,
  output logic signed [9:0] sine
);

  logic [6:0] sine_index;
  logic [6:0] cosine_index;
  logic [8:0] sine_magnitude;
  logic [8:0] cosine_magnitude;
  logic       sine_negative;
  logic       cosine_negative;

  // quarter wave sampled at step midpoints, so the mirrored index is the bit inverse
  assign sine_index = angle[7] ? ~angle[6:0] : angle[6:0];
  assign cosine_index = angle[7] ? angle[6:0] : ~angle[6:0];
  assign sine_negative = angle[8];
  assign cosine_negative = angle[8] ^ angle[7];

  always_comb begin
    sine_magnitude = quarter_wave(sine_index);
    cosine_magnitude = quarter_wave(cosine_index);
  end

  assign sine = sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine = cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

  // round(511 sin((m + 0.5) pi / 256))
  function automatic logic [8:0] quarter_wave(input logic [6:0] index);
    logic [8:0] magnitude;
    case (index)
      7'd0: magnitude = 9'd3;
      7'd1: magnitude = 9'd9;
      7'd2: magnitude = 9'd16;
      7'd3: magnitude = 9'd22;
      7'd4: magnitude = 9'd28;
      7'd5: magnitude = 9'd34;
      7'd6: magnitude = 9'd41;
      7'd7: magnitude = 9'd47;
      7'd8: magnitude = 9'd53;
      7'd9: magnitude = 9'd59;
      7'd10: magnitude = 9'd66;
      7'd11: magnitude = 9'd72;
      7'd12: magnitude = 9'd78;
      7'd13: magnitude = 9'd84;
      7'd14: magnitude = 9'd90;
      7'd15: magnitude = 9'd97;
      7'd16: magnitude = 9'd103;
      7'd17: magnitude = 9'd109;
      7'd18: magnitude = 9'd115;
      7'd19: magnitude = 9'd121;
      7'd20: magnitude = 9'd127;
      7'd21: magnitude = 9'd133;
      7'd22: magnitude = 9'd139;
      7'd23: magnitude = 9'd145;
      7'd24: magnitude = 9'd151;
      7'd25: magnitude = 9'd157;
      7'd26: magnitude = 9'd163;
      7'd27: magnitude = 9'd169;
      7'd28: magnitude = 9'd175;
      7'd29: magnitude = 9'd181;
      7'd30: magnitude = 9'd187;
      7'd31: magnitude = 9'd193;
      7'd32: magnitude = 9'd198;
      7'd33: magnitude = 9'd204;
      7'd34: magnitude = 9'd210;
      7'd35: magnitude = 9'd216;
      7'd36: magnitude = 9'd221;
      7'd37: magnitude = 9'd227;
      7'd38: magnitude = 9'd233;
      7'd39: magnitude = 9'd238;
      7'd40: magnitude = 9'd244;
      7'd41: magnitude = 9'd249;
      7'd42: magnitude = 9'd255;
      7'd43: magnitude = 9'd260;
      7'd44: magnitude = 9'd265;
      7'd45: magnitude = 9'd271;
      7'd46: magnitude = 9'd276;
      7'd47: magnitude = 9'd281;
      7'd48: magnitude = 9'd286;
      7'd49: magnitude = 9'd292;
      7'd50: magnitude = 9'd297;
      7'd51: magnitude = 9'd302;
      7'd52: magnitude = 9'd307;
      7'd53: magnitude = 9'd312;
      7'd54: magnitude = 9'd317;
      7'd55: magnitude = 9'd322;
      7'd56: magnitude = 9'd327;
      7'd57: magnitude = 9'd331;
      7'd58: magnitude = 9'd336;
      7'd59: magnitude = 9'd341;
      7'd60: magnitude = 9'd345;
      7'd61: magnitude = 9'd350;
      7'd62: magnitude = 9'd355;
      7'd63: magnitude = 9'd359;
      7'd64: magnitude = 9'd364;
      7'd65: magnitude = 9'd368;
      7'd66: magnitude = 9'd372;
      7'd67: magnitude = 9'd377;
      7'd68: magnitude = 9'd381;
      7'd69: magnitude = 9'd385;
      7'd70: magnitude = 9'd389;
      7'd71: magnitude = 9'd393;
      7'd72: magnitude = 9'd397;
      7'd73: magnitude = 9'd401;
      7'd74: magnitude = 9'd405;
      7'd75: magnitude = 9'd409;
      7'd76: magnitude = 9'd412;
      7'd77: magnitude = 9'd416;
      7'd78: magnitude = 9'd420;
      7'd79: magnitude = 9'd423;
      7'd80: magnitude = 9'd427;
      7'd81: magnitude = 9'd430;
      7'd82: magnitude = 9'd433;
      7'd83: magnitude = 9'd437;
      7'd84: magnitude = 9'd440;
      7'd85: magnitude = 9'd443;
      7'd86: magnitude = 9'd446;
      7'd87: magnitude = 9'd449;
      7'd88: magnitude = 9'd452;
      7'd89: magnitude = 9'd455;
      7'd90: magnitude = 9'd458;
      7'd91: magnitude = 9'd461;
      7'd92: magnitude = 9'd463;
      7'd93: magnitude = 9'd466;
      7'd94: magnitude = 9'd468;
      7'd95: magnitude = 9'd471;
      7'd96: magnitude = 9'd473;
      7'd97: magnitude = 9'd476;
      7'd98: magnitude = 9'd478;
      7'd99: magnitude = 9'd480;
      7'd100: magnitude = 9'd482;
      7'd101: magnitude = 9'd484;
      7'd102: magnitude = 9'd486;
      7'd103: magnitude = 9'd488;
      7'd104: magnitude = 9'd490;
      7'd105: magnitude = 9'd492;
      7'd106: magnitude = 9'd493;
      7'd107: magnitude = 9'd495;
      7'd108: magnitude = 9'd496;
      7'd109: magnitude = 9'd498;
      7'd110: magnitude = 9'd499;
      7'd111: magnitude = 9'd501;
      7'd112: magnitude = 9'd502;
      7'd113: magnitude = 9'd503;
      7'd114: magnitude = 9'd504;
      7'd115: magnitude = 9'd505;
      7'd116: magnitude = 9'd506;
      7'd117: magnitude = 9'd507;
      7'd118: magnitude = 9'd508;
      7'd119: magnitude = 9'd508;
      7'd120: magnitude = 9'd509;
      7'd121: magnitude = 9'd509;
      7'd122: magnitude = 9'd510;
      7'd123: magnitude = 9'd510;
      7'd124: magnitude = 9'd511;
      7'd125: magnitude = 9'd511;
      7'd126: magnitude = 9'd511;
      7'd127: magnitude = 9'd511;
    endcase
    return magnitude;
  endfunction

endmodule
