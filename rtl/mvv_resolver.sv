// Second-pass choice of the candidate with the lowest SAD plus distance penalty.
// The predictions are loaded one cycle ahead of readback row 0, and we keep, for each of them,
// the x offset of lane 0 and the y offset of row 0. Each row then forms every lane's four L1
// distances and keeps the nearer present one of each pair, so that the penalty is ready when the
// minima unit's late copy of the readback row arrives. The nearer of those two is multiplied by
// lambda in Booth radix 4 beside the SAD, and a 16-to-4 compare and a five-way compare with the
// running best finish the choice five cycles after readback row 7. The result is held for two
// cycles, where the decision expects it.
module mvv_resolver (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [7:0]   cfg_lambda,
  input  logic [9:0]   cfg_width,
  input  logic         load,
  input  logic [63:0]  a_header,
  input  logic         a_left_present,
  input  logic [21:0]  a_left_vector,
  input  logic [31:0]  lb_above,
  input  logic [31:0]  lb_above_right,
  input  logic         rb_valid,
  input  logic [2:0]   rb_index,
  input  logic [3:0]   rb_id,
  input  logic [255:0] late_data,
  output logic         res_valid,
  output logic [3:0]   res_id,
  output logic [6:0]   res_index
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

  // Carry-save adder on 20-bit rows
  function automatic void compress(input logic [19:0] a, input logic [19:0] b,
                                   input logic [19:0] c, output logic [19:0] sum,
                                   output logic [19:0] carry);
    sum = a ^ b ^ c;
    carry = {(a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]), 1'b0};
  endfunction

  // a + b + k in 12 bits, as a carry-save step and a sum split at bit 6 with both upper halves
  // formed, which keeps the adds in the load stage short
  function automatic logic [11:0] sum_three(input logic [11:0] a, input logic [11:0] b,
                                            input logic [11:0] k);
    logic [11:0] half;
    logic [11:0] carry;
    logic [6:0]  low;
    logic [5:0]  high;
    logic [5:0]  high_carry;

    half = a ^ b ^ k;
    carry = {(a[10:0] & b[10:0]) | (a[10:0] & k[10:0]) | (b[10:0] & k[10:0]), 1'b0};
    low = {1'b0, half[5:0]} + {1'b0, carry[5:0]};
    high = half[11:6] + carry[11:6];
    high_carry = half[11:6] + carry[11:6] + 6'd1;
    sum_three = {low[6] ? high_carry : high, low[5:0]};
  endfunction

  // Control flags
  logic       control_clock;
  logic       part_busy;
  logic [2:0] part_row;
  logic       part_valid;
  logic       sum_valid;
  logic       product_valid;
  logic       cost_valid;
  logic       group_valid;
  logic       final_valid;
  logic       held_valid;

  mvv_clock_gate control_gate (
    .clk       (clk),
    .enable    (rst | load | part_busy | part_valid | sum_valid | product_valid | cost_valid
                | group_valid | final_valid | held_valid | res_valid),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  logic [2:0] group_row;

  always_ff @(posedge control_clock) begin
    if (rst) begin
      part_busy <= 1'b0;
      part_row <= 3'd0;
      part_valid <= 1'b0;
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
      cost_valid <= 1'b0;
      group_valid <= 1'b0;
      final_valid <= 1'b0;
      held_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      part_busy <= load | (part_busy & (part_row != 3'd7));
      part_row <= load ? 3'd1 : part_row + 3'd1;
      part_valid <= load | part_busy;
      sum_valid <= part_valid;
      product_valid <= sum_valid;
      cost_valid <= product_valid;
      group_valid <= cost_valid;
      final_valid <= group_valid & (group_row == 3'd7);
      held_valid <= final_valid;
      res_valid <= held_valid;
    end
  end

  // Predictions
  // Order 0 above, 1 above-right, 2 temporal, 3 left. All differences are exact in 12 bits.
  logic [9:0]  block_x;
  logic [9:0]  block_y;
  logic [9:0]  row_above;
  logic [11:0] centre_x;
  logic [11:0] centre_y;
  logic [21:0] prediction [4];
  logic [3:0]  present;

  assign block_x = a_header[9:0];
  assign block_y = a_header[19:10];
  assign row_above = block_y - 10'd1;
  assign centre_x = {{2{a_header[30]}}, a_header[30:21]};
  assign centre_y = {{2{a_header[40]}}, a_header[40:31]};

  assign prediction[0] = lb_above[21:0];
  assign prediction[1] = lb_above_right[21:0];
  assign prediction[2] = a_header[62:41];
  assign prediction[3] = a_left_vector;

  assign present[0] = (block_y != 10'd0) & (lb_above[31:22] == row_above);
  assign present[1] = (block_y != 10'd0) & (lb_above_right[31:22] == row_above)
                      & ({1'b0, block_x} + 11'd1 < {1'b0, cfg_width});
  assign present[2] = a_header[63];
  assign present[3] = a_left_present;

  // Offsets
  // offset_y is cy - py - 4 and its negation, both kept so a row part is one add and a select.
  logic [11:0] offset_y [4];
  logic [11:0] negated_y [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      offset_y[p] = sum_three(centre_y, ~{prediction[p][21], prediction[p][21:11]}, -12'd3);
      negated_y[p] = sum_three(~centre_y, {prediction[p][21], prediction[p][21:11]}, 12'd5);
    end
  end

  // Lane 0 offsets
  // Lane c needs e = cx + c - 8 - px. We keep e for lane 0, its upper bits plus one and the
  // carry of each lane's low four bits, so each lane adds c to the low bits and the carry picks
  // an upper half straight from a register when it forms its distance.
  logic [11:0] lane_base [4];
  logic [7:0]  lane_base_next [4];
  logic [15:0] lane_carry [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [11:0] base_next;

      lane_base[p] = sum_three(centre_x, ~{prediction[p][10], prediction[p][10:0]}, -12'd7);
      base_next = sum_three(centre_x, ~{prediction[p][10], prediction[p][10:0]}, 12'd9);
      lane_base_next[p] = base_next[11:4];
      for (int c = 0; c < 16; c++) begin
        lane_carry[p][c] = {1'b0, lane_base[p][3:0]} + 5'(c) > 5'd15;
      end
    end
  end

  // Surface registers, held until the next load
  logic        load_clock;
  logic [11:0] lane_base_q [4];
  logic [7:0]  lane_base_next_q [4];
  logic [15:0] lane_carry_q [4];
  logic [11:0] offset_y_q [4];
  logic [11:0] negated_y_q [4];
  logic [3:0]  present_q;

  mvv_clock_gate load_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (load_clock)
  );

  always_ff @(posedge load_clock) begin
    lane_base_q <= lane_base;
    lane_base_next_q <= lane_base_next;
    lane_carry_q <= lane_carry;
    offset_y_q <= offset_y;
    negated_y_q <= negated_y;
    present_q <= present;
  end

  // Row parts
  // Row 0 is formed from the inputs in the load cycle and later rows from the held offsets.
  // The row parts are held in two copies, one per half row, each on its own gate, because a
  // single copy would drive all 64 distance adds.
  logic [10:0] row_part [4];
  logic [10:0] row_copy [2][4];
  logic [2:0]  part_row_q;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [11:0] later;
      logic [11:0] later_negated;

      later = offset_y_q[p] + {9'd0, part_row};
      later_negated = negated_y_q[p] - {9'd0, part_row};
      if (load) begin
        row_part[p] = offset_y[p][11] ? negated_y[p][10:0] : offset_y[p][10:0];
      end else begin
        row_part[p] = later[11] ? later_negated[10:0] : later[10:0];
      end
    end
  end

  for (genvar q = 0; q < 2; q++) begin : part_copy
    logic        part_clock;
    logic [10:0] row_part_q [4];

    mvv_clock_gate part_gate (
      .clk       (clk),
      .enable    (load | part_busy),
      .scan_en   (scan_en),
      .gated_clk (part_clock)
    );

    always_ff @(posedge part_clock) begin
      row_part_q <= row_part;
    end

    assign row_copy[q] = row_part_q;

    if (q == 0) begin : row_number
      always_ff @(posedge part_clock) begin
        part_row_q <= load ? 3'd0 : part_row;
      end
    end
  end

  // Nearer present prediction of each pair
  // An absent prediction carries bit 12 set, so it never wins over a present one. The last
  // compare waits for the product stage, which has the time.
  logic [12:0] nearer_low [16];
  logic [12:0] nearer_high [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic [12:0] total [4];

      for (int p = 0; p < 4; p++) begin
        logic [3:0]  low;
        logic [11:0] offset;
        logic [10:0] lane;

        low = lane_base_q[p][3:0] + 4'(c);
        offset = {lane_carry_q[p][c] ? lane_base_next_q[p] : lane_base_q[p][11:4], low};
        lane = offset[10:0] ^ {11{offset[11]}};
        total[p] = {~present_q[p], {1'b0, lane} + {1'b0, row_copy[c/8][p]} + {11'd0, offset[11]}};
      end

      nearer_low[c] = (total[1] < total[0]) ? total[1] : total[0];
      nearer_high[c] = (total[3] < total[2]) ? total[3] : total[2];
    end
  end

  logic        sum_clock;
  logic [12:0] nearer_low_q [16];
  logic [12:0] nearer_high_q [16];
  logic [2:0]  sum_row;

  mvv_clock_gate sum_gate (
    .clk       (clk),
    .enable    (part_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    nearer_low_q <= nearer_low;
    nearer_high_q <= nearer_high;
    sum_row <= part_row_q;
  end

  // Nearest present prediction, with a distance of 0 when none is present
  logic [11:0] distance [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic [12:0] nearest;

      nearest = (nearer_high_q[c] < nearer_low_q[c]) ? nearer_high_q[c] : nearer_low_q[c];
      distance[c] = nearest[12] ? 12'd0 : nearest[11:0];
    end
  end

  // Penalty and SAD in carry-save form
  // Lambda is Booth-coded in radix 4, so each lane adds five rows of 0, D or 2D, some inverted,
  // and the SAD. The inverted rows' sign corrections depend on lambda alone and fill the top of
  // row 0. lambda * D + 4 * S stays below 2^20, so the rows are cut to 20 bits.
  logic [10:0] lambda_ext;
  logic [4:0]  digit_one;
  logic [4:0]  digit_two;
  logic [4:0]  digit_negative;
  logic [19:0] correction;

  // Digit k reads bits 2k to 2k+2 of lambda_ext, so the top digit reads bit 10: lambda_ext is
  // 11 bits wide, its top bits 0, since a bit read beyond a vector's range is X in synthesis.
  assign lambda_ext = {3'd0, cfg_lambda} << 1;

  always_comb begin
    correction = '0;
    for (int k = 0; k < 5; k++) begin
      logic [2:0] bits;

      bits = lambda_ext[2*k +: 3];
      digit_one[k] = bits[0] ^ bits[1];
      digit_two[k] = (bits == 3'b011) | (bits == 3'b100);
      digit_negative[k] = bits[2] & ~(bits[1] & bits[0]);
      correction = correction - ({19'd0, digit_negative[k]} << (2 * k + 13));
    end
  end

  logic [19:0] product_sum [16];
  logic [19:0] product_carry [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic [12:0] single;
      logic [12:0] double;
      logic [19:0] row [6];
      logic [19:0] sum [4];
      logic [19:0] carry [4];

      single = {1'b0, distance[c]};
      double = {distance[c], 1'b0};
      for (int k = 0; k < 5; k++) begin
        logic [12:0] multiple;

        multiple = (({13{digit_one[k]}} & single) | ({13{digit_two[k]}} & double))
                   ^ {13{digit_negative[k]}};
        row[k] = 20'(multiple) << (2 * k);
        if (k > 0) begin
          row[k][2*k-2] = digit_negative[k-1];
        end
      end
      row[0][19:13] = correction[19:13];
      row[5] = {2'd0, late_data[16*c +: 16], 2'd0};

      compress(row[0], row[1], row[2], sum[0], carry[0]);
      compress(row[3], row[4], row[5], sum[1], carry[1]);
      compress(sum[0], carry[0], sum[1], sum[2], carry[2]);
      compress(sum[2], carry[2], carry[1], sum[3], carry[3]);
      product_sum[c] = sum[3];
      product_carry[c] = carry[3];
    end
  end

  logic        product_clock;
  logic [19:0] product_sum_q [16];
  logic [19:0] product_carry_q [16];
  logic [2:0]  product_row;

  mvv_clock_gate product_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    product_row <= sum_row;
  end

  // Saturated cost
  logic [15:0] cost [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      logic [19:0] value;

      value = product_sum_q[c] + product_carry_q[c];
      cost[c] = (value[19:18] != 2'd0) ? 16'hFFFF : value[17:2];
    end
  end

  logic        cost_clock;
  logic [15:0] cost_q [16];
  logic [2:0]  cost_row;

  mvv_clock_gate cost_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (cost_clock)
  );

  always_ff @(posedge cost_clock) begin
    cost_q <= cost;
    cost_row <= product_row;
  end

  // Group minima, four lanes each
  logic [15:0] group_cost [4];
  logic [1:0]  group_lane [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [5:0] order;
      logic [3:0] win;

      order[0] = cost_q[4*q+1] < cost_q[4*q];
      order[1] = cost_q[4*q+2] < cost_q[4*q];
      order[2] = cost_q[4*q+3] < cost_q[4*q];
      order[3] = cost_q[4*q+2] < cost_q[4*q+1];
      order[4] = cost_q[4*q+3] < cost_q[4*q+1];
      order[5] = cost_q[4*q+3] < cost_q[4*q+2];
      win = first_of_four(order);

      group_cost[q] = '0;
      for (int j = 0; j < 4; j++) begin
        group_cost[q] = group_cost[q] | ({16{win[j]}} & cost_q[4*q+j]);
      end
      group_lane[q] = {win[3] | win[2], win[3] | win[1]};
    end
  end

  logic        group_clock;
  logic [15:0] group_cost_q [4];
  logic [1:0]  group_lane_q [4];

  mvv_clock_gate group_gate (
    .clk       (clk),
    .enable    (cost_valid),
    .scan_en   (scan_en),
    .gated_clk (group_clock)
  );

  always_ff @(posedge group_clock) begin
    group_cost_q <= group_cost;
    group_lane_q <= group_lane;
    group_row <= cost_row;
  end

  // Running best
  // Row 0 starts the search. Later rows replace the best only with a strictly lower cost, because
  // the best always has the lower raster index.
  logic [5:0]  order;
  logic [3:0]  group_win;
  logic [3:0]  beats;
  logic        first_row;
  logic [15:0] row_cost;
  logic [6:0]  row_choice;
  logic        best_clock;
  logic [15:0] best_cost;

  assign order[0] = group_cost_q[1] < group_cost_q[0];
  assign order[1] = group_cost_q[2] < group_cost_q[0];
  assign order[2] = group_cost_q[3] < group_cost_q[0];
  assign order[3] = group_cost_q[2] < group_cost_q[1];
  assign order[4] = group_cost_q[3] < group_cost_q[1];
  assign order[5] = group_cost_q[3] < group_cost_q[2];
  assign group_win = first_of_four(order);
  assign first_row = group_row == 3'd0;

  always_comb begin
    row_cost = '0;
    row_choice = '0;
    for (int q = 0; q < 4; q++) begin
      beats[q] = group_cost_q[q] < best_cost;
      row_cost = row_cost | ({16{group_win[q]}} & group_cost_q[q]);
      row_choice = row_choice | ({7{group_win[q]}} & {group_row, 2'(q), group_lane_q[q]});
    end
  end

  // The best register loads only when the row minimum takes its place, so the gate enable is the
  // keep select and the data path needs no compare with the best.
  mvv_clock_gate best_gate (
    .clk       (clk),
    .enable    (group_valid & (first_row | (|(beats & group_win)))),
    .scan_en   (scan_en),
    .gated_clk (best_clock)
  );

  logic [6:0] best_index;

  always_ff @(posedge best_clock) begin
    best_cost <= row_cost;
    best_index <= row_choice;
  end

  // Result, held until the next surface's choice is final
  logic result_clock;

  mvv_clock_gate result_gate (
    .clk       (clk),
    .enable    (final_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    res_index <= best_index;
  end

  // Surface id, taken with readback row 7
  logic id_clock;

  mvv_clock_gate id_gate (
    .clk       (clk),
    .enable    (rb_valid & (rb_index == 3'd7)),
    .scan_en   (scan_en),
    .gated_clk (id_clock)
  );

  always_ff @(posedge id_clock) begin
    res_id <= rb_id;
  end

endmodule
