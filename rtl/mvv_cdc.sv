// Every crossing between fab_clk and core_clk goes through this unit.
// Each APPLY and the core's own request after its reset move the last applied set to the core
// with a four-phase request and acknowledge, and the core captures the transfer register while
// its synchronized request is high. Error events cross as levels that the fabric acknowledges,
// core ready and idle cross as levels, and the vector count crosses as an 8-bit Gray code that
// the fabric adds up.
module mvv_cdc (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        apply_start,
  input  logic [63:0] live_config,
  output logic        apply_busy,
  output logic        core_ready_sync,
  output logic        core_idle_sync,
  output logic        frame_error_event,
  output logic        header_error_event,
  output logic [31:0] vector_total,

  output logic [63:0] cfg,
  output logic        cfg_valid,
  output logic        cfg_pending,
  input  logic        drained,
  input  logic        core_ready,
  input  logic        core_idle,
  input  logic        frame_error,
  input  logic        header_error,
  input  logic        vector_sent
);

  localparam logic [63:0] DEFAULT_CONFIG = {10'd540, 10'd960, 8'd4, 8'd2, 16'd256, 12'd32};

  // Fabric side registers
  logic        transfer_clk;
  logic        total_clk;
  logic        applied_clk;
  logic [63:0] applied_q;
  logic [63:0] transfer_q;
  logic        request_q;
  logic        request_delay_q;
  logic        apply_pending_q;
  logic        apply_transfer_q;
  logic [1:0]  error_ack_q;
  logic [7:0]  count_base_q;
  logic        count_base_valid_q;
  logic [31:0] vector_total_q;

  // Core side registers
  logic        config_clk;
  logic        count_clk;
  logic [63:0] cfg_q;
  logic        cfg_valid_q;
  logic        acknowledge_q;
  logic [1:0]  error_level_q;
  logic [1:0]  error_pending_q;
  logic [3:0]  reset_age_q;
  logic        count_clear_q;
  logic        ready_early_q;
  logic        ready_late_q;
  logic        ready_level_q;
  logic        idle_level_q;
  logic [7:0]  count_gray_q;

  // Synchronized copies
  logic        request_sync;
  logic [1:0]  error_ack_sync;
  logic        acknowledge_sync;
  logic        config_valid_sync;
  logic [1:0]  error_level_sync;
  logic        ready_level_sync;
  logic        idle_level_sync;
  logic [7:0]  count_gray_sync;

  // Into the core domain
  mvv_sync #(.WIDTH(1)) sync_request (
    .clk      (core_clk),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  mvv_sync #(.WIDTH(2)) sync_error_ack (
    .clk      (core_clk),
    .data_in  (error_ack_q),
    .data_out (error_ack_sync)
  );

  // Into the fabric domain
  mvv_sync #(.WIDTH(1)) sync_acknowledge (
    .clk      (fab_clk),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_sync)
  );

  mvv_sync #(.WIDTH(1)) sync_config_valid (
    .clk      (fab_clk),
    .data_in  (cfg_valid_q),
    .data_out (config_valid_sync)
  );

  mvv_sync #(.WIDTH(2)) sync_error_level (
    .clk      (fab_clk),
    .data_in  (error_level_q),
    .data_out (error_level_sync)
  );

  mvv_sync #(.WIDTH(1)) sync_core_ready (
    .clk      (fab_clk),
    .data_in  (ready_level_q),
    .data_out (ready_level_sync)
  );

  mvv_sync #(.WIDTH(1)) sync_core_idle (
    .clk      (fab_clk),
    .data_in  (idle_level_q),
    .data_out (idle_level_sync)
  );

  mvv_sync #(.WIDTH(8)) sync_count (
    .clk      (fab_clk),
    .data_in  (count_gray_q),
    .data_out (count_gray_sync)
  );

  // Fabric set handshake
  // The core's own request after its reset reads 0 in APPLY_BUSY, so software can write an APPLY
  // at any time it reads 0. Such an APPLY waits for the request in progress and follows it.
  logic handshake_idle;
  logic apply_taken;
  logic request_start;

  assign handshake_idle = ~request_q & ~request_delay_q & ~acknowledge_sync;
  assign apply_busy = apply_pending_q | (apply_transfer_q & ~handshake_idle);
  assign apply_taken = apply_start & ~apply_busy & ~fab_rst;
  assign request_start = handshake_idle & (apply_pending_q | ~config_valid_sync) & ~fab_rst;

  mvv_clock_gate applied_gate (
    .clk       (fab_clk),
    .enable    (fab_rst | apply_taken),
    .scan_en   (scan_en),
    .gated_clk (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    applied_q <= fab_rst ? DEFAULT_CONFIG : live_config;
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      request_q <= 1'b0;
      apply_pending_q <= 1'b0;
      apply_transfer_q <= 1'b0;
    end else begin
      request_q <= request_start | (request_q & ~acknowledge_sync);
      apply_pending_q <= apply_taken | (apply_pending_q & ~request_start);
      if (request_start) begin
        apply_transfer_q <= apply_pending_q;
      end
    end
  end

  // A fabric reset drops the request without an acknowledge, and the core can still capture for
  // about two core cycles (1.8 ns) after that. Staying busy one more fab cycle keeps the transfer
  // register still for at least 4.0 ns after the request falls.
  always_ff @(posedge fab_clk) begin
    request_delay_q <= request_q;
  end

  mvv_clock_gate transfer_gate (
    .clk       (fab_clk),
    .enable    (request_start),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  // Transfer register, no reset
  always_ff @(posedge transfer_clk) begin
    transfer_q <= applied_q;
  end

  // Fabric error acknowledge
  // The acknowledge copies the level even in reset, so a level still high after a fabric reset
  // makes no second event.
  always_ff @(posedge fab_clk) begin
    error_ack_q <= error_level_sync;
  end

  assign frame_error_event = error_level_sync[0] & ~error_ack_q[0] & ~fab_rst;
  assign header_error_event = error_level_sync[1] & ~error_ack_q[1] & ~fab_rst;

  // Fabric vector total
  logic [7:0] count_binary;
  logic [7:0] count_step;
  logic       total_active;

  for (genvar i = 0; i < 8; i++) begin : gray_to_binary
    assign count_binary[i] = ^count_gray_sync[7:i];
  end

  assign count_step = count_binary - count_base_q;
  assign total_active = fab_rst | (ready_level_sync ^ count_base_valid_q) | (count_base_valid_q & (count_step != 8'd0));

  mvv_clock_gate total_gate (
    .clk       (fab_clk),
    .enable    (total_active),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  // The first sample with core ready high is only a base, so neither reset makes a step. The
  // sample that first reads ready low still adds, because the core's last step comes two core
  // cycles ahead of its ready fall.
  always_ff @(posedge total_clk) begin
    if (fab_rst) begin
      count_base_valid_q <= 1'b0;
      vector_total_q <= 32'd0;
    end else begin
      count_base_valid_q <= ready_level_sync;
      if (count_base_valid_q) begin
        vector_total_q <= vector_total_q + {24'd0, count_step};
      end
    end
  end

  always_ff @(posedge total_clk) begin
    count_base_q <= count_binary;
  end

  assign core_ready_sync = ready_level_sync;
  assign core_idle_sync = idle_level_sync;
  assign vector_total = vector_total_q;

  // Core set capture
  logic config_take;

  assign cfg_pending = request_sync & ~acknowledge_q;
  assign config_take = cfg_pending & (drained | ~cfg_valid_q) & ~rst;

  mvv_clock_gate config_gate (
    .clk       (core_clk),
    .enable    (config_take),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // The core captures transfer_q only while its synchronized request is high. The register is
  // written on the fab edge that raises the request and holds after it, and the capture comes at
  // least two core cycles later.
  always_ff @(posedge config_clk) begin
    cfg_q <= transfer_q;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid_q | config_take;
    end
  end

  // The acknowledge has no reset, so a core reset never cuts a handshake short. It falls only
  // after the request has.
  always_ff @(posedge core_clk) begin
    acknowledge_q <= config_take | (acknowledge_q & request_sync);
  end

  assign cfg = cfg_q;
  assign cfg_valid = cfg_valid_q;

  // Core error levels with pending events
  logic [1:0] error_event;
  logic [1:0] error_raise;

  assign error_event = {header_error, frame_error};
  assign error_raise = ~error_level_q & ~error_ack_sync & (error_event | error_pending_q);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      error_level_q <= 2'b00;
      error_pending_q <= 2'b00;
    end else begin
      error_level_q <= error_raise | (error_level_q & ~error_ack_sync);
      error_pending_q <= ~error_raise & (error_pending_q | error_event);
    end
  end

  // Core ready and idle levels
  // vector_sent comes a cycle after its transfer, so the last count step can land on the first
  // edge with rst high. Ready falls two edges after that step. The Gray counter clears 12 cycles
  // after rst is released, which is more than the crossing bound and two fab_clk periods after
  // the ready fall, so the fabric has read ready low and stopped adding before it can sample a
  // cleared count.
  localparam logic [3:0] CLEAR_AGE = 4'd12;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      reset_age_q <= 4'd0;
    end else if (reset_age_q != 4'hF) begin
      reset_age_q <= reset_age_q + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    count_clear_q <= ~rst & (reset_age_q == CLEAR_AGE - 4'd1);
    ready_early_q <= core_ready & ~rst;
    ready_late_q <= ready_early_q;
    ready_level_q <= ready_late_q;
    idle_level_q <= core_idle;
  end

  // Core Gray vector counter
  logic [7:0] gray_binary;
  logic [7:0] gray_binary_next;

  for (genvar i = 0; i < 8; i++) begin : gray_count_to_binary
    assign gray_binary[i] = ^count_gray_q[7:i];
  end

  assign gray_binary_next = gray_binary + 8'd1;

  mvv_clock_gate count_gate (
    .clk       (core_clk),
    .enable    (count_clear_q | vector_sent),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (count_clear_q) begin
      count_gray_q <= 8'd0;
    end else begin
      count_gray_q <= gray_binary_next ^ (gray_binary_next >> 1);
    end
  end

endmodule
