// Block and slot count of the word held in the TX port register
module enc_block_timer (
  input  logic       clk,
  input  logic       rst_n,
  output logic [3:0] slot,
  output logic [2:0] block,
  output logic       first_block,
  output logic [3:0] next_slot,
  output logic       next_bank,
  output logic       next_first_block
);

  logic       running;
  logic [2:0] next_block;

  // Word 0 of block 0 is captured at the first edge out of reset, so the
  // reset value is the count of the word before it (slot 15 of block -1).
  always_comb begin
    next_slot = slot + 4'd1;
    next_block = block;
    next_first_block = first_block;
    if (slot == 4'd15) begin
      next_block = block + 3'd1;
      next_first_block = first_block & ~running;
    end
    if (!rst_n) begin
      next_slot = 4'd15;
      next_block = 3'd7;
      next_first_block = 1'b1;
    end
  end

  assign next_bank = next_block[0];

  always_ff @(posedge clk) begin
    running <= rst_n;
    slot <= next_slot;
    block <= next_block;
    first_block <= next_first_block;
  end

endmodule
