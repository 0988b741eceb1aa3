module vfma_cluster_unit_tb #(
  parameter int QUEUE_DEPTH = 1
);

  localparam int CORE_HALF = 536;
  localparam int CTRL_HALF = 5000;
  localparam int INPUT_DELAY = 300;
  localparam int STAGES = 9;
  localparam int HISTORY = 16;

  typedef struct packed {
    logic             gap;
    logic [7:0]       lane_en;
    logic [18:0]      opcode;
    logic [511:0]     a;
    logic [511:0]     b;
    logic [511:0]     c;
    logic [7:0]       enable;
    longint           slot;
    logic             lost;
    logic [7:0][1:0]  loop_sel;
    logic [7:0][1:0]  add_sel_lo;
    logic [7:0][1:0]  add_sel_hi;
    logic [7:0][63:0] result;
    logic [7:0][3:0]  flags;
  } op_t;

  logic         core_clk = 1'b0;
  logic         ctrl_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         op_valid = 1'b0;
  logic [7:0]   op_lane_en = '0;
  logic [18:0]  op_opcode = '0;
  logic [511:0] op_a = '0;
  logic [511:0] op_b = '0;
  logic [511:0] op_c = '0;
  logic         op_ready;
  logic         res_valid;
  logic [511:0] res_data;
  logic [31:0]  res_flags;
  logic         res_stall = 1'b0;
  logic         ctl_req = 1'b0;
  logic         ctl_write = 1'b0;
  logic [7:0]   ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  vfma_cluster #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ctrl_clk   (ctrl_clk),
    .ctrl_rst_n (ctrl_rst_n),
    .op_valid   (op_valid),
    .op_lane_en (op_lane_en),
    .op_opcode  (op_opcode),
    .op_a       (op_a),
    .op_b       (op_b),
    .op_c       (op_c),
    .op_ready   (op_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_flags  (res_flags),
    .res_stall  (res_stall),
    .ctl_req    (ctl_req),
    .ctl_write  (ctl_write),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #3100;
    forever #(CTRL_HALF) ctrl_clk = !ctrl_clk;
  end

  // check counts
  int passed = 0;
  int failed = 0;

  function automatic void fail(input string what);
    failed++;
    if (failed < 20) begin
      $error("%0t: %s", $time, what);
    end
  endfunction

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      fail(what);
    end
  endfunction

  // reference of the pipeline, in issue slots
  op_t     ops[$];
  op_t     script[$];
  int      queue_ops[$];
  int      pipe[STAGES+1];
  int      ir_op = -1;
  int      writers[1024][$];
  int      enabled_ops[8][$];
  bit      model_on = 1'b0;
  bit      stall_model = 1'b0;
  bit      ready_model = 1'b0;
  bit      ready_seen = 1'b0;
  bit      ready_before = 1'b0;
  longint  slot_counter = 0;
  bit      stall_remaining_set = 1'b0;
  int      stall_remaining = 0;
  int      traffic = 0;
  int      stall_percent = 0;
  int      send_percent = 100;
  int      stall_kind = 0;
  logic [7:0]  lane_disable_model = '0;
  logic [31:0] flags_model = '0;
  logic [31:0] op_count_model = '0;
  logic [31:0] stall_count_model = '0;
  int      results_seen = 0;
  int      acc_checks = 0;
  int      select_counts[3][4];

  function automatic logic [1:0] reads_of(input logic [18:0] opcode);
    if (!opcode[0]) begin
      return 2'b11;
    end
    return opcode[11] ? 2'b10 : 2'b01;
  endfunction

  function automatic bit same_shape(input logic [18:0] first, input logic [18:0] second);
    if (first[0] != second[0]) begin
      return 1'b0;
    end
    return !first[0] || (first[11] == second[11]);
  endfunction

  function automatic int key_of(input logic [18:0] opcode, input int lane, input int part);
    return ({opcode[13], opcode[18:14]} * 16) + (lane * 2) + part;
  endfunction

  // newest earlier write that counts for this lane and half, or -1
  function automatic int acc_writer(input int reader, input int lane, input int part);
    int key;
    key = key_of(ops[reader].opcode, lane, part);
    for (int index = writers[key].size() - 1; index >= 0; index--) begin
      int writer;
      longint distance;
      writer = writers[key][index];
      distance = ops[reader].slot - ops[writer].slot;
      if (ops[writer].lost || distance <= 0) begin
        continue;
      end
      if (distance <= 2 && !same_shape(ops[writer].opcode, ops[reader].opcode)) begin
        continue;
      end
      return writer;
    end
    return -1;
  endfunction

  function automatic int previous_writer(input int reader, input int lane);
    for (int index = enabled_ops[lane].size() - 1; index >= 0; index--) begin
      int writer;
      longint distance;
      writer = enabled_ops[lane][index];
      distance = ops[reader].slot - ops[writer].slot;
      if (distance <= 0 || (distance <= 2 && !same_shape(ops[writer].opcode, ops[reader].opcode))) begin
        continue;
      end
      return writer;
    end
    return -1;
  endfunction

  // expected selects, written as a search over earlier slots
  task automatic expect_selects(input int reader);
    logic [1:0] reads;
    logic [1:0] source;
    reads = reads_of(ops[reader].opcode);
    source = ops[reader].opcode[10:9];
    for (int lane = 0; lane < 8; lane++) begin
      logic [1:0] loop;
      logic [1:0][1:0] add;
      loop = 2'd0;
      add = '0;
      if (source == 2'd1) begin
        for (int part = 0; part < 2; part++) begin
          int writer;
          longint distance;
          if (!reads[part]) begin
            continue;
          end
          writer = acc_writer(reader, lane, part);
          distance = writer < 0 ? 1000 : ops[reader].slot - ops[writer].slot;
          if (distance <= 2) begin
            loop = 2'(distance);
          end else if (distance == 3) begin
            add[part] = 2'd2;
          end else if (distance == 4) begin
            add[part] = 2'd3;
          end else begin
            add[part] = 2'd1;
          end
        end
        if (loop != 2'd0) begin
          add = '0;
        end
      end else if (source == 2'd2) begin
        int writer;
        longint distance;
        writer = previous_writer(reader, lane);
        distance = writer < 0 ? 1000 : ops[reader].slot - ops[writer].slot;
        if (distance <= 2) begin
          loop = 2'(distance);
        end else begin
          for (int part = 0; part < 2; part++) begin
            if (reads[part]) begin
              add[part] = distance == 3 ? 2'd2 : 2'd3;
            end
          end
        end
      end
      ops[reader].loop_sel[lane] = loop;
      ops[reader].add_sel_lo[lane] = add[0];
      ops[reader].add_sel_hi[lane] = add[1];
      if (ops[reader].enable[lane]) begin
        select_counts[0][loop]++;
        select_counts[1][add[0]]++;
        select_counts[2][add[1]]++;
      end
    end
  endtask

  task automatic enter_feeder(input int reader);
    ops[reader].slot = slot_counter;
    ops[reader].enable = ops[reader].lane_en & ~lane_disable_model;
    expect_selects(reader);
    for (int lane = 0; lane < 8; lane++) begin
      if (!ops[reader].enable[lane]) begin
        continue;
      end
      enabled_ops[lane].push_back(reader);
      if (enabled_ops[lane].size() > HISTORY) begin
        void'(enabled_ops[lane].pop_front());
      end
      for (int part = 0; part < 2; part++) begin
        int key;
        if (!ops[reader].opcode[12] || (ops[reader].opcode[0] && ops[reader].opcode[11] != part[0])) begin
          continue;
        end
        key = key_of(ops[reader].opcode, lane, part);
        writers[key].push_back(reader);
        if (writers[key].size() > HISTORY) begin
          void'(writers[key].pop_front());
        end
      end
    end
  endtask

  function automatic logic [31:0] half_of(input logic [63:0] word, input int part);
    return part == 0 ? word[31:0] : word[63:32];
  endfunction

  // checks in the cycle that ends at this edge
  task automatic check_cycle();
    int f;
    int r;
    int q;
    if (op_ready === ready_model) begin
      passed++;
    end else begin
      fail($sformatf("op_ready %b, expected %b", op_ready, ready_model));
    end

    f = pipe[1];
    for (int lane = 0; lane < 8; lane++) begin
      bit expected;
      expected = f >= 0 && ops[f].enable[lane];
      if (dut.in_valid[lane] !== expected) begin
        fail($sformatf("lane %0d in_valid %b, expected %b", lane, dut.in_valid[lane], expected));
      end else if (expected) begin
        check(dut.in_dot[lane] === ops[f].opcode[0] && dut.in_fp8[lane] === ops[f].opcode[1] && dut.in_fmt_a[lane] === ops[f].opcode[2] && dut.in_fmt_b[lane] === ops[f].opcode[3], "feeder format fields");
        check(dut.in_rm[lane] === ops[f].opcode[6:4] && dut.in_neg_prod[lane] === ops[f].opcode[7] && dut.in_neg_add[lane] === ops[f].opcode[8] && dut.in_half[lane] === ops[f].opcode[11], "feeder rounding and sign fields");
        check(dut.in_a[lane] === ops[f].a[64*lane +: 64] && dut.in_b[lane] === ops[f].b[64*lane +: 64] && dut.in_c[lane] === ops[f].c[64*lane +: 64], "feeder operands");
        if (dut.in_loop_sel[lane] === ops[f].loop_sel[lane] && dut.in_add_sel_lo[lane] === ops[f].add_sel_lo[lane] && dut.in_add_sel_hi[lane] === ops[f].add_sel_hi[lane]) begin
          passed++;
        end else begin
          fail($sformatf("op %0d lane %0d selects loop %0d lo %0d hi %0d, expected %0d %0d %0d", f, lane,
                         dut.in_loop_sel[lane], dut.in_add_sel_lo[lane], dut.in_add_sel_hi[lane],
                         ops[f].loop_sel[lane], ops[f].add_sel_lo[lane], ops[f].add_sel_hi[lane]));
        end
      end else begin
        passed++;
      end
    end

    r = pipe[4];
    if (r >= 0 && ops[r].opcode[10:9] == 2'd1) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int part = 0; part < 2; part++) begin
          int writer;
          logic [1:0] select;
          select = part == 0 ? ops[r].add_sel_lo[lane] : ops[r].add_sel_hi[lane];
          if (!ops[r].enable[lane] || select != 2'd1) begin
            continue;
          end
          writer = acc_writer(r, lane, part);
          if (writer < 0) begin
            continue;
          end
          acc_checks++;
          if (half_of(dut.acc_word[lane], part) === half_of(ops[writer].result[lane], part)) begin
            passed++;
          end else begin
            fail($sformatf("op %0d lane %0d half %0d acc_word %h, expected %h from op %0d at distance %0d", r, lane, part,
                           half_of(dut.acc_word[lane], part), half_of(ops[writer].result[lane], part), writer, ops[r].slot - ops[writer].slot));
          end
        end
      end
    end

    q = pipe[STAGES];
    if (res_valid !== (q >= 0)) begin
      fail($sformatf("res_valid %b, expected %b", res_valid, q >= 0));
    end
    for (int lane = 0; lane < 8; lane++) begin
      logic [63:0] data;
      logic [3:0] flags;
      data = (q >= 0 && ops[q].enable[lane]) ? ops[q].result[lane] : 64'd0;
      flags = (q >= 0 && ops[q].enable[lane]) ? ops[q].flags[lane] : 4'd0;
      if (res_data[64*lane +: 64] === data && res_flags[4*lane +: 4] === flags) begin
        passed++;
      end else begin
        fail($sformatf("lane %0d result %h, expected %h", lane, res_data[64*lane +: 64], data));
      end
    end
  endtask

  task automatic reset_model();
    if (model_on && !stall_model && pipe[STAGES] >= 0) begin
      results_seen++;
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      if (pipe[stage] >= 0) begin
        ops[pipe[stage]].lost = 1'b1;
      end
    end
    if (pipe[STAGES] >= 0 && stall_model) begin
      ops[pipe[STAGES]].lost = 1'b1;
    end
    if (ir_op >= 0) begin
      ops[ir_op].lost = 1'b1;
    end
    foreach (queue_ops[index]) begin
      ops[queue_ops[index]].lost = 1'b1;
    end
    for (int stage = 0; stage <= STAGES; stage++) begin
      pipe[stage] = -1;
    end
    queue_ops.delete();
    ir_op = -1;
    stall_model = 1'b0;
    ready_model = 1'b0;
    slot_counter += 100;
    lane_disable_model = '0;
    flags_model = '0;
    op_count_model = '0;
    stall_count_model = '0;
    model_on = 1'b1;
  endtask

  // sender and stall source
  task automatic drive_next();
    bit allowed;
    op_t next;
    allowed = QUEUE_DEPTH == 1 ? ready_seen : ready_before;
    op_valid = 1'b0;
    op_lane_en = $urandom;
    op_opcode = $urandom;
    if (traffic != 0 && script.size() > 0) begin
      if (script[0].gap) begin
        void'(script.pop_front());
      end else if (allowed) begin
        next = script.pop_front();
        op_valid = 1'b1;
        op_lane_en = next.lane_en;
        op_opcode = next.opcode;
        op_a = next.a;
        op_b = next.b;
        op_c = next.c;
      end
    end else if (traffic == 2 && allowed && ($urandom % 100) < send_percent) begin
      next = random_op();
      op_valid = 1'b1;
      op_lane_en = next.lane_en;
      op_opcode = next.opcode;
      op_a = next.a;
      op_b = next.b;
      op_c = next.c;
    end
    if (dut.core_reset_n !== 1'b1) begin
      res_stall = 1'b1;
    end else if (stall_remaining > 0) begin
      stall_remaining--;
      res_stall = 1'b1;
    end else if (traffic == 2 && ($urandom % 100) < stall_percent) begin
      case (stall_kind == 0 ? $urandom % 3 : stall_kind - 1)
        0: stall_remaining = 0;
        1: stall_remaining = 1;
        default: stall_remaining = 4 + $urandom % 24;
      endcase
      res_stall = 1'b1;
    end else begin
      res_stall = 1'b0;
    end
  endtask

  function automatic logic [511:0] random_bus();
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic op_t make_op(input logic [7:0] lane_en, input bit dot, input bit half, input logic [1:0] source,
                                  input bit acc_wb, input bit thread, input logic [4:0] index);
    op_t op;
    op = '0;
    op.lane_en = lane_en;
    op.opcode = $urandom;
    op.opcode[0] = dot;
    op.opcode[10:9] = source;
    op.opcode[11] = half;
    op.opcode[12] = acc_wb;
    op.opcode[13] = thread;
    op.opcode[18:14] = index;
    op.a = random_bus();
    op.b = random_bus();
    op.c = random_bus();
    return op;
  endfunction

  function automatic op_t random_op();
    logic [7:0] lane_en;
    case ($urandom % 6)
      0: lane_en = 8'hFF;
      1: lane_en = 8'h0F;
      2: lane_en = 8'h00;
      default: lane_en = $urandom;
    endcase
    return make_op(lane_en, $urandom, $urandom, $urandom, ($urandom % 3) != 0, $urandom, 5'($urandom % 3));
  endfunction

  function automatic op_t gap_item();
    op_t op;
    op = '0;
    op.gap = 1'b1;
    return op;
  endfunction

  // the core cycle, checked at its closing edge
  always @(posedge core_clk) begin
    bit in_reset;
    in_reset = !dut.core_reset_n;
    if (in_reset) begin
      reset_model();
    end else if (model_on) begin
      check_cycle();
      if (dut.u_control_registers.flags === flags_model) begin
        passed++;
      end else begin
        fail($sformatf("FLAGS %h, expected %h", dut.u_control_registers.flags, flags_model));
      end
      if (dut.u_control_registers.write_flags === 1'b1) begin
        flags_model &= ~dut.u_control_registers.command_data;
      end
      if (res_valid && !stall_model) begin
        flags_model |= res_flags;
        results_seen++;
      end
      if (stall_model) begin
        stall_count_model++;
      end
      if (op_valid) begin
        op_t sent;
        sent = '0;
        sent.lane_en = op_lane_en;
        sent.opcode = op_opcode;
        sent.a = op_a;
        sent.b = op_b;
        sent.c = op_c;
        op_count_model++;
        ops.push_back(sent);
      end
      if (!stall_model) begin
        if (pipe[STAGES-1] >= 0) begin
          check(dut.out_valid === ops[pipe[STAGES-1]].enable, "lane out_valid");
          ops[pipe[STAGES-1]].result = dut.out_result;
          ops[pipe[STAGES-1]].flags = dut.out_flags;
        end
        for (int stage = STAGES; stage > 1; stage--) begin
          pipe[stage] = pipe[stage - 1];
        end
        pipe[1] = ir_op;
        slot_counter++;
        if (ir_op >= 0) begin
          enter_feeder(ir_op);
        end
        if (queue_ops.size() > 0) begin
          ir_op = queue_ops.pop_front();
          if (op_valid) begin
            queue_ops.push_back(ops.size() - 1);
          end
        end else begin
          ir_op = op_valid ? ops.size() - 1 : -1;
        end
      end else if (op_valid) begin
        queue_ops.push_back(ops.size() - 1);
      end
      check(queue_ops.size() <= QUEUE_DEPTH, "queue overflow under the send rule");
      stall_model = res_stall;
      ready_model = !res_stall && queue_ops.size() == 0;
    end
    ready_before = ready_seen;
    ready_seen = op_ready === 1'b1;
    #(INPUT_DELAY);
    drive_next();
  end

  // control port
  int accesses_done = 0;
  int ack_latency = 0;

  always @(posedge core_clk) begin
    if (dut.u_control_registers.access === 1'b1) begin
      accesses_done++;
    end
  end

  always @(posedge ctrl_clk) begin
    if (ctl_ack === 1'b1 && !core_rst_n) begin
      check(1'b0, "ctl_ack high while the core is in reset");
    end
  end

  task automatic control_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    int cycles;
    @(posedge ctrl_clk);
    #2000;
    ctl_req = 1'b1;
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = data;
    cycles = 0;
    do begin
      @(posedge ctrl_clk);
      cycles++;
    end while (ctl_ack !== 1'b1 && cycles < 400);
    check(cycles < 400, "control access never acknowledged");
    ack_latency = cycles;
    value = ctl_rdata;
    repeat ($urandom % 5) @(posedge ctrl_clk);
    #2000;
    ctl_req = 1'b0;
    ctl_write = $urandom;
    ctl_addr = $urandom;
    ctl_wdata = $urandom;
    do begin
      @(posedge ctrl_clk);
    end while (ctl_ack !== 1'b0);
  endtask

  task automatic control_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int accesses_before;
    accesses_before = accesses_done;
    control_access(1'b0, address, '0, value);
    check(value === expected, $sformatf("%s read %h, expected %h", what, value, expected));
    check(accesses_done == accesses_before + 1, $sformatf("%s performed %0d times", what, accesses_done - accesses_before));
  endtask

  task automatic control_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    int accesses_before;
    accesses_before = accesses_done;
    control_access(1'b1, address, data, value);
    check(accesses_done == accesses_before + 1, $sformatf("write to %h performed %0d times", address, accesses_done - accesses_before));
    if (address == 8'h01) begin
      lane_disable_model = data[7:0];
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic quiesce();
    traffic = 0;
    script.delete();
    wait_core(40);
    check(ir_op < 0 && queue_ops.size() == 0, "pipeline empty after traffic");
  endtask

  task automatic run_script();
    traffic = 1;
    while (script.size() > 0) begin
      wait_core(1);
    end
    wait_core(20);
    traffic = 0;
  endtask

  // whole accumulators, so that every later read has a writer
  task automatic fill_accumulators();
    for (int address = 0; address < 64; address++) begin
      script.push_back(make_op(8'hFF, 1'b0, 1'b0, 2'd0, 1'b1, address[5], address[4:0]));
    end
    run_script();
  endtask

  // a write, d - 1 empty slots, then a read, for every shape pair
  task automatic distance_sequences();
    for (int distance = 1; distance <= 8; distance++) begin
      for (int writer_shape = 0; writer_shape < 3; writer_shape++) begin
        for (int reader_shape = 0; reader_shape < 3; reader_shape++) begin
          for (int source = 1; source <= 2; source++) begin
            script.push_back(make_op(8'hFF, writer_shape != 0, writer_shape == 2, 2'd0, 1'b1, 1'b0, 5'd7));
            for (int gap = 1; gap < distance; gap++) begin
              script.push_back(gap_item());
            end
            script.push_back(make_op(8'hFF, reader_shape != 0, reader_shape == 2, 2'(source), 1'b1, 1'b0, 5'd7));
            for (int gap = 0; gap < 10; gap++) begin
              script.push_back(gap_item());
            end
          end
        end
      end
    end
    run_script();
  endtask

  // lane masks that change between a write and a read, and threads that interleave
  task automatic review_sequences();
    for (int distance = 1; distance <= 6; distance++) begin
      for (int source = 1; source <= 2; source++) begin
        script.push_back(make_op(8'hFF, 1'b0, 1'b0, 2'd0, 1'b1, 1'b0, 5'd5));
        script.push_back(make_op(8'h0F, 1'b0, 1'b0, 2'd0, 1'b1, 1'b0, 5'd3));
        for (int gap = 1; gap < distance; gap++) begin
          script.push_back(gap_item());
        end
        script.push_back(make_op(8'hFF, 1'b0, 1'b0, 2'(source), 1'b1, 1'b0, 5'd3));
        script.push_back(make_op(8'hFF, 1'b0, 1'b0, 2'd0, 1'b1, 1'b0, 5'd9));
        script.push_back(make_op(8'hFF, 1'b0, 1'b0, 2'd0, 1'b1, 1'b1, 5'd9));
        script.push_back(make_op(8'hFF, 1'b0, 1'b0, 2'(source), 1'b1, 1'b0, 5'd9));
        script.push_back(make_op(8'hFF, 1'b1, 1'b0, 2'd0, 1'b1, 1'b0, 5'd11));
        for (int gap = 1; gap < distance; gap++) begin
          script.push_back(gap_item());
        end
        script.push_back(make_op(8'hFF, 1'b0, 1'b0, 2'(source), 1'b1, 1'b0, 5'd11));
        for (int gap = 0; gap < 10; gap++) begin
          script.push_back(gap_item());
        end
      end
    end
    run_script();
  endtask

  task automatic random_traffic(input int cycles, input int stalls, input int kind, input int sends);
    stall_percent = stalls;
    stall_kind = kind;
    send_percent = sends;
    traffic = 2;
    wait_core(cycles);
    quiesce();
  endtask

  task automatic check_counters(input string when);
    control_read(8'h03, op_count_model, {when, " OP_COUNT"});
    control_read(8'h04, stall_count_model, {when, " STALL_COUNT"});
    control_read(8'h02, flags_model, {when, " FLAGS"});
  endtask

  // a read of a running counter returns a value it held during the access
  task automatic counter_read_in_traffic();
    logic [31:0] low;
    logic [31:0] value;
    logic [31:0] previous;
    stall_percent = 10;
    stall_kind = 0;
    send_percent = 90;
    traffic = 2;
    previous = '0;
    repeat (6) begin
      low = op_count_model;
      control_access(1'b0, 8'h03, '0, value);
      check(value >= low && value <= op_count_model, $sformatf("OP_COUNT %0d read during traffic outside %0d to %0d", value, low, op_count_model));
      check(value >= previous, "OP_COUNT read went backwards");
      previous = value;
    end
    quiesce();
  endtask

  // clears that meet results which set the same bits
  task automatic flags_cleared_in_traffic();
    logic [31:0] value;
    stall_percent = 0;
    stall_kind = 0;
    send_percent = 100;
    traffic = 2;
    wait_core(50);
    repeat (8) begin
      control_write(8'h02, 32'hFFFF_FFFF);
    end
    quiesce();
    control_read(8'h02, flags_model, "FLAGS cleared in traffic");
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #200;
    core_rst_n = 1'b0;
    wait_core(cycles);
    #200;
    core_rst_n = 1'b1;
  endtask

  // core reset alone, while an access waits in the core and traffic runs
  task automatic core_reset_in_access();
    logic [31:0] value;
    int accesses_before;
    control_write(8'h01, 32'h0000_0081);
    stall_percent = 10;
    stall_kind = 0;
    send_percent = 80;
    traffic = 2;
    wait_core(50);
    accesses_before = accesses_done;
    fork
      control_access(1'b0, 8'h01, '0, value);
      begin
        wait (dut.u_control_port.request === 1'b1);
        @(posedge core_clk);
        core_reset_pulse(6);
      end
    join
    check(value === 32'd0, $sformatf("LANE_DISABLE read across a core reset %h, expected the reset value", value));
    check(accesses_done == accesses_before + 1, $sformatf("access across a core reset performed %0d times", accesses_done - accesses_before));
    lane_disable_model = '0;
    wait_core(100);
    quiesce();
    check_counters("after core reset");
  endtask

  // a core reset while ctl_ack is high pulls it low, and the access is not repeated
  task automatic core_reset_after_ack();
    int accesses_before;
    @(posedge ctrl_clk);
    #2000;
    ctl_req = 1'b1;
    ctl_write = 1'b0;
    ctl_addr = 8'h00;
    wait (ctl_ack === 1'b1);
    accesses_before = accesses_done;
    core_reset_pulse(3);
    repeat (4) @(posedge ctrl_clk);
    check(ctl_ack === 1'b0, "ctl_ack held low after a core reset");
    wait_core(100);
    check(ctl_ack === 1'b0 && accesses_done == accesses_before, "access repeated after a core reset");
    #2000;
    ctl_req = 1'b0;
    repeat (4) @(posedge ctrl_clk);
    control_read(8'h00, 32'h5646_4D41, "ID after a core reset that followed an acknowledge");
  endtask

  // control reset alone, with core traffic going on
  task automatic control_reset_in_access();
    logic [31:0] value;
    stall_percent = 10;
    stall_kind = 0;
    send_percent = 80;
    traffic = 2;
    @(posedge ctrl_clk);
    #2000;
    ctl_req = 1'b1;
    ctl_write = 1'b1;
    ctl_addr = 8'h02;
    ctl_wdata = 32'hFFFF_FFFF;
    wait (dut.u_control_port.request === 1'b1);
    @(posedge ctrl_clk);
    #1000;
    ctrl_rst_n = 1'b0;
    ctl_req = 1'b0;
    repeat (3) @(posedge ctrl_clk);
    check(ctl_ack === 1'b0, "ctl_ack low in a control reset");
    #1000;
    ctrl_rst_n = 1'b1;
    wait (dut.ctrl_reset_n === 1'b1);
    control_read(8'h00, 32'h5646_4D41, "ID in the first cycle after the control reset");
    wait_core(200);
    quiesce();
    check_counters("after control reset");
  endtask

  // an access and an operation in the first cycles after a core reset
  task automatic first_cycle_after_core_reset();
    logic [31:0] value;
    core_reset_pulse(4);
    wait (dut.core_reset_n === 1'b1);
    fork
      control_access(1'b0, 8'h00, '0, value);
      random_traffic(200, 0, 0, 100);
    join
    check(value === 32'h5646_4D41, "ID read in the first cycle after the core reset");
  endtask

  initial begin
    int timeout;
    for (int stage = 0; stage <= STAGES; stage++) begin
      pipe[stage] = -1;
    end
    repeat (4) @(posedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (dut.core_reset_n === 1'b1 && dut.ctrl_reset_n === 1'b1);
    wait_core(4);

    control_read(8'h00, 32'h5646_4D41, "ID");
    $display("FIGURE ctl_ack_cycles %0d", ack_latency);
    control_write(8'h01, 32'hFFFF_FFA5);
    control_read(8'h01, 32'h0000_00A5, "LANE_DISABLE");
    control_write(8'h01, 32'h0000_0000);
    control_write(8'h77, 32'h1234_5678);
    control_read(8'h77, 32'h0, "unused address");

    fill_accumulators();
    distance_sequences();
    review_sequences();
    check_counters("after directed sequences");

    random_traffic(1500, 0, 0, 100);
    random_traffic(1500, 20, 1, 100);
    random_traffic(1500, 20, 2, 100);
    random_traffic(1500, 8, 3, 100);
    random_traffic(1500, 15, 0, 70);
    check_counters("after random traffic");

    control_write(8'h02, 32'h0F0F_0F0F);
    control_read(8'h02, flags_model, "FLAGS after a clear");
    check((flags_model & 32'h0F0F_0F0F) == 32'd0, "FLAGS cleared while idle");
    flags_cleared_in_traffic();

    control_write(8'h01, 32'h0000_003C);
    random_traffic(800, 10, 0, 100);
    control_write(8'h01, 32'h0000_0000);
    random_traffic(300, 10, 0, 100);

    counter_read_in_traffic();
    core_reset_in_access();
    core_reset_after_ack();
    control_reset_in_access();
    first_cycle_after_core_reset();

    $display("FIGURE results %0d", results_seen);
    $display("FIGURE acc_word_checks %0d", acc_checks);
    for (int value = 0; value < 4; value++) begin
      $display("FIGURE selects_%0d loop %0d lo %0d hi %0d", value, select_counts[0][value], select_counts[1][value], select_counts[2][value]);
    end
    check(results_seen > 5000, "too few results");
    $display("checks: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000_000;
    $error("watchdog");
    $finish;
  end

endmodule
