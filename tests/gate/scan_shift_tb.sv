// Scan shift testbench

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAXIMUM_CYCLES = 16384;
  localparam time PERIOD = 10000;
  localparam time REG_OFFSET = 3000;

  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         desc_valid;
  logic [127:0] desc_data;
  wire          desc_ready;
  wire          axi_arvalid;
  logic         axi_arready;
  wire  [39:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  logic         axi_rvalid;
  wire          axi_rready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  wire          cmd_valid;
  logic         cmd_ready;
  wire  [255:0] cmd_data;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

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

  int       length [CHAINS];
  bit       inverting [CHAINS];
  int       inversions [CHAINS];
  bit       on_reg [CHAINS];
  int       cycles;
  int       mismatches [CHAINS];
  int       checked [CHAINS];
  bit       core_done;
  bit       reg_done;
  bit       sent [CHAINS][MAXIMUM_CYCLES];
  logic     seen [CHAINS][MAXIMUM_CYCLES];
  bit [30:0] lfsr [CHAINS];

  // Read the traced chains
  initial begin
    int value;
    int longest;
    string domain;
    string polarity;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1)
        $fatal(1, "scan_shift_tb: FAIL no length for chain %0d", chain);
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverting%0d=%%d", chain), value))
        $fatal(1, "scan_shift_tb: FAIL no polarity for chain %0d", chain);
      inverting[chain] = value != 0;
      if (!$value$plusargs($sformatf("inversions%0d=%%d", chain), value) || value[0] != inverting[chain])
        $fatal(1, "scan_shift_tb: FAIL no inversion count, or one that disagrees with the polarity, for chain %0d",
               chain);
      inversions[chain] = value;
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), domain) ||
          (domain != "clk_core" && domain != "clk_reg"))
        $fatal(1, "scan_shift_tb: FAIL no clock for chain %0d", chain);
      on_reg[chain] = domain == "clk_reg";
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 31'h1234567 * (chain + 1) ^ 31'h5a5a5a5;
      polarity = inverting[chain] ? "inverting" : "non-inverting";
      $display("scan_shift_tb: chain %0d: %0d flops on %s, %0d inversions, %s", chain, length[chain], domain,
               inversions[chain], polarity);
    end

    // Shift until the longest chain has filled and then passed the given number of bits
    if (!$value$plusargs("extra=%d", value) || value < 16)
      $fatal(1, "scan_shift_tb: FAIL no count of extra cycles, or fewer than 16");
    cycles = longest + value;
    if (cycles > MAXIMUM_CYCLES)
      $fatal(1, "scan_shift_tb: FAIL %0d cycles exceed the bench limit of %0d", cycles, MAXIMUM_CYCLES);
    $display("scan_shift_tb: shifting %0d cycles", cycles);
  end

  // Hold shift mode with the resets released
  initial begin
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    cmd_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Start both clocks low after every process waits on them
  initial begin
    #1 clk_core = 1'b0;
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #(1 + REG_OFFSET) clk_reg = 1'b0;
    forever #(PERIOD / 2) clk_reg = ~clk_reg;
  end

  // Sample each scan output and drive the next bit on the falling edge
  task automatic step(input bit reg_domain, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_reg[chain] != reg_domain) continue;
      seen[chain][cycle] = scan_out[chain];
      if (cycle >= length[chain]) begin
        checked[chain]++;
        if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverting[chain])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("scan_shift_tb: ERROR chain %0d cycle %0d: scan_out is %b, expected %b (scan_in of cycle %0d)",
                     chain, cycle, scan_out[chain], sent[chain][cycle - length[chain]] ^ inverting[chain],
                     cycle - length[chain]);
        end
      end
      sent[chain][cycle] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
      lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][3], lfsr[chain][30:1]};
    end
  endtask

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) @(negedge clk_core);
      step(1'b0, cycle);
      if (cycle % 250 == 0) begin
        $display("scan_shift_tb: cycle %0d of %0d", cycle, cycles);
        $fflush;
      end
    end
    core_done = 1'b1;
  end

  initial begin
    #(1 + REG_OFFSET);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) @(negedge clk_reg);
      step(1'b1, cycle);
    end
    reg_done = 1'b1;
  end

  // Find the delay and polarity that a failing chain shows instead
  // The loop variables are declared at the top, because Icarus crashes on this function otherwise.
  function automatic string diagnose(input int chain);
    int delay;
    int polarity;
    int cycle;
    bit match;
    string inverted;
    for (delay = 1; delay < cycles - 16; delay++) begin
      for (polarity = 0; polarity < 2; polarity++) begin
        match = 1'b1;
        for (cycle = delay; cycle < cycles && match; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ polarity[0])) match = 1'b0;
        if (match) begin
          inverted = polarity ? ", inverted" : "";
          return $sformatf("scan_out follows scan_in %0d cycles later%s", delay, inverted);
        end
      end
    end
    return "scan_out follows scan_in at no delay";
  endfunction

  // Report once both domains have shifted
  initial begin
    int failed;
    wait (core_done && reg_done);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || checked[chain] < 16) begin
        failed++;
        $display("scan_shift_tb: FAIL chain %0d: length %0d, %0d inversions, %0d of %0d bits wrong (%s)",
                 chain, length[chain], inversions[chain], mismatches[chain], checked[chain], diagnose(chain));
      end else begin
        $display("scan_shift_tb: PASS chain %0d: length %0d, %0d inversions, %0d of %0d bits right", chain,
                 length[chain], inversions[chain], checked[chain], checked[chain]);
      end
    end
    if (failed != 0)
      $fatal(1, "scan_shift_tb: FAIL %0d of %0d chains", failed, CHAINS);
    $display("scan_shift_tb: PASS %0d chains over %0d cycles", CHAINS, cycles);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(1 + REG_OFFSET + PERIOD * (2 * MAXIMUM_CYCLES + 10));
    $fatal(1, "scan_shift_tb: FAIL timeout");
  end

endmodule
