// Rate buffer of one slice, written on clk_core and read on tx_clk.
// Every mux word of the slice stream has a slot reserved in stream order by the decoder
// model, and the words are written into their slots as the entropy coder completes them,
// so writes come out of order. A flag per slot marks it written, and the write pointer
// that crosses to tx_clk only passes contiguous written slots. The transmit side reads in
// stream order into a two-word byte buffer, and its read pointer frees the slots behind it.
// The core side also marks each line once the stream holds its release threshold.
module pe_ratebuf
  import dsc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_en,
  input  logic        abort,
  input  logic        frame_start,
  input  logic [10:0] chunk_size,
  input  logic [11:0] slice_height,
  input  logic [12:0] release_threshold,
  input  logic [2:0]  reserve_count,
  output logic [7:0]  reserve_ptr,
  output logic [7:0]  free_slots,
  output logic        drained,
  input  logic        ent_wr_valid,
  input  logic [6:0]  ent_wr_slot,
  input  logic [47:0] ent_wr_data,
  input  logic        pad_valid,
  input  logic [6:0]  pad_slot,
  output logic        pad_ready,
  input  logic [22:0] stream_bytes,
  input  logic        stream_complete,
  input  logic        frame_open,
  input  logic [11:0] released_line,
  output logic        mark,
  input  logic        tx_clk,
  input  logic        rst_tx_n,
  input  logic [1:0]  consume,
  input  logic        skip,
  output logic        have_one,
  output logic        have_two,
  output logic [7:0]  byte_first,
  output logic [7:0]  byte_second
);

  // core side
  logic [RB_WORDS-1:0] written;
  logic [7:0]  write_ptr;
  logic [7:0]  read_ptr_core;
  logic        mem_wen;
  logic [6:0]  mem_waddr;
  logic [6:0]  mem_waddr_n;
  logic [47:0] mem_wdata;
  logic [47:0] mem_wdata_n;
  logic [11:0] mark_line;
  logic [22:0] mark_target;
  logic        mark_due;
  logic [13:0] threshold_rounded;
  logic [10:0] threshold_bytes;

  // transmit side
  logic [7:0]  read_ptr;
  logic [7:0]  write_ptr_tx;
  logic        mem_ren;
  logic [6:0]  mem_raddr;
  logic        read_arriving;
  logic [47:0] mem_rdata;
  logic [47:0] word0;
  logic [47:0] word1;
  logic        valid0;
  logic        valid1;
  logic [2:0]  offset;
  logic        issue;
  logic        next_valid0;
  logic        next_valid1;
  logic [3:0]  next_offset;
  logic        word0_load;
  logic        word1_load;
  logic        word0_clk;
  logic        word1_clk;
  logic [47:0] word0_next;

  // reservations
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reserve_ptr <= '0;
    end else begin
      reserve_ptr <= reserve_ptr + {5'b0, reserve_count};
    end
  end

  assign free_slots = 8'd128 - (reserve_ptr - read_ptr_core);
  assign drained = (reserve_ptr == read_ptr_core);

  // write port, entropy words ahead of PAD and fill words
  assign pad_ready = !ent_wr_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      mem_wen <= 1'b0;
    end else begin
      mem_wen <= ent_wr_valid || pad_valid;
    end
  end

  // stored inverted, as the macro takes them straight from the QN-only flops
  always_ff @(posedge clk_core) begin
    mem_waddr_n <= ~(ent_wr_valid ? ent_wr_slot : pad_slot);
    mem_wdata_n <= ~(ent_wr_valid ? ent_wr_data : '0);
  end

  assign mem_waddr = ~mem_waddr_n;
  assign mem_wdata = ~mem_wdata_n;

  rb_mem u_mem (
    .wr_clk  (clk_core),
    .wr_en   (mem_wen),
    .wr_addr (mem_waddr),
    .wr_data (mem_wdata),
    .rd_clk  (tx_clk),
    .rd_en   (mem_ren),
    .rd_addr (mem_raddr),
    .rd_data (mem_rdata)
  );

  // written flags, set with the macro write; the pointer passes one written slot a cycle
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      written <= '0;
      write_ptr <= '0;
    end else begin
      if (mem_wen) begin
        written[mem_waddr] <= 1'b1;
      end
      if (written[write_ptr[6:0]]) begin
        written[write_ptr[6:0]] <= 1'b0;
        write_ptr <= write_ptr + 8'd1;
      end
    end
  end

  // pointer crossings
  pe_stream_ptr_sync #(
    .WIDTH (8)
  ) u_write_ptr_sync (
    .src_clk   (clk_core),
    .src_rst_n (rst_core_n),
    .src_count (write_ptr),
    .dst_clk   (tx_clk),
    .dst_rst_n (rst_tx_n),
    .dst_count (write_ptr_tx)
  );

  pe_stream_ptr_sync #(
    .WIDTH (8)
  ) u_read_ptr_sync (
    .src_clk   (tx_clk),
    .src_rst_n (rst_tx_n),
    .src_count (read_ptr),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_n),
    .dst_count (read_ptr_core)
  );

  assign threshold_rounded = {1'b0, release_threshold} + 14'd7;
  assign threshold_bytes = threshold_rounded[13:3];

  // line marks, one outstanding: line y is marked after line y-1 is released
  assign mark_due = frame_open && (mark_line != slice_height) && (mark_line == released_line) && !mark
                 && (stream_complete || (stream_bytes >= mark_target));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || abort || frame_start) begin
      mark <= 1'b0;
    end else begin
      mark <= mark_due;
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_start) begin
      mark_line <= '0;
      mark_target <= 23'(threshold_bytes);
    end else if (mark_due) begin
      mark_line <= mark_line + 12'd1;
      mark_target <= mark_target + 23'(chunk_size);
    end
  end

  // transmit side reads in stream order, at most two words held or in flight
  assign issue = (read_ptr != write_ptr_tx)
              && ({1'b0, valid0} + {1'b0, valid1} + {1'b0, mem_ren} + {1'b0, read_arriving} < 2'd2);

  always_ff @(posedge tx_clk) begin
    if (!rst_tx_n) begin
      read_ptr <= '0;
      mem_ren <= 1'b0;
      read_arriving <= 1'b0;
    end else begin
      if (issue) begin
        read_ptr <= read_ptr + 8'd1;
      end
      mem_ren <= issue;
      read_arriving <= mem_ren;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (issue) begin
      mem_raddr <= read_ptr[6:0];
    end
  end

  // byte window
  assign have_one = valid0;
  assign have_two = valid0 && (offset != 3'd5 || valid1);
  assign byte_first = word0[8*(5-offset) +: 8];
  assign byte_second = (offset == 3'd5) ? word1[47:40] : word0[8*(4-offset) +: 8];

  // Words move only on a shift, a skip or a read, so each sits behind a clock gate: word0 takes
  // word1 or the arriving read, word1 only the arriving read.
  always_comb begin
    logic [3:0] sum;
    sum = {1'b0, offset} + {2'b00, consume};
    next_valid0 = valid0;
    next_valid1 = valid1;
    next_offset = sum;
    word0_load = 1'b0;
    word1_load = 1'b0;
    word0_next = word1;
    if (sum >= 4'd6) begin
      next_valid0 = valid1;
      next_valid1 = 1'b0;
      next_offset = sum - 4'd6;
      word0_load = 1'b1;
    end
    // the tail of the last word of a frame is padding
    if (skip && next_offset != 4'd0) begin
      next_valid0 = next_valid1;
      next_valid1 = 1'b0;
      next_offset = 4'd0;
      word0_load = 1'b1;
    end
    if (read_arriving) begin
      if (!next_valid0) begin
        next_valid0 = 1'b1;
        word0_load = 1'b1;
        word0_next = mem_rdata;
      end else begin
        next_valid1 = 1'b1;
        word1_load = 1'b1;
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!rst_tx_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      offset <= '0;
    end else begin
      valid0 <= next_valid0;
      valid1 <= next_valid1;
      offset <= next_offset[2:0];
    end
  end

  clock_gate u_word0_gate (
    .clk     (tx_clk),
    .en      (rst_tx_n && word0_load),
    .test_en (test_en),
    .gclk    (word0_clk)
  );

  clock_gate u_word1_gate (
    .clk     (tx_clk),
    .en      (rst_tx_n && word1_load),
    .test_en (test_en),
    .gclk    (word1_clk)
  );

  always_ff @(posedge word0_clk) begin
    word0 <= word0_next;
  end

  always_ff @(posedge word1_clk) begin
    word1 <= mem_rdata;
  end

endmodule
