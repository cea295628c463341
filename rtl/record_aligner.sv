// Record and entry aligner

module record_aligner #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   beat_valid,
  input  logic [255:0]           beat_data,
  input  logic                   beat_error,
  output logic                   beat_accept,

  input  logic                   retire_valid,
  input  logic [15:0]            retire_entries,
  input  logic [15:0]            retire_draws,
  input  logic [1:0]             retire_delta_slot,
  input  logic [2:0]             retire_argument_offset,
  input  logic [7:0]             retire_stride,
  input  logic                   retire_next_valid,
  input  logic [15:0]            retire_next_entries,
  input  logic [15:0]            retire_next_draws,
  input  logic [1:0]             retire_next_delta_slot,
  input  logic [2:0]             retire_next_argument_offset,
  input  logic [7:0]             retire_next_stride,
  output logic                   retire_advance,
  input  logic                   queue_empty,

  output logic                   group_valid,
  output logic [1:0]             group_kind,
  output logic                   group_last,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][10:0] lane_index,
  output logic [LANES-1:0][31:0] lane_value,
  output logic [95:0]            draw_arguments,
  input  logic                   group_credit,

  input  logic                   invalidate_request,
  input  logic                   invalidate_due,
  output logic                   invalidate_taken,
  output logic [1:0]             count_draws_culled,
  output logic                   front_idle,
  output logic [3:0]             taken_units
);

  localparam logic [1:0] KIND_DELTA = 2'd0;
  localparam logic [1:0] KIND_DRAW = 2'd1;
  localparam logic [1:0] KIND_INVALIDATE = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_DELTA = 2'd1;
  localparam logic [1:0] PHASE_ARGUMENT = 2'd2;
  localparam logic [1:0] PHASE_FINISH = 2'd3;

  localparam logic [10:0] BASE_VERTEX = 11'h7FE;
  localparam logic [10:0] BASE_INSTANCE = 11'h7FF;

  // Descriptor walk
  logic [1:0]   phase;
  logic [15:0]  entries_left;
  logic [15:0]  records_left;
  logic [15:0]  draws_pending;
  logic [3:0]   argument_end;
  logic [9:0]   argument_second_end;
  logic         error_mode;
  logic [3:0]   cursor;
  logic [9:0]   end_offset;
  logic [9:0]   second_end;

  // Window
  logic [255:0] current_beat;
  logic [255:0] previous_beat;
  logic         current_error;
  logic         previous_error;
  logic [31:0]  span [12];
  logic [11:0]  span_zero;
  logic [63:0]  entry [8];

  // Hold and group registers
  logic [4:0]   credits;
  logic         credit_ok;
  logic         invalidate_wait;
  logic         insert_marker;
  logic         group_demand;
  logic         group_free;

  logic                   hold_valid;
  logic [1:0]             hold_kind;
  logic                   hold_last;
  logic [LANES-1:0]       hold_mask;
  logic [LANES-1:0][10:0] hold_index;
  logic [LANES-1:0][31:0] hold_value;
  logic [95:0]            hold_arguments;
  logic [LANES-1:0][LANES-1:0] hold_conflict;
  logic [LANES-1:0]       hold_blocked;
  logic [LANES-1:0]       hold_take;
  logic                   hold_all;
  logic                   split_found;
  logic                   hold_drains;
  logic                   hold_free;
  logic [2:0]             hold_taken_count;
  logic [1:0]             draw_capacity;

  // Delta extraction
  logic                   delta_ready;
  logic [3:0]             window_entries;
  logic [2:0]             delta_count_full;
  logic                   delta_extract;
  logic [2:0]             delta_count;
  logic                   last_in_window;
  logic                   delta_phase_done;
  logic [LANES-1:0][10:0] delta_index;
  logic [LANES-1:0][31:0] delta_value;
  logic                   delta_error_seen;
  logic [LANES-1:0]       delta_mask;
  logic [LANES-1:0][LANES-1:0] delta_conflict;

  // Draw extraction
  logic                   first_ready;
  logic                   second_ready;
  logic [1:0]             draws_available;
  logic [1:0]             draws_extracted;
  logic [2:0]             first_position;
  logic [2:0]             second_position;
  logic [159:0]           first_record;
  logic [159:0]           second_record;
  logic                   draw_discard;
  logic                   first_culled;
  logic                   second_culled;
  logic                   first_survives;
  logic                   second_survives;
  logic                   draws_done;
  logic                   records_one;
  logic                   records_two;
  logic [9:0]             end_two_strides;
  logic [9:0]             end_three_strides;
  logic [9:0]             end_choice [2][3];
  logic [9:0]             end_choice_less [2][3];
  logic                   finish_extract;

  // Items produced this cycle
  logic                   item_valid;
  logic [1:0]             item_kind;
  logic                   item_last;
  logic [159:0]           item_record;
  logic                   extra_valid;
  logic                   extra_last;

  logic                   descriptor_done;
  logic                   start_from_retire;
  logic                   start_from_next;
  logic                   start_descriptor;
  logic [15:0]            start_entries;
  logic [15:0]            start_draws;
  logic [1:0]             start_delta_slot;
  logic                   retire_has_work;
  logic                   next_has_work;
  logic [9:0]             retire_end_accept [2];
  logic [9:0]             retire_end_wait [2];
  logic [9:0]             next_end_accept [2];
  logic [9:0]             next_end_wait [2];
  logic                   start_walk;
  logic                   switch_to_arguments;
  logic                   accept_continue;
  logic                   next_group_valid;

  // Lay out the window as dwords and entries
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      span[index] = previous_beat[(4 + index) * 32 +: 32];
    end
    for (int index = 0; index < 8; index++) begin
      span[4 + index] = current_beat[index * 32 +: 32];
    end
    for (int index = 0; index < 12; index++) begin
      span_zero[index] = span[index] == 32'd0;
    end
    for (int index = 0; index < 4; index++) begin
      entry[index] = previous_beat[index * 64 +: 64];
      entry[4 + index] = current_beat[index * 64 +: 64];
    end
  end

  // Credits and the invalidate marker
  // Insert the marker in a cycle with no delta, draw or end work in the
  // window, so that it delays no draw. The sequencer charges a filter cycle
  // for it, which opens such a gap a round trip later. Once the sequencer
  // marks the marker due, a backlog has absorbed that gap and the marker goes
  // ahead of the waiting work, which the charge has paid for.
  assign credit_ok = credits != 5'd0;
  assign group_demand = hold_valid || phase == PHASE_FINISH || delta_ready || first_ready;
  assign insert_marker = invalidate_request && !invalidate_wait && credit_ok && (!group_demand || invalidate_due);
  assign group_free = credit_ok && !insert_marker;

  // Split a held delta group at the first bank conflict
  always_comb begin
    hold_blocked = '0;
    for (int later = 1; later < LANES; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        if (hold_mask[later] && hold_mask[earlier] && hold_conflict[earlier][later]) begin
          hold_blocked[later] = 1'b1;
        end
      end
    end
    hold_take = '0;
    hold_taken_count = 3'd0;
    split_found = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      split_found = split_found || hold_blocked[lane];
      if (hold_mask[lane] && !split_found) begin
        hold_take[lane] = 1'b1;
        hold_taken_count = hold_taken_count + 3'd1;
      end
    end
  end

  assign hold_all = hold_blocked == '0;
  assign hold_drains = hold_valid && group_free && (hold_kind != KIND_DELTA || hold_all);
  assign hold_free = !hold_valid || hold_drains;

  always_comb begin
    if (hold_valid) begin
      draw_capacity = hold_drains ? 2'd1 : 2'd0;
    end else begin
      draw_capacity = group_free ? 2'd2 : 2'd1;
    end
  end

  // Pick delta entries at the cursor
  assign delta_ready = phase == PHASE_DELTA && !cursor[3];
  assign window_entries = 4'd8 - cursor;
  assign last_in_window = !cursor[3] && {12'd0, window_entries} >= entries_left;

  always_comb begin
    delta_count_full = 3'(LANES);
    if (window_entries < {1'b0, delta_count_full}) begin
      delta_count_full = window_entries[2:0];
    end
    if (entries_left < {13'd0, delta_count_full}) begin
      delta_count_full = entries_left[2:0];
    end
  end

  assign delta_extract = delta_ready && hold_free;
  assign delta_count = delta_extract ? delta_count_full : 3'd0;
  assign delta_phase_done = delta_extract && ({13'd0, delta_count_full} == entries_left);

  always_comb begin
    logic [2:0] position;
    delta_error_seen = error_mode;
    for (int lane = 0; lane < LANES; lane++) begin
      position = cursor[2:0] + 3'(lane);
      delta_index[lane] = entry[position][10:0];
      delta_value[lane] = entry[position][63:32];
      if (3'(lane) < delta_count) begin
        delta_error_seen = delta_error_seen || (position[2] ? current_error : previous_error);
      end
      delta_mask[lane] = (3'(lane) < delta_count) && !delta_error_seen;
    end
  end

  // Mark lanes that need different words of one bank
  always_comb begin
    logic [2:0] bank_earlier;
    logic [2:0] bank_later;
    delta_conflict = '0;
    for (int later = 1; later < LANES; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        bank_earlier = delta_index[earlier][3:1] + delta_index[earlier][6:4];
        bank_later = delta_index[later][3:1] + delta_index[later][6:4];
        delta_conflict[earlier][later] = (bank_earlier == bank_later)
                                      && (delta_index[earlier][10:1] != delta_index[later][10:1]);
      end
    end
  end

  // Find the records that end in the current beat
  assign first_ready = phase == PHASE_ARGUMENT && end_offset < 10'd8;
  assign records_one = records_left == 16'd1;
  assign records_two = records_left == 16'd2;
  assign second_ready = first_ready && second_end < 10'd8 && !records_one;
  assign draws_available = {1'b0, first_ready} + {1'b0, second_ready};
  assign draws_extracted = (draws_available < draw_capacity) ? draws_available : draw_capacity;
  assign first_position = end_offset[2:0];
  assign second_position = second_end[2:0];

  always_comb begin
    for (int dword = 0; dword < 5; dword++) begin
      first_record[dword * 32 +: 32] = span[4'(first_position) + 4'(dword)];
      second_record[dword * 32 +: 32] = span[4'(second_position) + 4'(dword)];
    end
  end

  // Cull and discard draws
  assign draw_discard = error_mode || current_error || (!end_offset[2] && previous_error);
  assign first_culled = span_zero[4'(first_position)] || span_zero[4'(first_position) + 4'd1];
  assign second_culled = span_zero[4'(second_position)] || span_zero[4'(second_position) + 4'd1];
  assign first_survives = draws_extracted != 2'd0 && !draw_discard && !first_culled;
  assign second_survives = draws_extracted == 2'd2 && !draw_discard && !second_culled;
  assign draws_done = (draws_extracted != 2'd0 && records_one)
                   || (draws_extracted == 2'd2 && records_two);
  assign finish_extract = phase == PHASE_FINISH && draw_capacity != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_draws_culled <= 2'd0;
      taken_units <= 4'd0;
    end else begin
      count_draws_culled <= {1'b0, draws_extracted != 2'd0 && !draw_discard && first_culled}
                          + {1'b0, draws_extracted == 2'd2 && !draw_discard && second_culled};
      taken_units <= {1'b0, delta_count} + 4'(draws_extracted * LANES);
    end
  end

  // Order this cycle's items, the descriptor's last one carries the flag
  assign descriptor_done = (delta_phase_done && draws_pending == 16'd0) || draws_done || finish_extract;

  always_comb begin
    item_valid = 1'b0;
    item_kind = KIND_END;
    item_last = descriptor_done;
    item_record = first_record;
    extra_valid = 1'b0;
    extra_last = descriptor_done;
    if (phase == PHASE_DELTA) begin
      item_valid = delta_mask[0] || (delta_phase_done && draws_pending == 16'd0);
      item_kind = delta_mask[0] ? KIND_DELTA : KIND_END;
    end else if (phase == PHASE_ARGUMENT) begin
      if (first_survives) begin
        item_valid = 1'b1;
        item_kind = KIND_DRAW;
        extra_valid = second_survives;
        item_last = descriptor_done && !second_survives;
      end else if (second_survives) begin
        item_valid = 1'b1;
        item_kind = KIND_DRAW;
        item_record = second_record;
      end else if (draws_done) begin
        item_valid = 1'b1;
      end
    end else if (phase == PHASE_FINISH) begin
      item_valid = finish_extract;
    end
  end

  // Start the next descriptor on the edge that finishes this one
  assign start_from_next = descriptor_done && retire_next_valid;
  assign start_from_retire = phase == PHASE_IDLE && retire_valid;
  assign start_descriptor = start_from_next || start_from_retire;
  assign start_entries = start_from_next ? retire_next_entries : retire_entries;
  assign start_draws = start_from_next ? retire_next_draws : retire_draws;
  assign start_delta_slot = start_from_next ? retire_next_delta_slot : retire_delta_slot;
  assign retire_has_work = retire_entries != 16'd0 || retire_draws != 16'd0;
  assign next_has_work = retire_next_entries != 16'd0 || retire_next_draws != 16'd0;
  assign start_walk = start_from_next ? next_has_work : (start_from_retire && retire_has_work);
  assign switch_to_arguments = delta_phase_done && draws_pending != 16'd0;
  assign retire_advance = descriptor_done;

  // Take a new beat once the window has no more use for the older one
  assign accept_continue = (phase == PHASE_DELTA && !delta_phase_done && !last_in_window
                            && (cursor[3] || cursor[2] || (delta_extract && ({1'b0, cursor} + {2'b00, delta_count_full}) >= 5'd4)))
                        || (phase == PHASE_ARGUMENT && !draws_done && draws_extracted == draws_available);
  assign beat_accept = beat_valid && (start_walk || switch_to_arguments || (accept_continue && !descriptor_done));

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      current_beat <= beat_data;
      previous_beat <= current_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      current_error <= 1'b0;
      previous_error <= 1'b0;
    end else if (beat_accept) begin
      current_error <= beat_error;
      previous_error <= current_error;
    end
  end

  // Walk state
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      error_mode <= 1'b0;
    end else begin
      if (start_descriptor) begin
        if (start_entries != 16'd0) begin
          phase <= PHASE_DELTA;
        end else if (start_draws != 16'd0) begin
          phase <= PHASE_ARGUMENT;
        end else begin
          phase <= PHASE_FINISH;
        end
      end else if (descriptor_done) begin
        phase <= PHASE_IDLE;
      end else if (switch_to_arguments) begin
        phase <= PHASE_ARGUMENT;
      end
      if (start_descriptor) begin
        error_mode <= beat_accept && beat_error && start_entries == 16'd0;
      end else if ((phase == PHASE_DELTA && delta_error_seen)
                || (phase == PHASE_ARGUMENT && draws_extracted != 2'd0 && draw_discard)
                || (beat_accept && beat_error && (switch_to_arguments || phase == PHASE_ARGUMENT))) begin
        error_mode <= 1'b1;
      end
    end
  end

  // Form the record ends of every outcome ahead of the late selects
  always_comb begin
    end_two_strides = second_end + {2'b00, retire_stride};
    end_three_strides = second_end + {1'b0, retire_stride, 1'b0};
    end_choice[0][0] = end_offset;
    end_choice[0][1] = second_end;
    end_choice[0][2] = end_two_strides;
    end_choice[1][0] = second_end;
    end_choice[1][1] = end_two_strides;
    end_choice[1][2] = end_three_strides;
    for (int index = 0; index < 2; index++) begin
      for (int count = 0; count < 3; count++) begin
        end_choice_less[index][count] = end_choice[index][count] - 10'd8;
      end
    end
    retire_end_accept[0] = {7'd0, retire_argument_offset} + 10'd4;
    retire_end_accept[1] = retire_end_accept[0] + {2'b00, retire_stride};
    retire_end_wait[0] = {7'd0, retire_argument_offset} + 10'd12;
    retire_end_wait[1] = retire_end_wait[0] + {2'b00, retire_stride};
    next_end_accept[0] = {7'd0, retire_next_argument_offset} + 10'd4;
    next_end_accept[1] = next_end_accept[0] + {2'b00, retire_next_stride};
    next_end_wait[0] = {7'd0, retire_next_argument_offset} + 10'd12;
    next_end_wait[1] = next_end_wait[0] + {2'b00, retire_next_stride};
  end

  always_ff @(posedge clk) begin
    if (start_descriptor) begin
      entries_left <= start_entries;
      draws_pending <= start_draws;
      argument_end <= start_from_next ? next_end_accept[0][3:0] : retire_end_accept[0][3:0];
      argument_second_end <= start_from_next ? next_end_accept[1] : retire_end_accept[1];
      if (start_entries != 16'd0) begin
        cursor <= {2'b10, start_delta_slot} - (beat_accept ? 4'd4 : 4'd0);
      end else begin
        records_left <= start_draws;
        if (start_from_next) begin
          end_offset <= beat_accept ? next_end_accept[0] : next_end_wait[0];
          second_end <= beat_accept ? next_end_accept[1] : next_end_wait[1];
        end else begin
          end_offset <= beat_accept ? retire_end_accept[0] : retire_end_wait[0];
          second_end <= beat_accept ? retire_end_accept[1] : retire_end_wait[1];
        end
      end
    end else if (switch_to_arguments) begin
      records_left <= draws_pending;
      end_offset <= {6'd0, argument_end} + (beat_accept ? 10'd0 : 10'd8);
      second_end <= argument_second_end + (beat_accept ? 10'd0 : 10'd8);
    end else if (phase == PHASE_DELTA) begin
      entries_left <= entries_left - {13'd0, delta_count};
      cursor <= cursor + {1'b0, delta_count} - (beat_accept ? 4'd4 : 4'd0);
    end else if (phase == PHASE_ARGUMENT) begin
      records_left <= records_left - {14'd0, draws_extracted};
      case (draws_extracted)
        2'd0: begin
          end_offset <= beat_accept ? end_choice_less[0][0] : end_choice[0][0];
          second_end <= beat_accept ? end_choice_less[1][0] : end_choice[1][0];
        end
        2'd1: begin
          end_offset <= beat_accept ? end_choice_less[0][1] : end_choice[0][1];
          second_end <= beat_accept ? end_choice_less[1][1] : end_choice[1][1];
        end
        default: begin
          end_offset <= beat_accept ? end_choice_less[0][2] : end_choice[0][2];
          second_end <= beat_accept ? end_choice_less[1][2] : end_choice[1][2];
        end
      endcase
    end
  end

  // Load the group register and the hold register
  assign next_group_valid = insert_marker
                         || (group_free && hold_valid)
                         || (group_free && item_valid && item_kind != KIND_DELTA);

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      hold_valid <= 1'b0;
      credits <= 5'd16;
      invalidate_wait <= 1'b0;
    end else begin
      group_valid <= next_group_valid;
      credits <= credits - {4'd0, next_group_valid} + {4'd0, group_credit};
      if (insert_marker) begin
        invalidate_wait <= 1'b1;
      end else if (!invalidate_request) begin
        invalidate_wait <= 1'b0;
      end
      if (hold_valid) begin
        if (group_free && !hold_all) begin
          hold_valid <= 1'b1;
        end else if (hold_drains) begin
          hold_valid <= item_valid;
        end
      end else if (group_free && item_kind != KIND_DELTA) begin
        hold_valid <= extra_valid;
      end else begin
        hold_valid <= item_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_marker) begin
      group_kind <= KIND_INVALIDATE;
      group_last <= 1'b0;
      lane_valid <= '0;
    end else if (hold_valid) begin
      group_kind <= hold_kind;
      group_last <= hold_last && hold_all;
      lane_valid <= hold_take;
      lane_index <= hold_index;
      lane_value <= hold_value;
      draw_arguments <= hold_arguments;
    end else begin
      group_kind <= item_kind;
      group_last <= item_last;
      lane_valid <= '0;
      lane_valid[1:0] <= (item_kind == KIND_DRAW) ? 2'b11 : 2'b00;
      lane_index[0] <= BASE_VERTEX;
      lane_index[1] <= BASE_INSTANCE;
      lane_value[0] <= item_record[96 +: 32];
      lane_value[1] <= item_record[128 +: 32];
      draw_arguments <= item_record[95:0];
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid && group_free && !hold_all) begin
      hold_mask <= '0;
      hold_conflict <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane + int'(hold_taken_count) < LANES) begin
          hold_mask[lane] <= hold_mask[lane + int'(hold_taken_count)];
          hold_index[lane] <= hold_index[lane + int'(hold_taken_count)];
          hold_value[lane] <= hold_value[lane + int'(hold_taken_count)];
          for (int later = 0; later < LANES; later++) begin
            if (later + int'(hold_taken_count) < LANES) begin
              hold_conflict[lane][later] <= hold_conflict[lane + int'(hold_taken_count)][later + int'(hold_taken_count)];
            end
          end
        end
      end
    end else if (!hold_valid || hold_drains) begin
      if (!hold_valid && group_free && item_kind != KIND_DELTA) begin
        hold_kind <= KIND_DRAW;
        hold_last <= extra_last;
        hold_mask <= '0;
        hold_mask[1:0] <= 2'b11;
        hold_index[0] <= BASE_VERTEX;
        hold_index[1] <= BASE_INSTANCE;
        hold_value[0] <= second_record[96 +: 32];
        hold_value[1] <= second_record[128 +: 32];
        hold_arguments <= second_record[95:0];
        hold_conflict <= '0;
      end else begin
        hold_kind <= item_kind;
        hold_last <= item_last;
        if (item_kind == KIND_DELTA) begin
          hold_conflict <= delta_conflict;
          hold_mask <= delta_mask;
          hold_index <= delta_index;
          hold_value <= delta_value;
        end else begin
          hold_conflict <= '0;
          hold_mask <= '0;
          hold_mask[1:0] <= (item_kind == KIND_DRAW) ? 2'b11 : 2'b00;
          hold_index[0] <= BASE_VERTEX;
          hold_index[1] <= BASE_INSTANCE;
          hold_value[0] <= item_record[96 +: 32];
          hold_value[1] <= item_record[128 +: 32];
          hold_arguments <= item_record[95:0];
        end
      end
    end
  end

  assign invalidate_taken = group_valid && group_kind == KIND_INVALIDATE;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_idle <= 1'b0;
    end else begin
      front_idle <= queue_empty && phase == PHASE_IDLE && !hold_valid && !group_valid;
    end
  end

endmodule
