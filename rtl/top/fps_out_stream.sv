// ============================================================================
// fps_out_stream.sv
// Output queue and sample stream port
// ============================================================================

module fps_out_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        port_close,

  input  logic        sample_push,
  input  logic [63:0] sample_word,
  input  logic        status_push,
  input  logic        status_end,
  input  logic [63:0] status_word,
  output logic        space,
  output logic        end_status_sent,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  logic [64:0] entry [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        push;
  logic [64:0] push_entry;
  logic        load;
  logic        out_end;

  // Loader and sequencer never push in the same cycle
  assign push       = sample_push | status_push;
  assign push_entry = sample_push ? {1'b0, sample_word} : {status_end, status_word};
  assign space      = (count != 2'd2);
  assign load       = (count != '0) & (!out_valid | out_ready) & !port_close;

  // ==========================================================================
  // Queue
  // ==========================================================================

  for (genvar index = 0; index < 2; index++) begin : gen_entry
    logic        entry_clk;
    logic [64:0] value;

    fps_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 1'(index))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign entry[index] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (load)
        read_pointer <= !read_pointer;
      count <= count + 2'(push) - 2'(load);
    end
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_end   <= 1'b0;
    end else if (port_close) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
      out_data  <= entry[read_pointer][63:0];
      out_end   <= entry[read_pointer][64];
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign end_status_sent = out_valid & out_ready & out_end;

  logic checks_on;

  fps_check_enable u_checks (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(sample_push & status_push));
      assert (!(push & !space));
    end
  end

endmodule
