// Read return buffer

module return_buffer (
  input  logic         clk,
  input  logic         reset,

  input  logic         axi_rvalid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_rready,

  input  logic         tag_valid,
  input  logic [1:0]   tag_kind,
  input  logic [2:0]   tag_slot,
  input  logic [3:0]   tag_length,
  input  logic [2:0]   tag_offset,
  output logic         tag_release,

  output logic         result_valid,
  output logic         result_header,
  output logic [2:0]   result_slot,
  output logic [31:0]  result_value,
  output logic         result_error,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_error,
  input  logic         beat_accept,
  output logic         beat_release,

  output logic         event_read_error
);

  localparam int TAG_DEPTH = 64;

  logic         input_valid;
  logic [255:0] input_data;
  logic [1:0]   input_response;
  logic         input_last;

  logic [TAG_DEPTH-1:0][11:0] tag_memory;
  logic [6:0]   tag_write_pointer;
  logic [6:0]   tag_read_pointer;
  logic         tag_memory_empty;
  logic         head_valid;
  logic [1:0]   head_kind;
  logic [2:0]   head_slot;
  logic [3:0]   head_length;
  logic [2:0]   head_offset;
  logic [3:0]   beat_index;
  logic         head_pop;
  logic         push_to_head;
  logic [11:0]  tag_word;
  logic [11:0]  tag_memory_word;

  logic         expected_last;
  logic         beat_bad;
  logic         data_beat;

  logic [7:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [127:0] error_flags;
  logic         read_enable;
  logic         entry_available;
  logic [255:0] read_data;
  logic         read_valid;
  logic         read_error;
  logic         spare_valid;
  logic [255:0] spare_data;
  logic         spare_error;
  logic         spare_load;

  assign axi_rready = !reset;

  // Register the read channel at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= axi_rdata;
    input_response <= axi_rresp;
    input_last <= axi_rlast;
  end

  // Queue burst tags, oldest held in the head register
  assign tag_word = {tag_kind, tag_slot, tag_length, tag_offset};
  assign tag_memory_empty = tag_write_pointer == tag_read_pointer;
  assign expected_last = beat_index == head_length;
  assign head_pop = input_valid && expected_last;
  assign push_to_head = tag_valid && tag_memory_empty && (!head_valid || head_pop);
  assign tag_memory_word = tag_memory[tag_read_pointer[5:0]];

  always_ff @(posedge clk) begin
    if (tag_valid && !push_to_head) begin
      tag_memory[tag_write_pointer[5:0]] <= tag_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_write_pointer <= 7'd0;
      tag_read_pointer <= 7'd0;
      head_valid <= 1'b0;
      beat_index <= 4'd0;
    end else begin
      if (tag_valid && !push_to_head) begin
        tag_write_pointer <= tag_write_pointer + 7'd1;
      end
      if ((!head_valid || head_pop) && !tag_memory_empty) begin
        tag_read_pointer <= tag_read_pointer + 7'd1;
        head_valid <= 1'b1;
      end else if (push_to_head) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
      if (input_valid) begin
        beat_index <= expected_last ? 4'd0 : beat_index + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((!head_valid || head_pop) && !tag_memory_empty) begin
      {head_kind, head_slot, head_length, head_offset} <= tag_memory_word;
    end else if (push_to_head) begin
      {head_kind, head_slot, head_length, head_offset} <= tag_word;
    end
  end

  // Mark error beats
  assign beat_bad = (input_response != 2'b00) || (input_last != expected_last);
  assign data_beat = input_valid && head_kind[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      event_read_error <= 1'b0;
      tag_release <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      event_read_error <= input_valid && beat_bad;
      tag_release <= head_pop;
      result_valid <= input_valid && !head_kind[1];
    end
  end

  // Pass count and header dwords to the queue
  always_ff @(posedge clk) begin
    if (input_valid && !head_kind[1]) begin
      result_header <= head_kind[0];
      result_slot <= head_slot;
      result_value <= input_data[head_offset * 32 +: 32];
      result_error <= beat_bad;
    end
  end

  // Write data beats
  always_ff @(posedge clk) begin
    if (data_beat) begin
      error_flags[write_pointer[6:0]] <= beat_bad;
    end
  end

  // Read ahead into the macro output and a spare register. The read enable
  // never waits for beat_accept, because the aligner decides that late in
  // the cycle. A beat that is not taken when the next read lands moves to
  // the spare register, and no read is made while the spare is full.
  assign entry_available = write_pointer != read_pointer;
  assign read_enable = entry_available && !spare_valid;
  assign spare_load = read_enable && read_valid && !(beat_accept && !spare_valid);

  assign beat_valid = read_valid || spare_valid;
  assign beat_data = spare_valid ? spare_data : read_data;
  assign beat_error = spare_valid ? spare_error : read_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      read_valid <= 1'b0;
      spare_valid <= 1'b0;
      beat_release <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, data_beat};
      read_pointer <= read_pointer + {7'd0, read_enable};
      beat_release <= read_enable;
      if (read_enable) begin
        read_valid <= 1'b1;
      end else if (beat_accept && !spare_valid) begin
        read_valid <= 1'b0;
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (beat_accept) begin
        spare_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_error <= error_flags[read_pointer[6:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= read_data;
      spare_error <= read_error;
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_rb_ram
    sram_2p_128x64 u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer[6:0]),
      .read_data     (read_data[index * 64 +: 64]),
      .write_enable  (data_beat),
      .write_address (write_pointer[6:0]),
      .write_data    (input_data[index * 64 +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // Every beat needs a tag
  always @(posedge clk) begin
    if (!reset && input_valid) begin
      assert (head_valid);
    end
  end

endmodule
