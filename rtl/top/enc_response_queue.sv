// Queue of four management responses, each sent as a status and a data word
module enc_response_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [1:0]  push_status,
  input  logic [2:0]  push_target,
  input  logic [9:0]  push_address,
  input  logic [7:0]  push_tag,
  input  logic        push_op,
  input  logic [15:0] push_data,
  output logic [2:0]  count,
  input  logic        advance,
  output logic        next_valid,
  output logic [31:0] next_word
);

  // A response stays counted until its data word has left the port
  // register, so the room that mgmt_in_ready sees is room in the whole path.
  typedef enum logic [1:0] {
    HOLD_NONE,
    HOLD_STATUS,
    HOLD_DATA
  } hold_t;

  logic [3:0][1:0]  entry_status;
  logic [3:0][2:0]  entry_target;
  logic [3:0][9:0]  entry_address;
  logic [3:0][7:0]  entry_tag;
  logic [3:0]       entry_op;
  logic [3:0][15:0] entry_data;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  hold_t            hold;

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [1:0]  status;
    logic [2:0]  target;
    logic [9:0]  address;
    logic [7:0]  tag;
    logic        op;
    logic [15:0] data;

    assign entry_enable = push && (write_pointer == 2'(entry));

    enc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      status <= push_status;
      target <= push_target;
      address <= push_address;
      tag <= push_tag;
      op <= push_op;
      data <= push_data;
    end

    assign entry_status[entry] = status;
    assign entry_target[entry] = target;
    assign entry_address[entry] = address;
    assign entry_tag[entry] = tag;
    assign entry_op[entry] = op;
    assign entry_data[entry] = data;
  end

  // Word for the port register
  logic       pop;
  logic [1:0] head;
  logic       head_present;
  hold_t      next_hold;

  always_comb begin
    pop = 1'b0;
    head = read_pointer;
    head_present = (count != 3'd0);
    next_hold = hold;
    if (advance) begin
      case (hold)
        HOLD_STATUS: begin
          next_hold = HOLD_DATA;
        end
        HOLD_DATA: begin
          pop = 1'b1;
          head = read_pointer + 2'd1;
          head_present = (count > 3'd1);
          next_hold = HOLD_NONE;
          if (head_present) begin
            next_hold = HOLD_STATUS;
          end
        end
        default: begin
          next_hold = HOLD_NONE;
          if (head_present) begin
            next_hold = HOLD_STATUS;
          end
        end
      endcase
    end
  end

  assign next_valid = (next_hold != HOLD_NONE);

  always_comb begin
    next_word = '0;
    if (next_hold == HOLD_STATUS) begin
      next_word = {1'b1, entry_status[head], entry_target[head], entry_address[head], entry_tag[head], entry_op[head], 7'd0};
    end else if (next_hold == HOLD_DATA) begin
      next_word = {16'd0, entry_data[head]};
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      hold <= HOLD_NONE;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
      hold <= next_hold;
    end
  end

endmodule
