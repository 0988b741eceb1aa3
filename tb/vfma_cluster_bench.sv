module vfma_cluster_bench #(
  parameter int QUEUE_DEPTH = 1
) (
  output logic         core_clk = 1'b0,
  output logic         core_rst_n = 1'b0,
  output logic         ctrl_clk = 1'b0,
  output logic         ctrl_rst_n = 1'b0,
  output logic         op_valid = 1'b0,
  output logic [7:0]   op_lane_en = '0,
  output logic [18:0]  op_opcode = '0,
  output logic [511:0] op_a = '0,
  output logic [511:0] op_b = '0,
  output logic [511:0] op_c = '0,
  input  logic         op_ready,
  input  logic         res_valid,
  input  logic [511:0] res_data,
  input  logic [31:0]  res_flags,
  output logic         res_stall = 1'b0,
  output logic         ctl_req = 1'b0,
  output logic         ctl_write = 1'b0,
  output logic [7:0]   ctl_addr = '0,
  output logic [31:0]  ctl_wdata = '0,
  input  logic         ctl_ack,
  input  logic [31:0]  ctl_rdata,
  output logic         scan_en = 1'b0,
  output logic         test_mode = 1'b0,
  output logic [4:0]   scan_in = '0,
  input  logic [4:0]   scan_out
);

  localparam int LANES = 8;
  localparam int LATENCY = 10;
  localparam int CASE_LINES = 4096;
  localparam int SLOTS = 16384;
  localparam int RUN_LIMIT_NS = 60000;
  localparam int DROP_LIMIT = 40;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_LANE_DISABLE = 8'h01;
  localparam logic [7:0] ADDR_FLAGS = 8'h02;
  localparam logic [7:0] ADDR_OP_COUNT = 8'h03;
  localparam logic [7:0] ADDR_STALL_COUNT = 8'h04;
  localparam logic [7:0] ADDR_RESULT_COUNT = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h5646_4D41;

  // LANE_DISABLE under which the generator ran interlock_disabled
  localparam logic [7:0] DISABLED_LANES = 8'h5A;

  localparam logic [63:0] FP_ZERO = 64'h0000_0000_0000_0000;
  localparam logic [63:0] FP_ONE = 64'h3FF0_0000_0000_0000;
  localparam logic [63:0] FP_QNAN = 64'h7FF8_0000_0000_0000;
  localparam logic [63:0] FP_INF = 64'h7FF0_0000_0000_0000;

  string test_name = "";
  string case_dir = "tests/cases";
  real   core_period_ns = 1.0718;
  real   ctrl_period_ns = 10.0;

  // case files
  logic [1567:0] stim_lines [CASE_LINES];
  logic [575:0]  result_lines [CASE_LINES];
  logic [3:0]    ready_lines [CASE_LINES];
  logic          ready_seen [CASE_LINES];
  int            stim_length = 0;
  int            result_length = 0;
  int            ready_length = 0;
  string         case_name = "";

  // outstanding results, in issue order
  logic [511:0] slot_data [SLOTS];
  logic [31:0]  slot_flags [SLOTS];
  int           slot_tick [SLOTS];
  int           slot_products [SLOTS];
  int           slot_taken [SLOTS];
  int           slot_sent [SLOTS];
  bit           slot_either [SLOTS];
  logic [511:0] slot_other_data [SLOTS];
  logic [31:0]  slot_other_flags [SLOTS];
  int           slot_head = 0;
  int           slot_tail = 0;

  // operations sent at the pins, matched in order against the results taken
  int           sent_tick [SLOTS];
  int           sent_active [SLOTS];
  int           sent_head = 0;
  int           sent_tail = 0;
  int           active_cycles = 0;

  // register state as the bench expects it
  logic [7:0]   lane_disable_model = '0;
  logic [7:0]   lane_disable_next = '0;
  bit           lane_disable_moving = 1'b0;
  bit           lane_disable_switched = 1'b0;
  logic [31:0]  flags_lower = '0;
  logic [31:0]  flags_upper = '0;
  logic [31:0]  flags_window = '0;
  bit           flags_clear_pending = 1'b0;
  int           ops_accepted = 0;
  int           stall_cycles = 0;
  int           results_taken = 0;
  int           result_count = 0;
  bit           count_freeze_model = 1'b0;
  bit           count_freeze_moving = 1'b0;
  bit           counts_unknown = 1'b0;

  // events by core cycle, whatever COUNT_FREEZE says: operations accepted, cycles with the stall register set and
  // results taken, each as a running total
  localparam int LOG_CYCLES = 65536;
  int           op_events = 0;
  int           stall_events = 0;
  int           result_events = 0;
  int           op_log [LOG_CYCLES];
  int           stall_log [LOG_CYCLES];
  int           result_log [LOG_CYCLES];

  // core side
  int   tick = 0;
  int   cycle_base = 0;
  logic ready_now = 1'b0;
  logic [1:0] ready_before = '0;
  bit   send_allowed = 1'b0;
  bit   judge_core = 1'b0;
  bit   reset_window = 1'b0;
  bit   ready_model_on = 1'b0;
  bit   ready_count_on = 1'b0;
  int   ready_low_cycles = 0;
  bit   in_core_reset = 1'b1;
  bit   reset_sends = 1'b0;
  bit   reset_stall = 1'b0;
  bit   reset_first_send = 1'b0;
  bit   stall_request = 1'b0;
  bit   case_armed = 1'b0;
  bit   case_on = 1'b0;
  int   case_base = 0;
  int   case_first_slot = 0;
  int   case_ops = 0;
  int   ready_hold = 0;
  real  core_reset_ns = 0.0;
  int   ops_before_reset = 0;
  int   results_before_reset = 0;
  int   first_send_tick = -1;
  int   last_send_tick = -1;
  int   first_take_tick = -1;
  int   last_take_tick = -1;
  real  first_take_ns = 0.0;
  real  last_send_ns = 0.0;

  // operation waiting to be sent
  bit           pending_valid = 1'b0;
  logic [7:0]   pending_lane_en = '0;
  logic [18:0]  pending_opcode = '0;
  logic [511:0] pending_a = '0;
  logic [511:0] pending_b = '0;
  logic [511:0] pending_c = '0;
  logic [511:0] pending_data = '0;
  logic [31:0]  pending_flags = '0;
  int           pending_sent_tick = -1;
  bit           pending_timed = 1'b1;

  // control side
  int   ctl_tick = 0;
  real  ctl_edge_ns = -1.0;
  bit   judge_ctrl = 1'b0;
  bit   ctl_outstanding = 1'b0;
  bit   ctl_busy = 1'b0;
  bit   raise_now = 1'b0;
  bit   pending_done = 1'b0;
  int   ack_latency_min = 1000;
  int   ack_latency_max = 0;
  int   ack_latency_last = 0;
  int   ctl_hold = 0;
  int   ctl_quiet_tick = 0;
  int   ops_at_raise = 0;
  int   ops_at_ack = 0;
  int   stalls_at_raise = 0;
  int   stalls_at_ack = 0;
  int   results_at_raise = 0;
  int   result_count_at_raise = 0;
  int   result_count_at_ack = 0;
  int   raise_tick = 0;
  int   ack_tick = 0;
  logic [31:0] flags_lower_at_raise = '0;
  real  raise_ns = 0.0;
  bit   ack_held = 1'b0;
  bit   held_ack_part = 1'b0;
  real  ack_rise_ns = 0.0;
  logic [31:0] ack_rdata = '0;

  // a fault corrupts one expected value or input, so that a check can be seen to fail
  string fault = "";
  bit    fault_applied = 1'b0;

  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  function automatic int cycle_now();
    return tick - cycle_base;
  endfunction

  // op_ready of the last two cycles, newest in bit 0
  function automatic bit may_send();
    return ready_before[QUEUE_DEPTH-1] === 1'b1;
  endfunction

  function automatic bit inject(input string name);
    if (fault != name || fault_applied)
      return 1'b0;
    fault_applied = 1'b1;
    $display("fault %s injected in cycle %0d", name, cycle_now());
    return 1'b1;
  endfunction

  task automatic fail(input string message);
    $display("%s", message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endtask

  function automatic logic [511:0] mask_data(input logic [511:0] data, input logic [7:0] enable);
    logic [511:0] masked;
    masked = data;
    for (int lane = 0; lane < LANES; lane++)
      if (!enable[lane])
        masked[64*lane +: 64] = '0;
    return masked;
  endfunction

  function automatic logic [31:0] mask_flags(input logic [31:0] flags, input logic [7:0] enable);
    logic [31:0] masked;
    masked = flags;
    for (int lane = 0; lane < LANES; lane++)
      if (!enable[lane])
        masked[4*lane +: 4] = '0;
    return masked;
  endfunction

  function automatic int fp8_products(input logic [18:0] opcode, input logic [7:0] enable);
    int count;
    count = 0;
    if (opcode[0] && opcode[1])
      for (int lane = 0; lane < LANES; lane++)
        if (enable[lane])
          count += 8;
    return count;
  endfunction

  function automatic logic [7:0] lanes_of_flags(input logic [31:0] flags);
    logic [7:0] lanes;
    for (int lane = 0; lane < LANES; lane++)
      lanes[lane] = |flags[4*lane +: 4];
    return lanes;
  endfunction

  // clocks
  initial begin
    real start_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fault=%s", fault));
    if (core_period_ns < 0.1 || core_period_ns > 100.0)
      fail($sformatf("period_ns %f is out of range", core_period_ns));

    // the clocks need picosecond precision
    start_ns = now_ns();
    #(0.0359ns);
    if (now_ns() - start_ns < 0.0354 || now_ns() - start_ns > 0.0364)
      fail("time precision is coarser than 1 ps");

    fork
      forever #(core_period_ns * 0.5ns) core_clk = ~core_clk;
      begin
        #(3.3ns);
        forever #(ctrl_period_ns * 0.5ns) ctrl_clk = ~ctrl_clk;
      end
    join_none
  end

  // watchdog
  initial begin
    #(RUN_LIMIT_NS * 1.0ns);
    fail($sformatf("watchdog: run %s still going at %0d ns", test_name, RUN_LIMIT_NS));
  end

  // an event is counted unless COUNT_FREEZE holds the counters, and one that meets a write of the bit leaves them
  // unknown until the test that made the write works them out
  task automatic count_op();
    op_events++;
    if (count_freeze_moving)
      counts_unknown = 1'b1;
    else if (!count_freeze_model)
      ops_accepted++;
  endtask

  task automatic count_stall();
    stall_events++;
    if (count_freeze_moving)
      counts_unknown = 1'b1;
    else if (!count_freeze_model)
      stall_cycles++;
  endtask

  task automatic count_result();
    result_events++;
    if (count_freeze_moving)
      counts_unknown = 1'b1;
    else if (!count_freeze_model)
      result_count++;
  endtask

  // totals up to and including core cycle c. A stall driven in one cycle sets the stall register in the next.
  function automatic int ops_through(input int c);
    return op_log[c % LOG_CYCLES];
  endfunction

  function automatic int stalls_through(input int c);
    return stall_log[(c - 1) % LOG_CYCLES];
  endfunction

  function automatic int results_through(input int c);
    return result_log[c % LOG_CYCLES];
  endfunction

  // results
  task automatic take_result();
    int slot;
    bit bad;
    logic [63:0] expected_data;
    logic [3:0]  expected_flags;
    if (slot_head == slot_tail)
      fail($sformatf("cycle %0d: result taken with none outstanding (data %h flags %h)",
                     cycle_now(), res_data, res_flags));
    if (sent_head == sent_tail)
      fail($sformatf("cycle %0d: result taken with no operation sent", cycle_now()));
    if (tick - sent_tick[sent_head % SLOTS] < LATENCY)
      fail($sformatf("cycle %0d: result %0d taken %0d cycles after its operation", cycle_now(), sent_head,
                     tick - sent_tick[sent_head % SLOTS]));
    sent_head++;
    slot = slot_head % SLOTS;
    bad = (slot_tick[slot] >= 0 && slot_tick[slot] != tick);

    // an operation near a LANE_DISABLE write may see either mask, but the switch happens once
    if (slot_either[slot] && res_data === slot_other_data[slot] && res_flags === slot_other_flags[slot] &&
        (res_data !== slot_data[slot] || res_flags !== slot_flags[slot])) begin
      lane_disable_switched = 1'b1;
      slot_data[slot] = slot_other_data[slot];
      slot_flags[slot] = slot_other_flags[slot];
    end else if (slot_either[slot] && lane_disable_switched &&
                 (res_data !== slot_other_data[slot] || res_flags !== slot_other_flags[slot]))
      fail($sformatf("cycle %0d: result with the old LANE_DISABLE after one with the new", cycle_now()));
    for (int lane = 0; lane < LANES; lane++)
      if (res_data[64*lane +: 64] !== slot_data[slot][64*lane +: 64] ||
          res_flags[4*lane +: 4] !== slot_flags[slot][4*lane +: 4])
        bad = 1'b1;
    if (bad) begin
      $display("cycle %0d: result %0d of %s, due in cycle %0d", cycle_now(), slot_head - case_first_slot,
               case_on ? case_name : "directed operations", slot_tick[slot] < 0 ? -1 : slot_tick[slot] - cycle_base);
      for (int lane = 0; lane < LANES; lane++) begin
        expected_data = slot_data[slot][64*lane +: 64];
        expected_flags = slot_flags[slot][4*lane +: 4];
        if (res_data[64*lane +: 64] !== expected_data || res_flags[4*lane +: 4] !== expected_flags)
          $display("  lane %0d: expected %h flags %b, got %h flags %b", lane, expected_data, expected_flags,
                   res_data[64*lane +: 64], res_flags[4*lane +: 4]);
      end
      fail($sformatf("cycle %0d: result mismatch", cycle_now()));
    end
    slot_taken[slot] = tick;
    slot_head++;
    results_taken++;
    count_result();
    flags_upper |= slot_flags[slot];
    flags_window |= slot_flags[slot];
    if (!flags_clear_pending)
      flags_lower |= slot_flags[slot];
    if (case_on) begin
      if (first_take_tick < 0) begin
        first_take_tick = tick;
        first_take_ns = now_ns();
      end
      last_take_tick = tick;
    end
  endtask

  task automatic push_result(input int due, input logic [511:0] data, input logic [31:0] flags,
                             input int products);
    int slot;
    if (slot_tail - slot_head >= SLOTS)
      fail("too many results outstanding");
    slot = slot_tail % SLOTS;
    slot_tick[slot] = due;
    slot_data[slot] = data;
    slot_flags[slot] = flags;
    slot_products[slot] = products;
    slot_taken[slot] = -1;
    slot_either[slot] = 1'b0;
    slot_tail++;
  endtask

  task automatic flush_results();
    slot_head = slot_tail;
    sent_head = 0;
    sent_tail = 0;
  endtask

  task automatic note_sent();
    if (sent_tail - sent_head >= SLOTS)
      fail("too many operations outstanding");
    sent_tick[sent_tail % SLOTS] = tick;
    sent_active[sent_tail % SLOTS] = active_cycles;
    sent_tail++;
  endtask

  // cases
  // a cluster with a deeper queue plays its own set of vectors
  task automatic load_case(input string name);
    string path;
    int handle;
    case_name = QUEUE_DEPTH == 1 ? name : $sformatf("%s_depth%0d", name, QUEUE_DEPTH);
    foreach (stim_lines[i]) stim_lines[i] = '1;
    foreach (result_lines[i]) result_lines[i] = '1;
    foreach (ready_lines[i]) ready_lines[i] = '1;

    path = {case_dir, "/", case_name, ".stim.hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(handle);
    $readmemh(path, stim_lines);

    path = {case_dir, "/", case_name, ".expect.hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(handle);
    $readmemh(path, result_lines);

    path = {case_dir, "/", case_name, ".ready.hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(handle);
    $readmemh(path, ready_lines);

    stim_length = CASE_LINES;
    for (int i = 0; i < CASE_LINES; i++)
      if (stim_lines[i][1567:1565] !== 3'b000) begin
        if (stim_lines[i] !== '1)
          fail($sformatf("%s.stim.hex line %0d is malformed", case_name, i + 1));
        stim_length = i;
        break;
      end
    result_length = CASE_LINES;
    for (int i = 0; i < CASE_LINES; i++)
      if (result_lines[i][575:544] === 32'hFFFF_FFFF) begin
        result_length = i;
        break;
      end
    ready_length = CASE_LINES;
    for (int i = 0; i < CASE_LINES; i++)
      if (ready_lines[i] === 4'hF) begin
        ready_length = i;
        break;
      end
    for (int i = 0; i < ready_length; i++)
      if (ready_lines[i] !== 4'h0 && ready_lines[i] !== 4'h1)
        fail($sformatf("%s.ready.hex line %0d is malformed", case_name, i + 1));
    for (int i = 1; i < result_length; i++)
      if (result_lines[i][575:544] <= result_lines[i-1][575:544])
        fail($sformatf("%s.expect.hex line %0d is out of order", case_name, i + 1));
    if (stim_length == 0 || result_length == 0 || ready_length == 0)
      fail($sformatf("case %s is empty", case_name));
    if (inject("ready"))
      ready_lines[ready_length / 2][0] = ~ready_lines[ready_length / 2][0];
    if (inject("result"))
      result_lines[result_length / 2][0] = ~result_lines[result_length / 2][0];
    $display("case %s: %0d cycles, %0d results", case_name, stim_length, result_length);
  endtask

  task automatic start_case();
    logic [7:0] enable;
    enable = ~lane_disable_model;
    case_armed = 1'b0;
    case_on = 1'b1;
    case_base = tick;
    cycle_base = tick;
    case_ops = 0;
    case_first_slot = slot_tail;
    first_send_tick = -1;
    last_send_tick = -1;
    first_take_tick = -1;
    last_take_tick = -1;
    ready_model_on = 1'b0;
    for (int i = 0; i < result_length; i++)
      push_result(case_base + int'(result_lines[i][575:544]), mask_data(result_lines[i][511:0], enable),
                  mask_flags(result_lines[i][543:512], enable), 0);
  endtask

  task automatic check_case();
    int c;
    c = tick - case_base;
    if (c < ready_length) begin
      ready_seen[c] = op_ready;
      if (op_ready !== ready_lines[c][0])
        fail($sformatf("cycle %0d: op_ready expected %b, got %b", c, ready_lines[c][0], op_ready));
    end else if (c >= stim_length + QUEUE_DEPTH + 2 && op_ready !== 1'b1)
      fail($sformatf("cycle %0d: op_ready low after the case ended", c));
    if (c >= stim_length && slot_head == slot_tail) begin
      if (case_ops != result_length)
        fail($sformatf("case %s sends %0d operations but lists %0d results", case_name, case_ops, result_length));
      case_on = 1'b0;
      ready_model_on = 1'b1;
    end
  endtask

  task automatic send_case_line();
    logic [1567:0] line;
    int c;
    c = tick - case_base;
    line = stim_lines[c];
    res_stall = line[1564];
    op_valid = line[1563];
    op_lane_en = line[1562:1555];
    op_opcode = line[1554:1536];
    op_a = line[1535:1024];
    op_b = line[1023:512];
    op_c = line[511:0];
    if (op_valid) begin
      if (!may_send())
        fail($sformatf("cycle %0d: %s sends against the send rule", c, case_name));
      if (case_ops >= result_length)
        fail($sformatf("case %s sends more operations than it lists results", case_name));
      slot_products[(case_first_slot + case_ops) % SLOTS] = fp8_products(op_opcode, op_lane_en & ~lane_disable_model);
      slot_sent[(case_first_slot + case_ops) % SLOTS] = tick;
      case_ops++;
      count_op();
      if (!(case_ops == result_length / 2 && inject("order")) && !(case_ops == result_length && inject("unsent")))
        note_sent();
      if (case_ops == result_length && inject("drop"))
        op_valid = 1'b0;
      if (first_send_tick < 0)
        first_send_tick = tick;
      last_send_tick = tick;
      last_send_ns = now_ns();
    end
    if (res_stall)
      count_stall();
  endtask

  // one core cycle: look at the outputs, then drive the inputs
  task automatic observe();
    logic stall_before;
    stall_before = res_stall;
    if (judge_core && ($isunknown(op_ready) || $isunknown(res_valid)))
      fail($sformatf("cycle %0d: op_ready %b res_valid %b", cycle_now(), op_ready, res_valid));
    if (reset_window && (op_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("cycle %0d: op_ready %b res_valid %b in or just after the core reset",
                     cycle_now(), op_ready, res_valid));
    if (stall_before === 1'b0)
      active_cycles++;
    if (ready_count_on && op_ready !== 1'b1)
      ready_low_cycles++;
    if (judge_core && !in_core_reset && res_valid === 1'b1 && stall_before === 1'b0)
      take_result();

    // every operation sent under the send rule returns one result, in order
    if (sent_head != sent_tail && active_cycles - sent_active[sent_head % SLOTS] > DROP_LIMIT)
      fail($sformatf("cycle %0d: operation %0d, sent in cycle %0d, dropped: no result after %0d unstalled cycles",
                     cycle_now(), sent_head, sent_tick[sent_head % SLOTS] - cycle_base, DROP_LIMIT));
    if (slot_head != slot_tail && slot_tick[slot_head % SLOTS] >= 0 &&
        tick > slot_tick[slot_head % SLOTS] + 64)
      fail($sformatf("cycle %0d: no result for the one due in cycle %0d", cycle_now(),
                     slot_tick[slot_head % SLOTS] - cycle_base));
    if (case_armed && op_ready === 1'b1)
      start_case();
    if (ready_hold > 0)
      ready_hold--;
    if (case_on)
      check_case();
    else if (ready_model_on && ready_hold == 0 && op_ready !== !stall_before)
      fail($sformatf("cycle %0d: op_ready %b after res_stall %b", cycle_now(), op_ready, stall_before));
  endtask

  task automatic drive();
    if (in_core_reset) begin
      res_stall = reset_stall;
      op_valid = reset_sends & tick[0];
      op_lane_en = 8'hFF;
      op_opcode = '0;
    end else if (case_on && tick - case_base < stim_length) begin
      send_case_line();
    end else begin
      res_stall = stall_request;
      if (pending_valid && may_send() && !stall_request) begin
        op_valid = 1'b1;
        op_lane_en = pending_lane_en;
        op_opcode = pending_opcode;
        op_a = pending_a;
        op_b = pending_b;
        op_c = pending_c;
        push_result(pending_timed ? tick + LATENCY : -1,
                    mask_data(pending_data, pending_lane_en & ~lane_disable_model),
                    mask_flags(pending_flags, pending_lane_en & ~lane_disable_model), 0);
        if (lane_disable_moving) begin
          slot_either[(slot_tail - 1) % SLOTS] = 1'b1;
          slot_other_data[(slot_tail - 1) % SLOTS] = mask_data(pending_data, pending_lane_en & ~lane_disable_next);
          slot_other_flags[(slot_tail - 1) % SLOTS] = mask_flags(pending_flags, pending_lane_en & ~lane_disable_next);
        end
        pending_valid = 1'b0;
        pending_sent_tick = tick;
        count_op();
        note_sent();
      end else begin
        op_valid = 1'b0;
      end
      if (res_stall)
        count_stall();
    end
  endtask

  // every cycle's checks and drive live in this one process, and sequences wait for it
  event cycle_done;

  always @(negedge core_clk) begin
    tick++;
    ready_now = op_ready;
    observe();
    drive();
    op_log[tick % LOG_CYCLES] = op_events;
    stall_log[tick % LOG_CYCLES] = stall_events;
    result_log[tick % LOG_CYCLES] = result_events;
    send_allowed = may_send();
    ready_before = {ready_before[0], ready_now};
    -> cycle_done;
  end

  task automatic core_cycle();
    @(cycle_done);
  endtask

  task automatic core_idle(input int cycles);
    repeat (cycles) core_cycle();
  endtask

  // resets
  task automatic wait_ready_rise();
    int waited;
    waited = 0;
    while (op_ready !== 1'b1) begin
      core_cycle();
      waited++;
      if (waited > 12)
        fail($sformatf("op_ready did not rise within %0d cycles of the core reset", waited));
    end
    cycle_base = tick;
    ready_model_on = 1'b1;
  endtask

  task automatic forget_core_state();
    flush_results();
    case_on = 1'b0;
    case_armed = 1'b0;
    pending_valid = 1'b0;
    ready_model_on = 1'b0;
    lane_disable_model = '0;
    flags_lower = '0;
    flags_upper = '0;
    ops_accepted = 0;
    stall_cycles = 0;
    result_count = 0;
    count_freeze_model = 1'b0;
    counts_unknown = 1'b0;
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    in_core_reset = 1'b1;
    forget_core_state();
    fork
      begin
        repeat (5) @(negedge ctrl_clk);
        judge_ctrl = 1'b1;
        if (ctl_ack !== 1'b0)
          fail($sformatf("ctl_ack %b during the control reset", ctl_ack));
        ctrl_rst_n = 1'b1;
        ctl_quiet_tick = ctl_tick;
      end
      begin
        repeat (3) core_cycle();
        judge_core = 1'b1;
        reset_window = 1'b1;
        repeat (41) core_cycle();
        core_rst_n = 1'b1;
        in_core_reset = 1'b0;
        ctl_quiet_tick = ctl_tick;
        core_cycle();
        reset_window = 1'b0;
      end
    join
    wait_ready_rise();
  endtask

  // the core reset alone, asserted between two edges; outputs are judged from the next cycle
  task automatic core_reset_pulse(input int cycles, input bit with_traffic);
    core_rst_n = 1'b0;
    core_reset_ns = now_ns();
    in_core_reset = 1'b1;
    reset_sends = with_traffic;
    ops_before_reset = ops_accepted;
    results_before_reset = result_count;
    forget_core_state();
    op_valid = 1'b0;
    res_stall = 1'b0;
    reset_window = 1'b1;

    // an operation that the send rule allows in the first cycle of the reset is neither accepted nor counted
    if (reset_first_send) begin
      if (!send_allowed || pending_valid)
        fail("the send rule allows no operation in the first cycle of the core reset");
      op_valid = 1'b1;
      op_lane_en = 8'hFF;
      op_opcode = '0;
      op_a = {LANES{64'h4008_0000_0000_0000}};
      op_b = {LANES{64'h4014_0000_0000_0000}};
      op_c = {LANES{64'h401C_0000_0000_0000}};
      reset_first_send = 1'b0;
      if (inject("first_send"))
        ops_accepted = 1;
    end
    for (int i = 0; i < cycles; i++) begin
      reset_stall = with_traffic && i >= 2 && i < cycles - 3;
      core_cycle();
    end
    reset_sends = 1'b0;
    reset_stall = 1'b0;
    op_valid = 1'b0;
    res_stall = 1'b0;
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
    ctl_quiet_tick = ctl_tick;
    core_cycle();
    reset_window = 1'b0;
  endtask

  task automatic ctrl_reset_pulse(input int cycles);
    ctrl_rst_n = 1'b0;
    ctl_req = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      ctl_cycle();
      if (ctl_ack !== 1'b0)
        fail($sformatf("control cycle %0d: ctl_ack %b during the control reset", ctl_tick, ctl_ack));
    end
    ctl_outstanding = 1'b0;
    lane_disable_moving = 1'b0;
    ctrl_rst_n = 1'b1;
    ctl_quiet_tick = ctl_tick;
  endtask

  // cases played with checks
  task automatic play_case(input string name);
    load_case(name);
    case_armed = 1'b1;
    while (case_armed || case_on)
      core_cycle();
  endtask

  // start a case and return in its given cycle, with the case still running
  task automatic play_until(input string name, input int cycle);
    load_case(name);
    if (cycle >= stim_length)
      fail($sformatf("case %s is too short to be cut in cycle %0d", case_name, cycle));
    case_armed = 1'b1;
    while (case_armed || (case_on && tick - case_base < cycle))
      core_cycle();
    if (!case_on)
      fail($sformatf("case %s ended before cycle %0d", case_name, cycle));
  endtask

  task automatic finish_case();
    while (case_on)
      core_cycle();
    core_idle(LATENCY + 4);
  endtask

  // directed operations
  task automatic load_op(input logic [7:0] lane_en, input logic [18:0] opcode, input logic [511:0] a,
                         input logic [511:0] b, input logic [511:0] c, input logic [511:0] data,
                         input logic [31:0] flags);
    pending_valid = 1'b1;
    pending_lane_en = lane_en;
    pending_opcode = opcode;
    pending_a = a;
    pending_b = b;
    pending_c = c;
    pending_data = data;
    pending_flags = flags;
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (pending_valid) begin
      core_cycle();
      waited++;
      if (waited > 100)
        fail("operation not sent within 100 cycles");
    end
  endtask

  task automatic send_op(input logic [7:0] lane_en, input logic [18:0] opcode, input logic [511:0] a,
                         input logic [511:0] b, input logic [511:0] c, input logic [511:0] data,
                         input logic [31:0] flags);
    load_op(lane_en, opcode, a, b, c, data, flags);
    wait_sent();
  endtask

  // FMA64 vectors with hand-computed results, all RNE with operand C as addend
  task automatic fma_vector(input int index, output logic [63:0] a, output logic [63:0] b, output logic [63:0] c,
                            output logic [63:0] data, output logic [3:0] flags);
    case (index % 8)
      0: begin a = 64'h4008_0000_0000_0000; b = 64'h4014_0000_0000_0000; c = 64'h401C_0000_0000_0000;
               data = 64'h4036_0000_0000_0000; flags = 4'b0000; end
      1: begin a = FP_ONE; b = FP_ONE; c = 64'h3C30_0000_0000_0000;
               data = FP_ONE; flags = 4'b0001; end
      2: begin a = FP_INF; b = FP_ZERO; c = FP_ONE;
               data = FP_QNAN; flags = 4'b1000; end
      3: begin a = 64'h7FEF_FFFF_FFFF_FFFF; b = 64'h4000_0000_0000_0000; c = FP_ZERO;
               data = FP_INF; flags = 4'b0101; end
      4: begin a = 64'h0000_0000_0000_0001; b = 64'h3FE0_0000_0000_0000; c = FP_ZERO;
               data = FP_ZERO; flags = 4'b0011; end
      5: begin a = 64'h4000_0000_0000_0000; b = 64'hC008_0000_0000_0000; c = 64'h4018_0000_0000_0000;
               data = FP_ZERO; flags = 4'b0000; end
      6: begin a = 64'hBFF8_0000_0000_0000; b = 64'h4010_0000_0000_0000; c = 64'hBFE0_0000_0000_0000;
               data = 64'hC01A_0000_0000_0000; flags = 4'b0000; end
      default: begin a = FP_ONE; b = 64'h3FF0_0000_0000_0001; c = 64'hBFF0_0000_0000_0000;
               data = 64'h3CB0_0000_0000_0000; flags = 4'b0000; end
    endcase
  endtask

  // lane i takes vector (first + i * step)
  task automatic load_fma(input logic [7:0] lane_en, input int first, input int step);
    logic [511:0] a, b, c, data;
    logic [31:0] flags;
    logic [63:0] lane_a, lane_b, lane_c, lane_data;
    logic [3:0] lane_flags;
    for (int lane = 0; lane < LANES; lane++) begin
      fma_vector(first + lane * step, lane_a, lane_b, lane_c, lane_data, lane_flags);
      a[64*lane +: 64] = lane_a;
      b[64*lane +: 64] = lane_b;
      c[64*lane +: 64] = lane_c;
      data[64*lane +: 64] = lane_data;
      flags[4*lane +: 4] = lane_flags;
    end
    load_op(lane_en, 19'd0, a, b, c, data, flags);
  endtask

  task automatic send_fma(input logic [7:0] lane_en, input int first, input int step);
    load_fma(lane_en, first, step);
    wait_sent();
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (slot_head != slot_tail) begin
      core_cycle();
      waited++;
      if (waited > 200)
        fail("results still outstanding after 200 cycles");
    end
    core_idle(4);
  endtask

  // control port requester, on the falling edge of ctrl_clk
  always @(negedge ctrl_clk)
    ctl_tick++;

  task automatic ctl_cycle();
    @(negedge ctrl_clk);
    ctl_edge_ns = now_ns();
    if (judge_ctrl && ctrl_rst_n === 1'b1 && $isunknown(ctl_ack))
      fail($sformatf("control cycle %0d: ctl_ack is %b", ctl_tick, ctl_ack));
  endtask

  event        ctl_start;
  event        ctl_finish;
  logic        job_write = 1'b0;
  logic [7:0]  job_address = '0;
  logic [31:0] job_data = '0;
  logic [31:0] job_read_data = '0;

  always begin : requester
    int since_raise;
    int waited;
    bit at_rest;
    logic write;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    @(ctl_start);
    write = job_write;
    address = job_address;
    data = job_data;
    if (now_ns() != ctl_edge_ns)
      ctl_cycle();

    // the exact latency holds once the core's acknowledge of the last access has fallen and the core's part of an
    // access fits in one ctrl_clk cycle.
    at_rest = ctl_tick - ctl_quiet_tick >= 8 && core_rst_n === 1'b1 && 5.0 * core_period_ns < ctrl_period_ns;
    ctl_req = 1'b1;
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = data;
    ctl_outstanding = 1'b1;
    raise_ns = now_ns();
    raise_tick = tick;
    ops_at_raise = ops_accepted;
    stalls_at_raise = stall_cycles;
    results_at_raise = results_taken;
    result_count_at_raise = result_count;
    flags_lower_at_raise = flags_lower;
    flags_window = '0;
    if (write && address == ADDR_FLAGS) begin
      flags_clear_pending = 1'b1;
      flags_lower &= ~data;
    end
    if (write && address == ADDR_LANE_DISABLE) begin
      lane_disable_next = data[7:0];
      lane_disable_switched = 1'b0;
      lane_disable_moving = 1'b1;
      count_freeze_moving = data[8] !== count_freeze_model;
    end
    since_raise = 0;
    waited = 0;
    do begin
      ctl_cycle();
      since_raise++;
      if (core_rst_n === 1'b1)
        waited++;
      else if (ctl_ack !== 1'b0 && now_ns() - core_reset_ns > 2.5 * ctrl_period_ns)
        fail($sformatf("control cycle %0d: ctl_ack %b during the core reset", ctl_tick, ctl_ack));
      if (ctl_ack === 1'b1 && since_raise < 4)
        fail($sformatf("control cycle %0d: ctl_ack %0d cycles after the request", ctl_tick, since_raise));
      if (waited > 12)
        fail($sformatf("control cycle %0d: no ctl_ack for the access to %h", ctl_tick, address));
    end while (ctl_ack !== 1'b1);
    ack_rise_ns = now_ns();
    ack_latency_last = since_raise;
    if (waited == since_raise) begin
      if (since_raise < ack_latency_min)
        ack_latency_min = since_raise;
      if (since_raise > ack_latency_max)
        ack_latency_max = since_raise;
      if (at_rest && since_raise != 4)
        fail($sformatf("control cycle %0d: ctl_ack %0d cycles after a request at rest", ctl_tick, since_raise));
    end
    read_data = ctl_rdata;
    ack_tick = tick;
    ops_at_ack = ops_accepted;
    stalls_at_ack = stall_cycles;
    result_count_at_ack = result_count;
    if (write && address == ADDR_FLAGS) begin
      flags_upper = (flags_upper & ~data) | flags_window;
      flags_clear_pending = 1'b0;
    end
    if (write && address == ADDR_LANE_DISABLE) begin
      lane_disable_model = data[7:0];
      lane_disable_moving = 1'b0;
      count_freeze_model = data[8];
      count_freeze_moving = 1'b0;
    end

    // a slow requester holds ctl_req after ctl_ack, which must neither repeat the access nor drop ctl_ack
    for (int i = 0; i < ctl_hold; i++) begin
      ctl_cycle();
      if (ctl_ack !== 1'b1 || ctl_rdata !== read_data)
        fail($sformatf("control cycle %0d: ctl_ack %b ctl_rdata %h while ctl_req is held, expected 1 and %h", ctl_tick,
                       ctl_ack, ctl_rdata, read_data));
    end

    // address and data change in the cycle that lowers ctl_req, to a write that must not happen
    ctl_req = 1'b0;
    ctl_write = 1'b1;
    ctl_addr = ADDR_LANE_DISABLE;
    ctl_wdata = ~data;
    waited = 0;
    do begin
      ctl_cycle();
      waited++;
      if (ctl_ack === 1'b1 && ctl_rdata !== read_data)
        fail($sformatf("control cycle %0d: ctl_rdata changed while ctl_ack was high", ctl_tick));
      if (waited > 12)
        fail($sformatf("control cycle %0d: ctl_ack stays high", ctl_tick));
    end while (ctl_ack !== 1'b0);
    ctl_outstanding = 1'b0;
    ctl_quiet_tick = ctl_tick;
    job_read_data = read_data;
    -> ctl_finish;
  end

  task automatic ctl_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    job_write = write;
    job_address = address;
    job_data = data;
    -> ctl_start;
    @(ctl_finish);
    read_data = job_read_data;
  endtask

  task automatic ctl_write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    ctl_access(1'b1, address, data, ignored);
  endtask

  // a write returns the register's value before it
  task automatic ctl_write_expect(input logic [7:0] address, input logic [31:0] data, input logic [31:0] old_value,
                                  input string what);
    logic [31:0] returned;
    ctl_access(1'b1, address, data, returned);
    if (returned !== old_value)
      fail($sformatf("control write of %s: ctl_rdata expected %h, got %h", what, old_value, returned));
  endtask

  task automatic ctl_read_register(input logic [7:0] address, output logic [31:0] data);
    ctl_access(1'b0, address, 32'h0, data);
  endtask

  task automatic ctl_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ctl_read_register(address, data);
    if (data !== value)
      fail($sformatf("control read of %s: expected %h, got %h", what, value, data));
  endtask

  // counters and flags while traffic runs: each read lies between the values at request and acknowledge
  task automatic ctl_check_op_count(inout logic [31:0] previous);
    logic [31:0] data;
    ctl_read_register(ADDR_OP_COUNT, data);
    if ($isunknown(data) || data < ops_at_raise || data > ops_at_ack || data < previous)
      fail($sformatf("OP_COUNT read %0d, expected %0d to %0d and at least %0d", data, ops_at_raise, ops_at_ack,
                     previous));
    previous = data;
  endtask

  task automatic ctl_check_stall_count(inout logic [31:0] previous);
    logic [31:0] data;
    ctl_read_register(ADDR_STALL_COUNT, data);
    if ($isunknown(data) || data < stalls_at_raise || data > stalls_at_ack || data < previous)
      fail($sformatf("STALL_COUNT read %0d, expected %0d to %0d and at least %0d", data, stalls_at_raise,
                     stalls_at_ack, previous));
    previous = data;
  endtask

  task automatic ctl_check_result_count(inout logic [31:0] previous);
    logic [31:0] data;
    ctl_read_register(ADDR_RESULT_COUNT, data);
    if ($isunknown(data) || data < result_count_at_raise || data > result_count_at_ack || data < previous)
      fail($sformatf("RESULT_COUNT read %0d, expected %0d to %0d and at least %0d", data, result_count_at_raise,
                     result_count_at_ack, previous));
    previous = data;
  endtask

  // a clear that met traffic leaves some bits open, and a read at rest closes them again
  task automatic ctl_check_flags();
    logic [31:0] data;
    ctl_read_register(ADDR_FLAGS, data);
    if ($isunknown(data) || (data & flags_lower_at_raise) != flags_lower_at_raise || (data & ~flags_upper) != 0)
      fail($sformatf("FLAGS read %h, expected at least %h and at most %h", data, flags_lower_at_raise,
                     flags_upper));
    if (slot_head == slot_tail && !case_on && results_taken == results_at_raise) begin
      flags_lower = data;
      flags_upper = data;
    end
  endtask

  // run a control sequence while the core side keeps cycling
  task automatic core_idle_while_busy();
    while (ctl_busy)
      core_cycle();
  endtask

  task automatic ctl_final_checks();
    logic [31:0] previous;
    if (counts_unknown)
      fail("COUNT_FREEZE was written under traffic, and the counters were not worked out");
    ctl_busy = 1'b1;
    fork
      begin
        ctl_expect(ADDR_OP_COUNT, ops_accepted, "OP_COUNT");
        ctl_expect(ADDR_RESULT_COUNT, result_count, "RESULT_COUNT");
        ctl_expect(ADDR_STALL_COUNT, stall_cycles, "STALL_COUNT");
        ctl_check_flags();
        ctl_expect(ADDR_ID, ID_VALUE, "ID");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
  endtask

  // sustained window: from the first result taken to the last operation sent
  task automatic report_window(input bit figures, input bit products);
    int window;
    int results;
    int first;
    int last;
    longint fp8;
    if (first_take_tick < 0 || last_send_tick < first_take_tick)
      fail($sformatf("case %s has no sustained window", case_name));
    window = last_send_tick - first_take_tick + 1;
    results = 0;
    for (int slot = case_first_slot; slot < slot_tail; slot++)
      if (slot_taken[slot % SLOTS] >= first_take_tick && slot_taken[slot % SLOTS] <= last_send_tick)
        results++;
    if (figures) begin
      $display("FIGURE ops_per_cycle %0.4f", real'(results) / real'(window));
      $display("FIGURE cycles %0d", last_take_tick - case_base + 1);
      if (results != window)
        fail($sformatf("%0d results taken in a sustained window of %0d cycles", results, window));
    end

    // products count over the operations that have them, so set-up operations stay out
    if (products) begin
      first = -1;
      last = -1;
      for (int slot = case_first_slot; slot < slot_tail; slot++)
        if (slot_products[slot % SLOTS] > 0) begin
          if (first < 0)
            first = slot_taken[slot % SLOTS];
          last = slot_sent[slot % SLOTS];
        end
      if (first < 0 || last < first)
        fail($sformatf("case %s has no sustained window of FP8 products", case_name));
      fp8 = 0;
      for (int slot = case_first_slot; slot < slot_tail; slot++)
        if (slot_taken[slot % SLOTS] >= first && slot_taken[slot % SLOTS] <= last)
          fp8 += slot_products[slot % SLOTS];
      $display("FIGURE fp8_products_per_cycle %0.4f", real'(fp8) / real'(last - first + 1));
      if (fp8 < 64 * (last - first + 1))
        fail($sformatf("%0d FP8 products in a sustained window of %0d cycles", fp8, last - first + 1));
    end
    $display("FIGURE load_start_ns %0.3f", first_take_ns - core_period_ns * 0.5);
    $display("FIGURE load_end_ns %0.3f", last_send_ns + core_period_ns * 0.5);
  endtask

  // ctl_ack with no request outstanding
  always @(negedge ctrl_clk)
    if (judge_ctrl && ctrl_rst_n === 1'b1 && !ctl_outstanding && ctl_ack !== 1'b0)
      fail($sformatf("control cycle %0d: ctl_ack %b with no request", ctl_tick, ctl_ack));

  // once risen, ctl_ack and ctl_rdata hold until ctl_req falls, whatever the core does
  always @(negedge ctrl_clk)
    if (!judge_ctrl || ctrl_rst_n !== 1'b1 || ctl_req !== 1'b1)
      ack_held = 1'b0;
    else if (ack_held && ctl_ack !== 1'b1)
      fail($sformatf("control cycle %0d: ctl_ack %b while ctl_req is still high", ctl_tick, ctl_ack));
    else if (ack_held && ctl_rdata !== ack_rdata)
      fail($sformatf("control cycle %0d: ctl_rdata %h while ctl_ack is high, first %h", ctl_tick, ctl_rdata,
                     ack_rdata));
    else if (!ack_held && ctl_ack === 1'b1) begin
      ack_held = 1'b1;
      ack_rdata = ctl_rdata;
      if (held_ack_part && inject("rdata"))
        ack_rdata[0] = ~ack_rdata[0];
    end

  // a stall lowers op_ready for a stretch of cycles, and a sender at full rate loses exactly those slots. A wait
  // lowers op_ready too, so a stretch is measured only while every operation that can be in IR or the queue reads
  // operand C, and while the sender uses every slot that the send rule gives it.
  task automatic stall_cost();
    int first;
    int last;
    int stalled;
    int lost;
    int older;
    int episodes;
    int misses;
    int total_lost;
    int total_stalled;
    bit measured;
    logic [1567:0] line;
    episodes = 0;
    misses = 0;
    total_lost = 0;
    total_stalled = 0;
    first = 1;
    while (first < ready_length) begin
      if (ready_seen[first] !== 1'b0) begin
        first++;
        continue;
      end
      last = first;
      while (last + 1 < ready_length && ready_seen[last + 1] === 1'b0)
        last++;
      stalled = 0;
      for (int c = first - 1; c < last; c++)
        if (stim_lines[c][1564])
          stalled++;

      // the newest operations sent before the stretch, and those sent in it
      measured = stalled > 0 && first > QUEUE_DEPTH + 2 && last + QUEUE_DEPTH + 2 < stim_length;
      older = 0;
      for (int c = last; measured && c >= 0 && older < QUEUE_DEPTH + 2; c--) begin
        line = stim_lines[c];
        if (line[1563]) begin
          if (c < first)
            older++;
          if (line[1546:1545] == 2'd1 || line[1546:1545] == 2'd2)
            measured = 1'b0;
        end
      end
      for (int c = first - 2; measured && c <= last + QUEUE_DEPTH + 2; c++)
        if (ready_seen[c - QUEUE_DEPTH] === 1'b1 && !stim_lines[c][1563])
          measured = 1'b0;

      if (measured) begin
        lost = last - first + 1;
        if (inject("stall_cost"))
          stalled--;
        if (lost != stalled) begin
          if (misses == 0)
            $display("cycle %0d: a stall of %0d cycles cost the sender %0d slots", first, stalled, lost);
          misses++;
        end
        episodes++;
        total_lost += lost;
        total_stalled += stalled;
      end
      first = last + 1;
    end
    if (episodes < 10)
      fail($sformatf("case %s: only %0d stalls of a sender at full rate were measured", case_name, episodes));
    $display("stall cost: %0d slots lost to %0d stalled cycles in %0d stalls, %0d of them not equal", total_lost,
             total_stalled, episodes, misses);
    $display("FIGURE stall_slots_per_cycle %0.4f", real'(total_lost) / real'(total_stalled));
    if (misses > 0)
      fail($sformatf("case %s: %0d stalls of a sender at full rate cost other than their length", case_name, misses));
  endtask

  // runs
  task automatic run_case(input string name);
    play_case(name);
    finish_case();
    ctl_final_checks();
  endtask

  task automatic run_workload();
    play_case("workload");
    finish_case();
    report_window(1'b1, 1'b0);
    ctl_final_checks();
  endtask

  task automatic run_dot8();
    play_case("dot8");
    finish_case();
    report_window(1'b0, 1'b1);
    ctl_final_checks();
  endtask

  task automatic run_partial();
    play_case("partial");
    finish_case();
    report_window(1'b0, 1'b0);
    ctl_final_checks();
  endtask

  task automatic run_stalls();
    logic [31:0] previous_ops;
    logic [31:0] previous_stalls;
    logic [31:0] previous_results;
    bit running;
    previous_ops = '0;
    previous_stalls = '0;
    previous_results = '0;
    running = 1'b1;
    ctl_busy = 1'b1;
    fork
      begin
        play_case("stalls");
        finish_case();
        stall_cost();
        running = 1'b0;
        core_idle_while_busy();
      end
      begin
        while (running) begin
          ctl_check_stall_count(previous_stalls);
          ctl_check_op_count(previous_ops);
          ctl_check_result_count(previous_results);
          ctl_check_flags();
        end
        ctl_busy = 1'b0;
      end
    join
    ctl_final_checks();
  endtask

  // writer and reader pairs on lane 0 meet a LANE_DISABLE write that turns lane 0 off, so that in some pairs the
  // writer leaves IR before the write takes effect and the reader after it. Such a reader returns zero but still
  // waits, because its own mask is left out of the wait.
  task automatic disable_between_pairs();
    localparam int PAIRS = 512;
    int writer_slot [PAIRS];
    int reader_slot [PAIRS];
    int distance [PAIRS];
    int pairs;
    int split;
    int spacing;
    int expected;
    int expected_low;
    logic [31:0] addend;
    bit running;
    bit writer_new;
    bit reader_new;

    // lane 0 of accumulator 20 holds a word whose upper half each writer replaces
    send_op(8'h01, 19'h51000, '0, {LANES{FP_ONE}}, {LANES{64'h3F80_0000_4000_0000}},
            {LANES{64'h3F80_0000_4000_0000}}, '0);
    drain();
    // a reader that waits takes its result late, which the pairs' own check judges
    pairs = 0;
    pending_timed = 1'b0;
    ready_model_on = 1'b0;
    ready_low_cycles = 0;
    ready_count_on = 1'b1;
    for (int write = 0; write < 8; write++) begin
      running = 1'b1;
      ctl_busy = 1'b1;
      fork
        begin
          while (running) begin
            if (pairs == PAIRS)
              fail("too many writer and reader pairs");
            addend = 32'h3F80_0000 | (pairs << 13);
            distance[pairs] = 1 + pairs % 2;

            // DOT16 of zero products writes its addend to the upper half, and FMA64 0 * 1 + word copies the word
            send_op(8'h01, 19'h51801, '0, '0, {LANES{addend, 32'h0}}, {LANES{addend, 32'h0}}, '0);
            writer_slot[pairs] = slot_tail - 1;
            if (distance[pairs] == 2)
              send_op(8'h00, 19'h0, '0, '0, '0, '0, '0);
            send_op(8'h01, 19'h50200, '0, {LANES{FP_ONE}}, '0, {LANES{addend, 32'h4000_0000}}, '0);
            reader_slot[pairs] = slot_tail - 1;
            pairs++;
          end
          drain();
          core_idle_while_busy();
        end
        begin
          repeat (write % 3 + 1) ctl_cycle();
          ctl_write_register(ADDR_LANE_DISABLE, 32'h0000_0001);
          repeat (2) ctl_cycle();
          running = 1'b0;
          ctl_write_register(ADDR_LANE_DISABLE, 32'h0);
          ctl_busy = 1'b0;
        end
      join
    end
    ready_count_on = 1'b0;
    ready_model_on = 1'b1;
    pending_timed = 1'b1;

    // a writer that wrote lane 0 holds its reader until distance 3, whatever mask the reader took
    split = 0;
    expected_low = 0;
    for (int pair = 0; pair < pairs; pair++) begin
      writer_new = slot_data[writer_slot[pair] % SLOTS][63:0] == '0;
      reader_new = slot_data[reader_slot[pair] % SLOTS][63:0] == '0;
      spacing = slot_taken[reader_slot[pair] % SLOTS] - slot_taken[writer_slot[pair] % SLOTS];
      expected = writer_new ? distance[pair] : 3;
      if (!writer_new && reader_new) begin
        split++;
        if (inject("split_wait"))
          expected = distance[pair];
      end
      if (spacing != expected)
        fail($sformatf("pair %0d at distance %0d: reader taken %0d cycles after its writer, expected %0d %s", pair,
                       distance[pair], spacing, expected, !writer_new && reader_new ?
                       "with the writer before the LANE_DISABLE write and the reader after it" : ""));
      if (!writer_new)
        expected_low += 3 - distance[pair];
    end
    $display("LANE_DISABLE written under %0d writer and reader pairs: %0d with the writer before the write and %s",
             pairs, split, "the reader after it");
    if (ready_low_cycles != expected_low)
      fail($sformatf("op_ready low in %0d cycles of the pairs, expected %0d from their waits", ready_low_cycles,
                     expected_low));
    if (split == 0)
      fail("no LANE_DISABLE write fell between a writer and its reader");
    ctl_final_checks();
  endtask

  task automatic run_interlock();
    play_case("interlock");
    finish_case();
    ctl_final_checks();

    // a writer writes only the lanes that LANE_DISABLE leaves on, and the reader's own enables count in full
    ctl_busy = 1'b1;
    fork
      begin
        ctl_write_expect(ADDR_LANE_DISABLE, {24'h0, DISABLED_LANES}, 32'h0, "LANE_DISABLE");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
    play_case("interlock_disabled");
    finish_case();
    ctl_final_checks();
    ctl_busy = 1'b1;
    fork
      begin
        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0, {24'h0, DISABLED_LANES}, "LANE_DISABLE");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
    disable_between_pairs();
  endtask

  task automatic run_idle();
    real start_ns;
    start_ns = now_ns();
    for (int i = 0; i < 1000; i++) begin
      core_cycle();
      if (res_valid !== 1'b0 || op_ready !== 1'b1)
        fail($sformatf("idle cycle %0d: res_valid %b op_ready %b", i, res_valid, op_ready));
      if (ctl_ack !== 1'b0)
        fail($sformatf("idle cycle %0d: ctl_ack %b", i, ctl_ack));
    end
    $display("FIGURE load_start_ns %0.3f", start_ns + core_period_ns * 0.5);
    $display("FIGURE load_end_ns %0.3f", now_ns() + core_period_ns * 0.5);
    ctl_final_checks();
  endtask

  task automatic core_reset_traffic();
    logic [31:0] data;
    logic [31:0] previous_ops;
    logic [31:0] previous_results;
    logic [7:0] counter;
    string counter_name;
    int lowest;
    int highest;
    int cut;

    load_case("chains");
    cut = stim_length / 3;
    if (cut > 100)
      cut = 100;

    // in mid-traffic and mid-access: a read of OP_COUNT, then of RESULT_COUNT, waits across the reset and must find it
    // zero, with the reset before and after the core has taken the request but always before the earliest ctl_ack. An
    // acknowledge that is already crossing when the reset begins still rises, and then carries the count from before
    // the reset.
    for (int trial = 0; trial < 6; trial++) begin
      counter = ADDR_OP_COUNT;
      counter_name = "OP_COUNT";
      if (trial >= 3) begin
        counter = ADDR_RESULT_COUNT;
        counter_name = "RESULT_COUNT";
      end
      ctl_busy = 1'b1;
      fork
        begin
          ctl_write_register(ADDR_LANE_DISABLE, 32'h0000_0081);
          ctl_busy = 1'b0;
        end
        core_idle_while_busy();
      join
      raise_now = 1'b0;
      pending_done = 1'b0;
      fork
        begin
          play_until("chains", cut);
          raise_now = 1'b1;
          while (!ctl_outstanding)
            core_cycle();
          core_idle(6 + 5 * (trial % 3));
          if (!case_on)
            fail("chains ended before the core reset");
          core_reset_pulse(30, 1'b1);
          wait_ready_rise();
          while (!pending_done)
            core_cycle();
        end
        begin
          while (!raise_now)
            ctl_cycle();
          ctl_read_register(counter, data);
          lowest = counter == ADDR_OP_COUNT ? ops_at_raise : result_count_at_raise;
          highest = counter == ADDR_OP_COUNT ? ops_before_reset : results_before_reset;
          if (ack_rise_ns <= core_reset_ns + 2.5 * ctrl_period_ns) begin
            if ($isunknown(data) || data < lowest || data > highest)
              fail($sformatf("%s read acknowledged as the core reset began: expected %0d to %0d, got %0d",
                             counter_name, lowest, highest, data));
          end else if (data !== 32'd0)
            fail($sformatf("%s read across the core reset: expected 0, got %h", counter_name, data));
          pending_done = 1'b1;
        end
      join
      if (slot_head != slot_tail)
        fail("results outstanding after the core reset");
      core_idle(LATENCY + 4);

      // registers hold their reset values
      ctl_busy = 1'b1;
      fork
        begin
          ctl_expect(ADDR_LANE_DISABLE, 32'h0, "LANE_DISABLE after the core reset");
          ctl_expect(ADDR_FLAGS, 32'h0, "FLAGS after the core reset");
          ctl_expect(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT after the core reset");
          ctl_expect(ADDR_OP_COUNT, 32'h0, "OP_COUNT after the core reset");
          ctl_expect(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after the core reset");
          ctl_busy = 1'b0;
        end
        core_idle_while_busy();
      join
    end

    // replay from cycle 0
    play_case("chains");
    finish_case();
    ctl_final_checks();

    // a reset with every lane idle
    core_reset_pulse(8, 1'b0);
    wait_ready_rise();
    for (int i = 0; i < 4; i++)
      send_fma(8'hFF, i, 1);
    drain();
    ctl_final_checks();

    // an operation in the first cycle the send rule allows, and a read of OP_COUNT, then of RESULT_COUNT, in the first
    // control cycle
    for (int trial = 0; trial < 2; trial++) begin
      play_until("chains", cut);
      previous_ops = '0;
      previous_results = '0;
      ctl_busy = 1'b1;
      fork
        begin
          @(posedge core_rst_n);
          if (trial == 0)
            ctl_check_op_count(previous_ops);
          else
            ctl_check_result_count(previous_results);
          ctl_busy = 1'b0;
        end
        begin
          core_reset_pulse(12, 1'b0);
          wait_ready_rise();
          send_fma(8'hFF, 0, 1);
          if (pending_sent_tick - cycle_base != QUEUE_DEPTH)
            fail($sformatf("first operation after the core reset went in cycle %0d", pending_sent_tick - cycle_base));
          for (int i = 1; i < 12; i++)
            send_fma(8'hFF, i, 3);
          drain();
          core_idle_while_busy();
        end
      join
      ctl_final_checks();
    end

    // a core reset of one to eight cycles behind results in every lane, then the previous result, which reads zero
    for (int length = 1; length <= 8; length *= 2) begin
      for (int i = 0; i < 8; i++)
        send_fma(8'hFF, (i % 2) * 6, 0);
      core_reset_pulse(length, 1'b0);
      wait_ready_rise();
      send_op(8'hFF, 19'h00400, '0, {LANES{FP_ONE}}, {LANES{FP_ONE}}, '0, '0);
      drain();
    end
    ctl_final_checks();

    // an operation in the first cycle of a reset of one and of eight cycles, which the send rule allowed
    for (int length = 1; length <= 8; length *= 8) begin
      for (int i = 0; i < 4; i++)
        send_fma(8'hFF, i, 1);
      core_cycle();
      reset_first_send = 1'b1;
      core_reset_pulse(length, 1'b0);
      wait_ready_rise();
      drain();
      ctl_final_checks();
    end
  endtask

  task automatic core_reset_held_ack();
    int lengths [6];
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] held_data;
    logic [7:0] after;
    int waited;
    int sent;
    bit reset_go;
    bit reset_over;
    bit armed;
    bit early;
    real offset_ns;
    int first_delay;
    int last_delay;
    int before_taken;
    int after_performed;
    int acknowledged;

    // an acknowledged access, then new address and data with ctl_req still high, and a core reset alone
    held_ack_part = 1'b1;
    lengths = '{250, 1, 8, 3, 40, 2};
    for (int trial = 0; trial < 6; trial++) begin
      reset_go = 1'b0;
      reset_over = 1'b0;
      ctl_busy = 1'b1;
      fork
        begin
          sent = 0;
          while (!reset_go)
            if (trial >= 3) begin
              send_fma(8'hFF, sent, 1);
              sent++;
            end else
              core_cycle();
          core_reset_pulse(lengths[trial], trial >= 3);
          wait_ready_rise();
          reset_over = 1'b1;
          core_idle_while_busy();
        end
        begin
          ctl_cycle();
          ctl_req = 1'b1;
          ctl_write = !trial[0];
          ctl_addr = trial[0] ? ADDR_ID : ADDR_LANE_DISABLE;
          ctl_wdata = 32'h0000_000F;
          ctl_outstanding = 1'b1;
          if (!trial[0]) begin
            lane_disable_next = 8'h0F;
            lane_disable_switched = 1'b0;
            lane_disable_moving = 1'b1;
          end
          waited = 0;
          do begin
            ctl_cycle();
            waited++;
            if (waited > 12)
              fail($sformatf("control cycle %0d: no ctl_ack before the core reset", ctl_tick));
          end while (ctl_ack !== 1'b1);
          held_data = ctl_rdata;
          expected = trial[0] ? ID_VALUE : 32'h0;
          if (held_data !== expected)
            fail($sformatf("control cycle %0d: ctl_rdata expected %h, got %h", ctl_tick, expected, held_data));
          if (!trial[0]) begin
            lane_disable_model = 8'h0F;
            lane_disable_moving = 1'b0;
          end
          ctl_write = 1'b1;
          ctl_addr = ADDR_LANE_DISABLE;
          ctl_wdata = 32'h0000_00A5;
          repeat (trial % 3) ctl_cycle();
          reset_go = 1'b1;
          while (!reset_over)
            ctl_cycle();

          // well past the core's busy level after the reset
          repeat (12) begin
            ctl_cycle();
            if (ctl_ack !== 1'b1 || ctl_rdata !== held_data)
              fail($sformatf("control cycle %0d: ctl_ack %b ctl_rdata %h after the core reset, expected 1 and %h",
                             ctl_tick, ctl_ack, ctl_rdata, held_data));
          end
          ctl_req = 1'b0;
          ctl_wdata = 32'h0000_005A;
          waited = 0;
          do begin
            ctl_cycle();
            waited++;
            if (waited > 12)
              fail($sformatf("control cycle %0d: ctl_ack stays high", ctl_tick));
          end while (ctl_ack !== 1'b0);
          ctl_outstanding = 1'b0;
          ctl_quiet_tick = ctl_tick;
          expected = 32'h0;
          if (inject("ack_mask"))
            expected = 32'h0000_00A5;
          ctl_expect(ADDR_LANE_DISABLE, expected, "LANE_DISABLE after a core reset under a held ctl_ack");
          ctl_busy = 1'b0;
        end
      join
      $display("held ctl_ack across a core reset of %0d cycles: not repeated", lengths[trial]);
      if (inject("lanes"))
        lane_disable_model = 8'hA5;
      for (int i = 0; i < 4; i++)
        send_fma(8'hFF, i, 1);
      drain();
      ctl_final_checks();
    end

    // a write of LANE_DISABLE that the core reset meets before the core takes it, after the core performed it,
    // and just before ctl_ack: once acknowledged it is not done again, otherwise it is done once on the reset values.
    // The reset takes up to two and a half ctrl_clk cycles to hold ctl_ack low, and an access acknowledged in that
    // time returns the value that the core read before the reset.
    before_taken = 0;
    after_performed = 0;
    acknowledged = 0;
    first_delay = inject("late_sweep") ? 20 : 0;
    last_delay = inject("short_sweep") ? 3 : 36;
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      armed = 1'b0;
      pending_done = 1'b0;
      ctl_busy = 1'b1;
      fork
        begin
          while (!armed || !ctl_outstanding)
            core_cycle();
          core_idle(delay);
          core_reset_pulse(30, 1'b0);
          wait_ready_rise();
          while (!pending_done)
            core_cycle();
          core_idle_while_busy();
        end
        begin
          ctl_write_register(ADDR_LANE_DISABLE, 32'h0000_0081);
          repeat (8) ctl_cycle();
          armed = 1'b1;
          ctl_access(1'b1, ADDR_LANE_DISABLE, 32'h0000_003C, data);
          pending_done = 1'b1;
          offset_ns = core_reset_ns - raise_ns;
          early = ack_rise_ns <= core_reset_ns + 2.5 * ctrl_period_ns;
          if (early) begin
            expected = 32'h0000_0081;
            after = 8'h00;
            acknowledged++;
          end else begin
            expected = 32'h0;
            after = 8'h3C;
            if (offset_ns < 0.5 * ctrl_period_ns)
              before_taken++;
            else if (offset_ns >= 0.5 * ctrl_period_ns + 5.0 * core_period_ns)
              after_performed++;
          end
          if (inject("pending"))
            expected = ~expected;
          if (data !== expected)
            fail($sformatf("write across a core reset %0.1f ns after the request: ctl_rdata expected %h, got %h",
                           offset_ns, expected, data));
          lane_disable_model = after;
          ctl_expect(ADDR_LANE_DISABLE, {24'h0, after}, "LANE_DISABLE after a write across a core reset");
          if (early)
            $display("core reset %0.1f ns after a write: acknowledged first, not done again", offset_ns);
          else
            $display("core reset %0.1f ns after a write: done once on the reset values", offset_ns);
          ctl_busy = 1'b0;
        end
      join
      for (int i = 0; i < 2; i++)
        send_fma(8'hFF, i, 1);
      drain();
    end
    ctl_final_checks();
    $display("core resets across a write: %0d before the core took it, %0d after the core performed it, %0d %s",
             before_taken, after_performed, acknowledged, "acknowledged first");
    if (before_taken == 0)
      fail("no core reset came before the core took the access");
    if (after_performed == 0 && 5.0 * core_period_ns < ctrl_period_ns)
      fail("no core reset came between the core's part of an access and ctl_ack");
    held_ack_part = 1'b0;
  endtask

  // in test_mode the pin is the synchronized reset, so the cycle of its release is the one in which op_ready stays
  // low, and op_ready rises at the next edge
  task automatic test_mode_resets();
    drain();
    core_idle(4);
    test_mode = !inject("core_bypass");
    core_rst_n = 1'b0;
    in_core_reset = 1'b1;
    forget_core_state();
    reset_window = 1'b1;
    core_idle(6);
    core_rst_n = 1'b1;
    in_core_reset = 1'b0;
    reset_window = 1'b0;
    ctl_quiet_tick = ctl_tick;
    core_cycle();
    if (op_ready !== 1'b1)
      fail($sformatf("cycle %0d: op_ready %b in the cycle after a core reset released in test_mode", cycle_now(),
                     op_ready));
    cycle_base = tick;
    ready_model_on = 1'b1;
    send_fma(8'hFF, 0, 1);
    drain();
    ctl_expect(ADDR_OP_COUNT, 32'd1, "OP_COUNT after a core reset in test_mode");
    ctl_expect(ADDR_RESULT_COUNT, 32'd1, "RESULT_COUNT after a core reset in test_mode");

    // the control reset through the same bypass, with a read raised in the cycle of the release
    if (inject("ctrl_bypass"))
      test_mode = 1'b0;
    ctrl_reset_pulse(8);
    ctl_expect(ADDR_ID, ID_VALUE, "ID after a control reset in test_mode");
    if (ack_latency_last != 4)
      fail($sformatf("control cycle %0d: ctl_ack %0d cycles after a read raised at the control reset's release %s",
                     ctl_tick, ack_latency_last, "in test_mode"));
    test_mode = 1'b0;
    drain();

    // back to the functional mode through a normal reset
    core_reset_pulse(8, 1'b0);
    wait_ready_rise();
    ctl_expect(ADDR_OP_COUNT, 32'd0, "OP_COUNT after leaving test_mode");
    ctl_expect(ADDR_RESULT_COUNT, 32'd0, "RESULT_COUNT after leaving test_mode");
  endtask

  task automatic run_core_reset();
    core_reset_traffic();
    core_reset_held_ack();
    test_mode_resets();
  endtask

  task automatic control_resets();
    logic [7:0] used;
    logic [7:0] values [2];
    logic [31:0] data;
    logic [31:0] previous_ops;
    logic [31:0] previous_results;
    int waited;
    int sent;

    // LANE_DISABLE writes touch only lanes that the case leaves idle
    load_case("partial");
    used = '0;
    for (int i = 0; i < stim_length; i++)
      if (stim_lines[i][1563])
        used |= stim_lines[i][1562:1555];
    values[0] = ~used & 8'h55;
    values[1] = ~used & 8'hAA;
    if (values[0] == values[1])
      fail("partial case leaves no lane idle");

    previous_ops = '0;
    previous_results = '0;
    sent = 0;
    ctl_busy = 1'b1;
    fork
      begin
        play_case("partial");
        while (ctl_busy) begin
          send_fma(used, sent, 1);
          sent++;
        end
        drain();
      end
      begin
        while (!case_on)
          ctl_cycle();
        ctl_write_register(ADDR_LANE_DISABLE, values[0]);
        ctl_expect(ADDR_LANE_DISABLE, values[0], "LANE_DISABLE");

        // cut a write short before its first edge, one to three cycles after it, and with ctl_ack high
        for (int trial = 0; trial <= 4; trial++) begin
          ctl_cycle();
          ctl_req = 1'b1;
          ctl_write = 1'b1;
          ctl_addr = ADDR_LANE_DISABLE;
          ctl_wdata = {24'h0, values[1]};
          ctl_outstanding = 1'b1;
          if (trial == 0)
            #(ctrl_period_ns * 0.25ns);
          else if (trial < 4)
            repeat (trial) ctl_cycle();
          else begin
            waited = 0;
            while (ctl_ack !== 1'b1) begin
              ctl_cycle();
              waited++;
              if (waited > 12)
                fail("no ctl_ack before the control reset");
            end
          end
          ctrl_reset_pulse(3);
          ctl_read_register(ADDR_LANE_DISABLE, data);
          if (data !== {24'h0, values[0]} && data !== {24'h0, values[1]})
            fail($sformatf("LANE_DISABLE after a cut write: got %h, expected %h or %h", data, values[0], values[1]));
          if (trial == 4 && data !== {24'h0, values[1]})
            fail("a write acknowledged before the control reset was lost");
          if (trial == 0 && data !== {24'h0, values[0]})
            fail("a write cut before any ctrl_clk edge was done");
          if (data[7:0] == values[1])
            $display("control reset in write %0d: done", trial);
          else
            $display("control reset in write %0d: not done", trial);
          lane_disable_model = data[7:0];
          if (data[7:0] != values[0])
            ctl_write_register(ADDR_LANE_DISABLE, values[0]);
          ctl_check_op_count(previous_ops);
          ctl_check_result_count(previous_results);
        end
        ctl_write_register(ADDR_LANE_DISABLE, 32'h0);
        ctl_check_op_count(previous_ops);
        ctl_check_result_count(previous_results);
        ctl_busy = 1'b0;
      end
    join
    if (sent == 0)
      fail("the control resets did not meet core traffic");
    ctl_final_checks();
  endtask

  task automatic control_registers();
    logic [31:0] previous_ops;
    logic [31:0] previous_stalls;
    logic [31:0] previous_results;
    logic [7:0] disabled;
    bit running;

    // registers at rest, with address and data changing at every handshake
    ctl_busy = 1'b1;
    fork
      begin
        ctl_expect(ADDR_ID, ID_VALUE, "ID");
        ctl_expect(ADDR_LANE_DISABLE, 32'h0, "LANE_DISABLE");
        ctl_expect(ADDR_FLAGS, 32'h0, "FLAGS");
        ctl_expect(ADDR_OP_COUNT, 32'h0, "OP_COUNT");
        ctl_expect(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT");
        ctl_expect(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT");
        ctl_write_expect(ADDR_ID, 32'h0, ID_VALUE, "ID");
        ctl_expect(ADDR_ID, ID_VALUE, "ID after a write");
        ctl_write_expect(8'h06, 32'hFFFF_FFFF, 32'h0, "address 06");
        ctl_expect(8'h06, 32'h0, "address 06");
        ctl_expect(8'h07, 32'h0, "address 07");
        ctl_write_expect(8'hFF, 32'hFFFF_FFFF, 32'h0, "address FF");
        ctl_expect(8'hFF, 32'h0, "address FF");
        ctl_expect(8'h81, 32'h0, "address 81");
        ctl_write_expect(ADDR_OP_COUNT, 32'h1234_5678, 32'h0, "OP_COUNT");
        ctl_write_expect(ADDR_STALL_COUNT, 32'h1234_5678, 32'h0, "STALL_COUNT");
        ctl_write_expect(ADDR_RESULT_COUNT, 32'hFFFF_FFFF, 32'h0, "RESULT_COUNT");
        ctl_expect(ADDR_OP_COUNT, 32'h0, "OP_COUNT after a write");
        ctl_expect(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT after a write");
        ctl_expect(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT after a write");
        ctl_expect(ADDR_LANE_DISABLE, 32'h0, "LANE_DISABLE after writes elsewhere");
        // bit 8 is COUNT_FREEZE, which holds the counters at rest until the next write clears it
        ctl_write_expect(ADDR_LANE_DISABLE, 32'hFFFF_FF5A, 32'h0, "LANE_DISABLE");
        ctl_expect(ADDR_LANE_DISABLE, 32'h0000_015A, "LANE_DISABLE");
        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_00A5, 32'h0000_015A, "LANE_DISABLE");
        ctl_expect(ADDR_LANE_DISABLE, 32'h0000_00A5, "LANE_DISABLE");
        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_003C, 32'h0000_00A5, "LANE_DISABLE");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join

    // disabled lanes on a sustained case, with counter reads along the way
    disabled = lane_disable_model;
    previous_ops = '0;
    previous_stalls = '0;
    previous_results = '0;
    running = 1'b1;
    ctl_busy = 1'b1;
    fork
      begin
        play_case("workload");
        finish_case();
        running = 1'b0;
        core_idle_while_busy();
      end
      begin
        while (running && !case_on)
          ctl_cycle();
        ctl_check_op_count(previous_ops);
        ctl_check_stall_count(previous_stalls);
        ctl_check_flags();
        ctl_write_register(ADDR_FLAGS, 32'hFFFF_FFFF);
        while (running) begin
          ctl_check_op_count(previous_ops);
          ctl_check_result_count(previous_results);
          ctl_check_flags();
          ctl_check_op_count(previous_ops);
          ctl_check_stall_count(previous_stalls);
        end
        ctl_busy = 1'b0;
      end
    join
    if ((lanes_of_flags(flags_upper) & disabled) != 0)
      fail("bench expects flags from a disabled lane");
    ctl_final_checks();

    // writes to the counters once they have counted
    ctl_busy = 1'b1;
    fork
      begin
        ctl_write_expect(ADDR_RESULT_COUNT, 32'h0, result_count, "RESULT_COUNT");
        ctl_write_expect(ADDR_RESULT_COUNT, 32'hFFFF_FFFF, result_count, "RESULT_COUNT");
        ctl_write_expect(ADDR_OP_COUNT, 32'h0, ops_accepted, "OP_COUNT");
        ctl_write_expect(8'h06, 32'h0, 32'h0, "address 06");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
    ctl_final_checks();

    // directed operations with disabled lanes, and exact flags
    send_fma(8'hFF, 0, 1);
    send_fma(8'hFF, 1, 1);
    send_fma(8'h00, 2, 1);
    send_fma(8'h3C, 3, 1);
    send_fma(8'hC3, 4, 1);
    for (int i = 0; i < 8; i++)
      send_fma(8'hFF, i, 3);
    drain();
    ctl_final_checks();

    // W1C of some bits, then all lanes enabled again
    ctl_busy = 1'b1;
    fork
      begin
        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0, {24'h0, lane_disable_model}, "LANE_DISABLE");
        ctl_write_expect(ADDR_FLAGS, 32'h0, flags_upper, "FLAGS");
        ctl_expect(ADDR_FLAGS, flags_upper, "FLAGS after writing zero");
        ctl_write_expect(ADDR_FLAGS, 32'h0F0F_0F0F, flags_upper, "FLAGS");
        ctl_expect(ADDR_FLAGS, flags_upper, "FLAGS after a partial clear");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
    for (int i = 0; i < 8; i++)
      send_fma(8'hFF, 2 * i + 1, 1);
    drain();
    ctl_final_checks();

    // LANE_DISABLE changed under a stream of operations
    running = 1'b1;
    ctl_busy = 1'b1;
    fork
      begin
        for (int i = 0; running; i++)
          send_fma(8'hFF, i, 1);
        drain();
        core_idle_while_busy();
      end
      begin
        repeat (3) ctl_cycle();
        ctl_write_register(ADDR_LANE_DISABLE, 32'h0000_000F);
        repeat (2) ctl_cycle();
        ctl_write_register(ADDR_LANE_DISABLE, 32'h0000_00F0);
        repeat (2) ctl_cycle();
        ctl_write_register(ADDR_LANE_DISABLE, 32'h0000_0000);
        repeat (2) ctl_cycle();
        running = 1'b0;
        ctl_busy = 1'b0;
      end
    join
    ctl_final_checks();

    // clears of lane 0 inexact while every result sets it: the bit ends set
    running = 1'b1;
    ctl_busy = 1'b1;
    fork
      begin
        for (int i = 0; i < 150; i++)
          send_fma(8'h01, 1, 0);
        drain();
        running = 1'b0;
        core_idle_while_busy();
      end
      begin
        repeat (2) ctl_cycle();
        while (running) begin
          ctl_write_register(ADDR_FLAGS, 32'h0000_0001);
          ctl_check_flags();
        end
        ctl_busy = 1'b0;
      end
    join
    ctl_final_checks();

    // stalls with no traffic
    stall_request = 1'b1;
    core_idle(7);
    stall_request = 1'b0;
    core_idle(3);
    stall_request = 1'b1;
    core_idle(1);
    stall_request = 1'b0;
    core_idle(3);
    ctl_final_checks();

    // a result that a stall holds in the result register is not taken yet, so FLAGS lacks its bits until the stall ends
    ctl_busy = 1'b1;
    fork
      begin
        ctl_write_register(ADDR_FLAGS, 32'hFFFF_FFFF);
        ctl_expect(ADDR_FLAGS, 32'h0, "FLAGS after a clear at rest");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
    send_fma(8'hFF, 1, 0);
    slot_tick[(slot_tail - 1) % SLOTS] = -1;
    while (tick < pending_sent_tick + LATENCY - 2)
      core_cycle();
    stall_request = 1'b1;
    core_idle(3);
    if (res_valid !== 1'b1 || slot_head == slot_tail)
      fail("no result held by the stall");
    ctl_busy = 1'b1;
    fork
      begin
        ctl_check_flags();
        ctl_expect(ADDR_RESULT_COUNT, result_count, "RESULT_COUNT while a stall holds a result");
        ctl_write_register(ADDR_FLAGS, 32'hFFFF_FFFF);
        ctl_check_flags();
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
    stall_request = 1'b0;
    core_idle(2);
    if (slot_head != slot_tail)
      fail("the held result was not taken in the first cycle after the stall");
    drain();
    ctl_final_checks();

    // a slow requester, then an access at rest
    ctl_busy = 1'b1;
    fork
      begin
        ctl_hold = 16;
        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_0024, 32'h0, "LANE_DISABLE with ctl_req held");
        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0, 32'h0000_0024, "LANE_DISABLE with ctl_req held");
        ctl_hold = 0;
        repeat (10) ctl_cycle();
        ctl_expect(ADDR_ID, ID_VALUE, "ID at rest");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
    ctl_final_checks();
  endtask

  // COUNT_FREEZE
  function automatic logic [31:0] lane_disable_value();
    return {23'h0, count_freeze_model, lane_disable_model};
  endfunction

  function automatic string counter_name(input int counter);
    return counter == 0 ? "OP_COUNT" : counter == 1 ? "STALL_COUNT" : "RESULT_COUNT";
  endfunction

  function automatic int events_through(input int counter, input int c);
    return counter == 0 ? ops_through(c) : counter == 1 ? stalls_through(c) : results_through(c);
  endfunction

  task automatic ctl_expect_counts_equal(input string when);
    logic [31:0] ops;
    logic [31:0] results;
    ctl_read_register(ADDR_OP_COUNT, ops);
    ctl_read_register(ADDR_RESULT_COUNT, results);
    if ($isunknown(ops) || ops !== results)
      fail($sformatf("RESULT_COUNT %0d and OP_COUNT %0d at rest %s", results, ops, when));
  endtask

  // set and cleared at rest: cases with operations, stalls and results leave every counter as it was, while the
  // lane disables act as usual, and the counters count in full once the bit is clear
  task automatic freeze_at_rest();
    int events_before [3];
    events_before = '{op_events, stall_events, result_events};
    ctl_busy = 1'b1;
    fork
      begin
        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_0100, lane_disable_value(), "LANE_DISABLE setting COUNT_FREEZE");
        ctl_expect(ADDR_LANE_DISABLE, 32'h0000_0100, "LANE_DISABLE with COUNT_FREEZE");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
    play_case("stalls");
    finish_case();
    ctl_busy = 1'b1;
    fork
      begin
        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_013C, 32'h0000_0100, "LANE_DISABLE with COUNT_FREEZE");
        ctl_expect(ADDR_LANE_DISABLE, 32'h0000_013C, "LANE_DISABLE with COUNT_FREEZE");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
    play_case("workload");
    finish_case();
    if (op_events == events_before[0] || stall_events == events_before[1] || result_events == events_before[2])
      fail("the frozen cases lack operations, stalls or results");
    ctl_final_checks();

    // a write that changes only the bit writes the lane disables back
    ctl_busy = 1'b1;
    fork
      begin
        ctl_expect_counts_equal("after frozen cases");
        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_003C, 32'h0000_013C, "LANE_DISABLE clearing COUNT_FREEZE");
        ctl_expect(ADDR_LANE_DISABLE, 32'h0000_003C, "LANE_DISABLE after COUNT_FREEZE");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
    for (int i = 0; i < 8; i++)
      send_fma(8'hFF, i, 1);
    drain();
    stall_request = 1'b1;
    core_idle(4);
    stall_request = 1'b0;
    core_idle(3);
    ctl_final_checks();
    ctl_busy = 1'b1;
    fork
      begin
        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0, 32'h0000_003C, "LANE_DISABLE");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
    play_case("stalls");
    finish_case();
    ctl_final_checks();
    ctl_busy = 1'b1;
    fork
      begin
        ctl_expect_counts_equal("after counting again");
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
  endtask

  // set and cleared under a stream of FMA64 operations, each write with a change of lanes 3:0. Two reads of each
  // counter in the window must agree, and the three values must be the bench's own totals at one cycle between the
  // request and the acknowledge of the write, as must the counts after the clear. Without stalls an operation leaves
  // IR in the cycle after it is sent, so the first one under the new lanes was sent in the cycle of the write, and
  // that cycle is checked exactly.
  bit freeze_edges [3][4];

  task automatic freeze_window(input bit with_stalls, input int delay);
    localparam int STREAM = 4096;
    int stream_tick [STREAM];
    int base [3];
    int base_events [3];
    int now_events [3];
    logic [31:0] frozen [2][3];
    logic [31:0] after [3];
    int write_raise [2];
    int write_ack [2];
    int write_cycle [2];
    int lanes_cycle [2];
    int fits;
    int cycle;
    int first_slot;
    int loaded;
    int sent;
    string what;
    bit running;
    bit found;
    bit lanes_fit;
    bit late;
    bit off;

    base = '{ops_accepted, stall_cycles, result_count};
    base_events = '{op_events, stall_events, result_events};
    first_slot = slot_tail;
    loaded = 0;
    sent = 0;
    pending_timed = !with_stalls;
    running = 1'b1;
    ctl_busy = 1'b1;
    fork
      begin
        while (running || pending_valid) begin
          stall_request = with_stalls && running && tick[0];
          if (running && !pending_valid) begin
            load_fma(8'hFF, loaded, 1);
            loaded++;
          end
          core_cycle();
          if (!pending_valid && sent < loaded) begin
            if (sent == STREAM)
              fail("too many operations under COUNT_FREEZE writes");
            stream_tick[sent] = pending_sent_tick;
            sent++;
          end
        end
        stall_request = 1'b0;
        drain();
        core_idle_while_busy();
      end
      begin
        repeat (delay) ctl_cycle();
        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0000_010F, 32'h0, "LANE_DISABLE setting COUNT_FREEZE in traffic");
        write_raise[0] = raise_tick;
        write_ack[0] = ack_tick;
        ctl_read_register(ADDR_OP_COUNT, frozen[0][0]);
        ctl_read_register(ADDR_STALL_COUNT, frozen[0][1]);
        ctl_read_register(ADDR_RESULT_COUNT, frozen[0][2]);
        ctl_check_flags();
        ctl_expect(ADDR_LANE_DISABLE, 32'h0000_010F, "LANE_DISABLE with COUNT_FREEZE in traffic");
        ctl_read_register(ADDR_RESULT_COUNT, frozen[1][2]);
        ctl_read_register(ADDR_STALL_COUNT, frozen[1][1]);
        ctl_read_register(ADDR_OP_COUNT, frozen[1][0]);
        ctl_write_expect(ADDR_LANE_DISABLE, 32'h0, 32'h0000_010F, "LANE_DISABLE clearing COUNT_FREEZE in traffic");
        write_raise[1] = raise_tick;
        write_ack[1] = ack_tick;
        repeat (2) ctl_cycle();
        running = 1'b0;
        ctl_busy = 1'b0;
      end
    join
    pending_timed = 1'b1;
    ctl_busy = 1'b1;
    fork
      begin
        ctl_read_register(ADDR_OP_COUNT, after[0]);
        ctl_read_register(ADDR_STALL_COUNT, after[1]);
        ctl_read_register(ADDR_RESULT_COUNT, after[2]);
        ctl_busy = 1'b0;
      end
      core_idle_while_busy();
    join
    now_events = '{op_events, stall_events, result_events};

    for (int counter = 0; counter < 3; counter++) begin
      if ($isunknown(frozen[0][counter]) || frozen[0][counter] !== frozen[1][counter])
        fail($sformatf("%s read %0d and then %0d while COUNT_FREEZE was set", counter_name(counter),
                       frozen[0][counter], frozen[1][counter]));
      if (frozen[0][counter] < base[counter] + events_through(counter, write_raise[0]) - base_events[counter] ||
          frozen[0][counter] > base[counter] + events_through(counter, write_ack[0]) - base_events[counter])
        fail($sformatf("%s held at %0d, expected %0d to %0d from the write that set COUNT_FREEZE",
                       counter_name(counter), frozen[0][counter],
                       base[counter] + events_through(counter, write_raise[0]) - base_events[counter],
                       base[counter] + events_through(counter, write_ack[0]) - base_events[counter]));
    end

    // the lanes show the cycle of each write at full rate
    lanes_cycle = '{-1, -1};
    if (!with_stalls) begin
      for (int op = 0; op < sent; op++) begin
        off = slot_data[(first_slot + op) % SLOTS][255:0] == '0 && slot_flags[(first_slot + op) % SLOTS][15:0] == '0;
        if (lanes_cycle[0] < 0 && off)
          lanes_cycle[0] = stream_tick[op];
        else if (lanes_cycle[0] >= 0 && lanes_cycle[1] < 0 && !off)
          lanes_cycle[1] = stream_tick[op];
      end
      if (lanes_cycle[0] < 0 || lanes_cycle[1] < 0)
        fail("the stream did not span both LANE_DISABLE writes");
    end

    // the cycles at which the three counters stopped and started again as one
    late = !with_stalls && inject("freeze_late");
    for (int write = 0; write < 2; write++) begin
      fits = 0;
      write_cycle[write] = -1;
      lanes_fit = 1'b0;
      for (int c = write_raise[write]; c <= write_ack[write]; c++) begin
        found = 1'b1;
        for (int counter = 0; counter < 3; counter++) begin
          if (write == 0)
            found &= frozen[0][counter] == base[counter] + events_through(counter, c + late) - base_events[counter];
          else
            found &= after[counter] == frozen[0][counter] + now_events[counter] - events_through(counter, c);
        end
        if (found) begin
          fits++;
          write_cycle[write] = c;
          lanes_fit |= c == lanes_cycle[write];
        end
      end
      what = write == 0 ? "held" : "after the window";
      if (fits == 0 && write == 0)
        fail($sformatf("held: OP_COUNT %0d, STALL_COUNT %0d and RESULT_COUNT %0d fit no single cycle of %s",
                       frozen[0][0], frozen[0][1], frozen[0][2], "the write that set COUNT_FREEZE"));
      if (fits == 0 && write == 1)
        fail($sformatf("after the window: OP_COUNT %0d, STALL_COUNT %0d and RESULT_COUNT %0d fit no single cycle of %s",
                       after[0], after[1], after[2], "the write that cleared COUNT_FREEZE"));
      if (fits > 1)
        write_cycle[write] = -1;
      if (!with_stalls) begin
        if (!lanes_fit) begin
          what = write == 0 ? "the held counts" : "the counts after the window";
          fail($sformatf("%s do not fit cycle %0d, the cycle of the LANE_DISABLE write shown by the lanes", what,
                         lanes_cycle[write] - cycle_base));
        end
        write_cycle[write] = lanes_cycle[write];
      end
    end

    // events next to the cycle of each write, which a counter held or released a cycle early or late would show
    for (int write = 0; write < 2; write++)
      if (write_cycle[write] >= 0)
        for (int counter = 0; counter < 3; counter++)
          for (int side = 0; side < 2; side++) begin
            cycle = write_cycle[write] + side;
            if (events_through(counter, cycle) != events_through(counter, cycle - 1))
              freeze_edges[counter][2 * write + side] = 1'b1;
          end
    what = with_stalls ? "with stalls" : "at full rate";
    for (int write = 0; write < 2; write++)
      if (write_cycle[write] >= 0)
        write_cycle[write] -= cycle_base;
    $display("COUNT_FREEZE %s: set in cycle %0d, cleared in cycle %0d, held at %0d operations, %0d stalls, %0d results",
             what, write_cycle[0], write_cycle[1], frozen[0][0], frozen[0][1], frozen[0][2]);

    ops_accepted = after[0];
    stall_cycles = after[1];
    result_count = after[2];
    counts_unknown = 1'b0;
    ctl_final_checks();
  endtask

  // the core reset alone in mid-traffic while the bit is set, with a read in the first control cycle after it
  task automatic freeze_core_reset();
    logic [31:0] previous_ops;
    int cut;

    load_case("chains");
    cut = stim_length / 3;
    if (cut > 100)
      cut = 100;
    for (int trial = 0; trial < 2; trial++) begin
      ctl_busy = 1'b1;
      fork
        begin
          ctl_write_register(ADDR_LANE_DISABLE, 32'h0000_0181);
          ctl_busy = 1'b0;
        end
        core_idle_while_busy();
      join
      play_until("chains", cut);
      previous_ops = '0;
      ctl_busy = 1'b1;
      fork
        begin
          @(posedge core_rst_n);
          if (trial == 0)
            ctl_expect(ADDR_LANE_DISABLE, 32'h0, "LANE_DISABLE after a core reset with COUNT_FREEZE set");
          else
            ctl_check_op_count(previous_ops);
          ctl_busy = 1'b0;
        end
        begin
          core_reset_pulse(12, 1'b1);
          wait_ready_rise();
          for (int i = 0; i < 12; i++)
            send_fma(8'hFF, i, 3);
          drain();
          stall_request = 1'b1;
          core_idle(5);
          stall_request = 1'b0;
          core_idle(3);
          core_idle_while_busy();
        end
      join
      ctl_final_checks();
    end
  endtask

  task automatic count_freeze();
    string what;
    freeze_edges = '{default: '{default: 1'b0}};
    freeze_at_rest();
    for (int trial = 0; trial < 3; trial++)
      freeze_window(1'b0, trial + 1);
    for (int trial = 0; trial < 4; trial++)
      freeze_window(1'b1, trial + 1);
    for (int counter = 0; counter < 3; counter++)
      for (int place = 0; place < 4; place++)
        if (!freeze_edges[counter][place]) begin
          what = place < 2 ? "set the bit" : "cleared it";
          fail($sformatf("no COUNT_FREEZE window had an event of %s in the cycle %0d after the write that %s",
                         counter_name(counter), place % 2, what));
        end
    freeze_core_reset();
  endtask

  // the register checks expect reset values at the start, so the control resets come second
  task automatic run_control();
    control_registers();
    count_freeze();
    control_resets();
  endtask

  initial begin : main
    wait (core_clk === 1'b1);
    if (fault != "" && fault != "ready" && fault != "result" && fault != "drop" && fault != "order" &&
        fault != "unsent" && fault != "first_send" && fault != "ack_mask" && fault != "lanes" && fault != "pending" &&
        fault != "rdata" && fault != "late_sweep" && fault != "short_sweep" && fault != "core_bypass" &&
        fault != "ctrl_bypass" && fault != "stall_cost" &&
        fault != "split_wait" && fault != "freeze_late")
      fail($sformatf("unknown fault '%s'", fault));
    reset_both();
    case (test_name)
      "workload": run_workload();
      "dot8": run_dot8();
      "partial": run_partial();
      "idle": run_idle();
      "chains": run_case("chains");
      "specials": run_case("specials");
      "stalls": run_stalls();
      "random": run_case("random");
      "window": run_case("window");
      "interlock": run_interlock();
      "core_reset": run_core_reset();
      "control": run_control();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    $display("%0d results checked in %0d cycles, control acknowledge after %0d to %0d cycles", results_taken,
             tick, ack_latency_min, ack_latency_max);
    if (fault != "" && fault_applied)
      fail($sformatf("fault %s was injected, and no check failed", fault));
    if (fault != "")
      fail($sformatf("fault %s has no place in run %s", fault, test_name));
    $display("BENCH PASS");
    $finish;
  end

endmodule
