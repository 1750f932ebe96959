// Matrix ring node with the shadow matrix, on ring_clk.
module tcu_ring (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         scan_en,

  // RING
  input  logic         ring_in_valid,
  input  logic [43:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [43:0]  ring_out_data,

  // CORE HANDSHAKE
  input  logic         acknowledge,
  output logic         request,
  output logic [511:0] shadow
);

  logic        acknowledge_seen;
  logic        locked_q;
  logic [15:0] mark_q;
  logic [31:0] value;
  logic [3:0]  element;
  logic        commit;
  logic        reject;
  logic [5:0]  hop;
  logic [15:0] element_bit;
  logic        at_node;
  logic        reject_locked;
  logic        reject_mixed;
  logic        consume;
  logic        forward;
  logic [43:0] forward_data;
  logic [15:0] element_clk;

  tcu_sync u_acknowledge_sync (
    .clk(ring_clk),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  // BEAT FIELDS
  assign value = ring_in_data[31:0];
  assign element = ring_in_data[35:32];
  assign commit = ring_in_data[36];
  assign reject = ring_in_data[37];
  assign hop = ring_in_data[43:38];
  assign element_bit = 16'd1 << element;

  // BEAT OUTCOME
  assign at_node = ring_in_valid && !ring_reset && !reject && hop == 6'd0;
  assign reject_locked = at_node && locked_q;
  assign reject_mixed = at_node && !locked_q && commit && (mark_q & ~element_bit) != 16'd0;
  assign consume = at_node && !locked_q && !reject_mixed;
  assign forward = ring_in_valid && !ring_reset && !consume;

  always_comb begin
    forward_data = ring_in_data;
    if (!reject && hop != 6'd0) begin
      forward_data[43:38] = hop - 6'd1;
    end
    if (reject_locked || reject_mixed) begin
      forward_data[37] = 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 44'd0;
    end else begin
      ring_out_valid <= forward;
      ring_out_data <= forward ? forward_data : 44'd0;
    end
  end

  // REJECT MARKS
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      mark_q <= 16'd0;
    end else if (reject_locked) begin
      mark_q <= mark_q | element_bit;
    end else if (consume) begin
      mark_q <= mark_q & ~element_bit;
    end
  end

  // LOCK AND REQUEST
  // The shadow stays locked after the request falls until the acknowledgement
  // is seen low, so a late acknowledgement can not release the next commit.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      locked_q <= 1'b0;
      request <= 1'b0;
    end else if (!locked_q) begin
      if (consume && commit) begin
        locked_q <= 1'b1;
        request <= 1'b1;
      end
    end else if (request) begin
      if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end else if (!acknowledge_seen) begin
      locked_q <= 1'b0;
    end
  end

  // SHADOW MATRIX
  for (genvar index = 0; index < 16; index++) begin : g_element
    tcu_clock_gate u_element_gate (
      .clk        (ring_clk),
      .enable     (consume && element_bit[index]),
      .test_enable(scan_en),
      .gated_clk  (element_clk[index])
    );

    logic [31:0] element_q;

    always_ff @(posedge element_clk[index]) begin
      element_q <= value;
    end

    assign shadow[32*index +: 32] = element_q;
  end

endmodule
