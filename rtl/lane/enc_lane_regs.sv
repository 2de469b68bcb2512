// Lane registers, requests from the sideband and return words to the top
//
// A request rides in the sideband of the TX word of FIR cycle n and is
// registered beside that cycle's symbols. The next edge carries it out: a
// write loads its accumulator or lane_ctrl, so cycle n + 1 uses the new
// value, and a read takes the coefficient that cycle n used. One return
// word is written per cycle, a block residual ahead of a waiting response.
module enc_lane_regs
  import enc_pkg::*;
#(
  parameter int ECHO_TAPS = 8
) (
  input  logic                        clk,
  input  logic                        run,
  input  logic                        word_valid,
  input  logic [SIDE_WIDTH-1:0]       side,
  input  logic [ECHO_TAPS+11:0][15:0] coefficients,
  input  logic                        tx_aligned,
  input  logic                        return_aligned,
  input  logic                        residual_ready,
  input  logic [2:0]                  residual_tag,
  input  logic [24:0]                 block_residual,
  output logic [ECHO_TAPS+11:0]       write_select,
  output logic [15:0]                 write_data,
  output logic                        adapt_enable,
  output logic [2:0]                  mu_next,
  output logic [1:0]                  next_offset,
  output logic [1:0]                  next_offset_next,
  output logic [RTN_WIDTH-1:0]        return_word
);

  localparam int TAPS = ECHO_TAPS + 12;
  localparam logic [7:0] ECHO_BASE = 8'h00;
  localparam logic [7:0] NEXT_BASE = 8'h10;
  localparam logic [7:0] LANE_CTRL = 8'h20;
  localparam logic [7:0] LANE_STATUS = 8'h21;

  // Register address of each accumulator, echo taps first
  function automatic logic [7:0] tap_address(input int f);
    if (f < ECHO_TAPS) begin
      return ECHO_BASE + 8'(f);
    end
    return NEXT_BASE + 8'(f - ECHO_TAPS);
  endfunction

  logic [2:0] mu;

  // Request register
  logic request_valid;
  logic request_write;
  logic request_sequence;
  logic [7:0] request_address;
  logic [15:0] request_data;

  always_ff @(posedge clk) begin
    if (!run) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_sequence <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_valid <= word_valid && side[27:26] == SIDE_REQUEST;
      request_write <= side[24];
      request_sequence <= side[25];
      request_address <= side[23:16];
      request_data <= side[15:0];
    end
  end

  // Address decode and read data
  logic [TAPS-1:0] tap_hit;
  logic ctrl_hit;
  logic status_hit;
  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    for (int f = 0; f < TAPS; f++) begin
      tap_hit[f] = request_address == tap_address(f);
      if (tap_hit[f]) begin
        read_data = coefficients[f];
      end
    end
    ctrl_hit = request_address == LANE_CTRL;
    status_hit = request_address == LANE_STATUS;
    if (ctrl_hit) begin
      read_data = {10'b0, next_offset, mu, adapt_enable};
    end
    if (status_hit) begin
      read_data = {8'b0, 4'(ECHO_TAPS - 8), 2'b0, return_aligned, tx_aligned};
    end
  end

  assign write_select = (request_valid && request_write) ? tap_hit : '0;
  assign write_data = request_data;

  // lane_ctrl. The FIR forms the Booth rows of a cycle one edge ahead, and
  // the LMS shifts its gradient one edge ahead of the accumulator, so both
  // also take the value that the next edge loads.
  logic ctrl_write;

  assign ctrl_write = request_valid && request_write && ctrl_hit;

  always_comb begin
    if (!run) begin
      mu_next = LANE_CTRL_RESET[3:1];
      next_offset_next = LANE_CTRL_RESET[5:4];
    end else if (ctrl_write) begin
      mu_next = request_data[3:1];
      next_offset_next = request_data[5:4];
    end else begin
      mu_next = mu;
      next_offset_next = next_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      adapt_enable <= LANE_CTRL_RESET[0];
    end else if (ctrl_write) begin
      adapt_enable <= request_data[0];
    end
  end

  always_ff @(posedge clk) begin
    mu <= mu_next;
    next_offset <= next_offset_next;
  end

  // Response, held until the return word is free
  logic response_pending;
  logic response_sequence;
  logic response_error;
  logic [15:0] response_data;
  logic known_address;

  assign known_address = |tap_hit || ctrl_hit || status_hit;

  always_ff @(posedge clk) begin
    if (!run) begin
      response_pending <= 1'b0;
      response_sequence <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
    end else if (request_valid) begin
      response_pending <= 1'b1;
      response_sequence <= request_sequence;
      response_error <= !known_address;
      response_data <= (request_write || !known_address) ? 16'h0000 : read_data;
    end else if (!residual_ready) begin
      response_pending <= 1'b0;
    end
  end

  // Return word, bit 30 is rx_up
  always_ff @(posedge clk) begin
    if (!run) begin
      return_word <= '0;
    end else if (residual_ready) begin
      return_word <= {1'b1, RTN_RESIDUAL, residual_tag, block_residual};
    end else if (response_pending) begin
      return_word <= {1'b1, RTN_RESPONSE, response_sequence, response_error, 10'b0, response_data};
    end else begin
      return_word <= {1'b1, RTN_IDLE, 28'b0};
    end
  end

endmodule
