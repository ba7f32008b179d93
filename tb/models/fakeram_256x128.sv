// ============================================================================
// fakeram_256x128.sv
// Simulation model of the 256x128 point memory macro
// ============================================================================

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // ==========================================================================
  // Injected fault
  // ==========================================================================

  // With +mbist_fault the BIST runs of a test hold bit 0 of address 3 stuck
  // at 0 in one memory each. BIST run n (from 1) faults the memory with
  // index n - 1: table memories 0 to 3, then the point memories of lanes 0
  // to 3 (two each, 4 to 11), then the distance memories (four each, 12 to
  // 27). A BIST run is counted when its first March element has written 0
  // to every address in turn, which no other traffic does.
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
    index = digit_after(name, "gen_point_memory[");

    fault_each    = $test$plusargs("mbist_fault");
    fault_run     = (lane >= 0 && index >= 0) ? 5 + 2 * lane + index : -1;
    bist_runs     = 0;
    sweep_address = 0;
  end

  always @(posedge clk) begin
    if (ce_in && we_in && wd_in == '0 && int'(addr_in) == sweep_address) begin
      if (sweep_address == 255) begin
        bist_runs     <= bist_runs + 1;
        sweep_address <= 0;
      end else begin
        sweep_address <= sweep_address + 1;
      end
    end else begin
      sweep_address <= (ce_in && we_in && wd_in == '0 && addr_in == '0) ? 1 : 0;
    end
  end

  // ==========================================================================
  // Array
  // ==========================================================================

  // A write leaves the read data as it was, like a cycle without access
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      if (fault_each && bist_runs == fault_run && addr_in == 8'd3)
        memory[addr_in][0] <= 1'b0;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
