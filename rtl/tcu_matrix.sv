// Core side of the matrix handshake: tile bank loads, the active matrix and the epoch.
module tcu_matrix #(
  parameter int COLUMNS = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // RING NODE
  input  logic               request,
  input  logic [511:0]       shadow,
  output logic               acknowledge,

  // SWAP
  input  logic               open_any,
  input  logic               gradient_idle,
  output logic               matrix_ready,
  output logic               swap_ready,
  output logic               swap_now,
  output logic [511:0]       active,
  output logic [127:0]       copy_head,
  output logic               epoch,

  // TILE BANKS
  output logic [COLUMNS-1:0] mat_we,
  output logic [COLUMNS-1:0] mat_bank,
  output logic [3:0]         mat_index [COLUMNS],
  output logic [31:0]        mat_data [COLUMNS]
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_LOAD = 2'd1;
  localparam logic [1:0] STATE_READY = 2'd2;
  localparam logic [1:0] STATE_ACKNOWLEDGE = 2'd3;

  // Cycles after a swap before the spare bank is written again. The last
  // pixel of the old epoch reads its bank up to 9 cycles after the swapping
  // gradient beat.
  localparam logic [3:0] SETTLE = 4'd8;

  // Cycles after a core reset before the shadow may be captured. A reset
  // drops the acknowledgement at once, so the ring node can release the
  // shadow while the synchronized request is still seen high here.
  localparam logic [3:0] SETTLE_RESET = 4'd15;

  logic         request_seen;
  logic [1:0]   state_q;
  logic [3:0]   index_q;
  logic [3:0]   settle_q;
  logic         held_q;
  logic         capture;
  logic         swap;
  logic [511:0] copy_q;
  logic         copy_clk;
  logic         active_clk;
  logic         mat_clk;
  logic         loading;

  tcu_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // HANDSHAKE
  assign capture = state_q == STATE_IDLE && request_seen && settle_q == 4'd0;
  assign loading = state_q == STATE_LOAD && request_seen;
  assign swap_ready = state_q == STATE_READY && request_seen && held_q && gradient_idle;
  assign swap = state_q == STATE_READY && request_seen && (!held_q || (open_any && gradient_idle));

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATE_IDLE;
      index_q <= 4'd0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (capture) begin
            state_q <= STATE_LOAD;
          end
          index_q <= 4'd0;
        end
        STATE_LOAD: begin
          if (!request_seen) begin
            state_q <= STATE_IDLE;
          end else if (index_q == 4'd15) begin
            state_q <= STATE_READY;
          end
          index_q <= index_q + 4'd1;
        end
        STATE_READY: begin
          if (!request_seen) begin
            state_q <= STATE_IDLE;
          end else if (swap) begin
            state_q <= STATE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      swap_now <= 1'b0;
      held_q <= 1'b0;
      epoch <= 1'b0;
      acknowledge <= 1'b0;
      settle_q <= SETTLE_RESET;
    end else begin
      swap_now <= swap;
      if (swap_now) begin
        held_q <= 1'b1;
        epoch <= !epoch;
      end
      acknowledge <= state_q == STATE_ACKNOWLEDGE && request_seen;
      if (swap_now) begin
        settle_q <= SETTLE;
      end else if (settle_q != 4'd0) begin
        settle_q <= settle_q - 4'd1;
      end
    end
  end

  assign matrix_ready = held_q || swap_now;

  // CORE COPY
  // The shadow is captured only while the synchronized request is high, and
  // the ring node keeps it locked until the acknowledgement has come and gone.
  tcu_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_q <= shadow;
  end

  assign copy_head = copy_q[127:0];

  // ACTIVE MATRIX
  tcu_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (swap_now),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= copy_q;
  end

  // TILE BANK WRITES
  tcu_clock_gate u_mat_gate (
    .clk        (clk),
    .enable     (loading),
    .test_enable(scan_en),
    .gated_clk  (mat_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      mat_we <= '0;
    end else begin
      mat_we <= {COLUMNS{loading}};
    end
  end

  always_ff @(posedge mat_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      mat_bank[column] <= !epoch;
      mat_index[column] <= index_q;
      mat_data[column] <= copy_q[{index_q, 5'd0} +: 32];
    end
  end

endmodule
