// Japura-EQ shared types

package eq_pkg;

  localparam int NUM_CHANNELS = 4;
  localparam int NUM_PAGES = 40;
  localparam int NUM_DESCRIPTORS = 8;
  localparam int BLOCK_WORDS = 512;
  localparam int SEARCH_WORDS = 576;

  // per-block settings, one bank
  typedef struct packed {
    logic [7:0]  frac;
    logic [15:0] thresh;
    logic [23:0] lambda;
    logic [4:0]  offset;
    logic [4:0]  shift;
    logic [5:0]  mu;
    logic [23:0] modulus;
    logic [4:0]  kp;
    logic [4:0]  ki;
    logic [3:0]  miss_limit;
  } settings_t;

  // correlator job kinds
  typedef enum logic [1:0] {
    CORR_TRACK  = 2'd0,
    CORR_SEARCH = 2'd1,
    CORR_BACK   = 2'd2
  } corr_mode_t;

endpackage
