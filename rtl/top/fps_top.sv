// ============================================================================
// fps_top.sv
// Voxel-bucketed farthest-point sampler
// ============================================================================

module fps_top (
  input  logic        clk,
  input  logic        fab_clk,
  input  logic        rst_n,
  input  logic        fab_rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // Resets
  logic              core_port_close;
  logic              core_rst_n;
  logic              fab_port_open;
  logic              fab_logic_rst_n;
  logic [3:0]        lane_rst_n;

  // Input words
  logic              word_valid;
  logic [51:0]       word_data;
  logic              word_ready;

  // Configuration and cloud
  logic [2:0][15:0]  origin;
  logic [2:0][15:0]  pitch;
  logic [12:0]       point_count;
  logic              prune_off;
  logic              sample_start;
  logic [10:0]       sample_total;
  logic [11:0]       seed_id;
  logic              sample_done;
  logic              early_stop;
  logic [10:0]       samples_sent;

  // Output stream
  logic              out_space;
  logic              end_status_sent;
  logic              status_push;
  logic              status_end;
  logic [63:0]       status_word;
  logic              sample_push;
  logic [63:0]       sample_word;

  // Bucket table
  logic              load_write_valid;
  logic [7:0]        load_write_bucket;
  logic [12:0]       load_write_base;
  logic [1:0]        join_write_valid;
  logic [1:0][7:0]   join_write_bucket;
  logic [1:0][43:0]  join_write_data;
  logic              table_read_enable;
  logic [5:0]        table_read_row;
  logic [3:0][63:0]  table_read_data;

  // Scan and dispatch
  logic              scan_start;
  logic              first;
  logic [2:0][15:0]  sample;
  logic              row_valid;
  logic              row_ready;
  logic [5:0]        row_index;
  logic [3:0]        row_dispatch;
  logic [3:0][12:0]  row_base;
  logic [3:0][12:0]  row_length;
  logic [3:0][3:0]   row_mask;
  logic              scan_complete;
  logic              untouched_valid;
  logic [43:0]       untouched_key;
  logic              marker_request;
  logic              marker_fetch;
  logic [11:0]       marker_id;
  logic              marker_sent;

  // Join
  logic              join_head_valid;
  logic [11:0]       join_head;
  logic              join_next_valid;
  logic [11:0]       join_next;
  logic              join_empty;
  logic [1:0]        join_pop;
  logic              join_idle;
  logic              clear;
  logic [1:0]        fetch_lane;
  logic [3:0]        closed;
  logic [3:0][43:0]  lane_best;
  logic [3:0][47:0]  best_point;
  logic [47:0]       fetched_point;
  logic              last_sample;

  // Lane ports
  logic [3:0]        ld_valid;
  logic [3:0][9:0]   ld_slot;
  logic [3:0][63:0]  ld_data;
  logic [3:0][1:0]   ds_valid;
  logic [3:0][1:0]   ds_end;
  logic [3:0][15:0]  ds_bucket;
  logic [3:0][23:0]  ds_base;
  logic [3:0][25:0]  ds_length;
  logic [3:0]        ds_first;
  logic [3:0][1:0]   ds_credit;
  logic [3:0]        sm_valid;
  logic [3:0][47:0]  sm_point;
  logic [3:0][1:0]   rt_valid;
  logic [3:0]        rt_close;
  logic [3:0][103:0] rt_data;
  logic [3:0]        rt_stall;
  logic [3:0][3:0]   lane_scan_in;
  logic [3:0][3:0]   lane_scan_out;
  logic              lane_mbist_start;
  logic [3:0]        lane_mbist_done;
  logic [3:0]        lane_mbist_fail;

  // Memory BIST
  logic              table_bist_start;
  logic              table_bist_done;
  logic              table_bist_fail;

  // Scan data passes only while scan_en is high, so that functional and
  // BIST modes have no path through the chain ends. The top's own chains
  // 16 to 19 are stitched and gated the same way after placement.
  assign lane_scan_in = scan_in[15:0] & {16{scan_en}};
  assign scan_out     = {4'b0000, lane_scan_out & {16{scan_en}}};

  // ==========================================================================
  // Resets and input stream
  // ==========================================================================

  fps_reset_ctrl u_reset (
    .clk             (clk),
    .fab_clk         (fab_clk),
    .rst_port_n      (rst_n),
    .fab_rst_port_n  (fab_rst_n),
    .core_port_close (core_port_close),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n),
    .fab_port_open   (fab_port_open),
    .fab_rst_n       (fab_logic_rst_n)
  );

  // Bits [59:48] of an input packet are never used, so they are not stored
  fps_async_fifo #(
    .WIDTH (52)
  ) u_input_fifo (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_logic_rst_n),
    .test_mode     (test_mode),
    .fab_port_open (fab_port_open),
    .in_valid      (in_valid),
    .in_data       ({in_data[63:60], in_data[47:0]}),
    .in_ready      (in_ready),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_ready    (word_ready)
  );

  // ==========================================================================
  // Loading
  // ==========================================================================

  fps_loader u_loader (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_ready         (word_ready),
    .origin             (origin),
    .pitch              (pitch),
    .point_count        (point_count),
    .prune_off          (prune_off),
    .sample_start       (sample_start),
    .sample_total       (sample_total),
    .seed_id            (seed_id),
    .sample_done        (sample_done),
    .early_stop         (early_stop),
    .samples_sent       (samples_sent),
    .out_space          (out_space),
    .end_status_sent    (end_status_sent),
    .status_push        (status_push),
    .status_end         (status_end),
    .status_word        (status_word),
    .table_write_valid  (load_write_valid),
    .table_write_bucket (load_write_bucket),
    .table_write_base   (load_write_base),
    .ld_valid           (ld_valid),
    .ld_slot            (ld_slot),
    .ld_data            (ld_data)
  );

  fps_table u_table (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .read_enable       (table_read_enable),
    .read_row          (table_read_row),
    .read_data         (table_read_data),
    .load_write_valid  (load_write_valid),
    .load_write_bucket (load_write_bucket),
    .load_write_base   (load_write_base),
    .join_write_valid  (join_write_valid),
    .join_write_bucket (join_write_bucket),
    .join_write_data   (join_write_data),
    .bist_start        (table_bist_start),
    .bist_done         (table_bist_done),
    .bist_fail         (table_bist_fail)
  );

  // ==========================================================================
  // Iteration
  // ==========================================================================

  fps_scan u_scan (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .start             (scan_start),
    .first             (first),
    .prune_off         (prune_off),
    .sample            (sample),
    .origin            (origin),
    .pitch             (pitch),
    .point_count       (point_count),
    .table_read_enable (table_read_enable),
    .table_read_row    (table_read_row),
    .table_read_data   (table_read_data),
    .row_ready         (row_ready),
    .row_valid         (row_valid),
    .row_index         (row_index),
    .row_dispatch      (row_dispatch),
    .row_base          (row_base),
    .row_length        (row_length),
    .row_mask          (row_mask),
    .complete          (scan_complete),
    .untouched_valid   (untouched_valid),
    .untouched_key     (untouched_key)
  );

  fps_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .row_valid       (row_valid),
    .row_index       (row_index),
    .row_dispatch    (row_dispatch),
    .row_base        (row_base),
    .row_length      (row_length),
    .row_mask        (row_mask),
    .row_ready       (row_ready),
    .first           (first),
    .marker_request  (marker_request),
    .marker_fetch    (marker_fetch),
    .marker_id       (marker_id),
    .marker_sent     (marker_sent),
    .join_head_valid (join_head_valid),
    .join_head       (join_head),
    .join_next_valid (join_next_valid),
    .join_next       (join_next),
    .join_pop        (join_pop),
    .join_empty      (join_empty),
    .ds_credit       (ds_credit),
    .ds_valid        (ds_valid),
    .ds_end          (ds_end),
    .ds_bucket       (ds_bucket),
    .ds_base         (ds_base),
    .ds_length       (ds_length),
    .ds_first        (ds_first)
  );

  fps_join u_join (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .rt_valid        (rt_valid),
    .rt_close        (rt_close),
    .rt_data         (rt_data),
    .rt_stall        (rt_stall),
    .join_head_valid (join_head_valid),
    .join_head       (join_head),
    .join_next_valid (join_next_valid),
    .join_next       (join_next),
    .join_empty      (join_empty),
    .join_pop        (join_pop),
    .write_valid     (join_write_valid),
    .write_bucket    (join_write_bucket),
    .write_data      (join_write_data),
    .idle            (join_idle),
    .clear           (clear),
    .fetch_lane      (fetch_lane),
    .closed          (closed),
    .lane_best       (lane_best),
    .best_point      (best_point),
    .fetched_point   (fetched_point)
  );

  fps_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .start           (sample_start),
    .sample_total    (sample_total),
    .seed_id         (seed_id),
    .done            (sample_done),
    .early_stop      (early_stop),
    .samples_sent    (samples_sent),
    .out_space       (out_space),
    .sample_push     (sample_push),
    .sample_word     (sample_word),
    .scan_start      (scan_start),
    .first           (first),
    .scan_complete   (scan_complete),
    .untouched_valid (untouched_valid),
    .untouched_key   (untouched_key),
    .marker_request  (marker_request),
    .marker_fetch    (marker_fetch),
    .marker_id       (marker_id),
    .marker_sent     (marker_sent),
    .join_idle       (join_idle),
    .closed          (closed),
    .lane_best       (lane_best),
    .best_point      (best_point),
    .fetched_point   (fetched_point),
    .clear           (clear),
    .fetch_lane      (fetch_lane),
    .sample          (sample),
    .sm_valid        (sm_valid),
    .sm_point        (sm_point),
    .last_sample     (last_sample)
  );

  // ==========================================================================
  // Output stream and memory BIST
  // ==========================================================================

  fps_out_stream u_output (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .port_close      (core_port_close),
    .sample_push     (sample_push),
    .sample_word     (sample_word),
    .status_push     (status_push),
    .status_end      (status_end),
    .status_word     (status_word),
    .space           (out_space),
    .end_status_sent (end_status_sent),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_ready       (out_ready)
  );

  fps_mbist_ctrl u_mbist_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .table_start (table_bist_start),
    .table_done  (table_bist_done),
    .table_fail  (table_bist_fail),
    .lane_start  (lane_mbist_start),
    .lane_done   (lane_mbist_done),
    .lane_fail   (lane_mbist_fail)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  fps_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .lane_id     (2'd0),
    .ld_valid    (ld_valid[0]),
    .ld_slot     (ld_slot[0]),
    .ld_data     (ld_data[0]),
    .ds_valid    (ds_valid[0]),
    .ds_end      (ds_end[0]),
    .ds_bucket   (ds_bucket[0]),
    .ds_base     (ds_base[0]),
    .ds_length   (ds_length[0]),
    .ds_first    (ds_first[0]),
    .ds_credit   (ds_credit[0]),
    .sm_valid    (sm_valid[0]),
    .sm_point    (sm_point[0]),
    .rt_valid    (rt_valid[0]),
    .rt_close    (rt_close[0]),
    .rt_data     (rt_data[0]),
    .rt_stall    (rt_stall[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan_in[0]),
    .scan_out    (lane_scan_out[0]),
    .mbist_start (lane_mbist_start),
    .mbist_done  (lane_mbist_done[0]),
    .mbist_fail  (lane_mbist_fail[0])
  );

  fps_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .lane_id     (2'd1),
    .ld_valid    (ld_valid[1]),
    .ld_slot     (ld_slot[1]),
    .ld_data     (ld_data[1]),
    .ds_valid    (ds_valid[1]),
    .ds_end      (ds_end[1]),
    .ds_bucket   (ds_bucket[1]),
    .ds_base     (ds_base[1]),
    .ds_length   (ds_length[1]),
    .ds_first    (ds_first[1]),
    .ds_credit   (ds_credit[1]),
    .sm_valid    (sm_valid[1]),
    .sm_point    (sm_point[1]),
    .rt_valid    (rt_valid[1]),
    .rt_close    (rt_close[1]),
    .rt_data     (rt_data[1]),
    .rt_stall    (rt_stall[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan_in[1]),
    .scan_out    (lane_scan_out[1]),
    .mbist_start (lane_mbist_start),
    .mbist_done  (lane_mbist_done[1]),
    .mbist_fail  (lane_mbist_fail[1])
  );

  fps_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .lane_id     (2'd2),
    .ld_valid    (ld_valid[2]),
    .ld_slot     (ld_slot[2]),
    .ld_data     (ld_data[2]),
    .ds_valid    (ds_valid[2]),
    .ds_end      (ds_end[2]),
    .ds_bucket   (ds_bucket[2]),
    .ds_base     (ds_base[2]),
    .ds_length   (ds_length[2]),
    .ds_first    (ds_first[2]),
    .ds_credit   (ds_credit[2]),
    .sm_valid    (sm_valid[2]),
    .sm_point    (sm_point[2]),
    .rt_valid    (rt_valid[2]),
    .rt_close    (rt_close[2]),
    .rt_data     (rt_data[2]),
    .rt_stall    (rt_stall[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan_in[2]),
    .scan_out    (lane_scan_out[2]),
    .mbist_start (lane_mbist_start),
    .mbist_done  (lane_mbist_done[2]),
    .mbist_fail  (lane_mbist_fail[2])
  );

  fps_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .lane_id     (2'd3),
    .ld_valid    (ld_valid[3]),
    .ld_slot     (ld_slot[3]),
    .ld_data     (ld_data[3]),
    .ds_valid    (ds_valid[3]),
    .ds_end      (ds_end[3]),
    .ds_bucket   (ds_bucket[3]),
    .ds_base     (ds_base[3]),
    .ds_length   (ds_length[3]),
    .ds_first    (ds_first[3]),
    .ds_credit   (ds_credit[3]),
    .sm_valid    (sm_valid[3]),
    .sm_point    (sm_point[3]),
    .rt_valid    (rt_valid[3]),
    .rt_close    (rt_close[3]),
    .rt_data     (rt_data[3]),
    .rt_stall    (rt_stall[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (lane_scan_in[3]),
    .scan_out    (lane_scan_out[3]),
    .mbist_start (lane_mbist_start),
    .mbist_done  (lane_mbist_done[3]),
    .mbist_fail  (lane_mbist_fail[3])
  );

  // ==========================================================================
  // Loop check
  // ==========================================================================

  // Cycles from the last closing record at the lane outputs to the next
  // sample at every lane input, counted only while a next sample follows
  localparam int LOOP_LIMIT = 8;

  logic [3:0] closes_seen;
  logic       loop_open;
  logic [3:0] loop_cycles;
  logic       loop_end;

  assign loop_end = (&sm_valid) | last_sample;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      closes_seen <= '0;
      loop_open   <= 1'b0;
      loop_cycles <= '0;
    end else if (&(closes_seen | rt_close)) begin
      closes_seen <= '0;
      loop_open   <= 1'b1;
      loop_cycles <= 4'd1;
    end else begin
      closes_seen <= closes_seen | rt_close;
      if (loop_end)
        loop_open <= 1'b0;
      else if (loop_open & (loop_cycles != 4'hF))
        loop_cycles <= loop_cycles + 4'd1;
    end
  end

  logic checks_on;

  fps_check_enable u_checks (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .enable (checks_on)
  );

  always_ff @(posedge clk) begin
    if (checks_on & loop_open & !loop_end)
      assert (loop_cycles < 4'(LOOP_LIMIT));
  end

endmodule
