// ============================================================================
// fps_access_monitor.sv
// Counts memory reads and writes in a time window
// ============================================================================

`timescale 1ns / 1ps

module fps_access_monitor #(
  parameter string MASTER = ""
) (
  input  logic clk,
  input  logic read,
  input  logic write
);

  real    from_ns = 0.0;
  real    to_ns   = 1.0e12;
  longint cycles  = 0;
  longint reads   = 0;
  longint writes  = 0;

  initial begin
    void'($value$plusargs("access_from_ns=%f", from_ns));
    void'($value$plusargs("access_to_ns=%f", to_ns));
  end

  // The enables are taken just before the edge, as the macro takes them
  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles <= cycles + 1;
      reads  <= reads + longint'(read);
      writes <= writes + longint'(write);
    end
  end

  final
    $display("ACCESS %m %s cycles %0d reads %0d writes %0d", MASTER, cycles, reads, writes);

endmodule
