// Four-entry two-clock FIFO in flip-flops for the frame descriptors
module pe_stream_afifo #(
  parameter int WIDTH = 23
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             test_en,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic [2:0]       rd_count,
  output logic [2:0]       rd_written
);

  logic [WIDTH-1:0] entry_words [4];
  logic [3:0]       entry_clk;
  logic [2:0] wr_ptr;
  logic [2:0] wr_ptr_at_rd;
  logic [2:0] rd_ptr;
  logic [2:0] rd_ptr_at_wr;

  // write side
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ptr <= '0;
    end else if (wr_en && !wr_full) begin
      wr_ptr <= wr_ptr + 3'd1;
    end
  end

  // Each entry sits behind its own clock gate, with registers of its own so that no array is
  // written on two clocks. The register block keeps the name entries, because the crossing
  // constraints find the descriptor flops by it, so the gates stand in a loop of their own.
  for (genvar k = 0; k < 4; k++) begin : g_entry_gate
    clock_gate u_entry_gate (
      .clk     (wr_clk),
      .en      (wr_en && !wr_full && wr_ptr[1:0] == 2'(k)),
      .test_en (test_en),
      .gclk    (entry_clk[k])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : entries
    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[k]) begin
      value <= wr_data;
    end

    assign entry_words[k] = value;
  end

  assign wr_full = (wr_ptr - rd_ptr_at_wr) == 3'd4;

  // pointer crossings
  pe_stream_ptr_sync #(
    .WIDTH (3)
  ) u_wr_ptr_sync (
    .src_clk   (wr_clk),
    .src_rst_n (wr_rst_n),
    .src_count (wr_ptr),
    .dst_clk   (rd_clk),
    .dst_rst_n (rd_rst_n),
    .dst_count (wr_ptr_at_rd)
  );

  pe_stream_ptr_sync #(
    .WIDTH (3)
  ) u_rd_ptr_sync (
    .src_clk   (rd_clk),
    .src_rst_n (rd_rst_n),
    .src_count (rd_ptr),
    .dst_clk   (wr_clk),
    .dst_rst_n (wr_rst_n),
    .dst_count (rd_ptr_at_wr)
  );

  // read side
  assign rd_valid = wr_ptr_at_rd != rd_ptr;
  assign rd_data = entry_words[rd_ptr[1:0]];
  assign rd_count = rd_ptr;
  assign rd_written = wr_ptr_at_rd;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_ptr <= '0;
    end else if (rd_en && rd_valid) begin
      rd_ptr <= rd_ptr + 3'd1;
    end
  end

endmodule
