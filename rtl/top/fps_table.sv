// ============================================================================
// fps_table.sv
// Bucket table memories, write ports and BIST engine
// ============================================================================

module fps_table (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             read_enable,
  input  logic [5:0]       read_row,
  output logic [3:0][63:0] read_data,

  input  logic             load_write_valid,
  input  logic [7:0]       load_write_bucket,
  input  logic [12:0]      load_write_base,

  input  logic [1:0]       join_write_valid,
  input  logic [1:0][7:0]  join_write_bucket,
  input  logic [1:0][43:0] join_write_data,

  input  logic             bist_start,
  output logic             bist_done,
  output logic             bist_fail
);

  logic        bist_active;
  logic [5:0]  bist_address;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [63:0] bist_write_data;

  logic [3:0]       write_enable;
  logic [3:0][5:0]  write_row;
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] write_mask;

  // ==========================================================================
  // Write ports
  // ==========================================================================

  // Loader entries hold the full word, join entries only maximum and ID
  always_comb begin
    for (int memory = 0; memory < 4; memory++) begin
      logic load_hit;
      logic first_hit;
      logic second_hit;

      load_hit   = load_write_valid & (load_write_bucket[1:0] == 2'(memory));
      first_hit  = join_write_valid[0] & (join_write_bucket[0][1:0] == 2'(memory));
      second_hit = join_write_valid[1] & (join_write_bucket[1][1:0] == 2'(memory));

      write_enable[memory] = load_hit | first_hit | second_hit;
      if (load_hit) begin
        write_row[memory]  = load_write_bucket[7:2];
        write_data[memory] = {7'd0, load_write_base, load_write_base[11:0], 32'hFFFF_FFFF};
        write_mask[memory] = '1;
      end else if (first_hit) begin
        write_row[memory]  = join_write_bucket[0][7:2];
        write_data[memory] = {20'd0, join_write_data[0]};
        write_mask[memory] = {20'd0, {44{1'b1}}};
      end else begin
        write_row[memory]  = join_write_bucket[1][7:2];
        write_data[memory] = {20'd0, join_write_data[1]};
        write_mask[memory] = {20'd0, {44{1'b1}}};
      end
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  for (genvar memory = 0; memory < 4; memory++) begin : gen_memory
    fps_rf_64x64 u_memory (
      .clk               (clk),
      .read_enable       (read_enable),
      .read_address      (read_row),
      .read_data         (read_data[memory]),
      .write_enable      (write_enable[memory]),
      .write_address     (write_row[memory]),
      .write_data        (write_data[memory]),
      .write_mask        (write_mask[memory]),
      .bist_active       (bist_active),
      .bist_read_enable  (bist_read_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_write_data   (bist_write_data)
    );
  end

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  fps_mbist #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64),
    .MEMORIES   (4)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .active       (bist_active),
    .address      (bist_address),
    .write_enable (bist_write_enable),
    .read_enable  (bist_read_enable),
    .write_data   (bist_write_data),
    .read_data    (read_data),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // Writes to one memory never meet
  logic checks_on;

  fps_check_enable u_checks (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(load_write_valid & (|join_write_valid)));
      assert (!(&join_write_valid & (join_write_bucket[0][1:0] == join_write_bucket[1][1:0])));
    end
  end

endmodule
