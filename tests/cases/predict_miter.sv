// Time predictor against its mutant copy, with shared inputs and equal outputs asserted.
module tsr_predict_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] addend,
  input  logic [41:0] triple,
  input  logic [47:0] now_sec,
  input  logic [29:0] now_ns,
  input  logic [31:0] now_frac,
  input  logic [31:0] ntp_sec_offset,
  input  logic        addend_pending,
  input  logic        pr_valid,
  input  logic signed [23:0] pr_off_a,
  input  logic signed [17:0] pr_adj_a,
  input  logic signed [23:0] pr_off_b,
  input  logic signed [17:0] pr_adj_b
);

  // DESIGNS
  // scan_shift is tied low, as in the functional mode, where test_mode keeps it low. While it is
  // high the flops load the scan chain rather than this logic.
  logic        original_busy;
  logic        original_ready;
  logic        original_done;
  logic [47:0] original_sec_a;
  logic [29:0] original_ns_a;
  logic [63:0] original_ntp_a;
  logic [47:0] original_sec_b;
  logic [29:0] original_ns_b;
  logic [63:0] original_ntp_b;
  logic        mutant_busy;
  logic        mutant_ready;
  logic        mutant_done;
  logic [47:0] mutant_sec_a;
  logic [29:0] mutant_ns_a;
  logic [63:0] mutant_ntp_a;
  logic [47:0] mutant_sec_b;
  logic [29:0] mutant_ns_b;
  logic [63:0] mutant_ntp_b;

  tsr_time_predict u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_shift     (1'b0),
    .addend         (addend),
    .triple         (triple),
    .now_sec        (now_sec),
    .now_ns         (now_ns),
    .now_frac       (now_frac),
    .ntp_sec_offset (ntp_sec_offset),
    .addend_pending (addend_pending),
    .addend_busy    (original_busy),
    .pr_valid       (pr_valid),
    .pr_off_a       (pr_off_a),
    .pr_adj_a       (pr_adj_a),
    .pr_off_b       (pr_off_b),
    .pr_adj_b       (pr_adj_b),
    .pr_ready       (original_ready),
    .pr_done        (original_done),
    .pr_sec_a       (original_sec_a),
    .pr_ns_a        (original_ns_a),
    .pr_ntp_a       (original_ntp_a),
    .pr_sec_b       (original_sec_b),
    .pr_ns_b        (original_ns_b),
    .pr_ntp_b       (original_ntp_b)
  );

  tsr_time_predict_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_shift     (1'b0),
    .addend         (addend),
    .triple         (triple),
    .now_sec        (now_sec),
    .now_ns         (now_ns),
    .now_frac       (now_frac),
    .ntp_sec_offset (ntp_sec_offset),
    .addend_pending (addend_pending),
    .addend_busy    (mutant_busy),
    .pr_valid       (pr_valid),
    .pr_off_a       (pr_off_a),
    .pr_adj_a       (pr_adj_a),
    .pr_off_b       (pr_off_b),
    .pr_adj_b       (pr_adj_b),
    .pr_ready       (mutant_ready),
    .pr_done        (mutant_done),
    .pr_sec_a       (mutant_sec_a),
    .pr_ns_a        (mutant_ns_a),
    .pr_ntp_a       (mutant_ntp_a),
    .pr_sec_b       (mutant_sec_b),
    .pr_ns_b        (mutant_ns_b),
    .pr_ntp_b       (mutant_ntp_b)
  );

  // STATE SHARED BY BOTH COPIES
  // Every register but the accumulator and its load flag. The mutant loads the accumulator
  // while idle, and it still differs in step 1, where the sum starts afresh from the request.
  logic same_state;
  logic same_acc;
  logic same_multiply;

  assign same_state = (u_original.step == u_mutant.step)
                    & (u_original.pr_ready == u_mutant.pr_ready)
                    & (u_original.multiply_first == u_mutant.multiply_first)
                    & (u_original.multiply_last == u_mutant.multiply_last)
                    & (u_original.reduce == u_mutant.reduce)
                    & (u_original.seconds_add == u_mutant.seconds_add)
                    & (u_original.ntp_add == u_mutant.ntp_add)
                    & (u_original.base_sec == u_mutant.base_sec)
                    & (u_original.base_ns == u_mutant.base_ns)
                    & (u_original.base_frac == u_mutant.base_frac)
                    & (u_original.base_offset == u_mutant.base_offset)
                    & (u_original.off_a == u_mutant.off_a)
                    & (u_original.off_b == u_mutant.off_b)
                    & (u_original.adj_a == u_mutant.adj_a)
                    & (u_original.adj_b == u_mutant.adj_b)
                    & (u_original.digit == u_mutant.digit)
                    & (u_original.guess == u_mutant.guess)
                    & (u_original.seconds_a == u_mutant.seconds_a)
                    & (u_original.seconds_b == u_mutant.seconds_b)
                    & (u_original.pr_ns_a == u_mutant.pr_ns_a)
                    & (u_original.pr_ns_b == u_mutant.pr_ns_b)
                    & (u_original.pr_sec_a == u_mutant.pr_sec_a)
                    & (u_original.pr_sec_b == u_mutant.pr_sec_b)
                    & (u_original.ntp_seconds_a == u_mutant.ntp_seconds_a)
                    & (u_original.ntp_seconds_b == u_mutant.ntp_seconds_b)
                    & (u_original.fraction_run == u_mutant.fraction_run)
                    & (u_original.fraction_step == u_mutant.fraction_step)
                    & (u_original.fraction_first == u_mutant.fraction_first)
                    & (u_original.fraction_last_a == u_mutant.fraction_last_a)
                    & (u_original.fraction_last_b == u_mutant.fraction_last_b)
                    & (u_original.pr_done == u_mutant.pr_done)
                    & (u_original.ns_digits == u_mutant.ns_digits)
                    & (u_original.scale_acc == u_mutant.scale_acc)
                    & (u_original.fraction_a == u_mutant.fraction_a)
                    & (u_original.fraction_b == u_mutant.fraction_b);
  assign same_acc = u_original.acc == u_mutant.acc;
  assign same_multiply = u_original.multiply == u_mutant.multiply;

  // SEQUENCE DECODE
  // Each step flag follows from the step count, which the induction needs.
  logic [3:0] step;
  logic       decode_consistent;

  assign step = u_original.step;
  assign decode_consistent = (u_original.multiply == (((step >= 4'd1) & (step <= 4'd3)) | ((step >= 4'd5) & (step <= 4'd7))))
                           & (u_original.multiply_first == ((step == 4'd1) | (step == 4'd5)))
                           & (u_original.multiply_last == ((step == 4'd3) | (step == 4'd7)))
                           & (u_original.reduce == ((step == 4'd4) | (step == 4'd8)))
                           & (u_original.seconds_add == ((step == 4'd9) | (step == 4'd11)))
                           & (u_original.ntp_add == ((step == 4'd10) | (step == 4'd12)));

  // START
  // Both copies power up in the same state, which is arbitrary in the flops without a reset,
  // and start in reset.
  logic started = 1'b0;
  logic first;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign first = !started;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (same_state & same_acc & same_multiply);
    end
  end

  // OUTPUTS
  always_comb begin
    busy_equal: assert (original_busy == mutant_busy);
    ready_equal: assert (original_ready == mutant_ready);
    done_equal: assert (original_done == mutant_done);
    sec_a_equal: assert (original_sec_a == mutant_sec_a);
    ns_a_equal: assert (original_ns_a == mutant_ns_a);
    ntp_a_equal: assert (original_ntp_a == mutant_ntp_a);
    sec_b_equal: assert (original_sec_b == mutant_sec_b);
    ns_b_equal: assert (original_ns_b == mutant_ns_b);
    ntp_b_equal: assert (original_ntp_b == mutant_ntp_b);
  end

  // INVARIANTS
  always_comb begin
    state_equal: assert (same_state);
    multiply_equal: assert ((step == 4'd0) | same_multiply);
    acc_equal: assert ((step <= 4'd1) | same_acc);
    decode: assert (decode_consistent);
  end

endmodule

