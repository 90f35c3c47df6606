// Register file

module eq_regs
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        req_level,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_level,
  output logic [31:0] rdata_hold,
  output settings_t   bank0,
  output settings_t   bank1,
  output logic        current_bank,
  input  logic [1:0]  bank_busy,
  output logic [3:0]  flush,
  input  logic [3:0]  tracking,
  input  logic [3:0]  searching,
  input  logic        lost_sample,
  input  logic        solve_done,
  input  logic [15:0] solve_cycles,
  input  logic [5:0]  free_pages,
  input  logic        block_done,
  input  logic        pilot_missed,
  input  logic        block_abandoned
);

  // Register map
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CORR       = 8'h01;
  localparam logic [7:0] ADDR_SOLVE_REG  = 8'h02;
  localparam logic [7:0] ADDR_SOLVE_CFG  = 8'h03;
  localparam logic [7:0] ADDR_CMA        = 8'h04;
  localparam logic [7:0] ADDR_MODULUS    = 8'h05;
  localparam logic [7:0] ADDR_CARRIER    = 8'h06;
  localparam logic [7:0] ADDR_TRACK      = 8'h07;
  localparam logic [7:0] ADDR_FLUSH      = 8'h08;
  localparam logic [7:0] ADDR_STATUS     = 8'h10;
  localparam logic [7:0] ADDR_LOST       = 8'h11;
  localparam logic [7:0] ADDR_SOLVER_MAX = 8'h12;
  localparam logic [7:0] ADDR_POOL       = 8'h13;
  localparam logic [7:0] ADDR_BLOCKS     = 8'h14;
  localparam logic [7:0] ADDR_MISSED     = 8'h15;
  localparam logic [7:0] ADDR_ABANDONED  = 8'h16;

  localparam logic [31:0] ID_VALUE = 32'h4A510001;

  // A held settings write is rejected after 2^HOLD_BITS core cycles
  localparam int HOLD_BITS = 17;

  // Settings after a core reset
  function automatic settings_t settings_default();
    settings_t settings;
    settings = '0;
    settings.frac = 8'h10;
    settings.thresh = 16'h0040;
    settings.lambda = 24'h000400;
    settings.offset = 5'h12;
    settings.shift = 5'h0C;
    settings.mu = 6'h14;
    settings.modulus = 24'h080000;
    settings.kp = 5'h09;
    settings.ki = 5'h10;
    settings.miss_limit = 4'h3;
    return settings;
  endfunction

  // Settings register read
  function automatic logic [31:0] settings_read(settings_t settings, logic [7:0] address);
    logic [31:0] value;
    value = '0;
    case (address)
      ADDR_CORR: begin
        value[7:0] = settings.frac;
        value[31:16] = settings.thresh;
      end
      ADDR_SOLVE_REG: begin
        value[23:0] = settings.lambda;
      end
      ADDR_SOLVE_CFG: begin
        value[4:0] = settings.offset;
        value[12:8] = settings.shift;
      end
      ADDR_CMA: begin
        value[5:0] = settings.mu;
      end
      ADDR_MODULUS: begin
        value[23:0] = settings.modulus;
      end
      ADDR_CARRIER: begin
        value[4:0] = settings.kp;
        value[12:8] = settings.ki;
      end
      ADDR_TRACK: begin
        value[3:0] = settings.miss_limit;
      end
      default: begin
        value = '0;
      end
    endcase
    return value;
  endfunction

  // Settings register write
  function automatic settings_t settings_write(settings_t settings, logic [7:0] address, logic [31:0] data);
    settings_t updated;
    updated = settings;
    case (address)
      ADDR_CORR: begin
        updated.frac = data[7:0];
        updated.thresh = data[31:16];
      end
      ADDR_SOLVE_REG: begin
        updated.lambda = data[23:0];
      end
      ADDR_SOLVE_CFG: begin
        updated.offset = data[4:0];
        updated.shift = data[12:8];
      end
      ADDR_CMA: begin
        updated.mu = data[5:0];
      end
      ADDR_MODULUS: begin
        updated.modulus = data[23:0];
      end
      ADDR_CARRIER: begin
        updated.kp = data[4:0];
        updated.ki = data[12:8];
      end
      ADDR_TRACK: begin
        updated.miss_limit = data[3:0];
      end
      default: begin
        updated = settings;
      end
    endcase
    return updated;
  endfunction

  logic        req_sync;
  logic        settings_address;
  logic        write_held;
  logic [HOLD_BITS-1:0] hold_count;
  logic        hold_expired;
  logic        perform;
  logic        perform_write;
  logic        settings_write_now;
  logic        reject_now;
  logic        rejected;
  logic        clear_rejected;
  settings_t   current_settings;
  settings_t   written_settings;
  logic [31:0] read_value;
  logic [31:0] lost_count;
  logic        clear_lost;
  logic [15:0] solver_max;
  logic [15:0] solver_base;
  logic        clear_solver;
  logic [5:0]  low_mark;
  logic [5:0]  low_base;
  logic [5:0]  pool_low;
  logic        set_low_mark;
  logic [2:0]  count_event;
  logic [2:0]  count_clear;
  logic [31:0] event_count [3];

  // The core reset must not reach this synchronizer: an access acknowledged
  // before a core reset keeps its acknowledge until the request falls.
  eq_sync u_req_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (req_level),
    .q  (req_sync)
  );

  // Decide the access. A settings write that has waited for its bank too long
  // is acknowledged without effect, so that a stopped channel cannot hold the port.
  assign settings_address = (req_addr >= ADDR_CORR) && (req_addr <= ADDR_TRACK);
  assign write_held = req_write && settings_address && bank_busy[!current_bank];
  assign hold_expired = &hold_count;
  assign perform = req_sync && !ack_level && !rst && (!write_held || hold_expired);
  assign perform_write = perform && req_write;
  assign settings_write_now = perform_write && settings_address && !write_held;
  assign reject_now = perform_write && write_held;

  // Count the cycles that a settings write is held
  always_ff @(posedge clk) begin
    if (rst || !req_sync || ack_level || !write_held) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_count + 1'b1;
    end
  end

  // Acknowledge flag, held through a core reset until the request falls
  always_ff @(posedge clk) begin
    if (!req_sync) begin
      ack_level <= 1'b0;
    end else if (perform) begin
      ack_level <= 1'b1;
    end
  end

  // Read data hold
  always_ff @(posedge clk) begin
    if (rst && !req_sync) begin
      rdata_hold <= '0;
    end else if (perform && !req_write) begin
      rdata_hold <= read_value;
    end
  end

  // Select the current bank
  assign current_settings = current_bank ? bank1 : bank0;
  assign written_settings = settings_write(current_settings, req_addr, req_wdata);

  // Write into the other bank and make it current
  always_ff @(posedge clk) begin
    if (rst) begin
      current_bank <= 1'b0;
    end else if (settings_write_now) begin
      current_bank <= !current_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank0 <= settings_default();
    end else if (settings_write_now && current_bank) begin
      bank0 <= written_settings;
    end
  end

  // Bank 1 is only read after a write has filled it, so it needs no reset
  always_ff @(posedge clk) begin
    if (settings_write_now && !current_bank) begin
      bank1 <= written_settings;
    end
  end

  // Flag a rejected settings write until software clears it
  assign clear_rejected = perform_write && (req_addr == ADDR_STATUS) && req_wdata[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      rejected <= 1'b0;
    end else if (reject_now) begin
      rejected <= 1'b1;
    end else if (clear_rejected) begin
      rejected <= 1'b0;
    end
  end

  // Flush channels
  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= '0;
    end else if (perform_write && (req_addr == ADDR_FLUSH)) begin
      flush <= req_wdata[3:0];
    end else begin
      flush <= '0;
    end
  end

  // Decode the clearing writes
  assign clear_lost = perform_write && (req_addr == ADDR_LOST);
  assign clear_solver = perform_write && (req_addr == ADDR_SOLVER_MAX);
  assign set_low_mark = perform_write && (req_addr == ADDR_POOL);
  assign count_clear[0] = perform_write && (req_addr == ADDR_BLOCKS);
  assign count_clear[1] = perform_write && (req_addr == ADDR_MISSED);
  assign count_clear[2] = perform_write && (req_addr == ADDR_ABANDONED);

  // Count lost samples, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      lost_count <= '0;
    end else if (clear_lost) begin
      lost_count <= {31'd0, lost_sample};
    end else if (lost_sample && !(&lost_count)) begin
      lost_count <= lost_count + 32'd1;
    end
  end

  // Keep the longest solve
  assign solver_base = clear_solver ? 16'd0 : solver_max;

  always_ff @(posedge clk) begin
    if (rst) begin
      solver_max <= '0;
    end else if (solve_done && (solve_cycles > solver_base)) begin
      solver_max <= solve_cycles;
    end else begin
      solver_max <= solver_base;
    end
  end

  // Track the fewest free pages
  assign low_base = set_low_mark ? free_pages : low_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_mark <= 6'(NUM_PAGES);
    end else if (free_pages < low_base) begin
      low_mark <= free_pages;
    end else begin
      low_mark <= low_base;
    end
  end

  // The low mark follows the free count one cycle later, so a read returns
  // the smaller of the two: in the cycle after a page take the free count is
  // already the lower
  assign pool_low = (free_pages < low_mark) ? free_pages : low_mark;

  // Count blocks, missed pilots and abandoned blocks, wrapping
  assign count_event = {block_abandoned, pilot_missed, block_done};

  for (genvar i = 0; i < 3; i++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        event_count[i] <= '0;
      end else if (count_clear[i]) begin
        event_count[i] <= {31'd0, count_event[i]};
      end else if (count_event[i]) begin
        event_count[i] <= event_count[i] + 32'd1;
      end
    end
  end

  // Read multiplexer
  always_comb begin
    case (req_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_STATUS: begin
        read_value = {23'd0, rejected, searching, tracking};
      end
      ADDR_LOST: begin
        read_value = lost_count;
      end
      ADDR_SOLVER_MAX: begin
        read_value = {16'd0, solver_max};
      end
      ADDR_POOL: begin
        read_value = {18'd0, pool_low, 2'd0, free_pages};
      end
      ADDR_BLOCKS: begin
        read_value = event_count[0];
      end
      ADDR_MISSED: begin
        read_value = event_count[1];
      end
      ADDR_ABANDONED: begin
        read_value = event_count[2];
      end
      default: begin
        read_value = settings_read(current_settings, req_addr);
      end
    endcase
  end

  // Check the pool count from the buffer
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (free_pages <= 6'(NUM_PAGES));
    end
  end

endmodule
