// ============================================================================
// fps_dispatch.sv
// Descriptors, lane credits and the join queue
// ============================================================================

module fps_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             row_valid,
  input  logic [5:0]       row_index,
  input  logic [3:0]       row_dispatch,
  input  logic [3:0][12:0] row_base,
  input  logic [3:0][12:0] row_length,
  input  logic [3:0][3:0]  row_mask,
  output logic             row_ready,

  input  logic             first,
  input  logic             marker_request,
  input  logic             marker_fetch,
  input  logic [11:0]      marker_id,
  output logic             marker_sent,

  output logic             join_head_valid,
  output logic [11:0]      join_head,
  output logic             join_next_valid,
  output logic [11:0]      join_next,
  input  logic [1:0]       join_pop,
  output logic             join_empty,

  input  logic [3:0][1:0]  ds_credit,
  output logic [3:0][1:0]  ds_valid,
  output logic [3:0][1:0]  ds_end,
  output logic [3:0][15:0] ds_bucket,
  output logic [3:0][23:0] ds_base,
  output logic [3:0][25:0] ds_length,
  output logic [3:0]       ds_first
);

  localparam int JOIN_DEPTH = 32;
  localparam int CREDITS    = 16;

  typedef struct packed {
    logic [5:0]       index;
    logic [3:0][12:0] base;
    logic [3:0][12:0] length;
    logic [3:0][3:0]  mask;
  } row_t;

  typedef struct packed {
    logic [7:0]  bucket;
    logic [11:0] base;
    logic [12:0] length;
  } descriptor_t;

  // Row buffer
  row_t            buffer  [3];
  logic [3:0]      pending [3];
  row_t            head;
  logic [15:0]     head_masks;
  logic [51:0]     head_bases;
  logic [51:0]     head_lengths;
  logic [3:0]      head_pending;
  logic [1:0]      read_pointer;
  logic [1:0]      write_pointer;
  logic [1:0]      count;
  logic            push;
  logic            pop;

  // Two oldest buckets of the head row
  logic [1:0]      first_column;
  logic [1:0]      second_column;
  logic [3:0]      first_onehot;
  logic [3:0]      second_onehot;
  logic [3:0]      remaining;
  logic            first_exists;
  logic            second_exists;
  logic [3:0]      first_mask;
  logic [3:0]      second_mask;
  logic [3:0]      fits_alone;
  logic [15:0]     fits_pair;
  logic            first_fits;
  logic            second_fits;
  logic            send_first;
  logic            send_second;
  logic [3:0]      pending_after;
  descriptor_t     first_descriptor;
  descriptor_t     second_descriptor;
  descriptor_t     marker_descriptor;

  // Lanes
  logic [3:0][4:0] credit;
  logic [3:0][1:0] credit_return;
  logic [3:0][1:0] spent;
  logic [3:0][1:0] spent_last;
  logic [3:0][4:0] credit_left;
  logic [3:0]      credit_one;
  logic [3:0]      credit_two;
  logic            marker_go;
  logic [3:0]      lane_first;
  logic [3:0]      lane_second;
  descriptor_t     slot_zero [4];
  logic            descriptor_clk;

  // Join queue
  logic [5:0]      join_count;
  logic [1:0]      join_push;
  logic [1:0]      staged_count;
  logic [11:0]     staged_first;
  logic [11:0]     staged_second;
  logic [5:0]      join_space;
  logic [5:0]      join_room;

  // ==========================================================================
  // Row buffer
  // ==========================================================================

  function automatic logic [1:0] wrap_next(input logic [1:0] pointer);
    return (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign push         = row_valid & row_ready;
  assign head         = buffer[read_pointer];
  assign head_masks   = head.mask;
  assign head_bases   = head.base;
  assign head_lengths = head.length;
  assign head_pending = pending[read_pointer];

  for (genvar index = 0; index < 3; index++) begin : gen_row
    logic row_clk;
    row_t value;

    fps_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 2'(index))),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= {row_index, row_base, row_length, row_mask};
    end

    assign buffer[index] = value;
  end

  // Buckets still to send from each buffered row
  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (push & (write_pointer == 2'(index)))
        pending[index] <= row_dispatch;
      else if ((count != '0) & (read_pointer == 2'(index)))
        pending[index] <= pending_after;
    end
  end

  // Ready leaves room for a row whatever the head does this cycle, which the
  // third entry pays for, so that no send decision reaches it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      row_ready     <= 1'b0;
    end else begin
      if (push)
        write_pointer <= wrap_next(write_pointer);
      if (pop)
        read_pointer <= wrap_next(read_pointer);
      count     <= count + 2'(push) - 2'(pop);
      row_ready <= ((count + 2'(push)) != 2'd3);
    end
  end

  // ==========================================================================
  // Two oldest buckets of the head row
  // ==========================================================================

  always_comb begin
    first_column = 2'd0;
    for (int column = 3; column >= 0; column--)
      if (head_pending[column])
        first_column = 2'(column);
    first_onehot = 4'b0001 << first_column;
    remaining    = head_pending & ~first_onehot;

    second_column = 2'd0;
    for (int column = 3; column >= 0; column--)
      if (remaining[column])
        second_column = 2'(column);
    second_onehot = 4'b0001 << second_column;
  end

  assign first_exists  = (count != '0) & (head_pending != '0);
  assign second_exists = first_exists & (remaining != '0);
  assign first_mask    = head_masks[4*first_column +: 4];
  assign second_mask   = head_masks[4*second_column +: 4];

  // Descriptor fields: bucket, base, length
  assign first_descriptor  = {head.index, first_column, head_bases[13*first_column +: 12],
                              head_lengths[13*first_column +: 13]};
  assign second_descriptor = {head.index, second_column, head_bases[13*second_column +: 12],
                              head_lengths[13*second_column +: 13]};
  assign marker_descriptor = {8'd0, marker_id, 12'd0, marker_fetch};

  // ==========================================================================
  // Credits and sending
  // ==========================================================================

  // The credit register lags the spending of the last cycle by one cycle, so
  // that the late send decision only has to be registered
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      credit_left[lane] = credit[lane] - 5'(spent_last[lane]);
      credit_one[lane]  = (credit_left[lane] != '0);
      credit_two[lane]  = (credit_left[lane] > 5'd1);
    end
  end

  // Credit checks for every column and ordered pair of columns, formed in
  // parallel with the choice of the two oldest buckets
  for (genvar column = 0; column < 4; column++) begin : gen_fits
    assign fits_alone[column] = &(~head.mask[column] | credit_one);

    for (genvar later = 0; later < 4; later++) begin : gen_later
      assign fits_pair[4*column+later] = &(~head.mask[later] | (head.mask[column] & credit_two)
                                         | (~head.mask[column] & credit_one));
    end
  end

  assign first_fits  = fits_alone[first_column];
  assign second_fits = fits_pair[{first_column, second_column}];

  // The join queue has room for both buckets before either is sent
  assign send_first  = first_exists & first_fits & (join_room != '0);
  assign send_second = send_first & second_exists & second_fits & (join_room > 6'd1);

  assign pending_after = head_pending & ~(send_first ? first_onehot : '0)
                                      & ~(send_second ? second_onehot : '0);
  assign pop           = (count != '0) & (pending_after == '0);

  // The end marker follows the last row of the scan
  assign marker_go   = marker_request & (count == '0) & (&credit_one);
  assign marker_sent = marker_go;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      spent[lane] = 2'(lane_first[lane]) + 2'(lane_second[lane]) + 2'(marker_go);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit        <= {4{5'(CREDITS)}};
      credit_return <= '0;
      spent_last    <= '0;
    end else begin
      credit_return <= ds_credit;
      spent_last    <= spent;
      for (int lane = 0; lane < 4; lane++)
        credit[lane] <= credit_left[lane] + 5'(credit_return[lane]);
    end
  end

  // ==========================================================================
  // Descriptor registers
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_first[lane]  = send_first & first_mask[lane];
      lane_second[lane] = send_second & second_mask[lane];
      if (marker_go)
        slot_zero[lane] = marker_descriptor;
      else if (lane_first[lane])
        slot_zero[lane] = first_descriptor;
      else
        slot_zero[lane] = second_descriptor;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ds_valid <= '0;
      ds_end   <= '0;
      ds_first <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        ds_first[lane] <= first;
        if (marker_go) begin
          ds_valid[lane] <= 2'b01;
          ds_end[lane]   <= 2'b01;
        end else begin
          ds_valid[lane] <= {lane_first[lane] & lane_second[lane], lane_first[lane] | lane_second[lane]};
          ds_end[lane]   <= 2'b00;
        end
      end
    end
  end

  // Descriptor fields follow the head row while there is one, and are read
  // by a lane only with ds_valid
  fps_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    ((count != '0) | marker_request),
    .test_mode (test_mode),
    .gated_clk (descriptor_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : gen_descriptor
    descriptor_t lane_slot;
    logic [15:0] bucket;
    logic [23:0] base;
    logic [25:0] length;

    assign lane_slot = slot_zero[lane];

    always_ff @(posedge descriptor_clk) begin
      bucket <= {second_descriptor.bucket, lane_slot.bucket};
      base   <= {second_descriptor.base, lane_slot.base};
      length <= {second_descriptor.length, lane_slot.length};
    end

    assign ds_bucket[lane] = bucket;
    assign ds_base[lane]   = base;
    assign ds_length[lane] = length;
  end

  // ==========================================================================
  // Join queue
  // ==========================================================================

  assign join_push = 2'(send_first) + 2'(send_second);

  // Buckets enter the queue a cycle after they are sent, so that the entry
  // clock gates see an enable straight from flip-flops. The free space counts
  // them from the cycle they are sent, and like the credits it takes the
  // last cycle's pushes off a register one cycle late.
  assign join_room = join_space - 6'(staged_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_count <= '0;
      join_space   <= 6'(JOIN_DEPTH);
    end else begin
      staged_count <= join_push;
      join_space   <= join_room + 6'(join_pop);
    end
  end

  always_ff @(posedge clk) begin
    staged_first  <= {first_descriptor.bucket, first_mask};
    staged_second <= {second_descriptor.bucket, second_mask};
  end

  fps_pair_queue #(
    .DEPTH      (JOIN_DEPTH),
    .WIDTH      (12),
    .REGISTERED (1'b1)
  ) u_join_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .push_count  (staged_count),
    .push_first  (staged_first),
    .push_second (staged_second),
    .pop_count   (join_pop),
    .head        (join_head),
    .next        (join_next),
    .count       (join_count)
  );

  assign join_head_valid = (join_count != '0);
  assign join_next_valid = (join_count > 6'd1);
  assign join_empty      = (join_count == '0) & (staged_count == '0);

  logic checks_on;

  fps_check_enable u_checks (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on) begin
      for (int lane = 0; lane < 4; lane++)
        assert (credit_left[lane] <= 5'(CREDITS));
      assert (!(marker_go & (send_first | push)));
      assert (7'(join_room) + 7'(join_count) + 7'(staged_count) == 7'(JOIN_DEPTH));
    end
  end

endmodule
