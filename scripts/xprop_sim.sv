`timescale 1ps/1ps
// Four-state testbench for scripts/xprop_sim.py
module xprop_sim #(
  parameter int CORE_CYCLES = 4000
);

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic [255:0] sp_data = '0;
  logic [63:0]  sp_hdr = '0;
  logic         sp_sof = 1'b0;
  logic         sp_valid = 1'b0;
  logic         sp_ready;
  logic [63:0]  vp_data;
  logic         vp_valid;
  logic         vp_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [7:0]   scan_out;

  always begin
    #445 core_clk = 1'b1;
    #444 core_clk = 1'b0;
  end

  always #1000 fab_clk = ~fab_clk;

  // The only slave on its bus, so HREADY is its own HREADYOUT
  mvv dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .sp_data       (sp_data),
    .sp_hdr        (sp_hdr),
    .sp_sof        (sp_sof),
    .sp_valid      (sp_valid),
    .sp_ready      (sp_ready),
    .vp_data       (vp_data),
    .vp_valid      (vp_valid),
    .vp_ready      (vp_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_hresetn   (ahb_hresetn),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Checks on the inactive clock edge, once both resets have been released.
  // The run ends after CORE_CYCLES samples even if the stimulus is stuck.
  logic checking = 1'b0;
  int   core_samples = 0;
  int   fabric_samples = 0;
  int   unknowns = 0;
  int   rows_taken = 0;
  int   vectors = 0;

  task automatic check(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) $display("%0t ps: %s is %0h", $time, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      check("sp_ready", 64'(sp_ready));
      check("vp_valid", 64'(vp_valid));
      // vp_data is data, defined only while vp_valid is high
      if (vp_valid === 1'b1) begin
        check("vp_data", vp_data);
      end
      rows_taken += sp_valid & sp_ready;
      vectors += vp_valid & vp_ready;
    end
    if (core_samples == CORE_CYCLES) begin
      $display("%0d core and %0d fabric cycles checked, %0d rows taken, %0d vectors returned, %0d unknown samples",
               core_samples, fabric_samples, rows_taken, vectors, unknowns);
      if (unknowns == 0 && vectors > 0) $display("XPROP PASS");
      else $display("XPROP FAIL");
      $finish;
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      fabric_samples++;
      check("ahb_hreadyout", 64'(ahb_hreadyout));
      check("ahb_hresp", 64'(ahb_hresp));
      check("ahb_hrdata", 64'(ahb_hrdata));
    end
  end

  // Back-pressure on the vector port
  always @(negedge core_clk) vp_ready = ($urandom % 4) != 0;

  // Bus and surface drivers, called on a falling edge of their clock
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic ready_now;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    do begin
      ready_now = ahb_hreadyout;
      @(negedge fab_clk);
    end while (ready_now !== 1'b1);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do begin
      ready_now = ahb_hreadyout;
      @(negedge fab_clk);
    end while (ready_now !== 1'b1);
  endtask

  task automatic send_surface(input logic [9:0] block_x);
    logic ready_now;
    for (int row = 0; row < 8; row++) begin
      sp_valid = 1'b1;
      sp_sof = row == 0;
      sp_hdr = {54'd0, block_x};
      for (int lane = 0; lane < 16; lane++) sp_data[16*lane +: 16] = 16'($urandom % 4096);
      do begin
        ready_now = sp_ready;
        @(negedge core_clk);
      end while (ready_now !== 1'b1);
    end
    sp_valid = 1'b0;
    sp_sof = 1'b0;
  endtask

  initial begin
    // Both resets, then idle while the core clears its line buffer
    #20000;
    @(negedge fab_clk);
    ahb_hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    checking = 1'b1;
    repeat (400) @(negedge core_clk);

    // Registers: ID, a new threshold, an unmapped read, APPLY, STATUS
    @(negedge fab_clk);
    ahb_access(1'b0, 12'h000, 32'd0);
    ahb_access(1'b1, 12'h00C, 32'd40);
    ahb_access(1'b0, 12'h030, 32'd0);
    ahb_access(1'b1, 12'h004, 32'd1);
    repeat (40) ahb_access(1'b0, 12'h008, 32'd0);

    // A few surfaces under back-pressure
    @(negedge core_clk);
    for (int block = 0; block < 6; block++) send_surface(10'(block));
    repeat (200) @(negedge core_clk);

    // Each domain reset alone, then more traffic
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    ahb_hresetn = 1'b0;
    repeat (4) @(negedge fab_clk);
    ahb_hresetn = 1'b1;
    ahb_access(1'b0, 12'h020, 32'd0);
    repeat (600) @(negedge core_clk);
    for (int block = 6; block < 10; block++) send_surface(10'(block));
  end

endmodule
