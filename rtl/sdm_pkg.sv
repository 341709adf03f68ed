// Taree-SDM sizes and timing contracts
package sdm_pkg;

  // segment units per tile, accepted 3 to 5
  localparam int SEGMENT_UNITS = 4;
  localparam int MAX_SEGMENTS = 2 * SEGMENT_UNITS;
  localparam int BURST_WORDS = MAX_SEGMENTS + 1;

  // feeder: cycles from buffer reservation to the first read of a burst
  localparam int HOLD_LEAD = 10;

  // top: unstalled cycles from rec_ready rising at the tile pins to the header at the tile pins
  localparam int FEED_DELAY = 2 + HOLD_LEAD + BURST_WORDS;

  // tile: issue cycles left in the current bin when rec_ready rises
  localparam int READY_LEAD = FEED_DELAY + 2;

  // top: cycles from the handshake of a list's last beat to its first alpha, per tile column,
  // for an idle tile with an empty buffer and a short bin
  localparam int PORT_LATENCY [4] = '{HOLD_LEAD + 43, HOLD_LEAD + 44, HOLD_LEAD + 45, HOLD_LEAD + 46};

  // output stall delay from the request to the freeze
  localparam int STALL_DELAY = 3;

endpackage
