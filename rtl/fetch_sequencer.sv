// Read fetch sequencer

module fetch_sequencer #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        lookahead_valid,
  input  logic [2:0]  lookahead_slot,
  input  logic [7:0]  lookahead_address_high,
  input  logic [31:2] lookahead_count_address,
  input  logic [31:3] lookahead_delta_address,
  output logic        lookahead_advance,

  input  logic        fetch_valid,
  input  logic [2:0]  fetch_slot,
  input  logic [7:0]  fetch_address_high,
  input  logic [31:3] fetch_delta_address,
  input  logic [15:0] fetch_entries,
  input  logic [31:2] fetch_argument_address,
  input  logic [15:0] fetch_draws,
  input  logic [7:0]  fetch_stride,
  output logic        fetch_advance,

  output logic        axi_arvalid,
  output logic [39:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  input  logic        axi_arready,

  output logic        tag_valid,
  output logic [1:0]  tag_kind,
  output logic [2:0]  tag_slot,
  output logic [3:0]  tag_length,
  output logic [2:0]  tag_offset,
  input  logic        tag_release,
  input  logic        beat_release,

  input  logic        result_valid,
  input  logic        result_header,
  input  logic [2:0]  result_slot,

  input  logic [3:0]  taken_units,

  input  logic        invalidate_request,
  output logic        invalidate_due
);

  localparam logic [1:0] KIND_COUNT = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_DELTA = 2'd2;
  localparam logic [1:0] KIND_ARGUMENT = 2'd3;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_DELTA = 2'd1;
  localparam logic [1:0] PHASE_ARGUMENT = 2'd2;

  localparam int UNIT_WIDTH = 12;

  logic                  lookahead_header;
  logic [31:2]           lookahead_address;
  logic                  commit_lookahead;
  logic                  commit_data;
  logic                  commit;

  logic [1:0]            phase;
  logic [2:0]            plan_slot;
  logic [7:0]            plan_high;
  logic [26:0]           plan_argument_block;
  logic [3:0]            plan_argument_end;
  logic [9:0]            plan_argument_second_end;
  logic [15:0]           plan_draws;
  logic [7:0]            plan_stride;

  logic [26:0]           walk_block;
  logic [15:0]           walk_left;
  logic [1:0]            walk_slot;
  logic [9:0]            walk_end;
  logic [9:0]            walk_second_end;
  logic [26:0]           burst_block;
  logic [4:0]            burst_beats;
  logic [6:0]            burst_work;

  logic [2:0]            step_items;
  logic [15:0]           left_after;
  logic [9:0]            end_after;
  logic [9:0]            second_end_after;
  logic [9:0]            end_two_strides;
  logic [9:0]            end_three_strides;
  logic                  walk_left_one;
  logic                  walk_left_two;
  logic                  walk_left_fits;
  logic                  last_step;
  logic [9:0]            start_second_end;
  logic                  first_ends;
  logic                  second_ends;
  logic [4:0]            beats_after;
  logic [6:0]            work_after;
  logic                  short_stride;
  logic [4:0]            maximum_beats;
  logic                  close_burst;
  logic                  phase_done;
  logic                  descriptor_done;
  logic                  step;
  logic                  start_descriptor;
  logic [31:3]           first_entry_address;

  logic                  planned_valid;
  logic [39:0]           planned_address;
  logic [3:0]            planned_length;
  logic [6:0]            planned_work;
  logic                  planned_delta;
  logic                  planned_short;
  logic                  planned_lead;
  logic                  burst_lead;
  logic                  lead_after;
  logic [7:0]            rate_threshold;
  logic [2:0]            planned_slot;
  logic [7:0]            planned_room;
  logic [7:0]            planned_rate;
  logic [6:0]            spacing_units;
  logic [6:0]            closing_units;
  logic [7:0]            burst_rate;
  logic [3:0]            planned_drain;
  logic [3:0]            burst_drain;

  logic [39:0]           request_address;
  logic [3:0]            request_length;

  logic                  ar_space;
  logic                  ar_pop;
  logic                  hold_valid;
  logic [39:0]           hold_address;
  logic [3:0]            hold_length;
  logic [1:0]            ar_count_next;

  logic [6:0]            tags_outstanding;
  logic [7:0]            beats_reserved;
  logic [UNIT_WIDTH-1:0] units_outstanding;
  logic [UNIT_WIDTH-1:0] units_after_taken;
  logic [UNIT_WIDTH-1:0] window_threshold;
  logic [7:0]            rate_units;
  logic [7:0]            rate_after_cycle;
  logic [7:0]            rate_extra;
  logic [7:0]            fabric_rate;
  logic                  data_ready;
  logic                  lookahead_yields;
  logic                  empty_descriptor;
  logic                  empty_planned;
  logic                  marker_charge;
  logic                  marker_charged;
  logic [8:0]            marker_age;
  logic [8:0]            marker_deadline;
  logic [4:0]            fabric_beats;
  logic [4:0]            fabric_after_cycle;
  logic [4:0]            commit_beats;
  logic [UNIT_WIDTH-1:0] drain_cycles;
  logic [UNIT_WIDTH-1:0] drain_after_cycle;
  logic [UNIT_WIDTH-1:0] drain_next;
  logic [UNIT_WIDTH-1:0] drain_bound;
  logic                  drain_clear;

  logic                  measuring;
  logic [2:0]            measure_slot;
  logic [7:0]            measure_count;
  logic [7:0]            round_trip;

  // Lookahead reads of count and header
  assign lookahead_address = lookahead_header ? {lookahead_delta_address, 1'b0} : lookahead_count_address;
  assign commit_lookahead = lookahead_valid && ar_space && !tags_outstanding[6] && !lookahead_yields;
  assign lookahead_advance = commit_lookahead && lookahead_header;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookahead_header <= 1'b0;
    end else if (commit_lookahead) begin
      lookahead_header <= !lookahead_header;
    end
  end

  // Walk one beat of the current buffer
  assign first_ends = walk_end < 10'd8;
  assign second_ends = walk_second_end < 10'd8;
  assign walk_left_one = walk_left == 16'd1;
  assign walk_left_two = walk_left == 16'd2;
  assign walk_left_fits = walk_left <= {13'd0, 3'd4 - {1'b0, walk_slot}};

  always_comb begin
    if (phase == PHASE_DELTA) begin
      if ({14'd0, 3'd4 - {1'b0, walk_slot}} > {1'b0, walk_left}) begin
        step_items = walk_left[2:0];
      end else begin
        step_items = 3'd4 - {1'b0, walk_slot};
      end
    end else if (first_ends && second_ends && !walk_left_one) begin
      step_items = 3'd2;
    end else if (first_ends) begin
      step_items = 3'd1;
    end else begin
      step_items = 3'd0;
    end
  end

  // Step both record ends by the records that end in this beat
  assign end_two_strides = walk_second_end + {2'b00, plan_stride} - 10'd8;
  assign end_three_strides = walk_second_end + {1'b0, plan_stride, 1'b0} - 10'd8;

  always_comb begin
    if (!first_ends) begin
      end_after = walk_end - 10'd8;
      second_end_after = walk_second_end - 10'd8;
    end else if (!second_ends || walk_left_one) begin
      end_after = walk_second_end - 10'd8;
      second_end_after = end_two_strides;
    end else begin
      end_after = end_two_strides;
      second_end_after = end_three_strides;
    end
  end

  // Find the last step of a buffer without the subtraction
  always_comb begin
    if (phase == PHASE_DELTA) begin
      last_step = walk_left_fits;
    end else begin
      last_step = (walk_left_one && first_ends) || (walk_left_two && first_ends && second_ends);
    end
  end

  assign left_after = walk_left - {13'd0, step_items};
  assign beats_after = burst_beats + 5'd1;
  assign work_after = burst_work + ((phase == PHASE_DELTA) ? {4'd0, step_items} : 7'(step_items * LANES));
  assign short_stride = phase == PHASE_ARGUMENT && plan_stride < 8'd8;
  assign maximum_beats = short_stride ? 5'd2 : 5'd16;

  // Close a short-stride burst after a beat that ends two records, so that
  // no burst brings more than three records in two back-to-back beats
  assign close_burst = (beats_after == maximum_beats)
                    || (short_stride && step_items == 3'd2)
                    || (walk_block[6:0] == 7'h7F)
                    || last_step;
  assign step = (phase != PHASE_IDLE) && !(close_burst && planned_valid && !commit_data);
  assign phase_done = step && last_step;
  assign descriptor_done = phase_done && (phase == PHASE_ARGUMENT || plan_draws == 16'd0);

  // Take the next descriptor when the walk is free
  assign start_descriptor = fetch_valid && (phase == PHASE_IDLE || descriptor_done);
  assign fetch_advance = start_descriptor;
  assign first_entry_address = fetch_delta_address + 29'd1;
  assign start_second_end = {7'd0, fetch_argument_address[4:2]} + 10'd4 + {2'b00, fetch_stride};

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
    end else if (start_descriptor) begin
      if (fetch_entries != 16'd0) begin
        phase <= PHASE_DELTA;
      end else if (fetch_draws != 16'd0) begin
        phase <= PHASE_ARGUMENT;
      end else begin
        phase <= PHASE_IDLE;
      end
    end else if (descriptor_done) begin
      phase <= PHASE_IDLE;
    end else if (phase_done) begin
      phase <= PHASE_ARGUMENT;
    end
  end

  always_ff @(posedge clk) begin
    if (start_descriptor) begin
      plan_slot <= fetch_slot;
      plan_high <= fetch_address_high;
      plan_argument_block <= fetch_argument_address[31:5];
      plan_argument_end <= {1'b0, fetch_argument_address[4:2]} + 4'd4;
      plan_argument_second_end <= start_second_end;
      plan_draws <= fetch_draws;
      plan_stride <= fetch_stride;
    end
  end

  always_ff @(posedge clk) begin
    if (start_descriptor) begin
      if (fetch_entries != 16'd0) begin
        walk_block <= first_entry_address[31:5];
        walk_slot <= first_entry_address[4:3];
        walk_left <= fetch_entries;
        burst_block <= first_entry_address[31:5];
      end else begin
        walk_block <= fetch_argument_address[31:5];
        walk_end <= {7'd0, fetch_argument_address[4:2]} + 10'd4;
        walk_second_end <= start_second_end;
        walk_left <= fetch_draws;
        burst_block <= fetch_argument_address[31:5];
      end
      burst_beats <= 5'd0;
      burst_work <= 7'd0;
      burst_lead <= 1'b0;
    end else if (phase_done) begin
      walk_block <= plan_argument_block;
      walk_end <= {6'd0, plan_argument_end};
      walk_second_end <= plan_argument_second_end;
      walk_left <= plan_draws;
      burst_block <= plan_argument_block;
      burst_beats <= 5'd0;
      burst_work <= 7'd0;
      burst_lead <= 1'b0;
    end else if (step) begin
      walk_block <= walk_block + 27'd1;
      walk_slot <= 2'd0;
      walk_end <= end_after;
      walk_second_end <= second_end_after;
      walk_left <= left_after;
      if (close_burst) begin
        burst_block <= walk_block + 27'd1;
        burst_beats <= 5'd0;
        burst_work <= 7'd0;
        burst_lead <= 1'b0;
      end else begin
        burst_beats <= beats_after;
        burst_work <= work_after;
        burst_lead <= lead_after;
      end
    end
  end

  // Note a burst whose first beat ends no record, which happens only where a
  // short-stride argument section starts inside a record
  assign lead_after = (burst_beats == 5'd0) ? (step_items == 3'd0) : burst_lead;

  // Charge the rate limiter until the last beat's records have gone, because
  // records that all end in a late beat would otherwise meet the next burst
  assign spacing_units = ({2'b00, beats_after} + {4'd0, step_items} - 7'd1) * 7'(LANES);

  // Charge the partial groups at both ends of a delta section. The last
  // argument burst needs no end charge, because the end group takes a filter
  // cycle only when the last records are culled, and each of those was
  // already charged a cycle that the filter does not spend.
  assign closing_units = (last_step && phase == PHASE_DELTA) ? 7'(3 * LANES) : 7'd0;
  assign burst_rate = {1'b0, (phase == PHASE_ARGUMENT && spacing_units > work_after) ? spacing_units : work_after}
                    + {1'b0, closing_units};

  // Charge a delta burst one filter cycle for each entry, the rate at which
  // entries that meet in a shadow bank are checked, plus the two partial or
  // end groups of the last burst. Argument bursts are charged nothing here.
  assign burst_drain = (phase != PHASE_DELTA) ? 4'd0 : last_step ? 4'd2 : 4'd0;

  // Hold the next planned burst
  always_ff @(posedge clk) begin
    if (reset) begin
      planned_valid <= 1'b0;
    end else if (step && close_burst) begin
      planned_valid <= 1'b1;
    end else if (commit_data) begin
      planned_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step && close_burst) begin
      planned_address <= {plan_high, burst_block, 5'd0};
      planned_length <= burst_beats[3:0];
      planned_work <= work_after;
      planned_delta <= phase == PHASE_DELTA;
      planned_short <= short_stride;
      planned_lead <= short_stride && lead_after;
      planned_slot <= plan_slot;
      planned_room <= 8'd128 - {3'd0, beats_after};
      planned_rate <= burst_rate + (empty_descriptor ? 8'(LANES) : 8'd0);
      planned_drain <= burst_drain;
    end else if (empty_planned) begin
      planned_rate <= planned_rate + 8'(LANES);
    end
  end

  // Issue when the fabric, buffer, window and rate allow. The fabric returns
  // one beat a cycle, so count and header beats also delay the data behind them
  assign units_after_taken = units_outstanding - {{(UNIT_WIDTH - 4){1'b0}}, taken_units};
  assign rate_after_cycle = (rate_units > 8'(LANES)) ? rate_units - 8'(LANES) : 8'd0;
  assign fabric_after_cycle = (fabric_beats != 5'd0) ? fabric_beats - 5'd1 : 5'd0;
  assign commit_beats = commit_lookahead ? 5'd1 : {1'b0, planned_length} + 5'd1;

  // Let a burst that opens with a beat of no record end go a cycle early,
  // because that beat needs no filter cycle
  assign rate_threshold = 8'(LANES) * (8'd1 + {7'd0, planned_lead && !planned_delta});

  assign data_ready = planned_valid
                   && ar_space
                   && !tags_outstanding[6]
                   && (beats_reserved <= planned_room)
                   && (units_outstanding <= window_threshold)
                   && (planned_delta || drain_clear);

  // Below a stride of 8 dwords the read port has idle beats, so a count or
  // header read waits for one instead of delaying a due argument burst. It
  // yields while the burst would be due before the fabric has returned the
  // beats ahead of it, which a lookahead beat would then push back a cycle.
  assign fabric_rate = 8'(LANES) * (((fabric_beats == 5'd0) ? 8'd1 : {3'd0, fabric_beats}) + {7'd0, planned_lead});
  assign lookahead_yields = data_ready && !planned_delta && planned_short && (rate_units <= fabric_rate);

  assign commit_data = data_ready
                    && !(lookahead_valid && !lookahead_yields)
                    && (rate_units <= rate_threshold)
                    && (fabric_beats <= 5'd1);
  assign commit = commit_lookahead || commit_data;

  assign request_address = commit_lookahead ? {lookahead_address_high, lookahead_address[31:5], 5'd0} : planned_address;
  assign request_length = commit_lookahead ? 4'd0 : planned_length;

  assign tag_valid = commit;
  assign tag_kind = commit_lookahead ? (lookahead_header ? KIND_HEADER : KIND_COUNT) : (planned_delta ? KIND_DELTA : KIND_ARGUMENT);
  assign tag_slot = commit_lookahead ? lookahead_slot : planned_slot;
  assign tag_length = request_length;
  assign tag_offset = commit_lookahead ? lookahead_address[4:2] : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      tags_outstanding <= 7'd0;
      beats_reserved <= 8'd0;
      units_outstanding <= '0;
      rate_units <= 8'd0;
      fabric_beats <= 5'd0;
    end else begin
      tags_outstanding <= tags_outstanding + {6'd0, commit} - {6'd0, tag_release};
      beats_reserved <= beats_reserved + (commit_data ? {4'd0, planned_length} + 8'd1 : 8'd0) - {7'd0, beat_release};
      units_outstanding <= commit_data ? units_after_taken + {{(UNIT_WIDTH - 7){1'b0}}, planned_work} : units_after_taken;
      rate_units <= (commit_data ? rate_after_cycle + planned_rate : rate_after_cycle) + rate_extra;
      fabric_beats <= commit ? fabric_after_cycle + commit_beats : fabric_after_cycle;
    end
  end

  // Charge the filter cycles that no burst pays for. A descriptor without
  // entries or draws still takes a cycle for its end group, which goes on the
  // burst still waiting ahead of it, so that the cycle is charged in stream
  // order. An invalidate marker takes one filter cycle, charged once when it
  // is requested, on this limiter and on the drain limiter.
  assign empty_descriptor = start_descriptor && fetch_entries == 16'd0 && fetch_draws == 16'd0;
  assign empty_planned = empty_descriptor && !(step && close_burst) && planned_valid && !commit_data;
  assign marker_charge = invalidate_request && !marker_charged;
  assign rate_extra = 8'(LANES) * ({7'd0, empty_descriptor && !(step && close_burst) && !empty_planned}
                                 + {7'd0, marker_charge});

  // The aligner puts the marker into a cycle with no other work. When none
  // has come by R + 24 cycles after the request, every burst issued before
  // the request has reached the aligner unless a backlog holds it, and the
  // marker goes ahead of the work that waits. R covers the round trip and
  // the block's stages to the aligner, and 24 the longest burst of 16 beats
  // with the cycles of the hold register and the window.
  assign marker_deadline = {1'b0, round_trip} + 9'd24;

  always_ff @(posedge clk) begin
    if (reset || !invalidate_request) begin
      marker_charged <= 1'b0;
      marker_age <= 9'd0;
      invalidate_due <= 1'b0;
    end else begin
      marker_charged <= 1'b1;
      if (marker_age != 9'h1FF) begin
        marker_age <= marker_age + 9'd1;
      end
      invalidate_due <= marker_age >= marker_deadline;
    end
  end

  // Hold argument bursts until the delta entries ahead of them could be
  // checked at one entry a cycle before the first record lands. The count
  // is clipped to the outstanding units, which bound the cycles of work
  // still owed however fast the filter went, and to one cycle more while a
  // charged marker waits.
  assign drain_after_cycle = (drain_cycles != '0) ? drain_cycles - UNIT_WIDTH'(1) : '0;
  assign drain_bound = units_outstanding + {{(UNIT_WIDTH - 1){1'b0}}, marker_charged};

  always_comb begin
    if (commit_data && planned_delta) begin
      drain_next = drain_after_cycle + {{(UNIT_WIDTH - 7){1'b0}}, planned_work} + {{(UNIT_WIDTH - 4){1'b0}}, planned_drain};
    end else if (drain_after_cycle > drain_bound) begin
      drain_next = drain_bound;
    end else begin
      drain_next = drain_after_cycle;
    end
    drain_next = drain_next + {{(UNIT_WIDTH - 1){1'b0}}, marker_charge};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_cycles <= '0;
      drain_clear <= 1'b1;
    end else begin
      drain_cycles <= drain_next;
      drain_clear <= drain_next <= UNIT_WIDTH'(1);
    end
  end

  // Measure the round trip on count reads
  always_ff @(posedge clk) begin
    if (reset) begin
      measuring <= 1'b0;
      measure_slot <= 3'd0;
      measure_count <= 8'd0;
      round_trip <= 8'd0;
    end else begin
      if (measuring && result_valid && !result_header && result_slot == measure_slot) begin
        measuring <= 1'b0;
        round_trip <= measure_count;
      end else if (!measuring && commit_lookahead && !lookahead_header) begin
        measuring <= 1'b1;
        measure_slot <= lookahead_slot;
        measure_count <= 8'd0;
      end else if (measure_count != 8'hFF) begin
        measure_count <= measure_count + 8'd1;
      end
    end
  end

  // Size the window from the round trip
  always_ff @(posedge clk) begin
    if (reset) begin
      window_threshold <= '0;
    end else begin
      window_threshold <= UNIT_WIDTH'(LANES) * ({{(UNIT_WIDTH - 8){1'b0}}, round_trip} + UNIT_WIDTH'(8)) + UNIT_WIDTH'(64);
    end
  end

  // Two-entry read address queue so that axi_arready only steers registers
  assign ar_pop = axi_arvalid && axi_arready;
  assign ar_count_next = {1'b0, axi_arvalid} + {1'b0, hold_valid} + {1'b0, commit} - {1'b0, ar_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_space <= 1'b0;
      axi_arvalid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      ar_space <= ar_count_next < 2'd2;
      if (!axi_arvalid || ar_pop) begin
        axi_arvalid <= hold_valid || commit;
        hold_valid <= hold_valid && commit;
      end else if (commit) begin
        hold_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!axi_arvalid || ar_pop) begin
      if (hold_valid) begin
        axi_araddr <= hold_address;
        axi_arlen <= {4'd0, hold_length};
      end else begin
        axi_araddr <= request_address;
        axi_arlen <= {4'd0, request_length};
      end
    end
    if (commit && (hold_valid || (axi_arvalid && !ar_pop))) begin
      hold_address <= request_address;
      hold_length <= request_length;
    end
  end

endmodule
