// ============================================================================
// four_state_tb.sv
// Unknown values on control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real FAB_PERIOD_NS = 1.25;
  localparam real FAB_PHASE_NS  = 0.31;
  localparam real RESET_NS      = 20.0;
  localparam int  HOLD_CYCLES   = 200;
  localparam int  TAKE_CYCLES   = 200;
  localparam int  LANES         = 4;

  logic        clk         = 1'b0;
  logic        fab_clk     = 1'b0;
  logic        rst_n       = 1'b0;
  logic        fab_rst_n   = 1'b0;
  logic        in_valid    = 1'b0;
  logic [63:0] in_data     = '0;
  wire         in_ready;
  wire         out_valid;
  wire  [63:0] out_data;
  logic        out_ready   = 1'b0;
  logic        scan_en     = 1'b0;
  logic        test_mode   = 1'b0;
  logic [19:0] scan_in     = '0;
  wire  [19:0] scan_out;
  logic        mbist_start = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;

  fps_top dut (
    .clk         (clk),
    .fab_clk     (fab_clk),
    .rst_n       (rst_n),
    .fab_rst_n   (fab_rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = !clk;

  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) fab_clk = !fab_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  localparam int TOP_CHECKS  = 5;
  localparam int LANE_CHECKS = 5;

  int unknown_samples = 0;
  int checked_cycles  = 0;
  bit reported [TOP_CHECKS + LANES * LANE_CHECKS];

  // Each signal is reported once, at its first unknown sample
  task automatic check(input int index, input string name, input logic known);
    if (!known) begin
      unknown_samples++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("unknown %s at cycle %0d after release (%0t)", name, checked_cycles, $time);
      end
    end
  endtask

  // Lane ports are passed in by hierarchical reference. Icarus 13 read a
  // variable-index select of a two-dimensional packed copy as unknown.
  task automatic check_lane(
    input int         lane,
    input logic [1:0] credit,
    input logic [1:0] record_valid,
    input logic       close,
    input logic       done,
    input logic       fail
  );
    int base;

    base = TOP_CHECKS + lane * LANE_CHECKS;
    check(base, $sformatf("u_lane%0d.ds_credit", lane), !$isunknown(credit));
    check(base + 1, $sformatf("u_lane%0d.rt_valid", lane), !$isunknown(record_valid));
    check(base + 2, $sformatf("u_lane%0d.rt_close", lane), !$isunknown(close));
    check(base + 3, $sformatf("u_lane%0d.mbist_done", lane), !$isunknown(done));
    check(base + 4, $sformatf("u_lane%0d.mbist_fail", lane), !$isunknown(fail));
  endtask

  // scan_out is left out. In functional mode each bit follows the last flop
  // of a chain, which can be a data register without reset.
  task automatic check_outputs();
    check(0, "in_ready", !$isunknown(in_ready));
    check(1, "out_valid", !$isunknown(out_valid));
    check(2, "out_data", !$isunknown(out_data) || (out_valid === 1'b0));
    check(3, "mbist_done", !$isunknown(mbist_done));
    check(4, "mbist_fail", !$isunknown(mbist_fail));

    check_lane(0, dut.u_lane0.ds_credit, dut.u_lane0.rt_valid, dut.u_lane0.rt_close,
               dut.u_lane0.mbist_done, dut.u_lane0.mbist_fail);
    check_lane(1, dut.u_lane1.ds_credit, dut.u_lane1.rt_valid, dut.u_lane1.rt_close,
               dut.u_lane1.mbist_done, dut.u_lane1.mbist_fail);
    check_lane(2, dut.u_lane2.ds_credit, dut.u_lane2.rt_valid, dut.u_lane2.rt_close,
               dut.u_lane2.mbist_done, dut.u_lane2.mbist_fail);
    check_lane(3, dut.u_lane3.ds_credit, dut.u_lane3.rt_valid, dut.u_lane3.rt_close,
               dut.u_lane3.mbist_done, dut.u_lane3.mbist_fail);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both ports fall at power-up with every flop unknown, and out_ready
  // stays low first, so that a register left unknown by the reset cannot be
  // cleared by a word taken at the port.
  initial begin
    #(RESET_NS);
    rst_n     = 1'b1;
    fab_rst_n = 1'b1;

    repeat (HOLD_CYCLES) begin
      @(negedge clk);
      check_outputs();
      checked_cycles++;
    end

    out_ready = 1'b1;
    repeat (TAKE_CYCLES) begin
      @(negedge clk);
      check_outputs();
      checked_cycles++;
    end

    $display("checked %0d cycles, %0d unknown values", checked_cycles, unknown_samples);
    if (unknown_samples == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
