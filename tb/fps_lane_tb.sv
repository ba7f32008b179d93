// ============================================================================
// fps_lane_tb.sv
// Self-checking testbench of the lane partition
// ============================================================================

`timescale 1ns / 1ps

module fps_lane_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int MAX_POINTS      = 4096;
  localparam int BUCKETS         = 256;
  localparam int CREDITS         = 16;
  localparam int RESET_CYCLES    = 8;
  localparam int ERROR_LIMIT     = 20;
  localparam int PROGRESS_CYCLES = 2000;

  // An unstalled iteration sent back to back must close within one cycle for
  // each word pair that a descriptor spans, one for each descriptor (a
  // revisit waits a cycle), 11 to the closing record and a margin for the
  // input registers and the queue.
  localparam int CLOSE_CYCLES     = 11;
  localparam int ITERATION_MARGIN = 13;

  // The top's 2,567 BIST cycles hold ten accesses on each of 256 words plus
  // the start and the last compare, so the lane's own run at its ports lies
  // between the bare accesses and that count.
  localparam int MBIST_MIN_CYCLES  = 10 * 256;
  localparam int MBIST_MAX_CYCLES  = 10 * 256 + 7;
  localparam int MBIST_WAIT_CYCLES = 21504;
  localparam int MBIST_HOLD_CYCLES = 64;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic [1:0]   lane_id     = '0;
  logic         ld_valid    = 1'b0;
  logic [9:0]   ld_slot     = '0;
  logic [63:0]  ld_data     = '0;
  logic [1:0]   ds_valid    = '0;
  logic [1:0]   ds_end      = '0;
  logic [15:0]  ds_bucket   = '0;
  logic [23:0]  ds_base     = '0;
  logic [25:0]  ds_length   = '0;
  logic         ds_first    = 1'b0;
  wire  [1:0]   ds_credit;
  logic         sm_valid    = 1'b0;
  logic [47:0]  sm_point    = '0;
  wire  [1:0]   rt_valid;
  wire          rt_close;
  wire  [103:0] rt_data;
  logic         rt_stall    = 1'b0;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [3:0]   scan_in     = '0;
  wire  [3:0]   scan_out;
  logic         mbist_start = 1'b0;
  wire          mbist_done;
  wire          mbist_fail;

  fps_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_id     (lane_id),
    .ld_valid    (ld_valid),
    .ld_slot     (ld_slot),
    .ld_data     (ld_data),
    .ds_valid    (ds_valid),
    .ds_end      (ds_end),
    .ds_bucket   (ds_bucket),
    .ds_base     (ds_base),
    .ds_length   (ds_length),
    .ds_first    (ds_first),
    .ds_credit   (ds_credit),
    .sm_valid    (sm_valid),
    .sm_point    (sm_point),
    .rt_valid    (rt_valid),
    .rt_close    (rt_close),
    .rt_data     (rt_data),
    .rt_stall    (rt_stall),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // Model of the lane, checking every record and closing record
  fps_lane_monitor u_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_id     (lane_id),
    .ld_valid    (ld_valid),
    .ld_slot     (ld_slot),
    .ld_data     (ld_data),
    .ds_valid    (ds_valid),
    .ds_end      (ds_end),
    .ds_bucket   (ds_bucket),
    .ds_base     (ds_base),
    .ds_length   (ds_length),
    .ds_first    (ds_first),
    .sm_valid    (sm_valid),
    .sm_point    (sm_point),
    .rt_valid    (rt_valid),
    .rt_close    (rt_close),
    .rt_data     (rt_data),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name     = "directed";
  int unsigned seed          = 1;
  real         clk_period_ns = 0.943;
  int          errors        = 0;
  int unsigned random_state  = 32'h6a09_e667;
  int unsigned stall_state   = 32'hbb67_ae85;

  bit          idle_junk     = 1'b0;
  int          stall_percent = 0;
  int          stall_left    = 0;

  int          cycle             = 0;
  int          credits           = CREDITS;
  int          records_seen      = 0;
  int          closes_seen       = 0;
  int          last_close_cycle  = 0;
  int          last_output_cycle = 0;
  bit          stall_previous    = 1'b0;
  bit          stall_before      = 1'b0;

  int          iterations        = 0;
  int          timed_iterations  = 0;
  int          least_time_margin = 1 << 30;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(int low, int high);
    int unsigned span;
    span         = high - low + 1;
    random_state = xorshift(random_state);
    return low + int'(random_state % span);
  endfunction

  function automatic logic [31:0] random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // The caller is held after $finish, because Verilator lets the calling
  // process run on to its next wait and it would print behind the verdict.
  task automatic finish_run();
    $display("note: run %s, %0d iterations, %0d records, %0d closing records, %0d cycles",
             test_name, iterations, records_seen, closes_seen, cycle);
    if (timed_iterations > 0)
      $display("note: %0d iterations timed, least margin %0d cycles",
               timed_iterations, least_time_margin);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
    wait (1'b0);
  endtask

  task automatic report_error(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================

  // Edges are placed at absolute times so that rounding to the time
  // precision never accumulates into the period.
  initial begin : core_clock
    longint half_periods;
    half_periods = 0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever begin
      half_periods++;
      #(half_periods * clk_period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      credits        = CREDITS;
      stall_previous = 1'b0;
      stall_before   = 1'b0;
    end else begin
      // Credits
      credits += int'(ds_credit);
      if (credits > CREDITS)
        report_error($sformatf("ds_credit returned %0d, more credits than descriptors sent (%0d held)",
                               ds_credit, credits));

      // Record form
      if ($isunknown({rt_valid, rt_close, ds_credit, mbist_done, mbist_fail}))
        report_error("rt_valid, rt_close, ds_credit, mbist_done or mbist_fail is unknown");
      if (rt_valid == 2'b10)
        report_error("rt_valid is 10: record 1 without record 0");
      if (rt_close && rt_valid != 2'b00)
        report_error($sformatf("closing record with rt_valid %b", rt_valid));

      // Stall: nothing leaves two cycles after rt_stall is high
      if ((rt_valid != 2'b00 || rt_close) && stall_before)
        report_error("record or closing record two cycles after rt_stall was high");
      stall_before   = stall_previous;
      stall_previous = rt_stall;

      // Counts
      if (rt_valid != 2'b00 || rt_close)
        last_output_cycle = cycle;
      records_seen += int'(rt_valid[0]) + int'(rt_valid[1]);
      if (rt_close) begin
        closes_seen++;
        last_close_cycle = cycle;
      end
    end
  end

  // Stall bursts of 1 to 12 cycles
  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
    end else if (stall_percent > 0) begin
      stall_state = xorshift(stall_state);
      if (stall_state % 100 < stall_percent) begin
        stall_state = xorshift(stall_state);
        stall_left  = 1 + int'(stall_state % 12);
      end
    end
    rt_stall <= stall_left > 0;
  end

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic reset_lane(input logic [1:0] lane);
    @(posedge clk);
    rst_n   <= 1'b0;
    lane_id <= lane;
    drive_idle();
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // Immediate assertions stay off until the first reset release, because the
  // lane's own assertions are enabled by its reset input alone and every
  // register may start from a random value.
  initial $assertoff;
  initial begin
    @(posedge rst_n);
    $asserton;
  end

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  // With idle_junk, the fields of every input without its valid bit carry
  // random values, which the lane must ignore.
  task automatic drive_idle();
    ld_valid <= 1'b0;
    ds_valid <= 2'b00;
    sm_valid <= 1'b0;
    if (idle_junk) begin
      ld_slot   <= 10'(random_word());
      ld_data   <= {random_word(), random_word()};
      ds_end    <= 2'(random_word());
      ds_bucket <= 16'(random_word());
      ds_base   <= 24'(random_word());
      ds_length <= 26'(random_word());
      ds_first  <= 1'(random_word());
      sm_point  <= {16'(random_word()), random_word()};
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      drive_idle();
    end
  endtask

  // ==========================================================================
  // Cloud
  // ==========================================================================

  logic [47:0] cloud_point  [MAX_POINTS];
  int          point_bucket [MAX_POINTS];
  int          cloud_size   = 0;
  int          layout_bucket [$];
  int          layout_base   [$];
  int          layout_length [$];

  function automatic logic [15:0] clip16(int value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // Points scattered by spread around a centre, with duplicates and
  // coordinates at the ends of the range
  function automatic logic [47:0] make_point(int spread, int centre, logic [47:0] previous);
    logic [47:0] point;
    if (chance(8))
      return previous;
    for (int axis = 0; axis < 3; axis++) begin
      if (chance(3))
        point[16*axis +: 16] = chance(50) ? 16'h7fff : 16'h8000;
      else
        point[16*axis +: 16] = clip16(centre + pick(-spread, spread));
    end
    return point;
  endfunction

  function automatic bit holds_lane_point(int base, int length);
    for (int id = base; id < base + length && id < base + 4; id++)
      if (id % 4 == int'(lane_id))
        return 1'b1;
    return 1'b0;
  endfunction

  // Buckets in ascending order with the given lengths
  task automatic set_layout(input int buckets [$], input int lengths [$]);
    int base;
    layout_bucket.delete();
    layout_base.delete();
    layout_length.delete();
    base = 0;
    foreach (buckets[index]) begin
      layout_bucket.push_back(buckets[index]);
      layout_base.push_back(base);
      layout_length.push_back(lengths[index]);
      for (int id = base; id < base + lengths[index]; id++)
        point_bucket[id] = buckets[index];
      base += lengths[index];
    end
    cloud_size = base;
  endtask

  // Random layout of count points over up to bucket_limit buckets, half of
  // them short
  task automatic random_layout(input int count, input int bucket_limit);
    int buckets [$];
    int lengths [$];
    int wanted;
    int left;
    wanted = pick(1, (count < bucket_limit) ? count : bucket_limit);
    for (int bucket = 0; bucket < BUCKETS && buckets.size() < wanted; bucket++)
      if (pick(0, BUCKETS - 1 - bucket) < wanted - buckets.size())
        buckets.push_back(bucket);
    left = count;
    foreach (buckets[index]) begin
      int length;
      int others;
      others = buckets.size() - 1 - index;
      if (others == 0)
        length = left;
      else if (chance(50))
        length = pick(1, 5);
      else
        length = pick(1, 2 * count / buckets.size() + 1);
      if (length > left - others)
        length = left - others;
      if (length < 1)
        length = 1;
      lengths.push_back(length);
      left -= length;
    end
    set_layout(buckets, lengths);
  endtask

  task automatic make_points(input int spread);
    int centre;
    centre = pick(-20000, 20000);
    for (int id = 0; id < cloud_size; id++)
      cloud_point[id] = make_point(spread, centre, (id > 0) ? cloud_point[id - 1] : 48'd0);
  endtask

  // ==========================================================================
  // Load
  // ==========================================================================

  // The lane's points of the cloud in ascending slot order, one load a cycle
  // at most
  task automatic load_cloud(input int gap_percent);
    idle_cycles(pick(1, 8));
    for (int slot = 0; 4 * slot + int'(lane_id) < cloud_size; slot++) begin
      int id;
      id = 4 * slot + int'(lane_id);
      while (chance(gap_percent)) begin
        @(posedge clk);
        drive_idle();
      end
      @(posedge clk);
      drive_idle();
      ld_valid <= 1'b1;
      ld_slot  <= 10'(slot);
      ld_data  <= {7'd0, 1'b1, 8'(point_bucket[id]), cloud_point[id]};
    end
    idle_cycles(pick(1, 4));
  endtask

  // ==========================================================================
  // Iteration
  // ==========================================================================

  typedef enum int {PACE_FULL, PACE_GAPS, PACE_SINGLE} pace_t;
  typedef enum int {FETCH_OWN, FETCH_OTHER, FETCH_NONE, FETCH_ANY} fetch_t;

  task automatic send_sample(input logic [47:0] point);
    @(posedge clk);
    drive_idle();
    sm_valid <= 1'b1;
    sm_point <= point;
  endtask

  function automatic int fetch_id(fetch_t fetch);
    int id;
    if (fetch == FETCH_ANY)
      fetch = fetch_t'(pick(0, 2));
    if (fetch == FETCH_NONE)
      return -1;
    for (int attempt = 0; attempt < 64; attempt++) begin
      id = pick(0, cloud_size - 1);
      if ((id % 4 == int'(lane_id)) == (fetch == FETCH_OWN))
        return id;
    end
    return id;
  endfunction

  function automatic int pair_span(int base, int length);
    int first_slot;
    int last_slot;
    first_slot = (base + 3 - int'(lane_id)) / 4;
    last_slot  = (base + length - 1 - int'(lane_id)) / 4;
    return last_slot / 4 - first_slot / 4 + 1;
  endfunction

  // One iteration: the sample, the dispatched buckets of the lane in
  // ascending order, the end marker, then the wait for the closing record
  task automatic run_iteration(input bit first, input logic [47:0] sample, input int dispatch_percent,
                               input pace_t pace, input fetch_t fetch, input int stalls,
                               input int abort_after = -1);
    int queue_bucket [$];
    int queue_base   [$];
    int queue_length [$];
    int marker_id;
    int next;
    int span_total;
    int start_cycle;
    int wait_cycle;
    bit timed;
    bit end_sent;
    int target;

    foreach (layout_bucket[index])
      if (holds_lane_point(layout_base[index], layout_length[index])
          && (first || chance(dispatch_percent))) begin
        queue_bucket.push_back(layout_bucket[index]);
        queue_base.push_back(layout_base[index]);
        queue_length.push_back(layout_length[index]);
      end
    marker_id = fetch_id(fetch);

    idle_cycles(pick(1, 8));
    send_sample(sample);
    idle_cycles(pick(0, 7));

    stall_percent = stalls;
    timed         = stalls == 0 && pace == PACE_FULL && abort_after < 0;
    span_total    = 0;
    foreach (queue_base[index])
      span_total += pair_span(queue_base[index], queue_length[index]);

    // Descriptors and end marker, as credits allow
    next        = 0;
    end_sent    = 1'b0;
    start_cycle = -1;
    while (!end_sent) begin
      logic [1:0]  valid;
      logic [1:0]  marker;
      logic [15:0] bucket;
      logic [23:0] base;
      logic [25:0] length;
      int          wanted;

      @(posedge clk);
      drive_idle();
      if (abort_after >= 0 && next >= abort_after) begin
        stall_percent = 0;
        return;
      end

      case (pace)
        PACE_FULL:   wanted = 2;
        PACE_SINGLE: wanted = 1;
        default:     wanted = pick(0, 2);
      endcase
      if (wanted > credits)
        wanted = credits;

      valid  = '0;
      marker = '0;
      bucket = ds_bucket;
      base   = ds_base;
      length = ds_length;
      for (int index = 0; index < wanted && !end_sent; index++) begin
        valid[index] = 1'b1;
        if (next < queue_bucket.size()) begin
          marker[index]           = 1'b0;
          bucket[8*index +: 8]    = 8'(queue_bucket[next]);
          base[12*index +: 12]    = 12'(queue_base[next]);
          length[13*index +: 13]  = 13'(queue_length[next]);
          next++;
        end else begin
          marker[index]           = 1'b1;
          bucket[8*index +: 8]    = 8'(pick(0, 255));
          base[12*index +: 12]    = 12'((marker_id >= 0) ? marker_id : pick(0, 4095));
          length[13*index +: 13]  = (marker_id >= 0) ? 13'(pick(1, 8191)) : 13'd0;
          end_sent                = 1'b1;
        end
      end
      if (valid != 2'b00) begin
        if (start_cycle < 0)
          start_cycle = cycle;
        credits  -= int'(valid[0]) + int'(valid[1]);
        ds_valid  <= valid;
        ds_end    <= marker;
        ds_bucket <= bucket;
        ds_base   <= base;
        ds_length <= length;
        ds_first  <= first;
      end
    end
    @(posedge clk);
    drive_idle();

    // Closing record
    target     = closes_seen + 1;
    wait_cycle = cycle;
    while (closes_seen < target) begin
      @(posedge clk);
      drive_idle();
      if (cycle - ((last_output_cycle > wait_cycle) ? last_output_cycle : wait_cycle) > PROGRESS_CYCLES) begin
        report_error($sformatf("no record or closing record for %0d cycles, %0d descriptors sent",
                               PROGRESS_CYCLES, queue_bucket.size()));
        finish_run();
      end
    end
    stall_percent = 0;
    iterations++;

    // Iteration time
    if (timed) begin
      int limit;
      limit = span_total + queue_bucket.size() + CLOSE_CYCLES + ITERATION_MARGIN;
      timed_iterations++;
      if (last_close_cycle - start_cycle > limit)
        report_error($sformatf("iteration of %0d descriptors over %0d word pairs closed after %0d cycles, limit %0d",
                               queue_bucket.size(), span_total, last_close_cycle - start_cycle, limit));
      else if (limit - (last_close_cycle - start_cycle) < least_time_margin)
        least_time_margin = limit - (last_close_cycle - start_cycle);
    end
  endtask

  // Every credit is back once the lane is idle
  task automatic check_idle();
    idle_cycles(16);
    if (credits != CREDITS)
      report_error($sformatf("%0d of %0d credits held by the bench with the lane idle", credits, CREDITS));
  endtask

  function automatic logic [47:0] cloud_sample();
    return chance(75) ? cloud_point[pick(0, cloud_size - 1)] : make_point(32767, 0, 48'd0);
  endfunction

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  task automatic bist_run();
    int cycles;

    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      report_error($sformatf("mbist_done %b, mbist_fail %b before the first BIST run",
                             mbist_done, mbist_fail));

    // Counted from the first edge that sees mbist_start high
    @(posedge clk);
    mbist_start <= 1'b1;
    @(posedge clk);
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles <= MBIST_WAIT_CYCLES) begin
      @(posedge clk);
      cycles++;
      if (cycles == 4)
        mbist_start <= 1'b0;
    end

    if (mbist_done !== 1'b1) begin
      report_error($sformatf("mbist_done did not rise within %0d cycles", MBIST_WAIT_CYCLES));
      return;
    end
    $display("note: lane BIST done after %0d cycles", cycles);
    if (cycles < MBIST_MIN_CYCLES || cycles > MBIST_MAX_CYCLES)
      report_error($sformatf("mbist_done rose after %0d cycles, outside %0d to %0d",
                             cycles, MBIST_MIN_CYCLES, MBIST_MAX_CYCLES));
    if (mbist_fail !== 1'b0)
      report_error("mbist_fail is high at done with every memory good");

    repeat (MBIST_HOLD_CYCLES) begin
      @(posedge clk);
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
        report_error("mbist_done or mbist_fail did not hold after done");
        break;
      end
    end
  endtask

  // ==========================================================================
  // Directed clouds
  // ==========================================================================

  // Buckets of 1 to 255 points, many sharing a word pair, with bucket
  // indexes on both sides of every index bit
  task automatic directed_small_buckets();
    int          buckets [$] = '{0, 1, 2, 5, 6, 9, 10, 32, 33, 40, 41, 42, 43, 63, 64,
                                 96, 100, 127, 128, 129, 160, 191, 192, 200, 223, 224,
                                 250, 253, 254, 255};
    int          lengths [$] = '{3, 1, 1, 4, 2, 1, 3, 5, 8, 1, 1, 1, 1, 2, 9,
                                 17, 130, 1, 1, 3, 255, 16, 40, 2, 7, 33,
                                 64, 1, 1, 6};
    logic [47:0] far_corner;

    reset_lane(2'd2);
    set_layout(buckets, lengths);
    make_points(300);

    // Saturated distances and equal distances in bucket 160
    far_corner = {16'h8000, 16'h8000, 16'h8000};
    for (int id = layout_base[20]; id < layout_base[20] + 40; id++)
      cloud_point[id] = (id % 3 == 0) ? far_corner : cloud_point[layout_base[20]];
    load_cloud(0);

    run_iteration(1'b1, cloud_point[0],       100, PACE_FULL,   FETCH_OWN,   0);
    run_iteration(1'b0, cloud_point[230],     100, PACE_GAPS,   FETCH_OTHER, 30);
    run_iteration(1'b0, cloud_point[17],      50,  PACE_SINGLE, FETCH_NONE,  0);
    run_iteration(1'b0, cloud_point[400],     100, PACE_FULL,   FETCH_OWN,   50);
    run_iteration(1'b0, cloud_point[9],       0,   PACE_FULL,   FETCH_OWN,   0);
    run_iteration(1'b0, cloud_point[9],       0,   PACE_FULL,   FETCH_NONE,  0);
    run_iteration(1'b0, {3{16'h7fff}},        100, PACE_FULL,   FETCH_OWN,   0);
    run_iteration(1'b0, cloud_point[100],     30,  PACE_GAPS,   FETCH_ANY,   10);
    check_idle();
  endtask

  // A full cloud with one bucket of 4,000 points, then a small cloud
  // loaded over it without a reset
  task automatic directed_long_bucket();
    int buckets [$] = '{7, 8, 200};
    int lengths [$] = '{2, 4000, 94};
    int small_buckets [$] = '{3, 4};
    int small_lengths [$] = '{6, 7};

    reset_lane(2'd0);
    set_layout(buckets, lengths);
    make_points(5000);
    load_cloud(0);
    run_iteration(1'b1, cloud_point[1],    100, PACE_FULL, FETCH_OWN,   0);
    run_iteration(1'b0, cloud_point[2048], 100, PACE_FULL, FETCH_OTHER, 0);
    run_iteration(1'b0, cloud_point[4095], 100, PACE_GAPS, FETCH_OWN,   20);
    check_idle();

    set_layout(small_buckets, small_lengths);
    make_points(50);
    load_cloud(40);
    run_iteration(1'b1, cloud_point[12], 100, PACE_FULL,   FETCH_OWN,  0);
    run_iteration(1'b0, cloud_point[4],  100, PACE_SINGLE, FETCH_ANY,  0);
    run_iteration(1'b0, cloud_point[0],  50,  PACE_GAPS,   FETCH_OWN,  60);
    check_idle();
  endtask

  // ==========================================================================
  // Random clouds
  // ==========================================================================

  task automatic random_cloud();
    int count;
    int spreads [3] = '{200, 4000, 32767};

    count = chance(25) ? pick(2048, MAX_POINTS) : pick(1, 600);
    random_layout(count, chance(50) ? BUCKETS : 12);
    make_points(spreads[pick(0, 2)]);
    load_cloud(chance(50) ? 0 : 30);

    run_iteration(1'b1, cloud_sample(), 100, pace_t'(pick(0, 2)), FETCH_ANY, chance(50) ? 0 : 25);
    for (int step = pick(2, 6); step > 0; step--) begin
      // A reset in the middle of an iteration discards the cloud
      if (chance(5)) begin
        run_iteration(1'b0, cloud_sample(), 100, PACE_GAPS, FETCH_ANY, 20, pick(0, 6));
        reset_lane(2'(pick(0, 3)));
        return;
      end
      run_iteration(1'b0, cloud_sample(), pick(0, 2) * 50, pace_t'(pick(0, 2)), FETCH_ANY,
                    chance(50) ? 0 : pick(5, 60));
    end
    check_idle();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin : main
    real watchdog_ns;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    random_state ^= seed * 32'h0100_0193;
    stall_state  ^= seed * 32'h01b8_73c1;

    watchdog_ns = 100_000.0;
    fork
      begin
        #(watchdog_ns);
        report_error($sformatf("watchdog: run %s still busy after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "directed": begin
        directed_small_buckets();
        directed_long_bucket();
      end

      "random": begin
        idle_junk = 1'b1;
        reset_lane(2'(pick(0, 3)));
        for (int cloud = 0; cloud < 12; cloud++) begin
          random_cloud();
          if (chance(30))
            reset_lane(2'(pick(0, 3)));
        end
      end

      "mbist": begin
        reset_lane(2'd3);
        bist_run();
        reset_lane(2'd3);
        random_layout(200, 20);
        make_points(1000);
        load_cloud(0);
        run_iteration(1'b1, cloud_point[3],  100, PACE_FULL, FETCH_OWN,   0);
        run_iteration(1'b0, cloud_point[50], 100, PACE_GAPS, FETCH_OTHER, 20);
        check_idle();
      end

      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
