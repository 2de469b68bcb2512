// Reset synchronizer that asserts and releases on clock edges
module enc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // The first two stages carry the sync_stage names of enc_sync so that one
  // query keeps every synchronizer stage out of the scan chains. The third
  // register drives the domain's reset tree.
  logic sync_stage1;
  logic sync_stage2;
  logic reset_drive_n;

  always_ff @(posedge clk) begin
    sync_stage1 <= reset_in_n;
    sync_stage2 <= sync_stage1;
    reset_drive_n <= sync_stage2;
  end

  assign reset_out_n = reset_drive_n;

endmodule
