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
    int               waited;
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
  logic [31:0] flags_model = '0;
  logic [31:0] op_count_model = '0;
  logic [31:0] stall_count_model = '0;
  int      results_seen = 0;
  int      acc_checks = 0;
  int      select_counts[3][4];
  int      wait_cycles = 0;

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

  // newest write issued before the slot that counts for this lane and half, or -1
  function automatic int newest_writer(input logic [18:0] opcode, input longint slot, input int lane, input int part);
    int key;
    key = key_of(opcode, lane, part);
    for (int index = writers[key].size() - 1; index >= 0; index--) begin
      int writer;
      writer = writers[key][index];
      if (ops[writer].lost || slot - ops[writer].slot <= 0) begin
        continue;
      end
      return writer;
    end
    return -1;
  endfunction

  function automatic int newest_enabled(input longint slot, input int lane);
    for (int index = enabled_ops[lane].size() - 1; index >= 0; index--) begin
      int writer;
      writer = enabled_ops[lane][index];
      if (slot - ops[writer].slot <= 0) begin
        continue;
      end
      return writer;
    end
    return -1;
  endfunction

  function automatic int acc_writer(input int reader, input int lane, input int part);
    return newest_writer(ops[reader].opcode, ops[reader].slot, lane, part);
  endfunction

  function automatic int previous_writer(input int reader, input int lane);
    return newest_enabled(ops[reader].slot, lane);
  endfunction

  // whether the operation in IR must wait there in this cycle, searched over its raw lane enables
  function automatic bit waits_in_ir(input int reader);
    longint slot;
    logic [1:0] reads;
    logic [1:0] source;
    if (reader < 0) begin
      return 1'b0;
    end
    slot = slot_counter + 1;
    reads = reads_of(ops[reader].opcode);
    source = ops[reader].opcode[10:9];
    for (int lane = 0; lane < 8; lane++) begin
      if (!ops[reader].lane_en[lane]) begin
        continue;
      end
      for (int part = 0; part < 2; part++) begin
        int writer;
        writer = -1;
        if (source == 2'd1 && reads[part]) begin
          writer = newest_writer(ops[reader].opcode, slot, lane, part);
        end else if (source == 2'd2 && part == 0) begin
          writer = newest_enabled(slot, lane);
        end
        if (writer >= 0 && slot - ops[writer].slot <= 2 && !same_shape(ops[writer].opcode, ops[reader].opcode)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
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
          if (distance <= 2 && ops[reader].enable[lane]) begin
            check(same_shape(ops[writer].opcode, ops[reader].opcode),
                  $sformatf("op %0d issued at distance %0d from op %0d of the other shape", reader, distance, writer));
          end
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
        if (distance <= 2 && ops[reader].enable[lane]) begin
          check(same_shape(ops[writer].opcode, ops[reader].opcode),
                $sformatf("op %0d took the previous result at distance %0d from op %0d of the other shape", reader, distance, writer));
        end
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
    ops[reader].enable = ops[reader].lane_en & ~dut.u_control_registers.lane_disable;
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
    if (dut.u_hazard.ir_wait === waits_in_ir(ir_op)) begin
      passed++;
    end else begin
      fail($sformatf("IR wait %b, expected %b for op %0d", dut.u_hazard.ir_wait, waits_in_ir(ir_op), ir_op));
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
        bit waiting;
        if (pipe[STAGES-1] >= 0) begin
          check(dut.out_valid === ops[pipe[STAGES-1]].enable, "lane out_valid");
          ops[pipe[STAGES-1]].result = dut.out_result;
          ops[pipe[STAGES-1]].flags = dut.out_flags;
        end
        for (int stage = STAGES; stage > 1; stage--) begin
          pipe[stage] = pipe[stage - 1];
        end
        waiting = waits_in_ir(ir_op);
        pipe[1] = waiting ? -1 : ir_op;
        slot_counter++;
        if (waiting) begin
          wait_cycles++;
          ops[ir_op].waited++;
          check(ops[ir_op].waited <= 2, $sformatf("op %0d waits in IR for more than two cycles", ir_op));
          if (op_valid) begin
            queue_ops.push_back(ops.size() - 1);
          end
        end else begin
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
        end
      end else if (op_valid) begin
        queue_ops.push_back(ops.size() - 1);
      end
      check(queue_ops.size() <= QUEUE_DEPTH, "queue overflow under the send rule");
      stall_model = res_stall;
      ready_model = !res_stall && queue_ops.size() == 0 && !waits_in_ir(ir_op);
    end
    ready_before = ready_seen;
    ready_seen = op_ready === 1'b1;
    #(INPUT_DELAY);
    drive_next();
  end

  // control port
  int accesses_done = 0;

  always @(posedge core_clk) begin
    if (dut.u_control_registers.access === 1'b1) begin
      accesses_done++;
    end
  end

  // handshake rules, sampled as the port samples them, at each ctrl_clk edge
  longint ctrl_cycle = 0;
  longint request_cycle = -1;
  bit     request_before = 1'b0;
  bit     ack_before = 1'b0;
  int     ack_cycles[$];

  always @(posedge ctrl_clk) begin
    ctrl_cycle++;
    if (ctl_req === 1'b1 && !request_before) begin
      request_cycle = ctrl_cycle;
    end
    if (ctl_ack === 1'b1 && !ack_before) begin
      ack_cycles.push_back(int'(ctrl_cycle - request_cycle));
      check(core_rst_n === 1'b1, "ctl_ack rose while the core was in reset");
    end
    if (ctl_ack === 1'b0 && ack_before && dut.ctrl_reset_n === 1'b1) begin
      check(!request_before, "ctl_ack fell while ctl_req was high");
    end
    request_before = ctl_req === 1'b1;
    ack_before = ctl_ack === 1'b1;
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
    wait_core(100);
    quiesce();
    check_counters("after core reset");
  endtask

  // An acknowledged write whose address and data change before ctl_req falls must not be done again after a core
  // reset.
  task automatic core_reset_after_ack();
    int accesses_before;
    bit ack_dropped;
    bit reset_over;
    control_write(8'h01, 32'h0000_0000);
    @(posedge ctrl_clk);
    #2000;
    ctl_req = 1'b1;
    ctl_write = 1'b1;
    ctl_addr = 8'h04;
    ctl_wdata = 32'h0000_0011;
    wait (ctl_ack === 1'b1);
    accesses_before = accesses_done;
    @(posedge ctrl_clk);
    #2000;
    ctl_addr = 8'h01;
    ctl_wdata = 32'h0000_00EE;
    ack_dropped = 1'b0;
    reset_over = 1'b0;
    fork
      begin
        core_reset_pulse(5);
        wait (dut.core_reset_n === 1'b1);
        wait_core(200);
        reset_over = 1'b1;
      end
      begin
        while (!reset_over) begin
          @(posedge ctrl_clk);
          ack_dropped |= ctl_ack !== 1'b1;
        end
      end
    join
    check(!ack_dropped && ctl_ack === 1'b1, "ctl_ack held high through a core reset while ctl_req stays high");
    check(accesses_done == accesses_before, $sformatf("acknowledged access done %0d more times after a core reset", accesses_done - accesses_before));
    check(dut.u_control_registers.lane_disable === 8'h00, "LANE_DISABLE written by a repeated access");
    #2000;
    ctl_req = 1'b0;
    @(posedge ctrl_clk);
    @(posedge ctrl_clk);
    check(ctl_ack === 1'b0, "ctl_ack falls one cycle after ctl_req");
    repeat (4) @(posedge ctrl_clk);
    control_read(8'h01, 32'h0000_0000, "LANE_DISABLE after a core reset that followed an acknowledge");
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

  // the wait that IR will hold in the next cycle
  logic next_wait;
  assign next_wait = dut.u_hazard.held_wait | (dut.u_hazard.pins_to_ir & dut.u_hazard.pins_wait);

  // the send rule never overfills the queue
  assert property (@(posedge core_clk) disable iff (dut.core_reset_n !== 1'b1)
                   !(dut.u_queue.push && (&dut.u_queue.queue_valid) && !dut.u_queue.pop))
    else fail("operation pushed into a full queue");

  // requesters at the two speeds that the port's budgets allow
  // The fast one answers ctl_ack within the cycle in which it sees it, the registered one a cycle later.
  int fast_requests = 0;
  int registered_requests = 0;

  always @(negedge ctrl_clk) begin
    if (fast_requests > 0) begin
      if (ctl_req === 1'b1 && ctl_ack === 1'b1) begin
        ctl_req = 1'b0;
        fast_requests--;
      end else if (ctl_req === 1'b0 && ctl_ack === 1'b0) begin
        ctl_req = 1'b1;
        ctl_write = 1'b0;
        ctl_addr = 8'h00;
      end
    end
  end

  always @(posedge ctrl_clk) begin
    bit ack_seen;
    if (registered_requests > 0) begin
      ack_seen = ctl_ack === 1'b1;
      #2000;
      if (ctl_req === 1'b1 && ack_seen) begin
        ctl_req = 1'b0;
        registered_requests--;
      end else if (ctl_req === 1'b0 && !ack_seen) begin
        ctl_req = 1'b1;
        ctl_write = 1'b0;
        ctl_addr = 8'h00;
      end
    end
  end

  function automatic string cycle_list(input int first, input int count);
    string text;
    text = "";
    for (int index = first; index < first + count; index++) begin
      text = {text, $sformatf(" %0d", ack_cycles[index])};
    end
    return text;
  endfunction

  // ctl_ack cycles after the first cycle of ctl_req, at rest and back to back
  task automatic handshake_timing();
    int first;
    int accesses_before;
    repeat (12) @(posedge ctrl_clk);
    accesses_before = accesses_done;
    first = ack_cycles.size();
    fast_requests = 8;
    wait (fast_requests == 0);
    repeat (12) @(posedge ctrl_clk);
    registered_requests = 8;
    wait (registered_requests == 0);
    repeat (12) @(posedge ctrl_clk);
    check(accesses_done == accesses_before + 16, "handshake timing accesses done once each");
    $display("FIGURE ctl_ack_cycles_fast%s", cycle_list(first, 8));
    $display("FIGURE ctl_ack_cycles_registered%s", cycle_list(first + 8, 8));
    check(ack_cycles[first] == 4 && ack_cycles[first + 8] == 4, "ctl_ack 4 cycles after a request at rest");
    for (int index = 1; index < 8; index++) begin
      check(ack_cycles[first + index] inside {5, 6}, "ctl_ack 5 or 6 cycles after a fast back-to-back request");
      check(ack_cycles[first + 8 + index] == 4, "ctl_ack 4 cycles after a registered back-to-back request");
    end
  endtask

  // directed operations with values that follow from the numerics alone
  typedef struct {
    int               position;
    logic [7:0][63:0] word;
    string            what;
  } result_check_t;

  typedef struct {
    int    reader;
    int    writer;
    int    distance;
    string what;
  } distance_check_t;

  result_check_t   result_checks[$];
  distance_check_t distance_checks[$];
  int              positions = 0;

  localparam logic [63:0] FP16_ONES = 64'h3C00_3C00_3C00_3C00;
  localparam logic [31:0] FP32_HALF = 32'h3F00_0000;
  localparam logic [31:0] FP32_FOUR = 32'h4080_0000;
  localparam logic [31:0] FP32_FOUR_HALF = 32'h4090_0000;

  function automatic logic [7:0][63:0] lane_words(input logic [31:0] high, input logic [31:0] low);
    logic [7:0][63:0] words;
    for (int lane = 0; lane < 8; lane++) begin
      words[lane] = {high | 32'(lane << 4), low | 32'(lane << 4)};
    end
    return words;
  endfunction

  function automatic logic [7:0][63:0] halves(input logic [7:0][63:0] words, input bit keep_high, input bit keep_low);
    logic [7:0][63:0] kept;
    for (int lane = 0; lane < 8; lane++) begin
      kept[lane] = {keep_high ? words[lane][63:32] : 32'd0, keep_low ? words[lane][31:0] : 32'd0};
    end
    return kept;
  endfunction

  function automatic logic [7:0][63:0] same_words(input logic [63:0] word);
    logic [7:0][63:0] words;
    for (int lane = 0; lane < 8; lane++) begin
      words[lane] = word;
    end
    return words;
  endfunction

  // an operation with its other opcode fields zero: RNE, DOT16, no negation
  function automatic op_t exact_op(input logic [7:0] lane_en, input bit dot, input bit half, input logic [1:0] source,
                                   input bit acc_wb, input logic [4:0] index, input logic [63:0] a,
                                   input logic [63:0] b, input logic [7:0][63:0] c);
    op_t op;
    op = '0;
    op.lane_en = lane_en;
    op.opcode[0] = dot;
    op.opcode[10:9] = source;
    op.opcode[11] = half;
    op.opcode[12] = acc_wb;
    op.opcode[18:14] = index;
    for (int lane = 0; lane < 8; lane++) begin
      op.a[64*lane +: 64] = a;
      op.b[64*lane +: 64] = b;
      op.c[64*lane +: 64] = c[lane];
    end
    return op;
  endfunction

  function automatic int send(input op_t op);
    script.push_back(op);
    positions++;
    return positions - 1;
  endfunction

  task automatic gaps(input int count);
    for (int gap = 0; gap < count; gap++) begin
      script.push_back(gap_item());
    end
  endtask

  // FMA64 0 x 0 + c returns c exactly, and so does a dot product of zeros with a normal addend
  function automatic int copy_fma(input logic [1:0] source, input bit acc_wb, input logic [4:0] index,
                                  input logic [7:0][63:0] c, input logic [7:0][63:0] expected, input string what);
    int position;
    position = send(exact_op(8'hFF, 1'b0, 1'b0, source, acc_wb, index, 64'd0, 64'd0, c));
    result_checks.push_back('{position, expected, what});
    return position;
  endfunction

  function automatic int copy_dot(input bit half, input logic [1:0] source, input bit acc_wb, input logic [4:0] index,
                                  input logic [7:0][63:0] expected, input string what);
    int position;
    position = send(exact_op(8'hFF, 1'b1, half, source, acc_wb, index, 64'd0, 64'd0, '0));
    result_checks.push_back('{position, expected, what});
    return position;
  endfunction

  // four products of 1.0 and an addend of 0.5 in operand C give 4.5
  function automatic int four_half_dot(input bit half, input bit acc_wb, input logic [4:0] index, input string what);
    int position;
    position = send(exact_op(8'hFF, 1'b1, half, 2'd0, acc_wb, index, FP16_ONES, FP16_ONES, same_words({FP32_HALF, FP32_HALF})));
    result_checks.push_back('{position, halves(same_words({FP32_FOUR_HALF, FP32_FOUR_HALF}), half, !half), what});
    return position;
  endfunction

  function automatic void expect_distance(input int reader, input int writer, input int distance, input string what);
    distance_checks.push_back('{reader, writer, distance, what});
  endfunction

  task automatic check_directed(input int base);
    foreach (result_checks[index]) begin
      int op;
      op = base + result_checks[index].position;
      for (int lane = 0; lane < 8; lane++) begin
        logic [63:0] expected;
        expected = ops[op].enable[lane] ? result_checks[index].word[lane] : 64'd0;
        if (ops[op].result[lane] === expected && ops[op].flags[lane] === 4'd0) begin
          passed++;
        end else begin
          fail($sformatf("%s: op %0d lane %0d result %h flags %b, expected %h", result_checks[index].what, op, lane,
                         ops[op].result[lane], ops[op].flags[lane], expected));
        end
      end
    end
    foreach (distance_checks[index]) begin
      longint distance;
      distance = ops[base + distance_checks[index].reader].slot - ops[base + distance_checks[index].writer].slot;
      check(distance == distance_checks[index].distance, $sformatf("%s: issued at distance %0d, expected %0d",
                                                                    distance_checks[index].what, distance, distance_checks[index].distance));
    end
    result_checks.delete();
    distance_checks.delete();
    positions = 0;
  endtask

  // dependences of the other shape at distances 1 and 2, with values
  task automatic cross_shape_sequences();
    logic [7:0][63:0] first_word;
    logic [7:0][63:0] second_word;
    logic [7:0][63:0] third_word;
    int base;
    int writer;
    int reader;
    base = ops.size();
    first_word = lane_words(32'h4010_0000, 32'h3FC0_0000);
    second_word = lane_words(32'h4020_0000, 32'h3FA0_0000);
    third_word = lane_words(32'h4030_0000, 32'h3F90_0000);

    // DOT16 into the upper half of accumulator 5, then FMA64 reading the whole word
    for (int distance = 1; distance <= 2; distance++) begin
      void'(copy_fma(2'd0, 1'b1, 5'd5, first_word, first_word, "FMA64 writing accumulator 5"));
      gaps(10);
      writer = four_half_dot(1'b1, 1'b1, 5'd5, "DOT16 into the upper half of accumulator 5");
      gaps(distance - 1);
      reader = copy_fma(2'd1, 1'b0, 5'd5, '0, halves(first_word, 1'b0, 1'b1) | same_words({FP32_FOUR_HALF, 32'd0}),
                        $sformatf("FMA64 reading accumulator 5 sent at distance %0d after a DOT16", distance));
      expect_distance(reader, writer, 3, $sformatf("FMA64 behind a DOT16 write sent at distance %0d", distance));
      gaps(10);
    end

    // FMA64 into accumulator 6, then dot products reading one half
    for (int distance = 1; distance <= 2; distance++) begin
      for (int half = 0; half < 2; half++) begin
        writer = copy_fma(2'd0, 1'b1, 5'd6, second_word, second_word, "FMA64 writing accumulator 6");
        gaps(distance - 1);
        reader = copy_dot(half[0], 2'd1, 1'b0, 5'd6, halves(second_word, half[0], !half[0]),
                          $sformatf("DOT16 reading half %0d of accumulator 6 at distance %0d after an FMA64", half, distance));
        expect_distance(reader, writer, 3, $sformatf("DOT16 behind an FMA64 write sent at distance %0d", distance));
        gaps(10);
      end
    end

    // previous result across shapes
    for (int half = 0; half < 2; half++) begin
      writer = copy_fma(2'd0, 1'b0, 5'd0, third_word, third_word, "FMA64 result");
      reader = copy_dot(half[0], 2'd2, 1'b0, 5'd0, halves(third_word, half[0], !half[0]), "DOT16 taking an FMA64 previous result");
      expect_distance(reader, writer, 3, "DOT16 behind an FMA64 previous result");
      gaps(10);
    end
    writer = four_half_dot(1'b1, 1'b0, 5'd0, "DOT16 result");
    reader = copy_fma(2'd2, 1'b0, 5'd0, '0, same_words({FP32_FOUR_HALF, 32'd0}), "FMA64 taking a DOT16 previous result");
    expect_distance(reader, writer, 3, "FMA64 behind a DOT16 previous result");
    gaps(10);

    // dot products of different halves: no wait on an accumulator, a wait on the previous result
    void'(copy_fma(2'd0, 1'b1, 5'd7, first_word, first_word, "FMA64 writing accumulator 7"));
    gaps(10);
    writer = four_half_dot(1'b0, 1'b1, 5'd7, "DOT16 into the lower half of accumulator 7");
    reader = copy_dot(1'b1, 2'd1, 1'b0, 5'd7, halves(first_word, 1'b1, 1'b0), "DOT16 reading the other half of accumulator 7");
    expect_distance(reader, writer, 1, "DOT16 behind a DOT16 write of the other half");
    gaps(10);
    writer = four_half_dot(1'b0, 1'b0, 5'd0, "DOT16 result in the lower half");
    reader = send(exact_op(8'hFF, 1'b1, 1'b1, 2'd2, 1'b0, 5'd0, FP16_ONES, FP16_ONES, '0));
    result_checks.push_back('{reader, same_words({FP32_FOUR, 32'd0}), "DOT16 taking the other half of a DOT16 previous result"});
    expect_distance(reader, writer, 3, "DOT16 behind a DOT16 previous result of the other half");
    gaps(10);

    // a newer write of the same shape at distance 1 hides an older one of the other shape, lane by lane
    void'(four_half_dot(1'b1, 1'b1, 5'd13, "DOT16 into the upper half of accumulator 13"));
    writer = copy_fma(2'd0, 1'b1, 5'd13, third_word, third_word, "FMA64 over accumulator 13");
    reader = copy_fma(2'd1, 1'b0, 5'd13, '0, third_word, "FMA64 reading accumulator 13 behind both");
    expect_distance(reader, writer, 1, "FMA64 behind an FMA64 that hides a DOT16");
    gaps(10);
    void'(copy_fma(2'd0, 1'b1, 5'd13, first_word, first_word, "FMA64 writing accumulator 13"));
    writer = four_half_dot(1'b1, 1'b1, 5'd13, "DOT16 over the upper half of accumulator 13");
    reader = copy_dot(1'b1, 2'd1, 1'b0, 5'd13, same_words({FP32_FOUR_HALF, 32'd0}), "DOT16 reading the upper half behind both");
    expect_distance(reader, writer, 1, "DOT16 behind a DOT16 that hides an FMA64");
    gaps(10);
    void'(four_half_dot(1'b1, 1'b0, 5'd0, "DOT16 result"));
    writer = copy_fma(2'd0, 1'b0, 5'd0, second_word, second_word, "FMA64 result");
    reader = copy_fma(2'd2, 1'b0, 5'd0, '0, second_word, "FMA64 taking the previous result behind both");
    expect_distance(reader, writer, 1, "FMA64 behind an FMA64 previous result that hides a DOT16");
    gaps(10);
    writer = four_half_dot(1'b1, 1'b1, 5'd14, "DOT16 into the upper half of accumulator 14 in every lane");
    void'(send(exact_op(8'h0F, 1'b0, 1'b0, 2'd0, 1'b1, 5'd14, 64'd0, 64'd0, second_word)));
    reader = send(exact_op(8'hFF, 1'b0, 1'b0, 2'd1, 1'b0, 5'd14, 64'd0, 64'd0, '0));
    expect_distance(reader, writer, 3, "FMA64 behind an FMA64 in lanes 0 to 3 and a DOT16 in all lanes");
    gaps(10);

    // back-to-back waits, sent at full rate: each copies accumulator 9 onto itself
    void'(copy_fma(2'd0, 1'b1, 5'd9, second_word, second_word, "FMA64 writing accumulator 9"));
    gaps(10);
    writer = copy_dot(1'b1, 2'd1, 1'b1, 5'd9, halves(second_word, 1'b1, 1'b0), "DOT16 in a chain of waits");
    for (int step = 0; step < 5; step++) begin
      reader = copy_fma(2'd1, 1'b1, 5'd9, '0, second_word, "FMA64 in a chain of waits");
      expect_distance(reader, writer, 3, "FMA64 in a chain of waits");
      writer = copy_dot(1'b1, 2'd1, 1'b1, 5'd9, halves(second_word, 1'b1, 1'b0), "DOT16 in a chain of waits");
      expect_distance(writer, reader, 3, "DOT16 in a chain of waits");
    end
    for (int step = 0; step < 4; step++) begin
      void'(copy_fma(2'd0, 1'b0, 5'd0, third_word, third_word, "independent FMA64 behind the chain"));
    end
    gaps(10);
    run_script();
    check_directed(base);
  endtask

  // LANE_DISABLE changes under dense traffic, so that operations meet writes issued under another mask
  task automatic lane_disable_in_traffic();
    stall_percent = 5;
    stall_kind = 0;
    send_percent = 100;
    traffic = 2;
    repeat (150) begin
      control_write(8'h01, $urandom);
    end
    control_write(8'h01, 32'h0000_0000);
    quiesce();
  endtask

  // The write to LANE_DISABLE lands between a DOT16's issue and the FMA64 at the pins that depends on it. The FMA64
  // waits for the lane that is disabled by then, since the wait follows op_lane_en alone.
  task automatic lane_disable_meets_pins();
    op_t writer;
    op_t reader;
    int  base;
    writer = exact_op(8'hFF, 1'b1, 1'b1, 2'd0, 1'b1, 5'd15, FP16_ONES, FP16_ONES, same_words({FP32_HALF, FP32_HALF}));
    reader = exact_op(8'h01, 1'b0, 1'b0, 2'd1, 1'b0, 5'd15, 64'd0, 64'd0, '0);
    base = ops.size();
    fork
      control_write(8'h01, 32'h0000_0001);
      begin
        wait (dut.u_control_registers.take === 1'b1);
        #(INPUT_DELAY + 10);
        check(op_ready === 1'b1, "op_ready high before the directed send");
        op_valid = 1'b1;
        op_lane_en = writer.lane_en;
        op_opcode = writer.opcode;
        op_a = writer.a;
        op_b = writer.b;
        op_c = writer.c;
        @(posedge core_clk);
        @(posedge core_clk);
        #(INPUT_DELAY + 10);
        op_valid = 1'b1;
        op_lane_en = reader.lane_en;
        op_opcode = reader.opcode;
        op_a = reader.a;
        op_b = reader.b;
        op_c = reader.c;
      end
    join
    wait_core(20);
    check(ops.size() == base + 2, "two directed operations sent");
    check(ops[base + 1].slot - ops[base].slot == 3, $sformatf("FMA64 issued at distance %0d from a DOT16 in a lane disabled meanwhile",
                                                             ops[base + 1].slot - ops[base].slot));
    check(ops[base + 1].enable == 8'h00, "LANE_DISABLE applies to the operation at the pins");
    control_write(8'h01, 32'h0000_0000);
  endtask

  // The same with the FMA64 held in the queue by a stall, during which LANE_DISABLE changes, and an independent FMA64
  // between the two.
  task automatic lane_disable_meets_head();
    op_t writer;
    op_t between;
    op_t reader;
    int  base;
    writer = exact_op(8'hFF, 1'b1, 1'b1, 2'd0, 1'b1, 5'd15, FP16_ONES, FP16_ONES, same_words({FP32_HALF, FP32_HALF}));
    between = exact_op(8'hFF, 1'b0, 1'b0, 2'd0, 1'b0, 5'd0, 64'd0, 64'd0, '0);
    reader = exact_op(8'h01, 1'b0, 1'b0, 2'd1, 1'b0, 5'd15, 64'd0, 64'd0, '0);
    base = ops.size();
    @(posedge core_clk);
    #(INPUT_DELAY + 10);
    check(op_ready === 1'b1, "op_ready high before the directed send");
    op_valid = 1'b1;
    op_lane_en = writer.lane_en;
    op_opcode = writer.opcode;
    op_a = writer.a;
    op_b = writer.b;
    op_c = writer.c;
    @(posedge core_clk);
    #(INPUT_DELAY + 10);
    op_valid = 1'b1;
    op_lane_en = between.lane_en;
    op_opcode = between.opcode;
    op_a = between.a;
    op_b = between.b;
    op_c = between.c;
    res_stall = 1'b1;
    stall_remaining = 400;
    @(posedge core_clk);
    #(INPUT_DELAY + 10);
    op_valid = 1'b1;
    op_lane_en = reader.lane_en;
    op_opcode = reader.opcode;
    op_a = reader.a;
    op_b = reader.b;
    op_c = reader.c;
    control_write(8'h01, 32'h0000_0001);
    stall_remaining = 0;
    wait_core(20);
    check(ops.size() == base + 3, "three directed operations sent");
    check(ops[base + 2].slot - ops[base].slot == 3, $sformatf("FMA64 from the queue issued at distance %0d from a DOT16 in a lane disabled meanwhile",
                                                             ops[base + 2].slot - ops[base].slot));
    control_write(8'h01, 32'h0000_0000);
  endtask

  // a stall in the middle of a wait, and a stall from the first cycle of a wait in which LANE_DISABLE changes
  task automatic waits_with_stalls();
    logic [7:0][63:0] word;
    int base;
    int writer;
    int reader;
    word = lane_words(32'h4050_0000, 32'h3FB0_0000);
    for (int kind = 0; kind < 2; kind++) begin
      base = ops.size();
      void'(copy_fma(2'd0, 1'b1, 5'd12, word, word, "FMA64 writing accumulator 12"));
      gaps(10);
      writer = four_half_dot(1'b1, 1'b1, 5'd12, "DOT16 into the upper half of accumulator 12");
      if (kind == 0) begin
        reader = copy_fma(2'd1, 1'b0, 5'd12, '0, halves(word, 1'b0, 1'b1) | same_words({FP32_FOUR_HALF, 32'd0}),
                          "FMA64 that waits across a stall");
      end else begin
        reader = send(exact_op(8'hFF, 1'b0, 1'b0, 2'd1, 1'b0, 5'd12, 64'd0, 64'd0, '0));
      end
      void'(copy_fma(2'd0, 1'b0, 5'd0, word, word, "FMA64 behind a waiting operation"));
      expect_distance(reader, writer, 3, kind == 0 ? "FMA64 that waits across a stall" : "FMA64 that waits across a LANE_DISABLE write");
      gaps(10);
      fork
        run_script();
        begin
          fork
            wait (kind == 0 ? dut.u_hazard.ir_wait === 1'b1 : next_wait === 1'b1);
            wait_core(100);
          join_any
          disable fork;
          check(next_wait === 1'b1, "directed operation waits in IR");
          if (kind == 0) begin
            stall_remaining = 3;
          end else begin
            res_stall = 1'b1;
            stall_remaining = 400;
            control_write(8'h01, 32'h0000_00FF);
            stall_remaining = 0;
          end
        end
      join
      if (kind == 1) begin
        check(ops[base + reader].enable == 8'h00, "LANE_DISABLE written while the operation waited applies to it");
        control_write(8'h01, 32'h0000_0000);
      end
      check_directed(base);
    end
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
    control_write(8'h01, 32'hFFFF_FFA5);
    control_read(8'h01, 32'h0000_00A5, "LANE_DISABLE");
    control_write(8'h01, 32'h0000_0000);
    control_write(8'h77, 32'h1234_5678);
    control_read(8'h77, 32'h0, "unused address");

    handshake_timing();

    fill_accumulators();
    distance_sequences();
    review_sequences();
    cross_shape_sequences();
    waits_with_stalls();
    lane_disable_meets_pins();
    lane_disable_meets_head();
    lane_disable_in_traffic();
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
    $display("FIGURE wait_cycles %0d", wait_cycles);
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
