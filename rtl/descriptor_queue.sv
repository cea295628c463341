// Descriptor queue

module descriptor_queue (
  input  logic         clk,
  input  logic         reset,

  input  logic         core_enable,
  input  logic [7:0]   core_address_high,
  output logic         event_invalid_descriptor,

  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,

  input  logic         result_valid,
  input  logic         result_header,
  input  logic [2:0]   result_slot,
  input  logic [31:0]  result_value,
  input  logic         result_error,

  output logic         lookahead_valid,
  output logic [2:0]   lookahead_slot,
  output logic [7:0]   lookahead_address_high,
  output logic [31:2]  lookahead_count_address,
  output logic [31:3]  lookahead_delta_address,
  input  logic         lookahead_advance,

  output logic         fetch_valid,
  output logic [2:0]   fetch_slot,
  output logic [7:0]   fetch_address_high,
  output logic [31:3]  fetch_delta_address,
  output logic [15:0]  fetch_entries,
  output logic [31:2]  fetch_argument_address,
  output logic [15:0]  fetch_draws,
  output logic [7:0]   fetch_stride,
  input  logic         fetch_advance,

  output logic         retire_valid,
  output logic [15:0]  retire_entries,
  output logic [15:0]  retire_draws,
  output logic [1:0]   retire_delta_slot,
  output logic [2:0]   retire_argument_offset,
  output logic [7:0]   retire_stride,
  output logic         retire_next_valid,
  output logic [15:0]  retire_next_entries,
  output logic [15:0]  retire_next_draws,
  output logic [1:0]   retire_next_delta_slot,
  output logic [2:0]   retire_next_argument_offset,
  output logic [7:0]   retire_next_stride,
  input  logic         retire_advance,

  output logic         queue_empty
);

  logic         staged_valid;
  logic [127:0] staged_data;
  logic [7:0]   staged_high;
  logic         staged_legal;
  logic         write_entry;
  logic         accept;
  logic         space_available;

  logic [3:0]   write_pointer;
  logic [3:0]   lookahead_pointer;
  logic [3:0]   fetch_pointer;
  logic [3:0]   retire_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   fetch_pointer_next;
  logic [3:0]   retire_pointer_next;
  logic [3:0]   retire_after_next;
  logic [3:0]   occupancy_next;

  logic [7:0][31:2] argument_address;
  logic [7:0][31:2] count_address;
  logic [7:0][31:3] delta_address;
  logic [7:0][15:0] maximum_draws;
  logic [7:0][7:0] stride;
  logic [7:0][7:0] address_high;
  logic [7:0][15:0] draws;
  logic [7:0][15:0] entries;
  logic [7:0]   count_done;
  logic [7:0]   header_done;

  logic [15:0]  bounded_count;

  // Port handshake
  assign desc_ready = space_available && core_enable;
  assign accept = desc_valid && desc_ready;

  // Stage the accepted descriptor with its address bits
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      staged_data <= desc_data;
      staged_high <= core_address_high;
    end
  end

  // Check the descriptor rules
  assign staged_legal = (staged_data[1:0] == 2'b00)
                     && (staged_data[33:32] == 2'b00)
                     && (staged_data[66:64] == 3'b000)
                     && (staged_data[119:112] >= 8'd5)
                     && (staged_data[127:120] == 8'h00);
  assign write_entry = staged_valid && staged_legal;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_invalid_descriptor <= 1'b0;
    end else begin
      event_invalid_descriptor <= staged_valid && !staged_legal;
    end
  end

  // Advance the pointers
  assign write_pointer_next = write_pointer + {3'b000, write_entry};
  assign fetch_pointer_next = fetch_pointer + {3'b000, fetch_advance};
  assign retire_pointer_next = retire_pointer + {3'b000, retire_advance};
  assign retire_after_next = retire_pointer_next + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      lookahead_pointer <= 4'd0;
      fetch_pointer <= 4'd0;
      retire_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer_next;
      lookahead_pointer <= lookahead_pointer + {3'b000, lookahead_advance};
      fetch_pointer <= fetch_pointer_next;
      retire_pointer <= retire_pointer_next;
    end
  end

  // Keep one entry for the staged descriptor
  assign occupancy_next = write_pointer_next - retire_pointer_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      space_available <= 1'b0;
    end else begin
      space_available <= ({1'b0, occupancy_next} + {4'd0, accept}) < 5'd8;
    end
  end

  // Store descriptor fields
  always_ff @(posedge clk) begin
    if (write_entry) begin
      argument_address[write_pointer[2:0]] <= staged_data[31:2];
      count_address[write_pointer[2:0]] <= staged_data[63:34];
      delta_address[write_pointer[2:0]] <= staged_data[95:67];
      maximum_draws[write_pointer[2:0]] <= staged_data[111:96];
      stride[write_pointer[2:0]] <= staged_data[119:112];
      address_high[write_pointer[2:0]] <= staged_high;
    end
  end

  // Bound the returned count by the maximum
  assign bounded_count = (result_value[31:16] != 16'd0 || result_value[15:0] > maximum_draws[result_slot])
                       ? maximum_draws[result_slot]
                       : result_value[15:0];

  // Store count and header results
  always_ff @(posedge clk) begin
    if (result_valid && !result_header) begin
      draws[result_slot] <= result_error ? 16'd0 : bounded_count;
    end
    if (result_valid && result_header) begin
      entries[result_slot] <= result_error ? 16'd0 : result_value[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_done <= 8'd0;
      header_done <= 8'd0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (write_entry && write_pointer[2:0] == 3'(slot)) begin
          count_done[slot] <= 1'b0;
          header_done[slot] <= 1'b0;
        end else if (result_valid && result_slot == 3'(slot)) begin
          if (result_header) begin
            header_done[slot] <= 1'b1;
          end else begin
            count_done[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // Lookahead view
  assign lookahead_valid = lookahead_pointer != write_pointer;
  assign lookahead_slot = lookahead_pointer[2:0];
  assign lookahead_address_high = address_high[lookahead_slot];
  assign lookahead_count_address = count_address[lookahead_slot];
  assign lookahead_delta_address = delta_address[lookahead_slot];

  // Fetch view
  assign fetch_slot = fetch_pointer[2:0];
  assign fetch_valid = (fetch_pointer != lookahead_pointer) && count_done[fetch_slot] && header_done[fetch_slot];
  assign fetch_address_high = address_high[fetch_slot];
  assign fetch_delta_address = delta_address[fetch_slot];
  assign fetch_entries = entries[fetch_slot];
  assign fetch_argument_address = argument_address[fetch_slot];
  assign fetch_draws = draws[fetch_slot];
  assign fetch_stride = stride[fetch_slot];

  // Register the retire views from the next pointers. The aligner reads
  // these every cycle, so they must not pass the 8:1 slot multiplexers.
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
      retire_next_valid <= 1'b0;
    end else begin
      retire_valid <= retire_pointer_next != fetch_pointer_next;
      retire_next_valid <= (retire_pointer_next != fetch_pointer_next) && (retire_after_next != fetch_pointer_next);
    end
  end

  // The selected entries' addresses, taken whole before their low bits are used
  logic [31:3] retire_delta_address;
  logic [31:2] retire_argument_address;
  logic [31:3] retire_next_delta_address;
  logic [31:2] retire_next_argument_address;
  assign retire_delta_address = delta_address[retire_pointer_next[2:0]];
  assign retire_argument_address = argument_address[retire_pointer_next[2:0]];
  assign retire_next_delta_address = delta_address[retire_after_next[2:0]];
  assign retire_next_argument_address = argument_address[retire_after_next[2:0]];

  always_ff @(posedge clk) begin
    retire_entries <= entries[retire_pointer_next[2:0]];
    retire_draws <= draws[retire_pointer_next[2:0]];
    retire_delta_slot <= retire_delta_address[4:3] + 2'd1;
    retire_argument_offset <= retire_argument_address[4:2];
    retire_stride <= stride[retire_pointer_next[2:0]];
    retire_next_entries <= entries[retire_after_next[2:0]];
    retire_next_draws <= draws[retire_after_next[2:0]];
    retire_next_delta_slot <= retire_next_delta_address[4:3] + 2'd1;
    retire_next_argument_offset <= retire_next_argument_address[4:2];
    retire_next_stride <= stride[retire_after_next[2:0]];
  end

  assign queue_empty = (write_pointer == retire_pointer) && !staged_valid;

endmodule
