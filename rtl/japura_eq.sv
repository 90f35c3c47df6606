// Japura-EQ four-channel adaptive equalizer

module japura_eq
  import eq_pkg::*;
#(
  parameter int NUM_TAPS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_chan,
  input  logic [7:0]  in_i,
  input  logic [7:0]  in_q,
  output logic        out_valid,
  output logic [1:0]  out_chan,
  output logic        out_block_start,
  output logic [11:0] out_i,
  output logic [11:0] out_q,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  // Scan chains are stitched in the layout, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Core reset
  logic rst;

  eq_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_pin(rst_n),
    .rst      (rst)
  );

  // Scan outputs, driven by the chains once they are stitched
  assign scan_out = '0;

  // Register port handshake
  logic        req_level;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] rdata_hold;

  eq_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .req_level (req_level),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack_level (ack_level),
    .rdata_hold(rdata_hold)
  );

  // Register file
  settings_t   bank0;
  settings_t   bank1;
  logic        current_bank;
  logic [1:0]  bank_busy;
  logic [3:0]  flush;
  logic [3:0]  tracking;
  logic [3:0]  searching;
  logic        lost_sample;
  logic        solve_done;
  logic [15:0] solve_cycles;
  logic [5:0]  free_pages;
  logic        block_done;
  logic        pilot_missed;
  logic        block_abandoned;

  eq_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .req_level      (req_level),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_level      (ack_level),
    .rdata_hold     (rdata_hold),
    .bank0          (bank0),
    .bank1          (bank1),
    .current_bank   (current_bank),
    .bank_busy      (bank_busy),
    .flush          (flush),
    .tracking       (tracking),
    .searching      (searching),
    .lost_sample    (lost_sample),
    .solve_done     (solve_done),
    .solve_cycles   (solve_cycles),
    .free_pages     (free_pages),
    .block_done     (block_done),
    .pilot_missed   (pilot_missed),
    .block_abandoned(block_abandoned)
  );

  // Input stage
  logic        desc_free;
  logic [2:0]  desc_next;
  logic [3:0]  search_found;
  logic [3:0]  search_fail;
  logic [10:0] search_phase;
  logic [3:0]  lose_lock;
  logic        cut_valid;
  logic [1:0]  cut_chan;
  logic        cut_search;
  logic        alloc_req;
  logic [2:0]  alloc_desc;
  logic [3:0]  alloc_index;
  logic        alloc_ok;
  logic [5:0]  alloc_page;
  logic        wr_valid;
  logic [5:0]  wr_page;
  logic [5:0]  wr_offset;
  logic [63:0] wr_data;
  logic [2:0]  wr_desc;
  logic [9:0]  wr_word;
  logic        close_valid;
  logic [2:0]  close_desc;
  logic        close_abandoned;
  logic        abandon_event;

  eq_sample_in u_sample_in (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .in_valid       (in_valid),
    .in_chan        (in_chan),
    .in_i           (in_i),
    .in_q           (in_q),
    .desc_free      (desc_free),
    .desc_next      (desc_next),
    .search_found   (search_found),
    .search_fail    (search_fail),
    .search_phase   (search_phase),
    .lose_lock      (lose_lock),
    .flush          (flush),
    .cut_valid      (cut_valid),
    .cut_chan       (cut_chan),
    .cut_search     (cut_search),
    .alloc_req      (alloc_req),
    .alloc_desc     (alloc_desc),
    .alloc_index    (alloc_index),
    .alloc_ok       (alloc_ok),
    .alloc_page     (alloc_page),
    .wr_valid       (wr_valid),
    .wr_page        (wr_page),
    .wr_offset      (wr_offset),
    .wr_data        (wr_data),
    .wr_desc        (wr_desc),
    .wr_word        (wr_word),
    .close_valid    (close_valid),
    .close_desc     (close_desc),
    .close_abandoned(close_abandoned),
    .abandon_event  (abandon_event),
    .lost_sample    (lost_sample)
  );

  // Block buffer
  logic        release_valid;
  logic [2:0]  release_desc;
  logic        feed_req;
  logic [2:0]  feed_desc;
  logic [8:0]  feed_word;
  logic        feed_grant;
  logic [63:0] feed_data;
  logic        feed_data_valid;
  logic        corr_rd_req;
  logic [2:0]  corr_rd_desc;
  logic [9:0]  corr_rd_word;
  logic        corr_rd_grant;
  logic [63:0] corr_rd_data;
  logic        corr_rd_data_valid;

  eq_buffer u_buffer (
    .clk               (clk),
    .rst               (rst),
    .alloc_req         (alloc_req),
    .alloc_desc        (alloc_desc),
    .alloc_index       (alloc_index),
    .alloc_ok          (alloc_ok),
    .alloc_page        (alloc_page),
    .wr_valid          (wr_valid),
    .wr_page           (wr_page),
    .wr_offset         (wr_offset),
    .wr_data           (wr_data),
    .release_valid     (release_valid),
    .release_desc      (release_desc),
    .feed_req          (feed_req),
    .feed_desc         (feed_desc),
    .feed_word         (feed_word),
    .feed_grant        (feed_grant),
    .feed_data         (feed_data),
    .feed_data_valid   (feed_data_valid),
    .corr_rd_req       (corr_rd_req),
    .corr_rd_desc      (corr_rd_desc),
    .corr_rd_word      (corr_rd_word),
    .corr_rd_grant     (corr_rd_grant),
    .corr_rd_data      (corr_rd_data),
    .corr_rd_data_valid(corr_rd_data_valid),
    .free_pages        (free_pages)
  );

  // Block sequencing
  logic        corr_start;
  logic [2:0]  corr_desc;
  corr_mode_t  corr_mode;
  logic [9:0]  corr_base_word;
  logic [27:0] corr_pref;
  logic [7:0]  corr_frac;
  logic        corr_busy;
  logic        corr_track_ready;
  logic        corr_done;
  logic [27:0] corr_pmax;
  logic [4:0]  corr_lmax;
  logic [31:0] corr_keep;
  logic        solve_start;
  logic        solve_discard;
  logic [1:0]  solve_chan;
  logic [23:0] solve_lambda;
  logic [4:0]  solve_shift;
  logic [4:0]  solve_offset;
  logic        solve_busy;
  logic        filt_start;
  logic [2:0]  filt_desc;
  logic [1:0]  filt_chan;
  logic        filt_solved;
  logic        filt_context;
  logic [5:0]  filt_mu;
  logic [23:0] filt_modulus;
  logic [4:0]  filt_kp;
  logic [4:0]  filt_ki;
  logic        filt_busy;
  logic        filt_loaded;
  logic        filt_done;

  eq_block_ctrl u_block_ctrl (
    .clk             (clk),
    .rst             (rst),
    .cut_valid       (cut_valid),
    .cut_chan        (cut_chan),
    .cut_search      (cut_search),
    .wr_valid        (wr_valid),
    .wr_desc         (wr_desc),
    .wr_word         (wr_word),
    .close_valid     (close_valid),
    .close_desc      (close_desc),
    .close_abandoned (close_abandoned),
    .abandon_event   (abandon_event),
    .desc_free       (desc_free),
    .desc_next       (desc_next),
    .search_found    (search_found),
    .search_fail     (search_fail),
    .search_phase    (search_phase),
    .lose_lock       (lose_lock),
    .release_valid   (release_valid),
    .release_desc    (release_desc),
    .bank0           (bank0),
    .bank1           (bank1),
    .current_bank    (current_bank),
    .bank_busy       (bank_busy),
    .flush           (flush),
    .tracking        (tracking),
    .searching       (searching),
    .pilot_missed    (pilot_missed),
    .block_done      (block_done),
    .block_abandoned (block_abandoned),
    .corr_start      (corr_start),
    .corr_desc       (corr_desc),
    .corr_mode       (corr_mode),
    .corr_base_word  (corr_base_word),
    .corr_pref       (corr_pref),
    .corr_frac       (corr_frac),
    .corr_busy       (corr_busy),
    .corr_track_ready(corr_track_ready),
    .corr_done       (corr_done),
    .corr_pmax       (corr_pmax),
    .corr_lmax       (corr_lmax),
    .corr_keep       (corr_keep),
    .solve_start     (solve_start),
    .solve_discard   (solve_discard),
    .solve_chan      (solve_chan),
    .solve_lambda    (solve_lambda),
    .solve_shift     (solve_shift),
    .solve_offset    (solve_offset),
    .solve_busy      (solve_busy),
    .solve_done      (solve_done),
    .filt_start      (filt_start),
    .filt_desc       (filt_desc),
    .filt_chan       (filt_chan),
    .filt_solved     (filt_solved),
    .filt_context    (filt_context),
    .filt_mu         (filt_mu),
    .filt_modulus    (filt_modulus),
    .filt_kp         (filt_kp),
    .filt_ki         (filt_ki),
    .filt_busy       (filt_busy),
    .filt_loaded     (filt_loaded),
    .filt_done       (filt_done)
  );

  // Pilot correlator
  logic        resp_free;
  logic        resp_valid;
  logic [4:0]  resp_lag;
  logic [27:0] resp_value;
  logic        resp_accept;
  logic        resp_commit;

  eq_correlator u_correlator (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (scan_en),
    .corr_start        (corr_start),
    .corr_desc         (corr_desc),
    .corr_mode         (corr_mode),
    .corr_base_word    (corr_base_word),
    .corr_pref         (corr_pref),
    .corr_frac         (corr_frac),
    .corr_busy         (corr_busy),
    .corr_track_ready  (corr_track_ready),
    .corr_done         (corr_done),
    .corr_pmax         (corr_pmax),
    .corr_lmax         (corr_lmax),
    .corr_keep         (corr_keep),
    .corr_rd_req       (corr_rd_req),
    .corr_rd_desc      (corr_rd_desc),
    .corr_rd_word      (corr_rd_word),
    .corr_rd_grant     (corr_rd_grant),
    .corr_rd_data      (corr_rd_data),
    .corr_rd_data_valid(corr_rd_data_valid),
    .resp_free         (resp_free),
    .resp_valid        (resp_valid),
    .resp_lag          (resp_lag),
    .resp_value        (resp_value),
    .resp_accept       (resp_accept),
    .resp_commit       (resp_commit)
  );

  // Tap solver
  logic        ts_solve_req;
  logic [1:0]  ts_solve_chan;
  logic        ts_solve_grant;
  logic        ts_solve_valid;
  logic [3:0]  ts_solve_index;
  logic [27:0] ts_solve_tap;

  eq_solver #(
    .NUM_TAPS(NUM_TAPS)
  ) u_solver (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .solve_start   (solve_start),
    .solve_discard (solve_discard),
    .solve_chan    (solve_chan),
    .solve_lambda  (solve_lambda),
    .solve_shift   (solve_shift),
    .solve_offset  (solve_offset),
    .solve_busy    (solve_busy),
    .solve_done    (solve_done),
    .solve_cycles  (solve_cycles),
    .resp_free     (resp_free),
    .resp_valid    (resp_valid),
    .resp_lag      (resp_lag),
    .resp_value    (resp_value),
    .resp_accept   (resp_accept),
    .resp_commit   (resp_commit),
    .resp_keep     (corr_keep),
    .ts_solve_req  (ts_solve_req),
    .ts_solve_chan (ts_solve_chan),
    .ts_solve_grant(ts_solve_grant),
    .ts_solve_valid(ts_solve_valid),
    .ts_solve_index(ts_solve_index),
    .ts_solve_tap  (ts_solve_tap)
  );

  // Tap store
  logic        ts_load_req;
  logic [1:0]  ts_load_chan;
  logic        ts_load_grant;
  logic        ts_load_valid;
  logic [3:0]  ts_load_index;
  logic [27:0] ts_load_tap;
  logic        ts_save_req;
  logic [1:0]  ts_save_chan;
  logic        ts_save_grant;
  logic        ts_save_skip;
  logic        ts_save_valid;
  logic [3:0]  ts_save_index;
  logic [27:0] ts_save_tap;

  eq_tap_store #(
    .NUM_TAPS(NUM_TAPS)
  ) u_tap_store (
    .clk           (clk),
    .rst           (rst),
    .ts_solve_req  (ts_solve_req),
    .ts_solve_chan (ts_solve_chan),
    .ts_solve_grant(ts_solve_grant),
    .ts_solve_valid(ts_solve_valid),
    .ts_solve_index(ts_solve_index),
    .ts_solve_tap  (ts_solve_tap),
    .ts_load_req   (ts_load_req),
    .ts_load_chan  (ts_load_chan),
    .ts_load_grant (ts_load_grant),
    .ts_load_valid (ts_load_valid),
    .ts_load_index (ts_load_index),
    .ts_load_tap   (ts_load_tap),
    .ts_save_req   (ts_save_req),
    .ts_save_chan  (ts_save_chan),
    .ts_save_grant (ts_save_grant),
    .ts_save_skip  (ts_save_skip),
    .ts_save_valid (ts_save_valid),
    .ts_save_index (ts_save_index),
    .ts_save_tap   (ts_save_tap)
  );

  // Equalizer filter
  logic [3:0]  stage_enable;
  logic        carrier_load;
  logic        carrier_save;
  logic [1:0]  carrier_chan;
  logic        carrier_solved;
  logic        carrier_context;
  logic [4:0]  carrier_kp;
  logic [4:0]  carrier_ki;
  logic [23:0] y;
  logic        y_valid;

  eq_filter #(
    .NUM_TAPS(NUM_TAPS)
  ) u_filter (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .filt_start     (filt_start),
    .filt_desc      (filt_desc),
    .filt_chan      (filt_chan),
    .filt_solved    (filt_solved),
    .filt_context   (filt_context),
    .filt_mu        (filt_mu),
    .filt_modulus   (filt_modulus),
    .filt_kp        (filt_kp),
    .filt_ki        (filt_ki),
    .filt_busy      (filt_busy),
    .filt_loaded    (filt_loaded),
    .filt_done      (filt_done),
    .feed_req       (feed_req),
    .feed_desc      (feed_desc),
    .feed_word      (feed_word),
    .feed_grant     (feed_grant),
    .feed_data      (feed_data),
    .feed_data_valid(feed_data_valid),
    .ts_load_req    (ts_load_req),
    .ts_load_chan   (ts_load_chan),
    .ts_load_grant  (ts_load_grant),
    .ts_load_valid  (ts_load_valid),
    .ts_load_index  (ts_load_index),
    .ts_load_tap    (ts_load_tap),
    .ts_save_req    (ts_save_req),
    .ts_save_chan   (ts_save_chan),
    .ts_save_grant  (ts_save_grant),
    .ts_save_skip   (ts_save_skip),
    .ts_save_valid  (ts_save_valid),
    .ts_save_index  (ts_save_index),
    .ts_save_tap    (ts_save_tap),
    .stage_enable   (stage_enable),
    .carrier_load   (carrier_load),
    .carrier_save   (carrier_save),
    .carrier_chan   (carrier_chan),
    .carrier_solved (carrier_solved),
    .carrier_context(carrier_context),
    .carrier_kp     (carrier_kp),
    .carrier_ki     (carrier_ki),
    .y              (y),
    .y_valid        (y_valid)
  );

  // Carrier loop
  logic        z_valid;
  logic [1:0]  z_chan;
  logic        z_block_start;
  logic [11:0] z_i;
  logic [11:0] z_q;

  eq_carrier u_carrier (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (scan_en),
    .stage_enable   (stage_enable),
    .carrier_load   (carrier_load),
    .carrier_save   (carrier_save),
    .carrier_chan   (carrier_chan),
    .carrier_solved (carrier_solved),
    .carrier_context(carrier_context),
    .carrier_kp     (carrier_kp),
    .carrier_ki     (carrier_ki),
    .y              (y),
    .y_valid        (y_valid),
    .z_valid        (z_valid),
    .z_chan         (z_chan),
    .z_block_start  (z_block_start),
    .z_i            (z_i),
    .z_q            (z_q)
  );

  // Output register
  eq_out u_out (
    .clk            (clk),
    .rst            (rst),
    .z_valid        (z_valid),
    .z_chan         (z_chan),
    .z_block_start  (z_block_start),
    .z_i            (z_i),
    .z_q            (z_q),
    .out_valid      (out_valid),
    .out_chan       (out_chan),
    .out_block_start(out_block_start),
    .out_i          (out_i),
    .out_q          (out_q)
  );

endmodule
