// ============================================================================
// scan_flush_tb.sv
// Scan chain flush of a gate-level netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 2048
);

  localparam real PERIOD_NS      = 10.0;
  localparam int  RESET_CYCLES   = 24;
  localparam int  SETTLE_CYCLES  = 8;

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b0;
  logic              scan_en   = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [CYCLES];
  string             pattern_file;
  string             response_file;
  int                response;

  // Generated per netlist: ties every other input low
  scan_dut u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = !clk;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "+pattern= and +response= are required");
    $readmemb(pattern_file, pattern);
    response = $fopen(response_file, "w");

    // Functional reset, then test mode
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Shift, one response line per cycle taken before the bit goes in
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = pattern[cycle];
    end

    $fclose(response);
    $finish;
  end

endmodule
