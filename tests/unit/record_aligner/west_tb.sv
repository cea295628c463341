// West half testbench

module west_tb #(
  parameter int LANES = 4
);

  // Scenario settings from plusargs
  int seed = 1;
  int descriptor_total = 40;
  int latency_minimum = 20;
  int latency_maximum = 20;
  int arready_percent = 100;
  int credit_delay = 3;
  int credit_jitter = 0;
  int cull_percent = 20;
  int error_percent = 0;
  int invalid_percent = 10;
  int invalidate_percent = 0;
  int stride_fixed = 0;
  int draws_fixed = -1;
  int entries_fixed = -1;
  int conflict_mode = 0;
  int gap_percent = 30;
  int latency_limit = 6;
  int exact = 0;
  int east_model = 0;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = !clk;

  // Design under test
  logic         core_enable;
  logic [7:0]   core_address_high;
  logic         event_invalid_descriptor;
  logic         desc_valid;
  logic [127:0] desc_data;
  logic         desc_ready;
  logic         axi_arvalid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rready;

  logic         result_valid;
  logic         result_header;
  logic [2:0]   result_slot;
  logic [31:0]  result_value;
  logic         result_error;
  logic         lookahead_valid;
  logic [2:0]   lookahead_slot;
  logic [7:0]   lookahead_address_high;
  logic [31:2]  lookahead_count_address;
  logic [31:3]  lookahead_delta_address;
  logic         lookahead_advance;
  logic         fetch_valid;
  logic [2:0]   fetch_slot;
  logic [7:0]   fetch_address_high;
  logic [31:3]  fetch_delta_address;
  logic [15:0]  fetch_entries;
  logic [31:2]  fetch_argument_address;
  logic [15:0]  fetch_draws;
  logic [7:0]   fetch_stride;
  logic         fetch_advance;
  logic         retire_valid;
  logic [15:0]  retire_entries;
  logic [15:0]  retire_draws;
  logic [1:0]   retire_delta_slot;
  logic [2:0]   retire_argument_offset;
  logic [7:0]   retire_stride;
  logic         retire_next_valid;
  logic [15:0]  retire_next_entries;
  logic [15:0]  retire_next_draws;
  logic [1:0]   retire_next_delta_slot;
  logic [2:0]   retire_next_argument_offset;
  logic [7:0]   retire_next_stride;
  logic         retire_advance;
  logic         queue_empty;
  logic         tag_valid;
  logic [1:0]   tag_kind;
  logic [2:0]   tag_slot;
  logic [3:0]   tag_length;
  logic [2:0]   tag_offset;
  logic         tag_release;
  logic         beat_release;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_error;
  logic         beat_accept;
  logic         event_read_error;
  logic [3:0]   taken_units;

  logic                   group_valid;
  logic [1:0]             group_kind;
  logic                   group_last;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][10:0] lane_index;
  logic [LANES-1:0][31:0] lane_value;
  logic [95:0]            draw_arguments;
  logic                   group_credit;
  logic                   invalidate_request;
  logic                   invalidate_taken;
  logic                   invalidate_due;
  logic [1:0]             count_draws_culled;
  logic                   front_idle;

  descriptor_queue u_descriptor_queue (.*);
  fetch_sequencer #(.LANES(LANES)) u_fetch_sequencer (.*);
  return_buffer u_return_buffer (.*);
  record_aligner #(.LANES(LANES)) u_record_aligner (.*);

  // Memory image in 32-byte blocks
  logic [255:0] memory [longint];
  bit           error_block [longint];
  bit           error_by_last [longint];

  function automatic logic [255:0] read_block(longint block);
    if (memory.exists(block)) return memory[block];
    return {8{32'(block) * 32'h9E3779B1 ^ 32'h5A5A0F0F}};
  endfunction

  function automatic void write_dword(logic [39:0] address, logic [31:0] value);
    longint block = longint'(address >> 5);
    logic [255:0] data = read_block(block);
    data[address[4:2] * 32 +: 32] = value;
    memory[block] = data;
  endfunction

  function automatic logic [31:0] read_dword(logic [39:0] address);
    return read_block(longint'(address >> 5))[address[4:2] * 32 +: 32];
  endfunction

  function automatic bit block_has_error(logic [39:0] address);
    return error_block.exists(longint'(address >> 5));
  endfunction

  // Expected stream, one element a write or a draw
  typedef struct {
    bit          draw;
    logic [10:0] index;
    logic [31:0] value;
    logic [95:0] arguments;
    longint      block;
  } element_t;

  typedef struct {
    logic [127:0] data;
    bit           legal;
  } offer_t;

  offer_t      offers [$];
  element_t    expected [$][$];
  longint      read_blocks_expected [longint];
  longint      read_blocks_seen [longint];
  int          expected_culled;
  int          seen_culled;
  int          failures;
  int          checks;
  longint      cycle;

  function automatic void fail(string text);
    failures++;
    if (failures < 20) $display("FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [2:0] bank_of(logic [10:0] index);
    return index[3:1] + index[6:4];
  endfunction

  function automatic void expect_block(logic [39:0] address);
    longint block = longint'(address >> 5);
    if (read_blocks_expected.exists(block)) read_blocks_expected[block]++;
    else read_blocks_expected[block] = 1;
  endfunction

  // Build one descriptor and its buffers
  function automatic void make_descriptor(int number, logic [7:0] high);
    logic [31:0] base = 32'(number) * 32'h0004_0000 + 32'h1000_0000 + 32'($urandom_range(0, 32'h7F)) * 32;
    logic [31:0] argument_address;
    logic [31:0] count_address;
    logic [31:0] delta_address;
    logic [15:0] maximum;
    logic [7:0]  stride;
    logic [31:0] count;
    int          entry_total;
    int          draw_total;
    bit          error_seen;
    logic [127:0] data;
    element_t     stream [$];
    element_t     element;
    int           conflict_base;
    offer_t       offer;

    stride = (stride_fixed != 0) ? 8'(stride_fixed) : (($urandom_range(0, 9) == 0) ? 8'($urandom_range(9, 255)) : 8'($urandom_range(5, 12)));
    argument_address = base + 32'h2_0000 + 32'($urandom_range(0, 7)) * 4;
    count_address = base + 32'($urandom_range(0, 7)) * 4;
    delta_address = base + 32'h1000 + 32'($urandom_range(0, 127)) * 8 + 32'h0F80 * 32'($urandom_range(0, 1));
    entry_total = (entries_fixed >= 0) ? entries_fixed : (($urandom_range(0, 3) == 0) ? 0 : $urandom_range(1, 40));
    draw_total = (draws_fixed >= 0) ? draws_fixed : $urandom_range(0, 30);
    maximum = 16'(draw_total);
    count = ($urandom_range(0, 3) == 0) ? 32'($urandom_range(0, 70000)) : 32'(draw_total);
    if ($urandom_range(0, 9) == 0) begin
      maximum = 16'($urandom_range(0, draw_total));
      count = 32'(draw_total);
    end
    if (exact != 0) count = 32'(draw_total);
    if (exact != 0) maximum = 16'(draw_total);

    data = {8'h00, stride, maximum, delta_address, count_address, argument_address};
    offer.legal = 1'b1;
    if ($urandom_range(0, 99) < invalid_percent) begin
      offer.legal = 1'b0;
      case ($urandom_range(0, 4))
        0: data[1:0] = 2'($urandom_range(1, 3));
        1: data[33:32] = 2'($urandom_range(1, 3));
        2: data[66:64] = 3'($urandom_range(1, 7));
        3: data[119:112] = 8'($urandom_range(0, 4));
        default: data[127:120] = 8'($urandom_range(1, 255));
      endcase
    end
    offer.data = data;
    offers.push_back(offer);
    if (!offer.legal) return;

    // Count and header
    write_dword({high, count_address}, count);
    write_dword({high, delta_address}, 32'(entry_total) | 32'hABCD_0000);
    write_dword({high, delta_address} + 40'd4, 32'h1234_5678);
    if ($urandom_range(0, 99) < error_percent / 2) error_block[longint'({high, count_address} >> 5)] = 1;
    if ($urandom_range(0, 99) < error_percent / 2) error_block[longint'({high, delta_address} >> 5)] = 1;
    expect_block({high, count_address});
    expect_block({high, delta_address});
    if (block_has_error({high, count_address})) count = 0;
    if (block_has_error({high, delta_address})) entry_total = 0;
    if (count > 32'(maximum)) count = 32'(maximum);
    draw_total = int'(count);

    // State-delta entries
    conflict_base = $urandom_range(0, 2047);
    for (int index = 0; index < entry_total; index++) begin
      logic [39:0] address = {high, delta_address} + 40'(8 + 8 * index);
      logic [10:0] register;
      case (conflict_mode)
        1: register = 11'(conflict_base + index);
        2: register = 11'(conflict_base + 16 * index);
        3: register = 11'(conflict_base + 128 * index);
        default: register = 11'($urandom_range(0, 2047));
      endcase
      write_dword(address, {21'($urandom), register});
      write_dword(address + 40'd4, $urandom);
    end
    if (entry_total > 0) begin
      longint first = longint'(({high, delta_address} + 40'd8) >> 5);
      longint last = longint'(({high, delta_address} + 40'(8 * entry_total + 7)) >> 5);
      for (longint block = first; block <= last; block++) begin
        expect_block(40'(block) << 5);
        if ($urandom_range(0, 999) < error_percent * 3 && block != longint'({high, delta_address} >> 5)) begin
          error_block[block] = 1;
          error_by_last[block] = 1'($urandom_range(0, 1));
        end
      end
    end
    error_seen = 1'b0;
    for (int index = 0; index < entry_total; index++) begin
      logic [39:0] address = {high, delta_address} + 40'(8 + 8 * index);
      if (block_has_error(address)) error_seen = 1'b1;
      if (!error_seen) begin
        element.draw = 1'b0;
        element.index = read_dword(address)[10:0];
        element.value = read_dword(address + 40'd4);
        element.block = 0;
        stream.push_back(element);
      end
    end

    // Argument records
    if (draw_total > 0) begin
      longint first = longint'({high, argument_address} >> 5);
      longint last = longint'(({high, argument_address} + 40'(4 * (int'(stride) * (draw_total - 1) + 5)) - 40'd1) >> 5);
      for (longint block = first; block <= last; block++) begin
        expect_block(40'(block) << 5);
        if ($urandom_range(0, 999) < error_percent) begin
          error_block[block] = 1;
          error_by_last[block] = $urandom_range(0, 1);
        end
      end
    end
    for (int record = 0; record < draw_total; record++) begin
      logic [39:0] address = {high, argument_address} + 40'(4 * int'(stride) * record);
      logic [31:0] dwords [5];
      for (int dword = 0; dword < 5; dword++) begin
        dwords[dword] = $urandom;
        if (dword < 2 && $urandom_range(0, 199) < cull_percent) dwords[dword] = 0;
        write_dword(address + 40'(4 * dword), dwords[dword]);
      end
    end
    for (int record = 0; record < draw_total; record++) begin
      logic [39:0] address = {high, argument_address} + 40'(4 * int'(stride) * record);
      logic [31:0] dwords [5];
      for (int dword = 0; dword < 5; dword++) dwords[dword] = read_dword(address + 40'(4 * dword));
      for (longint block = longint'({high, argument_address} >> 5); block <= longint'((address + 40'd16) >> 5); block++) begin
        if (error_block.exists(block)) error_seen = 1'b1;
      end
      if (!error_seen) begin
        if (dwords[0] == 0 || dwords[1] == 0) begin
          expected_culled++;
        end else begin
          element.draw = 1'b0;
          element.index = 11'h7FE;
          element.value = dwords[3];
          stream.push_back(element);
          element.index = 11'h7FF;
          element.value = dwords[4];
          stream.push_back(element);
          element.draw = 1'b1;
          element.arguments = {dwords[2], dwords[1], dwords[0]};
          element.block = longint'((address + 40'd16) >> 5);
          stream.push_back(element);
        end
      end
    end
    expected.push_back(stream);
  endfunction

  // Descriptor port
  int offer_index = 0;
  logic [7:0] high_setting = 8'h00;

  always @(posedge clk) begin
    if (reset) begin
      desc_valid <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        offer_index++;
        desc_valid <= 1'b0;
      end
      if ((!desc_valid || desc_ready) && offer_index < offers.size() && $urandom_range(0, 99) >= gap_percent) begin
        desc_valid <= 1'b1;
        desc_data <= offers[offer_index].data;
      end
    end
  end

  // Read fabric with a fixed or random delay and one beat a cycle
  typedef struct {
    logic [39:0] address;
    int          length;
    longint      due;
  } burst_t;

  burst_t bursts [$];
  int     beat_number;
  longint arrival [longint];
  longint last_due;

  always @(posedge clk) begin
    if (reset) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      beat_number = 0;
      last_due = 0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        burst_t burst;
        longint due;
        if (axi_araddr[4:0] != 0) fail("unaligned read address");
        if (axi_arlen > 15) fail("burst longer than 16 beats");
        if ((axi_araddr[11:0] + 40'(32 * (axi_arlen + 1)) - 1) > 40'hFFF) fail("burst crosses 4 KB");
        due = cycle + longint'($urandom_range(latency_minimum, latency_maximum));
        if (due < last_due) due = last_due;
        last_due = due;
        burst.address = axi_araddr;
        burst.length = int'(axi_arlen) + 1;
        burst.due = due;
        bursts.push_back(burst);
        for (int beat = 0; beat <= int'(axi_arlen); beat++) begin
          longint block;
          block = longint'(axi_araddr >> 5) + beat;
          if (read_blocks_seen.exists(block)) read_blocks_seen[block]++;
          else read_blocks_seen[block] = 1;
        end
      end
      axi_arready <= $urandom_range(0, 99) < arready_percent;
      if (bursts.size() != 0 && bursts[0].due <= cycle) begin
        longint block;
        bit     last;
        block = longint'(bursts[0].address >> 5) + beat_number;
        last = beat_number == bursts[0].length - 1;
        axi_rvalid <= 1'b1;
        axi_rdata <= read_block(block);
        axi_rresp <= 2'b00;
        axi_rlast <= last;
        if (error_block.exists(block)) begin
          if (error_by_last.exists(block) && error_by_last[block]) axi_rlast <= !last;
          else axi_rresp <= 2'b10;
        end
        arrival[block] = cycle + 1;
        if (last) begin
          void'(bursts.pop_front());
          beat_number = 0;
        end else begin
          beat_number++;
        end
      end else begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // State filter stand-in that returns credits
  longint credit_due [$];
  int     credits_out;
  int     descriptor_seen;
  int     element_seen;
  int     latency_worst;
  int     draws_seen;
  int     invalidates_requested;
  int     invalidates_taken;
  longint first_draw_cycle;
  longint last_draw_cycle;
  int     window_draws;
  longint east_busy;
  bit     delta_open;
  int     delta_writes;
  longint first_delta_cycle;
  longint last_delta_cycle;

  always @(posedge clk) begin
    if (reset) begin
      group_credit <= 1'b0;
      credits_out = 0;
    end else begin
      group_credit <= 1'b0;
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        group_credit <= 1'b1;
        credits_out--;
      end
      if (group_valid) begin
        longint due;
        int     beats;
        due = cycle + credit_delay + $urandom_range(0, credit_jitter);

        // Model the east half at one beat a cycle, where the first draw after
        // a descriptor's deltas needs a second beat to close the open run
        if (east_model != 0) begin
          beats = (group_kind == 2'd0 || group_kind == 2'd1) ? 1 : 0;
          if (group_kind == 2'd1 && delta_open) beats = 2;
          if (east_busy < due - beats) east_busy = due - beats;
          east_busy += beats;
          due = east_busy;
        end
        if (group_kind == 2'd0) delta_open = 1'b1;
        if (group_kind == 2'd1 || (group_last && group_kind != 2'd2)) delta_open = 1'b0;
        if (credit_due.size() != 0 && due <= credit_due[credit_due.size() - 1]) due = credit_due[credit_due.size() - 1] + 1;
        if (east_model != 0 && east_busy < due) east_busy = due;
        credit_due.push_back(due);
        credits_out++;
        if (credits_out > 16) fail("more than sixteen groups without credit");
        check_group();
      end
      seen_culled += int'(count_draws_culled);
    end
  end

  task automatic check_group();
    case (group_kind)
      2'd0: begin
        if (lane_valid == 0 || (lane_valid & (lane_valid + 1'b1)) != 0) fail("delta lanes not packed from lane 0");
        for (int later = 0; later < LANES; later++) begin
          for (int earlier = 0; earlier < later; earlier++) begin
            if (lane_valid[later] && bank_of(lane_index[later]) == bank_of(lane_index[earlier])
                && lane_index[later][10:1] != lane_index[earlier][10:1]) fail("bank conflict inside a group");
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_valid[lane]) begin
            check_element(1'b0, lane_index[lane], lane_value[lane], 96'd0);
            delta_writes++;
          end
        end
        if (first_delta_cycle == 0) first_delta_cycle = cycle;
        last_delta_cycle = cycle;
      end
      2'd1: begin
        if (lane_valid != LANES'(2'b11)) fail("draw lanes wrong");
        check_element(1'b0, lane_index[0], lane_value[0], 96'd0);
        check_element(1'b0, lane_index[1], lane_value[1], 96'd0);
        check_element(1'b1, 11'd0, 32'd0, draw_arguments);
      end
      2'd2: begin
        if (lane_valid != 0 || group_last) fail("invalidate marker carries lanes");
        invalidates_taken++;
        if (!invalidate_taken) fail("invalidate_taken not pulsed with the marker");
      end
      default: begin
        if (lane_valid != 0 || !group_last) fail("end group malformed");
      end
    endcase
    checks++;
    if (group_last && group_kind != 2'd2) begin
      if (descriptor_seen >= expected.size()) begin
        fail("group_last for a descriptor that does not exist");
      end else begin
        if (element_seen != expected[descriptor_seen].size()) begin
          fail($sformatf("descriptor %0d ended after %0d of %0d elements", descriptor_seen, element_seen, expected[descriptor_seen].size()));
        end
        descriptor_seen++;
        element_seen = 0;
      end
    end
  endtask

  task automatic check_element(bit draw, logic [10:0] index, logic [31:0] value, logic [95:0] arguments);
    element_t element;
    if (descriptor_seen >= expected.size() || element_seen >= expected[descriptor_seen].size()) begin
      fail("unexpected element");
      return;
    end
    element = expected[descriptor_seen][element_seen];
    if (element.draw != draw) begin
      fail($sformatf("descriptor %0d element %0d kind mismatch", descriptor_seen, element_seen));
    end else if (draw) begin
      int latency;
      if (element.arguments != arguments) fail($sformatf("descriptor %0d element %0d draw arguments mismatch", descriptor_seen, element_seen));
      latency = int'(cycle - arrival[element.block]);
      if (latency > latency_worst) latency_worst = latency;
      if (latency > latency_limit) fail($sformatf("draw latency %0d edges", latency));
      draws_seen++;
      if (first_draw_cycle == 0) first_draw_cycle = cycle;
      last_draw_cycle = cycle;
    end else if (element.index != index || element.value != value) begin
      fail($sformatf("descriptor %0d element %0d write %h=%h, expected %h=%h", descriptor_seen, element_seen, index, value, element.index, element.value));
    end
    element_seen++;
  endtask

  // Register block stand-in
  always @(posedge clk) begin
    if (reset) begin
      invalidate_request <= 1'b0;
    end else if (invalidate_request && invalidate_taken) begin
      invalidate_request <= 1'b0;
    end else if (!invalidate_request && $urandom_range(0, 999) < invalidate_percent) begin
      invalidate_request <= 1'b1;
      invalidates_requested++;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Run the scenario
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("descriptors=%d", descriptor_total));
    void'($value$plusargs("latency_min=%d", latency_minimum));
    void'($value$plusargs("latency_max=%d", latency_maximum));
    void'($value$plusargs("arready=%d", arready_percent));
    void'($value$plusargs("credit_delay=%d", credit_delay));
    void'($value$plusargs("credit_jitter=%d", credit_jitter));
    void'($value$plusargs("cull=%d", cull_percent));
    void'($value$plusargs("error=%d", error_percent));
    void'($value$plusargs("invalid=%d", invalid_percent));
    void'($value$plusargs("invalidate=%d", invalidate_percent));
    void'($value$plusargs("stride=%d", stride_fixed));
    void'($value$plusargs("draws=%d", draws_fixed));
    void'($value$plusargs("entries=%d", entries_fixed));
    void'($value$plusargs("conflict=%d", conflict_mode));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("exact=%d", exact));
    void'($value$plusargs("east_model=%d", east_model));
    void'($urandom(seed));
    cycle = 0;
    core_enable = 1'b1;
    core_address_high = 8'h00;
    repeat (6) @(posedge clk);
    reset = 1'b0;
    @(posedge clk);
  end

  // Build descriptors with the address bits they will be accepted with
  initial begin
    expected_culled = 0;
    seen_culled = 0;
    failures = 0;
    checks = 0;
    wait (!reset);
    for (int number = 0; number < descriptor_total; number++) begin
      while (offer_index < number) @(posedge clk);
      if ($urandom_range(0, 9) == 0) core_address_high = 8'($urandom_range(0, 3));
      make_descriptor(number, core_address_high);
    end
  end

  // Finish when every descriptor has ended and the units are idle
  initial begin
    longint limit;
    wait (!reset);
    limit = 400000;
    while (!(offer_index == descriptor_total && descriptor_seen == expected.size() && front_idle) && cycle < limit) @(posedge clk);
    repeat (10) @(posedge clk);
    if (cycle >= limit) fail($sformatf("timed out with %0d of %0d descriptors done", descriptor_seen, expected.size()));
    foreach (read_blocks_expected[block]) begin
      if (read_blocks_expected[block] != 0 && (!read_blocks_seen.exists(block) || read_blocks_seen[block] < read_blocks_expected[block])) begin
        fail($sformatf("block %h read %0d times, expected %0d", block, read_blocks_seen.exists(block) ? read_blocks_seen[block] : 0, read_blocks_expected[block]));
      end
    end
    foreach (read_blocks_seen[block]) begin
      if (!read_blocks_expected.exists(block) || read_blocks_seen[block] > read_blocks_expected[block] + 1) begin
        fail($sformatf("block %h read %0d times, not expected", block, read_blocks_seen[block]));
      end
    end
    if (seen_culled != expected_culled) fail($sformatf("culled %0d, expected %0d", seen_culled, expected_culled));
    if (invalidates_taken != invalidates_requested && invalidate_request == 1'b0) fail("invalidate count mismatch");
    $display("RESULT lanes=%0d seed=%0d descriptors=%0d groups=%0d draws=%0d worst_latency=%0d cycles=%0d draw_span=%0d delta_writes=%0d delta_span=%0d invalidates=%0d failures=%0d",
             LANES, seed, expected.size(), checks, draws_seen, latency_worst, cycle, last_draw_cycle - first_draw_cycle,
             delta_writes, last_delta_cycle - first_delta_cycle, invalidates_taken, failures);
    $finish;
  end

endmodule
