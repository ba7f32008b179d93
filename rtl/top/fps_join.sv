// ============================================================================
// fps_join.sv
// Lane records, bucket join and closing records
// ============================================================================

module fps_join (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [3:0][1:0]   rt_valid,
  input  logic [3:0]        rt_close,
  input  logic [3:0][103:0] rt_data,
  output logic [3:0]        rt_stall,

  input  logic              join_head_valid,
  input  logic [11:0]       join_head,
  input  logic              join_next_valid,
  input  logic [11:0]       join_next,
  input  logic              join_empty,
  output logic [1:0]        join_pop,

  output logic [1:0]        write_valid,
  output logic [1:0][7:0]   write_bucket,
  output logic [1:0][43:0]  write_data,
  output logic              idle,

  input  logic              clear,
  input  logic [1:0]        fetch_lane,
  output logic [3:0]        closed,
  output logic [3:0][43:0]  lane_best,
  output logic [3:0][47:0]  best_point,
  output logic [47:0]       fetched_point
);

  localparam int RECORD_DEPTH = 12;

  // Records that can still arrive while a lane is not held: those on the
  // wires now and in the next three cycles, because a stall decided next
  // cycle reaches the lane one cycle later and lets one more cycle through.
  localparam int LATE_RECORDS = 8;

  // Lane inputs
  logic [3:0][1:0]       return_valid;
  logic [3:0]            return_close;
  logic [3:0][103:0]     return_data;
  logic [3:0][1:0]       push_count;
  logic [3:0][1:0][43:0] record_key;

  // Record queues, without the ID bits that equal the lane number
  logic [3:0][41:0]      queue_head;
  logic [3:0][41:0]      queue_next;
  logic [3:0][3:0]       queue_count;
  logic [3:0][1:0]       pop_count;

  // Selection
  logic [7:0]            head_bucket;
  logic [3:0]            head_mask;
  logic [7:0]            next_bucket;
  logic [3:0]            next_mask;
  logic [3:0]            has_one;
  logic [3:0]            has_two;
  logic                  join_first;
  logic                  join_second;
  logic [1:0][3:0][43:0] candidate;
  logic [1:0][1:0][43:0] pair_best;

  // Pipeline
  logic [1:0]            pair_valid;
  logic [1:0][7:0]       pair_bucket;
  logic [1:0][1:0][43:0] pair_key;
  logic [1:0][43:0]      bucket_best;

  // Lane bests
  logic [3:0][43:0]      lane_pair;
  logic [3:0][43:0]      lane_pair_best;
  logic [3:0]            close_clk;
  logic                  fetch_clk;

  // ==========================================================================
  // Lane inputs
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_close <= '0;
    end else begin
      return_valid <= rt_valid;
      return_close <= rt_close;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= rt_data;
  end

  // Records become keys {distance, ~ID}, so that the larger key wins
  for (genvar lane = 0; lane < 4; lane++) begin : gen_record
    for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
      assign record_key[lane][slot] = {return_data[lane][52*slot+8 +: 32], ~return_data[lane][52*slot+40 +: 12]};
    end

    assign push_count[lane] = 2'(return_valid[lane][0]) + 2'(return_valid[lane][1]);
  end

  // ==========================================================================
  // Record queues
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : gen_queue
    fps_pair_queue #(
      .DEPTH      (RECORD_DEPTH),
      .WIDTH      (42),
      .REGISTERED (1'b0)
    ) u_record_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .push_count  (push_count[lane]),
      .push_first  (record_key[lane][0][43:2]),
      .push_second (record_key[lane][1][43:2]),
      .pop_count   (pop_count[lane]),
      .head        (queue_head[lane]),
      .next        (queue_next[lane]),
      .count       (queue_count[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_stall <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++)
        rt_stall[lane] <= (queue_count[lane] + 4'(push_count[lane]) - 4'(pop_count[lane]))
                          > 4'(RECORD_DEPTH - LATE_RECORDS);
    end
  end

  // ==========================================================================
  // Bucket selection
  // ==========================================================================

  assign head_bucket = join_head[11:4];
  assign head_mask   = join_head[3:0];
  assign next_bucket = join_next[11:4];
  assign next_mask   = join_next[3:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      has_one[lane] = (queue_count[lane] != '0);
      has_two[lane] = (queue_count[lane] > 4'd1);
    end
  end

  // Two buckets of one table memory are joined in separate cycles
  assign join_first  = join_head_valid & (&(~head_mask | has_one));
  assign join_second = join_first & join_next_valid & (next_bucket[1:0] != head_bucket[1:0])
                     & (&(~next_mask | (head_mask & has_two) | (~head_mask & has_one)));

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      pop_count[lane] = 2'(join_first & head_mask[lane]) + 2'(join_second & next_mask[lane]);
  end

  assign join_pop = 2'(join_first) + 2'(join_second);

  // Lanes outside a bucket's mask give the empty key 0. The compares start
  // from the queue outputs, and the masks, which are registered, only steer
  // the selection.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_candidate
    assign candidate[0][lane] = {queue_head[lane], ~2'(lane)};
    assign candidate[1][lane] = head_mask[lane] ? {queue_next[lane], ~2'(lane)} : {queue_head[lane], ~2'(lane)};
  end

  for (genvar index = 0; index < 2; index++) begin : gen_bucket
    logic [3:0] mask;

    assign mask = (index == 0) ? head_mask : next_mask;

    for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
      logic even_wins;

      assign even_wins = (candidate[index][2*pair] > candidate[index][2*pair+1]);

      always_comb begin
        if (mask[2*pair] & (!mask[2*pair+1] | even_wins))
          pair_best[index][pair] = candidate[index][2*pair];
        else if (mask[2*pair+1])
          pair_best[index][pair] = candidate[index][2*pair+1];
        else
          pair_best[index][pair] = '0;
      end
    end
  end

  // ==========================================================================
  // Join pipeline
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid  <= '0;
      write_valid <= '0;
    end else begin
      pair_valid  <= {join_second, join_first};
      write_valid <= pair_valid;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : gen_best
    assign bucket_best[index] = (pair_key[index][0] > pair_key[index][1]) ? pair_key[index][0] : pair_key[index][1];
  end

  // Table word bits [43:0] hold the ID above the maximum
  always_ff @(posedge clk) begin
    pair_bucket   <= {next_bucket, head_bucket};
    pair_key      <= pair_best;
    write_bucket  <= pair_bucket;
    write_data[0] <= {~bucket_best[0][11:0], bucket_best[0][43:12]};
    write_data[1] <= {~bucket_best[1][11:0], bucket_best[1][43:12]};
  end

  assign idle = join_empty & !(|pair_valid) & !(|write_valid);

  // ==========================================================================
  // Lane bests
  // ==========================================================================

  // Each lane's best is folded as its records arrive, so that the winner never
  // waits for the join when the last closing record comes in.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_pair
    logic [43:0] first_key;
    logic [43:0] second_key;

    assign first_key            = return_valid[lane][0] ? record_key[lane][0] : '0;
    assign second_key           = return_valid[lane][1] ? record_key[lane][1] : '0;
    assign lane_pair_best[lane] = (first_key > second_key) ? first_key : second_key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pair <= '0;
      lane_best <= '0;
      closed    <= '0;
    end else begin
      lane_pair <= lane_pair_best;
      if (clear) begin
        lane_best <= '0;
        closed    <= '0;
      end else begin
        for (int lane = 0; lane < 4; lane++)
          if (lane_pair[lane] > lane_best[lane])
            lane_best[lane] <= lane_pair[lane];
        closed <= closed | return_close;
      end
    end
  end

  // ==========================================================================
  // Closing records
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : gen_close
    logic [47:0] point;

    fps_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (return_close[lane]),
      .test_mode (test_mode),
      .gated_clk (close_clk[lane])
    );

    always_ff @(posedge close_clk[lane]) begin
      point <= return_data[lane][47:0];
    end

    assign best_point[lane] = point;
  end

  fps_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (return_close[fetch_lane]),
    .test_mode (test_mode),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    case (fetch_lane)
      2'd0:    fetched_point <= return_data[0][95:48];
      2'd1:    fetched_point <= return_data[1][95:48];
      2'd2:    fetched_point <= return_data[2][95:48];
      default: fetched_point <= return_data[3][95:48];
    endcase
  end

  logic checks_on;

  fps_check_enable u_checks (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert (!(closed[lane] & return_close[lane]));
        assert (queue_count[lane] <= 4'(RECORD_DEPTH));
      end
    end
  end

endmodule
