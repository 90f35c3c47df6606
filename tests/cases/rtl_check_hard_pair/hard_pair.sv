// Two filter lanes and the sum of their products, loaded under an enable
// that only a multiplier gives

module hard_pair (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [3:0]  phase_enable,
  input  logic        operand_in_phase,
  input  logic        tap_update,
  input  logic [1:0]  tap_load,
  input  logic [27:0] load_tap,
  input  logic [15:0] sample_a,
  input  logic [15:0] sample_b,
  input  logic [15:0] sample_c,
  input  logic [31:0] error,
  input  logic [15:0] enable_a,
  input  logic [15:0] enable_b,
  output logic [24:0] pair_out
);

  logic [3:0]  phase_clk;
  logic [24:0] product_sum [2];
  logic [24:0] product_carry [2];
  logic [24:0] pair_total;
  logic [24:0] pair_sum [1];
  logic [31:0] enable_product;
  logic        load_pair;

  // Gate one clock for each stage
  for (genvar p = 0; p < 4; p++) begin : gen_phase
    eq_clock_gate u_gate (
      .clk        (clk),
      .enable     (phase_enable[p]),
      .test_enable(test_enable),
      .gated_clk  (phase_clk[p])
    );
  end

  // Lanes whose product_sum[24:23] always load 1 and product_carry[0], [2] and [24] always load 0
  for (genvar k = 0; k < 2; k++) begin : gen_lane
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0] tap;
    /* verilator lint_on UNUSEDSIGNAL */

    eq_filter_lane u_lane (
      .clk             (clk),
      .test_enable     (test_enable),
      .operand_clk     (phase_clk[0]),
      .product_clk     (phase_clk[1]),
      .update_clk      (phase_clk[2]),
      .update_add_clk  (phase_clk[3]),
      .operand_in_phase(operand_in_phase),
      .tap_update      (tap_update),
      .tap_load        (tap_load[k]),
      .load_tap        (load_tap),
      .sample          (k == 0 ? sample_a : sample_b),
      .sample_next     (k == 0 ? sample_b : sample_c),
      .regressor       (sample_c),
      .regressor_next  (sample_a),
      .error           (error),
      .product_sum     (product_sum[k]),
      .product_carry   (product_carry[k]),
      .tap             (tap)
    );
  end

  // Add the carry-save products of both lanes, as the filter does
  assign pair_total = product_sum[0] + product_carry[0] + product_sum[1] + product_carry[1];

  // Load the pair sum when the product's bits have odd parity; synthesis
  // restructures the multiplier, so the proof cannot match it gate by gate
  assign enable_product = enable_a * enable_b;
  assign load_pair = ^enable_product;

  always_ff @(posedge phase_clk[2]) begin
    if (load_pair) begin
      pair_sum[0] <= pair_total;
    end
  end

  assign pair_out = pair_sum[0];

endmodule
