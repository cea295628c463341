// Conduit-ICG indirect command generator

module conduit_icg #(
  parameter int FILTER_LANES = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_ready,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [255:0] cmd_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES = FILTER_LANES;

  logic reset_core;
  logic reset_reg;

  logic       core_enable;
  logic [7:0] core_address_high;
  logic       invalidate_request;
  logic       invalidate_taken;
  logic       invalidate_due;
  logic       event_invalid_descriptor;
  logic       event_read_error;
  logic [1:0] count_draws_culled;
  logic       event_draw_emitted;
  logic [2:0] count_writes_emitted;
  logic [2:0] count_writes_dropped;
  logic       event_descriptor_done;
  logic       front_idle;
  logic       filter_idle;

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
  logic [3:0]   taken_units;

  logic         return_valid;
  logic [255:0] return_data;
  logic         return_error;
  logic         return_accept;

  logic                   group_valid;
  logic [1:0]             group_kind;
  logic                   group_last;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][10:0] lane_index;
  logic [LANES-1:0][31:0] lane_value;
  logic [95:0]            draw_arguments;
  logic                   group_credit;

  logic                   checked_valid;
  logic [1:0]             checked_kind;
  logic                   checked_last;
  logic [LANES-1:0]       checked_changed;
  logic [LANES-1:0][10:0] checked_index;
  logic [LANES-1:0][31:0] checked_value;
  logic [LANES-1:0][LANES-1:0] checked_follows;
  logic [95:0]            checked_draw_arguments;
  logic                   filter_path_idle;

  logic                           bundle_valid;
  logic                           bundle_ready;
  logic [7:0][31:0]               bundle_data;
  logic [3:0]                     bundle_size;
  logic [7:0]                     bundle_packet_start;
  logic                           bundle_close;
  logic                           bundle_end;
  logic [3:0]                     bundle_next_size;
  logic                           coalescer_idle;

  logic         packed_valid;
  logic         packed_ready;
  logic [255:0] packed_data;
  logic         packer_idle;
  logic         output_idle;

  // Synchronize both resets
  reset_synchronizer u_reset_core (
    .clk        (clk_core),
    .reset_n_in (rst_core_n),
    .reset_out  (reset_core)
  );

  reset_synchronizer u_reset_reg (
    .clk        (clk_reg),
    .reset_n_in (rst_reg_n),
    .reset_out  (reset_reg)
  );

  // Register port and crossings
  register_block #(
    .LANES (LANES)
  ) u_register_block (
    .clk_reg                  (clk_reg),
    .reset_reg                (reset_reg),
    .reg_req                  (reg_req),
    .reg_write                (reg_write),
    .reg_addr                 (reg_addr),
    .reg_wdata                (reg_wdata),
    .reg_ack                  (reg_ack),
    .reg_rdata                (reg_rdata),
    .clk_core                 (clk_core),
    .reset_core               (reset_core),
    .core_enable              (core_enable),
    .core_address_high        (core_address_high),
    .invalidate_request       (invalidate_request),
    .invalidate_taken         (invalidate_taken),
    .event_invalid_descriptor (event_invalid_descriptor),
    .event_read_error         (event_read_error),
    .count_draws_culled       (count_draws_culled),
    .event_draw_emitted       (event_draw_emitted),
    .count_writes_emitted     (count_writes_emitted),
    .count_writes_dropped     (count_writes_dropped),
    .event_descriptor_done    (event_descriptor_done),
    .front_idle               (front_idle),
    .filter_idle              (filter_idle)
  );

  // Descriptor queue
  descriptor_queue u_descriptor_queue (
    .clk                         (clk_core),
    .reset                       (reset_core),
    .core_enable                 (core_enable),
    .core_address_high           (core_address_high),
    .event_invalid_descriptor    (event_invalid_descriptor),
    .desc_valid                  (desc_valid),
    .desc_data                   (desc_data),
    .desc_ready                  (desc_ready),
    .result_valid                (result_valid),
    .result_header               (result_header),
    .result_slot                 (result_slot),
    .result_value                (result_value),
    .result_error                (result_error),
    .lookahead_valid             (lookahead_valid),
    .lookahead_slot              (lookahead_slot),
    .lookahead_address_high      (lookahead_address_high),
    .lookahead_count_address     (lookahead_count_address),
    .lookahead_delta_address     (lookahead_delta_address),
    .lookahead_advance           (lookahead_advance),
    .fetch_valid                 (fetch_valid),
    .fetch_slot                  (fetch_slot),
    .fetch_address_high          (fetch_address_high),
    .fetch_delta_address         (fetch_delta_address),
    .fetch_entries               (fetch_entries),
    .fetch_argument_address      (fetch_argument_address),
    .fetch_draws                 (fetch_draws),
    .fetch_stride                (fetch_stride),
    .fetch_advance               (fetch_advance),
    .retire_valid                (retire_valid),
    .retire_entries              (retire_entries),
    .retire_draws                (retire_draws),
    .retire_delta_slot           (retire_delta_slot),
    .retire_argument_offset      (retire_argument_offset),
    .retire_stride               (retire_stride),
    .retire_next_valid           (retire_next_valid),
    .retire_next_entries         (retire_next_entries),
    .retire_next_draws           (retire_next_draws),
    .retire_next_delta_slot      (retire_next_delta_slot),
    .retire_next_argument_offset (retire_next_argument_offset),
    .retire_next_stride          (retire_next_stride),
    .retire_advance              (retire_advance),
    .queue_empty                 (queue_empty)
  );

  // Read requests
  fetch_sequencer #(
    .LANES (LANES)
  ) u_fetch_sequencer (
    .clk                     (clk_core),
    .reset                   (reset_core),
    .lookahead_valid         (lookahead_valid),
    .lookahead_slot          (lookahead_slot),
    .lookahead_address_high  (lookahead_address_high),
    .lookahead_count_address (lookahead_count_address),
    .lookahead_delta_address (lookahead_delta_address),
    .lookahead_advance       (lookahead_advance),
    .fetch_valid             (fetch_valid),
    .fetch_slot              (fetch_slot),
    .fetch_address_high      (fetch_address_high),
    .fetch_delta_address     (fetch_delta_address),
    .fetch_entries           (fetch_entries),
    .fetch_argument_address  (fetch_argument_address),
    .fetch_draws             (fetch_draws),
    .fetch_stride            (fetch_stride),
    .fetch_advance           (fetch_advance),
    .axi_arvalid             (axi_arvalid),
    .axi_araddr              (axi_araddr),
    .axi_arlen               (axi_arlen),
    .axi_arready             (axi_arready),
    .tag_valid               (tag_valid),
    .tag_kind                (tag_kind),
    .tag_slot                (tag_slot),
    .tag_length              (tag_length),
    .tag_offset              (tag_offset),
    .tag_release             (tag_release),
    .beat_release            (beat_release),
    .result_valid            (result_valid),
    .result_header           (result_header),
    .result_slot             (result_slot),
    .taken_units             (taken_units),
    .invalidate_request      (invalidate_request),
    .invalidate_due          (invalidate_due)
  );

  // Read data
  return_buffer u_return_buffer (
    .clk              (clk_core),
    .reset            (reset_core),
    .axi_rvalid       (axi_rvalid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rready       (axi_rready),
    .tag_valid        (tag_valid),
    .tag_kind         (tag_kind),
    .tag_slot         (tag_slot),
    .tag_length       (tag_length),
    .tag_offset       (tag_offset),
    .tag_release      (tag_release),
    .result_valid     (result_valid),
    .result_header    (result_header),
    .result_slot      (result_slot),
    .result_value     (result_value),
    .result_error     (result_error),
    .beat_valid       (return_valid),
    .beat_data        (return_data),
    .beat_error       (return_error),
    .beat_accept      (return_accept),
    .beat_release     (beat_release),
    .event_read_error (event_read_error)
  );

  // Records and entries into groups
  record_aligner #(
    .LANES (LANES)
  ) u_record_aligner (
    .clk                         (clk_core),
    .reset                       (reset_core),
    .beat_valid                  (return_valid),
    .beat_data                   (return_data),
    .beat_error                  (return_error),
    .beat_accept                 (return_accept),
    .retire_valid                (retire_valid),
    .retire_entries              (retire_entries),
    .retire_draws                (retire_draws),
    .retire_delta_slot           (retire_delta_slot),
    .retire_argument_offset      (retire_argument_offset),
    .retire_stride               (retire_stride),
    .retire_next_valid           (retire_next_valid),
    .retire_next_entries         (retire_next_entries),
    .retire_next_draws           (retire_next_draws),
    .retire_next_delta_slot      (retire_next_delta_slot),
    .retire_next_argument_offset (retire_next_argument_offset),
    .retire_next_stride          (retire_next_stride),
    .retire_advance              (retire_advance),
    .queue_empty                 (queue_empty),
    .group_valid                 (group_valid),
    .group_kind                  (group_kind),
    .group_last                  (group_last),
    .lane_valid                  (lane_valid),
    .lane_index                  (lane_index),
    .lane_value                  (lane_value),
    .draw_arguments              (draw_arguments),
    .group_credit                (group_credit),
    .invalidate_request          (invalidate_request),
    .invalidate_due              (invalidate_due),
    .invalidate_taken            (invalidate_taken),
    .count_draws_culled          (count_draws_culled),
    .front_idle                  (front_idle),
    .taken_units                 (taken_units)
  );

  // Shadow check
  state_filter #(
    .LANES (LANES)
  ) u_state_filter (
    .clk                   (clk_core),
    .reset                 (reset_core),
    .scan_en               (scan_en),
    .group_valid           (group_valid),
    .group_kind            (group_kind),
    .group_last            (group_last),
    .lane_valid            (lane_valid),
    .lane_index            (lane_index),
    .lane_value            (lane_value),
    .draw_arguments        (draw_arguments),
    .result_valid          (checked_valid),
    .result_kind           (checked_kind),
    .result_last           (checked_last),
    .result_lane_changed   (checked_changed),
    .result_lane_index     (checked_index),
    .result_lane_value     (checked_value),
    .result_lane_follows   (checked_follows),
    .result_draw_arguments (checked_draw_arguments),
    .count_writes_emitted  (count_writes_emitted),
    .count_writes_dropped  (count_writes_dropped),
    .idle                  (filter_path_idle)
  );

  // Packets
  run_coalescer #(
    .LANES (LANES)
  ) u_run_coalescer (
    .clk                  (clk_core),
    .reset                (reset_core),
    .group_valid          (checked_valid),
    .group_kind           (checked_kind),
    .group_last           (checked_last),
    .lane_changed         (checked_changed),
    .lane_index           (checked_index),
    .lane_value           (checked_value),
    .lane_follows         (checked_follows),
    .draw_arguments       (checked_draw_arguments),
    .group_credit         (group_credit),
    .bundle_valid         (bundle_valid),
    .bundle_ready         (bundle_ready),
    .bundle_data          (bundle_data),
    .bundle_size          (bundle_size),
    .bundle_packet_start  (bundle_packet_start),
    .bundle_close         (bundle_close),
    .bundle_end           (bundle_end),
    .bundle_next_size     (bundle_next_size),
    .event_draw_emitted   (event_draw_emitted),
    .idle                 (coalescer_idle)
  );

  // Beats
  beat_packer u_beat_packer (
    .clk                   (clk_core),
    .reset                 (reset_core),
    .bundle_valid          (bundle_valid),
    .bundle_ready          (bundle_ready),
    .bundle_data           (bundle_data),
    .bundle_size           (bundle_size),
    .bundle_packet_start   (bundle_packet_start),
    .bundle_close          (bundle_close),
    .bundle_end            (bundle_end),
    .bundle_next_size      (bundle_next_size),
    .beat_valid            (packed_valid),
    .beat_ready            (packed_ready),
    .beat_data             (packed_data),
    .event_descriptor_done (event_descriptor_done),
    .idle                  (packer_idle)
  );

  // Command port
  output_fifo u_output_fifo (
    .clk        (clk_core),
    .reset      (reset_core),
    .beat_valid (packed_valid),
    .beat_ready (packed_ready),
    .beat_data  (packed_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .idle       (output_idle)
  );

  assign filter_idle = filter_path_idle && coalescer_idle && packer_idle && output_idle;

  // Tie the scan outputs, which the chain stitch reconnects after placement
  assign scan_out = '0;

endmodule
