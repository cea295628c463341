// Register run coalescer

module run_coalescer #(
    parameter int LANES = 4
) (
    input  logic                          clk,
    input  logic                          reset,
    input  logic                          group_valid,
    input  logic [1:0]                    group_kind,
    input  logic                          group_last,
    input  logic [LANES-1:0]              lane_changed,
    input  logic [LANES-1:0][10:0]        lane_index,
    input  logic [LANES-1:0][31:0]        lane_value,
    input  logic [LANES-1:0][LANES-1:0]   lane_follows,
    input  logic [95:0]                   draw_arguments,
    output logic                          group_credit,
    output logic                          bundle_valid,
    input  logic                          bundle_ready,
    output logic [7:0][31:0]              bundle_data,
    output logic [3:0]                    bundle_size,
    output logic [7:0]                    bundle_packet_start,
    output logic                          bundle_close,
    output logic                          bundle_end,
    output logic [3:0]                    bundle_next_size,
    output logic                          event_draw_emitted,
    output logic                          idle
);

  localparam int QUEUE_DEPTH = 16;
  localparam logic [1:0] KIND_DRAW = 2'd1;
  localparam logic [1:0] KIND_INVALIDATE = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  typedef struct packed {
    logic                    draw;
    logic                    marker;
    logic                    closes;
    logic                    ends;
    logic                    link;
    logic [2:0]              kept_count;
    logic [2:0]              lead_count;
    logic [2:0]              run_total;
    logic [2:0]              last_first;
    logic                    full_lead;
    logic                    multi_run;
    logic [3:0]              group_size;
    logic [3:0]              open_size;
    logic [LANES-1:0]        kept;
    logic [LANES-1:0]        chained;
    logic [LANES-1:0][2:0]   ordinal;
    logic [LANES-1:0][2:0]   tail;
    logic [LANES-1:0][10:0]  index;
    logic [LANES-1:0][31:0]  value;
    logic [95:0]             arguments;
  } group_entry_t;

  group_entry_t                 incoming;
  group_entry_t [QUEUE_DEPTH-1:0] queue_entry;
  group_entry_t                 head;
  logic [3:0]                   queue_read_pointer;
  logic [3:0]                   queue_write_pointer;
  logic [4:0]                   queue_count;
  logic [11:0]                  follow_index;
  logic [10:0]                  first_index;
  logic [10:0]                  last_index;
  logic [LANES-1:0]             kept;
  logic [LANES-1:0]             chained;
  logic [LANES-1:0][2:0]        ordinal;
  logic [LANES-1:0][2:0]        tail;
  logic [2:0]                   kept_count;
  logic [2:0]                   lead_count;
  logic [2:0]                   run_total;
  logic [2:0]                   last_first;

  logic                         head_valid;
  logic [LANES-1:0]             head_kept;
  logic [LANES-1:0]             head_chained;
  logic [LANES-1:0][2:0]        head_ordinal;
  logic [LANES-1:0][2:0]        head_tail;
  logic [LANES-1:0][10:0]       head_index;
  logic [LANES-1:0][31:0]       head_value;
  logic                         advance_layout;
  logic                         advance_bundle;
  logic                         pop;

  logic                         run_valid;
  logic [2:0]                   run_count;
  logic                         replay;
  logic [2:0]                   replay_join;
  logic [2:0]                   join_limit;
  logic [2:0]                   join_count;
  logic [2:0]                   carried_count;
  logic                         all_joined;
  logic                         absorbed;
  logic                         carried_open;
  logic                         final_open;
  logic [2:0]                   final_first;
  logic [2:0]                   final_length;
  logic [3:0]                   local_size;
  logic [3:0]                   carried_size;
  logic [4:0]                   emit_size;
  logic                         split;
  logic [LANES-1:0]             joined;
  logic [LANES-1:0]             start;
  logic [LANES-1:0]             in_final;
  logic [LANES-1:0]             emitted;
  logic [LANES-1:0]             store;
  logic [LANES-1:0][2:0]        slot;
  logic [3:0]                   next_size;

  logic                         layout_valid;
  logic                         layout_draw;
  logic                         layout_closes;
  logic                         layout_ends;
  logic                         layout_produce;
  logic                         layout_carried;
  logic [2:0]                   layout_run_count;
  logic [2:0]                   layout_carried_count;
  logic [3:0]                   layout_size;
  logic [3:0]                   layout_next_size;
  logic [LANES-1:0]             layout_emitted;
  logic [LANES-1:0]             layout_header;
  logic [LANES-1:0]             layout_store;
  logic [LANES-1:0]             layout_store_start;
  logic [LANES-1:0][2:0]        layout_slot;
  logic [LANES-1:0][2:0]        layout_tail;
  logic [LANES-1:0][10:0]       layout_index;
  logic [LANES-1:0][31:0]       layout_value;
  logic [95:0]                  layout_arguments;

  logic [10:0]                  run_start;
  logic [5:0][31:0]             run_values;
  logic [2:0]                   layout_base;
  logic [LANES-1:0][2:0]        header_position;
  logic [LANES-1:0][2:0]        value_position;
  logic [2:0]                   draw_position;
  logic [7:0][31:0]             words;
  logic [7:0]                   packet_start;

  // Decode the group on its way into the queue
  // Everything here is independent of the open run, so the loop below only selects among these results.
  assign kept = lane_changed & {LANES{group_kind != KIND_INVALIDATE}};

  always_comb begin
    logic [2:0] kept_seen;
    logic [2:0] heads_seen;
    logic [2:0] length;
    logic       found;
    logic [LANES-1:0] follows;
    kept_seen = '0;
    heads_seen = '0;
    chained = '0;
    ordinal = '0;
    lead_count = '0;
    last_first = '0;
    first_index = '0;
    last_index = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      found = 1'b0;
      follows = lane_follows[lane];
      for (int earlier = LANES - 1; earlier >= 0; earlier--) begin
        if (earlier < lane && !found && kept[earlier]) begin
          chained[lane] = kept[lane] && follows[earlier];
          found = 1'b1;
        end
      end
      ordinal[lane] = kept_seen;
      if (kept[lane]) begin
        if (kept_seen == 3'd0) begin
          first_index = lane_index[lane];
        end
        last_index = lane_index[lane];
        if (!chained[lane]) begin
          heads_seen = heads_seen + 3'd1;
          last_first = kept_seen;
        end
        if (heads_seen == 3'd1) begin
          lead_count = lead_count + 3'd1;
        end
        kept_seen = kept_seen + 3'd1;
      end
    end
    kept_count = kept_seen;
    run_total = heads_seen;

    // Measure each run from every lane onwards
    length = '0;
    tail = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (kept[lane]) begin
        length = length + 3'd1;
        tail[lane] = length;
        if (!chained[lane]) begin
          length = '0;
        end
      end
    end
  end

  assign incoming.draw = group_kind == KIND_DRAW;
  assign incoming.marker = group_kind == KIND_INVALIDATE;
  assign incoming.closes = group_kind == KIND_DRAW || group_kind == KIND_END || group_last;
  assign incoming.ends = group_kind == KIND_END || group_last;
  assign incoming.link = kept != '0 && group_kind != KIND_DRAW && {1'b0, first_index} == follow_index;
  assign incoming.kept_count = kept_count;
  assign incoming.lead_count = lead_count;
  assign incoming.run_total = run_total;
  assign incoming.last_first = last_first;
  assign incoming.full_lead = lead_count == kept_count;
  assign incoming.multi_run = run_total > 3'd1;
  assign incoming.group_size = 4'(kept_count) + 4'(run_total) + (group_kind == KIND_DRAW ? 4'd4 : 4'd0);
  assign incoming.open_size = 4'(run_total) + 4'(last_first);
  assign incoming.kept = kept;
  assign incoming.chained = chained;
  assign incoming.ordinal = ordinal;
  assign incoming.tail = tail;
  assign incoming.index = lane_index;
  assign incoming.value = lane_value;
  assign incoming.arguments = draw_arguments;

  // Queue the decoded groups
  assign head_valid = queue_count != 5'd0;
  assign head = queue_entry[queue_read_pointer];
  assign head_kept = head.kept;
  assign head_chained = head.chained;
  assign head_ordinal = head.ordinal;
  assign head_tail = head.tail;
  assign head_index = head.index;
  assign head_value = head.value;
  assign advance_bundle = !bundle_valid || bundle_ready;
  assign advance_layout = !layout_valid || advance_bundle;
  assign pop = head_valid && advance_layout && !split;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read_pointer <= '0;
      queue_write_pointer <= '0;
      queue_count <= '0;
      follow_index <= '0;
    end else begin
      if (group_valid) begin
        queue_write_pointer <= queue_write_pointer + 4'd1;
      end
      // Track the register after the last kept write, which is the open run's next register whenever one is open
      if (group_valid && kept != '0) begin
        follow_index <= {1'b0, last_index} + 12'd1;
      end
      if (pop) begin
        queue_read_pointer <= queue_read_pointer + 4'd1;
      end
      queue_count <= queue_count + 5'(group_valid) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      queue_entry[queue_write_pointer] <= incoming;
    end
  end

  // Join the head group to the open run
  // After a split the head is replayed without the open run, skipping the lanes that already joined it.
  assign join_limit = 3'd7 - run_count;

  always_comb begin
    if (replay) begin
      join_count = replay_join;
    end else if (run_valid && head.link) begin
      join_count = head.lead_count < join_limit ? head.lead_count : join_limit;
    end else begin
      join_count = '0;
    end
  end

  assign carried_count = run_count + join_count;
  assign all_joined = join_count == head.kept_count;

  // Decide the split and the open run without the layout sums
  // The joined lanes cancel out of the bundle size, so the split needs only the run length and the decoded sizes.
  assign absorbed = run_valid && head.link && 4'(run_count) + 4'(head.lead_count) <= 4'd7;
  assign carried_open = run_valid && !head.closes
                     && (head.kept_count == 3'd0
                         || (head.link && head.full_lead && 4'(run_count) + 4'(head.kept_count) <= 4'd6));

  always_comb begin
    if (!run_valid || carried_open) begin
      split = 1'b0;
    end else if (head.closes) begin
      split = 5'(run_count) + 5'(head.group_size) >= 5'd8 + 5'(absorbed);
    end else begin
      split = head.multi_run && 5'(run_count) + 5'(head.open_size) >= 5'd9 + 5'(absorbed);
    end
  end

  assign final_open = carried_open || (!all_joined && !head.closes);
  assign final_first = join_count > head.last_first ? join_count : head.last_first;
  assign final_length = head.kept_count - final_first;

  // Size the bundle
  assign local_size = 4'(head.kept_count) - 4'(join_count) + 4'(head.run_total)
                    - 4'(join_count == head.lead_count && join_count != 3'd0);
  assign carried_size = run_valid && !carried_open ? 4'd1 + 4'(carried_count) : 4'd0;

  always_comb begin
    if (carried_open) begin
      emit_size = '0;
    end else if (final_open) begin
      emit_size = 5'(carried_size) + 5'(local_size) - 5'd1 - 5'(final_length);
    end else begin
      emit_size = 5'(carried_size) + 5'(local_size) + (head.draw ? 5'd4 : 5'd0);
    end
  end

  // Pick the lanes that leave in this bundle and those kept for the run
  always_comb begin
    next_size = head.draw ? 4'd4 : 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      joined[lane] = head_kept[lane] && head_ordinal[lane] < join_count;
      start[lane] = head_kept[lane] && !joined[lane] && (!head_chained[lane] || head_ordinal[lane] == join_count);
      in_final[lane] = head_kept[lane] && !joined[lane] && head_ordinal[lane] >= final_first;
      if (split) begin
        emitted[lane] = joined[lane];
      end else if (carried_open) begin
        emitted[lane] = 1'b0;
      end else begin
        emitted[lane] = joined[lane] ? run_valid : head_kept[lane] && !(final_open && in_final[lane]);
      end
      store[lane] = !split && (carried_open ? joined[lane] : final_open && in_final[lane]);
      slot[lane] = carried_open ? run_count + head_ordinal[lane] : head_ordinal[lane] - final_first;
      if (head_kept[lane] && head_ordinal[lane] == join_count) begin
        next_size = 4'd1 + 4'(head_tail[lane]);
      end
    end
  end

  // Carry the open run
  always_ff @(posedge clk) begin
    if (reset) begin
      run_valid <= 1'b0;
      run_count <= '0;
      replay <= 1'b0;
      replay_join <= '0;
    end else if (head_valid && advance_layout && !head.marker) begin
      if (split) begin
        run_valid <= 1'b0;
        replay <= 1'b1;
        replay_join <= join_count;
      end else begin
        run_valid <= final_open;
        run_count <= carried_open ? carried_count : final_length;
        replay <= 1'b0;
      end
    end
  end

  // Register the layout stage
  always_ff @(posedge clk) begin
    if (reset) begin
      layout_valid <= 1'b0;
    end else if (advance_layout) begin
      layout_valid <= head_valid && !head.marker;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_layout) begin
      layout_draw <= head.draw && !split;
      layout_closes <= head.closes && !split;
      layout_ends <= head.ends && !split;
      layout_produce <= split || emit_size != 5'd0 || head.closes;
      layout_carried <= split || carried_size != 4'd0;
      layout_run_count <= run_count;
      layout_base <= split || carried_size != 4'd0 ? 3'd1 + run_count : 3'd0;
      layout_carried_count <= carried_count;
      layout_size <= split ? 4'd1 + 4'(carried_count) : emit_size[3:0];
      layout_next_size <= split ? next_size : 4'd0;
      layout_emitted <= emitted;
      layout_header <= start & emitted;
      layout_store <= store;
      layout_store_start <= store & start;
      layout_slot <= slot;
      layout_tail <= head_tail;
      layout_index <= head_index;
      layout_value <= head_value;
      layout_arguments <= head.arguments;
    end
  end

  // Place the packets in the bundle
  always_comb begin
    logic [3:0] offset;
    offset = 4'(layout_base);
    for (int lane = 0; lane < LANES; lane++) begin
      header_position[lane] = offset[2:0];
      value_position[lane] = offset[2:0] + 3'(layout_header[lane]);
      offset = offset + 4'(layout_header[lane]) + 4'(layout_emitted[lane]);
    end
    draw_position = offset[2:0];
  end

  // Gather the words
  // Every word is a flat OR of its possible sources to keep the position decode off a mux chain.
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      words[word] = '0;
      packet_start[word] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (layout_header[lane] && header_position[lane] == 3'(word)) begin
          words[word] = words[word] | {8'h01, 5'd0, layout_tail[lane], 5'd0, layout_index[lane]};
          packet_start[word] = 1'b1;
        end
        if (layout_emitted[lane] && value_position[lane] == 3'(word)) begin
          words[word] = words[word] | layout_value[lane];
        end
      end
      if (layout_draw && draw_position == 3'(word)) begin
        words[word] = words[word] | 32'h0200_0000;
        packet_start[word] = 1'b1;
      end
      for (int argument = 0; argument < 3; argument++) begin
        if (layout_draw && draw_position + 3'(argument + 1) == 3'(word)) begin
          words[word] = words[word] | layout_arguments[32*argument+:32];
        end
      end
    end

    if (layout_carried) begin
      words[0] = words[0] | {8'h01, 5'd0, layout_carried_count, 5'd0, run_start};
      packet_start[0] = 1'b1;
    end
    for (int value = 0; value < 6; value++) begin
      if (layout_carried && 3'(value) < layout_run_count) begin
        words[1+value] = words[1+value] | run_values[value];
      end
    end
  end

  // Register the bundle
  always_ff @(posedge clk) begin
    if (reset) begin
      bundle_valid <= 1'b0;
    end else if (advance_bundle) begin
      bundle_valid <= layout_valid && layout_produce;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_bundle) begin
      bundle_data <= words;
      bundle_size <= layout_size;
      bundle_packet_start <= packet_start;
      bundle_close <= layout_closes;
      bundle_end <= layout_ends;
      bundle_next_size <= layout_next_size;
    end
  end

  // Keep the values of the open run
  always_ff @(posedge clk) begin
    if (layout_valid && advance_bundle) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (layout_store_start[lane]) begin
          run_start <= layout_index[lane];
        end
      end
      for (int value = 0; value < 6; value++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (layout_store[lane] && layout_slot[lane] == 3'(value)) begin
            run_values[value] <= layout_value[lane];
          end
        end
      end
    end
  end

  // Return credits and count draws
  always_ff @(posedge clk) begin
    if (reset) begin
      group_credit <= 1'b0;
      event_draw_emitted <= 1'b0;
    end else begin
      group_credit <= pop;
      event_draw_emitted <= pop && head.draw;
    end
  end

  assign idle = queue_count == 5'd0 && !group_valid && !layout_valid && !bundle_valid && !run_valid;

endmodule
