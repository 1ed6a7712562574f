module sine_table (
  input  [7:0] phase,
  output [9:0] value
);

  wire [6:0] index;
  reg  [8:0] magnitude;

  // second and fourth quadrants run the table backwards
  assign index = phase[6] ? (7'd64 - {1'b0, phase[5:0]}) : {1'b0, phase[5:0]};

  always @(*) begin
    case (index)
      7'd0: magnitude = 9'd0;
      7'd1: magnitude = 9'd13;
      7'd2: magnitude = 9'd25;
      7'd3: magnitude = 9'd38;
      7'd4: magnitude = 9'd50;
      7'd5: magnitude = 9'd63;
      7'd6: magnitude = 9'd75;
      7'd7: magnitude = 9'd87;
      7'd8: magnitude = 9'd100;
      7'd9: magnitude = 9'd112;
      7'd10: magnitude = 9'd124;
      7'd11: magnitude = 9'd136;
      7'd12: magnitude = 9'd148;
      7'd13: magnitude = 9'd160;
      7'd14: magnitude = 9'd172;
      7'd15: magnitude = 9'd184;
      7'd16: magnitude = 9'd196;
      7'd17: magnitude = 9'd207;
      7'd18: magnitude = 9'd218;
      7'd19: magnitude = 9'd230;
      7'd20: magnitude = 9'd241;
      7'd21: magnitude = 9'd252;
      7'd22: magnitude = 9'd263;
      7'd23: magnitude = 9'd273;
      7'd24: magnitude = 9'd284;
      7'd25: magnitude = 9'd294;
      7'd26: magnitude = 9'd304;
      7'd27: magnitude = 9'd314;
      7'd28: magnitude = 9'd324;
      7'd29: magnitude = 9'd334;
      7'd30: magnitude = 9'd343;
      7'd31: magnitude = 9'd352;
      7'd32: magnitude = 9'd361;
      7'd33: magnitude = 9'd370;
      7'd34: magnitude = 9'd379;
      7'd35: magnitude = 9'd387;
      7'd36: magnitude = 9'd395;
      7'd37: magnitude = 9'd403;
      7'd38: magnitude = 9'd410;
      7'd39: magnitude = 9'd418;
      7'd40: magnitude = 9'd425;
      7'd41: magnitude = 9'd432;
      7'd42: magnitude = 9'd438;
      7'd43: magnitude = 9'd445;
      7'd44: magnitude = 9'd451;
      7'd45: magnitude = 9'd456;
      7'd46: magnitude = 9'd462;
      7'd47: magnitude = 9'd467;
      7'd48: magnitude = 9'd472;
      7'd49: magnitude = 9'd477;
      7'd50: magnitude = 9'd481;
      7'd51: magnitude = 9'd485;
      7'd52: magnitude = 9'd489;
      7'd53: magnitude = 9'd492;
      7'd54: magnitude = 9'd496;
      7'd55: magnitude = 9'd499;
      7'd56: magnitude = 9'd501;
      7'd57: magnitude = 9'd503;
      7'd58: magnitude = 9'd505;
      7'd59: magnitude = 9'd507;
      7'd60: magnitude = 9'd509;
      7'd61: magnitude = 9'd510;
      7'd62: magnitude = 9'd510;
      7'd63: magnitude = 9'd511;
      7'd64: magnitude = 9'd511;
      default: magnitude = 9'd0;
    endcase
  end

  assign value = phase[7] ? -{1'b0, magnitude} : {1'b0, magnitude};

endmodule
