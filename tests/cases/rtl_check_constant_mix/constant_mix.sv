// Two filter lanes and the sum of their products, beside a register whose top
// bits always load 0

module constant_mix (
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
  input  logic [25:0] range_in,
  output logic [24:0] pair_out,
  output logic [31:0] early_out
);

  logic [3:0]  phase_clk;
  logic [24:0] product_sum [2];
  logic [24:0] product_carry [2];
  logic [24:0] pair_total;
  logic [24:0] pair_sum [1];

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

  always_ff @(posedge phase_clk[2]) begin
    pair_sum[0] <= pair_total;
  end

  assign pair_out = pair_sum[0];

  // A register on the ungated clock whose top six bits always load 0, as
  // the block controller's job range does. The zero comes out of logic that
  // only the gate-level optimization reduces, so that synthesis keeps the
  // six flip-flops with their inputs tied low, as in the block.
  logic [31:0] early_range;
  logic [5:0]  range_top;

  assign range_top = 6'(range_in[5:0] + 6'd1) - range_in[5:0] - 6'd1;

  always_ff @(posedge clk) begin
    early_range <= {range_top, range_in};
  end

  assign early_out = early_range;

endmodule
