// Reset synchronizer

module arc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_sync_n
);

  logic sync_stage1;
  logic sync_stage2;

  // Assert at once and release on the second edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign reset_sync_n = sync_stage2;

endmodule
