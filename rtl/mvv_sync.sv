// Two-flop synchronizer, one chain per bit
module mvv_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    stage_q <= data_in;
    sync_q <= stage_q;
  end

  assign data_out = sync_q;

endmodule
