// ============================================================================
// fakeregfile_128x64.sv
// Simulation model of the 128x64 distance memory macro
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // ==========================================================================
  // Injected fault
  // ==========================================================================

  // With +mbist_fault, BIST run n (from 1) holds bit 0 of address 3 stuck
  // at 0 in memory n - 1 of the order given in fakeram_256x128.sv, so that
  // each memory is faulty in one run and good in the others.
  bit fault_each;
  int fault_run;
  int bist_runs;
  int sweep_address;

  function automatic int digit_after(string name, string key);
    for (int i = 0; i + key.len() < name.len(); i++)
      if (name.substr(i, i + key.len() - 1) == key)
        return name[i + key.len()] - "0";
    return -1;
  endfunction

  initial begin
    string path;
    string name;
    int    lane;
    int    index;

    path = $sformatf("%m");
    name = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ")
        name = {name, path.substr(i, i)};
    lane  = digit_after(name, "u_lane");
    index = digit_after(name, "gen_distance_memory[");

    fault_each    = $test$plusargs("mbist_fault");
    fault_run     = (lane >= 0 && index >= 0) ? 13 + 4 * lane + index : -1;
    bist_runs     = 0;
    sweep_address = 0;
  end

  // A BIST run is counted once its first element has written 0 everywhere
  always @(posedge wclk) begin
    if (wen_in && !ren_in && wdata_in == '0 && wmask_in == '1 && int'(waddr_in) == sweep_address) begin
      if (sweep_address == 127) begin
        bist_runs     <= bist_runs + 1;
        sweep_address <= 0;
      end else begin
        sweep_address <= sweep_address + 1;
      end
    end else begin
      sweep_address <= (wen_in && !ren_in && wdata_in == '0 && wmask_in == '1 && waddr_in == '0) ? 1 : 0;
    end
  end

  // ==========================================================================
  // Array
  // ==========================================================================

  // Read and write of one address in one cycle return the old word
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // Per-bit write mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (fault_each && bist_runs == fault_run && waddr_in == 7'd3)
        memory[waddr_in][0] <= 1'b0;
    end
  end

endmodule
