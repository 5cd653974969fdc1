// Shared sizes and field positions
package tekoa_pkg;

  // Bundle and slot sizes
  localparam int SLOTS = 16;
  localparam int SLOT_W = 46;
  localparam int BANKS = 16;
  localparam int PC_W = 48;
  localparam int TAG_W = 5;
  localparam int TAGS = 32;
  localparam int DQ_CREDITS = 8;
  localparam int LOOP_SLOTS = 8;
  localparam int LOOP_SLOT_W = 3;
  localparam int TRIP_W = 12;
  localparam int ITER_W = 6;
  localparam int OFFSET_W = 6;

  // Slot fields
  localparam int F_VALID = 32;
  localparam int F_BRANCH = 33;
  localparam int F_COND = 34;
  localparam int F_BACKWARD = 35;
  localparam int F_SHORT = 36;
  localparam int F_DIST_LO = 37;
  localparam int F_DIST_HI = 42;
  localparam int F_TAKEN = 43;

  // Sequencer state as stored in a checkpoint:
  // {slot, length - 1, offset, iteration, remaining}
  localparam int SEQ_STATE_W = LOOP_SLOT_W + 6 + OFFSET_W + ITER_W + TRIP_W;
  localparam int SEQ_REMAINING_LSB = 0;
  localparam int SEQ_ITER_LSB = SEQ_REMAINING_LSB + TRIP_W;
  localparam int SEQ_OFFSET_LSB = SEQ_ITER_LSB + ITER_W;
  localparam int SEQ_LENGTH_LSB = SEQ_OFFSET_LSB + OFFSET_W;
  localparam int SEQ_SLOT_LSB = SEQ_LENGTH_LSB + 6;

  // Outstanding bundles and the credit counter
  localparam int WINDOW = 32;
  localparam int WINDOW_W = 6;
  localparam int CREDIT_W = 4;

  // Checkpoint entry: {replay, restart PC, sequencer state and trip count or tracker state}
  localparam int CHECKPOINT_W = 1 + PC_W + SEQ_STATE_W + TRIP_W;

  // Tracker state in a pass-through checkpoint:
  // {valid, k, length - 1, loop branch minus the bundle's block address in instructions}
  localparam int TRACK_OFFSET_W = 7;
  localparam int TRACK_W = 1 + TRIP_W + 6 + TRACK_OFFSET_W;

endpackage
