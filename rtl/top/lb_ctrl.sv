// Line buffers of one port: one 256 x 128 macro per slice, four pixels a word.
// Reads go to their macro in the cycle after they arrive, so every read returns
// after a fixed number of cycles. Written pixels are packed per slice, and a full
// word waits in a one-word buffer until its macro has a cycle without a read.
// Requests keep their order from the port to this point, so a buffered write of
// word w can only follow, never overtake, an earlier read of w.
module lb_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // requests from the spine
  input  logic        rd_valid,
  input  logic        rd_slice,
  input  logic [9:0]  rd_addr,
  input  logic        wr_valid,
  input  logic        wr_slice,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,

  // read data to the spine
  output logic [31:0] rd_data
);

  // input stage
  logic        request_rd_valid;
  logic        request_rd_slice;
  logic [9:0]  request_rd_addr;
  logic        request_wr_valid;
  logic        request_wr_slice;
  logic [9:0]  request_wr_addr;
  logic [31:0] request_wr_data;

  // packing
  logic [1:0][95:0]   staging;
  logic [1:0]         buffer_valid;
  logic [1:0][7:0]    buffer_addr;
  logic [1:0][127:0]  buffer_data;
  logic [1:0]         word_complete;
  logic [1:0]         buffer_clk;

  // macro access
  logic [1:0]         read_slice;
  logic [1:0]         write_issue;
  logic [1:0]         memory_en;
  logic [1:0]         memory_wr;
  logic [1:0][7:0]    memory_addr;
  logic [1:0][127:0]  memory_rd_data;

  // read return
  logic               access_rd_valid;
  logic               access_rd_slice;
  logic [1:0]         access_rd_lane;
  logic               macro_rd_valid;
  logic               macro_rd_slice;
  logic [1:0]         macro_rd_lane;
  logic [127:0]       macro_rd_word;
  logic               rd_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_rd_valid <= 1'b0;
      request_wr_valid <= 1'b0;
    end else begin
      request_rd_valid <= rd_valid;
      request_wr_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_rd_slice <= rd_slice;
    request_rd_addr <= rd_addr;
    request_wr_slice <= wr_slice;
    request_wr_addr <= wr_addr;
    request_wr_data <= wr_data;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slice

    // pack lanes 0 to 2, lane 3 completes the word
    assign word_complete[s] = request_wr_valid && (request_wr_slice == 1'(s)) && (request_wr_addr[1:0] == 2'd3);

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      logic        staging_clk;
      logic [31:0] pixel;

      clock_gate u_staging_gate (
        .clk     (clk),
        .en      (request_wr_valid && (request_wr_slice == 1'(s)) && (request_wr_addr[1:0] == 2'(lane))),
        .test_en (scan_en),
        .gclk    (staging_clk)
      );

      always_ff @(posedge staging_clk) begin
        pixel <= request_wr_data;
      end

      assign staging[s][lane*32 +: 32] = pixel;
    end

    // The macro samples wd_in straight from the buffer, one edge after the
    // write is issued. A new word can load at that same edge at the earliest.
    assign read_slice[s] = request_rd_valid && (request_rd_slice == 1'(s));
    assign write_issue[s] = buffer_valid[s] && !read_slice[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[s] <= 1'b0;
      end else begin
        buffer_valid[s] <= word_complete[s] || (buffer_valid[s] && !write_issue[s]);
      end
    end

    clock_gate u_buffer_gate (
      .clk     (clk),
      .en      (word_complete[s]),
      .test_en (scan_en),
      .gclk    (buffer_clk[s])
    );

    always_ff @(posedge buffer_clk[s]) begin
      buffer_addr[s] <= request_wr_addr[9:2];
      buffer_data[s] <= {request_wr_data, staging[s]};
    end

    // macro input stage, reads first
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        memory_en[s] <= 1'b0;
        memory_wr[s] <= 1'b0;
      end else begin
        memory_en[s] <= read_slice[s] || write_issue[s];
        memory_wr[s] <= write_issue[s];
      end
    end

    always_ff @(posedge clk) begin
      if (read_slice[s]) begin
        memory_addr[s] <= request_rd_addr[9:2];
      end else if (write_issue[s]) begin
        memory_addr[s] <= buffer_addr[s];
      end
    end

  end

  lb_mem u_mem_a (
    .clk     (clk),
    .en      (memory_en[0]),
    .wr      (memory_wr[0]),
    .addr    (memory_addr[0]),
    .wr_data (buffer_data[0]),
    .rd_data (memory_rd_data[0])
  );

  lb_mem u_mem_b (
    .clk     (clk),
    .en      (memory_en[1]),
    .wr      (memory_wr[1]),
    .addr    (memory_addr[1]),
    .wr_data (buffer_data[1]),
    .rd_data (memory_rd_data[1])
  );

  // read return: macro input stage, macro access, output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_rd_valid <= 1'b0;
      macro_rd_valid <= 1'b0;
    end else begin
      access_rd_valid <= request_rd_valid;
      macro_rd_valid <= access_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_rd_slice <= request_rd_slice;
    access_rd_lane <= request_rd_addr[1:0];
    macro_rd_slice <= access_rd_slice;
    macro_rd_lane <= access_rd_lane;
  end

  assign macro_rd_word = macro_rd_slice ? memory_rd_data[1] : memory_rd_data[0];

  clock_gate u_rd_data_gate (
    .clk     (clk),
    .en      (macro_rd_valid),
    .test_en (scan_en),
    .gclk    (rd_data_clk)
  );

  always_ff @(posedge rd_data_clk) begin
    rd_data <= macro_rd_word[macro_rd_lane*32 +: 32];
  end

  // A full word with the buffer still taken would be lost. The port's request
  // rate (two cycles in three at most) leaves the buffer free in time.
  for (genvar s = 0; s < 2; s++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && word_complete[s]) begin
        assert (!buffer_valid[s]);
      end
    end
  end

endmodule
