// Input FIFO of one port, from clk_pix to clk_core, on a 64 x 64 two-clock macro.
// Words are written with Gray pointers crossing in both directions, and the core
// side keeps up to two words in flops so that the port sees the head word with
// no read latency and can pop it in every cycle. Each side resets with the other
// and accepts nothing until it has seen its partner out of reset. A word offered
// while the FIFO is full is only refused; it counts as an overflow when the
// source withdraws it before it is taken, because that word is then lost.
module pix_fifo (
  // pixel side
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        pix_accept,
  input  logic [59:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_sol,
  input  logic        pix_valid,
  output logic        pix_ready,

  // core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  output logic        in_valid,
  output logic [61:0] in_data,
  input  logic        in_ready,

  // overflow flag, reset with the APB domain alone
  input  logic        error_rst_pix_n,
  input  logic        error_rst_core_n,
  output logic        overflow
);

  localparam int PTR_BITS = 7;
  localparam int DEPTH = 64;

  // pixel side state
  logic [PTR_BITS-1:0] write_pointer;
  logic [PTR_BITS-1:0] write_gray;
  logic [PTR_BITS-1:0] read_gray_sync;
  logic [PTR_BITS-1:0] read_pointer_pix;
  logic [PTR_BITS-1:0] write_pointer_next;
  logic [PTR_BITS-1:0] fill_next;
  logic                write_enable;
  logic                pix_alive;
  logic                core_alive_sync;
  logic                accept_sync;
  logic                pix_open;
  logic                ready_flop;
  logic                blocked_full;
  logic                refused_full;
  logic                refused_full_last;
  logic                pix_overflow;

  // core side state
  logic [PTR_BITS-1:0] read_pointer;
  logic [PTR_BITS-1:0] read_gray;
  logic [PTR_BITS-1:0] write_gray_core;
  logic [PTR_BITS-1:0] write_pointer_core;
  logic                core_alive;
  logic                pix_alive_sync;
  logic                memory_empty;
  logic                read_issue;
  logic                read_pending;
  logic [61:0]         read_data;
  logic                head_valid;
  logic [61:0]         head_data;
  logic                spare_valid;
  logic [61:0]         spare_data;
  logic                pop;
  logic                head_load;
  logic                spare_load;
  logic                head_clk;
  logic                spare_clk;
  logic [1:0]          held_count;

  // Gray conversion helpers
  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] value);
    logic [PTR_BITS-1:0] result;
    result[PTR_BITS-1] = value[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // storage
  fifo_mem u_mem (
    .wr_clk  (clk_pix),
    .wr_en   (write_enable),
    .wr_addr (write_pointer[5:0]),
    .wr_data ({pix_sol, pix_sof, pix_data}),
    .rd_clk  (clk_core),
    .rd_en   (read_issue),
    .rd_addr (read_pointer[5:0]),
    .rd_data (read_data)
  );

  // partner status and pointer crossings
  sync_bit #(.WIDTH(PTR_BITS)) u_sync_read_gray (
    .clk (clk_pix),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  sync_bit #(.WIDTH(2)) u_sync_pix_status (
    .clk (clk_pix),
    .d   ({core_alive, pix_accept}),
    .q   ({core_alive_sync, accept_sync})
  );

  sync_bit #(.WIDTH(PTR_BITS)) u_sync_write_gray (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  sync_bit u_sync_pix_alive (
    .clk (clk_core),
    .d   (pix_alive),
    .q   (pix_alive_sync)
  );

  // pixel side
  always_ff @(posedge clk_pix) begin
    if (!rst_pix_n) begin
      pix_alive <= 1'b0;
    end else begin
      pix_alive <= 1'b1;
    end
  end

  assign pix_open = pix_alive && core_alive_sync && accept_sync;
  assign write_enable = pix_valid && pix_ready;
  assign write_pointer_next = write_pointer + PTR_BITS'(write_enable);
  assign read_pointer_pix = from_gray(read_gray_sync);
  assign fill_next = write_pointer_next - read_pointer_pix;

  always_ff @(posedge clk_pix) begin
    if (!rst_pix_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // Ready comes from a flop, so it is computed from the fill after this
  // cycle's write. A reset of either side clears it at once, because the
  // reset synchronizer asserts asynchronously.
  always_ff @(posedge clk_pix) begin
    if (!rst_pix_n) begin
      ready_flop <= 1'b0;
      blocked_full <= 1'b0;
    end else begin
      ready_flop <= pix_open && (fill_next != PTR_BITS'(DEPTH));
      blocked_full <= pix_open && (fill_next == PTR_BITS'(DEPTH));
    end
  end

  assign pix_ready = ready_flop && rst_pix_n;

  // overflow, a refused word withdrawn by the source
  assign refused_full = pix_valid && blocked_full;

  always_ff @(posedge clk_pix) begin
    if (!rst_pix_n) begin
      refused_full_last <= 1'b0;
    end else begin
      refused_full_last <= refused_full;
    end
  end

  assign pix_overflow = refused_full_last && !pix_valid;

  // A loss needs a refusal first, so losses are at least two pixel clocks
  // apart, far enough for the toggle. The crossing resets with the error
  // collection, so a pixel or core reset that follows a loss keeps its flag.
  sync_pulse u_sync_overflow (
    .src_clk   (clk_pix),
    .src_rst_n (error_rst_pix_n),
    .src_pulse (pix_overflow),
    .dst_clk   (clk_core),
    .dst_rst_n (error_rst_core_n),
    .dst_pulse (overflow)
  );

  // core side
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_pointer_core <= '0;
    end else begin
      write_pointer_core <= from_gray(write_gray_core);
    end
  end

  assign memory_empty = read_pointer == write_pointer_core;
  assign pop = head_valid && in_ready;
  assign held_count = 2'(head_valid) + 2'(spare_valid) + 2'(read_pending) - 2'(pop);
  assign read_issue = core_alive && pix_alive_sync && !memory_empty && (held_count < 2'd2);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pointer <= read_pointer + PTR_BITS'(read_issue);
      read_gray <= to_gray(read_pointer + PTR_BITS'(read_issue));
      read_pending <= read_issue;
    end
  end

  // two-word head buffer, filled in order
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= spare_valid || read_pending;
      spare_valid <= spare_valid && read_pending;
    end else if (read_pending) begin
      head_valid <= 1'b1;
      spare_valid <= head_valid;
    end
  end

  assign head_load = pop || (read_pending && !head_valid);
  assign spare_load = read_pending && (spare_valid || (head_valid && !pop));

  clock_gate u_head_gate (
    .clk     (clk_core),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  clock_gate u_spare_gate (
    .clk     (clk_core),
    .en      (spare_load),
    .test_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= (pop && spare_valid) ? spare_data : read_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= read_data;
  end

  assign in_valid = head_valid;
  assign in_data = head_data;

endmodule
