// FIFO pop and slot sequencer of the port.
// A free-running three-cycle sequence pops one FIFO word in slot 0, sends its slice A pixel
// to the coding loop there and its slice B pixel in slot 1, and leaves slot 2 empty. The
// head word is examined in slot 2, so in_ready never depends on in_data: its markers are
// checked against the pixel and line counters, and a word that opens a group is popped only
// when both rate buffers can take everything the groups in flight may still reserve.
// Outside a frame, words are discarded until one with sof reaches the head, which then
// waits for cs_sof_go.
module pe_ingress
  import dsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        sof_go,
  input  logic        port_idle,
  input  logic        line_hold,
  input  logic        in_valid,
  input  logic [61:0] in_data,
  output logic        in_ready,
  input  logic [9:0]  slice_width,
  input  logic [11:0] slice_height,
  input  logic [7:0]  free_slots_a,
  input  logic [7:0]  free_slots_b,
  input  logic        group_retired,
  output logic        sof_ready,
  output logic        marker_error,
  output logic        px_valid,
  output logic        px_slice,
  output logic [29:0] px_rgb,
  output logic [9:0]  px_x,
  output logic [11:0] px_y
);

  typedef enum logic [1:0] {
    IN_DISCARD = 2'd0,
    IN_WAIT    = 2'd1,
    IN_RUN     = 2'd2,
    IN_HALT    = 2'd3
  } ingress_state_t;

  ingress_state_t state;
  logic [1:0]  slot;
  logic        flag_stray;
  logic [9:0]  x;
  logic [11:0] y;
  logic [1:0]  group_phase;
  logic [4:0]  groups_in_flight;
  logic        room;
  logic [7:0]  free_slots_min;
  logic [7:0]  room_needed;
  logic        head_valid;
  logic        head_sof;
  logic        head_ok;
  logic        head_keep;
  logic        line_end;
  logic        frame_end;
  logic        pop_pixel;
  logic        pop_discard;
  logic        group_start;
  logic        word_allowed;
  logic [29:0] held_b;
  logic [29:0] px_rgb_n;
  logic [9:0]  px_x_n;
  logic [11:0] px_y_n;

  assign line_end = (x == slice_width - 10'd1);
  assign frame_end = line_end && (y == slice_height - 12'd1);
  assign group_start = (group_phase == 2'd0);

  // the coding loop may hold the first word of a line until the line above is back
  assign word_allowed = (room || !group_start) && !(line_hold && x == 10'd0);

  // head word, examined in slot 2 against counters that cs_sof_go may be clearing
  always_ff @(posedge clk) begin
    if (!rst_n || slot != 2'd2 || sof_go) begin
      head_valid <= 1'b0;
      head_sof <= 1'b0;
      head_ok <= 1'b0;
      head_keep <= 1'b0;
    end else begin
      head_valid <= in_valid;
      head_sof <= in_data[60];
      head_ok <= (in_data[61] == (x == 10'd0)) && (in_data[60] == ((x == 10'd0) && (y == 12'd0)));
      head_keep <= in_data[60] && !((x == 10'd0) && (y == 12'd0));
    end
  end

  // Pops in slot 0. A word with a marker error is popped and dropped, except a sof word out
  // of place, which stays at the head to start the next frame after the abort.
  assign pop_pixel = (state == IN_RUN) && in_valid && head_valid && head_ok && word_allowed;
  assign pop_discard = (state == IN_DISCARD) && in_valid && head_valid && !head_sof;
  assign in_ready = ((state == IN_RUN) && head_valid && (head_ok ? word_allowed : !head_keep))
                 || ((state == IN_DISCARD) && head_valid && !head_sof);

  // room for the groups in flight plus the one about to start, four entries a group
  assign free_slots_min = (free_slots_a < free_slots_b) ? free_slots_a : free_slots_b;
  assign room_needed = {1'b0, groups_in_flight + 5'd2, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      room <= 1'b0;
    end else begin
      room <= (free_slots_min >= room_needed) && !(pop_pixel && group_start);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      groups_in_flight <= '0;
    end else if (pop_pixel && group_start && !group_retired) begin
      groups_in_flight <= groups_in_flight + 5'd1;
    end else if (!(pop_pixel && group_start) && group_retired && groups_in_flight != 5'd0) begin
      groups_in_flight <= groups_in_flight - 5'd1;
    end
  end

  // slot sequence
  always_ff @(posedge clk) begin
    if (!rst_n || slot == 2'd2) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IN_DISCARD;
      flag_stray <= 1'b0;
    end else begin
      case (state)
        IN_DISCARD: begin
          if (head_valid && head_sof) begin
            state <= IN_WAIT;
          end
        end
        IN_WAIT: begin
          if (sof_go) begin
            state <= IN_RUN;
            flag_stray <= 1'b0;
          end
        end
        IN_RUN: begin
          if (head_valid && !head_ok) begin
            state <= IN_HALT;
          end else if (pop_pixel && frame_end) begin
            state <= IN_DISCARD;
            flag_stray <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_error <= 1'b0;
      sof_ready <= 1'b0;
    end else begin
      marker_error <= !abort && (((state == IN_RUN) && head_valid && !head_ok) || (pop_discard && flag_stray));
      sof_ready <= (state == IN_WAIT) && port_idle && !sof_go && !abort;
    end
  end

  // pixel, line and group counters
  always_ff @(posedge clk) begin
    if (!rst_n || sof_go) begin
      x <= '0;
      y <= '0;
      group_phase <= '0;
    end else if (pop_pixel) begin
      if (line_end) begin
        x <= '0;
        y <= y + 12'd1;
      end else begin
        x <= x + 10'd1;
      end
      if (group_phase == 2'd2) begin
        group_phase <= '0;
      end else begin
        group_phase <= group_phase + 2'd1;
      end
    end
  end

  // pixels to the coding loop, slice A in slot 0 and slice B in slot 1
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      px_valid <= 1'b0;
      px_slice <= 1'b0;
    end else if (pop_pixel) begin
      px_valid <= 1'b1;
      px_slice <= 1'b0;
    end else if (px_valid && !px_slice) begin
      px_valid <= 1'b1;
      px_slice <= 1'b1;
    end else begin
      px_valid <= 1'b0;
      px_slice <= 1'b0;
    end
  end

  // Stored inverted, because the kit's scan flops have only an inverted output and the
  // coding loop takes these straight from the flops.
  always_ff @(posedge clk) begin
    if (pop_pixel) begin
      px_rgb_n <= ~in_data[29:0];
      held_b <= in_data[59:30];
      px_x_n <= ~x;
      px_y_n <= ~y;
    end else if (px_valid && !px_slice) begin
      px_rgb_n <= ~held_b;
    end
  end

  assign px_rgb = ~px_rgb_n;
  assign px_x = ~px_x_n;
  assign px_y = ~px_y_n;

endmodule
