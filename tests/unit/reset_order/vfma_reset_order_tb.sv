module vfma_reset_order_tb;

  localparam int LANES = 8;
  localparam int SHAPE_FMA = 0;
  localparam int SHAPE_DOT16 = 1;
  localparam int SHAPE_DOT8 = 2;
  localparam int KIND_NONE = 0;
  localparam int KIND_FMA = 1;
  localparam int KIND_DOT = 2;
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_INIT = 1;
  localparam int TRAFFIC_RANDOM = 2;
  localparam logic [1:0] SOURCE_C = 2'd0;
  localparam logic [1:0] SOURCE_ACC = 2'd1;
  localparam logic [1:0] SOURCE_PREVIOUS = 2'd2;
  localparam int SEND_PERCENT = 90;
  localparam int STALL_PERCENT = 6;
  localparam int STEER_LIMIT = 200;

  // FMA64 and dot products keep to words of their own, so that every stored value stays an exact integer
  localparam logic [5:0] FMA_WORDS [3] = '{6'd0, 6'd1, 6'd33};
  localparam logic [5:0] DOT_WORDS [2] = '{6'd2, 6'd34};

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
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic [4:0]   scan_out;

  vfma_cluster dut (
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
    .ctl_req    (1'b0),
    .ctl_write  (1'b0),
    .ctl_addr   (8'd0),
    .ctl_wdata  (32'd0),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (5'd0),
    .scan_out   (scan_out)
  );

  always #500ps core_clk = !core_clk;

  initial begin
    #3.7ns;
    forever #5ns ctrl_clk = !ctrl_clk;
  end

  // order of the falling reset
  // In silicon either the hazard logic or column_reset_n can take the falling reset one core edge before the other.
  // columns_late delays the fall of column_reset_n by one edge and columns_early the fall at the hazard logic, and
  // both rise as built. The stand-ins are loaded with nonblocking assignments at the core edge, as the design's flops
  // are, so that every flop that reads them sees the value from before the edge.
  string order;
  logic  reset_before = 1'b0;
  logic  columns_late_reset_n = 1'b0;

  always @(posedge core_clk) begin
    reset_before <= dut.core_reset_n;
    columns_late_reset_n <= dut.core_reset_n | reset_before;
  end

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "as_built";
    end
    case (order)
      "as_built": begin
      end
      "columns_late": begin
        force dut.column_reset_n = columns_late_reset_n;
      end
      "columns_early": begin
        force dut.u_hazard.rst_n = dut.core_reset_n | reset_before;
      end
      default: begin
        $fatal(1, "unknown order %s", order);
      end
    endcase
  end

  // floating-point encodings of small integers
  function automatic int top_bit(input int magnitude);
    return $clog2(magnitude + 1) - 1;
  endfunction

  function automatic logic [63:0] fp64_of(input int value);
    return $realtobits(real'(value));
  endfunction

  function automatic int fp64_value(input logic [63:0] bits);
    return $rtoi($bitstoreal(bits));
  endfunction

  function automatic logic [31:0] fp32_of(input int value);
    int magnitude;
    int top;
    if (value == 0) begin
      return '0;
    end
    magnitude = value < 0 ? -value : value;
    top = top_bit(magnitude);
    return {value < 0, 8'(top + 127), 23'(magnitude << (23 - top))};
  endfunction

  function automatic int fp32_value(input logic [31:0] bits);
    int exponent;
    int significand;
    int magnitude;
    if (bits[30:23] == 8'd0) begin
      return 0;
    end
    exponent = int'(bits[30:23]) - 127;
    significand = int'({1'b1, bits[22:0]});
    magnitude = exponent >= 23 ? significand << (exponent - 23) : significand >> (23 - exponent);
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic logic [15:0] fp16_of(input int value);
    int magnitude;
    int top;
    if (value == 0) begin
      return '0;
    end
    magnitude = value < 0 ? -value : value;
    top = top_bit(magnitude);
    return {value < 0, 5'(top + 15), 10'(magnitude << (10 - top))};
  endfunction

  function automatic logic [7:0] fp8_of(input int value, input logic e5m2);
    int magnitude;
    int top;
    if (value == 0) begin
      return '0;
    end
    magnitude = value < 0 ? -value : value;
    top = top_bit(magnitude);
    if (e5m2) begin
      return {value < 0, 5'(top + 15), 2'(magnitude << (2 - top))};
    end
    return {value < 0, 4'(top + 7), 3'(magnitude << (3 - top))};
  endfunction

  function automatic int signed_draw(input int limit);
    return int'($urandom_range(0, 2 * limit)) - limit;
  endfunction

  // accumulator words as the sent operations leave them, and as the macros hold them
  logic [63:0] model [LANES][64];
  logic [63:0] mirror [LANES][64];
  logic [63:0] previous [LANES];
  int          previous_kind [LANES];

  function automatic int stored_value(input logic [63:0] word, input bit dot, input logic half);
    return dot ? fp32_value(half ? word[63:32] : word[31:0]) : fp64_value(word);
  endfunction

  // one lane's products and their sum
  function automatic void draw_products(input int shape, input logic fmt_a, input logic fmt_b,
                                        output logic [63:0] a, output logic [63:0] b, output int sum);
    int left;
    int right;
    sum = 0;
    a = '0;
    b = '0;
    if (shape == SHAPE_FMA) begin
      left = signed_draw(8);
      right = signed_draw(8);
      a = fp64_of(left);
      b = fp64_of(right);
      sum = left * right;
    end else if (shape == SHAPE_DOT16) begin
      for (int term = 0; term < 4; term++) begin
        left = signed_draw(4);
        right = signed_draw(4);
        a[16*term +: 16] = fp16_of(left);
        b[16*term +: 16] = fp16_of(right);
        sum += left * right;
      end
    end else begin
      for (int term = 0; term < 8; term++) begin
        left = signed_draw(4);
        right = signed_draw(4);
        a[8*term +: 8] = fp8_of(left, fmt_a);
        b[8*term +: 8] = fp8_of(right, fmt_b);
        sum += left * right;
      end
    end
  endfunction

  // operation sent by the driver
  int       traffic = TRAFFIC_OFF;
  bit       ready_seen = 1'b0;
  bit       resync_needed = 1'b0;
  int       init_step = 0;
  int       quiet_cycles = 0;
  bit       stalls_on = 1'b0;
  int       stall_left = 0;

  function automatic logic [18:0] opcode_of(input int shape, input logic fmt_a, input logic fmt_b,
                                            input logic [2:0] rm, input logic neg_prod, input logic neg_add,
                                            input logic [1:0] source, input logic half, input logic acc_wb,
                                            input logic [5:0] address);
    return {address[4:0], address[5], acc_wb, half, source, neg_add, neg_prod, rm, fmt_b, fmt_a,
            shape == SHAPE_DOT8, shape != SHAPE_FMA};
  endfunction

  // every used word is written once from operand C before the resets begin
  function automatic int init_total();
    return $size(FMA_WORDS) + 2 * $size(DOT_WORDS);
  endfunction

  task automatic send_init(input int step);
    int           shape;
    logic [5:0]   address;
    logic         half;
    logic [511:0] c;
    int           value;
    if (step < $size(FMA_WORDS)) begin
      shape = SHAPE_FMA;
      address = FMA_WORDS[step];
      half = 1'b0;
    end else begin
      shape = SHAPE_DOT16;
      address = DOT_WORDS[(step - $size(FMA_WORDS)) / 2];
      half = (step - $size(FMA_WORDS)) % 2;
    end
    c = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      value = 10 * (lane + 1) + step + 1;
      if (shape == SHAPE_FMA) begin
        c[64*lane +: 64] = fp64_of(value);
        model[lane][address] = fp64_of(value);
        previous[lane] = fp64_of(value);
        previous_kind[lane] = KIND_FMA;
      end else begin
        c[64*lane + 32*half +: 32] = fp32_of(value);
        model[lane][address][32*half +: 32] = fp32_of(value);
        previous[lane] = half ? {fp32_of(value), 32'd0} : {32'd0, fp32_of(value)};
        previous_kind[lane] = KIND_DOT;
      end
    end
    op_valid <= 1'b1;
    op_lane_en <= 8'hff;
    op_opcode <= opcode_of(shape, 1'b0, 1'b0, 3'd0, 1'b0, 1'b0, SOURCE_C, half, 1'b1, address);
    op_a <= '0;
    op_b <= '0;
    op_c <= c;
  endtask

  // A lane's operands are drawn again until its result is neither zero nor the value of the word that it replaces,
  // so that every write changes its word. The addend is steered back toward zero to keep every sum exact.
  task automatic send_random();
    int           shape;
    logic [5:0]   address;
    logic         half;
    logic         acc_wb;
    logic [1:0]   source;
    logic         neg_prod;
    logic         neg_add;
    logic [2:0]   rm;
    logic         fmt_a;
    logic         fmt_b;
    logic [7:0]   lanes;
    logic [511:0] a;
    logic [511:0] b;
    logic [511:0] c;
    int           pick;
    bit           dot;
    bit           usable;

    pick = $urandom_range(0, 99);
    shape = pick < 40 ? SHAPE_FMA : pick < 70 ? SHAPE_DOT16 : SHAPE_DOT8;
    dot = shape != SHAPE_FMA;
    address = dot ? DOT_WORDS[$urandom_range(0, $size(DOT_WORDS) - 1)]
                  : FMA_WORDS[$urandom_range(0, $size(FMA_WORDS) - 1)];
    half = 1'($urandom_range(0, 1));
    acc_wb = $urandom_range(0, 99) < 90;
    neg_prod = 1'($urandom_range(0, 1));
    neg_add = 1'($urandom_range(0, 1));
    rm = 3'($urandom_range(0, 7));
    fmt_a = 1'($urandom_range(0, 1));
    fmt_b = 1'($urandom_range(0, 1));

    pick = $urandom_range(0, 99);
    lanes = pick < 55 ? 8'hff : pick < 90 ? 8'($urandom) : pick < 98 ? 8'(1 << $urandom_range(0, 7)) : 8'h00;

    pick = $urandom_range(0, 99);
    source = pick < 50 ? SOURCE_ACC : pick < 75 ? SOURCE_C : SOURCE_PREVIOUS;
    if (source == SOURCE_PREVIOUS) begin
      for (int lane = 0; lane < LANES; lane++) begin
        usable = previous_kind[lane] == KIND_NONE || previous_kind[lane] == (dot ? KIND_DOT : KIND_FMA);
        if (lanes[lane] && !usable) begin
          source = SOURCE_ACC;
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] lane_a;
      logic [63:0] lane_b;
      logic [63:0] lane_c;
      int          replaced;
      int          addend;
      int          sum;
      int          result;
      int          c_value;
      bit          found;

      replaced = stored_value(model[lane][address], dot, half);
      found = 1'b0;
      for (int attempt = 0; attempt < 200 && !found; attempt++) begin
        c_value = signed_draw(100);
        addend = source == SOURCE_ACC ? replaced
               : source == SOURCE_PREVIOUS ? stored_value(previous[lane], dot, half)
               : c_value;
        addend = neg_add ? -addend : addend;
        draw_products(shape, fmt_a, fmt_b, lane_a, lane_b, sum);
        sum = neg_prod ? -sum : sum;
        result = addend + sum;
        found = sum != 0 && result != 0 && !(acc_wb && result == replaced)
             && !(addend > STEER_LIMIT && sum > 0) && !(addend < -STEER_LIMIT && sum < 0);
      end
      if (!found) begin
        $fatal(1, "no operands found for lane %0d", lane);
      end

      if (dot) begin
        lane_c = {fp32_of(signed_draw(100)), fp32_of(signed_draw(100))};
        lane_c[32*half +: 32] = fp32_of(c_value);
      end else begin
        lane_c = fp64_of(c_value);
      end
      a[64*lane +: 64] = lane_a;
      b[64*lane +: 64] = lane_b;
      c[64*lane +: 64] = lane_c;

      if (lanes[lane]) begin
        if (dot) begin
          previous[lane] = half ? {fp32_of(result), 32'd0} : {32'd0, fp32_of(result)};
          previous_kind[lane] = KIND_DOT;
          if (acc_wb) begin
            model[lane][address][32*half +: 32] = fp32_of(result);
          end
        end else begin
          previous[lane] = fp64_of(result);
          previous_kind[lane] = KIND_FMA;
          if (acc_wb) begin
            model[lane][address] = fp64_of(result);
          end
        end
      end
    end

    op_valid <= 1'b1;
    op_lane_en <= lanes;
    op_opcode <= opcode_of(shape, fmt_a, fmt_b, rm, neg_prod, neg_add, source, half, acc_wb, address);
    op_a <= a;
    op_b <= b;
    op_c <= c;
  endtask

  // driver, sending only where op_ready was high in the cycle before
  // After a reset the words are taken from the macros as written, since the operations in flight were lost.
  always @(posedge core_clk) begin
    op_valid <= 1'b0;
    quiet_cycles++;
    if (traffic != TRAFFIC_OFF && core_rst_n && ready_seen) begin
      if (resync_needed) begin
        model = mirror;
        for (int lane = 0; lane < LANES; lane++) begin
          previous[lane] = '0;
          previous_kind[lane] = KIND_NONE;
        end
        resync_needed = 1'b0;
      end
      if (traffic == TRAFFIC_INIT) begin
        if (init_step < init_total()) begin
          send_init(init_step);
          init_step++;
        end
      end else if ($urandom_range(0, 99) < SEND_PERCENT) begin
        send_random();
      end
      quiet_cycles = 0;
    end
    if (traffic == TRAFFIC_OFF || !core_rst_n) begin
      quiet_cycles = 0;
    end
  end

  always @(negedge core_clk) begin
    ready_seen = op_ready;
  end

  // writeback stalls
  always @(posedge core_clk) begin
    if (stall_left > 0) begin
      stall_left--;
    end else if (stalls_on && $urandom_range(0, 99) < STALL_PERCENT) begin
      stall_left = $urandom_range(1, 4);
    end
    res_stall <= stall_left > 0;
  end

  // write checks, one per macro
  // Ports and macro pins are captured at the falling edge, when every register is settled, and a write is judged
  // at the falling edge after the macro's clock rose.
  bit judging = 1'b0;
  int lane_writes [LANES];
  int lane_faults [LANES];
  int lane_unchanged [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    wire        write_clock = dut.g_column[lane / 2].u_column.g_lane[lane % 2].u_acc_sram.u_macro.wclk;
    wire        write_enable = dut.g_column[lane / 2].u_column.g_lane[lane % 2].u_acc_sram.u_macro.wen_in;
    wire [5:0]  write_address = dut.g_column[lane / 2].u_column.g_lane[lane % 2].u_acc_sram.u_macro.waddr_in;
    wire [63:0] write_data = dut.g_column[lane / 2].u_column.g_lane[lane % 2].u_acc_sram.u_macro.wdata_in;
    wire [63:0] write_mask = dut.g_column[lane / 2].u_column.g_lane[lane % 2].u_acc_sram.u_macro.wmask_in;

    bit          clock_rose = 1'b0;
    logic        held_enable = 1'b0;
    logic [5:0]  held_address;
    logic [63:0] held_data;
    logic [63:0] held_mask;
    logic        held_valid = 1'b0;
    logic [63:0] held_result;
    logic        held_stall = 1'b0;
    logic        held_stall_before = 1'b0;

    function automatic void fault(input string what);
      lane_faults[lane]++;
      if (lane_faults[lane] <= 5) begin
        $display("%0t: lane %0d %s", $realtime, lane, what);
      end
    endfunction

    always @(posedge write_clock) begin
      clock_rose = 1'b1;
    end

    always @(negedge core_clk) begin
      logic [63:0] stored;
      if (judging && clock_rose) begin
        if (held_enable === 1'b1) begin
          lane_writes[lane]++;
          stored = mirror[lane][held_address];
          if (held_valid !== 1'b1) begin
            fault($sformatf("wrote word %0d with %h while res_valid was low", held_address, held_data & held_mask));
          end else if (held_stall_before !== 1'b0) begin
            fault($sformatf("wrote word %0d after a cycle with res_stall high", held_address));
          end else if ((held_data & held_mask) !== (held_result & held_mask)) begin
            fault($sformatf("wrote word %0d with %h where res_data showed %h", held_address,
                            held_data & held_mask, held_result & held_mask));
          end
          if ((stored & held_mask) === (held_data & held_mask)) begin
            lane_unchanged[lane]++;
          end
          mirror[lane][held_address] = (stored & ~held_mask) | (held_data & held_mask);
        end else if (held_enable !== 1'b0) begin
          fault("clocked the macro with an unknown write enable");
        end
      end
      clock_rose = 1'b0;

      held_enable = write_enable;
      held_address = write_address;
      held_data = write_data;
      held_mask = write_mask;
      held_valid = res_valid;
      held_result = res_data[64*lane +: 64];
      held_stall_before = held_stall;
      held_stall = res_stall;
    end
  end

  // resets that found a result with acc_wb entering RR at the hazard logic's first reset edge
  // The hazard's reset is sampled at the core edge like its own flops, because it falls at any point of a cycle.
  logic hazard_reset_n_sampled = 1'b0;
  logic hazard_reset_n_before = 1'b0;
  bit   entering_before = 1'b0;
  int   resets = 0;
  int   resets_met = 0;

  always @(posedge core_clk) begin
    hazard_reset_n_sampled <= dut.u_hazard.rst_n;
  end

  always @(negedge core_clk) begin
    bit entering;
    if (judging && !hazard_reset_n_sampled && hazard_reset_n_before && entering_before) begin
      resets_met++;
    end
    hazard_reset_n_before = hazard_reset_n_sampled;
    entering = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      entering |= (|dut.write_next[lane]) && !dut.column_stall[lane / 2];
    end
    entering_before = entering;
  end

  // prediction of every used word against the macros, at rest
  function automatic bit word_off(input int lane, input logic [5:0] address);
    return $isunknown(mirror[lane][address]) || model[lane][address] !== mirror[lane][address];
  endfunction

  function automatic int words_off();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (FMA_WORDS[index]) begin
        count += word_off(lane, FMA_WORDS[index]);
      end
      foreach (DOT_WORDS[index]) begin
        count += word_off(lane, DOT_WORDS[index]);
      end
    end
    return count;
  endfunction

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (op_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        $error("op_ready stayed low for %0d cycles", limit);
        $finish;
      end
    end
  endtask

  task automatic drain();
    traffic = TRAFFIC_OFF;
    stalls_on = 1'b0;
    repeat (40) @(posedge core_clk);
  endtask

  // run
  int reset_total;
  int off_at_start;
  int off_at_end;

  initial begin
    int gap;
    int offset;
    int hold;
    int writes;
    int faults;
    int unchanged;
    bit passed;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("resets=%d", reset_total)) begin
      reset_total = 300;
    end

    #52.3ns;
    ctrl_rst_n = 1'b1;
    #4.1ns;
    core_rst_n = 1'b1;
    judging = 1'b1;
    wait_ready(20);

    traffic = TRAFFIC_INIT;
    wait (init_step == init_total());
    drain();
    off_at_start = words_off();

    traffic = TRAFFIC_RANDOM;
    stalls_on = 1'b1;
    for (int count = 0; count < reset_total; count++) begin
      gap = $urandom_range(0, 9) == 0 ? $urandom_range(2, 12) : $urandom_range(14, 60);
      repeat (gap) @(posedge core_clk);
      offset = $urandom_range(0, 3) == 0 ? $urandom_range(900, 990) : $urandom_range(10, 990);
      if (offset == 500) begin
        offset = 510;
      end
      hold = $urandom_range(1, 6);
      #(offset * 1ps);
      core_rst_n = 1'b0;
      resync_needed = 1'b1;
      resets++;
      #(hold * 1ns);
      core_rst_n = 1'b1;
    end

    wait_ready(20);
    repeat (60) @(posedge core_clk);
    drain();
    off_at_end = words_off();

    writes = 0;
    faults = 0;
    unchanged = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      writes += lane_writes[lane];
      faults += lane_faults[lane];
      unchanged += lane_unchanged[lane];
    end

    passed = 1'b1;
    if (resync_needed) begin
      $display("no operation was sent after the last reset");
      passed = 1'b0;
    end
    if (off_at_start != 0 || off_at_end != 0) begin
      $display("%0d words at rest differ from the prediction", off_at_start + off_at_end);
      passed = 1'b0;
    end
    if (unchanged != 0) begin
      $display("%0d writes left their word unchanged", unchanged);
      passed = 1'b0;
    end
    if (writes == 0 || resets_met == 0) begin
      $display("the traffic did not reach the case: %0d writes, %0d resets met", writes, resets_met);
      passed = 1'b0;
    end
    passed &= faults == 0;

    $display("reset_order %s: %0d writes, %0d resets, %0d resets met a result entering RR, %0d faults",
             order, writes, resets, resets_met, faults);
    if (passed) begin
      $display("PASS");
    end else begin
      $error("reset_order %s failed", order);
      $display("FAIL");
    end
    $finish;
  end

  // watchdog
  always @(posedge core_clk) begin
    if (quiet_cycles > 200) begin
      $error("no operation could be sent for 200 cycles");
      $display("FAIL");
      $finish;
    end
  end

endmodule
