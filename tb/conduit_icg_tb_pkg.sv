// Conduit-ICG bench package
package conduit_icg_tb_pkg;

  localparam int LATENCY_LIMIT = 16;
  localparam int ERROR_LIMIT = 500;
  localparam int ERROR_PRINT_LIMIT = 40;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_HELD_LOW} ready_mode_t;

  int error_count = 0;
  longint core_cycle = 0;

  // Report a check failure
  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) $display("ERROR core cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic logic [34:0] block_of(logic [7:0] high, logic [31:0] address);
    return {high, address[31:5]};
  endfunction

  function automatic logic [39:0] address_of(logic [34:0] block);
    return {block, 5'b0};
  endfunction

  // Beat parsing
  typedef struct {
    bit well_formed;
    int packets;
    int values;
    int draws;
    string problem;
  } parsed_beat_t;

  function automatic parsed_beat_t parse_beat(logic [255:0] beat);
    parsed_beat_t result;
    int position;
    logic [31:0] header;
    int count;

    result.well_formed = 1;
    position = 0;
    while (position < 8) begin
      header = beat[32*position +: 32];
      if (header == 32'h0) break;
      if (header[31:24] == 8'h01) begin
        count = int'(header[23:16]);
        if (count < 1 || count > 7 || header[15:11] != 5'd0) begin
          result.problem = $sformatf("bad SET_REGISTERS header %08h in dword %0d", header, position);
          result.well_formed = 0;
          return result;
        end
        if (position + 1 + count > 8) begin
          result.problem = $sformatf("SET_REGISTERS in dword %0d crosses the beat", position);
          result.well_formed = 0;
          return result;
        end
        if (int'(header[10:0]) + count - 1 > 'h7FF) begin
          result.problem = $sformatf("SET_REGISTERS at %03h runs past register 0x7FF", header[10:0]);
          result.well_formed = 0;
          return result;
        end
        result.values += count;
        position += 1 + count;
      end else if (header == 32'h0200_0000) begin
        if (position + 4 > 8) begin
          result.problem = $sformatf("DRAW_INDEXED in dword %0d crosses the beat", position);
          result.well_formed = 0;
          return result;
        end
        result.draws++;
        position += 4;
        result.packets++;
        break;
      end else begin
        result.problem = $sformatf("unknown packet header %08h in dword %0d", header, position);
        result.well_formed = 0;
        return result;
      end
      result.packets++;
    end

    // Check the NOP tail
    for (int j = position; j < 8; j++) begin
      if (beat[32*j +: 32] != 32'h0) begin
        result.problem = $sformatf("dword %0d follows the last packet or a draw", j);
        result.well_formed = 0;
        return result;
      end
    end
    if (result.packets == 0) begin
      result.problem = "beat holds no packet";
      result.well_formed = 0;
    end
    return result;
  endfunction

  function automatic string describe_beat(logic [255:0] beat);
    string text;
    int position;
    logic [31:0] header;
    int count;

    text = "";
    position = 0;
    while (position < 8) begin
      header = beat[32*position +: 32];
      if (header == 32'h0) begin
        text = {text, " NOP"};
        position++;
      end else if (header[31:24] == 8'h01 && header[23:16] >= 1 && header[23:16] <= 7) begin
        count = int'(header[23:16]);
        text = {text, $sformatf(" SET[%03h]", header[10:0])};
        for (int v = 0; v < count && position + 1 + v < 8; v++)
          text = {text, $sformatf(" %08h", beat[32*(position+1+v) +: 32])};
        position += 1 + count;
      end else if (header == 32'h0200_0000 && position <= 4) begin
        text = {text, $sformatf(" DRAW %0d %0d %0d", beat[32*(position+1) +: 32],
                                beat[32*(position+2) +: 32], beat[32*(position+3) +: 32])};
        position += 4;
      end else begin
        text = {text, $sformatf(" ?%08h", header)};
        position++;
      end
    end
    return text;
  endfunction

  // Memory image and read bookkeeping
  class memory_image;
    logic [255:0] data [logic [34:0]];
    byte error_kind [logic [34:0]];
    int mandatory [logic [34:0]];
    int optional [logic [34:0]];
    longint read_cycle [logic [34:0]];
    longint request_cycle [logic [34:0]];
    bit dirty [logic [34:0]];
    bit error_seen;

    function void write_dword(logic [7:0] high, logic [31:0] address, logic [31:0] value);
      logic [34:0] block;
      logic [255:0] line;

      block = block_of(high, address);
      // Fill the rest of a new block with junk, as memory around the buffers never holds zeros
      if (data.exists(block)) line = data[block];
      else for (int j = 0; j < 8; j++) line[32*j +: 32] = $urandom;
      line[32*address[4:2] +: 32] = value;
      data[block] = line;
      dirty[block] = 1;
    endfunction

    function logic [31:0] read_dword(logic [7:0] high, logic [31:0] address);
      logic [34:0] block;

      block = block_of(high, address);
      if (!data.exists(block)) return 32'h0;
      return data[block][32*address[4:2] +: 32];
    endfunction

    // Mark an error beat (1 response, 2 wrong rlast)
    function void set_error(logic [34:0] block, byte kind);
      error_kind[block] = kind;
      $display("STIM ERROR %010h", address_of(block));
    endfunction

    function bit is_error(logic [34:0] block);
      if (!error_kind.exists(block)) return 0;
      return error_kind[block] != 0;
    endfunction

    // Print every block filled since the last call
    function void publish();
      foreach (dirty[block])
        $display("STIM MEM %010h %064h", address_of(block), data[block]);
      dirty.delete();
    endfunction

    // Take one block of a burst against the expected reads
    function bit claim(logic [34:0] block);
      if (mandatory.exists(block)) begin
        mandatory[block]--;
        if (mandatory[block] == 0) mandatory.delete(block);
        return 1;
      end
      if (optional.exists(block)) begin
        optional[block]--;
        if (optional[block] == 0) optional.delete(block);
        return 1;
      end
      return 0;
    endfunction

    function int reads_owed();
      int total;

      total = 0;
      foreach (mandatory[block]) total += mandatory[block];
      return total;
    endfunction

    function void forget_reads();
      mandatory.delete();
      optional.delete();
    endfunction
  endclass

  // Stream items
  typedef enum byte {ITEM_DELTA, ITEM_BASE, ITEM_DRAW, ITEM_CULL, ITEM_END} item_kind_t;

  typedef struct {
    item_kind_t kind;
    logic [10:0] index;
    logic [31:0] value;
    logic [31:0] index_count;
    logic [31:0] instance_count;
    logic [31:0] first_index;
  } item_t;

  // Beats received at the command port
  class beat_log;
    logic [255:0] beats[$];
    longint cycles[$];
    int values[$];
    int draws[$];

    function void clear();
      beats.delete();
      cycles.delete();
      values.delete();
      draws.delete();
    endfunction
  endclass

  // Filter, coalescer and packer from the interface
  class reference_model;
    beat_log log;
    logic [31:0] shadow_value [2048];
    bit shadow_valid [2048];

    logic [31:0] beat [8];
    int used;
    int open_last_item;

    bit run_open;
    int run_first;
    int run_count;
    int run_last_item;
    logic [31:0] run_values [7];

    int base_count;
    int base_first;
    logic [31:0] base_values [2];

    int position;
    int emitted;
    int target_beat;
    int target_last_item;

    bit failed;
    int fail_beat;
    logic [255:0] fail_expected;

    int unsigned writes_emitted;
    int unsigned writes_dropped;
    int unsigned draws_emitted;
    int unsigned draws_culled;
    int unsigned descriptors_done;

    function new(beat_log log);
      this.log = log;
      foreach (shadow_valid[r]) begin
        shadow_valid[r] = 0;
        shadow_value[r] = '0;
      end
      foreach (beat[j]) beat[j] = '0;
      target_beat = -1;
      target_last_item = -1;
      open_last_item = -1;
    endfunction

    function reference_model copy();
      reference_model other;

      other = new(log);
      other.shadow_value = shadow_value;
      other.shadow_valid = shadow_valid;
      other.beat = beat;
      other.used = used;
      other.open_last_item = open_last_item;
      other.run_open = run_open;
      other.run_first = run_first;
      other.run_count = run_count;
      other.run_last_item = run_last_item;
      other.run_values = run_values;
      other.base_count = base_count;
      other.base_first = base_first;
      other.base_values = base_values;
      other.position = position;
      other.emitted = emitted;
      other.target_beat = target_beat;
      other.target_last_item = target_last_item;
      other.failed = failed;
      other.fail_beat = fail_beat;
      other.fail_expected = fail_expected;
      other.writes_emitted = writes_emitted;
      other.writes_dropped = writes_dropped;
      other.draws_emitted = draws_emitted;
      other.draws_culled = draws_culled;
      other.descriptors_done = descriptors_done;
      return other;
    endfunction

    function void invalidate();
      foreach (shadow_valid[r]) shadow_valid[r] = 0;
    endfunction

    function bit check_write(int index, logic [31:0] value);
      bit changed;

      changed = !shadow_valid[index] || shadow_value[index] != value;
      shadow_valid[index] = 1;
      shadow_value[index] = value;
      if (changed) writes_emitted++;
      else writes_dropped++;
      return changed;
    endfunction

    function void emit();
      logic [255:0] word;

      for (int j = 0; j < 8; j++) word[32*j +: 32] = beat[j];
      if (emitted == target_beat) target_last_item = open_last_item;
      if (emitted < log.beats.size()) begin
        if (log.beats[emitted] !== word && !failed) begin
          failed = 1;
          fail_beat = emitted;
          fail_expected = word;
        end
      end
      emitted++;
      used = 0;
      foreach (beat[j]) beat[j] = '0;
    endfunction

    function void make_room(int size);
      if (used + size > 8) emit();
    endfunction

    function void place_set(int first, int count, logic [31:0] values [7], int last_item);
      make_room(1 + count);
      beat[used] = {8'h01, 8'(count), 5'd0, 11'(first)};
      for (int v = 0; v < count; v++) beat[used + 1 + v] = values[v];
      used += 1 + count;
      open_last_item = last_item;
      if (used == 8) emit();
    endfunction

    function void close_run();
      if (run_open) place_set(run_first, run_count, run_values, run_last_item);
      run_open = 0;
    endfunction

    function void step(item_t item);
      logic [31:0] values [7];

      case (item.kind)
        ITEM_DELTA: begin
          if (check_write(item.index, item.value)) begin
            if (run_open && int'(item.index) == run_first + run_count && run_count < 7) begin
              run_values[run_count] = item.value;
              run_count++;
            end else begin
              close_run();
              run_open = 1;
              run_first = item.index;
              run_count = 1;
              run_values[0] = item.value;
            end
            run_last_item = position;
          end
        end

        ITEM_BASE: begin
          close_run();
          if (check_write(item.index, item.value)) begin
            if (base_count == 0) base_first = item.index;
            base_values[base_count] = item.value;
            base_count++;
          end
        end

        ITEM_DRAW: begin
          close_run();
          if (base_count > 0) begin
            values[0] = base_values[0];
            values[1] = base_values[1];
            place_set(base_first, base_count, values, position);
            base_count = 0;
          end
          make_room(4);
          beat[used] = 32'h0200_0000;
          beat[used + 1] = item.index_count;
          beat[used + 2] = item.instance_count;
          beat[used + 3] = item.first_index;
          used += 4;
          open_last_item = position;
          draws_emitted++;
          emit();
        end

        ITEM_CULL: draws_culled++;

        ITEM_END: begin
          close_run();
          if (used > 0) emit();
          descriptors_done++;
        end
      endcase
      position++;
    endfunction
  endclass

  // Scoreboard for one core reset segment at a time
  class scoreboard;
    memory_image image;
    beat_log log;
    item_t items[$];
    int invalidate_beats[$];
    int invalidate_limit[$];
    logic [34:0] draw_blocks[$];
    int draw_descriptors[$];
    int descriptors_accepted;
    int invalid_accepted;
    bit invalid_seen;

    reference_model result;
    reference_model closest;
    int closest_matched;

    longint draw_cycles[$];
    int draw_owners[$];
    int latency_max;
    int latency_count;
    int latency_over;
    string latency_worst;

    function new(memory_image image);
      this.image = image;
      log = new();
      latency_max = -1;
    endfunction

    // Start a new latency measurement
    function void clear_latency();
      latency_max = -1;
      latency_count = 0;
      latency_over = 0;
      latency_worst = "";
    endfunction

    // Count, header, entries and records are separate requests, so a block shared by two of them is owed once for each
    function void mandatory_read(logic [34:0] block);
      if (image.mandatory.exists(block)) image.mandatory[block]++;
      else image.mandatory[block] = 1;
    endfunction

    function void optional_read(logic [34:0] block);
      if (image.optional.exists(block)) image.optional[block]++;
      else image.optional[block] = 1;
    endfunction

    // Expand one accepted descriptor into stream items and reads
    function void accept(logic [127:0] descriptor, logic [7:0] high);
      logic [31:0] argument_address;
      logic [31:0] count_address;
      logic [31:0] delta_address;
      int unsigned maximum;
      int unsigned stride;
      longint unsigned count;
      longint unsigned draws;
      longint unsigned entries;
      longint first_error;
      longint span;
      longint relative;
      bit discard;
      logic [34:0] block;
      logic [31:0] address;
      logic [31:0] header;
      logic [31:0] record [5];
      item_t item;
      int descriptor_number;

      argument_address = descriptor[31:0];
      count_address = descriptor[63:32];
      delta_address = descriptor[95:64];
      maximum = descriptor[111:96];
      stride = descriptor[119:112];
      descriptor_number = descriptors_accepted + invalid_accepted;

      // Drop invalid descriptors
      if (argument_address[1:0] != 0 || count_address[1:0] != 0 || delta_address[2:0] != 0 ||
          stride < 5 || descriptor[127:120] != 0) begin
        invalid_accepted++;
        invalid_seen = 1;
        return;
      end
      descriptors_accepted++;

      // Count
      block = block_of(high, count_address);
      mandatory_read(block);
      if (image.is_error(block)) draws = 0;
      else begin
        count = image.read_dword(high, count_address);
        draws = count < maximum ? count : maximum;
      end

      // Header
      block = block_of(high, delta_address);
      mandatory_read(block);
      if (image.is_error(block)) entries = 0;
      else begin
        header = image.read_dword(high, delta_address);
        entries = header[15:0];
      end

      // Entries up to the first error beat
      discard = 0;
      if (entries > 0) begin
        span = (delta_address & 31) + 8 * entries + 7;
        first_error = -1;
        for (longint j = ((delta_address & 31) + 8) / 32; j <= span / 32; j++) begin
          block = block_of(high, delta_address + 32'(32 * j));
          if (first_error < 0 && image.is_error(block)) first_error = j;
          if (first_error >= 0 && j > first_error) optional_read(block);
          else mandatory_read(block);
        end
        for (longint e = 0; e < entries; e++) begin
          relative = ((delta_address & 31) + 8 + 8 * e) / 32;
          if (first_error >= 0 && relative >= first_error) begin
            discard = 1;
            break;
          end
          address = delta_address + 32'(8 + 8 * e);
          item.kind = ITEM_DELTA;
          item.index = image.read_dword(high, address)[10:0];
          item.value = image.read_dword(high, address + 4);
          items.push_back(item);
        end
      end

      // Records up to the first error beat
      if (draws > 0) begin
        span = (argument_address & 31) + 4 * (stride * (draws - 1) + 5) - 1;
        first_error = -1;
        for (longint j = 0; j <= span / 32; j++) begin
          block = block_of(high, argument_address + 32'(32 * j));
          if (first_error < 0 && image.is_error(block)) first_error = j;
          if (discard || (first_error >= 0 && j > first_error)) optional_read(block);
          else mandatory_read(block);
        end
        for (longint i = 0; i < draws && !discard; i++) begin
          relative = ((argument_address & 31) + 4 * stride * i + 19) / 32;
          if (first_error >= 0 && relative >= first_error) break;
          address = argument_address + 32'(4 * stride * i);
          for (int w = 0; w < 5; w++) record[w] = image.read_dword(high, address + 32'(4 * w));
          if (record[0] == 0 || record[1] == 0) begin
            item.kind = ITEM_CULL;
            items.push_back(item);
            continue;
          end
          item.kind = ITEM_BASE;
          item.index = 11'h7FE;
          item.value = record[3];
          items.push_back(item);
          item.index = 11'h7FF;
          item.value = record[4];
          items.push_back(item);
          item.kind = ITEM_DRAW;
          item.index_count = record[0];
          item.instance_count = record[1];
          item.first_index = record[2];
          items.push_back(item);
          draw_blocks.push_back(block_of(high, address + 16));
          draw_descriptors.push_back(descriptor_number);
        end
      end

      item.kind = ITEM_END;
      items.push_back(item);
    endfunction

    // Take one beat from the command port
    function void receive(logic [255:0] beat, longint cycle, bit check_latency);
      parsed_beat_t parsed;
      logic [34:0] block;
      int latency;

      parsed = parse_beat(beat);
      if (!parsed.well_formed)
        fail($sformatf("beat %0d does not parse: %s (%064h)", log.beats.size(), parsed.problem, beat));
      log.beats.push_back(beat);
      log.cycles.push_back(cycle);
      log.values.push_back(parsed.values);
      log.draws.push_back(parsed.draws);
      $display("BEAT %064h", beat);

      // Measure draw latency
      for (int d = 0; d < parsed.draws; d++) begin
        if (draw_blocks.size() == 0) begin
          fail($sformatf("beat %0d holds a draw that no accepted record gives", log.beats.size() - 1));
          continue;
        end
        block = draw_blocks.pop_front();
        draw_cycles.push_back(cycle);
        draw_owners.push_back(draw_descriptors.pop_front());
        if (!image.read_cycle.exists(block)) begin
          fail($sformatf("draw sent before its record block %010h was read", address_of(block)));
          continue;
        end
        latency = int'(cycle - image.read_cycle[block]);
        latency_count++;
        if (latency > LATENCY_LIMIT) latency_over++;
        if (latency > latency_max) begin
          latency_max = latency;
          latency_worst = $sformatf("draw %0d of descriptor %0d, record block %010h read at cycle %0d, draw at cycle %0d",
                                    draw_cycles.size() - 1, draw_owners[$], address_of(block),
                                    image.read_cycle[block], cycle);
        end
        if (check_latency && latency > LATENCY_LIMIT)
          fail($sformatf("draw %0d of descriptor %0d: latency %0d cycles, the limit is %0d (record block %010h read at cycle %0d)",
                         draw_cycles.size() - 1, draw_owners[$], latency, LATENCY_LIMIT, address_of(block),
                         image.read_cycle[block]));
      end
    endfunction

    // Record a shadow invalidate request and its acknowledge
    function void invalidate_requested();
      invalidate_beats.push_back(log.beats.size());
    endfunction

    function void invalidate_acknowledged();
      invalidate_limit.push_back(items.size());
    endfunction

    function void run_items(reference_model model, int stop);
      while (model.position < stop && model.position < items.size())
        model.step(items[model.position]);
    endfunction

    function bit judge(reference_model model, bit exact);
      int matched;

      matched = model.failed ? model.fail_beat : model.emitted;
      if (!model.failed && model.emitted >= log.beats.size() &&
          (!exact || model.emitted == log.beats.size())) return 1;
      if (closest == null || matched > closest_matched) begin
        closest = model;
        closest_matched = matched;
      end
      return 0;
    endfunction

    // Try every invalidate point within its bounds
    function bit search(reference_model start, int level, bit exact);
      reference_model base;
      reference_model trial;
      int low;
      int high;

      if (level == invalidate_beats.size()) begin
        trial = start.copy();
        run_items(trial, items.size());
        if (judge(trial, exact)) begin
          result = trial;
          return 1;
        end
        return 0;
      end

      // Every item up to the last one placed in a beat taken before the request was checked before the invalidate, dropped writes among them included.
      base = start.copy();
      low = start.position;
      if (invalidate_beats[level] > 0) begin
        base.target_beat = invalidate_beats[level] - 1;
        while (base.emitted < invalidate_beats[level] && base.position < items.size())
          base.step(items[base.position]);
        if (base.target_last_item + 1 > low) low = base.target_last_item + 1;
      end
      high = level < invalidate_limit.size() ? invalidate_limit[level] : items.size();
      if (high < low) high = low;

      base = start.copy();
      run_items(base, low);
      // A draw's two base writes are checked together, so no invalidate point falls between them
      for (int k = low; k <= high; k++) begin
        if (base.failed) break;
        if (!(k < items.size() && items[k].kind == ITEM_BASE && items[k].index == 11'h7FF)) begin
          trial = base.copy();
          trial.invalidate();
          if (search(trial, level + 1, exact)) return 1;
        end
        if (k < items.size()) base.step(items[k]);
      end
      void'(judge(base, exact));
      return 0;
    endfunction

    // Compare the received stream with the prediction
    function bit check(bit exact, string label);
      reference_model start;
      longint cycle;

      result = null;
      closest = null;
      closest_matched = -1;
      start = new(log);
      if (search(start, 0, exact)) begin
        $display("check %s: %0d beats match the prediction (%0d items, %0d invalidates)",
                 label, log.beats.size(), items.size(), invalidate_beats.size());
        return 1;
      end
      if (closest.failed) begin
        cycle = log.cycles[closest.fail_beat];
        fail($sformatf("%s: beat %0d accepted at cycle %0d differs from the prediction", label,
                       closest.fail_beat, cycle));
        $display("  expected %064h :%s", closest.fail_expected, describe_beat(closest.fail_expected));
        $display("  received %064h :%s", log.beats[closest.fail_beat],
                 describe_beat(log.beats[closest.fail_beat]));
      end else if (closest.emitted < log.beats.size()) begin
        fail($sformatf("%s: %0d beats received, only %0d predicted; first extra at cycle %0d",
                       label, log.beats.size(), closest.emitted, log.cycles[closest.emitted]));
        $display("  received %064h :%s", log.beats[closest.emitted],
                 describe_beat(log.beats[closest.emitted]));
      end else begin
        fail($sformatf("%s: %0d beats predicted, %0d received", label, closest.emitted,
                       log.beats.size()));
      end
      return 0;
    endfunction

    // Start a new segment after a core reset
    function void restart();
      items.delete();
      invalidate_beats.delete();
      invalidate_limit.delete();
      draw_blocks.delete();
      draw_descriptors.delete();
      log.clear();
      descriptors_accepted = 0;
      invalid_accepted = 0;
      invalid_seen = 0;
      draw_cycles.delete();
      draw_owners.delete();
      image.forget_reads();
      image.error_seen = 0;
    endfunction
  endclass

  // Buffer layout and descriptor building
  class stimulus;
    memory_image image;
    logic [31:0] next_free [256];
    logic [31:0] entry_index[$];
    logic [31:0] entry_value[$];
    logic [159:0] records[$];
    int draw_serial;
    bit random_reserved = 1;
    int no_entry_percent = 0;
    int no_record_percent = 0;

    function new(memory_image image);
      this.image = image;
      foreach (next_free[high]) next_free[high] = 32'h0010_0000 + 32'(high) * 32'h0001_0000;
    endfunction

    function logic [31:0] allocate(logic [7:0] high, int bytes, int align);
      logic [31:0] address;

      address = next_free[high] + 32'($urandom % 4) * 32'(align);
      address = address & ~32'(align - 1);
      next_free[high] = address + 32'(bytes) + 32'h40;
      return address;
    endfunction

    function void add_entry(int index, logic [31:0] value);
      entry_index.push_back(32'(index));
      entry_value.push_back(value);
    endfunction

    function void add_record(logic [31:0] index_count, logic [31:0] instance_count,
                             logic [31:0] first_index, logic [31:0] vertex_offset,
                             logic [31:0] first_instance);
      records.push_back({first_instance, vertex_offset, first_index, instance_count, index_count});
    endfunction

    // Add draws whose base registers both change
    function void add_draws(int count, int cull_percent = 0);
      for (int i = 0; i < count; i++) begin
        draw_serial++;
        if (cull_percent > 0 && ($urandom % 100) < cull_percent)
          add_record(($urandom % 2 != 0) ? 32'h0 : 32'(1 + $urandom % 900), ($urandom % 2 != 0) ? 32'h0 : 32'h1,
                     $urandom, $urandom, $urandom);
        else
          add_record(32'(3 + $urandom % 3000), 32'(1 + $urandom % 4), $urandom % 65536,
                     32'(draw_serial * 7), 32'(draw_serial * 3 + 1));
      end
    endfunction

    // Write the pending entries and records to memory and return the descriptor
    function logic [127:0] build(logic [7:0] high, logic [31:0] count_value, int maximum, int stride,
                                 logic [31:0] argument_address = 0, logic [31:0] count_address = 0,
                                 logic [31:0] delta_address = 0);
      int entries;
      logic [31:0] address;

      entries = entry_index.size();
      if (count_address == 0) count_address = allocate(high, 4, 4);
      if (delta_address == 0) delta_address = allocate(high, 8 + 8 * entries, 8);
      if (argument_address == 0) argument_address = allocate(high, 4 * stride * records.size() + 4, 4);

      image.write_dword(high, count_address, count_value);
      image.write_dword(high, delta_address, {random_reserved ? 16'($urandom) : 16'h0, 16'(entries)});
      image.write_dword(high, delta_address + 4, random_reserved ? $urandom : 32'h0);
      for (int e = 0; e < entries; e++) begin
        address = delta_address + 32'(8 + 8 * e);
        image.write_dword(high, address, {random_reserved ? 21'($urandom) : 21'h0, entry_index[e][10:0]});
        image.write_dword(high, address + 4, entry_value[e]);
      end
      for (int i = 0; i < records.size(); i++) begin
        address = argument_address + 32'(4 * stride * i);
        for (int w = 0; w < stride; w++)
          image.write_dword(high, address + 32'(4 * w), w < 5 ? records[i][32*w +: 32] : $urandom);
      end
      image.publish();
      entry_index.delete();
      entry_value.delete();
      records.delete();
      return {8'h00, 8'(stride), 16'(maximum), delta_address, count_address, argument_address};
    endfunction

    // Place a buffer at a byte offset after a 32-byte boundary
    function logic [31:0] place(logic [7:0] high, int bytes, int offset);
      return allocate(high, bytes + offset, 32) + 32'(offset);
    endfunction

    // Write the pending entries and records with each buffer at the given offset
    function logic [127:0] build_placed(logic [7:0] high, logic [31:0] count_value, int maximum, int stride,
                                        int argument_offset, int delta_offset, int count_offset);
      logic [31:0] argument_address;
      logic [31:0] delta_address;
      logic [31:0] count_address;

      argument_address = place(high, 4 * stride * records.size() + 4, argument_offset);
      delta_address = place(high, 8 + 8 * entry_index.size(), delta_offset);
      count_address = place(high, 4, count_offset);
      return build(high, count_value, maximum, stride, argument_address, count_address, delta_address);
    endfunction

    // Random deltas, up to cull_limit percent of the records culled, and random buffer offsets
    function logic [127:0] mixed_descriptor(logic [7:0] high, int max_draws, int max_entries, int stride_limit,
                                            int cull_limit, int pool);
      int entries;
      int draws;
      int stride;
      int first;
      int cull;
      logic [31:0] count;
      int maximum;

      entries = ($urandom % 100) < no_entry_percent ? 0 : $urandom % (max_entries + 1);
      first = $urandom % 2048;
      for (int e = 0; e < entries; e++) begin
        case ($urandom % 5)
          0: add_entry((first + e) % 2048, $urandom % 4);
          1: add_entry($urandom % pool, $urandom % 3);
          2: add_entry(12'h7F0 + $urandom % 16, $urandom);
          3: add_entry(128 * ($urandom % 16), $urandom);
          default: add_entry($urandom % 2048, $urandom);
        endcase
      end
      draws = ($urandom % 100) < no_record_percent ? 0 : $urandom % (max_draws + 1);
      stride = 5 + $urandom % (stride_limit - 4);
      cull = $urandom % (cull_limit + 1);
      for (int i = 0; i < draws; i++) begin
        if (($urandom % 100) < cull)
          add_record(($urandom % 2 != 0) ? 32'h0 : 32'(1 + $urandom % 900), ($urandom % 2 != 0) ? 32'h0 : 32'h1,
                     $urandom, $urandom, $urandom);
        else if ($urandom % 3 == 0)
          add_record(32'(1 + $urandom % 99), 1, 0, $urandom % 4, $urandom % 2);
        else begin
          draw_serial++;
          add_record(32'(1 + $urandom % 999), 32'(1 + $urandom % 3), $urandom % 999,
                     32'(draw_serial), $urandom % 3);
        end
      end
      count = draws + $urandom % 3;
      maximum = draws + $urandom % 2;
      case ($urandom % 8)
        0: count = 0;
        1: maximum = 0;
        2: count = 32'hFFFF_FFFF - $urandom % 256;
        default: ;
      endcase
      return build_placed(high, count, maximum, stride, 4 * ($urandom % 8), 8 * ($urandom % 4), 4 * ($urandom % 8));
    endfunction

    // Random deltas from a small pool, culls and repeated base values
    function logic [127:0] random_descriptor(logic [7:0] high, int max_draws, int max_entries,
                                             int stride_limit, int pool);
      int entries;
      int draws;
      int stride;
      int first;

      entries = $urandom % (max_entries + 1);
      first = $urandom % 2048;
      for (int e = 0; e < entries; e++) begin
        case ($urandom % 4)
          0: add_entry((first + e) % 2048, $urandom % 4);
          1: add_entry($urandom % pool, $urandom % 3);
          2: add_entry(12'h7F0 + $urandom % 16, $urandom);
          default: add_entry($urandom % 2048, $urandom);
        endcase
      end
      draws = $urandom % (max_draws + 1);
      stride = 5 + $urandom % (stride_limit - 4);
      for (int i = 0; i < draws; i++) begin
        if ($urandom % 6 == 0)
          add_record(0, $urandom % 3, $urandom, $urandom, $urandom);
        else if ($urandom % 3 == 0)
          add_record(32'(1 + $urandom % 99), 1, 0, $urandom % 4, $urandom % 2);
        else begin
          draw_serial++;
          add_record(32'(1 + $urandom % 999), 32'(1 + $urandom % 3), $urandom % 999,
                     32'(draw_serial), $urandom % 3);
        end
      end
      return build(high, draws + $urandom % 3, draws + $urandom % 2, stride);
    endfunction
  endclass

endpackage
