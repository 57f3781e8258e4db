// Toggle pulse synchronizer
module sync_pulse (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_toggle_seen;

  // source toggle
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
    end else if (src_pulse) begin
      src_toggle <= ~src_toggle;
    end
  end

  sync_bit u_sync (
    .clk (dst_clk),
    .d   (src_toggle),
    .q   (dst_toggle)
  );

  // edge detect
  // The seen copy follows the toggle in reset too, and no pulse leaves during reset. A source
  // reset clears its toggle, and a cleared toggle arriving late must not count as an event.
  always_ff @(posedge dst_clk) begin
    dst_toggle_seen <= dst_toggle;
  end

  assign dst_pulse = dst_rst_n && (dst_toggle ^ dst_toggle_seen);

endmodule
