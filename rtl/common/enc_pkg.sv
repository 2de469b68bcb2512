// Word widths, word kinds and register reset values shared by the lane and the top
package enc_pkg;

  // Each level uses only part of these
  /* verilator lint_off UNUSEDPARAM */

  // Bus widths
  localparam int SIDE_WIDTH = 28;
  localparam int RTN_WIDTH = 31;
  localparam int SYM_WIDTH = 48;
  localparam int AFE_WIDTH = 30;
  localparam int CANCEL_WIDTH = 36;

  // Sideband kinds, tx_side[27:26]
  localparam logic [1:0] SIDE_IDLE = 2'd0;
  localparam logic [1:0] SIDE_BLOCK = 2'd1;
  localparam logic [1:0] SIDE_TAIL = 2'd2;
  localparam logic [1:0] SIDE_REQUEST = 2'd3;

  // Return kinds, rtn_data[29:28]
  localparam logic [1:0] RTN_IDLE = 2'd0;
  localparam logic [1:0] RTN_RESIDUAL = 2'd1;
  localparam logic [1:0] RTN_RESPONSE = 2'd2;

  // Register reset values
  localparam logic [15:0] LANE_CTRL_RESET = 16'h0005;
  localparam logic [15:0] TAIL_CTRL_RESET = 16'h0075;

  /* verilator lint_on UNUSEDPARAM */

endpackage
