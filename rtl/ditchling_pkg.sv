// Shared constants of the synchronizer.
package ditchling_pkg;

  // PREAMBLE AND FLYWHEEL
  localparam int PREAMBLE_TAPS = 64;
  localparam int EVENT_DELAY = 80;        // samples from a marked sample to its flywheel update

  // PREFIX LENGTH
  localparam int PREFIX_MIN = 64;
  localparam int PREFIX_MAX = 256;
  localparam int PREFIX_RESET = 64;

  // BOND TIMING, CORE CYCLES
  localparam int BACKDATE_CYCLES = 11;    // sample port to aligner, first pair
  localparam int WINDOW_BASE = 186;       // window is L + WINDOW_BASE either side
  localparam int READOUT_BASE = 1032;     // readout starts W + READOUT_BASE after its boundary
  localparam int PAIRS_PER_SYMBOL = 512;

  // RING
  localparam logic [15:0] TOP_ID = 16'hD5C4;
  localparam logic [15:0] CHANNEL_ID = 16'h5C01;

endpackage
