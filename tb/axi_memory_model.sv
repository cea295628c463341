// AXI read memory model
module axi_memory_model
  import conduit_icg_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  typedef struct {
    logic [34:0] block;
    int beats;
    longint ready_cycle;
  } burst_t;

  memory_image image;
  int latency = 40;
  int ar_stall_percent = 0;
  int r_gap_percent = 0;
  int fabric_charge = 0;
  int paced_bursts = 0;

  burst_t bursts[$];
  int beat_in_burst = 0;
  int cycles_out_of_reset = 0;
  bit request_waiting = 0;
  logic [39:0] waiting_address;
  logic [7:0] waiting_length;

  function automatic bit chance(int percent);
    return percent > 0 && ($urandom % 100) < percent;
  endfunction

  // Check one burst against the read rules
  function automatic void take_request(logic [39:0] address, logic [7:0] length);
    burst_t burst;
    logic [34:0] block;

    if (address[4:0] != 0)
      fail($sformatf("read at %010h is not 32-byte aligned", address));
    if (length > 15)
      fail($sformatf("read at %010h has arlen %0d, more than 16 beats", address, length));
    if (int'(address[11:0]) + 32 * (int'(length) + 1) > 4096)
      fail($sformatf("read at %010h of %0d beats crosses a 4 KB boundary", address, length + 1));
    for (int b = 0; b <= int'(length); b++) begin
      block = address[39:5] + 35'(b);
      if (!image.claim(block)) begin
        if (image.request_cycle.exists(block))
          fail($sformatf("burst at %010h reads block %010h again (first requested at cycle %0d)", address,
                         address_of(block), image.request_cycle[block]));
        else
          fail($sformatf("burst at %010h reads block %010h outside the buffers", address, address_of(block)));
      end
      image.request_cycle[block] = core_cycle;
    end
    burst.block = address[39:5];
    burst.beats = int'(length) + 1;
    burst.ready_cycle = core_cycle + longint'(latency);
    bursts.push_back(burst);
  endfunction

  // Blocks never filled read as zero. The associative arrays are read only behind exists(), because the default entry of a missing key is not a value that the bench sets.
  function automatic void present_beat();
    logic [34:0] block;
    logic [255:0] data;
    byte kind;
    bit last;

    block = bursts[0].block + 35'(beat_in_burst);
    last = beat_in_burst == bursts[0].beats - 1;
    data = '0;
    if (image.data.exists(block)) data = image.data[block];
    kind = 0;
    if (image.error_kind.exists(block)) kind = image.error_kind[block];
    axi_rvalid <= 1'b1;
    axi_rdata <= data;
    axi_rresp <= kind == 1 ? 2'd2 : 2'd0;
    axi_rlast <= kind == 2 ? !last : last;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= 2'd0;
      axi_rlast <= 1'b0;
      bursts.delete();
      beat_in_burst = 0;
      cycles_out_of_reset = 0;
      request_waiting = 0;
      fabric_charge = 0;
    end else begin
      cycles_out_of_reset++;

      // Read address channel
      if (request_waiting && (!axi_arvalid || axi_araddr != waiting_address || axi_arlen != waiting_length))
        fail("axi_arvalid dropped or its address changed before axi_arready");
      if (axi_arvalid && axi_arready) take_request(axi_araddr, axi_arlen);

      // Check the fabric charge
      // Only bursts of two beats or more are judged, because those are always data, and only without
      // address stalls, which would bunch the handshakes.
      if (axi_arvalid && axi_arready && axi_arlen > 0 && ar_stall_percent == 0) begin
        if (fabric_charge > 1)
          fail($sformatf("burst at %010h of %0d beats issued with %0d beats still owed by the fabric",
                         axi_araddr, axi_arlen + 1, fabric_charge));
        paced_bursts++;
      end
      if (fabric_charge > 0) fabric_charge--;
      if (axi_arvalid && axi_arready) fabric_charge += int'(axi_arlen) + 1;
      request_waiting = axi_arvalid && !axi_arready;
      waiting_address = axi_araddr;
      waiting_length = axi_arlen;
      axi_arready <= !chance(ar_stall_percent);

      // Read data channel
      if (cycles_out_of_reset > 6 && !axi_rready)
        fail("axi_rready is low out of reset");
      if (axi_rvalid && axi_rready) begin
        image.read_cycle[bursts[0].block + 35'(beat_in_burst)] = core_cycle;
        if (image.is_error(bursts[0].block + 35'(beat_in_burst))) image.error_seen = 1;
        beat_in_burst++;
        if (beat_in_burst == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat_in_burst = 0;
        end
      end

      // Hold a refused beat, else present the next one that is due
      if (!axi_rvalid || axi_rready) begin
        if (bursts.size() > 0 && bursts[0].ready_cycle <= core_cycle + 1 && !chance(r_gap_percent))
          present_beat();
        else
          axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
