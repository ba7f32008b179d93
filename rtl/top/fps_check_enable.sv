// ============================================================================
// fps_check_enable.sv
// Assertion enable once a reset has been seen
// ============================================================================

module fps_check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enable
);

  // A gate-level simulation may start from any state, so the checks wait
  // for a key that only the reset loads. A random start holds the key by
  // chance once in 65,536. The key feeds assertions only and is removed by
  // synthesis.
  localparam logic [15:0] KEY = 16'hA5C3;

  logic [15:0] key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      key <= KEY;
  end

  assign enable = rst_n && (key == KEY);

endmodule
