// Interval per byte of a rate: 2^28 / max(rc, 64) as a mantissa and exponent
module rre_bank_interval (
  input  wire [19:0] rc,
  output reg  [13:0] mantissa,
  output reg  [4:0]  exponent
);

  reg [5:0] index;

  // leading one and the six bits below it; rates under 64 count as 64
  always @(*) begin
    casez (rc[19:6])
      14'b1?????????????: begin
        exponent = 5'd19;
        index = rc[18:13];
      end
      14'b01????????????: begin
        exponent = 5'd18;
        index = rc[17:12];
      end
      14'b001???????????: begin
        exponent = 5'd17;
        index = rc[16:11];
      end
      14'b0001??????????: begin
        exponent = 5'd16;
        index = rc[15:10];
      end
      14'b00001?????????: begin
        exponent = 5'd15;
        index = rc[14:9];
      end
      14'b000001????????: begin
        exponent = 5'd14;
        index = rc[13:8];
      end
      14'b0000001???????: begin
        exponent = 5'd13;
        index = rc[12:7];
      end
      14'b00000001??????: begin
        exponent = 5'd12;
        index = rc[11:6];
      end
      14'b000000001?????: begin
        exponent = 5'd11;
        index = rc[10:5];
      end
      14'b0000000001????: begin
        exponent = 5'd10;
        index = rc[9:4];
      end
      14'b00000000001???: begin
        exponent = 5'd9;
        index = rc[8:3];
      end
      14'b000000000001??: begin
        exponent = 5'd8;
        index = rc[7:2];
      end
      14'b0000000000001?: begin
        exponent = 5'd7;
        index = rc[6:1];
      end
      default: begin
        exponent = 5'd6;
        index = rc[6] ? rc[5:0] : 6'd0;
      end
    endcase
  end

  // round(2^19 / m) for m = 64 + index
  always @(*) begin
    case (index)
      6'd0: mantissa = 14'd8192;
      6'd1: mantissa = 14'd8066;
      6'd2: mantissa = 14'd7944;
      6'd3: mantissa = 14'd7825;
      6'd4: mantissa = 14'd7710;
      6'd5: mantissa = 14'd7598;
      6'd6: mantissa = 14'd7490;
      6'd7: mantissa = 14'd7384;
      6'd8: mantissa = 14'd7282;
      6'd9: mantissa = 14'd7182;
      6'd10: mantissa = 14'd7085;
      6'd11: mantissa = 14'd6991;
      6'd12: mantissa = 14'd6899;
      6'd13: mantissa = 14'd6809;
      6'd14: mantissa = 14'd6722;
      6'd15: mantissa = 14'd6637;
      6'd16: mantissa = 14'd6554;
      6'd17: mantissa = 14'd6473;
      6'd18: mantissa = 14'd6394;
      6'd19: mantissa = 14'd6317;
      6'd20: mantissa = 14'd6242;
      6'd21: mantissa = 14'd6168;
      6'd22: mantissa = 14'd6096;
      6'd23: mantissa = 14'd6026;
      6'd24: mantissa = 14'd5958;
      6'd25: mantissa = 14'd5891;
      6'd26: mantissa = 14'd5825;
      6'd27: mantissa = 14'd5761;
      6'd28: mantissa = 14'd5699;
      6'd29: mantissa = 14'd5638;
      6'd30: mantissa = 14'd5578;
      6'd31: mantissa = 14'd5519;
      6'd32: mantissa = 14'd5461;
      6'd33: mantissa = 14'd5405;
      6'd34: mantissa = 14'd5350;
      6'd35: mantissa = 14'd5296;
      6'd36: mantissa = 14'd5243;
      6'd37: mantissa = 14'd5191;
      6'd38: mantissa = 14'd5140;
      6'd39: mantissa = 14'd5090;
      6'd40: mantissa = 14'd5041;
      6'd41: mantissa = 14'd4993;
      6'd42: mantissa = 14'd4946;
      6'd43: mantissa = 14'd4900;
      6'd44: mantissa = 14'd4855;
      6'd45: mantissa = 14'd4810;
      6'd46: mantissa = 14'd4766;
      6'd47: mantissa = 14'd4723;
      6'd48: mantissa = 14'd4681;
      6'd49: mantissa = 14'd4640;
      6'd50: mantissa = 14'd4599;
      6'd51: mantissa = 14'd4559;
      6'd52: mantissa = 14'd4520;
      6'd53: mantissa = 14'd4481;
      6'd54: mantissa = 14'd4443;
      6'd55: mantissa = 14'd4406;
      6'd56: mantissa = 14'd4369;
      6'd57: mantissa = 14'd4333;
      6'd58: mantissa = 14'd4297;
      6'd59: mantissa = 14'd4263;
      6'd60: mantissa = 14'd4228;
      6'd61: mantissa = 14'd4194;
      6'd62: mantissa = 14'd4161;
      6'd63: mantissa = 14'd4128;
    endcase
  end

endmodule
