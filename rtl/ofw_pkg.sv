// Sizing parameter and frame geometry of Nowcast-OFW
package ofw_pkg;

  parameter int NUM_DX = 20;

  localparam int HALF_DX = NUM_DX / 2;
  localparam int SEGMENT_PIXELS = NUM_DX + 7;
  localparam int SEGMENT_BITS = 8 * SEGMENT_PIXELS;

  // frame size
  localparam int FRAME_COLUMNS = 128;
  localparam int FRAME_ROWS = 96;

  // When a row's first segment reaches past word 0 (NUM_DX = 20), every
  // block row starts with an idle block at bx = -1 that only loads the window.
  localparam bit ROW_IDLE = (HALF_DX + 6 >= 16);

endpackage
