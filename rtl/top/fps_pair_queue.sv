// ============================================================================
// fps_pair_queue.sv
// Queue taking and giving two entries a cycle
// ============================================================================

module fps_pair_queue #(
  parameter  int DEPTH       = 12,
  parameter  int WIDTH       = 42,
  parameter  bit REGISTERED  = 1'b0,
  localparam int ROWS        = DEPTH / 2,
  localparam int ROW_WIDTH   = $clog2(ROWS),
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic [1:0]             push_count,
  input  logic [WIDTH-1:0]       push_first,
  input  logic [WIDTH-1:0]       push_second,

  input  logic [1:0]             pop_count,
  output logic [WIDTH-1:0]       head,
  output logic [WIDTH-1:0]       next,
  output logic [COUNT_WIDTH-1:0] count
);

  // Position p is in bank p[0] at row p/2, so the two entries written or
  // read in a cycle are always in different banks. Each side keeps, for each
  // bank, the row of its next position in that bank.
  logic [WIDTH-1:0]     entry      [2][ROWS];
  logic [WIDTH-1:0]     bank_write [2];
  logic [ROW_WIDTH-1:0] write_row  [2];
  logic                 read_bank;
  logic                 write_bank;

  function automatic logic [ROW_WIDTH-1:0] following(input logic [ROW_WIDTH-1:0] row);
    return (row == ROW_WIDTH'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  // ==========================================================================
  // Storage
  // ==========================================================================

  assign bank_write[0] = write_bank ? push_second : push_first;
  assign bank_write[1] = write_bank ? push_first : push_second;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    for (genvar row = 0; row < ROWS; row++) begin : gen_row
      logic             write;
      logic             entry_clk;
      logic [WIDTH-1:0] value;

      assign write = (write_row[bank] == ROW_WIDTH'(row))
                   & (((write_bank == 1'(bank)) & (push_count != 2'd0)) | (push_count == 2'd2));

      fps_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (write),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= bank_write[bank];
      end

      assign entry[bank][row] = value;
    end
  end

  // ==========================================================================
  // Head and next
  // ==========================================================================

  if (REGISTERED) begin : gen_registered
    // A pop decided late in a cycle only selects among entries already read
    // out: head, next and the two positions after them, with the pushes of
    // the cycle lined up behind the stored entries.
    logic [ROW_WIDTH-1:0] read_row [2];
    logic [WIDTH-1:0]     stored   [4];
    logic [WIDTH-1:0]     lined    [4];

    // The read rows run two positions ahead of the head
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_row[0] <= ROW_WIDTH'(1);
        read_row[1] <= ROW_WIDTH'(1);
      end else if (pop_count == 2'd2) begin
        read_row[0] <= following(read_row[0]);
        read_row[1] <= following(read_row[1]);
      end else if (pop_count == 2'd1) begin
        read_row[read_bank] <= following(read_row[read_bank]);
      end
    end

    assign stored[0] = head;
    assign stored[1] = next;
    assign stored[2] = entry[read_bank][read_row[read_bank]];
    assign stored[3] = entry[!read_bank][read_row[!read_bank]];

    always_comb begin
      for (int position = 0; position < 4; position++) begin
        if (COUNT_WIDTH'(position) < count)
          lined[position] = stored[position];
        else if (COUNT_WIDTH'(position) == count)
          lined[position] = push_first;
        else
          lined[position] = push_second;
      end
    end

    always_ff @(posedge clk) begin
      head <= lined[pop_count];
      next <= lined[pop_count + 2'd1];
    end
  end else begin : gen_direct
    // One-hot rows keep the select fan-out off the read path
    logic [ROWS-1:0]  row_select [2];
    logic [WIDTH-1:0] bank_read  [2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_select[0] <= ROWS'(1);
        row_select[1] <= ROWS'(1);
      end else if (pop_count == 2'd2) begin
        row_select[0] <= {row_select[0][ROWS-2:0], row_select[0][ROWS-1]};
        row_select[1] <= {row_select[1][ROWS-2:0], row_select[1][ROWS-1]};
      end else if (pop_count == 2'd1) begin
        row_select[read_bank] <= {row_select[read_bank][ROWS-2:0], row_select[read_bank][ROWS-1]};
      end
    end

    always_comb begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_read[bank] = '0;
        for (int row = 0; row < ROWS; row++)
          bank_read[bank] = bank_read[bank] | ({WIDTH{row_select[bank][row]}} & entry[bank][row]);
      end
    end

    // A second bank register of opposite value splits the select fan-out
    logic next_bank;

    always_ff @(posedge clk) begin
      if (!rst_n)
        next_bank <= 1'b1;
      else if (pop_count == 2'd1)
        next_bank <= !next_bank;
    end

    assign head = read_bank ? bank_read[1] : bank_read[0];
    assign next = next_bank ? bank_read[1] : bank_read[0];
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // One step moves the bank and the row of the bank left, two steps move
  // both rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row[0] <= '0;
      write_row[1] <= '0;
      read_bank  <= 1'b0;
      write_bank <= 1'b0;
      count      <= '0;
    end else begin
      if (pop_count == 2'd1)
        read_bank <= !read_bank;

      if (push_count == 2'd2) begin
        write_row[0] <= following(write_row[0]);
        write_row[1] <= following(write_row[1]);
      end else if (push_count == 2'd1) begin
        write_row[write_bank] <= following(write_row[write_bank]);
        write_bank            <= !write_bank;
      end

      count <= count + COUNT_WIDTH'(push_count) - COUNT_WIDTH'(pop_count);
    end
  end

  logic checks_on;

  fps_check_enable u_checks (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (pop_count != 2'd3);
      assert (push_count != 2'd3);
      assert (COUNT_WIDTH'(pop_count) <= count);
      assert ((count + COUNT_WIDTH'(push_count) - COUNT_WIDTH'(pop_count)) <= COUNT_WIDTH'(DEPTH));
    end
  end

endmodule
