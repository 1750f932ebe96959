// Coefficient bank ports and the coefficient read for each quad beat.
module tcu_top_fetch (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // REQUESTS
  input  logic         read_valid,
  input  logic [6:0]   read_slot,
  input  logic         write_request,
  input  logic [6:0]   write_slot,
  input  logic         select_valid,
  input  logic         select_bank,

  // BANKS
  output logic [1:0]   bank_ce,
  output logic [1:0]   bank_we,
  output logic [5:0]   bank_addr [2],
  input  logic [255:0] bank_read [2],

  // COEFFICIENTS
  output logic [159:0] coef
);

  logic [1:0]   read_hit;
  logic [1:0]   write_hit;
  logic [255:0] word_q;
  logic         word_clk;

  // BANK PORTS
  // A write and a read never meet in one bank. Should they, the write goes ahead.
  assign read_hit = read_valid ? (read_slot[0] ? 2'b10 : 2'b01) : 2'b00;
  assign write_hit = write_request ? (write_slot[0] ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= 2'b00;
      bank_we <= 2'b00;
    end else begin
      bank_ce <= read_hit | write_hit;
      bank_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_addr[bank] <= write_hit[bank] ? write_slot[6:1] : read_slot[6:1];
    end
  end

  // READ WORD
  tcu_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (select_valid),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= select_bank ? bank_read[1] : bank_read[0];
  end

  // F20 ROUNDING
  for (genvar index = 0; index < 8; index++) begin : g_cvt20
    tcu_cvt20 u_cvt20 (
      .value (word_q[32*index +: 32]),
      .result(coef[20*index +: 20])
    );
  end

endmodule
