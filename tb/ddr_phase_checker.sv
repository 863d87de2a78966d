`timescale 1ns/1ps
// Fixed phases of ck_out, command outputs and write lanes against clk_core
module ddr_phase_checker
  import kulan_tb_pkg::*;
(
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        checks_on,
  input logic        ck_out,
  input logic [3:0]  ddr_cke,
  input logic [3:0]  ddr_cs_n,
  input logic        ddr_ras_n,
  input logic        ddr_cas_n,
  input logic        ddr_we_n,
  input logic [1:0]  ddr_ba,
  input logic [12:0] ddr_addr,
  input logic [39:0] dq_out,
  input logic [4:0]  dm_out,
  input logic [4:0]  dqs_out,
  input logic [4:0]  dq_oe,
  input logic [4:0]  dqs_oe
);

  logic [24:0] command;
  assign command = {ddr_cke, ddr_cs_n, ddr_ras_n, ddr_cas_n, ddr_we_n, ddr_ba, ddr_addr};

  int reset_cycles;
  bit reset_reported;
  bit started;
  int phase;
  bit phase_reported;
  bit sampled;
  logic previous_ck;
  logic [24:0] previous_command;
  logic [39:0] previous_dq;
  logic [4:0] previous_dm;
  logic [4:0] previous_dqs;
  logic [4:0] previous_dqs_oe;
  bit [4:0] expect_toggle;
  int window_age;

  function automatic bit uniform(logic [4:0] value);
    return value == 5'h00 || value == 5'h1F;
  endfunction

  always @(negedge clk_core) begin
    if (!checks_on) begin
      sampled = 1'b0;
    end else if (!rst_core_n) begin
      // Reset levels, once the asynchronous reset has settled
      reset_cycles++;
      if (reset_cycles >= 2 && !reset_reported &&
          (ck_out !== 1'b0 || ddr_cke !== 4'h0 || ddr_cs_n !== 4'hF || dq_oe !== 5'h00 ||
           dqs_oe !== 5'h00 || dm_out !== 5'h1F)) begin
        fail("reset levels", $sformatf("in reset: ck_out %b cke %b cs_n %b dq_oe %b dqs_oe %b dm_out %b",
             ck_out, ddr_cke, ddr_cs_n, dq_oe, dqs_oe, dm_out));
        reset_reported = 1'b1;
      end
      started = 1'b0;
      sampled = 1'b0;
    end else begin
      reset_cycles = 0;
      reset_reported = 1'b0;

      // ck_out: high in phases 0 and 1, low in phases 2 and 3
      if (!started && sampled && ck_out && !previous_ck) begin
        started = 1'b1;
        phase = 0;
        phase_reported = 1'b0;
      end else if (started) begin
        phase = (phase + 1) % 4;
        if (ck_out !== (phase < 2) && !phase_reported) begin
          fail("ck_out phase", $sformatf("ck_out %b in phase %0d", ck_out, phase));
          phase_reported = 1'b1;
        end
      end

      if (sampled) begin
        // Command outputs change only on the edge that starts phase 2
        if (command !== previous_command && !(started && phase == 2))
          fail("command phase", $sformatf("command outputs changed in phase %0d%s", phase,
               started ? "" : " before ck_out started"));

        // Strobe edges follow ck_out, and DQ and DM hold across them
        for (int lane = 0; lane < LANES; lane++) begin
          if (dqs_out[lane] !== previous_dqs[lane]) begin
            if (ck_out === previous_ck || dqs_out[lane] !== ck_out)
              fail("write phase", $sformatf("lane %0d dqs_out %b with ck_out %b", lane, dqs_out[lane], ck_out));
            if (dq_out[8*lane +: 8] !== previous_dq[8*lane +: 8] || dm_out[lane] !== previous_dm[lane])
              fail("write phase", $sformatf("lane %0d DQ or DM changed together with its strobe", lane));
          end
          if (expect_toggle[lane] && dqs_out[lane] === previous_dqs[lane])
            fail("write phase", $sformatf("lane %0d DQ or DM changed and its strobe did not toggle one cycle later", lane));
          expect_toggle[lane] = dq_oe[lane] &&
                                (dq_out[8*lane +: 8] !== previous_dq[8*lane +: 8] || dm_out[lane] !== previous_dm[lane]);
        end

        // Five lanes with one timing
        if (!uniform(dqs_out) || !uniform(dq_oe) || !uniform(dqs_oe) || !uniform(dm_out))
          fail("lane timing", $sformatf("lanes differ: dqs_out %b dq_oe %b dqs_oe %b dm_out %b",
               dqs_out, dq_oe, dqs_oe, dm_out));

        // Enable windows: dqs_oe for 18 cycles, dq_oe and DM low for the 16 beat cycles inside
        if (dqs_oe[0] && !previous_dqs_oe[0])
          window_age = 0;
        else if (window_age >= 0)
          window_age++;
        if (window_age > 17)
          window_age = -1;
        if (dqs_oe[0] !== (window_age >= 0))
          fail("enable window", $sformatf("dqs_oe %b in cycle %0d of its window", dqs_oe[0], window_age));
        if (dq_oe[0] !== (window_age >= 1 && window_age <= 16))
          fail("enable window", $sformatf("dq_oe %b in cycle %0d of the dqs_oe window", dq_oe[0], window_age));
        if (dm_out[0] !== !(window_age >= 1 && window_age <= 16))
          fail("enable window", $sformatf("dm_out %b in cycle %0d of the dqs_oe window", dm_out[0], window_age));
        if (dqs_out[0] !== previous_dqs[0] && (window_age < 2 || window_age > 16 || window_age % 2 != 0))
          fail("enable window", $sformatf("strobe edge in cycle %0d of the dqs_oe window", window_age));
      end else begin
        window_age = -1;
        expect_toggle = '0;
      end
      sampled = 1'b1;
    end
    previous_ck = ck_out;
    previous_command = command;
    previous_dq = dq_out;
    previous_dm = dm_out;
    previous_dqs = dqs_out;
    previous_dqs_oe = dqs_oe;
  end

  // Every DRAM-side output moves only on a rising edge of clk_core
  always @(ck_out or command or dq_out or dm_out or dqs_out or dq_oe or dqs_oe) begin
    if (checks_on && rst_core_n && sampled && $realtime != core_rise_ns)
      fail("output timing", $sformatf("DRAM-side output changed %0.3f ns after the clk_core edge",
           $realtime - core_rise_ns));
  end

endmodule
