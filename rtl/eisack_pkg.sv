// Shared sizes and register bus types of the Eisack-PJA core.
package eisack_pkg;

  // SIZES
  localparam int NUM_CHANNELS = 6;  // 5 to 7 are allowed
  localparam int NUM_PATHS = 16;
  localparam int NUM_TRIBUTARIES = 12;
  localparam int NUM_MEMORIES = 2 + NUM_CHANNELS;
  localparam int FRAME_CYCLES = 14580;

  // REGISTER BUS
  typedef logic [15:0] reg_address_t;
  typedef logic [31:0] reg_data_t;

endpackage
