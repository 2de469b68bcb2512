// Decimated TX history of the four pairs and its per-column tap selection.
// The history shifts once per block, on a gated clock, and holds D(m-1) to
// D(m-29) while the engine works on block m. Each slot it registers, for
// every column, the D that forms the replica term of the column's tap and the
// older D that the tap's update uses.
module enc_tail_history (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        slot,
  input  logic              first_block,
  input  logic [3:0][10:0]  block_sum,
  input  logic [3:0]        select_slot,
  output logic [5:0][10:0]  replica_decimated,
  output logic [5:0][10:0]  update_decimated,
  output logic [3:0][10:0]  newest
);

  localparam int DEPTH = 29;

  // Shift clock
  // The shift edge follows slot 0 of each block, when block_sum holds the
  // block just ended. Reset needs the clock too, so it opens the gate.
  logic shift_q;
  logic gate_enable;
  logic shift_clk;

  always_ff @(posedge clk) begin
    shift_q <= (slot == 4'd15);
  end

  assign gate_enable = shift_q | ~rst_n;

  enc_clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  // History, D(m-1-j) in entry j
  logic [3:0][DEPTH-1:0][10:0] history;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    always_ff @(posedge shift_clk) begin
      if (!rst_n) begin
        history[pair] <= '0;
      end else begin
        history[pair] <= {history[pair][DEPTH-2:0], (first_block ? 11'd0 : block_sum[pair])};
      end
    end

    assign newest[pair] = history[pair][0];
  end

  // Tap selection
  // Slot s serves pair s/4, and column c serves tap t = 4c + s mod 4; the
  // replica needs D(m-t) (entry t-1, none for tap 0) and the update D(m-6-t)
  // (entry t+5).
  for (genvar column = 0; column < 6; column++) begin : g_column
    logic [15:0][10:0] replica_choice;
    logic [15:0][10:0] update_choice;

    for (genvar choice = 0; choice < 16; choice++) begin : g_choice
      localparam int PAIR = choice / 4;
      localparam int TAP = 4 * column + choice % 4;

      if (TAP == 0) begin : g_tap0
        assign replica_choice[choice] = 11'd0;
      end else begin : g_tap
        assign replica_choice[choice] = history[PAIR][TAP - 1];
      end
      assign update_choice[choice] = history[PAIR][TAP + 5];
    end

    always_ff @(posedge clk) begin
      replica_decimated[column] <= replica_choice[select_slot];
      update_decimated[column] <= update_choice[select_slot];
    end
  end

endmodule
