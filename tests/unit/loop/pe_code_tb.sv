// Unit testbench of the coding pipeline against the reference model's group records
`timescale 1ns / 1ps
module pe_code_tb;

  localparam int MAX_WORDS = 4096;
  localparam int MAX_GROUPS = 1400;
  localparam int CFG_WORDS = 18;
  localparam int MAX_FRAMES = 4;
  localparam int READ_TURN = 9;
  localparam int READ_SAMPLE = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  // vectors
  logic [81:0]  pix_mem [MAX_WORDS];
  logic [186:0] grp_mem [2*MAX_GROUPS];
  logic [31:0]  wb_mem [6*MAX_GROUPS];
  logic [239:0] cfg_all [CFG_WORDS*MAX_FRAMES];
  logic [239:0] cfg_mem [CFG_WORDS];
  logic [31:0]  count_mem [2+MAX_FRAMES];
  int           frame_index;
  string        dir;
  int           gap_percent;
  int           seed;
  int           write_land;

  // DUT ports
  logic          px_valid;
  logic          px_slice;
  logic [29:0]   px_rgb;
  logic [9:0]    px_x;
  logic [11:0]   px_y;
  logic          line_hold;
  logic          code_idle;
  logic          lb_rd_valid;
  logic          lb_rd_slice;
  logic [9:0]    lb_rd_addr;
  logic [31:0]   lb_rd_data;
  logic          lb_wr_valid;
  logic          lb_wr_slice;
  logic [9:0]    lb_wr_addr;
  logic [31:0]   lb_wr_data;
  logic          grp_valid;
  logic          grp_slice;
  logic          grp_sg_first;
  logic          grp_flat;
  logic          grp_ich;
  logic          grp_bp;
  logic          grp_bp_allowed;
  logic [14:0]   grp_idx;
  logic [11:0]   grp_ps;
  logic [11:0]   grp_cs;
  logic [11:0]   grp_n;
  logic [98:0]   grp_q;
  logic [7:0]    grp_bits;
  logic          grp_pad;
  logic          grp_last;
  logic [11:0]   grp_y;
  logic [9:0]    grp_x0;

  pe_code dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .test_en                   (1'b0),
    .abort                     (1'b0),
    .px_valid                  (px_valid),
    .px_slice                  (px_slice),
    .px_rgb                    (px_rgb),
    .px_x                      (px_x),
    .px_y                      (px_y),
    .line_hold                 (line_hold),
    .code_idle                 (code_idle),
    .cfg_slice_width           (cfg_mem[0][9:0]),
    .cfg_slice_height          (cfg_mem[1][11:0]),
    .cfg_bpp16                 (cfg_mem[2][7:0]),
    .cfg_chunk_size            (cfg_mem[3][10:0]),
    .cfg_initial_xmit_delay    (cfg_mem[4][9:0]),
    .cfg_initial_offset        (cfg_mem[5][12:0]),
    .cfg_rc_model_size         (cfg_mem[6][12:0]),
    .cfg_first_line_bpg_offset (cfg_mem[7][4:0]),
    .cfg_nfl_bpg_offset        (cfg_mem[8][11:0]),
    .cfg_final_offset          (cfg_mem[9][12:0]),
    .cfg_initial_qp            (cfg_mem[10][4:0]),
    .cfg_flatness_qp           (cfg_mem[11][4:0]),
    .cfg_flatness_thresh       (cfg_mem[12][10:0]),
    .cfg_tgt_hi                (cfg_mem[13][3:0]),
    .cfg_tgt_lo                (cfg_mem[14][3:0]),
    .cfg_rc_buf_thresh         (cfg_mem[15][111:0]),
    .cfg_rc_range              (cfg_mem[16][239:0]),
    .cfg_bp_enable             (cfg_mem[17][0]),
    .lb_rd_valid               (lb_rd_valid),
    .lb_rd_slice               (lb_rd_slice),
    .lb_rd_addr                (lb_rd_addr),
    .lb_rd_data                (lb_rd_data),
    .lb_wr_valid               (lb_wr_valid),
    .lb_wr_slice               (lb_wr_slice),
    .lb_wr_addr                (lb_wr_addr),
    .lb_wr_data                (lb_wr_data),
    .grp_valid                 (grp_valid),
    .grp_slice                 (grp_slice),
    .grp_sg_first              (grp_sg_first),
    .grp_flat                  (grp_flat),
    .grp_ich                   (grp_ich),
    .grp_bp                    (grp_bp),
    .grp_bp_allowed            (grp_bp_allowed),
    .grp_idx                   (grp_idx),
    .grp_ps                    (grp_ps),
    .grp_cs                    (grp_cs),
    .grp_n                     (grp_n),
    .grp_q                     (grp_q),
    .grp_bits                  (grp_bits),
    .grp_pad                   (grp_pad),
    .grp_last                  (grp_last),
    .grp_y                     (grp_y),
    .grp_x0                    (grp_x0)
  );

  // behavioural line buffer: reads sample the array READ_SAMPLE cycles after the request and
  // return READ_TURN cycles after it; written pixels land as a whole word, write_land cycles
  // after the word's last pixel (+write_land=N, default 6)
  logic [31:0] line_mem [2][1024];
  logic [31:0] staging [2][4];
  longint      cycle = 0;

  typedef struct {
    longint     sample_at;
    longint     due_at;
    logic       slice;
    logic [9:0] addr;
    logic [31:0] data;
  } read_t;

  typedef struct {
    longint      land_at;
    logic        slice;
    logic [9:0]  base;
    logic [31:0] data [4];
  } write_t;

  read_t  reads [$];
  write_t writes [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n && lb_wr_valid) begin
      staging[lb_wr_slice][lb_wr_addr[1:0]] = lb_wr_data;
      if (lb_wr_addr[1:0] == 2'd3) begin
        write_t w;
        w.land_at = cycle + write_land;
        w.slice = lb_wr_slice;
        w.base = {lb_wr_addr[9:2], 2'b00};
        for (int i = 0; i < 4; i++) begin
          w.data[i] = staging[lb_wr_slice][i];
        end
        writes.push_back(w);
      end
    end
    while (writes.size() > 0 && writes[0].land_at <= cycle) begin
      for (int i = 0; i < 4; i++) begin
        line_mem[writes[0].slice][writes[0].base + 10'(i)] = writes[0].data[i];
      end
      void'(writes.pop_front());
    end
    if (rst_n && lb_rd_valid) begin
      read_t r;
      r.sample_at = cycle + READ_SAMPLE;
      r.due_at = cycle + READ_TURN;
      r.slice = lb_rd_slice;
      r.addr = lb_rd_addr;
      r.data = 32'hdeadbeef;
      reads.push_back(r);
    end
    foreach (reads[i]) begin
      if (reads[i].sample_at == cycle) begin
        reads[i].data = line_mem[reads[i].slice][reads[i].addr];
      end
    end
    lb_rd_data <= 32'hx;
    if (reads.size() > 0 && reads[0].due_at == cycle + 1) begin
      lb_rd_data <= reads[0].data;
      void'(reads.pop_front());
    end
  end

  // pixel source: A then B of a word, a free cycle, random extra gaps, line_hold at x == 0
  int words;
  int groups;
  int word_index;
  int phase;

  initial begin
    frame_index = 0;
    px_valid = 1'b0;
    px_slice = 1'b0;
    px_rgb = '0;
    px_x = '0;
    px_y = '0;
  end

  always_comb begin
    for (int i = 0; i < CFG_WORDS; i++) begin
      cfg_mem[i] = cfg_all[CFG_WORDS*frame_index + i];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 0;
      frame_index <= 0;
      phase <= 0;
      px_valid <= 1'b0;
    end else begin
      px_valid <= 1'b0;
      case (phase)
        0: begin
          // a new frame starts once the pipeline is idle, with its own parameters
          if (word_index == int'(count_mem[2 + frame_index]) && word_index < words) begin
            if (code_idle) begin
              frame_index <= frame_index + 1;
              phase <= 3;
            end
          end else if (word_index < words && !(line_hold && pix_mem[word_index][69:60] == 10'd0)
              && ($urandom_range(99) >= gap_percent)) begin
            px_valid <= 1'b1;
            px_slice <= 1'b0;
            px_rgb <= pix_mem[word_index][29:0];
            px_x <= pix_mem[word_index][69:60];
            px_y <= pix_mem[word_index][81:70];
            phase <= 1;
          end
        end
        1: begin
          px_valid <= 1'b1;
          px_slice <= 1'b1;
          px_rgb <= pix_mem[word_index][59:30];
          phase <= 2;
        end
        2: begin
          word_index <= word_index + 1;
          phase <= 0;
        end
        default: begin
          phase <= 0;
        end
      endcase
    end
  end

  // checks
  int seen [2];
  int wb_seen [2];
  int errors;
  int ich_groups;
  int mpp_groups;
  int bp_groups;

  function automatic string fields(logic [186:0] r);
    return $sformatf("bpa=%0d bp=%0d ich=%0d flat=%0d sg=%0d last=%0d pad=%0d bits=%0d y=%0d x0=%0d ps=%03x cs=%03x n=%03x idx=%04x q=%025x",
                     r[186], r[185], r[184], r[183], r[182], r[181], r[180], r[179:172], r[171:160], r[159:150],
                     r[149:138], r[137:126], r[125:114], r[113:99], r[98:0]);
  endfunction

  always @(posedge clk) begin
    if (rst_n && grp_valid) begin
      logic [186:0] got;
      logic [186:0] want;
      logic [186:0] mask;
      int           s;
      s = grp_slice;
      got = {grp_bp_allowed, grp_bp, grp_ich, grp_flat, grp_sg_first, grp_last, grp_pad, grp_bits, grp_y, grp_x0,
             grp_ps, grp_cs, grp_n, grp_idx, grp_q};
      want = grp_mem[s*groups + seen[s]];
      mask = '1;
      if (!want[184]) begin
        mask[113:99] = '0;
      end
      if (seen[s] >= groups) begin
        $display("FAIL slice %0d: extra group %s", s, fields(got));
        errors++;
      end else if ((got & mask) != (want & mask)) begin
        if (errors < 20) begin
          $display("FAIL slice %0d group %0d\n  got  %s\n  want %s", s, seen[s], fields(got), fields(want));
        end
        errors++;
      end
      if (want[184]) begin
        ich_groups++;
      end
      if (want[185]) begin
        bp_groups++;
      end
      if (grp_cs == grp_n) begin
        mpp_groups++;
      end
      seen[s]++;
    end
    if (rst_n && lb_wr_valid) begin
      int s;
      s = lb_wr_slice;
      if (wb_seen[s] >= 3*groups) begin
        $display("FAIL slice %0d: extra write-back", s);
        errors++;
      end else if (lb_wr_data != wb_mem[s*3*groups + wb_seen[s]]) begin
        if (errors < 20) begin
          $display("FAIL slice %0d write-back %0d x=%0d: got %08x want %08x", s, wb_seen[s], lb_wr_addr,
                   lb_wr_data, wb_mem[s*3*groups + wb_seen[s]]);
        end
        errors++;
      end
      wb_seen[s]++;
    end
  end

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = "build/loop/vec/tiny";
    end
    if (!$value$plusargs("gaps=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("write_land=%d", write_land)) begin
      write_land = 6;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({dir, "/pix.hex"}, pix_mem);
    $readmemh({dir, "/grp.hex"}, grp_mem);
    $readmemh({dir, "/wb.hex"}, wb_mem);
    $readmemh({dir, "/cfg.hex"}, cfg_all);
    $readmemh({dir, "/count.hex"}, count_mem);
    words = count_mem[0];
    groups = count_mem[1];
    errors = 0;
    ich_groups = 0;
    mpp_groups = 0;
    bp_groups = 0;
    seen[0] = 0;
    seen[1] = 0;
    wb_seen[0] = 0;
    wb_seen[1] = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (seen[0] == groups && seen[1] == groups && wb_seen[1] == 3*groups);
        repeat (40) @(posedge clk);
      end
      begin
        repeat (200 * words + 2000) @(posedge clk);
        $display("FAIL timeout: groups %0d/%0d %0d/%0d", seen[0], groups, seen[1], groups);
        errors++;
      end
    join_any
    if (!code_idle) begin
      $display("FAIL pipeline not idle at the end");
      errors++;
    end
    $display("groups %0d per slice, history groups %0d, block groups %0d, midpoint groups %0d, cycles %0d",
             groups, ich_groups, bp_groups, mpp_groups, cycle);
    if (errors == 0) begin
      $display("UNIT PASS %s", dir);
    end else begin
      $display("UNIT FAIL %s: %0d mismatches", dir, errors);
    end
    $finish;
  end

endmodule
