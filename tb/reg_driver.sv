`timescale 1ns/1ps
// Four-phase requester on the register port
module reg_driver
  import kulan_tb_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        checks_on,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam int ACK_TIMEOUT = 60;

  bit timed_out;
  int core_reset_cycles = 0;
  int reg_reset_cycles = 0;
  logic previous_ack;
  logic previous_req;
  logic [31:0] previous_rdata;
  bit rdata_sampled;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Raise reg_req now, with the fields already set up
  task automatic start(input bit write, input bit [7:0] address, input bit [31:0] wdata);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
  endtask

  // Wait for the acknowledge, take the read data and finish the handshake.
  // done stays 0 when rst_reg_n abandons the access.
  task automatic complete(output bit [31:0] rdata, output bit done);
    int waited;
    done = 1'b0;
    timed_out = 1'b0;
    rdata = '0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack)
        break;
      if (core_reset_cycles == 0)
        waited++;
      if (waited > ACK_TIMEOUT) begin
        fail("register port", $sformatf("no reg_ack for register 0x%02h", reg_addr));
        timed_out = 1'b1;
        reg_req <= 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n)
        return;
      if (!reg_ack)
        break;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail("register port", $sformatf("reg_ack stays high after reg_req fell (register 0x%02h)", reg_addr));
        timed_out = 1'b1;
        return;
      end
    end
    done = 1'b1;
  endtask

  task automatic access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit done);
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    complete(rdata, done);
  endtask

  // Queued accesses, one at a time
  initial begin
    register_access_t request;
    bit [31:0] value;
    bit done;
    forever begin
      @(posedge clk_reg);
      if (register_requests.size() != 0) begin
        request = register_requests.pop_front();
        access(request.write, request.address, request.write ? request.data : 32'h0, value, done);
        if (!done && !timed_out)
          fail("register port", $sformatf("access to register 0x%02h abandoned by rst_reg_n", request.address));
        else if (request.check && value != request.data)
          fail("register", $sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", request.address,
               value, request.data));
        register_result = value;
        register_completed++;
      end
    end
  end

  // Handshake rules seen from the requester
  always @(posedge clk_reg) begin
    core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;
    if (!checks_on) begin
      reg_reset_cycles = 0;
      rdata_sampled = 1'b0;
    end else if (!rst_reg_n) begin
      reg_reset_cycles++;
      rdata_sampled = 1'b0;
      if (reg_reset_cycles >= 2 && reg_ack !== 1'b0)
        fail("register port", "reg_ack high while rst_reg_n is low");
    end else begin
      reg_reset_cycles = 0;
      if (reg_ack === 1'b1 && previous_ack === 1'b0 && !previous_req)
        fail("register port", "reg_ack rose with no request");
      if (reg_ack === 1'b1 && previous_ack === 1'b0 && core_reset_cycles >= 2)
        fail("register port", "reg_ack rose while rst_core_n was low");
      if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_req)
        fail("register port", "reg_ack fell while reg_req was still high");

      // reg_rdata moves only with the rise of reg_ack
      if (rdata_sampled && reg_rdata !== previous_rdata && !(reg_ack === 1'b1 && previous_ack === 1'b0))
        fail("register port", $sformatf("reg_rdata changed from 0x%08h to 0x%08h without a rise of reg_ack",
             previous_rdata, reg_rdata));
      rdata_sampled = 1'b1;
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
  end

endmodule
