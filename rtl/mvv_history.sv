// Four-row history of t = S >> 4 for the periodicity network.
// Slot k holds row r-k while row r is on the row stream, so the network sees rows r to r-4 in
// one cycle. Slot k is only read while row r-k of the same surface exists, so it loads for
// row indices k-1 to 6 only and keeps its clock off otherwise.
module mvv_history (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic [2:0]   row_index,
  input  logic [255:0] row_data,
  output logic [767:0] history
);

  // Truncated row
  logic [191:0] truncated;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      truncated[12*c +: 12] = row_data[16*c + 4 +: 12];
    end
  end

  // Slots, each with its own gate
  logic [4:1][191:0] rows;

  for (genvar k = 1; k <= 4; k++) begin : slot
    logic load;
    logic slot_clk;

    assign load = row_valid & (row_index >= 3'(k - 1)) & (row_index != 3'd7);

    mvv_clock_gate slot_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    if (k == 1) begin : newest
      always_ff @(posedge slot_clk) begin
        rows[1] <= truncated;
      end
    end else begin : older
      always_ff @(posedge slot_clk) begin
        rows[k] <= rows[k-1];
      end
    end

    assign history[192*k-1 -: 192] = rows[k];
  end

endmodule
