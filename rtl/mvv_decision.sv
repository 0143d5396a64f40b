// Final decision for one surface. The resolver choice and the ring minimum arrive in either
// order and are held until both are in. The next cycle runs the periodic test against the
// first-pass results from the context queue, and the cycle after that picks the vector and
// hands the word to the output queue and the line buffer together.
module mvv_decision (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [11:0] cfg_per_thresh,
  input  logic [15:0] cfg_margin,
  input  logic [7:0]  cfg_min_count,

  input  logic        res_valid,
  input  logic [3:0]  res_id,
  input  logic [6:0]  res_index,
  input  logic        ring_valid,
  input  logic [15:0] ring_minimum,

  output logic [3:0]  read_id_b,
  input  logic [63:0] b_header,
  input  logic [6:0]  b_index,
  input  logic [15:0] b_minimum,
  input  logic [7:0]  b_count,
  input  logic [3:0]  b_offset,
  input  logic [11:0] b_mean,

  output logic        push,
  output logic [63:0] push_data,
  output logic        retire,

  output logic        write_enable,
  output logic        write_direction,
  output logic [9:0]  write_x,
  output logic [9:0]  write_y,
  output logic [21:0] write_vector
);

  logic        choice_held;
  logic        ring_held;
  logic [6:0]  choice_index;
  logic [15:0] ring_value;
  logic [3:0]  surface_id;
  logic        decide;
  logic        decided;
  logic [15:0] spread;
  logic        periodic;

  assign decide = choice_held & ring_held;

  // Clock gates
  logic control_clk;
  logic choice_clk;
  logic ring_clk;
  logic result_clk;

  mvv_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst | res_valid | ring_valid | choice_held | ring_held | decided),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  mvv_clock_gate u_choice_gate (
    .clk       (clk),
    .enable    (res_valid),
    .scan_en   (scan_en),
    .gated_clk (choice_clk)
  );

  mvv_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_valid),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  mvv_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (decide),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // Result collection
  always_ff @(posedge control_clk) begin
    if (rst) begin
      choice_held <= 1'b0;
      ring_held   <= 1'b0;
      decided     <= 1'b0;
      surface_id  <= '0;
    end else begin
      choice_held <= res_valid | (choice_held & ~decide);
      ring_held   <= ring_valid | (ring_held & ~decide);
      decided     <= decide;
      if (res_valid) begin
        surface_id <= res_id;
      end
    end
  end

  always_ff @(posedge choice_clk) begin
    choice_index <= res_index;
  end

  always_ff @(posedge ring_clk) begin
    ring_value <= ring_minimum;
  end

  // The push cycle still reads the header, index and offset of this surface from port B. That
  // holds because grants are at least eight cycles apart and the two results of one surface
  // arrive at most five cycles apart, so the next surface's first result comes after the push.
  assign read_id_b = surface_id;

  // Periodic test
  // R - G <= MARGIN is tested as the sign of R - G - MARGIN - 1, a single three-input sum,
  // to keep one carry chain in this cycle.
  logic [17:0] margin_test;

  assign margin_test = {2'b00, ring_value} + {2'b11, ~b_minimum} + {2'b11, ~cfg_margin} + 18'd1;

  always_ff @(posedge result_clk) begin
    spread   <= ring_value - b_minimum;
    periodic <= (b_mean <= cfg_per_thresh) & (b_count >= cfg_min_count) & margin_test[17];
  end

  logic [7:0] confidence;

  assign confidence = (spread[15:8] != 8'd0) ? 8'd255 : spread[7:0];

  // Vectors of the choice and of the global minimum
  // Both are formed in parallel and periodic only selects between them. The select is written
  // as AND-OR because synthesis folds a mux of two adders into one adder behind a mux.
  logic [9:0]  center_x;
  logic [9:0]  center_y;
  logic [4:0]  choice_column;
  logic [3:0]  choice_row;
  logic [4:0]  global_column;
  logic [3:0]  global_row;
  logic [21:0] choice_vector;
  logic [21:0] global_vector;
  logic [21:0] vector;

  assign center_x      = b_header[30:21];
  assign center_y      = b_header[40:31];
  assign choice_column = {1'b0, choice_index[3:0]} - 5'd8;
  assign choice_row    = {1'b0, choice_index[6:4]} - 4'd4;
  assign global_column = {1'b0, b_index[3:0]} - 5'd8;
  assign global_row    = {1'b0, b_index[6:4]} - 4'd4;
  assign choice_vector = {{center_y[9], center_y} + {{7{choice_row[3]}}, choice_row},
                          {center_x[9], center_x} + {{6{choice_column[4]}}, choice_column}};
  assign global_vector = {{center_y[9], center_y} + {{7{global_row[3]}}, global_row},
                          {center_x[9], center_x} + {{6{global_column[4]}}, global_column}};
  assign vector        = ({22{periodic}} & choice_vector) | ({22{~periodic}} & global_vector);

  // Period of the best lattice offset
  logic [4:0] offset_dx;
  logic [2:0] offset_dy;
  logic [4:0] period_dx;
  logic [2:0] period_dy;

  always_comb begin
    case (b_offset)
      4'd0:    {offset_dy, offset_dx} = {3'd0, 5'd1};
      4'd1:    {offset_dy, offset_dx} = {3'd0, 5'd2};
      4'd2:    {offset_dy, offset_dx} = {3'd1, 5'd0};
      4'd3:    {offset_dy, offset_dx} = {3'd0, 5'd3};
      4'd4:    {offset_dy, offset_dx} = {3'd0, 5'd4};
      4'd5:    {offset_dy, offset_dx} = {3'd2, 5'd0};
      4'd6:    {offset_dy, offset_dx} = {3'd0, 5'd5};
      4'd7:    {offset_dy, offset_dx} = {3'd0, 5'd6};
      4'd8:    {offset_dy, offset_dx} = {3'd3, 5'd0};
      4'd9:    {offset_dy, offset_dx} = {3'd0, 5'd7};
      4'd10:   {offset_dy, offset_dx} = {3'd0, 5'd8};
      4'd11:   {offset_dy, offset_dx} = {3'd4, 5'd0};
      4'd12:   {offset_dy, offset_dx} = {3'd1, 5'd1};
      4'd13:   {offset_dy, offset_dx} = {3'd1, 5'b11111};
      4'd14:   {offset_dy, offset_dx} = {3'd2, 5'd2};
      default: {offset_dy, offset_dx} = {3'd2, 5'b11110};
    endcase
  end

  assign period_dx = periodic ? offset_dx : 5'd0;
  assign period_dy = periodic ? offset_dy : 3'd0;

  // Vector word and line-buffer entry
  assign push      = decided;
  assign retire    = decided;
  assign push_data = {3'd0, b_header[20], b_header[19:10], b_header[9:0], period_dy, period_dx,
                      1'b0, periodic, confidence, vector};

  assign write_enable    = decided;
  assign write_direction = b_header[20];
  assign write_x         = b_header[9:0];
  assign write_y         = b_header[19:10];
  assign write_vector    = vector;

endmodule
