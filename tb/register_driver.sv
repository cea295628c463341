// Register port driver
module register_driver
  import conduit_icg_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam longint DRIVE_DELAY_PS = 100;

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] wdata;
    int limit;
    bit at_edge;
  } request_t;

  request_t requests[$];
  int tickets = 0;
  int served = 0;
  logic [31:0] result;
  int transfers = 0;
  int acknowledges = 0;
  int last_wait = 0;
  int reset_edges = 0;
  int abandoned = 0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Check reg_ack once the reset synchronizer has had its three edges
  always @(posedge clk) begin
    if (reg_ack && rst_n) acknowledges++;
    if (reg_ack && !rst_n && reset_edges > 3) fail("reg_ack is high during the register reset");
    reset_edges = rst_n ? 0 : reset_edges + 1;
  end

  // Serve the transfers in order. Inputs change a little after the clk_reg edge, because a change made at the edge itself can reach the design in the same edge.
  initial begin
    request_t request;
    bit presented;
    bit dropped;

    presented = 0;
    forever begin
      wait (requests.size() > 0);
      request = requests[0];
      if (!presented) begin
        if (!request.at_edge) @(posedge clk);
        #(DRIVE_DELAY_PS * 1ps);
      end
      reg_req = 1'b1;
      reg_write = request.write;
      reg_addr = request.address;
      reg_wdata = request.wdata;
      last_wait = 0;
      dropped = 0;
      forever begin
        @(posedge clk);
        last_wait++;
        // Drop a transfer that the register reset catches, because the reset holds reg_ack low
        if (!rst_n) begin
          dropped = 1;
          break;
        end
        if (reg_ack) break;
        if (last_wait > request.limit) begin
          fail($sformatf("no reg_ack within %0d clk_reg cycles for a %s of %04h", request.limit,
                         request.write ? "write" : "read", request.address));
          break;
        end
      end
      result = reg_rdata;
      if (dropped) begin
        abandoned++;
        $display("register %s of %04h abandoned by the register reset after %0d cycles",
                 request.write ? "write" : "read", request.address, last_wait);
      end else begin
        transfers++;
        if (request.write) $display("STIM REG %04h %08h", request.address, request.wdata);
      end
      void'(requests.pop_front());
      served++;

      // Present the next transfer in the cycle after the acknowledge when one is queued
      #(DRIVE_DELAY_PS * 1ps);
      presented = requests.size() > 0;
      if (!presented) reg_req = 1'b0;
    end
  end

  // Queue one transfer and wait for its acknowledge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, input int limit, input bit at_edge = 0);
    int ticket;

    ticket = ++tickets;
    requests.push_back('{write, address, wdata, limit, at_edge});
    wait (served >= ticket);
    rdata = result;
  endtask

endmodule
