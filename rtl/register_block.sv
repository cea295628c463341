// Register block

module register_block #(
  parameter int LANES = 4
) (
  // register port
  input  logic        clk_reg,
  input  logic        reset_reg,
  input  logic        reg_req,
  input  logic        reg_write,
  // Address bits 1:0 and write data above bit 7 are ignored by the map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk_core,
  input  logic        reset_core,
  output logic        core_enable,
  output logic [7:0]  core_address_high,
  output logic        invalidate_request,
  input  logic        invalidate_taken,
  input  logic        event_invalid_descriptor,
  input  logic        event_read_error,
  input  logic [1:0]  count_draws_culled,
  input  logic        event_draw_emitted,
  input  logic [2:0]  count_writes_emitted,
  input  logic [2:0]  count_writes_dropped,
  input  logic        event_descriptor_done,
  input  logic        front_idle,
  input  logic        filter_idle
);

  // register words
  localparam logic [13:0] WORD_IDENTITY          = 14'd0;
  localparam logic [13:0] WORD_CONTROL           = 14'd1;
  localparam logic [13:0] WORD_ADDRESS_HIGH      = 14'd2;
  localparam logic [13:0] WORD_SHADOW_INVALIDATE = 14'd3;
  localparam logic [13:0] WORD_STATUS            = 14'd4;
  localparam logic [13:0] WORD_ERROR_CLEAR       = 14'd5;
  localparam logic [13:0] WORD_SNAPSHOT          = 14'd6;
  localparam logic [13:0] WORD_DESCRIPTORS_DONE  = 14'd8;
  localparam logic [13:0] WORD_DRAWS_EMITTED     = 14'd9;
  localparam logic [13:0] WORD_DRAWS_CULLED      = 14'd10;
  localparam logic [13:0] WORD_WRITES_EMITTED    = 14'd11;
  localparam logic [13:0] WORD_WRITES_DROPPED    = 14'd12;

  localparam logic [31:0] IDENTITY = {16'h1C6A, 8'h01, 8'(LANES)};

  // commands to the core
  localparam logic [1:0] COMMAND_LOAD       = 2'd0;
  localparam logic [1:0] COMMAND_INVALIDATE = 2'd1;
  localparam logic [1:0] COMMAND_CLEAR      = 2'd2;
  localparam logic [1:0] COMMAND_SNAPSHOT   = 2'd3;

  // counter order
  localparam int DESCRIPTORS_DONE = 0;
  localparam int DRAWS_EMITTED    = 1;
  localparam int DRAWS_CULLED     = 2;
  localparam int WRITES_EMITTED   = 3;
  localparam int WRITES_DROPPED   = 4;
  localparam int COUNTERS         = 5;

  // reg side
  logic        port_ready_early;
  logic        port_ready;
  logic        control_enable;
  logic [7:0]  address_high;
  logic        reload_pending;
  logic        request;
  logic        request_owned;
  // Kept in its own two-bit encoding, so that the netlist keeps the register under its RTL name
  (* fsm_encoding = "none" *) logic [1:0] command;
  logic [8:0]  command_data;
  logic [COUNTERS-1:0][31:0] reg_counter;

  logic        core_reset_sync;
  logic        linked_sync;
  logic        configured_sync;
  logic        acknowledge_sync;
  logic        idle_sync;
  logic        invalid_descriptor_sync;
  logic        read_error_sync;

  // core side
  logic        core_ready_early;
  logic        core_ready;
  logic        request_sync;
  logic        linked;
  logic        configured;
  logic        acknowledge;
  logic        invalidate_owned;
  logic        idle;
  logic        invalid_descriptor;
  logic        read_error;
  logic        invalid_descriptor_event;
  logic        read_error_event;
  logic [COUNTERS-1:0][2:0] counter_step;
  logic [COUNTERS-1:0][31:0] core_counter;
  logic [COUNTERS-1:0][31:0] core_snapshot;

  // Core to register clock

  synchronizer u_core_reset_sync (
    .clk      (clk_reg),
    .reset    (reset_reg),
    .data_in  (reset_core),
    .data_out (core_reset_sync)
  );

  synchronizer u_linked_sync (
    .clk      (clk_reg),
    .reset    (reset_reg),
    .data_in  (linked),
    .data_out (linked_sync)
  );

  synchronizer u_configured_sync (
    .clk      (clk_reg),
    .reset    (reset_reg),
    .data_in  (configured),
    .data_out (configured_sync)
  );

  synchronizer u_acknowledge_sync (
    .clk      (clk_reg),
    .reset    (reset_reg),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  synchronizer u_idle_sync (
    .clk      (clk_reg),
    .reset    (reset_reg),
    .data_in  (idle),
    .data_out (idle_sync)
  );

  synchronizer u_invalid_descriptor_sync (
    .clk      (clk_reg),
    .reset    (reset_reg),
    .data_in  (invalid_descriptor),
    .data_out (invalid_descriptor_sync)
  );

  synchronizer u_read_error_sync (
    .clk      (clk_reg),
    .reset    (reset_reg),
    .data_in  (read_error),
    .data_out (read_error_sync)
  );

  // Register clock

  // Hold the port off for two cycles after reset, because the synchronizers
  // show their reset value until then.
  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      port_ready_early <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_ready_early <= 1'b1;
      port_ready <= port_ready_early;
    end
  end

  // decode transfer
  logic [13:0] word;
  logic        transfer;
  logic        core_command;

  assign word = reg_addr[15:2];
  assign transfer = reg_req & ~reg_ack & port_ready;

  always_comb begin
    core_command = 1'b0;
    if (reg_write) begin
      case (word)
        WORD_CONTROL:           core_command = 1'b1;
        WORD_ADDRESS_HIGH:      core_command = 1'b1;
        WORD_SHADOW_INVALIDATE: core_command = reg_wdata[0];
        WORD_ERROR_CLEAR:       core_command = reg_wdata[2] | reg_wdata[3];
        WORD_SNAPSHOT:          core_command = reg_wdata[0];
        default:                core_command = 1'b0;
      endcase
    end
  end

  // handshake state
  logic handshake_idle;
  logic handshake_done;
  logic handshake_lost;

  assign handshake_idle = ~request & ~acknowledge_sync & linked_sync & ~core_reset_sync;
  assign handshake_done = request & acknowledge_sync;
  assign handshake_lost = request & ~acknowledge_sync & ~linked_sync;

  // finish or issue
  logic finish_local;
  logic finish_core;
  logic issue_transfer;
  logic issue_reload;
  logic reload_due;
  logic transfer_loads;
  logic copy_counters;

  assign finish_local = transfer & (~core_command | core_reset_sync);
  assign finish_core = transfer & request_owned & (handshake_done | handshake_lost) & ~core_reset_sync;
  // Send the configuration ahead of any other command after a reset, because
  // an invalidate can wait at the filter for as long as cmd_ready is low. A
  // CONTROL or ADDRESS_HIGH write carries the whole configuration itself.
  assign reload_due = port_ready & (reload_pending | ~configured_sync);
  assign transfer_loads = reg_write & (word == WORD_CONTROL | word == WORD_ADDRESS_HIGH);
  assign issue_transfer = transfer & core_command & ~core_reset_sync & ~request_owned & handshake_idle
                        & (~reload_due | transfer_loads);
  assign issue_reload = handshake_idle & ~issue_transfer & reload_due;
  assign copy_counters = finish_core & handshake_done & (command == COMMAND_SNAPSHOT);

  // next configuration
  logic       write_control;
  logic       write_address_high;
  logic       next_enable;
  logic [7:0] next_address_high;

  assign write_control = (issue_transfer | finish_local) & reg_write & (word == WORD_CONTROL);
  assign write_address_high = (issue_transfer | finish_local) & reg_write & (word == WORD_ADDRESS_HIGH);
  assign next_enable = write_control ? reg_wdata[0] : control_enable;
  assign next_address_high = write_address_high ? reg_wdata[7:0] : address_high;

  // next command
  logic [1:0] next_command;
  logic [8:0] next_command_data;

  always_comb begin
    next_command = COMMAND_LOAD;
    next_command_data = {next_enable, next_address_high};
    if (issue_transfer) begin
      case (word)
        WORD_SHADOW_INVALIDATE: next_command = COMMAND_INVALIDATE;
        WORD_SNAPSHOT:          next_command = COMMAND_SNAPSHOT;
        WORD_ERROR_CLEAR: begin
          next_command = COMMAND_CLEAR;
          next_command_data = {7'd0, reg_wdata[3:2]};
        end
        default:                next_command = COMMAND_LOAD;
      endcase
    end
  end

  // configuration registers
  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      control_enable <= 1'b0;
      address_high <= 8'd0;
    end else begin
      control_enable <= next_enable;
      address_high <= next_address_high;
    end
  end

  // Resend the configuration after a register reset and after a write taken
  // while the core was in reset. A core reset is covered by configured_sync.
  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      reload_pending <= 1'b1;
    end else if (finish_local & (write_control | write_address_high)) begin
      reload_pending <= 1'b1;
    end else if (issue_reload | (issue_transfer & next_command == COMMAND_LOAD)) begin
      reload_pending <= 1'b0;
    end
  end

  // request handshake
  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      request <= 1'b0;
      request_owned <= 1'b0;
    end else begin
      if (issue_transfer | issue_reload) begin
        request <= 1'b1;
      end else if (handshake_done | handshake_lost) begin
        request <= 1'b0;
      end

      if (issue_transfer) begin
        request_owned <= 1'b1;
      end else if (finish_local | finish_core) begin
        request_owned <= 1'b0;
      end
    end
  end

  // Leave the payload without reset. It changes only with the rising request
  // and is sampled by the core only after request_sync has risen.
  always_ff @(posedge clk_reg) begin
    if (issue_transfer | issue_reload) begin
      command <= next_command;
      command_data <= next_command_data;
    end
  end

  // Copy the snapshot only when this transfer owns the returning acknowledge.
  // The core holds core_snapshot from the edge that raises acknowledge until
  // the next snapshot, which cannot start before this copy.
  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      for (int i = 0; i < COUNTERS; i++) begin
        reg_counter[i] <= 32'd0;
      end
    end else if (copy_counters) begin
      for (int i = 0; i < COUNTERS; i++) begin
        reg_counter[i] <= core_snapshot[i];
      end
    end
  end

  // read multiplexer
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (word)
      WORD_IDENTITY:         read_data = IDENTITY;
      WORD_CONTROL:          read_data[0] = control_enable;
      WORD_ADDRESS_HIGH:     read_data[7:0] = address_high;
      WORD_STATUS:           read_data[3:0] = {read_error_sync, invalid_descriptor_sync, idle_sync, core_reset_sync};
      WORD_DESCRIPTORS_DONE: read_data = reg_counter[DESCRIPTORS_DONE];
      WORD_DRAWS_EMITTED:    read_data = reg_counter[DRAWS_EMITTED];
      WORD_DRAWS_CULLED:     read_data = reg_counter[DRAWS_CULLED];
      WORD_WRITES_EMITTED:   read_data = reg_counter[WRITES_EMITTED];
      WORD_WRITES_DROPPED:   read_data = reg_counter[WRITES_DROPPED];
      default:               read_data = 32'd0;
    endcase
  end

  // acknowledge and read data
  always_ff @(posedge clk_reg) begin
    if (reset_reg) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= finish_local | finish_core;
      if (transfer & ~reg_write) begin
        reg_rdata <= read_data;
      end
    end
  end

  // Register to core clock

  synchronizer u_request_sync (
    .clk      (clk_core),
    .reset    (reset_core),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Core clock

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      core_ready_early <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_ready_early <= 1'b1;
      core_ready <= core_ready_early;
    end
  end

  // A request that was already high when the core reset ended is stale, so
  // the core links only after it has seen the request low. The register side
  // drops a request that finds the core unlinked and acknowledges its transfer.
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      linked <= 1'b0;
    end else if (core_ready & ~request_sync) begin
      linked <= 1'b1;
    end
  end

  // decode command
  logic start;
  logic start_load;
  logic start_invalidate;
  logic start_clear;
  logic start_snapshot;

  // A pending invalidate whose transfer was dropped by a register reset stays
  // requested until taken. Other commands start beside it, and a new
  // invalidate waits for it, so that it gets a marker of its own.
  assign start = linked & request_sync & ~acknowledge
               & ~(invalidate_request & (invalidate_owned | command == COMMAND_INVALIDATE));
  assign start_load = start & (command == COMMAND_LOAD);
  assign start_invalidate = start & (command == COMMAND_INVALIDATE);
  assign start_clear = start & (command == COMMAND_CLEAR);
  assign start_snapshot = start & (command == COMMAND_SNAPSHOT);

  // configuration
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      configured <= 1'b0;
      core_enable <= 1'b0;
      core_address_high <= 8'd0;
    end else if (start_load) begin
      configured <= 1'b1;
      core_enable <= command_data[8];
      core_address_high <= command_data[7:0];
    end
  end

  // shadow invalidate
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      invalidate_request <= 1'b0;
    end else if (start_invalidate) begin
      invalidate_request <= 1'b1;
    end else if (invalidate_taken) begin
      invalidate_request <= 1'b0;
    end
  end

  // Track whether the live transfer owns the pending invalidate, so that the
  // late take of an abandoned one cannot acknowledge a newer request
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      invalidate_owned <= 1'b0;
    end else if (start) begin
      invalidate_owned <= start_invalidate;
    end else if (~request_sync | invalidate_taken) begin
      invalidate_owned <= 1'b0;
    end
  end

  // acknowledge
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      acknowledge <= 1'b0;
    end else if (start & ~start_invalidate) begin
      acknowledge <= 1'b1;
    end else if (invalidate_owned & invalidate_taken) begin
      acknowledge <= request_sync;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // register events
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      invalid_descriptor_event <= 1'b0;
      read_error_event <= 1'b0;
      for (int i = 0; i < COUNTERS; i++) begin
        counter_step[i] <= 3'd0;
      end
    end else begin
      invalid_descriptor_event <= event_invalid_descriptor;
      read_error_event <= event_read_error;
      counter_step[DESCRIPTORS_DONE] <= {2'd0, event_descriptor_done};
      counter_step[DRAWS_EMITTED] <= {2'd0, event_draw_emitted};
      counter_step[DRAWS_CULLED] <= {1'b0, count_draws_culled};
      counter_step[WRITES_EMITTED] <= count_writes_emitted;
      counter_step[WRITES_DROPPED] <= count_writes_dropped;
    end
  end

  // sticky errors and idle
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      invalid_descriptor <= 1'b0;
      read_error <= 1'b0;
      idle <= 1'b1;
    end else begin
      invalid_descriptor <= (invalid_descriptor & ~(start_clear & command_data[0])) | invalid_descriptor_event;
      read_error <= (read_error & ~(start_clear & command_data[1])) | read_error_event;
      idle <= front_idle & filter_idle;
    end
  end

  // counters
  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      for (int i = 0; i < COUNTERS; i++) begin
        core_counter[i] <= 32'd0;
      end
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        core_counter[i] <= core_counter[i] + 32'(counter_step[i]);
      end
    end
  end

  // Leave the snapshot without reset. The register side copies it only after
  // a snapshot has loaded it, and a core reset must not change it under a copy.
  always_ff @(posedge clk_core) begin
    if (start_snapshot) begin
      for (int i = 0; i < COUNTERS; i++) begin
        core_snapshot[i] <= core_counter[i];
      end
    end
  end

endmodule
