// The filter alone, at four taps

module held_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // Filter job
  input  logic        filt_start,
  input  logic [2:0]  filt_desc,
  input  logic [1:0]  filt_chan,
  input  logic        filt_solved,
  input  logic        filt_context,
  input  logic [5:0]  filt_mu,
  input  logic [23:0] filt_modulus,
  input  logic [4:0]  filt_kp,
  input  logic [4:0]  filt_ki,
  output logic        filt_busy,
  output logic        filt_loaded,
  output logic        filt_done,

  // Buffer read port
  output logic        feed_req,
  output logic [2:0]  feed_desc,
  output logic [8:0]  feed_word,
  input  logic        feed_grant,
  input  logic [63:0] feed_data,
  input  logic        feed_data_valid,

  // Tap store
  output logic        ts_load_req,
  output logic [1:0]  ts_load_chan,
  input  logic        ts_load_grant,
  input  logic        ts_load_valid,
  input  logic [3:0]  ts_load_index,
  input  logic [27:0] ts_load_tap,
  output logic        ts_save_req,
  output logic [1:0]  ts_save_chan,
  input  logic        ts_save_grant,
  input  logic        ts_save_skip,
  output logic        ts_save_valid,
  output logic [3:0]  ts_save_index,
  output logic [27:0] ts_save_tap,

  // Carrier loop
  output logic [3:0]  stage_enable,
  output logic        carrier_load,
  output logic        carrier_save,
  output logic [1:0]  carrier_chan,
  output logic        carrier_solved,
  output logic        carrier_context,
  output logic [4:0]  carrier_kp,
  output logic [4:0]  carrier_ki,
  output logic [23:0] y,
  output logic        y_valid
);

  eq_filter #(
    .NUM_TAPS(4)
  ) u_filter (.*);

endmodule
