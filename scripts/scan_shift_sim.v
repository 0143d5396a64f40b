// Shift-mode top for scan_shift_sim.cpp: mode pins high, resets released,
// functional inputs low
module scan_shift_top (
  input        core_clk,
  input        fab_clk,
  input  [7:0] scan_in,
  output [7:0] scan_out
);

  mvv dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .fab_clk     (fab_clk),
    .ahb_hresetn (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .sp_data     (256'd0),
    .sp_hdr      (64'd0),
    .sp_sof      (1'b0),
    .sp_valid    (1'b0),
    .sp_ready    (),
    .vp_data     (),
    .vp_valid    (),
    .vp_ready    (1'b0),
    .ahb_hsel    (1'b0),
    .ahb_haddr   (12'd0),
    .ahb_htrans  (2'd0),
    .ahb_hwrite  (1'b0),
    .ahb_hsize   (3'd0),
    .ahb_hwdata  (32'd0),
    .ahb_hready  (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata  (),
    .ahb_hresp   ()
  );

endmodule
