// Four-entry output queue in front of the vector port: the output register and a three-slot
// ring behind it. The output register reloads in the cycle of a transfer, from the oldest slot
// or straight from the push, so vectors can leave back to back. A second pass reserves an entry
// at its grant, which keeps reservations plus held vectors at four or fewer, so a push never
// stalls.
module mvv_outq (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        reserve,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        vp_ready,

  output logic        can_reserve,
  output logic        vp_valid_q,
  output logic [63:0] vp_data,
  output logic        sent,
  output logic        empty
);

  logic             output_valid;
  logic [63:0]      output_data;
  logic [2:0][63:0] slot;
  logic [1:0]       slot_count;
  logic [2:0]       write_slot;
  logic [2:0]       read_slot;
  logic [3:0]       source;
  logic [2:0]       committed;
  logic             sent_q;

  // Transfer and queue moves
  // vp_ready comes straight from the port, so it only reaches these few terms and the gate
  // enables, never a data select.
  logic pop;
  logic slots_held;
  logic output_free;
  logic load_output;
  logic to_slot;
  logic from_slot;

  assign pop         = output_valid & vp_ready & ~rst;
  assign slots_held  = slot_count != 2'd0;
  assign output_free = ~output_valid | pop;
  assign load_output = output_free & (slots_held | push);
  assign to_slot     = push & (slots_held | ~output_free);
  assign from_slot   = load_output & slots_held;

  // Control state
  logic [1:0] slot_count_next;
  logic [2:0] read_slot_next;

  assign slot_count_next = slot_count + {1'b0, to_slot} - {1'b0, from_slot};
  assign read_slot_next  = from_slot ? {read_slot[1:0], read_slot[2]} : read_slot;

  // The control flops run on the free clock. reserve and pop arrive late in
  // the cycle from the surface and vector ports, too late for a clock-gate
  // enable. The 64-bit entries stay gated.

  // source is one-hot: bits 0 to 2 pick a slot for the next output load, bit 3 the push.
  // It is its own register so the 64-bit select fanout starts at a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      slot_count   <= '0;
      write_slot   <= 3'b001;
      read_slot    <= 3'b001;
      source       <= 4'b1000;
      committed    <= '0;
      sent_q       <= 1'b0;
    end else begin
      output_valid <= load_output | (output_valid & ~pop);
      slot_count   <= slot_count_next;
      read_slot    <= read_slot_next;
      source       <= (slot_count_next != 2'd0) ? {1'b0, read_slot_next} : 4'b1000;
      committed    <= committed + {2'd0, reserve} - {2'd0, pop};
      sent_q       <= pop;
      if (to_slot) begin
        write_slot <= {write_slot[1:0], write_slot[2]};
      end
    end
  end

  // Slots
  for (genvar k = 0; k < 3; k++) begin : g_slot
    logic slot_clk;

    mvv_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (to_slot & write_slot[k]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot[k] <= push_data;
    end
  end

  // Output register
  logic        output_clk;
  logic [63:0] output_next;

  mvv_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_output),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  assign output_next = ({64{source[0]}} & slot[0]) | ({64{source[1]}} & slot[1]) |
                       ({64{source[2]}} & slot[2]) | ({64{source[3]}} & push_data);

  always_ff @(posedge output_clk) begin
    output_data <= output_next;
  end

  assign can_reserve = ~committed[2];
  assign vp_valid_q  = output_valid;
  assign vp_data     = output_data;
  // The transfer is reported a cycle late, from a flop beside the vector pins, so that
  // vp_ready never crosses the die to the vector counter.
  assign sent        = sent_q;
  assign empty       = ~output_valid;

endmodule
