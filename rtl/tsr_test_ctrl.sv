// Test mode entry: clears key registers before the first shift.
module tsr_test_ctrl (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic entered,     // test mode seen by this clock
  output logic key_clear,
  output logic scan_shift
);

  // test_mode is synchronized before it clears the keys, so that the clear is one whole cycle
  // wide and timed from flops whatever the phase of its rise: the synchronizer's output raises
  // key_clear, and armed ends it one edge later. Test mode low holds all three flops cleared.
  // None of them is a scan flop: they must hold through shifting.
  logic armed;

  tsr_sync u_entry (
    .clk   (clk),
    .rst_n (test_mode),
    .d     (1'b1),
    .q     (entered)
  );

  always_ff @(posedge clk or negedge test_mode) begin
    if (!test_mode) begin
      armed <= 1'b0;
    end else begin
      armed <= entered;
    end
  end

  assign key_clear  = entered & ~armed;
  assign scan_shift = scan_en & armed;

endmodule
