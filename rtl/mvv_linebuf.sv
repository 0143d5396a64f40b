// Validated vectors of the block row above, for both directions, two columns to a 64-bit word
// in four 256x64 macros. A decided even column waits in a pending register of its direction
// until its odd neighbour arrives, until the row's last column, or until the next block of
// that direction falls in another word, and only then is its word written through a one-word
// write register. Above and above-right are read together at the grant, a read beats a write
// on the same macro, and after reset every word is cleared to all ones before lb_ready rises.
module mvv_linebuf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [9:0]  cfg_width,

  input  logic        read_enable,
  input  logic        read_direction,
  input  logic [9:0]  read_x,

  input  logic        write_enable,
  input  logic        write_direction,
  input  logic [9:0]  write_x,
  input  logic [9:0]  write_y,
  input  logic [21:0] write_vector,

  output logic        lb_ready,
  output logic [31:0] lb_above,
  output logic [31:0] lb_above_right
);

  localparam logic [31:0] ABSENT = '1;

  logic        clearing;
  logic [7:0]  clear_address;
  logic        read_done;
  logic [7:0]  read_select;
  logic        block_valid;
  logic        block_direction;
  logic [9:0]  block_x;
  logic        block_last;
  logic [31:0] block_entry;
  logic [1:0]  pending_valid;
  logic [8:0]  forward_word;
  logic [31:0] forward_entry;
  logic [8:0]  backward_word;
  logic [31:0] backward_entry;
  logic [3:0]  write_target;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  // Read decode
  // Macro 2d holds the even words of direction d and macro 2d+1 the odd words. Column x is
  // in word x/2, and above-right at an odd x is in the next word. When that next word is
  // even it sits one address higher in its macro.
  logic       read_even;
  logic       read_odd;
  logic [7:0] read_address_even;
  logic [7:0] read_address_odd;
  logic [3:0] read_hit;

  assign read_even         = read_enable & ~clearing & (read_x[0] | ~read_x[1]);
  assign read_odd          = read_enable & ~clearing & (read_x[0] | read_x[1]);
  assign read_address_even = read_x[9:2] + {7'd0, read_x[1] & read_x[0]};
  assign read_address_odd  = read_x[9:2];
  assign read_hit          = {read_odd & read_direction, read_even & read_direction,
                              read_odd & ~read_direction, read_even & ~read_direction};

  // Block step
  // A held block first flushes a pending even column of its direction that lies in another
  // word or row, then writes its own word or becomes the pending column itself. A step that
  // writes waits until the write register is free.
  logic       active;
  logic       same_forward;
  logic       same_backward;
  logic       flush;
  logic       needs_write;
  logic       write_free;
  logic       step;
  logic       load_write;
  logic       load_pending;
  logic       block_done;
  logic [8:0] next_word;

  assign active        = block_valid & ~clearing;
  assign same_forward  = (forward_word == block_x[9:1])
                         & (forward_entry[31:22] == block_entry[31:22]);
  assign same_backward = (backward_word == block_x[9:1])
                         & (backward_entry[31:22] == block_entry[31:22]);
  assign flush         = block_direction ? (pending_valid[1] & ~same_backward)
                                         : (pending_valid[0] & ~same_forward);
  assign needs_write   = flush | block_x[0] | block_last;
  assign write_free    = write_target == 4'd0;
  assign step          = active & (write_free | ~needs_write);
  assign load_write    = step & needs_write;
  assign load_pending  = step & ~needs_write;
  assign block_done    = step & ~flush;

  always_comb begin
    next_word = block_x[9:1];
    if (flush) begin
      next_word = block_direction ? backward_word : forward_word;
    end
  end

  // Word to write
  // The even half takes a pending entry on a flush or an odd-column merge, the block's own
  // entry for an even last column, and all ones otherwise. Reset loads all ones, which the
  // clear then writes to every address.
  logic        use_forward;
  logic        use_backward;
  logic        use_block_even;
  logic        use_block_odd;
  logic [31:0] next_even;
  logic [31:0] next_odd;

  assign use_forward    = ~rst & ~block_direction & (flush | (block_x[0] & pending_valid[0]));
  assign use_backward   = ~rst & block_direction & (flush | (block_x[0] & pending_valid[1]));
  assign use_block_even = ~rst & ~flush & ~block_x[0];
  assign use_block_odd  = ~rst & ~flush & block_x[0];

  always_comb begin
    next_even = ABSENT;
    if (use_forward) begin
      next_even = forward_entry;
    end
    if (use_backward) begin
      next_even = backward_entry;
    end
    if (use_block_even) begin
      next_even = block_entry;
    end
  end

  assign next_odd = use_block_odd ? block_entry : ABSENT;

  // Clock gates
  logic control_clk;
  logic block_clk;
  logic write_clk;
  logic select_clk;
  logic output_clk;
  logic forward_clk;
  logic backward_clk;

  mvv_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst | clearing | write_enable | block_valid | ~write_free | read_enable
                | read_done),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  mvv_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (write_enable),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  mvv_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (rst | load_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  mvv_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  mvv_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  mvv_clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (load_pending & ~block_direction),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  mvv_clock_gate u_backward_gate (
    .clk       (clk),
    .enable    (load_pending & block_direction),
    .scan_en   (scan_en),
    .gated_clk (backward_clk)
  );

  // Clear, read tracking and write state
  always_ff @(posedge control_clk) begin
    if (rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
      read_done     <= 1'b0;
      block_valid   <= 1'b0;
      pending_valid <= '0;
      write_target  <= '0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 8'd1;
      end
      if (clearing & (clear_address == 8'd255)) begin
        clearing <= 1'b0;
      end
      read_done   <= read_even | read_odd;
      block_valid <= write_enable | (block_valid & ~block_done);
      if (step) begin
        pending_valid[block_direction] <= load_pending;
      end
      if (load_write) begin
        write_target <= 4'd1 << {block_direction, next_word[0]};
      end else begin
        write_target <= write_target & read_hit;
      end
    end
  end

  // Held block
  // The last-column test is taken with the block, because a new set can arrive while the block
  // still waits to flush a pending word.
  always_ff @(posedge block_clk) begin
    block_direction <= write_direction;
    block_x         <= write_x;
    block_last      <= write_x == cfg_width - 10'd1;
    block_entry     <= {write_y, write_vector};
  end

  // Pending even columns
  always_ff @(posedge forward_clk) begin
    forward_word  <= block_x[9:1];
    forward_entry <= block_entry;
  end

  always_ff @(posedge backward_clk) begin
    backward_word  <= block_x[9:1];
    backward_entry <= block_entry;
  end

  // Write register
  always_ff @(posedge write_clk) begin
    write_address <= next_word[8:1];
    write_data    <= {next_odd, next_even};
  end

  // Macros
  logic [3:0][63:0] read_data;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic       write_now;
    logic [7:0] address;

    assign write_now = write_target[m] & ~read_hit[m];

    always_comb begin
      if (read_hit[m]) begin
        address = (m % 2 == 0) ? read_address_even : read_address_odd;
      end else if (clearing) begin
        address = clear_address;
      end else begin
        address = write_address;
      end
    end

    mvv_sram_256x64 u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (clearing | read_hit[m] | write_target[m]),
      .write_enable (clearing | write_now),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[m])
    );
  end

  // Above and above-right
  // The four 32-bit halves of a direction's macro pair are numbered by x[1:0], so above is
  // half {d, x[1:0]} and above-right the next half round the pair. read_select is one-hot in
  // {d, x[1:0]} and picks both straight from the macro outputs.
  always_ff @(posedge select_clk) begin
    read_select <= 8'd1 << {read_direction, read_x[1:0]};
  end

  logic [31:0] half [8];
  logic [31:0] above_next;
  logic [31:0] above_right_next;

  for (genvar m = 0; m < 4; m++) begin : g_half
    assign half[2 * m]     = read_data[m][31:0];
    assign half[2 * m + 1] = read_data[m][63:32];
  end

  always_comb begin
    above_next       = '0;
    above_right_next = '0;
    for (int s = 0; s < 8; s++) begin
      if (read_select[s]) begin
        above_next       = above_next | half[s];
        above_right_next = above_right_next | half[(s & 4) | ((s + 1) & 3)];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    lb_above       <= above_next;
    lb_above_right <= above_right_next;
  end

  assign lb_ready = ~clearing;

endmodule
