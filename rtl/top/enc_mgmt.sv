// Management unit: decodes request packets, carries them out one at a time
// and queues one response for each. Top registers and tail coefficients are
// served here and in the tail engine; lane requests go out in the sideband
// with a per-lane sequence bit, and the unit waits for the matching answer,
// for the lane to go down, or for 256 cycles.
module enc_mgmt
  import enc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Request words from the port register
  input  logic              request_valid,
  input  logic [31:0]       request_word,
  output logic              request_ready,

  // Response words to the port register
  input  logic              response_advance,
  output logic              response_valid,
  output logic [31:0]       response_word,

  // Lanes
  input  logic [3:0]        lane_up,
  input  logic [3:0]        answer_valid,
  input  logic [3:0]        answer_sequence,
  input  logic [3:0]        answer_error,
  input  logic [3:0][15:0]  answer_data,
  output logic              forward_valid,
  output logic [1:0]        forward_lane,
  output logic [25:0]       forward_request,

  // Tail engine
  output logic [6:0]        tail_ctrl,
  output logic              access_valid,
  output logic              access_write,
  output logic [2:0]        access_column,
  output logic [3:0]        access_slot,
  output logic [15:0]       access_data,
  input  logic              access_done,
  input  logic [15:0]       access_read_data
);

  localparam logic [15:0] IDENT = 16'hEC01;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_LANE_DOWN = 2'd2;
  localparam logic [1:0] STATUS_ABORTED = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_DATA,
    EXECUTE,
    WAIT_TAIL,
    WAIT_LANE
  } state_t;

  state_t state;

  // Quiet time after reset
  logic [6:0] quiet_count;
  logic       quiet_done;

  assign quiet_done = quiet_count[6];

  logic quiet_enable;
  logic quiet_clk;

  assign quiet_enable = !rst_n || !quiet_done;

  enc_clock_gate u_quiet_gate (
    .clk        (clk),
    .enable     (quiet_enable),
    .test_enable(scan_en),
    .gated_clk  (quiet_clk)
  );

  always_ff @(posedge quiet_clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else begin
      quiet_count <= quiet_count + 7'd1;
    end
  end

  // Current request
  logic        header_op;
  logic        header_reserved;
  logic [2:0]  header_target;
  logic [9:0]  header_address;
  logic [7:0]  header_tag;
  logic [15:0] write_data;
  logic        is_header;

  assign is_header = request_word[31];

  logic header_enable;
  logic data_enable;
  logic header_clk;
  logic data_clk;

  assign header_enable = request_valid && is_header;
  assign data_enable = request_valid && (is_header || (state == WAIT_DATA));

  enc_clock_gate u_header_gate (
    .clk        (clk),
    .enable     (header_enable),
    .test_enable(scan_en),
    .gated_clk  (header_clk)
  );

  enc_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (data_enable),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge header_clk) begin
    header_op <= request_word[30];
    header_reserved <= request_word[29];
    header_target <= request_word[28:26];
    header_address <= request_word[25:16];
    header_tag <= request_word[15:8];
  end

  always_ff @(posedge data_clk) begin
    if (is_header) begin
      write_data <= '0;
    end else begin
      write_data <= request_word[15:0];
    end
  end

  // Decode
  logic       refused;
  logic       to_top;
  logic       tail_address;
  logic [1:0] tail_pair;
  logic [4:0] tail_tap;
  logic [1:0] lane;

  assign refused = header_reserved || (header_target > 3'd4);
  assign to_top = (header_target == 3'd4);
  assign tail_address = (header_address < 10'd96);
  assign lane = header_target[1:0];

  always_comb begin
    tail_pair = 2'd0;
    tail_tap = 5'(header_address);
    if (header_address >= 10'd72) begin
      tail_pair = 2'd3;
      tail_tap = 5'(header_address - 10'd72);
    end else if (header_address >= 10'd48) begin
      tail_pair = 2'd2;
      tail_tap = 5'(header_address - 10'd48);
    end else if (header_address >= 10'd24) begin
      tail_pair = 2'd1;
      tail_tap = 5'(header_address - 10'd24);
    end
  end

  // Lane sequence bits and answer wait
  logic [3:0] sequence_bit;
  logic       expected_sequence;
  logic [7:0] wait_count;
  logic       answer_match;

  assign answer_match = answer_valid[lane] && (answer_sequence[lane] == expected_sequence) && quiet_done;

  // Outcome of the current cycle
  logic        push;
  logic [1:0]  push_status;
  logic [15:0] push_data;
  state_t      next_state;
  logic        start_tail;
  logic        start_lane;
  logic        write_ctrl;

  always_comb begin
    push = 1'b0;
    push_status = STATUS_DONE;
    push_data = '0;
    next_state = state;
    start_tail = 1'b0;
    start_lane = 1'b0;
    write_ctrl = 1'b0;

    case (state)
      IDLE: begin
        if (request_valid && is_header && request_word[30]) begin
          next_state = WAIT_DATA;
        end else if (request_valid && is_header) begin
          next_state = EXECUTE;
        end
      end

      // A header in place of the data word ends the write with status 3.
      WAIT_DATA: begin
        if (request_valid && is_header) begin
          push = 1'b1;
          push_status = STATUS_ABORTED;
          next_state = EXECUTE;
          if (request_word[30]) begin
            next_state = WAIT_DATA;
          end
        end else if (request_valid) begin
          next_state = EXECUTE;
        end
      end

      EXECUTE: begin
        next_state = IDLE;
        if (refused) begin
          push = 1'b1;
          push_status = STATUS_REFUSED;
        end else if (to_top) begin
          push = 1'b1;
          if (tail_address) begin
            push = 1'b0;
            start_tail = 1'b1;
            next_state = WAIT_TAIL;
          end else if (header_address == 10'h100) begin
            write_ctrl = header_op;
            push_data = header_op ? 16'd0 : 16'(tail_ctrl);
          end else if (header_address == 10'h101) begin
            push_data = header_op ? 16'd0 : 16'(lane_up);
          end else if (header_address == 10'h102) begin
            push_data = header_op ? 16'd0 : IDENT;
          end else begin
            push_status = STATUS_REFUSED;
          end
        end else if (header_address[9:8] != 2'd0) begin
          push = 1'b1;
          push_status = STATUS_REFUSED;
        end else if (!lane_up[lane]) begin
          push = 1'b1;
          push_status = STATUS_LANE_DOWN;
        end else begin
          start_lane = 1'b1;
          next_state = WAIT_LANE;
        end
      end

      WAIT_TAIL: begin
        if (access_done) begin
          push = 1'b1;
          push_data = header_op ? 16'd0 : access_read_data;
          next_state = IDLE;
        end
      end

      WAIT_LANE: begin
        if (answer_match) begin
          push = 1'b1;
          push_status = answer_error[lane] ? STATUS_REFUSED : STATUS_DONE;
          push_data = (answer_error[lane] || header_op) ? 16'd0 : answer_data[lane];
          next_state = IDLE;
        end else if (!lane_up[lane] || (wait_count == 8'd255)) begin
          push = 1'b1;
          push_status = STATUS_LANE_DOWN;
          next_state = IDLE;
        end
      end

      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // Top registers
  logic ctrl_enable;
  logic ctrl_clk;

  assign ctrl_enable = !rst_n || write_ctrl;

  enc_clock_gate u_ctrl_gate (
    .clk        (clk),
    .enable     (ctrl_enable),
    .test_enable(scan_en),
    .gated_clk  (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      tail_ctrl <= 7'(TAIL_CTRL_RESET);
    end else begin
      tail_ctrl <= write_data[6:0];
    end
  end

  // Tail coefficient access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start_tail;
    end
  end

  logic access_clk;

  enc_clock_gate u_access_gate (
    .clk        (clk),
    .enable     (start_tail),
    .test_enable(scan_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= header_op;
    access_column <= tail_tap[4:2];
    access_slot <= {tail_pair, tail_tap[1:0]};
    access_data <= write_data;
  end

  // Lane forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_bit <= '0;
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= start_lane;
      if (start_lane) begin
        sequence_bit[lane] <= ~sequence_bit[lane];
      end
    end
  end

  logic forward_clk;
  logic wait_enable;
  logic wait_clk;

  assign wait_enable = start_lane || (state == WAIT_LANE);

  enc_clock_gate u_forward_gate (
    .clk        (clk),
    .enable     (start_lane),
    .test_enable(scan_en),
    .gated_clk  (forward_clk)
  );

  enc_clock_gate u_wait_gate (
    .clk        (clk),
    .enable     (wait_enable),
    .test_enable(scan_en),
    .gated_clk  (wait_clk)
  );

  always_ff @(posedge forward_clk) begin
    expected_sequence <= sequence_bit[lane];
    forward_lane <= lane;
    forward_request <= {sequence_bit[lane], header_op, header_address[7:0], write_data};
  end

  always_ff @(posedge wait_clk) begin
    if (start_lane) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 8'd1;
    end
  end

  // Response queue
  logic [2:0] queue_count;

  enc_response_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_status (push_status),
    .push_target (header_target),
    .push_address(header_address),
    .push_tag    (header_tag),
    .push_op     (header_op),
    .push_data   (push_data),
    .count       (queue_count),
    .advance     (response_advance),
    .next_valid  (response_valid),
    .next_word   (response_word)
  );

  // Ready for the next word
  // The port register adds a cycle, so a word that has just moved keeps
  // ready low until the decoder has acted on it.
  assign request_ready = quiet_done
                      && ((state == IDLE) || (state == WAIT_DATA))
                      && !request_valid
                      && (queue_count <= 3'd2);

endmodule
