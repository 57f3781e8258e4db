// Indexed colour history of both slices, searched against every entry.
// Each original pixel is compared with all entries in three stages: absolute differences and
// their sum with the tolerance check, then two levels of the minimum tree, then the rest.
// The history is updated at X2 with the group's three reconstructed pixels, so it is current
// when the next group's first pixel is searched one cycle later.
module pe_history
  import dsc_pkg::*;
#(
  parameter int TOFF = 18,
  parameter int SCHED_LEN = 34
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  input  logic [SCHED_LEN-1:0]   sched,
  input  logic                   line_last_x2,

  // QP of each slice
  input  logic [4:0]             qp_a,
  input  logic [4:0]             qp_b,

  // original pixel at its search stage (T, T+2, T+4)
  input  logic [31:0]            orig_search,

  // search result at X1 and chosen entries at X2
  output logic                   ich_ok,
  output logic [95:0]            ich_pixels,
  output logic [14:0]            ich_index,

  // update at X2 with the group's reconstruction
  input  logic [95:0]            update_pixels
);

  localparam int N = ICH_ENTRIES;
  localparam int IB = ICH_IDX_BITS;
  localparam int K_S1 = TOFF;
  localparam int K_X1 = TOFF + 7;
  localparam int K_X2 = TOFF + 8;

  function automatic logic [10:0] component(input logic [31:0] pixel, input int c);
    case (c)
      0: component = {1'b0, pixel[31:22]};
      1: component = pixel[21:11];
      default: component = pixel[10:0];
    endcase
  endfunction

  function automatic logic [3:0] qlevel(input logic [4:0] qp, input int c);
    logic [4:0] chroma;
    chroma = (qp + 5'd1) >> 1;
    if (c == 0) begin
      qlevel = qp[4:1];
    end else if (chroma > 5'd10) begin
      qlevel = 4'd10;
    end else begin
      qlevel = chroma[3:0];
    end
  endfunction

  function automatic logic act(input logic [SCHED_LEN-1:0] s, input int k);
    act = s[k] | s[k+1];
  endfunction

  // entries
  logic [31:0] entry [2][N];
  logic        entry_valid [2][N];

  // Slice selects and write enables come from local registers, one per entry, loaded a cycle
  // ahead from the schedule, so the schedule flops drive a few loads each. The search (T to
  // T+5) and the read of the chosen entries (X1) never fall in one cycle, so they share a select.
  logic [N-1:0] read_pick;
  logic [N-1:0] x2_pick;
  logic [N-1:0] write_a;
  logic [N-1:0] write_b;

  for (genvar i = 0; i < N; i++) begin : g_select
    pe_code_select #(.WIDTH(4)) u_select (
      .clk   (clk),
      .rst_n (rst_n),
      .next  ({sched[K_S1] | sched[K_S1 + 2] | sched[K_S1 + 4] | sched[K_X1], sched[K_X2], sched[K_X2 - 1], sched[K_X2]}),
      .q     ({read_pick[i], x2_pick[i], write_a[i], write_b[i]})
    );
  end

  logic [31:0] s1_entry [N];
  logic        s1_valid [N];
  logic [31:0] x2_entry [N];
  logic        x2_valid [N];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      s1_entry[i] = read_pick[i] ? entry[1][i] : entry[0][i];
      s1_valid[i] = read_pick[i] ? entry_valid[1][i] : entry_valid[0][i];
      x2_entry[i] = x2_pick[i] ? entry[1][i] : entry[0][i];
      x2_valid[i] = x2_pick[i] ? entry_valid[1][i] : entry_valid[0][i];
    end
  end

  // stage 1 at T, T+2, T+4: costs and tolerance
  logic       s1_slice;
  logic [4:0] s1_qp;

  assign s1_slice = sched[K_S1 + 1] | sched[K_S1 + 3] | sched[K_S1 + 5];
  assign s1_qp = s1_slice ? qp_b : qp_a;

  typedef struct packed {
    logic [12:0]   cost;
    logic [IB-1:0] index;
    logic          ok;
    logic          valid;
  } candidate_t;

  candidate_t s1_cand [N];

  // tolerance (1 << ql) - 1 per component, as a mask of the bits that must be zero
  logic [10:0] over_mask [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      over_mask[c] = ~((11'd1 << qlevel(s1_qp, c)) - 11'd1);
    end
  end

  // |d| is formed as d XOR its sign plus the sign, and the three signs go into the sum as
  // carries, so each component needs one subtractor. The tolerance test works on d XOR sign,
  // which is |d| - 1 for a negative d.
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      logic [12:0] cost;
      logic        ok;
      cost = 13'd0;
      ok = 1'b1;
      for (int c = 0; c < 3; c++) begin
        logic [11:0] d;
        logic        negative;
        logic [10:0] folded;
        d = {1'b0, component(orig_search, c)} - {1'b0, component(s1_entry[i], c)};
        negative = d[11];
        folded = d[10:0] ^ {11{negative}};
        cost = cost + {2'b00, folded} + {12'd0, negative};
        if (((folded & over_mask[c]) != 11'd0) || (negative && ((folded | over_mask[c]) == 11'h7ff))) begin
          ok = 1'b0;
        end
      end
      s1_cand[i].cost <= cost;
      s1_cand[i].index <= IB'(i);
      s1_cand[i].ok <= ok;
      s1_cand[i].valid <= s1_valid[i];
    end
  end

  // smaller cost wins, the lower index on a tie, a valid entry over an invalid one
  function automatic candidate_t pick(input candidate_t low, input candidate_t high);
    if (!low.valid) begin
      pick = high;
    end else if (high.valid && (high.cost < low.cost)) begin
      pick = high;
    end else begin
      pick = low;
    end
  endfunction

  // stage 2: N down to N/4
  localparam int N4 = (N + 3) / 4;

  candidate_t s2_cand [N4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < N4; j++) begin
      candidate_t left;
      candidate_t right;
      candidate_t none;
      none = '0;
      left = (4*j + 1 < N) ? pick(s1_cand[4*j], s1_cand[4*j + 1]) : s1_cand[4*j];
      if (4*j + 3 < N) begin
        right = pick(s1_cand[4*j + 2], s1_cand[4*j + 3]);
      end else if (4*j + 2 < N) begin
        right = s1_cand[4*j + 2];
      end else begin
        right = none;
      end
      s2_cand[j] <= pick(left, right);
    end
  end

  // stage 3: down to one
  candidate_t s3_best;

  always_comb begin
    candidate_t level [N4];
    for (int j = 0; j < N4; j++) begin
      level[j] = s2_cand[j];
    end
    for (int width = N4; width > 1; width = (width + 1) / 2) begin
      for (int j = 0; j < (width + 1) / 2; j++) begin
        if (2*j + 1 < width) begin
          level[j] = pick(level[2*j], level[2*j + 1]);
        end else begin
          level[j] = level[2*j];
        end
      end
    end
    s3_best = level[0];
  end

  // results per slice and pixel, written at T+2, T+4, T+6
  localparam int K_S3 = K_S1 + 2;

  logic       s3_slice;
  logic [1:0] s3_pixel;

  assign s3_slice = sched[K_S3 + 1] | sched[K_S3 + 3] | sched[K_S3 + 5];

  always_comb begin
    s3_pixel = 2'd0;
    if (act(sched, K_S3 + 2)) begin
      s3_pixel = 2'd1;
    end else if (act(sched, K_S3 + 4)) begin
      s3_pixel = 2'd2;
    end
  end

  logic [IB-1:0] result_index [2][3];
  logic          result_ok [2][3];

  always_ff @(posedge clk) begin
    if (act(sched, K_S3) || act(sched, K_S3 + 2) || act(sched, K_S3 + 4)) begin
      result_index[s3_slice][s3_pixel] <= s3_best.index;
      result_ok[s3_slice][s3_pixel] <= s3_best.valid && s3_best.ok;
    end
  end

  // X1: history allowed, and the chosen entries
  logic x1_slice;

  pe_code_select u_select_x1 (
    .clk   (clk),
    .rst_n (1'b1),
    .next  (sched[K_X1]),
    .q     (x1_slice)
  );

  assign ich_ok = result_ok[x1_slice][0] && result_ok[x1_slice][1] && result_ok[x1_slice][2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      ich_pixels[32*k +: 32] <= s1_entry[result_index[x1_slice][k]];
      ich_index[5*k +: 5] <= 5'(result_index[x1_slice][k]);
    end
  end

  // X2: remove each new pixel from the history and put the three in front, the newest first
  logic x2_slice;
  assign x2_slice = sched[K_X2 + 1];

  logic [31:0]  new_pixel [3];
  logic         keep_new [3];
  logic [N-1:0] match [3];
  logic [N-1:0] below [3];
  logic         keep_old [N];
  logic [5:0]   old_position [N];
  logic [31:0]  next_entry [N];
  logic         next_valid [N];

  // An old entry equal to a new pixel is removed. Entries are unique, so each distinct new
  // pixel removes at most one, and the number removed below entry i is a count of three
  // prefix ORs instead of a running sum over the whole history.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      new_pixel[k] = update_pixels[32*k +: 32];
    end
    keep_new[2] = 1'b1;
    keep_new[1] = new_pixel[1] != new_pixel[2];
    keep_new[0] = (new_pixel[0] != new_pixel[1]) && (new_pixel[0] != new_pixel[2]);

    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < N; i++) begin
        match[k][i] = keep_new[k] && x2_valid[i] && (x2_entry[i] == new_pixel[k]);
      end
      below[k][0] = 1'b0;
      for (int i = 1; i < N; i++) begin
        below[k][i] = below[k][i - 1] || match[k][i - 1];
      end
    end

    for (int i = 0; i < N; i++) begin
      keep_old[i] = !(match[0][i] || match[1][i] || match[2][i]);
      old_position[i] = 6'(i) + 6'd1 + 6'(keep_new[1]) + 6'(keep_new[0])
                      - 6'(below[0][i]) - 6'(below[1][i]) - 6'(below[2][i]);
    end

    // Old entries land on distinct positions from the number of new pixels up, so every
    // position takes at most one source and the sources are ORed.
    for (int p = 0; p < N; p++) begin
      next_entry[p] = '0;
      next_valid[p] = 1'b0;
      for (int i = 0; i < N; i++) begin
        if ((i >= p - 3) && (i <= p + 2)) begin
          logic take;
          take = keep_old[i] && (old_position[i] == 6'(p));
          next_entry[p] = next_entry[p] | (take ? x2_entry[i] : 32'd0);
          next_valid[p] = next_valid[p] | (take && x2_valid[i]);
        end
      end
    end

    next_entry[0] = new_pixel[2];
    next_valid[0] = 1'b1;
    next_entry[1] = next_entry[1] | (keep_new[1] ? new_pixel[1] : 32'd0)
                  | ((keep_new[0] && !keep_new[1]) ? new_pixel[0] : 32'd0);
    next_valid[1] = next_valid[1] | keep_new[1] | keep_new[0];
    next_entry[2] = next_entry[2] | ((keep_new[0] && keep_new[1]) ? new_pixel[0] : 32'd0);
    next_valid[2] = next_valid[2] | (keep_new[0] && keep_new[1]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (!rst_n) begin
        entry_valid[0][i] <= 1'b0;
        entry_valid[1][i] <= 1'b0;
      end else begin
        if (write_a[i]) begin
          entry_valid[0][i] <= next_valid[i] && !line_last_x2;
        end
        if (write_b[i]) begin
          entry_valid[1][i] <= next_valid[i] && !line_last_x2;
        end
      end
    end
  end

  // each entry behind a clock gate of its own
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_clk [2];

    clock_gate u_gate_a (
      .clk     (clk),
      .en      (write_a[i]),
      .test_en (test_en),
      .gclk    (entry_clk[0])
    );

    clock_gate u_gate_b (
      .clk     (clk),
      .en      (write_b[i]),
      .test_en (test_en),
      .gclk    (entry_clk[1])
    );

    logic [31:0] entry_a;
    logic [31:0] entry_b;

    always_ff @(posedge entry_clk[0]) begin
      entry_a <= next_entry[i];
    end

    always_ff @(posedge entry_clk[1]) begin
      entry_b <= next_entry[i];
    end

    assign entry[0][i] = entry_a;
    assign entry[1][i] = entry_b;
  end

endmodule
