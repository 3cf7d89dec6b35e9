// Time counter prediction for two cycle offsets, with the NTP form.
module tsr_time_predict (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_shift,
  input  logic [39:0] addend,
  input  logic [41:0] triple,
  input  logic [47:0] now_sec,
  input  logic [29:0] now_ns,
  input  logic [31:0] now_frac,
  input  logic [31:0] ntp_sec_offset,
  input  logic        addend_pending,
  output logic        addend_busy,

  input  logic        pr_valid,
  input  logic signed [23:0] pr_off_a,
  input  logic signed [17:0] pr_adj_a,
  input  logic signed [23:0] pr_off_b,
  input  logic signed [17:0] pr_adj_b,
  output logic        pr_ready,
  output logic        pr_done,
  output logic [47:0] pr_sec_a,
  output logic [29:0] pr_ns_a,
  output logic [63:0] pr_ntp_a,
  output logic [47:0] pr_sec_b,
  output logic [29:0] pr_ns_b,
  output logic [63:0] pr_ntp_b
);

  localparam logic [29:0] BILLION = 30'd1000000000;
  localparam logic [34:0] NTP_SCALE = 35'd18446744074;

  // Radix-8 Booth digit of {x[3i+2], x[3i+1], x[3i], x[3i-1]}: sign, then the magnitude
  // one-hot as {4, 3, 2, 1}. A negative digit selects the inverted multiple, and its +1
  // enters the adder separately.
  function automatic logic [4:0] booth_digit(input logic [3:0] bits);
    logic [3:0] magnitude;
    case (bits)
      4'b0001, 4'b0010, 4'b1101, 4'b1110: magnitude = 4'b0001;
      4'b0011, 4'b0100, 4'b1011, 4'b1100: magnitude = 4'b0010;
      4'b0101, 4'b0110, 4'b1001, 4'b1010: magnitude = 4'b0100;
      4'b0111, 4'b1000:                   magnitude = 4'b1000;
      default:                            magnitude = 4'b0000;
    endcase
    return {bits[3], magnitude};
  endfunction

  function automatic logic [42:0] addend_multiple(input logic [3:0] magnitude,
                                                  input logic [39:0] single,
                                                  input logic [41:0] three);
    return ({43{magnitude[0]}} & {3'b000, single})
         | ({43{magnitude[1]}} & {2'b00, single, 1'b0})
         | ({43{magnitude[2]}} & {1'b0, three})
         | ({43{magnitude[3]}} & {1'b0, single, 2'b00});
  endfunction

  // Radix-16 Booth digit of {x[4i+3], x[4i+2], x[4i+1], x[4i], x[4i-1]}: sign, then the
  // magnitude one-hot as {8, 7, ..., 1}
  function automatic logic [8:0] booth16_digit(input logic [4:0] bits);
    logic signed [5:0] value;
    logic [3:0]        magnitude;
    value = 6'(signed'(bits[4:1])) + 6'(bits[0]);
    magnitude = 4'(bits[4] ? -value : value);
    return {bits[4], 8'((9'd1 << magnitude) >> 1)};
  endfunction

  function automatic logic [37:0] scale_multiple(input logic [7:0] magnitude);
    logic [37:0] multiple;
    multiple = '0;
    for (int m = 1; m <= 8; m++) begin
      multiple = multiple | ({38{magnitude[m-1]}} & (38'(NTP_SCALE) * 38'(m)));
    end
    return multiple;
  endfunction

  // SEQUENCE
  // step counts the cycles after the request. Lane a multiplies in steps 1 to 3, three
  // digits a step, and takes the time in the last of them. Step 4 adds the adjustment and
  // subtracts whole seconds, leaving less than 10^9 + 2^27 ns. Lane b follows in 5 to 8.
  // Each remainder is finished in the step after (5 and 9), and the adder then forms the
  // seconds and the NTP seconds of lane a (9, 10) and lane b (11, 12). The NTP fraction has
  // an adder of its own and runs from 5 to 12.
  logic       accept;
  logic [3:0] step;
  logic [3:0] step_next;
  logic       multiply;
  logic       multiply_first;
  logic       multiply_last;
  logic       reduce;
  logic       seconds_add;
  logic       ntp_add;
  logic       lane_b;
  logic       finish_a;
  logic       finish_b;
  logic       seconds_lane_b;

  assign accept = pr_valid & pr_ready;

  always_comb begin
    if (accept) begin
      step_next = 4'd1;
    end else if ((step == 4'd0) | (step == 4'd12)) begin
      step_next = 4'd0;
    end else begin
      step_next = step + 4'd1;
    end
  end

  // the adder's operand selects fan out widely, so they come from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      pr_ready <= 1'b1;
      multiply <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
      reduce <= 1'b0;
      seconds_add <= 1'b0;
      ntp_add <= 1'b0;
    end else begin
      step <= step_next;
      pr_ready <= ((step_next == 4'd0) | (step_next >= 4'd12)) & ~addend_pending;
      multiply <= ((step_next >= 4'd1) & (step_next <= 4'd3))
                | ((step_next >= 4'd5) & (step_next <= 4'd7));
      multiply_first <= (step_next == 4'd1) | (step_next == 4'd5);
      multiply_last <= (step_next == 4'd3) | (step_next == 4'd7);
      reduce <= (step_next == 4'd4) | (step_next == 4'd8);
      seconds_add <= (step_next == 4'd9) | (step_next == 4'd11);
      ntp_add <= (step_next == 4'd10) | (step_next == 4'd12);
    end
  end

  // the addend and its triple are read up to step 7
  assign addend_busy = accept | ((step != 4'd0) & (step <= 4'd6));

  assign lane_b = step >= 4'd5;
  assign finish_a = step == 4'd5;
  assign finish_b = step == 4'd9;
  assign seconds_lane_b = step >= 4'd11;

  // REQUEST
  logic [47:0]        base_sec;
  logic [29:0]        base_ns;
  logic [31:0]        base_frac;
  logic [31:0]        base_offset;  // NTP_SEC_OFFSET of this reading, for T2 and T3 alike
  logic signed [23:0] off_a;
  logic signed [23:0] off_b;
  logic signed [17:0] adj_a;
  logic signed [17:0] adj_b;
  logic               request_clk;

  tsr_clock_gate u_request_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_shift),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    base_sec <= now_sec;
    base_ns <= now_ns;
    base_frac <= now_frac;
    base_offset <= ntp_sec_offset;
    off_a <= pr_off_a;
    off_b <= pr_off_b;
    adj_a <= pr_adj_a;
    adj_b <= pr_adj_b;
  end

  // OFFSET DIGITS
  // The three digits of the next step are decoded a cycle ahead, the first ones straight
  // from the request.
  logic [1:0]  group_next;
  logic [23:0] off_next;
  logic [9:0]  off_window;
  logic [2:0][4:0] digit;

  assign group_next = 2'((step_next >= 4'd5) ? step_next - 4'd5 : step_next - 4'd1);
  assign off_next = (step_next >= 4'd5) ? off_b : off_a;

  always_comb begin
    if (accept) begin
      off_window = {pr_off_a[8:0], 1'b0};
    end else begin
      off_window = 10'({{3{off_next[23]}}, off_next, 1'b0} >> (9 * group_next));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      digit[i] <= booth_digit(off_window[3*i+3 -: 4]);
    end
  end

  // MULTIPLY AND REDUCE
  // The accumulator holds the sum in units of 2^(9n) after n steps, so the low bits leave it
  // exactly. It starts from the low 24 fraction bits and takes the rest of the time at 2^24
  // in the last step, which leaves the whole nanoseconds with five fraction bits. The
  // reduction adds the adjustment and loses the whole seconds that the top bits show.
  logic signed [17:0] adj_selected;
  logic [42:0]        multiple [3];
  logic [49:0]        row [3];
  logic [40:0]        acc;
  logic [2:0]         seconds_a;
  logic [2:0]         seconds_b;
  logic [2:0]         seconds_selected;
  logic [49:0]        acc_term;
  logic [49:0]        first_sum;
  logic [49:0]        first_carry;
  logic [49:0]        second_sum;
  logic [49:0]        second_carry;
  logic [49:0]        total;
  logic signed [6:0]  top;
  logic [2:0]         seconds_guess;
  logic [49:0]        seconds_removed;
  logic [2:0]         guess;
  logic               acc_clk;

  assign adj_selected = lane_b ? adj_b : adj_a;
  assign seconds_selected = seconds_lane_b ? seconds_b : seconds_a;

  for (genvar i = 0; i < 3; i++) begin : g_multiple
    assign multiple[i] = addend_multiple(digit[i][3:0], addend, triple);
  end

  always_comb begin
    if (multiply_first) begin
      acc_term = {26'd0, base_frac[23:0]};
    end else if (seconds_add | ntp_add) begin
      acc_term = 50'(signed'(seconds_selected));
    end else begin
      acc_term = 50'(signed'(acc));
    end
  end

  // floor((top x 2^26 - 2^17) / 10^9): the sum before the adjustment, less the largest
  // negative adjustment, so the estimate is at most one second short
  assign top = acc[37:31];

  always_comb begin
    if (top >= 7'sd45) begin
      seconds_guess = 3'd3;
    end else if (top >= 7'sd30) begin
      seconds_guess = 3'd2;
    end else if (top >= 7'sd15) begin
      seconds_guess = 3'd1;
    end else if (top >= 7'sd1) begin
      seconds_guess = 3'd0;
    end else if (top >= -7'sd14) begin
      seconds_guess = -3'd1;
    end else if (top >= -7'sd29) begin
      seconds_guess = -3'd2;
    end else begin
      seconds_guess = -3'd3;
    end
  end

  always_comb begin
    case (seconds_guess)
      3'd1:    seconds_removed = -50'd32000000000;
      3'd2:    seconds_removed = -50'd64000000000;
      3'd3:    seconds_removed = -50'd96000000000;
      -3'd1:   seconds_removed = 50'd32000000000;
      -3'd2:   seconds_removed = 50'd64000000000;
      -3'd3:   seconds_removed = 50'd96000000000;
      default: seconds_removed = '0;
    endcase
  end

  always_comb begin
    if (multiply) begin
      row[0] = {{7{digit[0][4]}}, multiple[0] ^ {43{digit[0][4]}}};
      row[1] = {{4{digit[1][4]}}, multiple[1] ^ {43{digit[1][4]}}, {3{digit[1][4]}}};
      if (multiply_last) begin
        row[2] = {6'd0, base_ns, base_frac[31:24], 6'd0};
      end else begin
        row[2] = {digit[2][4], multiple[2] ^ {43{digit[2][4]}}, {6{digit[2][4]}}};
      end
    end else if (reduce) begin
      row[0] = 50'(adj_selected) << 5;
      row[1] = seconds_removed;
      row[2] = '0;
    end else begin
      row[0] = {2'b00, base_sec};
      row[1] = {18'd0, base_offset & {32{ntp_add}}};
      row[2] = '0;
    end
  end

  // The +1 of a negative middle or top digit takes the free low bit of a carry row, that of
  // the low digit the carry in.
  assign first_sum = acc_term ^ row[0] ^ row[1];
  assign first_carry = {(acc_term[48:0] & row[0][48:0]) | (acc_term[48:0] & row[1][48:0])
                        | (row[0][48:0] & row[1][48:0]), multiply & digit[1][4]};
  assign second_sum = first_sum ^ first_carry ^ row[2];
  assign second_carry = {(first_sum[48:0] & first_carry[48:0]) | (first_sum[48:0] & row[2][48:0])
                         | (first_carry[48:0] & row[2][48:0]),
                         multiply & ~multiply_last & digit[2][4]};
  assign total = second_sum + second_carry + 50'(multiply & digit[0][4]);

  tsr_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (multiply | reduce),
    .test_en (scan_shift),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (multiply) begin
      acc <= total[49:9];
    end else begin
      acc <= total[40:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reduce) begin
      guess <= seconds_guess;
    end
  end

  // WHOLE NANOSECONDS
  // The remainder is below 10^9 + 2^27, so at most one more second comes off. 10^9 is a
  // multiple of 2^9, which leaves the low nine bits as they are.
  logic [29:0] remainder;
  logic        one_more;
  logic [26:0] remainder_less;
  logic [29:0] ns_result;
  logic        ns_a_clk;
  logic        ns_b_clk;

  assign remainder = acc[34:5];
  assign one_more = remainder >= BILLION;
  assign remainder_less = remainder[26:0] - BILLION[26:0];
  assign ns_result = one_more ? {3'd0, remainder_less} : remainder;

  always_ff @(posedge clk) begin
    if (finish_a) begin
      seconds_a <= guess + {2'b00, one_more};
    end
    if (finish_b) begin
      seconds_b <= guess + {2'b00, one_more};
    end
  end

  tsr_clock_gate u_ns_a_gate (
    .clk     (clk),
    .en      (finish_a),
    .test_en (scan_shift),
    .gclk    (ns_a_clk)
  );

  tsr_clock_gate u_ns_b_gate (
    .clk     (clk),
    .en      (finish_b),
    .test_en (scan_shift),
    .gclk    (ns_b_clk)
  );

  always_ff @(posedge ns_a_clk) begin
    pr_ns_a <= ns_result;
  end

  always_ff @(posedge ns_b_clk) begin
    pr_ns_b <= ns_result;
  end

  // SECONDS
  logic [31:0] ntp_seconds_a;
  logic [31:0] ntp_seconds_b;
  logic        sec_a_clk;
  logic        sec_b_clk;
  logic        ntp_sec_a_clk;
  logic        ntp_sec_b_clk;

  tsr_clock_gate u_sec_a_gate (
    .clk     (clk),
    .en      (seconds_add & ~seconds_lane_b),
    .test_en (scan_shift),
    .gclk    (sec_a_clk)
  );

  tsr_clock_gate u_sec_b_gate (
    .clk     (clk),
    .en      (seconds_add & seconds_lane_b),
    .test_en (scan_shift),
    .gclk    (sec_b_clk)
  );

  tsr_clock_gate u_ntp_sec_a_gate (
    .clk     (clk),
    .en      (ntp_add & ~seconds_lane_b),
    .test_en (scan_shift),
    .gclk    (ntp_sec_a_clk)
  );

  tsr_clock_gate u_ntp_sec_b_gate (
    .clk     (clk),
    .en      (ntp_add & seconds_lane_b),
    .test_en (scan_shift),
    .gclk    (ntp_sec_b_clk)
  );

  always_ff @(posedge sec_a_clk) begin
    pr_sec_a <= total[47:0];
  end

  always_ff @(posedge sec_b_clk) begin
    pr_sec_b <= total[47:0];
  end

  always_ff @(posedge ntp_sec_a_clk) begin
    ntp_seconds_a <= total[31:0];
  end

  always_ff @(posedge ntp_sec_b_clk) begin
    ntp_seconds_b <= total[31:0];
  end

  // NTP FRACTION
  // (ns x 18446744074) >> 32 with the nanoseconds as radix-16 Booth digits, whose rows are
  // the constant's multiples, low digits first, four steps of two digits a lane. The low nine
  // bits of the nanoseconds do not depend on the whole seconds taken off, so the first
  // digits are decoded while the accumulator reduces and the next from the finished
  // remainder.
  logic [31:0] fraction_a;
  logic [31:0] fraction_b;
  logic        fraction_run;
  logic [2:0]  fraction_step;         // lane a 0 to 3, lane b 4 to 7
  logic [2:0]  fraction_step_next;
  logic        fraction_first;
  logic        fraction_last_a;
  logic        fraction_last_b;
  logic [7:0]  ns_low;
  logic [29:0] ns_next;
  logic [8:0]  ns_window;
  logic [8:0]  ns_digits;
  logic [8:0]  scale_digit [2];
  logic [37:0] scale_multiple_of [2];
  logic [42:0] scale_row [2];
  logic [34:1] scale_acc;
  logic [42:0] scale_term;
  logic [42:0] scale_partial_sum;
  logic [42:0] scale_partial_carry;
  logic [42:0] scale_total;
  logic        scale_clk;
  logic        fraction_a_clk;
  logic        fraction_b_clk;

  assign fraction_step_next = fraction_step + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_run <= 1'b0;
      fraction_step <= 3'd0;
      fraction_first <= 1'b0;
      fraction_last_a <= 1'b0;
      fraction_last_b <= 1'b0;
      pr_done <= 1'b0;
    end else begin
      if (step == 4'd4) begin
        fraction_run <= 1'b1;
      end else if (fraction_step == 3'd7) begin
        fraction_run <= 1'b0;
      end
      if (fraction_run) begin
        fraction_step <= fraction_step_next;
      end
      fraction_first <= reduce;
      fraction_last_a <= fraction_run & (fraction_step == 3'd2);
      fraction_last_b <= fraction_run & (fraction_step == 3'd6);
      pr_done <= fraction_last_b;
    end
  end

  // the reduction adds the adjustment at 2^5 and whole seconds at multiples of 2^14
  assign ns_low = acc[12:5] + adj_selected[7:0];
  assign ns_next = fraction_step_next[2] ? pr_ns_b : pr_ns_a;

  always_comb begin
    if (reduce) begin
      ns_window = {ns_low, 1'b0};
    end else if (finish_a | finish_b) begin
      ns_window = ns_result[15:7];
    end else begin
      ns_window = 9'({2'd0, ns_next, 1'b0} >> (8 * fraction_step_next[1:0]));
    end
  end

  always_ff @(posedge clk) begin
    ns_digits <= ns_window;
  end

  for (genvar i = 0; i < 2; i++) begin : g_scale_digit
    assign scale_digit[i] = booth16_digit(ns_digits[4*i+4 -: 5]);
    assign scale_multiple_of[i] = scale_multiple(scale_digit[i][7:0]) ^ {38{scale_digit[i][8]}};
  end

  // Bit 0 of the accumulator is not held. Each digit sign enters the low column twice, so
  // that bit never carries and only reaches a bit of the total that is dropped.
  assign scale_term = fraction_first ? '0 : 43'(signed'({scale_acc, 1'b0}));
  assign scale_row[0] = {{5{scale_digit[0][8]}}, scale_multiple_of[0]};
  assign scale_row[1] = {scale_digit[1][8], scale_multiple_of[1], {4{scale_digit[1][8]}}};

  // the +1 of a negative high digit takes the free low bit of the carry row
  assign scale_partial_sum = scale_term ^ scale_row[0] ^ scale_row[1];
  assign scale_partial_carry = {(scale_term[41:0] & scale_row[0][41:0])
                                | (scale_term[41:0] & scale_row[1][41:0])
                                | (scale_row[0][41:0] & scale_row[1][41:0]), scale_digit[1][8]};
  assign scale_total = scale_partial_sum + scale_partial_carry + 43'(scale_digit[0][8]);

  tsr_clock_gate u_scale_gate (
    .clk     (clk),
    .en      (fraction_run),
    .test_en (scan_shift),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_acc <= scale_total[42:9];
  end

  tsr_clock_gate u_fraction_a_gate (
    .clk     (clk),
    .en      (fraction_last_a),
    .test_en (scan_shift),
    .gclk    (fraction_a_clk)
  );

  tsr_clock_gate u_fraction_b_gate (
    .clk     (clk),
    .en      (fraction_last_b),
    .test_en (scan_shift),
    .gclk    (fraction_b_clk)
  );

  // the whole product is below 2^64, so the sum in units of 2^24 is below 2^40
  always_ff @(posedge fraction_a_clk) begin
    fraction_a <= scale_total[39:8];
  end

  always_ff @(posedge fraction_b_clk) begin
    fraction_b <= scale_total[39:8];
  end

  assign pr_ntp_a = {ntp_seconds_a, fraction_a};
  assign pr_ntp_b = {ntp_seconds_b, fraction_b};

endmodule
