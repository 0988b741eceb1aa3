module vfma_lane_product_tb;

  localparam int MAX_VECTORS = 65536;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // vectors
  logic [63:0]  vec_a [MAX_VECTORS];
  logic [63:0]  vec_b [MAX_VECTORS];
  logic [4:0]   vec_control [MAX_VECTORS];
  logic [12:0]  vec_exp [MAX_VECTORS];
  logic         vec_sign [MAX_VECTORS];
  logic [105:0] vec_sig [MAX_VECTORS];
  logic [115:0] vec_correction [MAX_VECTORS];
  logic [4:0]   vec_flags [MAX_VECTORS];
  logic [1:0]   vec_care [MAX_VECTORS];
  int           vector_count;

  initial begin
    string path;
    int    file;
    int    fields;
    logic [63:0]  a;
    logic [63:0]  b;
    logic [4:0]   control;
    logic [12:0]  exponent;
    logic         sign;
    logic [105:0] significand;
    logic [115:0] correction;
    logic [4:0]   flags;
    logic [1:0]   care;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    vector_count = 0;
    while (!$feof(file) && vector_count < MAX_VECTORS) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h\n", a, b, control, exponent, sign, significand, correction,
                       flags, care);
      if (fields == 9) begin
        vec_a[vector_count] = a;
        vec_b[vector_count] = b;
        vec_control[vector_count] = control;
        vec_exp[vector_count] = exponent;
        vec_sign[vector_count] = sign;
        vec_sig[vector_count] = significand;
        vec_correction[vector_count] = correction;
        vec_flags[vector_count] = flags;
        vec_care[vector_count] = care;
        vector_count++;
      end else if (fields > 0) begin
        $fatal(1, "malformed line after vector %0d", vector_count);
      end
    end
    $fclose(file);
    if (vector_count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  // rank L1 and the stage gates, as the lane top drives them
  logic         stall;
  logic         issue;
  logic [4:1]   valid;
  int           index [5:1];
  int           next_vector;
  logic [5:2]   enable;
  logic [63:0]  l1_a;
  logic [63:0]  l1_b;
  logic [4:0]   l1_control;
  int unsigned  bubble_percent;
  int unsigned  stall_percent;
  logic         stall_next;
  logic         valid_l5;
  logic         moved;

  wire clk_l2 = clk & enable[2];
  wire clk_l3 = clk & enable[3];
  wire clk_l4 = clk & enable[4];
  wire clk_l5 = clk & enable[5];

  logic signed [12:0] l4_exp;
  logic               l4_none;
  logic               l5_sign;
  logic signed [12:0] l5_exp;
  logic [105:0]       l5_sig;
  logic [28:0][3:0]   l5_dot_correction;
  logic               l5_none;
  logic               l5_zero_neg;
  logic               l5_inf;
  logic               l5_nan;
  logic               l5_invalid;

  vfma_lane_product dut (
    .clk_l2            (clk_l2),
    .clk_l3            (clk_l3),
    .clk_l4            (clk_l4),
    .clk_l5            (clk_l5),
    .l1_a              (l1_a),
    .l1_b              (l1_b),
    .l1_dot            (l1_control[0]),
    .l1_fp8            (l1_control[1]),
    .l1_fmt_a          (l1_control[2]),
    .l1_fmt_b          (l1_control[3]),
    .l1_neg_prod       (l1_control[4]),
    .l4_exp            (l4_exp),
    .l4_none           (l4_none),
    .l5_sign           (l5_sign),
    .l5_exp            (l5_exp),
    .l5_sig            (l5_sig),
    .l5_dot_correction (l5_dot_correction),
    .l5_none           (l5_none),
    .l5_zero_neg       (l5_zero_neg),
    .l5_inf            (l5_inf),
    .l5_nan            (l5_nan),
    .l5_invalid        (l5_invalid)
  );

  initial begin
    if (!$value$plusargs("bubbles=%d", bubble_percent)) begin
      bubble_percent = 20;
    end
    if (!$value$plusargs("stalls=%d", stall_percent)) begin
      stall_percent = 10;
    end
    stall = 1'b0;
    stall_next = 1'b0;
    issue = 1'b0;
    valid_l5 = 1'b0;
    moved = 1'b0;
    valid = '0;
    enable = '0;
    next_vector = 0;
    l1_a = '0;
    l1_b = '0;
    l1_control = '0;
    for (int n = 1; n <= 5; n++) begin
      index[n] = 0;
    end
  end

  // a rank loads only when the rank before it holds an operation and the lane is not stalled
  always @(posedge clk) begin
    stall_next <= ($urandom_range(99) < stall_percent);
  end

  always @(negedge clk) begin
    stall <= stall_next;
    issue <= ($urandom_range(99) >= bubble_percent) && (next_vector < vector_count);
    enable[2] <= valid[1] & ~stall_next;
    enable[3] <= valid[2] & ~stall_next;
    enable[4] <= valid[3] & ~stall_next;
    enable[5] <= valid[4] & ~stall_next;
  end

  always @(posedge clk) begin
    moved <= ~stall;
    if (!stall) begin
      for (int n = 5; n >= 2; n--) begin
        if (valid[n-1]) begin
          index[n] <= index[n-1];
        end
      end
      valid[4:2] <= valid[3:1];
      valid_l5 <= valid[4];
      valid[1] <= issue;
      if (issue) begin
        l1_a <= vec_a[next_vector];
        l1_b <= vec_b[next_vector];
        l1_control <= vec_control[next_vector];
        index[1] <= next_vector;
        next_vector <= next_vector + 1;
      end
    end
  end

  // checks, once for each operation that a rank has just loaded
  int checked;
  int shown;
  bit vector_bad [MAX_VECTORS];

  initial begin
    checked = 0;
    shown = 0;
  end

  function automatic void check(input string what, input int vector, input logic [127:0] seen, input logic [127:0] wanted);
    if (seen === wanted) begin
      return;
    end
    shown++;
    if (shown <= 20) begin
      $display("mismatch %s in vector %0d (a %h b %h control %h): got %h, expected %h",
               what, vector, vec_a[vector], vec_b[vector], vec_control[vector], seen, wanted);
    end
    vector_bad[vector] = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (moved && valid[4]) begin
      automatic int v = index[4];
      check("l4_none", v, 128'(l4_none), 128'(vec_flags[v][4]));
      if (vec_care[v][0]) begin
        check("l4_exp", v, 128'($unsigned(l4_exp)), 128'(vec_exp[v]));
      end
    end
    if (moved && valid_l5) begin
      automatic int v = index[5];
      checked <= checked + 1;
      check("flags", v, 128'({l5_none, l5_zero_neg, l5_inf, l5_nan, l5_invalid}), 128'(vec_flags[v]));
      check("l5_sig", v, 128'(l5_sig), 128'(vec_sig[v]));
      check("l5_dot_correction", v, 128'(l5_dot_correction), 128'(vec_correction[v]));
      if (!vec_control[v][0] && !vec_flags[v][4]) begin
        check("l5_sig leading one", v, 128'(l5_sig[105:104] != 2'b00), 128'(1'b1));
      end
      if (vec_care[v][0]) begin
        check("l5_exp", v, 128'($unsigned(l5_exp)), 128'(vec_exp[v]));
      end
      if (vec_care[v][1]) begin
        check("l5_sign", v, 128'(l5_sign), 128'(vec_sign[v]));
      end
    end
  end

  initial begin
    int failed;
    wait (vector_count > 0);
    wait (next_vector == vector_count);
    repeat (40) @(posedge clk);
    failed = 0;
    for (int v = 0; v < vector_count; v++) begin
      failed += int'(vector_bad[v]);
    end
    $display("lane product: %0d vectors, %0d checked", vector_count, checked);
    if (checked != vector_count) begin
      $fatal(1, "%0d of %0d vectors reached rank L5", checked, vector_count);
    end
    $display("%0d passed, %0d failed", vector_count - failed, failed);
    if (failed != 0) begin
      $fatal(1, "lane product failed");
    end
    $finish;
  end

endmodule
