// ----------------------------------------------------------------------------
// dtm_binomial_rom.v
// Binomial coefficients C(n, k) for degrees 1 to 16
// ----------------------------------------------------------------------------

module dtm_binomial_rom (
  input  wire [4:0]  degree,
  input  wire [4:0]  index,
  output reg  [13:0] value
);

  always @(*) begin
    case ({degree, index})
      {5'd1, 5'd1}     : value = 14'd1;
      {5'd2, 5'd1}     : value = 14'd2;
      {5'd2, 5'd2}     : value = 14'd1;
      {5'd3, 5'd1}     : value = 14'd3;
      {5'd3, 5'd2}     : value = 14'd3;
      {5'd3, 5'd3}     : value = 14'd1;
      {5'd4, 5'd1}     : value = 14'd4;
      {5'd4, 5'd2}     : value = 14'd6;
      {5'd4, 5'd3}     : value = 14'd4;
      {5'd4, 5'd4}     : value = 14'd1;
      {5'd5, 5'd1}     : value = 14'd5;
      {5'd5, 5'd2}     : value = 14'd10;
      {5'd5, 5'd3}     : value = 14'd10;
      {5'd5, 5'd4}     : value = 14'd5;
      {5'd5, 5'd5}     : value = 14'd1;
      {5'd6, 5'd1}     : value = 14'd6;
      {5'd6, 5'd2}     : value = 14'd15;
      {5'd6, 5'd3}     : value = 14'd20;
      {5'd6, 5'd4}     : value = 14'd15;
      {5'd6, 5'd5}     : value = 14'd6;
      {5'd6, 5'd6}     : value = 14'd1;
      {5'd7, 5'd1}     : value = 14'd7;
      {5'd7, 5'd2}     : value = 14'd21;
      {5'd7, 5'd3}     : value = 14'd35;
      {5'd7, 5'd4}     : value = 14'd35;
      {5'd7, 5'd5}     : value = 14'd21;
      {5'd7, 5'd6}     : value = 14'd7;
      {5'd7, 5'd7}     : value = 14'd1;
      {5'd8, 5'd1}     : value = 14'd8;
      {5'd8, 5'd2}     : value = 14'd28;
      {5'd8, 5'd3}     : value = 14'd56;
      {5'd8, 5'd4}     : value = 14'd70;
      {5'd8, 5'd5}     : value = 14'd56;
      {5'd8, 5'd6}     : value = 14'd28;
      {5'd8, 5'd7}     : value = 14'd8;
      {5'd8, 5'd8}     : value = 14'd1;
      {5'd9, 5'd1}     : value = 14'd9;
      {5'd9, 5'd2}     : value = 14'd36;
      {5'd9, 5'd3}     : value = 14'd84;
      {5'd9, 5'd4}     : value = 14'd126;
      {5'd9, 5'd5}     : value = 14'd126;
      {5'd9, 5'd6}     : value = 14'd84;
      {5'd9, 5'd7}     : value = 14'd36;
      {5'd9, 5'd8}     : value = 14'd9;
      {5'd9, 5'd9}     : value = 14'd1;
      {5'd10, 5'd1}    : value = 14'd10;
      {5'd10, 5'd2}    : value = 14'd45;
      {5'd10, 5'd3}    : value = 14'd120;
      {5'd10, 5'd4}    : value = 14'd210;
      {5'd10, 5'd5}    : value = 14'd252;
      {5'd10, 5'd6}    : value = 14'd210;
      {5'd10, 5'd7}    : value = 14'd120;
      {5'd10, 5'd8}    : value = 14'd45;
      {5'd10, 5'd9}    : value = 14'd10;
      {5'd10, 5'd10}   : value = 14'd1;
      {5'd11, 5'd1}    : value = 14'd11;
      {5'd11, 5'd2}    : value = 14'd55;
      {5'd11, 5'd3}    : value = 14'd165;
      {5'd11, 5'd4}    : value = 14'd330;
      {5'd11, 5'd5}    : value = 14'd462;
      {5'd11, 5'd6}    : value = 14'd462;
      {5'd11, 5'd7}    : value = 14'd330;
      {5'd11, 5'd8}    : value = 14'd165;
      {5'd11, 5'd9}    : value = 14'd55;
      {5'd11, 5'd10}   : value = 14'd11;
      {5'd11, 5'd11}   : value = 14'd1;
      {5'd12, 5'd1}    : value = 14'd12;
      {5'd12, 5'd2}    : value = 14'd66;
      {5'd12, 5'd3}    : value = 14'd220;
      {5'd12, 5'd4}    : value = 14'd495;
      {5'd12, 5'd5}    : value = 14'd792;
      {5'd12, 5'd6}    : value = 14'd924;
      {5'd12, 5'd7}    : value = 14'd792;
      {5'd12, 5'd8}    : value = 14'd495;
      {5'd12, 5'd9}    : value = 14'd220;
      {5'd12, 5'd10}   : value = 14'd66;
      {5'd12, 5'd11}   : value = 14'd12;
      {5'd12, 5'd12}   : value = 14'd1;
      {5'd13, 5'd1}    : value = 14'd13;
      {5'd13, 5'd2}    : value = 14'd78;
      {5'd13, 5'd3}    : value = 14'd286;
      {5'd13, 5'd4}    : value = 14'd715;
      {5'd13, 5'd5}    : value = 14'd1287;
      {5'd13, 5'd6}    : value = 14'd1716;
      {5'd13, 5'd7}    : value = 14'd1716;
      {5'd13, 5'd8}    : value = 14'd1287;
      {5'd13, 5'd9}    : value = 14'd715;
      {5'd13, 5'd10}   : value = 14'd286;
      {5'd13, 5'd11}   : value = 14'd78;
      {5'd13, 5'd12}   : value = 14'd13;
      {5'd13, 5'd13}   : value = 14'd1;
      {5'd14, 5'd1}    : value = 14'd14;
      {5'd14, 5'd2}    : value = 14'd91;
      {5'd14, 5'd3}    : value = 14'd364;
      {5'd14, 5'd4}    : value = 14'd1001;
      {5'd14, 5'd5}    : value = 14'd2002;
      {5'd14, 5'd6}    : value = 14'd3003;
      {5'd14, 5'd7}    : value = 14'd3432;
      {5'd14, 5'd8}    : value = 14'd3003;
      {5'd14, 5'd9}    : value = 14'd2002;
      {5'd14, 5'd10}   : value = 14'd1001;
      {5'd14, 5'd11}   : value = 14'd364;
      {5'd14, 5'd12}   : value = 14'd91;
      {5'd14, 5'd13}   : value = 14'd14;
      {5'd14, 5'd14}   : value = 14'd1;
      {5'd15, 5'd1}    : value = 14'd15;
      {5'd15, 5'd2}    : value = 14'd105;
      {5'd15, 5'd3}    : value = 14'd455;
      {5'd15, 5'd4}    : value = 14'd1365;
      {5'd15, 5'd5}    : value = 14'd3003;
      {5'd15, 5'd6}    : value = 14'd5005;
      {5'd15, 5'd7}    : value = 14'd6435;
      {5'd15, 5'd8}    : value = 14'd6435;
      {5'd15, 5'd9}    : value = 14'd5005;
      {5'd15, 5'd10}   : value = 14'd3003;
      {5'd15, 5'd11}   : value = 14'd1365;
      {5'd15, 5'd12}   : value = 14'd455;
      {5'd15, 5'd13}   : value = 14'd105;
      {5'd15, 5'd14}   : value = 14'd15;
      {5'd15, 5'd15}   : value = 14'd1;
      {5'd16, 5'd1}    : value = 14'd16;
      {5'd16, 5'd2}    : value = 14'd120;
      {5'd16, 5'd3}    : value = 14'd560;
      {5'd16, 5'd4}    : value = 14'd1820;
      {5'd16, 5'd5}    : value = 14'd4368;
      {5'd16, 5'd6}    : value = 14'd8008;
      {5'd16, 5'd7}    : value = 14'd11440;
      {5'd16, 5'd8}    : value = 14'd12870;
      {5'd16, 5'd9}    : value = 14'd11440;
      {5'd16, 5'd10}   : value = 14'd8008;
      {5'd16, 5'd11}   : value = 14'd4368;
      {5'd16, 5'd12}   : value = 14'd1820;
      {5'd16, 5'd13}   : value = 14'd560;
      {5'd16, 5'd14}   : value = 14'd120;
      {5'd16, 5'd15}   : value = 14'd16;
      {5'd16, 5'd16}   : value = 14'd1;
      default          : value = 14'd0;
    endcase
  end

endmodule
