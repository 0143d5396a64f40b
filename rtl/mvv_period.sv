// Periodicity network. For each lattice offset we add up |t(r, c) - t(r - dy, c - dx)| over
// the pairs inside the surface as the rows arrive, taking row r from the row stream and the
// older rows from the history, and a row 0 restarts every sum. After row 7 each sum is divided
// by its pair count with a constant reciprocal, and the smallest mean wins, lower index first.
module mvv_period #(
  parameter int N_OFFSETS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic [2:0]   row_index,
  input  logic [3:0]   row_id,
  input  logic [255:0] row_data,
  input  logic [767:0] history,
  output logic         per_valid,
  output logic [3:0]   per_id,
  output logic [3:0]   per_offset,
  output logic [11:0]  per_mean
);

  localparam int WIDE = 48;
  localparam int ROWS_MAX = 18;
  localparam int SELECT_BLOCK = 8;

  // Lattice offsets (dy, dx), in priority order
  function automatic int offset_dy(input int index);
    case (index)
      2, 12, 13: offset_dy = 1;
      5, 14, 15: offset_dy = 2;
      8:         offset_dy = 3;
      11:        offset_dy = 4;
      default:   offset_dy = 0;
    endcase
  endfunction

  function automatic int offset_dx(input int index);
    case (index)
      0, 12:   offset_dx = 1;
      1, 14:   offset_dx = 2;
      3:       offset_dx = 3;
      4:       offset_dx = 4;
      6:       offset_dx = 5;
      7:       offset_dx = 6;
      9:       offset_dx = 7;
      10:      offset_dx = 8;
      13:      offset_dx = -1;
      15:      offset_dx = -2;
      default: offset_dx = 0;
    endcase
  endfunction

  function automatic int trailing_zeros(input int value);
    int count;
    count = 0;
    while (value % 2 == 0) begin
      value = value / 2;
      count = count + 1;
    end
    trailing_zeros = count;
  endfunction

  // Reciprocal precision n for the odd divisor q, with m = ceil(2^n / q) and e = m*q - 2^n.
  // Then x*m / 2^n = x/q + x*e / (q * 2^n), and since the fraction of x/q is at most (q-1)/q,
  // the floor stays exact while x*e < 2^n. We take the smallest n for which this holds at the
  // largest reachable x, floor(pairs * 4095 / 2^shift) = 4095*q.
  function automatic int reciprocal_precision(input int divisor);
    longint limit;
    longint scale;
    longint multiplier;
    int precision;
    limit = longint'(divisor) * 4095;
    precision = -1;
    for (int n = 0; n < 40; n++) begin
      scale = longint'(1) << n;
      multiplier = (scale + longint'(divisor) - 1) / longint'(divisor);
      if (precision < 0 && limit * (multiplier * longint'(divisor) - scale) < scale) begin
        precision = n;
      end
    end
    reciprocal_precision = precision;
  endfunction

  // Set bits below a position, which numbers the reciprocal rows
  function automatic int ones_below(input longint value, input int position);
    int count;
    count = 0;
    for (int i = 0; i < position; i++) begin
      count = count + int'((value >> i) & 1);
    end
    ones_below = count;
  endfunction

  // |a - b| = difference + correction. The carry out of a + ~b is set when a > b, and the
  // sum bits are inverted otherwise.
  function automatic logic [12:0] split_difference(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] total;
    total = {1'b0, a} + {1'b0, ~b};
    split_difference = {total[12], total[11:0] ^ {12{~total[12]}}};
  endfunction

  // Carry-save reduction of count rows to two. The spare bits, each of weight 1, fill the empty
  // low bit of the carry rows.
  function automatic logic [2*WIDE-1:0] carry_save(input logic [ROWS_MAX*WIDE-1:0] rows,
                                                   input int count,
                                                   input logic [ROWS_MAX-1:0] spare,
                                                   input int spare_count);
    logic [ROWS_MAX*WIDE-1:0] level;
    logic [ROWS_MAX*WIDE-1:0] next;
    logic [WIDE-1:0] a;
    logic [WIDE-1:0] b;
    logic [WIDE-1:0] c;
    logic [WIDE-1:0] carry;
    int remaining;
    int produced;
    int used;
    level = rows;
    next = rows;
    remaining = count;
    used = 0;
    while (remaining > 2) begin
      produced = 0;
      for (int g = 0; g + 2 < remaining; g += 3) begin
        a = level[WIDE*g +: WIDE];
        b = level[WIDE*(g+1) +: WIDE];
        c = level[WIDE*(g+2) +: WIDE];
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        if (used < spare_count) begin
          carry[0] = spare[used];
          used = used + 1;
        end
        next[WIDE*produced +: WIDE] = a ^ b ^ c;
        next[WIDE*(produced+1) +: WIDE] = carry;
        produced = produced + 2;
      end
      for (int r = remaining - remaining % 3; r < remaining; r++) begin
        next[WIDE*produced +: WIDE] = level[WIDE*r +: WIDE];
        produced = produced + 1;
      end
      level = next;
      remaining = produced;
    end
    if (remaining < 2) begin
      level[WIDE +: WIDE] = '0;
    end
    carry_save = level[2*WIDE-1:0];
  endfunction

  // Carry-select addition in blocks of SELECT_BLOCK bits. Area recovery in synthesis turns a
  // plain adder of this width back into a ripple chain, and this form keeps its depth.
  function automatic logic [WIDE-1:0] select_add(input logic [WIDE-1:0] a,
                                                 input logic [WIDE-1:0] b);
    logic [WIDE-1:0] result;
    logic carry;
    logic [SELECT_BLOCK:0] clear;
    logic [SELECT_BLOCK:0] set;
    {carry, result[SELECT_BLOCK-1:0]} = a[SELECT_BLOCK-1:0] + b[SELECT_BLOCK-1:0];
    for (int base = SELECT_BLOCK; base < WIDE; base += SELECT_BLOCK) begin
      clear = {1'b0, a[base +: SELECT_BLOCK]} + {1'b0, b[base +: SELECT_BLOCK]};
      set = {1'b0, a[base +: SELECT_BLOCK]} + {1'b0, b[base +: SELECT_BLOCK]} + 1'b1;
      result[base +: SELECT_BLOCK] = carry ? set[SELECT_BLOCK-1:0] : clear[SELECT_BLOCK-1:0];
      carry = carry ? set[SELECT_BLOCK] : clear[SELECT_BLOCK];
    end
    select_add = result;
  endfunction

  // Smallest of up to four candidates {mean, offset} from all their comparisons at once, the
  // lower index winning a tie
  function automatic logic [15:0] group_minimum(input logic [63:0] group, input int count);
    logic [15:0] result;
    logic wins;
    result = '0;
    for (int i = 0; i < count; i++) begin
      wins = 1'b1;
      for (int j = 0; j < count; j++) begin
        if (j < i) begin
          wins = wins & (group[16*i+4 +: 12] < group[16*j+4 +: 12]);
        end
        if (j > i) begin
          wins = wins & !(group[16*j+4 +: 12] < group[16*i+4 +: 12]);
        end
      end
      result = result | (wins ? group[16*i +: 16] : 16'd0);
    end
    group_minimum = result;
  endfunction

  // Control pipeline
  logic       difference_valid;
  logic       reduced_valid;
  logic       partial_valid;
  logic       sum_ready;
  logic       product_valid;
  logic       mean_valid;
  logic       minimum_valid;
  logic [2:0] difference_index;
  logic [2:0] reduced_index;
  logic [2:0] partial_index;
  logic [3:0] difference_id;
  logic [3:0] reduced_id;
  logic [3:0] partial_id;
  logic [3:0] surface_id;
  logic       last_row;
  logic       busy;
  logic       control_clk;
  logic       difference_clk;
  logic       reduced_clk;
  logic       index_clk;
  logic       total_clk;
  logic       product_clk;
  logic       mean_clk;
  logic       minimum_clk;
  logic       result_clk;

  assign last_row = partial_valid & (partial_index == 3'd7);

  assign busy = row_valid | difference_valid | reduced_valid | partial_valid | sum_ready
              | product_valid | mean_valid | minimum_valid | per_valid;

  mvv_clock_gate control_gate (
    .clk       (clk),
    .enable    (busy | rst),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
      reduced_valid <= 1'b0;
      partial_valid <= 1'b0;
      sum_ready <= 1'b0;
      product_valid <= 1'b0;
      mean_valid <= 1'b0;
      minimum_valid <= 1'b0;
      per_valid <= 1'b0;
    end else begin
      difference_valid <= row_valid;
      reduced_valid <= difference_valid;
      partial_valid <= reduced_valid;
      sum_ready <= last_row;
      product_valid <= sum_ready;
      mean_valid <= product_valid;
      minimum_valid <= mean_valid;
      per_valid <= minimum_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    if (last_row) begin
      surface_id <= partial_id;
    end
  end

  // Stage gates
  mvv_clock_gate difference_gate (
    .clk       (clk),
    .enable    (row_valid),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  mvv_clock_gate reduced_gate (
    .clk       (clk),
    .enable    (difference_valid),
    .scan_en   (scan_en),
    .gated_clk (reduced_clk)
  );

  mvv_clock_gate index_gate (
    .clk       (clk),
    .enable    (reduced_valid),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  mvv_clock_gate total_gate (
    .clk       (clk),
    .enable    (last_row),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  mvv_clock_gate product_gate (
    .clk       (clk),
    .enable    (sum_ready),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  mvv_clock_gate mean_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (mean_clk)
  );

  mvv_clock_gate minimum_gate (
    .clk       (clk),
    .enable    (mean_valid),
    .scan_en   (scan_en),
    .gated_clk (minimum_clk)
  );

  mvv_clock_gate result_gate (
    .clk       (clk),
    .enable    (minimum_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_index <= row_index;
    difference_id <= row_id;
  end

  always_ff @(posedge reduced_clk) begin
    reduced_index <= difference_index;
    reduced_id <= difference_id;
  end

  always_ff @(posedge index_clk) begin
    partial_index <= reduced_index;
    partial_id <= reduced_id;
  end

  // Rows r to r-4, lane c of row r-k at bits 192k + 12c
  logic [191:0] truncated;
  logic [959:0] window;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      truncated[12*c +: 12] = row_data[16*c + 4 +: 12];
    end
  end

  assign window = {history, truncated};

  // One sum and mean per offset, {mean, offset} in 16 bits each
  logic [255:0] means;

  for (genvar k = 0; k < 16; k++) begin : offset
    if (k < N_OFFSETS) begin : used
      localparam int DY = offset_dy(k);
      localparam int DX = offset_dx(k);
      localparam int LANES = DX < 0 ? 16 + DX : 16 - DX;
      localparam int FIRST = DX > 0 ? DX : 0;
      localparam int PAIRS = (8 - DY) * LANES;
      localparam int PARTIAL_WIDTH = $clog2(LANES * 4095 + 1);
      localparam int SUM_WIDTH = $clog2(PAIRS * 4095 + 1);
      localparam int SHIFT = trailing_zeros(PAIRS);
      localparam int DIVISOR = PAIRS >> SHIFT;
      localparam int PRECISION = reciprocal_precision(DIVISOR);
      localparam longint SCALE = longint'(1) << PRECISION;
      localparam longint RECIPROCAL = (SCALE + longint'(DIVISOR) - 1) / longint'(DIVISOR);
      localparam int PRODUCT_WIDTH = PRECISION + 12;

      // Lane differences as {correction, difference}, 13 bits a lane. The flops hold the
      // complement, because the library flops have only an inverted output and the carry-save
      // tree then needs no inverters on its inputs.
      logic [13*LANES-1:0] lane_split;
      logic [13*LANES-1:0] split_inverted;

      always_comb begin
        for (int j = 0; j < LANES; j++) begin
          lane_split[13*j +: 13] = split_difference(window[12*(FIRST+j) +: 12],
                                                    window[192*DY + 12*(FIRST+j-DX) +: 12]);
        end
      end

      always_ff @(posedge difference_clk) begin
        split_inverted <= ~lane_split;
      end

      // Row sum in carry-save form. One correction rides as its own row, the others take the
      // free low bits of the carry rows.
      logic [ROWS_MAX*WIDE-1:0] lane_rows;
      logic [ROWS_MAX-1:0] lane_spare;
      logic [2*WIDE-1:0] lane_reduced;
      logic [PARTIAL_WIDTH-1:0] reduced_sum;
      logic [PARTIAL_WIDTH-1:0] reduced_carry;

      always_comb begin
        lane_rows = '0;
        lane_spare = '0;
        for (int j = 0; j < LANES; j++) begin
          lane_rows[WIDE*j +: 12] = ~split_inverted[13*j +: 12];
          lane_spare[j] = ~split_inverted[13*j+12];
        end
        lane_rows[WIDE*LANES] = ~split_inverted[13*LANES-1];
        lane_reduced = carry_save(lane_rows, LANES + 1, lane_spare, LANES - 1);
      end

      always_ff @(posedge reduced_clk) begin
        reduced_sum <= lane_reduced[PARTIAL_WIDTH-1:0];
        reduced_carry <= lane_reduced[WIDE +: PARTIAL_WIDTH];
      end

      // Row sum, skipped for rows before row dy. Each offset has its own gate here, which also
      // keeps the restart flags apart, since one shared flag would drive every accumulator bit.
      logic [PARTIAL_WIDTH-1:0] partial;
      logic restart;
      logic partial_clk;

      mvv_clock_gate partial_gate (
        .clk       (clk),
        .enable    (reduced_valid & (reduced_index >= 3'(DY))),
        .scan_en   (scan_en),
        .gated_clk (partial_clk)
      );

      always_ff @(posedge partial_clk) begin
        partial <= reduced_sum + reduced_carry;
        restart <= reduced_index == 3'(DY);
      end

      // Running sum over the surface, restarted at row dy. The last sum also goes to a copy
      // for the divider, so the accumulator outputs only drive their own adder.
      logic accumulator_clk;
      logic [WIDE-1:0] sum_added;
      logic [SUM_WIDTH-1:0] sum_next;
      logic [SUM_WIDTH-1:0] sum;
      logic [SUM_WIDTH-1:0] total;

      mvv_clock_gate accumulator_gate (
        .clk       (clk),
        .enable    (partial_valid & (partial_index >= 3'(DY))),
        .scan_en   (scan_en),
        .gated_clk (accumulator_clk)
      );

      assign sum_added = select_add(WIDE'(sum), WIDE'(partial));
      assign sum_next = restart ? SUM_WIDTH'(partial) : sum_added[SUM_WIDTH-1:0];

      always_ff @(posedge accumulator_clk) begin
        sum <= sum_next;
      end

      always_ff @(posedge total_clk) begin
        total <= sum_next;
      end

      // Mean = floor(floor(total / 2^SHIFT) * RECIPROCAL / 2^PRECISION), carry-save form first
      logic [ROWS_MAX*WIDE-1:0] product_rows;
      logic [2*WIDE-1:0] product_reduced;
      logic [PRODUCT_WIDTH-1:0] product_sum;
      logic [PRODUCT_WIDTH-1:0] product_carry;

      always_comb begin
        product_rows = '0;
        for (int j = 0; j <= PRECISION; j++) begin
          if (RECIPROCAL[j]) begin
            product_rows[WIDE*ones_below(RECIPROCAL, j) +: WIDE] = WIDE'(total >> SHIFT) << j;
          end
        end
        product_reduced = carry_save(product_rows, ones_below(RECIPROCAL, PRECISION + 1), '0, 0);
      end

      always_ff @(posedge product_clk) begin
        product_sum <= product_reduced[PRODUCT_WIDTH-1:0];
        product_carry <= product_reduced[WIDE +: PRODUCT_WIDTH];
      end

      logic [WIDE-1:0] product;
      logic [11:0] mean;

      assign product = select_add(WIDE'(product_sum), WIDE'(product_carry));

      always_ff @(posedge mean_clk) begin
        mean <= product[PRECISION +: 12];
      end

      assign means[16*k +: 16] = {mean, 4'(k)};
    end else begin : unused
      assign means[16*k +: 16] = '0;
    end
  end

  // Smallest mean, groups of four in the first stage and their leaders in the second
  localparam int GROUPS = (N_OFFSETS + 3) / 4;

  function automatic int group_size(input int group);
    group_size = N_OFFSETS - 4 * group < 4 ? N_OFFSETS - 4 * group : 4;
  endfunction

  logic [16*GROUPS-1:0] leaders;
  logic [63:0] finalists;
  logic [15:0] best;

  always_ff @(posedge minimum_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      leaders[16*g +: 16] <= group_minimum(means[64*g +: 64], group_size(g));
    end
  end

  assign finalists = 64'(leaders);
  assign best = group_minimum(finalists, GROUPS);

  always_ff @(posedge result_clk) begin
    per_id <= surface_id;
    per_offset <= best[3:0];
    per_mean <= best[15:4];
  end

endmodule
