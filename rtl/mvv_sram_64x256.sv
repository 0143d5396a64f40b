// Surface bank, 64 words of 256 bits on the fakeram7_64x256 macro
module mvv_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The macro draws its clock-pin energy on every edge, enabled or not, so
  // its clock runs only in the cycles that read or write. read_data holds
  // between those edges.
  logic macro_clock;

  mvv_clock_gate macro_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clock)
  );

  fakeram7_64x256 macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clock),
    .ce_in   (chip_enable)
  );

endmodule
