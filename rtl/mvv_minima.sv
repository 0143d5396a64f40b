// Global minimum, local-minimum count and ring minimum of a 16x8 SAD surface.
// The first pass compares every row of the row stream with its own lanes and with the row kept
// from before, which completes the local-minimum flags of the row above, while a 16-to-4 and
// 4-to-1 tree feeds a running compare for the global minimum. Its result is ready exactly three
// cycles after row 7. The second pass takes the readback rows one cycle late, so that row 0 meets
// the index latched at p2_load, masks the 3x3 block around that index and keeps a running
// minimum of the rest.
module mvv_minima (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic [2:0]   row_index,
  input  logic [3:0]   row_id,
  input  logic [255:0] row_data,
  output logic         p1_valid,
  output logic [3:0]   p1_id,
  output logic [6:0]   p1_index,
  output logic [15:0]  p1_minimum,
  output logic [7:0]   p1_count,

  input  logic         p2_load,
  input  logic [6:0]   ctx_index,
  input  logic         rb_valid,
  input  logic [2:0]   rb_index,
  input  logic [255:0] rb_data,
  output logic [255:0] late_data,
  output logic         ring_valid,
  output logic [15:0]  ring_minimum
);

  // Lowest index among four values, one-hot
  // lower[0..5] are x1<x0, x2<x0, x3<x0, x2<x1, x3<x1, x3<x2. A later value wins only when it
  // is strictly lower, so ties go to the lower index.
  function automatic logic [3:0] first_of_four(input logic [5:0] lower);
    first_of_four[0] = ~lower[0] & ~lower[1] & ~lower[2];
    first_of_four[1] = lower[0] & ~lower[3] & ~lower[4];
    first_of_four[2] = lower[1] & lower[3] & ~lower[5];
    first_of_four[3] = lower[2] & lower[4] & lower[5];
  endfunction

  function automatic logic [4:0] popcount_16(input logic [15:0] flags);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];

    for (int k = 0; k < 8; k++) begin
      pairs[k] = {1'b0, flags[2*k]} + {1'b0, flags[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      quads[k] = {1'b0, pairs[2*k]} + {1'b0, pairs[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      octets[k] = {1'b0, quads[2*k]} + {1'b0, quads[2*k+1]};
    end
    popcount_16 = {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // Control flags
  logic control_clock;
  logic group_valid;
  logic pick_valid;
  logic pick_last;
  logic late_valid;
  logic level1_valid;
  logic level2_valid;
  logic level3_valid;
  logic level4_valid;
  logic level4_last;

  mvv_clock_gate control_gate (
    .clk       (clk),
    .enable    (rst | row_valid | group_valid | pick_valid | p1_valid | rb_valid | late_valid
                | level1_valid | level2_valid | level3_valid | level4_valid | ring_valid),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (rst) begin
      group_valid <= 1'b0;
      pick_valid <= 1'b0;
      p1_valid <= 1'b0;
      late_valid <= 1'b0;
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
      level3_valid <= 1'b0;
      level4_valid <= 1'b0;
      ring_valid <= 1'b0;
    end else begin
      group_valid <= row_valid;
      pick_valid <= group_valid;
      p1_valid <= pick_valid & pick_last;
      late_valid <= rb_valid;
      level1_valid <= late_valid;
      level2_valid <= level1_valid;
      level3_valid <= level2_valid;
      level4_valid <= level3_valid;
      ring_valid <= level4_valid & level4_last;
    end
  end

  // First pass

  logic [15:0] sad [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      sad[c] = row_data[16*c +: 16];
    end
  end

  // Row above and its open flags
  // Flags of a row are open until the row below it arrives. They then hold the compares with
  // the row's own lanes and the row above it.
  logic        row_clock;
  logic [15:0][15:0] above;
  logic [15:0] open_flags;

  mvv_clock_gate row_gate (
    .clk       (clk),
    .enable    (row_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  // Lane compares
  logic [14:0] left_lower;
  logic [14:0] right_lower;

  always_comb begin
    for (int c = 0; c < 15; c++) begin
      left_lower[c] = sad[c] < sad[c+1];
      right_lower[c] = sad[c+1] < sad[c];
    end
  end

  // Compares with the row above
  // Entry k of lane c is the pair with lane c + k - 1 above. Pairs off the surface read 1.
  logic [2:0] new_lower [16];
  logic [2:0] old_lower [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      for (int k = 0; k < 3; k++) begin
        if (c + k - 1 >= 0 && c + k - 1 < 16) begin
          new_lower[c][k] = sad[c] < above[c+k-1];
          old_lower[c][k] = above[c+k-1] < sad[c];
        end else begin
          new_lower[c][k] = 1'b1;
          old_lower[c][k] = 1'b1;
        end
      end
    end
  end

  // Local-minimum flags
  logic        first_row;
  logic [15:0] row_flags;
  logic [15:0] done_flags;

  assign first_row = row_index == 3'd0;

  for (genvar c = 0; c < 16; c++) begin : flag
    logic left_ok;
    logic right_ok;
    logic below_left_ok;
    logic below_right_ok;

    if (c == 0) begin : left_edge
      assign left_ok = 1'b1;
      assign below_left_ok = 1'b1;
    end else begin : left_inner
      assign left_ok = right_lower[c-1];
      assign below_left_ok = old_lower[c-1][2];
    end

    if (c == 15) begin : right_edge
      assign right_ok = 1'b1;
      assign below_right_ok = 1'b1;
    end else begin : right_inner
      assign right_ok = left_lower[c];
      assign below_right_ok = old_lower[c+1][0];
    end

    assign row_flags[c] = (first_row | (&new_lower[c])) & left_ok & right_ok;
    assign done_flags[c] = open_flags[c] & ~first_row & old_lower[c][1] & below_left_ok
                           & below_right_ok;
  end

  // Group minima, four lanes each
  logic [15:0] group_sad [4];
  logic [1:0]  group_lane [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [5:0] lower;
      logic [3:0] win;

      lower[0] = right_lower[4*q];
      lower[1] = sad[4*q+2] < sad[4*q];
      lower[2] = sad[4*q+3] < sad[4*q];
      lower[3] = right_lower[4*q+1];
      lower[4] = sad[4*q+3] < sad[4*q+1];
      lower[5] = right_lower[4*q+2];
      win = first_of_four(lower);

      group_sad[q] = '0;
      for (int j = 0; j < 4; j++) begin
        group_sad[q] = group_sad[q] | ({16{win[j]}} & sad[4*q+j]);
      end
      group_lane[q] = {win[3] | win[2], win[3] | win[1]};
    end
  end

  // Row above, open flags and group stage
  logic [15:0] group_sad_q [4];
  logic [1:0]  group_lane_q [4];
  logic [2:0]  group_row;
  logic [3:0]  group_id;
  logic [15:0] group_done;
  logic        group_first;
  logic        group_last;

  always_ff @(posedge row_clock) begin
    for (int c = 0; c < 16; c++) begin
      above[c] <= sad[c];
    end
    open_flags <= row_flags;
    group_done <= done_flags;
    group_sad_q <= group_sad;
    group_lane_q <= group_lane;
    group_row <= row_index;
    group_id <= row_id;
    group_first <= first_row;
    group_last <= row_index == 3'd7;
  end

  // Row minimum and flag count
  // Row 7 has no row below, so its open flags are final and counted with those of row 6.
  logic [5:0]  lower_group;
  logic [3:0]  group_win;
  logic [15:0] row_minimum;
  logic [3:0]  row_lane;
  logic [4:0]  done_count;
  logic [4:0]  last_count;

  assign lower_group[0] = group_sad_q[1] < group_sad_q[0];
  assign lower_group[1] = group_sad_q[2] < group_sad_q[0];
  assign lower_group[2] = group_sad_q[3] < group_sad_q[0];
  assign lower_group[3] = group_sad_q[2] < group_sad_q[1];
  assign lower_group[4] = group_sad_q[3] < group_sad_q[1];
  assign lower_group[5] = group_sad_q[3] < group_sad_q[2];
  assign group_win = first_of_four(lower_group);

  always_comb begin
    row_minimum = '0;
    row_lane = '0;
    for (int q = 0; q < 4; q++) begin
      row_minimum = row_minimum | ({16{group_win[q]}} & group_sad_q[q]);
      row_lane = row_lane | ({4{group_win[q]}} & {2'(q), group_lane_q[q]});
    end
  end

  assign done_count = popcount_16(group_done);
  assign last_count = popcount_16(group_last ? open_flags : 16'd0);

  // Pick stage
  logic        pick_clock;
  logic [15:0] pick_minimum;
  logic [6:0]  pick_index;
  logic [3:0]  pick_id;
  logic [4:0]  pick_done_count;
  logic [4:0]  pick_last_count;
  logic        pick_first;

  mvv_clock_gate pick_gate (
    .clk       (clk),
    .enable    (group_valid),
    .scan_en   (scan_en),
    .gated_clk (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick_minimum <= row_minimum;
    pick_index <= {group_row, row_lane};
    pick_id <= group_id;
    pick_done_count <= done_count;
    pick_last_count <= last_count;
    pick_first <= group_first;
    pick_last <= group_last;
  end

  // Running minimum and count
  logic       best_clock;
  logic [5:0] count;

  mvv_clock_gate best_gate (
    .clk       (clk),
    .enable    (pick_valid),
    .scan_en   (scan_en),
    .gated_clk (best_clock)
  );

  always_ff @(posedge best_clock) begin
    if (pick_first | (pick_minimum < p1_minimum)) begin
      p1_minimum <= pick_minimum;
      p1_index <= pick_index;
    end
    count <= (pick_first ? 6'd0 : count) + {1'b0, pick_done_count} + {1'b0, pick_last_count};
    p1_id <= pick_id;
  end

  assign p1_count = {2'd0, count};

  // Second pass

  // Readback row, one cycle late
  // The resolver adds its penalties to this copy as well.
  logic        late_clock;
  logic [15:0][15:0] late_sad;
  logic [2:0]  late_row;

  mvv_clock_gate late_gate (
    .clk       (clk),
    .enable    (rb_valid),
    .scan_en   (scan_en),
    .gated_clk (late_clock)
  );

  always_ff @(posedge late_clock) begin
    for (int c = 0; c < 16; c++) begin
      late_sad[c] <= rb_data[16*c +: 16];
    end
    late_row <= rb_index;
  end

  assign late_data = late_sad;

  // Index of the global minimum
  // Row 0 is in the late register in the p2_load cycle, so it uses ctx_index directly.
  logic       centre_clock;
  logic [6:0] centre_q;
  logic [6:0] centre;

  mvv_clock_gate centre_gate (
    .clk       (clk),
    .enable    (p2_load),
    .scan_en   (scan_en),
    .gated_clk (centre_clock)
  );

  always_ff @(posedge centre_clock) begin
    centre_q <= ctx_index;
  end

  assign centre = p2_load ? ctx_index : centre_q;

  // Ring mask
  // The mask is decoded beside the first compare and only steers its select, so it adds no
  // compare depth. A pair with both lanes masked reads all ones, which never lowers the minimum.
  logic [3:0]  centre_row;
  logic [4:0]  centre_lane;
  logic        row_far;
  logic [15:0] keep;
  logic [15:0] pair_minimum [8];

  assign centre_row = {1'b0, centre[6:4]};
  assign centre_lane = {1'b0, centre[3:0]};
  assign row_far = ({1'b0, late_row} > centre_row + 4'd1)
                   | (centre_row > {1'b0, late_row} + 4'd1);

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      keep[c] = row_far | (5'(c) > centre_lane + 5'd1) | (centre_lane > 5'(c + 1));
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic odd_lower;
      logic take_even;
      logic take_odd;

      odd_lower = late_sad[2*k+1] < late_sad[2*k];
      take_odd = keep[2*k+1] & (odd_lower | ~keep[2*k]);
      take_even = keep[2*k] & ~take_odd;
      pair_minimum[k] = ({16{take_even}} & late_sad[2*k]) | ({16{take_odd}} & late_sad[2*k+1])
                        | {16{~keep[2*k] & ~keep[2*k+1]}};
    end
  end

  // Ring tree, one level per stage
  logic        level1_clock;
  logic        level2_clock;
  logic        level3_clock;
  logic        level4_clock;
  logic        ring_clock;
  logic [7:0][15:0] level1;
  logic [3:0][15:0] level2;
  logic [1:0][15:0] level3;
  logic [15:0] level4;
  logic        level1_first;
  logic        level1_last;
  logic        level2_first;
  logic        level2_last;
  logic        level3_first;
  logic        level3_last;
  logic        level4_first;

  mvv_clock_gate level1_gate (
    .clk       (clk),
    .enable    (late_valid),
    .scan_en   (scan_en),
    .gated_clk (level1_clock)
  );

  mvv_clock_gate level2_gate (
    .clk       (clk),
    .enable    (level1_valid),
    .scan_en   (scan_en),
    .gated_clk (level2_clock)
  );

  mvv_clock_gate level3_gate (
    .clk       (clk),
    .enable    (level2_valid),
    .scan_en   (scan_en),
    .gated_clk (level3_clock)
  );

  mvv_clock_gate level4_gate (
    .clk       (clk),
    .enable    (level3_valid),
    .scan_en   (scan_en),
    .gated_clk (level4_clock)
  );

  mvv_clock_gate ring_gate (
    .clk       (clk),
    .enable    (level4_valid),
    .scan_en   (scan_en),
    .gated_clk (ring_clock)
  );

  always_ff @(posedge level1_clock) begin
    for (int k = 0; k < 8; k++) begin
      level1[k] <= pair_minimum[k];
    end
    level1_first <= late_row == 3'd0;
    level1_last <= late_row == 3'd7;
  end

  always_ff @(posedge level2_clock) begin
    for (int k = 0; k < 4; k++) begin
      level2[k] <= (level1[2*k+1] < level1[2*k]) ? level1[2*k+1] : level1[2*k];
    end
    level2_first <= level1_first;
    level2_last <= level1_last;
  end

  always_ff @(posedge level3_clock) begin
    for (int k = 0; k < 2; k++) begin
      level3[k] <= (level2[2*k+1] < level2[2*k]) ? level2[2*k+1] : level2[2*k];
    end
    level3_first <= level2_first;
    level3_last <= level2_last;
  end

  always_ff @(posedge level4_clock) begin
    level4 <= (level3[1] < level3[0]) ? level3[1] : level3[0];
    level4_first <= level3_first;
    level4_last <= level3_last;
  end

  always_ff @(posedge ring_clock) begin
    if (level4_first | (level4 < ring_minimum)) begin
      ring_minimum <= level4;
    end
  end

endmodule
