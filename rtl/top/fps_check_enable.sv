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
  // for a key that only a reset loads. The reset reaches a block through
  // a synchronizer and a delay line, five registers in all, which also
  // start from any state and may give a short low pulse before the real
  // reset arrives. The key is therefore loaded only after LOW_MIN + 2
  // consecutive low cycles, which no such pulse reaches. The cycle count
  // is guarded by a second key, so that a random start of the counter
  // cannot load the key either: each key is held by chance once in 65,536
  // starts. This logic feeds assertions only and is removed by synthesis.
  localparam logic [15:0] KEY     = 16'hA5C3;
  localparam logic [15:0] GUARD   = 16'h3C5A;
  localparam logic [3:0]  LOW_MIN = 4'd7;

  logic [15:0] key;
  logic [15:0] guard;
  logic [3:0]  low_cycles;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      guard      <= '0;
      low_cycles <= '0;
    end else if (guard != GUARD) begin
      guard      <= GUARD;
      low_cycles <= '0;
    end else if (low_cycles != 4'hF) begin
      low_cycles <= low_cycles + 4'd1;
    end
    if (!rst_n && (guard == GUARD) && (low_cycles >= LOW_MIN))
      key <= KEY;
  end

  assign enable = rst_n && (key == KEY);

endmodule
