// 256x64 single-port SRAM, one-cycle read
module mvv_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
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

  fakeram_256x64 macro (
    .clk     (macro_clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
