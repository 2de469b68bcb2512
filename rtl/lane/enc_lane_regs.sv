// Lane registers, requests from the sideband and return words to the top
//
// A request rides in the sideband of the TX word of FIR cycle n and is
// registered, already decoded, beside that cycle's symbols. The next edge
// carries it out: a write loads its accumulator or lane_ctrl, so cycle n + 1
// uses the new value, and a read takes the coefficient that cycle n used.
// One return word is written per cycle, a block residual ahead of a waiting
// response.
module enc_lane_regs
  import enc_pkg::*;
#(
  parameter int ECHO_TAPS = 8
) (
  input  logic                        clk,
  input  logic                        run,
  input  logic                        test_enable,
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
  output logic                        adapt_enable_next,
  output logic [2:0]                  mu_next,
  output logic [1:0]                  next_offset,
  output logic [1:0]                  next_offset_next,
  output logic [2:0]                  window_shift_next,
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

  // Request register with its address decode
  logic [7:0] side_address;
  logic side_request;
  logic side_write;

  assign side_address = side[23:16];
  assign side_request = word_valid && side[27:26] == SIDE_REQUEST;
  assign side_write = side_request && side[24];

  logic request_valid;
  logic request_write;
  logic request_sequence;
  logic [15:0] request_data;
  logic [TAPS-1:0] tap_hit;
  logic ctrl_hit;
  logic status_hit;
  logic ctrl_write;

  // The request register loads a request and the edge after it, which
  // clears request_valid, write_select and ctrl_write. In other cycles it
  // holds the last request's decode where the ungated register would take
  // that of an idle word, and nothing reads the decode while request_valid
  // and every write strobe are 0.
  logic request_enable;
  logic request_clk;

  assign request_enable = !run || side_request || request_valid;

  enc_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_enable),
    .test_enable(test_enable),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!run) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_sequence <= 1'b0;
      request_data <= '0;
      tap_hit <= '0;
      ctrl_hit <= 1'b0;
      status_hit <= 1'b0;
      write_select <= '0;
      ctrl_write <= 1'b0;
    end else begin
      request_valid <= side_request;
      request_write <= side[24];
      request_sequence <= side[25];
      request_data <= side[15:0];
      for (int f = 0; f < TAPS; f++) begin
        tap_hit[f] <= side_address == tap_address(f);
        write_select[f] <= side_write && side_address == tap_address(f);
      end
      ctrl_hit <= side_address == LANE_CTRL;
      status_hit <= side_address == LANE_STATUS;
      ctrl_write <= side_write && side_address == LANE_CTRL;
    end
  end

  assign write_data = request_data;

  // lane_ctrl. The FIR forms its Booth controls a cycle ahead and the LMS
  // gates and shifts its gradient a cycle ahead of the accumulator, so they
  // take the value that the next edge loads.
  logic adapt_enable;
  logic [2:0] mu;

  always_comb begin
    if (!run) begin
      adapt_enable_next = LANE_CTRL_RESET[0];
      mu_next = LANE_CTRL_RESET[3:1];
      next_offset_next = LANE_CTRL_RESET[5:4];
    end else if (ctrl_write) begin
      adapt_enable_next = request_data[0];
      mu_next = request_data[3:1];
      next_offset_next = request_data[5:4];
    end else begin
      adapt_enable_next = adapt_enable;
      mu_next = mu;
      next_offset_next = next_offset;
    end
  end

  // lane_ctrl clock, open whenever a *_next value can differ from the register
  logic ctrl_enable;
  logic ctrl_clk;

  assign ctrl_enable = !run || ctrl_write;

  enc_clock_gate u_ctrl_gate (
    .clk        (clk),
    .enable     (ctrl_enable),
    .test_enable(test_enable),
    .gated_clk  (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    adapt_enable <= adapt_enable_next;
    mu <= mu_next;
    next_offset <= next_offset_next;
  end

  // window_shift, whose select the symbol window registers from the value
  // that the next edge loads, like the Booth controls of next_offset
  logic [2:0] window_shift;

  always_comb begin
    if (!run) begin
      window_shift_next = '0;
    end else if (ctrl_write) begin
      window_shift_next = request_data[8:6];
    end else begin
      window_shift_next = window_shift;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    window_shift <= window_shift_next;
  end

  // Read data
  logic [15:0] read_data;

  always_comb begin
    read_data = '0;
    for (int f = 0; f < TAPS; f++) begin
      if (tap_hit[f]) begin
        read_data = coefficients[f];
      end
    end
    if (ctrl_hit) begin
      read_data = {7'b0, window_shift, next_offset, mu, adapt_enable};
    end
    if (status_hit) begin
      read_data = {8'b0, 4'(ECHO_TAPS - 8), 2'b0, return_aligned, tx_aligned};
    end
  end

  // Response, held until the return word is free
  logic response_pending;
  logic response_sequence;
  logic response_error;
  logic [15:0] response_data;
  logic known_address;

  assign known_address = |tap_hit || ctrl_hit || status_hit;

  logic response_enable;
  logic response_clk;

  assign response_enable = !run || request_valid || response_pending;

  enc_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_enable),
    .test_enable(test_enable),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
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

  // Return word, bit 30 is rx_up. An idle word that is already in the
  // register is the only load that the gate skips.
  logic return_enable;
  logic return_clk;

  assign return_enable = !run || residual_ready || response_pending || !return_word[30] || return_word[29:28] != RTN_IDLE;

  enc_clock_gate u_return_gate (
    .clk        (clk),
    .enable     (return_enable),
    .test_enable(test_enable),
    .gated_clk  (return_clk)
  );

  always_ff @(posedge return_clk) begin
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
