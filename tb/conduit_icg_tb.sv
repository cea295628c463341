// Conduit-ICG top-level testbench
module conduit_icg_tb;
  import conduit_icg_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int DRAIN_QUIET_CYCLES = 100;
  localparam int WRITE_ACK_LIMIT = 64;
  localparam int READ_ACK_LIMIT = 3;
  localparam int COMMAND_ACK_LIMIT = 20;

  // The round trip that sizes the read window also spans the block's own stages, up to READ_STAGES cycles.
  // With cmd_ready low, up to DOWNSTREAM_DRAWS draws fit past the aligner: the output FIFO, the 16 credited
  // groups and a few registers.
  localparam int READ_STAGES = 16;
  localparam int DOWNSTREAM_DRAWS = 128 + 16 + 8;

  // An invalidate write with cmd_ready high is acknowledged within INVALIDATE_REG_CYCLES clk_reg cycles, one
  // read round trip and INVALIDATE_CORE_CYCLES core cycles.
  localparam int INVALIDATE_REG_CYCLES = 6;
  localparam int INVALIDATE_CORE_CYCLES = 32;
  localparam int INVALIDATE_WRITE_LIMIT = 4000;

  localparam real REG_PERIOD_NS = 10.0;

  localparam logic [15:0] IDENTITY = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_HIGH = 16'h0008;
  localparam logic [15:0] SHADOW_INVALIDATE = 16'h000C;
  localparam logic [15:0] STATUS = 16'h0010;
  localparam logic [15:0] ERROR_CLEAR = 16'h0014;
  localparam logic [15:0] SNAPSHOT = 16'h0018;
  localparam logic [15:0] DESCRIPTORS_DONE = 16'h0020;
  localparam logic [15:0] DRAWS_EMITTED = 16'h0024;
  localparam logic [15:0] DRAWS_CULLED = 16'h0028;
  localparam logic [15:0] WRITES_EMITTED = 16'h002C;
  localparam logic [15:0] WRITES_DROPPED = 16'h0030;

  localparam int STATUS_CORE_IN_RESET = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_INVALID_DESCRIPTOR = 2;
  localparam int STATUS_READ_ERROR = 3;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         desc_ready;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [255:0] cmd_data;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  conduit_icg dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  axi_memory_model memory (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  command_sink sink (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data)
  );

  register_driver registers (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  // Clocks
  real period_ns = 1.25;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // Offset clk_reg by a fraction of a core cycle so that no edges of the two clocks meet.
  initial begin
    #3.37;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  always @(negedge clk_core) core_cycle++;

  // Bench state
  memory_image image;
  scoreboard board;
  string test_name;
  int seed = 1;
  int lanes = 0;
  int latency_streams_worst = 0;
  bit started = 0;
  logic [7:0] address_high = 8'h00;
  bit enable_off = 0;
  logic [127:0] offers[$];
  int core_reset_edges = 0;
  stimulus stim;

  // Descriptor port and core-side reset checks
  always @(posedge clk_core) begin
    if (desc_valid && desc_ready) begin
      if (enable_off) fail("descriptor accepted after ENABLE was cleared");
      $display("STIM DESC %032h", desc_data);
      board.accept(desc_data, address_high);
      if (offers.size() > 0) void'(offers.pop_front());
    end

    if (!rst_core_n && core_reset_edges > 4) begin
      if (desc_ready) fail("desc_ready is high during the core reset");
      if (axi_arvalid) fail("axi_arvalid is high during the core reset");
      if (axi_rready) fail("axi_rready is high during the core reset");
      if (cmd_valid) fail("cmd_valid is high during the core reset");
    end
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;

    if (offers.size() > 0) begin
      desc_valid <= 1'b1;
      desc_data <= offers[0];
    end else
      desc_valid <= 1'b0;

    if (core_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, WATCHDOG_CYCLES));
      finish_run();
    end
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  // Register access
  task automatic write_register(logic [15:0] address, logic [31:0] value, int limit = WRITE_ACK_LIMIT);
    logic [31:0] unused;
    bit invalidate;

    invalidate = address == SHADOW_INVALIDATE && value[0];
    if (invalidate) begin
      @(posedge clk_reg);
      board.invalidate_requested();
    end
    if (address == CONTROL && value[0]) enable_off = 0;
    registers.access(1'b1, address, value, unused, limit, invalidate);
    if (invalidate) begin
      board.invalidate_acknowledged();
      $display("STIM INVALIDATE");
    end
    if (address == ADDRESS_HIGH) address_high = value[7:0];
    if (address == CONTROL && !value[0]) enable_off = 1;
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value, input int limit = READ_ACK_LIMIT,
                               input bit at_edge = 0);
    registers.access(1'b0, address, 32'h0, value, limit, at_edge);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;

    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // Withdraw the descriptor offer first, so that no descriptor is taken between the pin and the internal reset.
  task automatic assert_core_reset();
    offers.delete();
    @(posedge clk_core);
    #(period_ns * 0.3);
    rst_core_n = 1'b0;
    $display("STIM RESET_CORE");
  endtask

  // Releasing the core reset closes the scoreboard segment, so the received beats are judged as a prefix.
  task automatic release_core_reset(string label);
    #(period_ns * 0.4);
    void'(board.check(0, label));
    board.restart();
    rst_core_n = 1'b1;
  endtask

  task automatic start_up(bit enable = 1);
    logic [31:0] value;

    address_high = 8'h00;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    $display("STIM RESET_CORE");
    $display("STIM RESET_REG");
    repeat (6) @(posedge clk_reg);
    #1.3 rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_core);

    // Close the earlier part of a run that chains several tests, and restore the port defaults
    if (started) begin
      void'(board.check(0, "end of the earlier test"));
      board.restart();
      board.clear_latency();
      memory.latency = 40;
      memory.ar_stall_percent = 0;
      memory.r_gap_percent = 0;
      sink.mode = READY_ALWAYS;
      sink.check_latency = 1;
      stim.random_reserved = 1;
      stim.no_entry_percent = 0;
      stim.no_record_percent = 0;
    end
    started = 1;
    #(period_ns * 0.4) rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    read_register(IDENTITY, value);
    if (value[31:8] !== 24'h1C6A01) fail($sformatf("IDENTITY reads %08h", value));
    lanes = int'(value[7:0]);
    if (lanes < 2 || lanes > 4) fail($sformatf("IDENTITY gives FILTER_LANES = %0d", lanes));
    $display("FILTER_LANES %0d", lanes);
    if (enable) write_register(CONTROL, 32'h1);
  endtask

  function automatic void offer(logic [127:0] descriptor);
    offers.push_back(descriptor);
  endfunction

  task automatic wait_offers_taken(int limit = 20000);
    int waited;

    waited = 0;
    while (offers.size() > 0 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (offers.size() > 0) fail($sformatf("%0d descriptors still not accepted", offers.size()));
  endtask

  // Wait for quiet ports, then check the stream, STATUS and the counters
  task automatic drain(string label, bit offer_held = 0);
    int quiet;
    int waited;
    logic [31:0] value;

    $display("drain %s", label);
    if (!offer_held) wait_offers_taken();
    waited = 0;
    for (int attempt = 0; attempt < 20; attempt++) begin
      quiet = 0;
      while (quiet < DRAIN_QUIET_CYCLES && waited < 50000) begin
        @(posedge clk_core);
        waited++;
        if (cmd_valid || axi_arvalid || axi_rvalid || memory.bursts.size() > 0) quiet = 0;
        else quiet++;
      end
      repeat (6) @(posedge clk_reg);
      read_register(STATUS, value);
      if (value[STATUS_IDLE] === 1'b1) break;
    end
    if (quiet < DRAIN_QUIET_CYCLES) fail($sformatf("%s: ports still busy after %0d cycles", label, waited));
    if (value[STATUS_IDLE] !== 1'b1) fail($sformatf("%s: STATUS %08h is not IDLE after the drain", label, value));
    if (value[STATUS_CORE_IN_RESET] !== 1'b0) fail($sformatf("%s: STATUS %08h shows CORE_IN_RESET", label, value));
    if (value[STATUS_INVALID_DESCRIPTOR] !== board.invalid_seen)
      fail($sformatf("%s: STATUS.INVALID_DESCRIPTOR is %0b, expected %0b", label,
                     value[STATUS_INVALID_DESCRIPTOR], board.invalid_seen));
    if (value[STATUS_READ_ERROR] !== image.error_seen)
      fail($sformatf("%s: STATUS.READ_ERROR is %0b, expected %0b", label, value[STATUS_READ_ERROR],
                     image.error_seen));
    if (value[31:4] !== '0) fail($sformatf("%s: STATUS %08h has undefined bits set", label, value));

    if (image.reads_owed() > 0) begin
      fail($sformatf("%s: %0d buffer blocks were never read", label, image.reads_owed()));
      foreach (image.mandatory[block]) begin
        $display("  owed block %010h", address_of(block));
        break;
      end
    end

    if (board.check(1, label)) check_counters(label);
    repeat (2) @(posedge clk_reg);
    if (registers.transfers != registers.acknowledges)
      fail($sformatf("%0d register transfers but %0d acknowledges", registers.transfers, registers.acknowledges));
  endtask

  task automatic check_counters(string label);
    write_register(SNAPSHOT, 32'h1);
    expect_register(DESCRIPTORS_DONE, board.result.descriptors_done, {label, " DESCRIPTORS_DONE"});
    expect_register(DRAWS_EMITTED, board.result.draws_emitted, {label, " DRAWS_EMITTED"});
    expect_register(DRAWS_CULLED, board.result.draws_culled, {label, " DRAWS_CULLED"});
    expect_register(WRITES_EMITTED, board.result.writes_emitted, {label, " WRITES_EMITTED"});
    expect_register(WRITES_DROPPED, board.result.writes_dropped, {label, " WRITES_DROPPED"});
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  // Rate helpers
  function automatic int draws_in_window(int owner, int skip, int window, output bit covered);
    longint start;
    longint last;
    int seen;
    int counted;

    start = -1;
    last = -1;
    seen = 0;
    counted = 0;
    for (int d = 0; d < board.draw_cycles.size(); d++) begin
      if (board.draw_owners[d] != owner) continue;
      if (seen == skip) start = board.draw_cycles[d];
      seen++;
      last = board.draw_cycles[d];
      if (start >= 0 && board.draw_cycles[d] < start + window) counted++;
    end
    covered = start >= 0 && last >= start + window - 1;
    return counted;
  endfunction

  // Values a kilocycle over the middle three quarters of the beats
  function automatic int values_per_kcycle(int start);
    int first;
    int last;
    int values;

    first = start + (board.log.beats.size() - start) / 8;
    last = start + (board.log.beats.size() - start) * 7 / 8;
    values = 0;
    for (int b = first + 1; b <= last; b++) values += board.log.values[b];
    if (last <= first || board.log.cycles[last] == board.log.cycles[first]) return 0;
    return int'(1000 * longint'(values) / (board.log.cycles[last] - board.log.cycles[first]));
  endfunction

  // Sustained stride-32 workload
  task automatic test_workload();
    int counted;
    bit covered;

    start_up();
    memory.latency = 40;
    write_register(ADDRESS_HIGH, 32'h3A);
    for (int r = 0; r < 24; r++) stim.add_entry(12'h100 + r, $urandom);
    stim.add_draws(2400);
    offer(stim.build(address_high, 2400, 4000, 8));
    for (int r = 0; r < 16; r++) stim.add_entry(12'h180 + 3 * r, $urandom);
    stim.add_draws(900);
    offer(stim.build(address_high, 900, 900, 8));
    drain("workload");

    counted = draws_in_window(0, 400, 1000, covered);
    if (!covered) fail("workload: the 1000-cycle window runs past the draw stream");
    $display("FIGURE draws_per_kcycle %0d", counted);
    $display("FIGURE latency_cycles %0d", board.latency_max);
    if (counted < 1000) fail($sformatf("workload: %0d draws in 1000 cycles, the limit is 1000", counted));
  endtask

  // Stride 20 bytes with culls, then deltas ahead of draws
  task automatic test_stride20();
    string kind;
    int counted;
    bit covered;
    int index;

    start_up();
    memory.latency = 100;
    write_register(ADDRESS_HIGH, 32'h05);

    // Draw rate without and with culls
    stim.add_draws(400);
    offer(stim.build(address_high, 400, 400, 5));
    stim.add_draws(700, 20);
    offer(stim.build(address_high, 700, 700, 5));
    drain("culled draws");
    for (int owner = 0; owner < 2; owner++) begin
      kind = owner == 0 ? "plain" : "culled";
      counted = draws_in_window(owner, 100, 300, covered);
      if (!covered) fail("stride 20: the window runs past the draw stream");
      $display("FIGURE stride20_%s_draws_per_kcycle %0d", kind, counted * 1000 / 300);
      if (counted < 300) fail($sformatf("stride 20 %s: %0d draws in 300 cycles, expected 300", kind, counted));
    end

    // Scattered deltas ahead of draws
    for (int e = 0; e < 64; e++) stim.add_entry($urandom % 2048, $urandom);
    stim.add_draws(120, 10);
    offer(stim.build(address_high, 120, 200, 5));

    // Deltas that meet in shadow bank 0 and bank 2
    for (int e = 0; e < 48; e++) begin
      index = (e % 2 != 0) ? (12'h004 + 12'h080 * (e / 2 % 16)) : (12'h012 + 12'h080 * (e / 2 % 16));
      if (e >= 32) index = 12'h080 * (e % 16);
      stim.add_entry(index, $urandom);
    end
    stim.add_draws(200, 10);
    offer(stim.build(address_high, 200, 200, 5));

    // Long deltas at stride 24 bytes
    for (int e = 0; e < 96; e++) stim.add_entry(12'h400 + e, $urandom);
    stim.add_draws(100);
    offer(stim.build(address_high, 100, 100, 6));
    drain("deltas ahead of draws");
    $display("FIGURE stride20_latency_cycles %0d", board.latency_max);
  endtask

  // Word splitting, repeated values and base registers
  task automatic test_words();
    logic [31:0] values [128];

    start_up();
    foreach (values[v]) values[v] = $urandom;

    // Runs that start on odd registers
    for (int r = 'h011; r <= 'h018; r++) stim.add_entry(r, values[r - 'h011]);
    for (int r = 'h021; r <= 'h02F; r++) stim.add_entry(r, values[r - 'h011]);
    for (int r = 'h101; r <= 'h140; r++) stim.add_entry(r, values[r - 'h101 + 32]);
    stim.add_draws(4);
    offer(stim.build(address_high, 4, 4, 5));

    // Both halves of one word, in both orders, and one register twice
    stim.add_entry('h200, 32'h11);
    stim.add_entry('h201, 32'h22);
    stim.add_entry('h203, 32'h33);
    stim.add_entry('h202, 32'h44);
    stim.add_entry('h300, 32'h55);
    stim.add_entry('h300, 32'h66);
    stim.add_entry('h301, 32'h77);
    stim.add_entry('h301, 32'h77);
    stim.add_entry('h7FE, 32'h88);
    stim.add_entry('h7FF, 32'h99);
    stim.add_entry('h000, 32'hAA);
    stim.add_entry('h001, 32'hBB);
    offer(stim.build(address_high, 0, 10, 5));

    // Repeat part of the first runs, some values unchanged
    for (int r = 'h011; r <= 'h018; r++) stim.add_entry(r, (r % 3 == 0) ? ~values[r - 'h011] : values[r - 'h011]);
    for (int r = 'h101; r <= 'h140; r++) stim.add_entry(r, (r % 5 == 0) ? ~values[r - 'h101 + 32] : values[r - 'h101 + 32]);
    offer(stim.build(address_high, 0, 0, 5));
    drain("odd runs and words");

    // Base vertex written by a delta, then draws with the same and another offset
    stim.add_entry('h7FE, 32'd1000);
    stim.add_record(32'd36, 32'd1, 32'd0, 32'd1000, 32'd5);
    stim.add_record(32'd36, 32'd1, 32'd0, 32'd1000, 32'd5);
    stim.add_record(32'd48, 32'd2, 32'd9, 32'd1200, 32'd5);
    stim.add_record(32'd48, 32'd2, 32'd9, 32'd1200, 32'd6);
    offer(stim.build(address_high, 4, 4, 5));

    // Base writes in a delta buffer next to a draw
    stim.add_entry('h7FE, 32'd1200);
    stim.add_entry('h7FF, 32'd6);
    stim.add_record(32'd60, 32'd1, 32'd3, 32'd1200, 32'd6);
    offer(stim.build(address_high, 1, 1, 7));
    drain("base vertex");

    sweep_shadow();
  endtask

  // Sweep the whole shadow
  task automatic sweep_shadow();
    logic [31:0] values [2048];
    int first;
    int sent;

    foreach (values[r]) values[r] = $urandom;
    for (int r = 0; r < 2048; r++) stim.add_entry(r, values[r]);
    offer(stim.build(address_high, 0, 0, 5));
    drain("shadow sweep");

    // Repeat every value
    first = board.log.beats.size();
    for (int r = 0; r < 2048; r++) stim.add_entry(r, values[r]);
    offer(stim.build(address_high, 0, 0, 5));
    drain("shadow sweep repeated");
    if (board.log.beats.size() != first)
      fail($sformatf("shadow sweep repeated: %0d beats sent for unchanged registers, the first:%s",
                     board.log.beats.size() - first, describe_beat(board.log.beats[first])));

    // Change every value
    first = board.log.beats.size();
    for (int r = 0; r < 2048; r++) stim.add_entry(r, ~values[r]);
    offer(stim.build(address_high, 0, 0, 5));
    drain("shadow sweep changed");
    sent = 0;
    for (int b = first; b < board.log.beats.size(); b++) sent += board.log.values[b];
    if (sent != 2048) fail($sformatf("shadow sweep changed: %0d values sent, expected 2048", sent));

    // Repeat every value after an invalidate
    write_register(SHADOW_INVALIDATE, 32'h1);
    first = board.log.beats.size();
    for (int r = 0; r < 2048; r++) stim.add_entry(r, ~values[r]);
    offer(stim.build(address_high, 0, 0, 5));
    drain("shadow sweep invalidated");
    sent = 0;
    for (int b = first; b < board.log.beats.size(); b++) sent += board.log.values[b];
    if (sent != 2048) fail($sformatf("shadow sweep invalidated: %0d values sent, expected 2048", sent));
  endtask

  // Shadow invalidate, alone and under traffic
  task automatic test_invalidate();
    logic [31:0] value;

    start_up();

    // Same write before and after an invalidate
    stim.add_entry('h020, 32'd7);
    offer(stim.build(address_high, 0, 0, 5));
    drain("first write");
    write_register(SHADOW_INVALIDATE, 32'h1);
    stim.add_entry('h020, 32'd7);
    offer(stim.build(address_high, 0, 0, 5));
    stim.add_entry('h020, 32'd7);
    offer(stim.build(address_high, 0, 0, 5));
    drain("write after invalidate");

    // Invalidate between two writes of one value in consecutive groups
    for (int e = 0; e < 40; e++) stim.add_entry(e % 2 != 0 ? 'h030 : 'h040 + e, 32'd7);
    offer(stim.build(address_high, 0, 0, 5));
    repeat (30) @(posedge clk_core);
    write_register(SHADOW_INVALIDATE, 32'h1);
    drain("invalidate under one descriptor");

    // Repeat writes after an invalidate
    // The writes in between go to the seven other banks and leave the bank of the repeated register idle.
    for (int gap = 0; gap < 8; gap++) begin
      write_register(SHADOW_INVALIDATE, 32'h1);
      for (int r = 0; r < 16; r++) begin
        value = $urandom;
        stim.add_entry(r, value);
        for (int f = 1; f <= gap; f++) stim.add_entry(12'h400 + 16 * (f % 8) + r, $urandom);
        stim.add_entry(r, value);
      end
      offer(stim.build(address_high, 0, 0, 5));
      drain($sformatf("rewrite after %0d other writes", gap));
    end

    // Invalidates under random traffic
    for (int d = 0; d < 24; d++) offer(stim.random_descriptor(address_high, 30, 30, 10, 64));
    repeat (150) @(posedge clk_core);
    write_register(SHADOW_INVALIDATE, 32'h1);
    for (int d = 0; d < 10; d++) offer(stim.random_descriptor(address_high, 30, 30, 10, 64));
    wait_offers_taken();
    repeat (200) @(posedge clk_core);
    write_register(SHADOW_INVALIDATE, 32'h1);
    drain("invalidates under traffic");
  endtask

  // Core and register resets in mid-traffic
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] counters [5];
    int outstanding;
    int held;

    start_up();
    memory.latency = 60;

    // Snapshot a known counter set
    stim.add_entry('h050, 32'h1);
    stim.add_draws(10);
    offer(stim.build(address_high, 10, 10, 8));
    drain("before the core reset");
    write_register(SNAPSHOT, 32'h1);
    for (int c = 0; c < 5; c++) read_register(DESCRIPTORS_DONE + 16'(4 * c), counters[c]);

    // Fill the output FIFO with reads outstanding
    sink.check_latency = 0;
    sink.mode = READY_HELD_LOW;
    for (int d = 0; d < 4; d++) begin
      stim.add_draws(300);
      offer(stim.build(address_high, 300, 300, 8));
    end
    held = 0;
    outstanding = 0;
    for (int cycle = 0; cycle < 2000 && !(held >= 40 && outstanding > 0); cycle++) begin
      @(posedge clk_core);
      held = cmd_valid ? held + 1 : 0;
      outstanding = memory.bursts.size();
    end
    $display("core reset with %0d bursts outstanding after %0d cycles of cmd_valid", outstanding, held);
    if (held < 40 || outstanding == 0) fail("no reads outstanding with beats waiting at the command port");

    assert_core_reset();
    sink.mode = READY_ALWAYS;

    // Register reads during the core reset
    repeat (6) @(posedge clk_reg);
    read_register(STATUS, value);
    if (value[STATUS_CORE_IN_RESET] !== 1'b1) fail($sformatf("STATUS %08h during the core reset", value));
    if (value[STATUS_READ_ERROR] || value[STATUS_INVALID_DESCRIPTOR])
      fail($sformatf("STATUS %08h shows error bits during the core reset", value));
    for (int c = 0; c < 5; c++) expect_register(DESCRIPTORS_DONE + 16'(4 * c), counters[c], "counter during the core reset");
    write_register(SNAPSHOT, 32'h1, READ_ACK_LIMIT);
    for (int c = 0; c < 5; c++) expect_register(DESCRIPTORS_DONE + 16'(4 * c), counters[c], "counter after SNAPSHOT in reset");
    write_register(ADDRESS_HIGH, 32'h0B, READ_ACK_LIMIT);

    // Offer a descriptor that must wait out the reset
    stim.add_draws(5);
    offer(stim.build(address_high, 5, 5, 8));
    repeat (4) @(posedge clk_reg);
    if (offers.size() == 0) fail("descriptor accepted during the core reset");
    release_core_reset("core reset with the FIFO full");
    sink.check_latency = 1;

    // The waiting descriptor goes in once ENABLE reaches the core
    wait_offers_taken(2000);
    drain("after the core reset");

    // Second core reset, descriptor offered in the first cycle after it
    for (int d = 0; d < 3; d++) begin
      for (int e = 0; e < 20; e++) stim.add_entry($urandom % 64, $urandom % 2);
      stim.add_draws(100, 10);
      offer(stim.build(address_high, 100, 100, 6));
    end
    repeat (150) @(posedge clk_core);
    assert_core_reset();
    repeat (12) @(posedge clk_core);
    stim.add_entry('h050, 32'h1);
    stim.add_draws(3);
    offer(stim.build(address_high, 3, 3, 8));
    @(posedge clk_core);
    release_core_reset("second core reset");
    drain("descriptor after the core reset");

    // Register reset in mid-traffic
    write_register(ADDRESS_HIGH, 32'h55);
    for (int d = 0; d < 3; d++) begin
      for (int e = 0; e < 10; e++) stim.add_entry($urandom % 2048, $urandom);
      stim.add_draws(150, 5);
      offer(stim.build(address_high, 150, 150, 7));
    end
    wait_offers_taken();
    repeat (20) @(posedge clk_core);
    #1.1 rst_reg_n = 1'b0;
    $display("STIM RESET_REG");
    repeat (6) @(posedge clk_reg);
    #2.0 rst_reg_n = 1'b1;
    address_high = 8'h00;
    @(posedge clk_reg);
    read_register(IDENTITY, value, 16, 1);
    if (value[31:8] !== 24'h1C6A01) fail($sformatf("IDENTITY reads %08h after the register reset", value));
    expect_register(CONTROL, 32'h0, "CONTROL after the register reset");
    expect_register(ADDRESS_HIGH, 32'h0, "ADDRESS_HIGH after the register reset");
    for (int c = 0; c < 5; c++) expect_register(DESCRIPTORS_DONE + 16'(4 * c), 32'h0, "counter after the register reset");

    // ENABLE = 0 has reached the core, so a new descriptor must wait
    repeat (32) @(posedge clk_reg);
    enable_off = 1;
    stim.add_draws(4);
    offer(stim.build(address_high, 4, 4, 5));
    held = 0;
    repeat (300) begin
      @(posedge clk_core);
      if (desc_ready) held++;
    end
    if (held > 0) fail($sformatf("desc_ready high for %0d cycles after the register reset", held));
    write_register(CONTROL, 32'h1);
    drain("after the register reset");
  endtask

  // Short descriptors at stride 20 bytes
  task automatic test_short();
    longint first;
    longint last;
    int draws;
    int rate;

    start_up();
    memory.latency = 50;
    for (int d = 0; d < 14; d++) begin
      stim.add_draws(32);
      offer(stim.build(address_high, 32, 32, 5));
    end
    drain("short descriptors");

    first = -1;
    draws = 0;
    for (int d = 0; d < board.draw_cycles.size(); d++) begin
      if (board.draw_owners[d] == 0) continue;
      if (first < 0) first = board.draw_cycles[d];
      last = board.draw_cycles[d];
      draws++;
    end
    rate = first < 0 ? 0 : int'(1000 * longint'(draws) / (last - first + 1));
    $display("FIGURE short_draws_per_kcycle %0d", rate);
    $display("FIGURE short_latency_cycles %0d", board.latency_max);
    if (rate < 950) fail($sformatf("short descriptors: %0d draws a kilocycle, the limit is 950", rate));
  endtask

  // Delta rates for runs, registers 16 apart and scattered banks
  task automatic measure_deltas(string name);
    int rate;
    int start;

    start = board.log.beats.size();
    offer(stim.build(address_high, 0, 0, 5));
    drain(name);
    rate = values_per_kcycle(start);
    $display("FIGURE %s_writes_per_kcycle %0d", name, rate);
    if (rate < 900 * lanes)
      fail($sformatf("%s: %0d writes a kilocycle, the limit is %0d", name, rate, 900 * lanes));
  endtask

  task automatic test_delta_rates();
    int bank;
    int word;
    int index;
    int previous;

    start_up();
    memory.latency = 40;

    for (int e = 0; e < 448; e++) stim.add_entry(12'h100 + e, $urandom);
    measure_deltas("delta_run");

    for (int e = 0; e < 448; e++) stim.add_entry((16 * e + e / 128) % 2048, $urandom);
    measure_deltas("delta_stride16");

    previous = -2;
    for (int e = 0; e < 448; e++) begin
      bank = e % 8;
      do begin
        word = $urandom % 128;
        index = (word << 4) | (((bank - (word % 8) + 8) % 8) << 1) | ($urandom % 2);
      end while (index == previous + 1);
      previous = index;
      stim.add_entry(index, $urandom);
    end
    measure_deltas("delta_scattered");
  endtask

  // Limits, read errors and invalid descriptors
  task automatic test_errors();
    logic [127:0] descriptor;
    logic [31:0] argument;
    logic [31:0] delta;
    logic [31:0] count;
    logic [31:0] value;

    start_up();
    memory.latency = 30;
    write_register(ADDRESS_HIGH, 32'h07);

    // Count 0, count above the maximum, maximum 0
    for (int e = 0; e < 5; e++) stim.add_entry(12'h060 + e, $urandom);
    stim.add_draws(3);
    offer(stim.build(address_high, 0, 3, 5));
    stim.add_draws(10);
    offer(stim.build(address_high, 1000, 10, 5));
    for (int e = 0; e < 3; e++) stim.add_entry(12'h070 + e, $urandom);
    stim.add_draws(5);
    offer(stim.build(address_high, 5, 0, 5));

    // Counts above an odd maximum
    stim.add_draws(13);
    offer(stim.build(address_high, 1000, 13, 5));
    stim.add_draws(7);
    offer(stim.build(address_high, 8, 7, 6));
    stim.add_draws(255);
    offer(stim.build(address_high, 32'h0001_0000, 255, 8));

    // Arguments over 4 KB boundaries and over the end of the window
    stim.add_draws(300, 10);
    offer(stim.build(address_high, 300, 300, 7, 32'h0070_0FEC));
    stim.add_draws(24);
    offer(stim.build(address_high, 24, 24, 5, 32'hFFFF_FF88));
    drain("limits");

    // Error on the count, then on the header
    for (int e = 0; e < 4; e++) stim.add_entry(12'h080 + e, $urandom);
    stim.add_draws(6);
    count = stim.allocate(address_high, 32, 32);
    descriptor = stim.build(address_high, 6, 6, 5, 0, count);
    image.set_error(block_of(address_high, count), 1);
    offer(descriptor);
    for (int e = 0; e < 4; e++) stim.add_entry(12'h090 + e, $urandom);
    stim.add_draws(6);
    delta = stim.allocate(address_high, 64, 32);
    descriptor = stim.build(address_high, 6, 6, 5, 0, 0, delta);
    image.set_error(block_of(address_high, delta), 1);
    offer(descriptor);

    // Error in the middle of the arguments, one by rlast
    stim.add_draws(40);
    argument = stim.allocate(address_high, 40 * 24, 32) + 12;
    descriptor = stim.build(address_high, 40, 40, 6, argument);
    image.set_error(block_of(address_high, argument + 32'd300), 1);
    offer(descriptor);
    stim.add_draws(40);
    argument = stim.allocate(address_high, 40 * 20, 32) + 4;
    descriptor = stim.build(address_high, 40, 40, 5, argument);
    image.set_error(block_of(address_high, argument + 32'd420), 2);
    offer(descriptor);

    // Error in the middle of the deltas
    for (int e = 0; e < 30; e++) stim.add_entry(12'h0A0 + e, $urandom);
    stim.add_draws(8);
    delta = stim.allocate(address_high, 8 + 8 * 30, 32);
    descriptor = stim.build(address_high, 8, 8, 5, 0, 0, delta);
    image.set_error(block_of(address_high, delta + 32'd96), 1);
    offer(descriptor);
    drain("read errors");

    // Invalid descriptors, one for each rule, then a valid one
    stim.add_draws(2);
    descriptor = stim.build(address_high, 2, 2, 5);
    offer(descriptor | 128'd2);
    offer(descriptor | (128'd1 << 32));
    offer(descriptor | (128'd4 << 64));
    offer({descriptor[127:120], 8'd4, descriptor[111:0]});
    offer({8'h01, descriptor[119:0]});
    offer({descriptor[127:120], 8'd0, descriptor[111:0]});
    offer(descriptor);
    drain("invalid descriptors");

    // Clear the error bits one at a time
    write_register(ERROR_CLEAR, 32'h4);
    repeat (4) @(posedge clk_reg);
    read_register(STATUS, value);
    if (value[3:0] !== 4'b1010) fail($sformatf("STATUS %08h after clearing INVALID_DESCRIPTOR", value));
    write_register(ERROR_CLEAR, 32'h8);
    repeat (4) @(posedge clk_reg);
    read_register(STATUS, value);
    if (value !== 32'h2) fail($sformatf("STATUS %08h after clearing READ_ERROR", value));
    board.invalid_seen = 0;
    image.error_seen = 0;
    stim.add_draws(3);
    offer(stim.build(address_high, 3, 3, 5));
    drain("after ERROR_CLEAR");
  endtask

  // Backpressure and memory stalls
  task automatic test_backpressure();
    start_up();
    sink.check_latency = 0;
    memory.latency = 35;
    sink.mode = READY_HELD_LOW;
    for (int d = 0; d < 6; d++) offer(stim.random_descriptor(address_high, 120, 40, 12, 128));
    repeat (2000) @(posedge clk_core);
    sink.mode = READY_ALWAYS;
    repeat (200) @(posedge clk_core);
    sink.mode = READY_RANDOM;
    sink.ready_percent = 40;
    memory.r_gap_percent = 30;
    memory.ar_stall_percent = 40;
    for (int d = 0; d < 10; d++) offer(stim.random_descriptor(address_high, 80, 40, 12, 128));
    drain("backpressure");

    sink.mode = READY_ALWAYS;
    memory.r_gap_percent = 0;
    memory.ar_stall_percent = 0;
    check_read_window();
    check_fabric_pacing();
    check_split_runs();
  endtask

  // Bound the reads behind a stalled command port
  task automatic check_read_window();
    int round_trip;
    int window;
    int limit;
    int requested;

    memory.latency = 70;
    sink.mode = READY_HELD_LOW;
    stim.add_draws(600);
    offer(stim.build(address_high, 600, 600, 5));
    repeat (3000) @(posedge clk_core);

    round_trip = memory.latency + READ_STAGES;
    window = (lanes * (round_trip + 8) + 64) / lanes;
    limit = window + DOWNSTREAM_DRAWS + 3;
    requested = 0;
    foreach (board.draw_blocks[d])
      if (memory.image.request_cycle.exists(board.draw_blocks[d])) requested++;
    $display("read window: %0d records read with cmd_ready low, the limit is %0d", requested, limit);
    if (requested > limit)
      fail($sformatf("read window: %0d records read with cmd_ready low, the limit is %0d", requested, limit));
    if (requested < DOWNSTREAM_DRAWS)
      fail($sformatf("read window: only %0d records read, too few to fill the stalled output", requested));

    sink.mode = READY_ALWAYS;
    drain("read window");
    memory.latency = 35;
  endtask

  // Read records wider than a beat
  // The fabric returns one beat a cycle, so it sets the read rate here and not the filter.
  task automatic check_fabric_pacing();
    int first;

    first = memory.paced_bursts;
    stim.add_draws(150);
    offer(stim.build(address_high, 150, 150, 16));
    stim.add_draws(100);
    offer(stim.build(address_high, 100, 100, 24));
    drain("wide records");
    $display("fabric pacing: %0d bursts checked", memory.paced_bursts - first);
    if (memory.paced_bursts - first < 20)
      fail($sformatf("fabric pacing: only %0d bursts checked", memory.paced_bursts - first));
  endtask

  // Split runs behind a full FIFO
  task automatic check_split_runs();
    int start;
    int length;
    int draws;
    int stalls;

    // Offer every pair of run lengths
    sink.mode = READY_HELD_LOW;
    for (int d = 0; d < 84; d++) begin
      start = $urandom % 1024;
      for (int e = 0; e <= d % 7; e++) stim.add_entry(start + e, $urandom);
      start = 1024 + $urandom % 1000;
      length = 1 + d / 7 % 3;
      for (int e = 0; e < length; e++) stim.add_entry(start + e, $urandom);
      draws = 1 + $urandom % 2;
      stim.add_draws(draws);
      offer(stim.build(address_high, draws, draws, 5 + $urandom % 4));
    end
    repeat (1500) @(posedge clk_core);

    // Take one beat in ten cycles to keep the output FIFO full and the packer waiting at most bundles
    sink.mode = READY_RANDOM;
    sink.ready_percent = 10;
    stalls = 0;
    while (offers.size() > 0 || cmd_valid) begin
      @(posedge clk_core);
      if (cmd_valid && !cmd_ready) stalls++;
    end
    $display("split runs: %0d cycles with cmd_valid high and cmd_ready low", stalls);
    drain("split runs under backpressure");
    sink.mode = READY_ALWAYS;
  endtask

  // Register map, ADDRESS_HIGH and ENABLE changes
  task automatic test_registers();
    logic [31:0] value;
    int held;
    int waited;
    int unread;
    logic [127:0] queued [8];
    logic [7:0] queued_high;

    start_up(0);

    // Reset values
    expect_register(CONTROL, 32'h0, "reset");
    expect_register(ADDRESS_HIGH, 32'h0, "reset");
    expect_register(SHADOW_INVALIDATE, 32'h0, "reset");
    expect_register(STATUS, 32'h2, "reset");
    expect_register(ERROR_CLEAR, 32'h0, "reset");
    expect_register(SNAPSHOT, 32'h0, "reset");
    for (int c = 0; c < 5; c++) expect_register(DESCRIPTORS_DONE + 16'(4 * c), 32'h0, "reset");
    expect_register(16'h001C, 32'h0, "unmapped");
    expect_register(16'h0034, 32'h0, "unmapped");
    expect_register(16'hFFFC, 32'h0, "unmapped");

    // Access types and ignored address bits
    read_register(IDENTITY, value);
    write_register(IDENTITY, ~value);
    expect_register(16'h0003, value, "IDENTITY after a write");
    write_register(16'h0006, 32'hFFFF_FFFE);
    expect_register(CONTROL, 32'h0, "CONTROL undefined bits");
    write_register(ADDRESS_HIGH, 32'hFFFF_FF5A);
    expect_register(16'h000A, 32'h5A, "ADDRESS_HIGH undefined bits");
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h2, "STATUS after a write");
    for (int c = 0; c < 5; c++) write_register(DESCRIPTORS_DONE + 16'(4 * c), 32'hFFFF_FFFF);
    for (int c = 0; c < 5; c++) expect_register(DESCRIPTORS_DONE + 16'(4 * c), 32'h0, "counter after a write");
    // Writes that do nothing are acknowledged at once
    write_register(SHADOW_INVALIDATE, 32'h0, READ_ACK_LIMIT);
    write_register(SNAPSHOT, 32'h0, READ_ACK_LIMIT);
    write_register(ERROR_CLEAR, 32'hFFFF_FFF3, READ_ACK_LIMIT);
    write_register(16'h001C, 32'hFFFF_FFFF);
    write_register(16'h0100, 32'hFFFF_FFFF);
    expect_register(16'h001C, 32'h0, "unmapped after a write");
    expect_register(16'h0100, 32'h0, "unmapped after a write");

    // Nothing accepted while ENABLE is 0
    enable_off = 1;
    stim.add_draws(3);
    offer(stim.build(address_high, 3, 3, 5));
    held = 0;
    repeat (200) begin
      @(posedge clk_core);
      if (desc_ready) held++;
    end
    if (held > 0) fail($sformatf("desc_ready high for %0d cycles with ENABLE at 0", held));
    write_register(CONTROL, 32'h1);
    expect_register(CONTROL, 32'h1, "CONTROL");
    drain("first descriptor");

    // ADDRESS_HIGH changed while descriptors are queued
    sink.check_latency = 0;
    sink.mode = READY_HELD_LOW;
    stim.add_draws(200);
    offer(stim.build(address_high, 200, 200, 8));
    for (int d = 0; d < 3; d++) begin
      for (int e = 0; e < 6; e++) stim.add_entry(12'h200 + 8 * d + e, $urandom);
      stim.add_draws(20);
      offer(stim.build(address_high, 20, 20, 6));
    end
    wait_offers_taken();
    write_register(ADDRESS_HIGH, 32'hA4);
    for (int d = 0; d < 2; d++) begin
      stim.add_draws(20);
      offer(stim.build(address_high, 20, 20, 6));
    end
    read_register(STATUS, value);
    if (value[STATUS_IDLE]) fail($sformatf("STATUS %08h shows IDLE with descriptors queued", value));
    repeat (100) @(posedge clk_core);
    sink.mode = READY_ALWAYS;
    drain("ADDRESS_HIGH while queued");
    sink.check_latency = 1;

    // ADDRESS_HIGH changed with the queue full
    // Each round queues eight long descriptors behind a stalled command port, then four with every address
    // bit flipped. The second round starts four slots on, which puts a descriptor with unread data in every
    // slot at the moment the first flipped one is accepted.
    sink.check_latency = 0;
    for (int round = 0; round < 2; round++) begin
      sink.mode = READY_HELD_LOW;
      for (int d = 0; d < 8; d++) begin
        stim.add_draws(300);
        queued[d] = stim.build(address_high, 300, 300, 8);
        offer(queued[d]);
      end
      queued_high = address_high;
      wait_offers_taken();
      write_register(ADDRESS_HIGH, {24'h0, ~address_high});
      for (int d = 0; d < 4; d++) begin
        stim.add_draws(10);
        offer(stim.build(address_high, 10, 10, 5));
      end
      repeat (20) @(posedge clk_core);
      if (offers.size() != 4) fail($sformatf("round %0d: a descriptor was accepted into a full queue", round));

      // Count the unread descriptors
      sink.mode = READY_ALWAYS;
      waited = 0;
      while (offers.size() == 4 && waited < 5000) begin
        @(posedge clk_core);
        waited++;
      end
      unread = 0;
      for (int d = 0; d < 8; d++)
        if (!memory.image.request_cycle.exists(block_of(queued_high, queued[d][31:0]))) unread++;
      $display("round %0d: %0d queued descriptors unread when ADDRESS_HIGH %02h went in", round, unread,
               address_high);
      if (unread < 5) fail($sformatf("round %0d: only %0d queued descriptors still unread", round, unread));
      drain($sformatf("ADDRESS_HIGH with the queue full, round %0d", round));
    end
    sink.check_latency = 1;

    // ENABLE cleared mid-descriptor
    stim.add_draws(600);
    offer(stim.build(address_high, 600, 600, 8));
    stim.add_draws(50);
    offer(stim.build(address_high, 50, 50, 5));
    wait_offers_taken();
    repeat (100) @(posedge clk_core);
    write_register(CONTROL, 32'h0);
    stim.add_draws(5);
    offer(stim.build(address_high, 5, 5, 5));
    drain("ENABLE cleared", 1);
    if (offers.size() != 1) fail("the descriptor offered with ENABLE at 0 was taken");
    write_register(CONTROL, 32'h1);

    // State writes with no draw, then nothing behind them
    for (int e = 0; e < 9; e++) stim.add_entry(12'h330 + e, $urandom);
    offer(stim.build(address_high, 0, 4, 5));
    drain("state writes alone");
  endtask

  // Random mix
  task automatic test_random();
    int batch;

    start_up();
    if ($urandom % 2 != 0) write_register(ADDRESS_HIGH, $urandom % 256);
    for (int phase = 0; phase < 6; phase++) begin
      memory.latency = 8 + $urandom % 110;
      memory.r_gap_percent = ($urandom % 2 != 0) ? 0 : $urandom % 25;
      memory.ar_stall_percent = ($urandom % 2 != 0) ? 0 : $urandom % 40;
      sink.mode = ($urandom % 3 == 0) ? READY_ALWAYS : READY_RANDOM;
      sink.ready_percent = 50 + $urandom % 50;
      sink.check_latency = sink.mode == READY_ALWAYS && memory.r_gap_percent == 0 &&
                           memory.ar_stall_percent == 0;
      batch = 6 + $urandom % 6;
      for (int d = 0; d < batch; d++) begin
        if ($urandom % 12 == 0) begin
          stim.add_draws(2);
          offer(stim.build(address_high, 2, 2, $urandom % 5) | 128'($urandom % 2));
        end else
          offer(stim.random_descriptor(address_high, 60, 40, 16, 96));
      end
      repeat ($urandom % 400) @(posedge clk_core);
      if (phase % 2 == 1) write_register(SHADOW_INVALIDATE, 32'h1);
      drain($sformatf("random phase %0d", phase));
    end
  endtask

  // Judge the worst draw latency since the last clear
  function automatic void judge_latency(string label);
    $display("%s: worst latency %0d cycles over %0d draws, %0d above the limit of %0d", label, board.latency_max,
             board.latency_count, board.latency_over, LATENCY_LIMIT);
    if (board.latency_count == 0) fail($sformatf("%s: no draw latency was measured", label));
    if (board.latency_max > LATENCY_LIMIT)
      fail($sformatf("%s: worst latency %0d cycles, the limit is %0d, %0d draws above it (%s)", label,
                     board.latency_max, LATENCY_LIMIT, board.latency_over, board.latency_worst));
  endfunction

  task automatic wait_until_cycle(longint cycle);
    while (core_cycle < cycle) @(posedge clk_core);
  endtask

  // Invalidates under one long stride-20 descriptor
  task automatic test_latency_invalidate();
    int round_trips [2] = '{4, 20};
    int invalidates [4] = '{0, 1, 3, 6};
    int worst;
    longint start;
    string label;

    start_up();
    sink.check_latency = 0;
    worst = -1;
    foreach (round_trips[t]) begin
      foreach (invalidates[n]) begin
        label = $sformatf("round trip %0d, %0d invalidates", round_trips[t], invalidates[n]);
        memory.latency = round_trips[t];
        board.clear_latency();
        stim.add_draws(2000);
        offer(stim.build(address_high, 2000, 2000, 5));
        wait_offers_taken();
        start = core_cycle;

        // Write the invalidates 200 cycles apart from cycle 300
        for (int k = 0; k < invalidates[n]; k++) begin
          wait_until_cycle(start + 300 + 200 * k);
          write_register(SHADOW_INVALIDATE, 32'h1);
        end
        drain(label);
        judge_latency(label);
        if (board.latency_max > worst) worst = board.latency_max;
      end
    end
    $display("FIGURE latency_invalidate_cycles %0d", worst);
  endtask

  bit ready_watched = 0;
  int ready_low_cycles = 0;

  always @(posedge clk_core) if (ready_watched && !cmd_ready) ready_low_cycles++;

  // Write one invalidate and hold its wait to the bound
  // The bound applies only with cmd_ready high throughout, so a low cycle fails the case instead of passing it.
  task automatic timed_invalidate(string label, inout int worst);
    int bound;
    int waited;

    bound = INVALIDATE_REG_CYCLES +
            int'($ceil(real'(memory.latency + INVALIDATE_CORE_CYCLES) * period_ns / REG_PERIOD_NS));
    ready_low_cycles = 0;
    ready_watched = 1;
    write_register(SHADOW_INVALIDATE, 32'h1, INVALIDATE_WRITE_LIMIT);
    ready_watched = 0;
    waited = registers.last_wait;
    $display("invalidate wait, %s: %0d clk_reg cycles, the bound is %0d", label, waited, bound);
    if (ready_low_cycles > 0)
      fail($sformatf("%s: cmd_ready low for %0d cycles under the invalidate write, so its wait cannot be judged",
                     label, ready_low_cycles));
    if (waited > bound)
      fail($sformatf("%s: invalidate acknowledged after %0d clk_reg cycles at a round trip of %0d, the bound is %0d",
                     label, waited, memory.latency, bound));
    if (waited > worst) worst = waited;
  endtask

  // Check that the filter still had work long after the request
  function automatic void check_still_busy(string label, longint requested, int cycles);
    longint last;

    last = board.log.cycles.size() > 0 ? board.log.cycles[$] : 0;
    if (last < requested + cycles)
      fail($sformatf("%s: the last beat came %0d cycles after the invalidate request, fewer than %0d", label,
                     last - requested, cycles));
  endfunction

  // Invalidate inside a long state-delta section
  task automatic invalidate_in_section(bit one_bank, int round_trip, inout int worst);
    string label;
    int entries;
    int first;
    int index;
    longint requested;

    if (one_bank) label = $sformatf("section in one shadow bank, round trip %0d", round_trip);
    else label = $sformatf("section of consecutive registers, round trip %0d", round_trip);
    start_up();
    memory.latency = round_trip;

    // Write a new value at every entry
    // Consecutive registers are checked at L a cycle, and registers 000, 080, 100 and 180 of bank 0 at one a
    // cycle, so both sections last about 1,500 cycles.
    entries = one_bank ? 1500 : 1500 * lanes;
    first = $urandom % 2048;
    for (int e = 0; e < entries; e++) begin
      index = one_bank ? 12'h080 * (e % 4) : (first + e) % 2048;
      stim.add_entry(index, {16'($urandom), 16'(e)});
    end
    offer(stim.build(address_high, 0, 0, 5));
    wait_offers_taken();
    wait_until_cycle(core_cycle + 300);
    requested = core_cycle;
    timed_invalidate(label, worst);
    drain(label);
    check_still_busy(label, requested, 600);
  endtask

  // Invalidate while the backlog of a long stall drains
  task automatic invalidate_after_backpressure(int stride, inout int worst);
    string label;
    longint requested;

    label = $sformatf("draws at stride %0d after backpressure", stride);
    start_up();
    memory.latency = 20;
    sink.check_latency = 0;

    // Stall the command port under one long descriptor
    sink.mode = READY_HELD_LOW;
    stim.add_draws(1600);
    offer(stim.build(address_high, 1600, 1600, stride));
    wait_offers_taken();
    repeat (1000) @(posedge clk_core);
    if (!cmd_valid) fail($sformatf("%s: the stream did not stall", label));

    // Release the port and write the invalidate once the stream runs
    sink.mode = READY_ALWAYS;
    repeat (300) @(posedge clk_core);
    requested = core_cycle;
    timed_invalidate(label, worst);
    drain(label);
    check_still_busy(label, requested, 600);
  endtask

  // Add entries in one bank, or in two for a quarter of the descriptors, some to the register or the 64-bit word
  // just written
  // Bits 10:4 come from a small pool and the values mostly from 0 to 2, so that many writes are unchanged and
  // the invalidate points show in the stream.
  function automatic void add_bank_entries(int count);
    int banks [2];
    int bank;
    int upper;
    int index;

    banks[0] = $urandom % 8;
    banks[1] = ($urandom % 4 != 0) ? banks[0] : (banks[0] + 1 + $urandom % 7) % 8;
    index = 0;
    for (int e = 0; e < count; e++) begin
      case (e == 0 ? 2 : $urandom % 8)
        0: ;
        1: index = index ^ 1;
        default: begin
          bank = banks[$urandom % 2];
          upper = $urandom % 32;
          index = (upper << 4) | (((bank - upper % 8 + 8) % 8) << 1) | ($urandom % 2);
        end
      endcase
      stim.add_entry(index, ($urandom % 4 != 0) ? $urandom % 3 : $urandom);
    end
  endfunction

  // Invalidates back to back under descriptors of 64 entries, half of them with draws
  // The draws go to a shuffled half, because a run of descriptors without draws leaves the filter no free
  // cycle for a marker.
  task automatic invalidates_in_streams(int round_trip, inout int worst, inout int worst_latency);
    string label;
    bit with_draws [$];
    int draws;
    int writes;

    label = $sformatf("mixed streams, round trip %0d", round_trip);
    start_up();
    memory.latency = round_trip;
    sink.check_latency = 0;
    board.clear_latency();
    for (int d = 0; d < 16; d++) with_draws.push_back(d % 2);
    with_draws.shuffle();
    foreach (with_draws[d]) begin
      add_bank_entries(64);
      draws = with_draws[d] ? 1 + $urandom % 6 : 0;
      stim.add_draws(draws);
      offer(stim.build(address_high, draws, draws, 5 + $urandom % 4));
    end

    // Write until the reads stop
    writes = 0;
    do begin
      timed_invalidate(label, worst);
      writes++;
    end while (offers.size() > 0 || memory.bursts.size() > 0 || axi_arvalid);
    $display("%s: %0d invalidate writes", label, writes);
    drain(label);
    judge_latency(label);
    if (board.latency_max > worst_latency) worst_latency = board.latency_max;
  endtask

  // Invalidate waits in long sections, after backpressure and in mixed streams
  task automatic test_invalidate_wait();
    int section_trips [2] = '{20, 100};
    int stream_trips [6] = '{9, 13, 17, 21, 25, 28};
    int worst;
    int worst_latency;

    worst = 0;
    worst_latency = -1;
    foreach (section_trips[t]) begin
      invalidate_in_section(0, section_trips[t], worst);
      invalidate_in_section(1, section_trips[t], worst);
    end
    invalidate_after_backpressure(5, worst);
    invalidate_after_backpressure(8, worst);
    foreach (stream_trips[t]) invalidates_in_streams(stream_trips[t], worst, worst_latency);
    $display("mixed streams: worst draw latency %0d cycles", worst_latency);
    $display("FIGURE invalidate_wait_cycles %0d", worst);
  endtask

  // Descriptor ends, culls and empty descriptors at a round trip of one cycle
  task automatic test_latency_ends();
    start_up();
    sink.check_latency = 0;
    memory.latency = 1;
    stim.random_reserved = 0;
    board.clear_latency();

    stim.add_entry('h000, 32'hbb069045);
    stim.add_entry('h080, 32'h3);
    stim.add_entry('h100, 32'hcb854bdc);
    stim.add_record(0, 1, $urandom, 32'h2f7a3e56, 32'h810cfda6);
    stim.add_record(32'd1542558906, 1, $urandom, 32'ha6da5197, 32'h5c0cdd12);
    stim.add_record(32'd99840688, 32'd3928538219, $urandom, 32'h15fa2727, 32'hc1d0ec4b);
    offer(stim.build_placed(address_high, 32'd3615979131, 3, 6, 0, 8, 28));

    stim.add_entry('h000, 32'hbe7bff7b);
    stim.add_entry('h080, 32'h4541603e);
    stim.add_entry('h100, 32'hb9dcc86b);
    stim.add_entry('h180, 32'h002bc5c9);
    stim.add_record(3, 32'd3525874729, $urandom, 32'hfc3a66fd, 32'h1d525b21);
    stim.add_record(1, 1, $urandom, 32'hbb2ed19d, 32'hfbd11d0a);
    stim.add_record(1, 1, $urandom, 32'hb776799c, 32'hfe3b9514);
    stim.add_record(6, 1, $urandom, 32'hf5b3739a, 32'hb02926d2);
    stim.add_record(1, 1, $urandom, 32'hda586679, 32'hc163673e);
    offer(stim.build_placed(address_high, 5, 8, 7, 20, 8, 8));

    stim.add_record(32'd3390520432, 1, $urandom, 32'hda586679, 32'hc163673e);
    stim.add_record(32'd1580830992, 1, $urandom, 32'h7df8e2c6, 32'hcea3adfd);
    stim.add_record(32'd2059401773, 32'd2984291861, $urandom, 32'h7df8e2c6, 32'hcea3adfd);
    stim.add_record(32'd438227621, 32'd168724198, $urandom, 32'hc4b25cd1, 32'h793c7585);
    stim.add_record(3, 32'd3777761631, $urandom, 32'hc4b25cd1, 32'h793c7585);
    stim.add_record(32'd3106131161, 1, $urandom, 32'hee59d9df, 32'h793c7585);
    stim.add_record(5, 32'd3235249208, $urandom, 32'hee59d9df, 32'h793c7585);
    offer(stim.build_placed(address_high, 7, 9, 7, 4, 8, 24));

    offer(stim.build_placed(address_high, 0, 0, 9, 20, 24, 20));
    offer(stim.build_placed(address_high, 0, 1, 8, 20, 16, 8));

    stim.add_record(32'd474485919, 32'd331206673, $urandom, 32'hee59d9df, 32'h793c7585);
    stim.add_record(32'd1272216839, 1, $urandom, 32'h03a62058, 32'h4906f578);
    stim.add_record(8, 1, $urandom, 32'h284751a0, 32'h4906f578);
    stim.add_record(0, 1, $urandom, 32'h49c27a4e, 32'h4906f578);
    offer(stim.build_placed(address_high, 4, 6, 5, 0, 24, 12));

    drain("descriptor ends");
    judge_latency("descriptor ends");
    $display("FIGURE latency_ends_cycles %0d", board.latency_max);
  endtask

  // Break one descriptor rule
  function automatic logic [127:0] invalid_descriptor();
    logic [127:0] descriptor;

    stim.add_draws(2);
    descriptor = stim.build(address_high, 2, 2, 5);
    case ($urandom % 5)
      0: descriptor[1:0] = 2'(1 + $urandom % 3);
      1: descriptor[33:32] = 2'(1 + $urandom % 3);
      2: descriptor[66:64] = 3'(1 + $urandom % 7);
      3: descriptor[119:112] = 8'($urandom % 5);
      default: descriptor[127:120] = 8'(1 + $urandom % 255);
    endcase
    return descriptor;
  endfunction

  // Mark one block that the descriptor reads as an error beat
  function automatic void add_read_error(logic [127:0] descriptor);
    logic [31:0] argument;
    logic [31:0] delta;
    logic [31:0] count;
    longint unsigned draws;
    int entries;
    int stride;
    logic [31:0] address;

    argument = descriptor[31:0];
    count = descriptor[63:32];
    delta = descriptor[95:64];
    stride = descriptor[119:112];
    draws = image.read_dword(address_high, count);
    if (draws > descriptor[111:96]) draws = descriptor[111:96];
    entries = image.read_dword(address_high, delta) & 32'hFFFF;
    case ($urandom % 4)
      0: address = count;
      1: address = delta;
      2: address = entries > 0 ? delta + 32'(8 + 8 * ($urandom % entries)) : count;
      default: address = draws > 0 ? argument + 32'($urandom % (4 * (stride * (draws - 1) + 5))) : delta;
    endcase
    image.set_error(block_of(address_high, address), 8'(1 + $urandom % 2));
  endfunction

  // Random streams of small descriptors at fixed round trips
  task automatic test_latency_random(string mix, int stream_seed);
    bit wide;
    int phases;
    int batch;
    int offered;
    logic [127:0] descriptor;

    void'($urandom(stream_seed));
    $display("latency streams: mix %s, seed %0d", mix, stream_seed);
    if (mix != "plain" && mix != "invalidate" && mix != "errors" && mix != "large")
      fail($sformatf("unknown mix %s", mix));
    wide = mix == "large";
    phases = wide ? 8 : 32;
    batch = wide ? 25 : 20;

    // Weight the small streams towards descriptors with no entries or no records, because runs of empty
    // descriptors are what the rate limiter does not charge for.
    if (!wide) begin
      stim.no_entry_percent = 50;
      stim.no_record_percent = 50;
    end
    start_up();
    sink.check_latency = 0;
    board.clear_latency();
    offered = 0;
    for (int phase = 0; phase < phases; phase++) begin
      memory.latency = wide ? 1 + $urandom % 21 : 1 + $urandom % 40;
      for (int d = 0; d < batch; d++) begin
        if (mix == "errors" && $urandom % 8 == 0) begin
          offer(invalid_descriptor());
          continue;
        end
        if (wide) descriptor = stim.mixed_descriptor(address_high, 60, 50, 16, 60, 96);
        else descriptor = stim.mixed_descriptor(address_high, 10, 10, 9, 60, 96);
        if (mix == "errors" && $urandom % 2 == 0) add_read_error(descriptor);
        offer(descriptor);
      end
      offered += batch;

      // Invalidate at random points while the batch goes in
      if (mix == "invalidate") begin
        while (offers.size() > 0) begin
          repeat (10 + $urandom % 120) @(posedge clk_core);
          write_register(SHADOW_INVALIDATE, 32'h1);
        end
      end
      drain($sformatf("%s phase %0d", mix, phase));
      $display("%s phase %0d: round trip %0d, worst latency so far %0d cycles", mix, phase, memory.latency,
               board.latency_max);
    end
    judge_latency($sformatf("random %s streams", mix));
    $display("latency streams: mix %s, %0d descriptors, worst latency %0d cycles", mix, offered, board.latency_max);
    if (board.latency_max > latency_streams_worst) latency_streams_worst = board.latency_max;
    stim.no_entry_percent = 0;
    stim.no_record_percent = 0;
  endtask

  // Draws a cycle over descriptors 10 to 50 of a stream of 60
  // The rate runs from the first draw of descriptor 10 to the first draw of descriptor 51, so that each
  // descriptor in the window pays for exactly one gap.
  task automatic measure_short(int draws, int round_trip, int argument_offset, int delta_offset, int count_offset,
                               int required, inout int worst);
    string label;
    int base;
    longint start;
    longint stop;
    int counted;
    int rate;

    label = $sformatf("%0d draws, round trip %0d, argument +%0d, header +%0d, count +%0d", draws, round_trip,
                      argument_offset, delta_offset, count_offset);
    memory.latency = round_trip;
    base = board.descriptors_accepted + board.invalid_accepted;
    for (int d = 0; d < 60; d++) begin
      stim.add_draws(draws);
      offer(stim.build_placed(address_high, draws, draws, 5, argument_offset, delta_offset, count_offset));
    end
    drain(label);

    start = -1;
    stop = -1;
    counted = 0;
    for (int d = 0; d < board.draw_cycles.size(); d++) begin
      if (board.draw_owners[d] == base + 10 && start < 0) start = board.draw_cycles[d];
      if (board.draw_owners[d] == base + 51 && stop < 0) stop = board.draw_cycles[d];
      if (board.draw_owners[d] >= base + 10 && board.draw_owners[d] <= base + 50) counted++;
    end
    if (start < 0 || stop < 0 || counted != 41 * draws) begin
      fail($sformatf("%s: %0d draws of descriptors 10 to 50 seen, expected %0d", label, counted, 41 * draws));
      worst = 0;
      return;
    end
    rate = int'(1000 * longint'(counted) / (stop - start));
    $display("%s: %0d draws in %0d cycles, %0d a kilocycle", label, counted, stop - start, rate);
    if (1000 * longint'(counted) < longint'(required) * (stop - start))
      fail($sformatf("%s: %0d draws in %0d cycles, below %0d a kilocycle", label, counted, stop - start, required));
    if (worst < 0 || rate < worst) worst = rate;
  endtask

  // Short descriptors over round trips and buffer offsets
  task automatic test_short_offsets();
    int worst;

    start_up();
    sink.check_latency = 0;
    board.clear_latency();
    worst = -1;

    // Sweep every argument offset at 50 cycles, and two offsets at each other round trip
    for (int argument = 0; argument < 8; argument++)
      measure_short(32, 50, 4 * argument, 0, 0, 950, worst);
    for (int argument = 1; argument < 8; argument += 2)
      measure_short(32, 50, 4 * argument, 8 * ((argument + 50) % 4), 4 * ((3 * argument + 50) % 8), 950, worst);
    for (int round_trip = 48; round_trip <= 52; round_trip++) begin
      if (round_trip == 50) continue;
      measure_short(32, round_trip, 4 * ((round_trip + 3) % 8), 0, 0, 950, worst);
      measure_short(32, round_trip, 4 * ((round_trip + 6) % 8), 8 * (round_trip % 4), 4 * (round_trip % 8), 950, worst);
    end
    judge_latency("short descriptors");
    $display("FIGURE short_offsets_draws_per_kcycle %0d", worst);
    $display("FIGURE short_offsets_latency_cycles %0d", board.latency_max);
  endtask

  // Smallest descriptors that the specification gives one draw a cycle
  task automatic test_short_table();
    int worst;

    start_up();
    sink.check_latency = 0;
    board.clear_latency();
    worst = -1;
    for (int argument = 0; argument < 8; argument += 3) begin
      measure_short(19, 64, 4 * argument, 0, 0, 990, worst);
      measure_short(29, 100, 4 * argument, 0, 0, 990, worst);
    end
    judge_latency("table sizes");
    $display("FIGURE short_table_draws_per_kcycle %0d", worst);
    $display("FIGURE short_table_latency_cycles %0d", board.latency_max);
  endtask

  // Repeat one state write and count the values that it sends
  task automatic probe_write(int register, logic [31:0] value, int expected, string label);
    int first;
    int sent;

    first = board.log.beats.size();
    stim.add_entry(register, value);
    offer(stim.build(address_high, 0, 0, 5));
    drain(label);
    sent = 0;
    for (int b = first; b < board.log.beats.size(); b++) sent += board.log.values[b];
    if (sent != expected) fail($sformatf("%s: %0d values sent for register %03h, expected %0d", label, sent, register, expected));
  endtask

  // Count the core cycles with desc_ready high over some clk_reg cycles
  task automatic count_desc_ready(int cycles, output int high);
    longint stop;

    @(posedge clk_reg);
    stop = longint'($realtime / 1ns) + 10 * longint'(cycles - 1);
    high = 0;
    while (longint'($realtime / 1ns) < stop) begin
      @(posedge clk_core);
      if (desc_ready) high++;
    end
  endtask

  bit command_done;
  int command_wait;

  task automatic send_command(logic [15:0] address, logic [31:0] value);
    command_done = 0;
    write_register(address, value, 4000);
    command_wait = registers.last_wait;
    command_done = 1;
  endtask

  // Register reset while an invalidate waits behind a stalled command port
  task automatic reset_under_invalidate(string action, int register, inout int worst_wait, inout int worst_ready);
    logic [31:0] value;
    logic [31:0] unused;
    logic [15:0] address;
    logic [31:0] data;
    int abandoned;
    int ready_high;
    int window_high;
    int waited;
    bit held;

    $display("register reset case: %s", action);

    // Write the probe register ahead of the invalidate, in a beat of its own
    value = $urandom;
    probe_write(register, value, 1, {action, ": first write"});

    // Fill the output FIFO, the coalescer and the filter
    sink.check_latency = 0;
    sink.mode = READY_HELD_LOW;
    stim.add_draws(1000);
    offer(stim.build(address_high, 1000, 1000, 8));
    wait_offers_taken();
    repeat (3000) @(posedge clk_core);

    // Request an invalidate that the filter cannot take
    // The register reset abandons this write, so it is logged at its request. Its marker must still go in
    // ahead of every later descriptor.
    @(posedge clk_reg);
    board.invalidate_requested();
    board.invalidate_acknowledged();
    $display("STIM INVALIDATE");
    abandoned = registers.abandoned;
    fork
      registers.access(1'b1, SHADOW_INVALIDATE, 32'h1, unused, 1000, 1);
    join_none
    repeat (20) @(posedge clk_reg);

    // Reset the register block for six cycles
    #1.1 rst_reg_n = 1'b0;
    $display("STIM RESET_REG");
    repeat (6) @(posedge clk_reg);
    #2.0 rst_reg_n = 1'b1;
    address_high = 8'h00;
    if (registers.abandoned != abandoned + 1)
      fail($sformatf("%s: the invalidate write was not pending at the register reset", action));

    // Check that ENABLE = 0 reached the core
    repeat (20) @(posedge clk_reg);
    count_desc_ready(10, ready_high);
    if (ready_high > 0)
      fail($sformatf("%s: desc_ready high for %0d cycles from 20 clk_reg cycles after the register reset", action,
                     ready_high));

    // Act 30 cycles after the release, then hold cmd_ready low for 200 more cycles
    address = 16'h0;
    case (action)
      "CONTROL": begin address = CONTROL; data = 32'h1; end
      "SNAPSHOT": begin address = SNAPSHOT; data = 32'h1; end
      "ERROR_CLEAR": begin address = ERROR_CLEAR; data = 32'hC; end
      default: begin
        enable_off = 1;
        stim.add_draws(4);
        offer(stim.build(address_high, 4, 4, 5));
      end
    endcase
    if (address != 16'h0) begin
      fork
        send_command(address, data);
      join_none
    end
    count_desc_ready(200, window_high);
    if (address != CONTROL) begin
      ready_high += window_high;
      if (window_high > 0)
        fail($sformatf("%s: desc_ready high for %0d cycles with ENABLE at 0 and cmd_ready low", action, window_high));
    end
    if (action == "descriptor" && offers.size() == 0)
      fail("descriptor accepted after the register reset with ENABLE at 0");
    held = address != 16'h0 && !command_done;

    // Let the stream go and wait for the write
    sink.mode = READY_ALWAYS;
    if (address != 16'h0) begin
      waited = 0;
      while (!command_done && waited < 4000) begin
        @(posedge clk_reg);
        waited++;
      end
      if (!command_done) fail($sformatf("%s write never acknowledged", action));
      $display("register reset: %s write acknowledged after %0d clk_reg cycles%s", action, command_wait,
               held ? ", after cmd_ready rose" : "");
      if (command_wait > COMMAND_ACK_LIMIT)
        fail($sformatf("%s write acknowledged after %0d clk_reg cycles, the limit is %0d%s", action, command_wait,
                       COMMAND_ACK_LIMIT, held ? " (only once cmd_ready rose after 200 cycles)" : ""));
      if (command_wait > worst_wait) worst_wait = command_wait;
    end
    if (ready_high > worst_ready) worst_ready = ready_high;
    drain({action, " after the register reset"}, action == "descriptor");
    sink.check_latency = 1;

    // Take the held descriptor, then probe the shadow
    if (action != "CONTROL") write_register(CONTROL, 32'h1);
    if (action == "descriptor") drain("descriptor held through the register reset");
    probe_write(register, value, 1, {action, ": write after the abandoned invalidate"});

    // Check that a later invalidate works
    // A second register is used, so that a wrong invalidate point shows at the first probe's beat.
    value = $urandom;
    probe_write(register + 32, value, 1, {action, ": new write"});
    write_register(SHADOW_INVALIDATE, 32'h1);
    probe_write(register + 32, value, 1, {action, ": write after a later invalidate"});
    probe_write(register + 32, value, 0, {action, ": repeated write"});
  endtask

  // Register reset with nothing pending, then a command in the first cycle that the port takes a transfer
  task automatic reset_then_command(string action, logic [15:0] address, logic [31:0] data, int register,
                                    inout int worst_reload);
    logic [31:0] value;
    realtime reset_end;
    realtime elapsed;
    int abandoned;
    int before_high;
    int after_high;
    int reload_cycles;
    bit early_acknowledge;
    bit offered;
    bit held;
    int quiet;
    int waited;
    int first;
    int sent;

    $display("register reset case: %s at the release", action);

    // Write the probe register ahead of the reset, in a beat of its own
    value = $urandom;
    probe_write(register, value, 1, {action, " at the release: first write"});

    // Fill the output FIFO, the coalescer and the filter
    sink.check_latency = 0;
    sink.mode = READY_HELD_LOW;
    stim.add_draws(400);
    offer(stim.build(address_high, 400, 400, 8));
    wait_offers_taken();

    // Wait until the reads stop behind the full FIFO
    quiet = 0;
    waited = 0;
    while (quiet < 100 && waited < 3000) begin
      @(posedge clk_core);
      waited++;
      if (axi_arvalid || axi_rvalid || memory.bursts.size() > 0) quiet = 0;
      else quiet++;
    end
    $display("%s at the release: reads stopped %0d cycles after the descriptor", action, waited - quiet);
    if (quiet < 100 || !cmd_valid) fail($sformatf("%s at the release: the stream did not stall", action));
    count_desc_ready(4, before_high);
    if (before_high == 0) fail($sformatf("%s at the release: desc_ready low before the register reset", action));

    // Reset the register block for six cycles
    abandoned = registers.abandoned;
    #1.1 rst_reg_n = 1'b0;
    $display("STIM RESET_REG");
    repeat (6) @(posedge clk_reg);
    reset_end = $realtime;
    #2.0 rst_reg_n = 1'b1;
    address_high = 8'h00;

    // Present the write from the first edge after the release, so that the port takes it in its first ready cycle.
    // The limit of 4000 cycles lets an invalidate wait out the stalled command port.
    command_done = 0;
    fork
      send_command(address, data);
    join_none

    // Watch desc_ready to 200 cycles past a descriptor offered at cycle 30, which repeats the probe write
    // Cycles are counted from the clk_reg edge before the release, so that a fall before edge 12 counts 12 or less.
    reload_cycles = 0;
    after_high = 0;
    early_acknowledge = 0;
    offered = 0;
    while ($realtime < reset_end + 10.0 * 230) begin
      @(posedge clk_core);
      elapsed = $realtime - reset_end;
      if (desc_ready && elapsed > 10.0 * 12) after_high++;
      if (!desc_ready && reload_cycles == 0) reload_cycles = int'($ceil(elapsed / 10.0));
      if (command_done && reload_cycles == 0) early_acknowledge = 1;
      if (!offered && elapsed > 10.0 * 30) begin
        enable_off = 1;
        stim.add_entry(register, value);
        offer(stim.build(address_high, 0, 0, 5));
        offered = 1;
      end
    end
    held = !command_done;

    if (registers.abandoned != abandoned)
      fail($sformatf("%s at the release: a register transfer was pending at the register reset", action));
    if (reload_cycles == 0) begin
      reload_cycles = 230;
      fail($sformatf("%s at the release: desc_ready still high 230 clk_reg cycles after the register reset", action));
    end else
      $display("%s at the release: desc_ready low %0d clk_reg cycles after the register reset", action, reload_cycles);
    if (after_high > 0)
      fail($sformatf("%s at the release: desc_ready high for %0d core cycles from 12 clk_reg cycles after the reset",
                     action, after_high));
    if (early_acknowledge)
      fail($sformatf("%s write acknowledged before ENABLE = 0 reached the core", action));
    if (offers.size() == 0)
      fail($sformatf("%s at the release: descriptor accepted after the register reset with ENABLE at 0", action));
    if (address == SHADOW_INVALIDATE && !held)
      fail("invalidate at the release acknowledged with cmd_ready low, so the filter was not blocked");
    if (address != SHADOW_INVALIDATE && held)
      fail($sformatf("%s write at the release still waiting after 230 clk_reg cycles", action));

    // Let the stream go and wait for the write
    sink.mode = READY_ALWAYS;
    waited = 0;
    while (!command_done && waited < 4000) begin
      @(posedge clk_reg);
      waited++;
    end
    if (!command_done) fail($sformatf("%s write at the release never acknowledged", action));
    $display("register reset: %s write at the release acknowledged after %0d clk_reg cycles%s", action, command_wait,
             held ? ", after cmd_ready rose" : "");
    if (address != SHADOW_INVALIDATE && command_wait > COMMAND_ACK_LIMIT)
      fail($sformatf("%s write at the release acknowledged after %0d clk_reg cycles, the limit is %0d", action,
                     command_wait, COMMAND_ACK_LIMIT));
    if (reload_cycles > worst_reload) worst_reload = reload_cycles;

    // Let the stream run out
    quiet = 0;
    waited = 0;
    while (quiet < DRAIN_QUIET_CYCLES && waited < 20000) begin
      @(posedge clk_core);
      waited++;
      quiet = cmd_valid ? 0 : quiet + 1;
    end
    if (quiet < DRAIN_QUIET_CYCLES) fail($sformatf("%s at the release: stream still running", action));
    sink.check_latency = 1;

    // Take the held descriptor and check the end state
    // Only the invalidate clears the shadow, so its repeated write is culled after the other two.
    first = board.log.beats.size();
    write_register(CONTROL, 32'h1);
    drain({action, " after the register reset at the release"});
    sent = 0;
    for (int b = first; b < board.log.beats.size(); b++) sent += board.log.values[b];
    if (sent != int'(address == SHADOW_INVALIDATE))
      fail($sformatf("%s at the release: %0d values sent for the repeated write of register %03h", action, sent,
                     register));
  endtask

  task automatic test_reset_invalidate();
    string actions [4] = '{"descriptor", "CONTROL", "SNAPSHOT", "ERROR_CLEAR"};
    int worst_wait;
    int worst_ready;
    int worst_reload;

    start_up();
    worst_wait = 0;
    worst_ready = 0;
    foreach (actions[a]) reset_under_invalidate(actions[a], 12'h120 + a, worst_wait, worst_ready);
    $display("FIGURE reset_invalidate_ack_cycles %0d", worst_wait);
    $display("FIGURE reset_invalidate_desc_ready_cycles %0d", worst_ready);

    // Start a new scoreboard segment, because every check replays its segment over all invalidate points
    start_up();
    worst_reload = 0;
    reset_then_command("SHADOW_INVALIDATE", SHADOW_INVALIDATE, 32'h1, 12'h130, worst_reload);
    reset_then_command("SNAPSHOT", SNAPSHOT, 32'h1, 12'h131, worst_reload);
    reset_then_command("ERROR_CLEAR", ERROR_CLEAR, 32'hC, 12'h132, worst_reload);
    $display("FIGURE reset_reload_cycles %0d", worst_reload);
  endtask

  // Run selection
  initial begin
    image = new();
    board = new(image);
    stim = new(image);
    memory.image = image;
    sink.board = board;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "stride20": test_stride20();
      "words": test_words();
      "invalidate": begin
        test_invalidate();
        test_latency_invalidate();
        test_invalidate_wait();
      end
      "resets": begin
        test_resets();
        test_reset_invalidate();
      end
      "short": begin
        test_short();
        test_short_offsets();
      end
      "delta_rates": test_delta_rates();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "random": begin
        test_random();
        void'($urandom(seed + 1));
        test_random();
        test_latency_ends();
        for (int stream = 1; stream <= 3; stream++) begin
          test_latency_random("plain", stream);
          test_latency_random("invalidate", stream);
          if (stream < 3) test_latency_random("errors", stream);
        end
        test_latency_random("large", 1);
        $display("FIGURE latency_streams_cycles %0d", latency_streams_worst);
      end
      "short_table": test_short_table();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
