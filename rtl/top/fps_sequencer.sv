// ============================================================================
// fps_sequencer.sv
// Iteration control, winner choice and sample broadcast
// ============================================================================

module fps_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             start,
  input  logic [10:0]      sample_total,
  input  logic [11:0]      seed_id,
  output logic             done,
  output logic             early_stop,
  output logic [10:0]      samples_sent,

  input  logic             out_space,
  output logic             sample_push,
  output logic [63:0]      sample_word,

  output logic             scan_start,
  output logic             first,
  input  logic             scan_complete,
  input  logic             untouched_valid,
  input  logic [43:0]      untouched_key,

  output logic             marker_request,
  output logic             marker_fetch,
  output logic [11:0]      marker_id,
  input  logic             marker_sent,

  input  logic             join_idle,
  input  logic [3:0]       closed,
  input  logic [3:0][43:0] lane_best,
  input  logic [3:0][47:0] best_point,
  input  logic [47:0]      fetched_point,
  output logic             clear,
  output logic [1:0]       fetch_lane,

  output logic [2:0][15:0] sample,
  output logic [3:0]       sm_valid,
  output logic [3:0][47:0] sm_point,
  output logic             last_sample
);

  typedef enum logic [2:0] {
    IDLE,
    ITERATE,
    SCAN,
    MARKER,
    CLOSE,
    DECIDE,
    FINISH
  } state_t;

  state_t      state;
  logic [10:0] total;
  logic [11:0] seed;
  logic        seed_phase;

  // Winner
  logic             all_closed;
  logic [1:0][43:0] pair_key;
  logic [1:0][47:0] pair_point;
  logic             low_wins;
  logic             untouched_wins;
  logic [11:0]      winner_id;
  logic [47:0]      winner_point;
  logic             winner_zero;
  logic             proceed;

  logic             winner_load;
  logic             winner_clk;
  logic             broadcast_clk;

  // Broadcast, one register for each side of the center
  logic             west_valid;
  logic [47:0]      west_point;
  logic             east_valid;
  logic [47:0]      east_point;

  // ==========================================================================
  // Winner
  // ==========================================================================

  // Pairs of lane bests settle while the last closing records come in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_closed <= 1'b0;
    end else begin
      all_closed <= &closed;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (lane_best[2*pair] > lane_best[2*pair+1]) begin
        pair_key[pair]   <= lane_best[2*pair];
        pair_point[pair] <= best_point[2*pair];
      end else begin
        pair_key[pair]   <= lane_best[2*pair+1];
        pair_point[pair] <= best_point[2*pair+1];
      end
    end
  end

  assign low_wins       = (pair_key[0] > pair_key[1]);
  assign untouched_wins = untouched_valid & (untouched_key > pair_key[0]) & (untouched_key > pair_key[1]);

  assign proceed = !(winner_zero & !seed_phase) & ((samples_sent + 11'd1) != total);

  // ==========================================================================
  // Iterations
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      total          <= '0;
      seed           <= '0;
      seed_phase     <= 1'b0;
      first          <= 1'b0;
      done           <= 1'b0;
      early_stop     <= 1'b0;
      samples_sent   <= '0;
      sample_push    <= 1'b0;
      scan_start     <= 1'b0;
      marker_fetch   <= 1'b0;
      marker_id      <= '0;
      fetch_lane     <= '0;
      clear          <= 1'b0;
      west_valid     <= 1'b0;
      east_valid     <= 1'b0;
      last_sample    <= 1'b0;
    end else begin
      done        <= 1'b0;
      sample_push <= 1'b0;
      scan_start  <= 1'b0;
      clear       <= 1'b0;
      west_valid  <= 1'b0;
      east_valid  <= 1'b0;
      last_sample <= 1'b0;

      unique case (state)
        IDLE: begin
          if (start) begin
            total        <= sample_total;
            seed         <= seed_id;
            seed_phase   <= 1'b1;
            first        <= 1'b0;
            early_stop   <= 1'b0;
            samples_sent <= '0;
            state        <= ITERATE;
          end
        end

        // The sample of the iteration must find room in the output queue.
        // The previous iteration's sample is pushed in the first cycle
        // here and counts in out_space only from the next.
        ITERATE: begin
          if (out_space & !sample_push & join_idle) begin
            if (seed_phase) begin
              marker_fetch <= 1'b1;
              marker_id    <= seed;
              fetch_lane   <= seed[1:0];
              state        <= MARKER;
            end else begin
              scan_start <= 1'b1;
              state      <= SCAN;
            end
          end
        end

        // The previous scan's completion is still visible in the start cycle
        SCAN: begin
          if (scan_complete & !scan_start) begin
            marker_fetch <= untouched_valid;
            marker_id    <= ~untouched_key[11:0];
            fetch_lane   <= ~untouched_key[1:0];
            state        <= MARKER;
          end
        end

        MARKER: begin
          if (marker_sent)
            state <= CLOSE;
        end

        CLOSE: begin
          if (all_closed) begin
            clear <= 1'b1;
            state <= DECIDE;
          end
        end

        // A winner at distance 0 ends the cloud and is not sent
        DECIDE: begin
          if (winner_zero & !seed_phase) begin
            early_stop <= 1'b1;
          end else begin
            sample_push  <= 1'b1;
            samples_sent <= samples_sent + 11'd1;
          end
          if (proceed) begin
            west_valid <= 1'b1;
            east_valid <= 1'b1;
            first      <= seed_phase;
            seed_phase <= 1'b0;
            state      <= ITERATE;
          end else begin
            last_sample <= 1'b1;
            state       <= FINISH;
          end
        end

        // Table writes of the last iteration end before the next cloud loads
        FINISH: begin
          if (join_idle) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign marker_request = (state == MARKER);

  // ==========================================================================
  // Winner and broadcast registers
  // ==========================================================================

  assign winner_load = (state == CLOSE) & all_closed;

  fps_clock_gate u_winner_gate (
    .clk       (clk),
    .enable    (winner_load),
    .test_mode (test_mode),
    .gated_clk (winner_clk)
  );

  always_ff @(posedge winner_clk) begin
    if (seed_phase) begin
      winner_id    <= seed;
      winner_point <= fetched_point;
      winner_zero  <= 1'b0;
    end else if (untouched_wins) begin
      winner_id    <= ~untouched_key[11:0];
      winner_point <= fetched_point;
      winner_zero  <= (untouched_key[43:12] == '0);
    end else if (low_wins) begin
      winner_id    <= ~pair_key[0][11:0];
      winner_point <= pair_point[0];
      winner_zero  <= (pair_key[0][43:12] == '0);
    end else begin
      winner_id    <= ~pair_key[1][11:0];
      winner_point <= pair_point[1];
      winner_zero  <= (pair_key[1][43:12] == '0);
    end
  end

  fps_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (state == DECIDE),
    .test_mode (test_mode),
    .gated_clk (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    west_point <= winner_point;
    east_point <= winner_point;
  end

  assign sample_word = {4'h1, winner_id, winner_point};
  assign sample   = winner_point;
  assign sm_valid = {east_valid, east_valid, west_valid, west_valid};
  assign sm_point = {east_point, east_point, west_point, west_point};

endmodule
