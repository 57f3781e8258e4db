// Request and acknowledge crossing with held data.
// A word is taken on the source side when src_valid meets src_ready and held
// until the destination has registered it and its acknowledge has come back.
// Both toggles start at zero, so the two resets must be asserted together.
module sync_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request_toggle;
  logic [WIDTH-1:0] held_data;
  logic             acknowledge_sync;
  logic             request_sync;
  logic             request_seen;
  logic             request_new;

  // source side
  assign src_ready = request_toggle == acknowledge_sync;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request_toggle <= 1'b0;
    end else if (src_valid && src_ready) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      held_data <= src_data;
    end
  end

  sync_bit u_sync_acknowledge (
    .clk (src_clk),
    .d   (request_seen),
    .q   (acknowledge_sync)
  );

  // destination side
  sync_bit u_sync_request (
    .clk (dst_clk),
    .d   (request_toggle),
    .q   (request_sync)
  );

  assign request_new = request_sync ^ request_seen;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
    end else begin
      dst_valid <= request_new;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (request_new) begin
      dst_data <= held_data;
    end
  end

endmodule
