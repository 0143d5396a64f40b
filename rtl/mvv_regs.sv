// Control and status registers behind an AHB-Lite slave on fab_clk.
// The address phase is registered and every access completes with zero wait states, except a
// sub-word, unaligned or unmapped one, which gets the two-cycle ERROR response and changes nothing,
// and one that comes while the synchronized reset has not yet fallen, which waits for it.
// Write data is checked in its data phase, and a value with a bit outside the register's fields or
// a field out of range is dropped with OKAY and sets CONFIG_ERR, because HWDATA arrives too late for ERROR.
module mvv_regs (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        apply_start,
  output logic [63:0] live_config,
  input  logic        apply_busy,
  input  logic        core_ready_sync,
  input  logic        core_idle_sync,
  input  logic        frame_error_event,
  input  logic        header_error_event,
  input  logic [31:0] vector_total
);

  localparam logic [3:0] WORD_ID = 4'd0;
  localparam logic [3:0] WORD_CTRL = 4'd1;
  localparam logic [3:0] WORD_STATUS = 4'd2;
  localparam logic [3:0] WORD_PER_THRESH = 4'd3;
  localparam logic [3:0] WORD_MARGIN = 4'd4;
  localparam logic [3:0] WORD_MIN_COUNT = 4'd5;
  localparam logic [3:0] WORD_LAMBDA = 4'd6;
  localparam logic [3:0] WORD_GEOMETRY = 4'd7;
  localparam logic [3:0] WORD_VECTOR_COUNT = 4'd8;

  localparam logic [31:0] ID_VALUE = 32'h4D56_5601;

  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0001;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_0707;
  localparam logic [31:0] PER_THRESH_FIELDS = 32'h0000_0FFF;
  localparam logic [31:0] MARGIN_FIELDS = 32'h0000_FFFF;
  localparam logic [31:0] BYTE_FIELDS = 32'h0000_00FF;
  localparam logic [31:0] GEOMETRY_FIELDS = 32'h03FF_03FF;

  localparam logic [11:0] DEFAULT_PER_THRESH = 12'd32;
  localparam logic [15:0] DEFAULT_MARGIN = 16'd256;
  localparam logic [7:0]  DEFAULT_MIN_COUNT = 8'd2;
  localparam logic [7:0]  DEFAULT_LAMBDA = 8'd4;
  localparam logic [9:0]  DEFAULT_WIDTH = 10'd960;
  localparam logic [9:0]  DEFAULT_HEIGHT = 10'd540;

  logic        bus_clk;
  logic        config_clk;

  logic        read_q;
  logic        write_q;
  logic [3:0]  word_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        held_q;
  logic        held_late_q;
  logic        stall_hold_q;
  logic        held_write_q;
  logic        held_good_q;
  logic        taken_q;

  logic        frame_error_q;
  logic        header_error_q;
  logic        config_error_q;

  logic [11:0] per_thresh_q;
  logic [15:0] margin_q;
  logic [7:0]  min_count_q;
  logic [7:0]  lambda_q;
  logic [9:0]  width_q;
  logic [9:0]  height_q;

  // Address phase
  // A master may start a transfer on the first edge after ahb_hresetn rises, while fab_rst is
  // still high for two more edges. Such a transfer is held with wait states and carried out once
  // fab_rst has fallen. After a pulse that only one edge samples, fab_rst rises only after that
  // first edge, in the transfer's data phase: the transfer is then stalled and held in the same
  // way. The hold lapses after two edges, so a transfer started during the reset itself, where
  // the master must drive IDLE, is not taken.
  // A stall cannot tell a pulse from a reset that goes on. A hold that a stall started
  // (stall_hold_q) serves a pulse, where fab_rst is low again on the hold's first edge. If fab_rst
  // is still high there, the reset goes on and the master has given the access up: the hold ends
  // on that edge, with no wait state, keeps no address phase and carries nothing out, so a
  // transfer started on that edge is held as after any reset. Inside a longer reset
  // ahb_hreadyout is then high from the fourth edge after ahb_hresetn falls.
  logic       transfer_taken;
  logic       access_mapped;
  logic       address_good;
  logic       held;
  logic       stalled;
  logic       keep_phase;
  logic       phase_taken;
  logic       phase_write;
  logic       access_error;
  logic       access_good;

  assign transfer_taken = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign access_mapped = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5:2] <= WORD_VECTOR_COUNT) & (ahb_haddr[1:0] == 2'd0);
  assign address_good = access_mapped & (ahb_hsize == 3'b010);
  assign held = (held_q & ~(stall_hold_q & fab_rst)) | held_late_q;
  assign stalled = fab_rst & taken_q;
  assign keep_phase = held | stalled;
  assign phase_taken = held | transfer_taken;
  assign phase_write = held ? held_write_q : ahb_hwrite;
  assign access_good = held ? held_good_q : (transfer_taken & address_good);
  assign access_error = phase_taken & ~access_good;

  // Write data checks
  logic [31:0] write_fields;
  logic        write_in_range;
  logic        write_accepted;
  logic        write_rejected;

  always_comb begin
    case (word_q)
      WORD_CTRL: write_fields = CTRL_FIELDS;
      WORD_STATUS: write_fields = STATUS_FIELDS;
      WORD_PER_THRESH: write_fields = PER_THRESH_FIELDS;
      WORD_MARGIN: write_fields = MARGIN_FIELDS;
      WORD_MIN_COUNT: write_fields = BYTE_FIELDS;
      WORD_LAMBDA: write_fields = BYTE_FIELDS;
      WORD_GEOMETRY: write_fields = GEOMETRY_FIELDS;
      default: write_fields = 32'hFFFF_FFFF;
    endcase
  end

  always_comb begin
    case (word_q)
      WORD_MIN_COUNT: write_in_range = ahb_hwdata[7:0] <= 8'd128;
      WORD_GEOMETRY: write_in_range = (ahb_hwdata[9:0] >= 10'd8) & (ahb_hwdata[9:0] <= 10'd960) & (ahb_hwdata[25:16] >= 10'd1) & (ahb_hwdata[25:16] <= 10'd540);
      default: write_in_range = 1'b1;
    endcase
  end

  assign write_accepted = write_q & write_in_range & ((ahb_hwdata & ~write_fields) == 32'd0);
  assign write_rejected = write_q & ~write_accepted;

  // Data phase effects
  logic status_write;
  logic config_write;

  assign status_write = write_accepted & (word_q == WORD_STATUS);
  assign config_write = write_q & (word_q >= WORD_PER_THRESH) & (word_q <= WORD_GEOMETRY);
  assign apply_start = write_accepted & (word_q == WORD_CTRL) & ahb_hwdata[0];

  // Clock gates
  logic bus_active;

  assign bus_active = fab_rst | held | ahb_hsel | read_q | write_q | hresp_q | frame_error_event | header_error_event;

  mvv_clock_gate bus_gate (
    .clk       (fab_clk),
    .enable    (bus_active),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  mvv_clock_gate config_gate (
    .clk       (fab_clk),
    .enable    (fab_rst | config_write),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // Bus pipeline and response
  always_ff @(posedge bus_clk) begin
    if (!keep_phase) begin
      word_q <= ahb_haddr[5:2];
    end
  end

  always_ff @(posedge bus_clk) begin
    held_q <= fab_rst & (transfer_taken | taken_q) & ~held;
    held_late_q <= fab_rst & held_q & ~stall_hold_q;
    if (!held) begin
      stall_hold_q <= taken_q;
    end
    if (!keep_phase) begin
      held_write_q <= ahb_hwrite & transfer_taken;
      held_good_q <= transfer_taken & address_good;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (fab_rst) begin
      taken_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      taken_q <= phase_taken;
      read_q <= access_good & ~phase_write;
      write_q <= access_good & phase_write;
      hreadyout_q <= ~access_error;
      hresp_q <= access_error | ~hreadyout_q;
    end
  end

  // Sticky errors, a new event wins over a clear in the same cycle
  always_ff @(posedge bus_clk) begin
    if (fab_rst) begin
      frame_error_q <= 1'b0;
      header_error_q <= 1'b0;
      config_error_q <= 1'b0;
    end else begin
      frame_error_q <= frame_error_event | (frame_error_q & ~(status_write & ahb_hwdata[8]));
      header_error_q <= header_error_event | (header_error_q & ~(status_write & ahb_hwdata[9]));
      config_error_q <= write_rejected | (config_error_q & ~(status_write & ahb_hwdata[10]));
    end
  end

  // Live registers
  always_ff @(posedge config_clk) begin
    if (fab_rst) begin
      per_thresh_q <= DEFAULT_PER_THRESH;
      margin_q <= DEFAULT_MARGIN;
      min_count_q <= DEFAULT_MIN_COUNT;
      lambda_q <= DEFAULT_LAMBDA;
      width_q <= DEFAULT_WIDTH;
      height_q <= DEFAULT_HEIGHT;
    end else if (write_accepted) begin
      case (word_q)
        WORD_PER_THRESH: per_thresh_q <= ahb_hwdata[11:0];
        WORD_MARGIN: margin_q <= ahb_hwdata[15:0];
        WORD_MIN_COUNT: min_count_q <= ahb_hwdata[7:0];
        WORD_LAMBDA: lambda_q <= ahb_hwdata[7:0];
        WORD_GEOMETRY: begin
          width_q <= ahb_hwdata[9:0];
          height_q <= ahb_hwdata[25:16];
        end
        default: ;
      endcase
    end
  end

  assign live_config = {height_q, width_q, lambda_q, min_count_q, margin_q, per_thresh_q};

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (word_q)
      WORD_ID: read_value = ID_VALUE;
      WORD_STATUS: read_value = {21'd0, config_error_q, header_error_q, frame_error_q, 5'd0, core_idle_sync, apply_busy, core_ready_sync};
      WORD_PER_THRESH: read_value = {20'd0, per_thresh_q};
      WORD_MARGIN: read_value = {16'd0, margin_q};
      WORD_MIN_COUNT: read_value = {24'd0, min_count_q};
      WORD_LAMBDA: read_value = {24'd0, lambda_q};
      WORD_GEOMETRY: read_value = {6'd0, height_q, 6'd0, width_q};
      WORD_VECTOR_COUNT: read_value = vector_total;
      default: read_value = 32'd0;
    endcase
  end

  // Outputs close at once on reset, before the flops have taken it
  assign ahb_hrdata = (read_q & ~fab_rst) ? read_value : 32'd0;
  assign ahb_hreadyout = (hreadyout_q | fab_rst) & ~held & ~stalled;
  assign ahb_hresp = hresp_q & ~fab_rst;

endmodule
