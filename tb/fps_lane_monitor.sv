// ============================================================================
// fps_lane_monitor.sv
// Lane port monitor: records, closing records and BIST result
// ============================================================================

`timescale 1ns / 1ps

module fps_lane_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   lane_id,
  input  logic         ld_valid,
  input  logic [9:0]   ld_slot,
  input  logic [63:0]  ld_data,
  input  logic [1:0]   ds_valid,
  input  logic [1:0]   ds_end,
  input  logic [15:0]  ds_bucket,
  input  logic [23:0]  ds_base,
  input  logic [25:0]  ds_length,
  input  logic         ds_first,
  input  logic         sm_valid,
  input  logic [47:0]  sm_point,
  input  logic [1:0]   rt_valid,
  input  logic         rt_close,
  input  logic [103:0] rt_data,
  input  logic         mbist_start,
  input  logic         mbist_done,
  input  logic         mbist_fail
);

  localparam longint DISTANCE_MAX = 64'hFFFF_FFFF;

  typedef struct {
    bit           close;
    logic [103:0] data;
    string        source;
  } expected_t;

  // ==========================================================================
  // Lane model
  // ==========================================================================

  logic [47:0] point    [1024];
  longint      distance [1024];
  logic [47:0] sample;
  expected_t   expected [$];
  bit          best_valid    = 1'b0;
  longint      best_distance = 0;
  int          best_id       = 0;
  int          records       = 0;
  bit          armed         = 1'b0;
  int          reset_cycles  = 0;

  function automatic longint point_distance(logic [47:0] a, logic [47:0] b);
    longint total;
    total = 0;
    for (int axis = 0; axis < 3; axis++) begin
      longint difference;
      difference = longint'($signed(a[16*axis +: 16])) - longint'($signed(b[16*axis +: 16]));
      total += difference * difference;
    end
    return (total > DISTANCE_MAX) ? DISTANCE_MAX : total;
  endfunction

  // Larger distance wins, then the lower ID
  function automatic bit beats(longint distance_a, int id_a, longint distance_b, int id_b);
    return distance_a > distance_b || (distance_a == distance_b && id_a < id_b);
  endfunction

  task automatic take_descriptor(input int index);
    int          bucket;
    int          base;
    int          length;
    int          lane;
    bit          found;
    longint      record_distance;
    int          record_id;
    expected_t   item;
    logic [47:0] fetched;

    bucket = int'(ds_bucket[8*index +: 8]);
    base   = int'(ds_base[12*index +: 12]);
    length = int'(ds_length[13*index +: 13]);
    lane   = int'(lane_id);

    // End marker: closing record with the iteration's best and the fetch
    if (ds_end[index]) begin
      fetched = (length != 0 && base % 4 == lane) ? point[base / 4] : '0;
      item.close  = 1'b1;
      item.data   = {8'd0, fetched, best_valid ? point[best_id / 4] : 48'd0};
      item.source = $sformatf("end marker with fetch ID %0d", base);
      expected.push_back(item);
      best_valid = 1'b0;
      return;
    end

    // Descriptor: new distances of the lane's slots and their best
    found = 1'b0;
    for (int id = base; id < base + length && id < 4096; id++) begin
      longint updated;
      if (id % 4 != lane)
        continue;
      updated = point_distance(point[id / 4], sample);
      if (!ds_first && distance[id / 4] < updated)
        updated = distance[id / 4];
      distance[id / 4] = updated;
      if (!found || beats(updated, id, record_distance, record_id)) begin
        record_distance = updated;
        record_id       = id;
      end
      found = 1'b1;
    end
    if (!found) begin
      $error("lane %0d: descriptor of bucket %0d (base %0d, length %0d) holds no point of the lane",
             lane, bucket, base, length);
      return;
    end
    if (!best_valid || beats(record_distance, record_id, best_distance, best_id)) begin
      best_valid    = 1'b1;
      best_distance = record_distance;
      best_id       = record_id;
    end
    item.close  = 1'b0;
    item.data   = {52'd0, 12'(record_id), 32'(record_distance), 8'(bucket)};
    item.source = $sformatf("descriptor of bucket %0d (base %0d, length %0d)", bucket, base, length);
    expected.push_back(item);
  endtask

  task automatic check_output(input bit close, input logic [103:0] data, input int index);
    expected_t item;

    if (expected.size() == 0) begin
      $error("lane %0d: %s %0h with no descriptor or end marker outstanding",
             lane_id, close ? "closing record" : "record", data);
      return;
    end
    item = expected.pop_front();
    if (item.close != close) begin
      $error("lane %0d: %s where the %s was due", lane_id, close ? "closing record" : "record",
             item.source);
      return;
    end
    records++;
    if (close && data !== item.data)
      $error("lane %0d: closing record %026h for the %s, expected %026h",
             lane_id, data, item.source, item.data);
    if (!close && data[51:0] !== item.data[51:0])
      $error("lane %0d: record %0d is bucket %0d, distance %0d, ID %0d for the %s, expected bucket %0d, distance %0d, ID %0d",
             lane_id, index, data[7:0], data[39:8], data[51:40], item.source,
             item.data[7:0], item.data[39:8], item.data[51:40]);
  endtask

  // Inputs and outputs are taken just before the edge, as the lane's port
  // registers take them
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 4)
        armed = 1'b1;
      expected.delete();
      best_valid = 1'b0;
    end else if (armed) begin
      reset_cycles = 0;
      if (ld_valid)
        point[ld_slot] = ld_data[47:0];
      if (sm_valid)
        sample = sm_point;
      for (int index = 0; index < 2; index++)
        if (ds_valid[index])
          take_descriptor(index);

      for (int index = 0; index < 2; index++)
        if (rt_valid[index])
          check_output(1'b0, rt_data[52*index +: 52] | 104'd0, index);
      if (rt_close)
        check_output(1'b1, rt_data, 0);
    end else begin
      reset_cycles = 0;
    end
  end

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  // With +mbist_fault, BIST run n faults memory n - 1 of the order in the
  // memory models, so the lane must fail in exactly the runs that fault one
  // of its own six memories (lane L holds memories 4 + 2L, 5 + 2L and
  // 12 + 4L to 15 + 4L).
  bit fault_each     = 1'b0;
  int bist_runs      = 0;
  bit start_previous = 1'b0;
  bit done_previous  = 1'b0;

  initial fault_each = $test$plusargs("mbist_fault");

  always @(posedge clk) begin
    if (!rst_n || !armed) begin
      start_previous = 1'b0;
      done_previous  = 1'b0;
    end else begin
      if (mbist_start && !start_previous)
        bist_runs++;
      if (mbist_done && !done_previous && fault_each) begin
        int  memory;
        int  lane;
        bit  own;
        memory = bist_runs - 1;
        lane   = int'(lane_id);
        own    = memory == 4 + 2 * lane || memory == 5 + 2 * lane
              || (memory >= 12 + 4 * lane && memory <= 15 + 4 * lane);
        if (mbist_fail !== own)
          $error("lane %0d: mbist_fail is %b after BIST run %0d, expected %b",
                 lane, mbist_fail, bist_runs, own);
      end
      start_previous = mbist_start;
      done_previous  = mbist_done;
    end
  end

  final
    if (armed && records == 0 && !fault_each)
      $display("note: lane %0d monitor saw no record", lane_id);

endmodule

// Bound to every lane of a top-level bench built by hand. The lane bench
// instantiates the monitor on its own wires instead and defines
// FPS_LANE_MONITOR_UNBOUND, because a sign-off bench must reach the design
// through its ports only.
`ifndef FPS_LANE_MONITOR_UNBOUND
bind fps_lane fps_lane_monitor u_lane_monitor (.*);
`endif
