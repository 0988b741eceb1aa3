module vfma_lane_tb;

  localparam int MAX_SLOTS = 65536;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // stimulus, one line per issue slot
  logic [3:0]  slot_kind [MAX_SLOTS];
  logic        slot_valid [MAX_SLOTS];
  logic [9:0]  slot_control [MAX_SLOTS];
  logic [5:0]  slot_selects [MAX_SLOTS];
  logic [63:0] slot_a [MAX_SLOTS];
  logic [63:0] slot_b [MAX_SLOTS];
  logic [63:0] slot_c [MAX_SLOTS];
  logic [63:0] slot_acc [MAX_SLOTS];
  int          slot_count;

  // expected results, in issue order
  logic [63:0] expect_result [MAX_SLOTS];
  logic [3:0]  expect_flags [MAX_SLOTS];
  int          expect_slot [MAX_SLOTS];
  int          expect_count;
  int          stall_percent;

  initial begin
    string path;
    int    file;
    int    fields;
    logic [3:0]  kind;
    logic        valid;
    logic [9:0]  control;
    logic [5:0]  selects;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] acc;
    logic [63:0] result;
    logic [3:0]  flags;
    int          slot;

    if (!$value$plusargs("stim=%s", path)) begin
      $fatal(1, "no +stim=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    slot_count = 0;
    while (!$feof(file) && slot_count < MAX_SLOTS) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h\n", kind, valid, control, selects, a, b, c, acc);
      if (fields == 8) begin
        slot_kind[slot_count] = kind;
        slot_valid[slot_count] = valid;
        slot_control[slot_count] = control;
        slot_selects[slot_count] = selects;
        slot_a[slot_count] = a;
        slot_b[slot_count] = b;
        slot_c[slot_count] = c;
        slot_acc[slot_count] = acc;
        slot_count++;
      end
    end
    $fclose(file);

    if (!$value$plusargs("expect=%s", path)) begin
      $fatal(1, "no +expect=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    expect_count = 0;
    while (!$feof(file) && expect_count < MAX_SLOTS) begin
      fields = $fscanf(file, "%h %h %h\n", result, flags, slot);
      if (fields == 3) begin
        expect_result[expect_count] = result;
        expect_flags[expect_count] = flags;
        expect_slot[expect_count] = slot;
        expect_count++;
      end
    end
    $fclose(file);

    if (slot_count == 0 || expect_count == 0) begin
      $fatal(1, "no vectors read");
    end
    if (!$value$plusargs("stall_percent=%d", stall_percent)) begin
      stall_percent = 10;
    end
  end

  // lane
  logic        rst_n;
  logic        stall;
  logic        in_valid;
  logic [9:0]  in_control;
  logic [5:0]  in_selects;
  logic [63:0] in_a;
  logic [63:0] in_b;
  logic [63:0] in_c;
  logic [63:0] acc_word;
  logic        out_valid;
  logic [63:0] out_result;
  logic [3:0]  out_flags;
  logic [3:0]  scan_out;

  vfma_lane dut (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .stall         (stall),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_dot        (in_control[9]),
    .in_fp8        (in_control[8]),
    .in_fmt_a      (in_control[7]),
    .in_fmt_b      (in_control[6]),
    .in_rm         (in_control[5:3]),
    .in_neg_prod   (in_control[2]),
    .in_neg_add    (in_control[1]),
    .in_half       (in_control[0]),
    .in_loop_sel   (in_selects[5:4]),
    .in_add_sel_lo (in_selects[3:2]),
    .in_add_sel_hi (in_selects[1:0]),
    .in_a          (in_a),
    .in_b          (in_b),
    .in_c          (in_c),
    .acc_word      (acc_word),
    .out_valid     (out_valid),
    .out_result    (out_result),
    .out_flags     (out_flags)
  );

  // driver
  // each rank's slot is tracked so that acc_word belongs to the operation in L3. A reset slot
  // holds rst_n low for three cycles and then leaves two idle cycles. The operations that it
  // finds in ranks L1 to L6 are lost, since the lane registers rst_n once before it acts.
  bit  lost [MAX_SLOTS];
  int  next_slot;
  int  rank_slot [8];
  int  reset_left;
  int  idle_left;
  bit  done;

  initial begin
    rst_n = 1'b0;
    stall = 1'b0;
    in_valid = 1'b0;
    in_control = '0;
    in_selects = '0;
    in_a = '0;
    in_b = '0;
    in_c = '0;
    acc_word = '0;
    next_slot = 0;
    reset_left = 4;
    idle_left = 2;
    done = 1'b0;
    for (int rank = 0; rank < 8; rank++) begin
      rank_slot[rank] = -1;
    end
  end

  always @(negedge clk) begin
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      stall <= 1'b0;
      in_valid <= 1'b0;
    end else if (idle_left > 0) begin
      rst_n <= 1'b1;
      stall <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      rst_n <= 1'b1;
      stall <= ($urandom_range(99) < stall_percent);
      if (next_slot < slot_count && slot_kind[next_slot] == 4'd0) begin
        in_valid <= slot_valid[next_slot];
        in_control <= slot_control[next_slot];
        in_selects <= slot_selects[next_slot];
        in_a <= slot_a[next_slot];
        in_b <= slot_b[next_slot];
        in_c <= slot_c[next_slot];
      end else begin
        in_valid <= 1'b0;
      end
    end
    if (rank_slot[3] >= 0) begin
      acc_word <= slot_acc[rank_slot[3]];
    end else begin
      acc_word <= {$urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (reset_left > 0) begin
      if (reset_left == 3) begin
        for (int rank = 1; rank <= 6; rank++) begin
          if (rank_slot[rank] >= 0) begin
            lost[rank_slot[rank]] = 1'b1;
          end
        end
      end
      reset_left <= reset_left - 1;
      for (int rank = 0; rank < 8; rank++) begin
        rank_slot[rank] <= -1;
      end
    end else if (idle_left > 0) begin
      idle_left <= idle_left - 1;
    end else if (!stall) begin
      for (int rank = 7; rank >= 2; rank--) begin
        rank_slot[rank] <= rank_slot[rank-1];
      end
      rank_slot[1] <= in_valid ? next_slot : -1;
      if (next_slot < slot_count && slot_kind[next_slot] == 4'd1) begin
        reset_left <= 3;
        idle_left <= 2;
      end
      if (next_slot < slot_count) begin
        next_slot <= next_slot + 1;
      end else begin
        done <= 1'b1;
      end
    end
  end

  // checker
  int checked;
  int failed;
  int dropped;

  initial begin
    checked = 0;
    failed = 0;
    dropped = 0;
  end

  always @(negedge clk) begin
    if (rst_n && !out_valid && (out_result !== 64'd0 || out_flags !== 4'd0)) begin
      failed++;
      $error("result %h flags %h shown without out_valid", out_result, out_flags);
    end
    while (checked < expect_count && lost[expect_slot[checked]]) begin
      checked++;
      dropped++;
    end
    if (rst_n && out_valid && !stall) begin
      if (checked >= expect_count) begin
        failed++;
        $error("result %h beyond the %0d expected", out_result, expect_count);
      end else if (out_result !== expect_result[checked] || out_flags !== expect_flags[checked]) begin
        failed++;
        if (failed <= 20) begin
          $error("slot %0d (control %h selects %h a %h b %h c %h acc %h): got %h flags %h, expected %h flags %h",
                 expect_slot[checked], slot_control[expect_slot[checked]], slot_selects[expect_slot[checked]],
                 slot_a[expect_slot[checked]], slot_b[expect_slot[checked]], slot_c[expect_slot[checked]],
                 slot_acc[expect_slot[checked]], out_result, out_flags,
                 expect_result[checked], expect_flags[checked]);
        end
      end
      checked++;
    end
  end

  // end of run
  initial begin
    int drained;
    int waited;

    // the lane holds while stalled, so the drain counts the cycles without a stall
    wait (done);
    drained = 0;
    waited = 0;
    while (drained < 40 && waited < 100000) begin
      @(posedge clk);
      drained += !stall;
      waited++;
    end
    if (checked != expect_count) begin
      failed++;
      $error("%0d results seen, %0d expected", checked, expect_count);
    end
    $display("lane: %0d operations, %0d lost to resets, %0d mismatches", checked, dropped, failed);
    $display("%0d passed, %0d failed", checked - dropped - failed, failed);
    if (failed != 0) begin
      $fatal(1, "lane bench failed");
    end
    $finish;
  end

endmodule
