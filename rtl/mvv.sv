// Valladolid-MVV periodic-structure motion-vector validator, block top.
// Surfaces from the motion estimator go through a first pass as they arrive (history,
// periodicity network, minima) and a second pass read back from the surface banks
// (ring minimum, resolver). The decision returns one vector word per surface and keeps
// it in the line buffer for the next block row. Control registers sit on fab_clk.
module mvv #(
  parameter int N_OFFSETS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,

  input  logic [255:0] sp_data,
  input  logic [63:0]  sp_hdr,
  input  logic         sp_sof,
  input  logic         sp_valid,
  output logic         sp_ready,

  output logic [63:0]  vp_data,
  output logic         vp_valid,
  input  logic         vp_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         ahb_hresetn,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic rst;
  logic fab_rst;

  // Resets
  mvv_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out   (rst)
  );

  mvv_reset_sync u_fab_reset (
    .clk         (fab_clk),
    .reset_n_in  (ahb_hresetn),
    .test_mode   (test_mode),
    .reset_out   (fab_rst)
  );

  // Scan chains are stitched after synthesis, which rewires these outputs
  assign scan_out = '0;

  // Register file and crossings
  logic        apply_start;
  logic [63:0] live_config;
  logic        apply_busy;
  logic        core_ready_sync;
  logic        core_idle_sync;
  logic        frame_error_event;
  logic        header_error_event;
  logic [31:0] vector_total;

  mvv_regs u_regs (
    .fab_clk            (fab_clk),
    .fab_rst            (fab_rst),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .apply_start        (apply_start),
    .live_config        (live_config),
    .apply_busy         (apply_busy),
    .core_ready_sync    (core_ready_sync),
    .core_idle_sync     (core_idle_sync),
    .frame_error_event  (frame_error_event),
    .header_error_event (header_error_event),
    .vector_total       (vector_total)
  );

  logic [63:0] cfg;
  logic        cfg_valid;
  logic        cfg_pending;
  logic        drained;
  logic        core_ready;
  logic        core_idle;
  logic        frame_error;
  logic        header_error;
  logic        vector_sent;

  mvv_cdc u_cdc (
    .core_clk           (core_clk),
    .rst                (rst),
    .fab_clk            (fab_clk),
    .fab_rst            (fab_rst),
    .scan_en            (scan_en),
    .apply_start        (apply_start),
    .live_config        (live_config),
    .apply_busy         (apply_busy),
    .core_ready_sync    (core_ready_sync),
    .core_idle_sync     (core_idle_sync),
    .frame_error_event  (frame_error_event),
    .header_error_event (header_error_event),
    .vector_total       (vector_total),
    .cfg                (cfg),
    .cfg_valid          (cfg_valid),
    .cfg_pending        (cfg_pending),
    .drained            (drained),
    .core_ready         (core_ready),
    .core_idle          (core_idle),
    .frame_error        (frame_error),
    .header_error       (header_error),
    .vector_sent        (vector_sent)
  );

  // Core configuration fields
  logic [11:0] cfg_per_thresh;
  logic [15:0] cfg_margin;
  logic [7:0]  cfg_min_count;
  logic [7:0]  cfg_lambda;
  logic [9:0]  cfg_width;
  logic [9:0]  cfg_height;

  assign cfg_per_thresh = cfg[11:0];
  assign cfg_margin     = cfg[27:12];
  assign cfg_min_count  = cfg[35:28];
  assign cfg_lambda     = cfg[43:36];
  assign cfg_width      = cfg[53:44];
  assign cfg_height     = cfg[63:54];

  // Core ready falls with rst itself, one cycle ahead of every other core flop
  logic lb_ready;
  logic outq_empty;

  assign core_ready = cfg_valid & lb_ready & ~rst;
  assign core_idle  = drained & outq_empty;

  // Ingest and surface banks
  logic         sp_ready_q;
  logic         outq_can_reserve;
  logic         outq_reserve;
  logic         retire;
  logic         row_valid;
  logic [2:0]   row_index;
  logic [3:0]   row_id;
  logic [255:0] row_data;
  logic         hdr_valid;
  logic [3:0]   hdr_id;
  logic [63:0]  hdr_data;
  logic         grant;
  logic [3:0]   grant_id;
  logic         rb_valid;
  logic [2:0]   rb_index;
  logic [3:0]   rb_id;
  logic [255:0] rb_data;

  mvv_ingest u_ingest (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .sp_data          (sp_data),
    .sp_hdr           (sp_hdr),
    .sp_sof           (sp_sof),
    .sp_valid         (sp_valid),
    .sp_ready_q       (sp_ready_q),
    .core_ready       (core_ready),
    .cfg_pending      (cfg_pending),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .outq_can_reserve (outq_can_reserve),
    .outq_reserve     (outq_reserve),
    .retire           (retire),
    .drained          (drained),
    .frame_error      (frame_error),
    .header_error     (header_error),
    .row_valid        (row_valid),
    .row_index        (row_index),
    .row_id           (row_id),
    .row_data         (row_data),
    .hdr_valid        (hdr_valid),
    .hdr_id           (hdr_id),
    .hdr_data         (hdr_data),
    .grant            (grant),
    .grant_id         (grant_id),
    .rb_valid         (rb_valid),
    .rb_index         (rb_index),
    .rb_id            (rb_id),
    .rb_data          (rb_data)
  );

  // The ME never sees a handshake from logic that is in reset
  assign sp_ready = sp_ready_q & ~rst;

  // First pass
  logic [767:0] history;

  mvv_history u_history (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .row_valid (row_valid),
    .row_index (row_index),
    .row_data  (row_data),
    .history   (history)
  );

  logic        per_valid;
  logic [3:0]  per_id;
  logic [3:0]  per_offset;
  logic [11:0] per_mean;

  mvv_period #(
    .N_OFFSETS (N_OFFSETS)
  ) u_period (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .row_valid  (row_valid),
    .row_index  (row_index),
    .row_id     (row_id),
    .row_data   (row_data),
    .history    (history),
    .per_valid  (per_valid),
    .per_id     (per_id),
    .per_offset (per_offset),
    .per_mean   (per_mean)
  );

  // Second-pass sequencing: port A of the context is registered from one cycle after the
  // grant, the line buffer is read two cycles after it, the resolver takes the predictions four
  // cycles after it, and the minima unit takes g six cycles after it
  logic       line_read;
  logic       read_a_enable;
  logic [5:0] grant_delay;
  logic [3:0] pass_id;
  logic       p2_load;
  logic       prediction_load;

  // These ten flops run on the free clock. The grant comes late in its cycle
  // from the surface port, too late for a clock-gate enable.
  always_ff @(posedge core_clk) begin
    if (rst) begin
      grant_delay <= '0;
      pass_id     <= '0;
    end else begin
      grant_delay <= {grant_delay[4:0], grant};
      if (grant) begin
        pass_id <= grant_id;
      end
    end
  end

  assign read_a_enable = |grant_delay[4:0];
  assign line_read = grant_delay[1];
  assign prediction_load = grant_delay[3];
  assign p2_load = grant_delay[5];

  // Context queue
  logic [6:0]  p1_index;
  logic [15:0] p1_minimum;
  logic [7:0]  p1_count;
  logic        p1_valid;
  logic [3:0]  p1_id;
  logic [3:0]  read_id_b;
  logic [63:0] a_header;
  logic [6:0]  a_index;
  logic        a_left_present;
  logic [21:0] a_left_vector;
  logic [63:0] b_header;
  logic [6:0]  b_index;
  logic [15:0] b_minimum;
  logic [7:0]  b_count;
  logic [3:0]  b_offset;
  logic [11:0] b_mean;

  mvv_context u_context (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .hdr_valid      (hdr_valid),
    .hdr_id         (hdr_id),
    .hdr_data       (hdr_data),
    .p1_valid       (p1_valid),
    .p1_id          (p1_id),
    .p1_index       (p1_index),
    .p1_minimum     (p1_minimum),
    .p1_count       (p1_count),
    .per_valid      (per_valid),
    .per_id         (per_id),
    .per_offset     (per_offset),
    .per_mean       (per_mean),
    .read_id_a      (pass_id),
    .read_a_enable  (read_a_enable),
    .read_id_b      (read_id_b),
    .a_header       (a_header),
    .a_index        (a_index),
    .a_left_present (a_left_present),
    .a_left_vector  (a_left_vector),
    .b_header       (b_header),
    .b_index        (b_index),
    .b_minimum      (b_minimum),
    .b_count        (b_count),
    .b_offset       (b_offset),
    .b_mean         (b_mean)
  );

  // Minima, both passes
  logic        ring_valid;
  logic [15:0] ring_minimum;
  logic [255:0] late_data;

  mvv_minima u_minima (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .row_valid    (row_valid),
    .row_index    (row_index),
    .row_id       (row_id),
    .row_data     (row_data),
    .p1_valid     (p1_valid),
    .p1_id        (p1_id),
    .p1_index     (p1_index),
    .p1_minimum   (p1_minimum),
    .p1_count     (p1_count),
    .p2_load      (p2_load),
    .ctx_index    (a_index),
    .rb_valid     (rb_valid),
    .rb_index     (rb_index),
    .rb_data      (rb_data),
    .late_data    (late_data),
    .ring_valid   (ring_valid),
    .ring_minimum (ring_minimum)
  );

  // Vector line buffer
  logic [31:0] lb_above;
  logic [31:0] lb_above_right;
  logic        lb_write_enable;
  logic        lb_write_direction;
  logic [9:0]  lb_write_x;
  logic [9:0]  lb_write_y;
  logic [21:0] lb_write_vector;

  mvv_linebuf u_linebuf (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_width       (cfg_width),
    .read_enable     (line_read),
    .read_direction  (a_header[20]),
    .read_x          (a_header[9:0]),
    .write_enable    (lb_write_enable),
    .write_direction (lb_write_direction),
    .write_x         (lb_write_x),
    .write_y         (lb_write_y),
    .write_vector    (lb_write_vector),
    .lb_ready        (lb_ready),
    .lb_above        (lb_above),
    .lb_above_right  (lb_above_right)
  );

  // Resolver
  logic       res_valid;
  logic [3:0] res_id;
  logic [6:0] res_index;

  mvv_resolver u_resolver (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_lambda     (cfg_lambda),
    .cfg_width      (cfg_width),
    .load           (prediction_load),
    .a_header       (a_header),
    .a_left_present (a_left_present),
    .a_left_vector  (a_left_vector),
    .lb_above       (lb_above),
    .lb_above_right (lb_above_right),
    .rb_valid       (rb_valid),
    .rb_index       (rb_index),
    .rb_id          (rb_id),
    .late_data      (late_data),
    .res_valid      (res_valid),
    .res_id         (res_id),
    .res_index      (res_index)
  );

  // Decision
  logic        push;
  logic [63:0] push_data;

  mvv_decision u_decision (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_per_thresh  (cfg_per_thresh),
    .cfg_margin      (cfg_margin),
    .cfg_min_count   (cfg_min_count),
    .res_valid       (res_valid),
    .res_id          (res_id),
    .res_index       (res_index),
    .ring_valid      (ring_valid),
    .ring_minimum    (ring_minimum),
    .read_id_b       (read_id_b),
    .b_header        (b_header),
    .b_index         (b_index),
    .b_minimum       (b_minimum),
    .b_count         (b_count),
    .b_offset        (b_offset),
    .b_mean          (b_mean),
    .push            (push),
    .push_data       (push_data),
    .retire          (retire),
    .write_enable    (lb_write_enable),
    .write_direction (lb_write_direction),
    .write_x         (lb_write_x),
    .write_y         (lb_write_y),
    .write_vector    (lb_write_vector)
  );

  // Output queue and vector port
  logic vp_valid_q;

  mvv_outq u_outq (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .reserve      (outq_reserve),
    .push         (push),
    .push_data    (push_data),
    .vp_ready     (vp_ready),
    .can_reserve  (outq_can_reserve),
    .vp_valid_q   (vp_valid_q),
    .vp_data      (vp_data),
    .sent         (vector_sent),
    .empty        (outq_empty)
  );

  assign vp_valid = vp_valid_q & ~rst;

endmodule
