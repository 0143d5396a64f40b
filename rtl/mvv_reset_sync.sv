// Reset synchronizer for an active-low reset pin, active-high output
module mvv_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic stage_q;
  logic sync_q;

  // Both edges pass through the two flops, so the reset asserts and releases on a clock edge
  always_ff @(posedge clk) begin
    stage_q <= reset_n_in;
    sync_q <= stage_q;
  end

  // Scan capture takes the reset straight from the pin
  assign reset_out = test_mode ? ~reset_n_in : ~sync_q;

endmodule
