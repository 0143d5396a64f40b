// Context queue, one entry per surface id, written in three parts at their own ids.
// The header arrives with row 0, the first-pass result and the left prediction with p1_valid, and
// the periodicity result with per_valid. Two combinational read ports serve the resolver (A) and
// the decision (B). Port A is registered while read_a_enable is high, and a first-pass write to
// the entry being read goes straight into that register. The left prediction is taken at p1_valid
// from the last surface of the same direction whose first pass finished, and that surface then
// becomes the last one itself.
module mvv_context (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        hdr_valid,
  input  logic [3:0]  hdr_id,
  input  logic [63:0] hdr_data,
  input  logic        p1_valid,
  input  logic [3:0]  p1_id,
  input  logic [6:0]  p1_index,
  input  logic [15:0] p1_minimum,
  input  logic [7:0]  p1_count,
  input  logic        per_valid,
  input  logic [3:0]  per_id,
  input  logic [3:0]  per_offset,
  input  logic [11:0] per_mean,
  input  logic [3:0]  read_id_a,
  input  logic        read_a_enable,
  input  logic [3:0]  read_id_b,
  output logic [63:0] a_header,
  output logic [6:0]  a_index,
  output logic        a_left_present,
  output logic [21:0] a_left_vector,
  output logic [63:0] b_header,
  output logic [6:0]  b_index,
  output logic [15:0] b_minimum,
  output logic [7:0]  b_count,
  output logic [3:0]  b_offset,
  output logic [11:0] b_mean
);

  // entries
  logic [63:0] header [16];
  logic [6:0]  index [16];
  logic [15:0] minimum [16];
  logic [7:0]  count [16];
  logic        left_present [16];
  logic [21:0] left_vector [16];
  logic [3:0]  offset [16];
  logic [11:0] mean [16];

  // recent headers
  // The header of a surface finishing its first pass is one of the last two distinct headers
  // written. A third one needs the next surface to pass all eight rows first, and p1_valid comes
  // three cycles after row 7. We keep those two headers apart, with x + 1 ready, and work out both
  // candidates before p1_id picks one. This holds while p1_valid stays within 8 cycles of row 7.
  typedef struct packed {
    logic [9:0]  center_y;
    logic [9:0]  center_x;
    logic        direction;
    logic [9:0]  y;
    logic [9:0]  x;
  } recent_header_t;

  logic           newest_clock;
  logic           older_clock;
  logic [3:0]     newest_id;
  recent_header_t newest;
  recent_header_t older;
  logic [10:0]    newest_x_next;
  logic [10:0]    older_x_next;

  mvv_clock_gate newest_gate (
    .clk       (clk),
    .enable    (hdr_valid | rst),
    .scan_en   (scan_en),
    .gated_clk (newest_clock)
  );

  mvv_clock_gate older_gate (
    .clk       (clk),
    .enable    (hdr_valid & (hdr_id != newest_id)),
    .scan_en   (scan_en),
    .gated_clk (older_clock)
  );

  always_ff @(posedge newest_clock) begin
    if (rst) begin
      newest_id <= 4'd0;
    end else begin
      newest_id <= hdr_id;
    end
    newest.x <= hdr_data[9:0];
    newest_x_next <= {1'b0, hdr_data[9:0]} + 11'd1;
    newest.y <= hdr_data[19:10];
    newest.direction <= hdr_data[20];
    newest.center_x <= hdr_data[30:21];
    newest.center_y <= hdr_data[40:31];
  end

  always_ff @(posedge older_clock) begin
    older <= newest;
    older_x_next <= newest_x_next;
  end

  // last finished surface per direction
  logic        last_valid [2];
  logic [10:0] last_x_next [2];
  logic [9:0]  last_y [2];
  logic [21:0] last_vector [2];

  // candidates
  // V(g) = (cx + c - 8, cy + r - 4), with c - 8 and r - 4 formed as small signed values. The
  // x compare runs in 11 bits, so a last block at x = 1023 is never the left of x = 0.
  logic [21:0] candidate_vector [2];
  logic        candidate_present [2];

  for (genvar k = 0; k < 2; k++) begin : candidate
    recent_header_t source;
    logic [9:0]     center_x;
    logic [9:0]     center_y;
    logic [10:0]    vector_x;
    logic [10:0]    vector_y;
    logic [1:0]     match;

    assign source = (k == 0) ? newest : older;
    assign center_x = source.center_x;
    assign center_y = source.center_y;
    assign vector_x = {center_x[9], center_x} + {{8{~p1_index[3]}}, p1_index[2:0]};
    assign vector_y = {center_y[9], center_y} + {{9{~p1_index[6]}}, p1_index[5:4]};
    assign candidate_vector[k] = {vector_y, vector_x};

    for (genvar d = 0; d < 2; d++) begin : direction
      assign match[d] = last_valid[d] & (last_x_next[d] == {1'b0, source.x}) & (last_y[d] == source.y);
    end

    assign candidate_present[k] = source.direction ? match[1] : match[0];
  end

  // finished surface
  logic        use_newest;
  logic        finished_direction;
  logic [10:0] finished_x_next;
  logic [9:0]  finished_y;
  logic [21:0] finished_vector;
  logic        neighbour_present;
  logic [21:0] neighbour_vector;

  assign use_newest = p1_id == newest_id;
  assign finished_direction = use_newest ? newest.direction : older.direction;
  assign finished_x_next = use_newest ? newest_x_next : older_x_next;
  assign finished_y = use_newest ? newest.y : older.y;
  assign finished_vector = use_newest ? candidate_vector[0] : candidate_vector[1];
  assign neighbour_present = use_newest ? candidate_present[0] : candidate_present[1];
  assign neighbour_vector = finished_direction ? last_vector[1] : last_vector[0];

  for (genvar d = 0; d < 2; d++) begin : direction
    logic        last_clock;
    logic        valid_q;
    logic [10:0] x_next_q;
    logic [9:0]  y_q;
    logic [21:0] vector_q;

    mvv_clock_gate last_gate (
      .clk       (clk),
      .enable    ((p1_valid & (finished_direction == 1'(d))) | rst),
      .scan_en   (scan_en),
      .gated_clk (last_clock)
    );

    always_ff @(posedge last_clock) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= 1'b1;
      end
      x_next_q <= finished_x_next;
      y_q <= finished_y;
      vector_q <= finished_vector;
    end

    assign last_valid[d] = valid_q;
    assign last_x_next[d] = x_next_q;
    assign last_y[d] = y_q;
    assign last_vector[d] = vector_q;
  end

  // entry writes
  // Every part of an entry has its own clock gate, so the flops take their input without a
  // load mux.
  for (genvar i = 0; i < 16; i++) begin : entry
    logic header_clock;
    logic first_pass_clock;
    logic period_clock;

    mvv_clock_gate header_gate (
      .clk       (clk),
      .enable    (hdr_valid & (hdr_id == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (header_clock)
    );

    mvv_clock_gate first_pass_gate (
      .clk       (clk),
      .enable    (p1_valid & (p1_id == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (first_pass_clock)
    );

    mvv_clock_gate period_gate (
      .clk       (clk),
      .enable    (per_valid & (per_id == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (period_clock)
    );

    logic [63:0] header_q;
    logic [6:0]  index_q;
    logic [15:0] minimum_q;
    logic [7:0]  count_q;
    logic        left_present_q;
    logic [21:0] left_vector_q;
    logic [3:0]  offset_q;
    logic [11:0] mean_q;

    always_ff @(posedge header_clock) begin
      header_q <= hdr_data;
    end

    always_ff @(posedge first_pass_clock) begin
      index_q <= p1_index;
      minimum_q <= p1_minimum;
      count_q <= p1_count;
      left_present_q <= neighbour_present;
      left_vector_q <= neighbour_vector;
    end

    always_ff @(posedge period_clock) begin
      offset_q <= per_offset;
      mean_q <= per_mean;
    end

    assign header[i] = header_q;
    assign index[i] = index_q;
    assign minimum[i] = minimum_q;
    assign count[i] = count_q;
    assign left_present[i] = left_present_q;
    assign left_vector[i] = left_vector_q;
    assign offset[i] = offset_q;
    assign mean[i] = mean_q;
  end

  // First-pass flags
  // An entry's flag rises with its first-pass write and falls with the next header at its id.
  logic        done_clock;
  logic [15:0] first_pass_done;

  mvv_clock_gate done_gate (
    .clk       (clk),
    .enable    (rst | hdr_valid | p1_valid),
    .scan_en   (scan_en),
    .gated_clk (done_clock)
  );

  always_ff @(posedge done_clock) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        first_pass_done[i] <= 1'b0;
      end else if (p1_valid & (p1_id == 4'(i))) begin
        first_pass_done[i] <= 1'b1;
      end else if (hdr_valid & (hdr_id == 4'(i))) begin
        first_pass_done[i] <= 1'b0;
      end
    end
  end

  // read ports
  // The ports are written as AND-OR over a one-hot select, which maps to about half the cells
  // of an indexed mux.
  logic [15:0] select_a;
  logic [15:0] select_b;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      select_a[i] = read_id_a == 4'(i);
      select_b[i] = read_id_b == 4'(i);
    end
  end

  logic [63:0] read_header;
  logic [6:0]  read_index;
  logic        read_left_present;
  logic [21:0] read_left_vector;

  always_comb begin
    read_header = '0;
    read_index = '0;
    read_left_present = 1'b0;
    read_left_vector = '0;
    for (int i = 0; i < 16; i++) begin
      read_header = read_header | (header[i] & {64{select_a[i]}});
      read_index = read_index | (index[i] & {7{select_a[i]}});
      read_left_present = read_left_present | (left_present[i] & select_a[i]);
      read_left_vector = read_left_vector | (left_vector[i] & {22{select_a[i]}});
    end
  end

  // port A register
  // Port A is loaded up to the cycle in which the first pass of the same surface may write it,
  // so that write bypasses the entry into the register.
  logic port_a_clock;
  logic bypass_a;

  mvv_clock_gate port_a_gate (
    .clk       (clk),
    .enable    (read_a_enable),
    .scan_en   (scan_en),
    .gated_clk (port_a_clock)
  );

  assign bypass_a = p1_valid & (p1_id == read_id_a);

  // Left prediction ahead of the first pass
  // The resolver loads port A before the surface's own first pass may have finished. Until
  // then, the last finished surface of its direction cannot change, because every earlier
  // surface finished its first pass at least three cycles before the grant, so we take the left
  // prediction from it as the first-pass write will.
  logic        read_done;
  logic        read_direction;
  logic        early_present;
  logic [21:0] early_vector;

  always_comb begin
    read_done = 1'b0;
    for (int i = 0; i < 16; i++) begin
      read_done = read_done | (first_pass_done[i] & select_a[i]);
    end
  end

  assign read_direction = read_header[20];
  assign early_present = read_direction
                         ? last_valid[1] & (last_x_next[1] == {1'b0, read_header[9:0]})
                           & (last_y[1] == read_header[19:10])
                         : last_valid[0] & (last_x_next[0] == {1'b0, read_header[9:0]})
                           & (last_y[0] == read_header[19:10]);
  assign early_vector = read_direction ? last_vector[1] : last_vector[0];

  always_ff @(posedge port_a_clock) begin
    a_header <= read_header;
    if (bypass_a) begin
      a_index <= p1_index;
      a_left_present <= neighbour_present;
      a_left_vector <= neighbour_vector;
    end else if (read_done) begin
      a_index <= read_index;
      a_left_present <= read_left_present;
      a_left_vector <= read_left_vector;
    end else begin
      a_index <= read_index;
      a_left_present <= early_present;
      a_left_vector <= early_vector;
    end
  end

  always_comb begin
    b_header = '0;
    b_index = '0;
    b_minimum = '0;
    b_count = '0;
    b_offset = '0;
    b_mean = '0;
    for (int i = 0; i < 16; i++) begin
      b_header = b_header | (header[i] & {64{select_b[i]}});
      b_index = b_index | (index[i] & {7{select_b[i]}});
      b_minimum = b_minimum | (minimum[i] & {16{select_b[i]}});
      b_count = b_count | (count[i] & {8{select_b[i]}});
      b_offset = b_offset | (offset[i] & {4{select_b[i]}});
      b_mean = b_mean | (mean[i] & {12{select_b[i]}});
    end
  end

endmodule
