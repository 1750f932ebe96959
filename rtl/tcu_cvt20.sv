// Rounds an FP32 value to the 1-8-11 derivative format.
module tcu_cvt20 (
  input  logic [31:0] value,
  output logic [19:0] result
);

  // A carry out of the fraction steps the exponent, and from 254 it lands on
  // the infinity encoding.
  logic        round_up;
  logic [18:0] rounded;

  assign round_up = value[11] & ((|value[10:0]) | value[12]);
  assign rounded = value[30:12] + 19'(round_up);

  always_comb begin
    if (value[30:23] == 8'h00) begin
      result = {value[31], 19'b0};
    end else if (value[30:23] == 8'hFF) begin
      result = value[22:0] != '0 ? 20'h7FC00 : {value[31], 8'hFF, 11'b0};
    end else begin
      result = {value[31], rounded};
    end
  end

endmodule
