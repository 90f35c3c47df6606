// Tap store

module eq_tap_store #(
  parameter int NUM_TAPS = 16
) (
  input  logic        clk,
  input  logic        rst,

  // solver writes
  input  logic        ts_solve_req,
  input  logic [1:0]  ts_solve_chan,
  output logic        ts_solve_grant,
  input  logic        ts_solve_valid,
  input  logic [3:0]  ts_solve_index,
  input  logic [27:0] ts_solve_tap,

  // filter loads
  input  logic        ts_load_req,
  input  logic [1:0]  ts_load_chan,
  output logic        ts_load_grant,
  output logic        ts_load_valid,
  output logic [3:0]  ts_load_index,
  output logic [27:0] ts_load_tap,

  // filter write-back
  input  logic        ts_save_req,
  input  logic [1:0]  ts_save_chan,
  output logic        ts_save_grant,
  output logic        ts_save_skip,
  input  logic        ts_save_valid,
  input  logic [3:0]  ts_save_index,
  input  logic [27:0] ts_save_tap
);

  typedef enum logic [1:0] {
    BURST_IDLE  = 2'd0,
    BURST_LOAD  = 2'd1,
    BURST_SAVE  = 2'd2,
    BURST_SOLVE = 2'd3
  } burst_t;

  localparam logic [3:0] LAST_INDEX = 4'(NUM_TAPS - 1);
  localparam logic [3:0] UNIT_INDEX = 4'(NUM_TAPS / 2);
  localparam logic [27:0] UNIT_TAP = {14'd2048, 14'd0};

  // Slot flags
  logic [3:0] slot_valid;
  logic [3:0] slot_solved;

  // Burst owner
  burst_t     burst;
  logic [1:0] burst_chan;
  logic [3:0] burst_count;
  logic       burst_unit;

  // Grant whole bursts, loads first
  logic idle;

  assign idle = !rst && (burst == BURST_IDLE);
  assign ts_load_grant = idle && ts_load_req;
  assign ts_save_grant = idle && !ts_load_req && ts_save_req;
  assign ts_solve_grant = idle && !ts_load_req && !ts_save_req && ts_solve_req;
  assign ts_save_skip = slot_solved[ts_save_chan];

  // Count the burst words
  logic save_word;
  logic solve_word;
  logic read_now;
  logic burst_end;

  assign save_word = (burst == BURST_SAVE) && ts_save_valid;
  assign solve_word = (burst == BURST_SOLVE) && ts_solve_valid;
  assign read_now = (burst == BURST_LOAD);
  assign burst_end = (read_now || save_word || solve_word) && (burst_count == LAST_INDEX);

  always_ff @(posedge clk) begin
    if (rst) begin
      burst <= BURST_IDLE;
      slot_valid <= '0;
      slot_solved <= '0;
    end else begin
      if (ts_load_grant) begin
        burst <= BURST_LOAD;
        burst_chan <= ts_load_chan;
        burst_unit <= !slot_valid[ts_load_chan];
        slot_solved[ts_load_chan] <= 1'b0;
      end else if (ts_save_grant) begin
        burst_chan <= ts_save_chan;
        if (!ts_save_skip) begin
          burst <= BURST_SAVE;
          slot_valid[ts_save_chan] <= 1'b1;
        end
      end else if (ts_solve_grant) begin
        burst <= BURST_SOLVE;
        burst_chan <= ts_solve_chan;
        slot_valid[ts_solve_chan] <= 1'b1;
        slot_solved[ts_solve_chan] <= 1'b1;
      end else if (burst_end) begin
        burst <= BURST_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (idle) begin
      burst_count <= '0;
    end else if (read_now || save_word || solve_word) begin
      burst_count <= burst_count + 4'd1;
    end
  end

  // Register the words to write
  logic        write_pending;
  logic [5:0]  write_address;
  logic [27:0] write_tap;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= save_word || solve_word;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {burst_chan, save_word ? ts_save_index : ts_solve_index};
    write_tap <= save_word ? ts_save_tap : ts_solve_tap;
  end

  // Tap memory
  logic        read_macro;
  logic [5:0]  address;
  logic [27:0] read_data;

  assign read_macro = read_now && !burst_unit;
  assign address = write_pending ? write_address : {burst_chan, burst_count};

  eq_sram_64x28 u_tap_mem (
    .clk         (clk),
    .chip_enable (write_pending || read_macro),
    .write_enable(write_pending),
    .address     (address),
    .write_data  (write_tap),
    .read_data   (read_data)
  );

  // Return the loaded taps two cycles after each read
  logic       read_pending;
  logic [3:0] read_index;
  logic       read_unit;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      ts_load_valid <= 1'b0;
    end else begin
      read_pending <= read_now;
      ts_load_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_index <= burst_count;
    read_unit <= burst_unit;
    ts_load_index <= read_index;
    if (read_unit) begin
      ts_load_tap <= (read_index == UNIT_INDEX) ? UNIT_TAP : '0;
    end else begin
      ts_load_tap <= read_data;
    end
  end

  // Check that writers never interleave
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ts_solve_valid && ts_save_valid));
      assert (!ts_solve_valid || (burst == BURST_SOLVE));
      assert (!ts_save_valid || (burst == BURST_SAVE));
      assert (!(write_pending && read_macro));
    end
  end

endmodule
