// Two-flop synchronizer for a single bit or a Gray-coded word
module enc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Every flop here keeps the names sync_stage1 and sync_stage2, which the
  // flow finds by pattern to hold them out of the scan chains.
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= data_in;
    sync_stage2 <= sync_stage1;
  end

  assign data_out = sync_stage2;

endmodule
