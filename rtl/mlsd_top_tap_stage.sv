module mlsd_top_tap_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         tap_valid,
  input  logic [1:0]   tap_word,
  input  logic [59:0]  tap_data,

  input  logic         block_arrived,
  input  logic [3:0]   shift,
  output logic         taps_stored,
  output logic [7:0]   discard_count,
  output logic [15:0]  next_block,

  input  logic         read_request,
  input  logic [5:0]   read_entry,
  input  logic [1:0]   read_word,
  input  logic [7:0]   read_sel,
  input  logic [1:0]   read_slot,

  output logic         ring_enable,
  output logic         ring_write,
  output logic [5:0]   ring_address,
  output logic [255:0] ring_write_data,
  input  logic [255:0] ring_read_data,

  output logic [63:0]  bus_data,
  output logic [7:0]   bus_sel,
  output logic [1:0]   bus_slot,
  output logic [1:0]   bus_word
);

  logic        tap_valid_q;
  logic [1:0]  tap_word_q;
  logic [59:0] tap_data_q;

  logic [2:0]  staged_clk;
  logic [59:0] staged0;
  logic [59:0] staged1;
  logic [59:0] staged2;
  logic [2:0]  present;
  logic             set_end;
  logic             commit;

  logic         current_clk;
  logic [239:0] current;

  logic         pending_clk;
  logic [239:0] pending_set;
  logic [3:0]   pending_shift;
  logic [5:0]   pending_entry;
  logic         pending_valid;
  logic [15:0]  arrival_count;

  logic [1:0]  word_d1;
  logic [1:0]  word_d2;
  logic [7:0]  sel_d1;
  logic [7:0]  sel_d2;
  logic [1:0]  slot_d1;
  logic [1:0]  slot_d2;

  // port registers
  always_ff @(posedge clk) begin
    tap_word_q <= tap_word;
    tap_data_q <= tap_data;
    if (rst) begin
      tap_valid_q <= 1'b0;
    end else begin
      tap_valid_q <= tap_valid;
    end
  end

  // staging words 0 to 2
  mlsd_clock_gate u_staged0_gate (
    .clk       (clk),
    .enable    ((tap_valid_q && (tap_word_q == 2'd0)) || rst),
    .scan_en   (scan_en),
    .gated_clk (staged_clk[0])
  );

  mlsd_clock_gate u_staged1_gate (
    .clk       (clk),
    .enable    ((tap_valid_q && (tap_word_q == 2'd1)) || rst),
    .scan_en   (scan_en),
    .gated_clk (staged_clk[1])
  );

  mlsd_clock_gate u_staged2_gate (
    .clk       (clk),
    .enable    ((tap_valid_q && (tap_word_q == 2'd2)) || rst),
    .scan_en   (scan_en),
    .gated_clk (staged_clk[2])
  );

  always_ff @(posedge staged_clk[0]) begin
    staged0 <= tap_data_q;
  end

  always_ff @(posedge staged_clk[1]) begin
    staged1 <= tap_data_q;
  end

  always_ff @(posedge staged_clk[2]) begin
    staged2 <= tap_data_q;
  end

  // presence mask and commit
  assign set_end = tap_valid_q && (tap_word_q == 2'd3);
  assign commit = set_end && (present == 3'b111);

  always_ff @(posedge clk) begin
    if (rst || set_end) begin
      present <= '0;
    end else if (tap_valid_q) begin
      present[tap_word_q] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_count <= '0;
    end else if (set_end && !commit && (discard_count != 8'hff)) begin
      discard_count <= discard_count + 8'd1;
    end
  end

  // current set
  mlsd_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (commit || rst),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (rst) begin
      current <= '0;
    end else begin
      current <= {tap_data_q, staged2, staged1, staged0};
    end
  end

  // pending set of the block that arrives
  // a commit in the arrival cycle is seen by the next block only, because
  // the pending register takes the current set from before that edge.
  mlsd_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (block_arrived || rst),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_set <= current;
    pending_shift <= shift;
    pending_entry <= arrival_count[5:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_count <= '0;
    end else if (block_arrived) begin
      arrival_count <= arrival_count + 16'd1;
    end
  end

  assign next_block = arrival_count;

  // ring port, reads of the scheduler first
  assign taps_stored = pending_valid && !read_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (block_arrived) begin
      pending_valid <= 1'b1;
    end else if (taps_stored) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_enable <= 1'b0;
      ring_write <= 1'b0;
      ring_address <= '0;
    end else begin
      ring_enable <= read_request || pending_valid;
      ring_write <= taps_stored;
      if (read_request) begin
        ring_address <= read_entry;
      end else if (pending_valid) begin
        ring_address <= pending_entry;
      end
    end
  end

  assign ring_write_data = {
    4'd0, pending_set[239:180],
    4'd0, pending_set[179:120],
    4'd0, pending_set[119:60],
    pending_shift, pending_set[59:0]
  };

  // tap bus
  always_ff @(posedge clk) begin
    word_d1 <= read_word;
    word_d2 <= word_d1;
    bus_word <= word_d2;
    slot_d1 <= read_slot;
    slot_d2 <= slot_d1;
    bus_slot <= slot_d2;
    bus_data <= ring_read_data[64 * word_d2 +: 64];
    if (rst) begin
      sel_d1 <= '0;
      sel_d2 <= '0;
      bus_sel <= '0;
    end else begin
      sel_d1 <= read_request ? read_sel : 8'd0;
      sel_d2 <= sel_d1;
      bus_sel <= sel_d2;
    end
  end

endmodule
