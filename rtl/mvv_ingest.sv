// Surface port, row framing and the two surface banks.
// An accepted row passes the edge register and the lane register, which drives the row stream and
// writes the row into bank id[0] of its surface two cycles after acceptance. Complete surfaces are
// granted a second pass in id order, and the bank is read back from three cycles after the grant.
// Reads have priority, so sp_ready_q drops one cycle ahead whenever the next row would be written
// into a read window of its bank.
module mvv_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [255:0] sp_data,
  input  logic [63:0]  sp_hdr,
  input  logic         sp_sof,
  input  logic         sp_valid,
  input  logic         core_ready,
  input  logic         cfg_pending,
  input  logic [9:0]   cfg_width,
  input  logic [9:0]   cfg_height,
  input  logic         outq_can_reserve,
  input  logic         retire,
  output logic         sp_ready_q,
  output logic         outq_reserve,
  output logic         drained,
  output logic         frame_error,
  output logic         header_error,
  output logic         row_valid,
  output logic [2:0]   row_index,
  output logic [3:0]   row_id,
  output logic [255:0] row_data,
  output logic         hdr_valid,
  output logic [3:0]   hdr_id,
  output logic [63:0]  hdr_data,
  output logic         grant,
  output logic [3:0]   grant_id,
  output logic         rb_valid,
  output logic [2:0]   rb_index,
  output logic [3:0]   rb_id,
  output logic [255:0] rb_data
);

  // framing state
  logic [2:0] expect_row;
  logic       synced;
  logic [3:0] surface_id;
  logic [4:0] in_flight;
  logic [4:0] unread;
  logic [3:0] since_grant;

  logic in_surface;
  logic expect_last;
  logic accept;
  logic start;
  logic complete;
  logic keep;
  logic drop;

  assign in_surface = |expect_row;
  assign expect_last = &expect_row;
  assign accept = sp_valid & sp_ready_q & ~rst;
  assign start = accept & sp_sof & ~in_surface;
  assign complete = accept & ~sp_sof & expect_last;
  assign keep = accept & (sp_sof | in_surface);
  assign drop = accept & ~sp_sof & ~in_surface;

  // second-pass grant
  // grant_id names the oldest complete surface that has not been passed over yet. It stays on a
  // granted surface for seven cycles, until the earliest next grant, so the units behind us can
  // still read the context at grant_id on p2_load. unread counts the same surfaces.
  logic spacing_done;
  logic advance;

  assign spacing_done = since_grant[3];
  assign advance = since_grant == 4'd7;
  assign grant = outq_can_reserve & spacing_done & (unread != 5'd0 | complete) & ~rst;
  assign outq_reserve = grant;

  // ready for the next cycle
  // A row accepted next cycle is written three cycles from now. Its bank is read then if a grant
  // was made in the last seven cycles or is made now, and either grant reads the bank of grant_id.
  logic next_bank;
  logic next_row_zero;
  logic read_busy;
  logic bank_conflict;
  logic flight_full;
  logic ready_next;

  assign next_bank = surface_id[0] ^ complete;
  assign next_row_zero = complete | (~in_surface & ~(accept & sp_sof));
  assign read_busy = grant | ~spacing_done;
  assign bank_conflict = read_busy & (grant_id[0] == next_bank);
  assign flight_full = (in_flight == 5'd16) & ~retire;
  assign ready_next = core_ready & ~bank_conflict & ~(next_row_zero & (cfg_pending | flight_full));

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_row <= 3'd0;
      synced <= 1'b0;
      surface_id <= 4'd0;
      in_flight <= 5'd0;
      unread <= 5'd0;
      grant_id <= 4'd0;
      since_grant <= 4'd8;
      sp_ready_q <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (accept & sp_sof) begin
        expect_row <= 3'd1;
      end else if (keep) begin
        expect_row <= expect_row + 3'd1;
      end

      synced <= synced | (accept & sp_sof);
      surface_id <= surface_id + {3'd0, complete};
      in_flight <= in_flight + {4'd0, start} - {4'd0, retire};
      unread <= unread + {4'd0, complete} - {4'd0, advance};
      grant_id <= grant_id + {3'd0, advance};

      if (grant) begin
        since_grant <= 4'd1;
      end else if (!spacing_done) begin
        since_grant <= since_grant + 4'd1;
      end

      sp_ready_q <= ready_next;
      frame_error <= (accept & sp_sof & in_surface) | (drop & synced);
    end
  end

  assign drained = in_flight == 5'd0;

  // edge register
  logic         edge_enable;
  logic         edge_clock;
  logic         edge_valid;
  logic         edge_keep;
  logic         edge_sof;
  logic [2:0]   edge_index;
  logic [3:0]   edge_id;
  logic [255:0] edge_data;
  logic [63:0]  edge_hdr;

  assign edge_enable = accept | edge_valid | rst;

  mvv_clock_gate edge_gate (
    .clk       (clk),
    .enable    (edge_enable),
    .scan_en   (scan_en),
    .gated_clk (edge_clock)
  );

  always_ff @(posedge edge_clock) begin
    if (rst) begin
      edge_valid <= 1'b0;
      edge_keep <= 1'b0;
    end else begin
      edge_valid <= accept;
      edge_keep <= keep;
    end
    edge_sof <= sp_sof;
    edge_index <= sp_sof ? 3'd0 : expect_row;
    edge_id <= surface_id;
    edge_data <= sp_data;
    edge_hdr <= sp_hdr;
  end

  // header check
  logic outside;

  assign outside = (edge_hdr[9:0] >= cfg_width) | (edge_hdr[19:10] >= cfg_height);

  always_ff @(posedge clk) begin
    if (rst) begin
      header_error <= 1'b0;
    end else begin
      header_error <= edge_valid & edge_sof & outside;
    end
  end

  // lane register
  logic         lane_enable;
  logic         lane_clock;
  logic [63:0]  lane_hdr;

  assign lane_enable = edge_keep | row_valid | rst;

  mvv_clock_gate lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= edge_keep;
    end
    row_index <= edge_index;
    row_id <= edge_id;
    row_data <= edge_data;
    lane_hdr <= edge_hdr;
  end

  assign hdr_valid = row_valid & (row_index == 3'd0);
  assign hdr_id = row_id;
  assign hdr_data = lane_hdr;

  // read sequence
  logic       grant_delayed;
  logic       grant_delayed_twice;
  logic       read_active;
  logic [2:0] read_row;
  logic [3:0] read_id;
  logic       out_valid;
  logic [2:0] out_index;
  logic [3:0] out_id;
  logic [15:0] out_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_delayed <= 1'b0;
      grant_delayed_twice <= 1'b0;
      read_active <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      grant_delayed <= grant;
      grant_delayed_twice <= grant_delayed;
      if (grant_delayed_twice) begin
        read_active <= 1'b1;
      end else if (read_row == 3'd7) begin
        read_active <= 1'b0;
      end
      out_valid <= read_active;
    end

    if (grant_delayed_twice) begin
      read_row <= 3'd0;
      read_id <= grant_id;
    end else if (read_active) begin
      read_row <= read_row + 3'd1;
    end

    out_index <= read_row;
    out_id <= read_id;
  end

  // The bank select is kept as one flop per lane, because a single flop cannot drive the 512
  // mux inputs of the readback register within a cycle.
  for (genvar lane = 0; lane < 16; lane++) begin : select_copy
    (* keep *)
    always_ff @(posedge clk) begin
      out_bank[lane] <= read_id[0];
    end
  end

  // surface banks
  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic [255:0] bank_data [2];

  assign write_address = {row_id[3:1], row_index};
  assign read_address = {read_id[3:1], read_row};

  for (genvar b = 0; b < 2; b++) begin : bank
    assign bank_write[b] = row_valid & (row_id[0] == 1'(b));
    assign bank_read[b] = read_active & (read_id[0] == 1'(b));

    mvv_sram_64x256 sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (bank_write[b] | bank_read[b]),
      .write_enable (bank_write[b]),
      .address      (bank_write[b] ? write_address : read_address),
      .write_data   (row_data),
      .read_data    (bank_data[b])
    );
  end

  // The writer must never meet a read on its bank.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((bank_write & bank_read) == 2'b00);
    end
  end

  // readback register
  logic readback_enable;
  logic readback_clock;

  assign readback_enable = out_valid | rb_valid | rst;

  mvv_clock_gate readback_gate (
    .clk       (clk),
    .enable    (readback_enable),
    .scan_en   (scan_en),
    .gated_clk (readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    if (rst) begin
      rb_valid <= 1'b0;
    end else begin
      rb_valid <= out_valid;
    end
    rb_index <= out_index;
    rb_id <= out_id;
    for (int lane = 0; lane < 16; lane++) begin
      rb_data[16 * lane +: 16] <= out_bank[lane] ? bank_data[1][16 * lane +: 16] : bank_data[0][16 * lane +: 16];
    end
  end

endmodule
