// Miter of pe_ingress and a mutant of it: fail is 1 when any output differs
module pe_ingress_miter
  import dsc_pkg::*;
#(
  parameter bit HEAD_HELD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        sof_go,
  input  logic        port_idle,
  input  logic        line_hold,
  input  logic        in_valid,
  input  logic [61:0] in_data,
  input  logic [9:0]  slice_width,
  input  logic [11:0] slice_height,
  input  logic [7:0]  free_slots_a,
  input  logic [7:0]  free_slots_b,
  input  logic        group_retired,
  output logic        fail
);

  logic [56:0] out_reference;
  logic [56:0] out_mutant;
  logic        last_valid;
  logic        last_ready;
  logic [61:0] last_data;
  logic        head_changed;
  logic        head_changed_seen;

  pe_ingress u_reference (
    .clk, .rst_n, .abort, .sof_go, .port_idle, .line_hold, .in_valid, .in_data,
    .slice_width, .slice_height, .free_slots_a, .free_slots_b, .group_retired,
    .in_ready     (out_reference[0]),
    .sof_ready    (out_reference[1]),
    .marker_error (out_reference[2]),
    .px_valid     (out_reference[3]),
    .px_slice     (out_reference[4]),
    .px_rgb       (out_reference[34:5]),
    .px_x         (out_reference[44:35]),
    .px_y         (out_reference[56:45])
  );

  pe_ingress_mutant u_mutant (
    .clk, .rst_n, .abort, .sof_go, .port_idle, .line_hold, .in_valid, .in_data,
    .slice_width, .slice_height, .free_slots_a, .free_slots_b, .group_retired,
    .in_ready     (out_mutant[0]),
    .sof_ready    (out_mutant[1]),
    .marker_error (out_mutant[2]),
    .px_valid     (out_mutant[3]),
    .px_slice     (out_mutant[4]),
    .px_rgb       (out_mutant[34:5]),
    .px_x         (out_mutant[44:35]),
    .px_y         (out_mutant[56:45])
  );

  // With HEAD_HELD the input FIFO keeps a valid head that was not taken unchanged while it
  // stays valid, as pix_fifo does; a trace that breaks this rule is not judged from then on.
  assign head_changed = HEAD_HELD && last_valid && !last_ready && in_valid && (in_data != last_data);

  always_ff @(posedge clk) begin
    last_valid <= in_valid;
    last_ready <= out_reference[0];
    last_data <= in_data;
    head_changed_seen <= head_changed_seen || head_changed;
  end

  assign fail = (out_reference != out_mutant) && !head_changed && !head_changed_seen;

endmodule
