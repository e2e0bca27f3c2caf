module mlsd_top_scheduler (
  input  logic       clk,
  input  logic       rst,

  input  logic       taps_stored,
  output logic [9:0] frame,

  output logic       read_enable,
  output logic [1:0] read_bank,
  output logic [7:0] read_row,
  output logic [7:0] read_sel,
  output logic [1:0] read_slot,
  output logic       read_first,
  output logic       block_read_done,

  output logic       tap_read,
  output logic [5:0] tap_entry,
  output logic [1:0] tap_word,
  output logic [7:0] tap_sel,
  output logic [1:0] tap_slot
);

  logic [4:0] window;
  logic [4:0] offset;
  logic       window_start;

  logic [5:0] stored_count;
  logic [5:0] assign_count;
  logic [6:0] base_pointer;
  logic       block_ready;

  logic [31:0]      slot_valid;
  logic [6:0]       slot_base [32];

  logic       window_taken;
  logic [5:0] window_entry;

  logic [4:0] read_slot_q;
  logic [4:0] read_offset_q;
  logic [6:0] read_base;

  assign window = frame[9:5];
  assign offset = frame[4:0];
  assign window_start = (offset == 5'd0);

  // frame counter
  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= '0;
    end else begin
      frame <= frame + 10'd1;
    end
  end

  // blocks whose taps are in the ring
  always_ff @(posedge clk) begin
    if (rst) begin
      stored_count <= '0;
    end else if (taps_stored) begin
      stored_count <= stored_count + 6'd1;
    end
  end

  assign block_ready = (stored_count != assign_count);

  // slot assignment at the window start
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      assign_count <= '0;
      base_pointer <= '0;
      window_taken <= 1'b0;
      window_entry <= '0;
    end else if (window_start) begin
      slot_valid[window] <= block_ready;
      window_taken <= block_ready;
      window_entry <= assign_count;
      if (block_ready) begin
        assign_count <= assign_count + 6'd1;
        base_pointer <= base_pointer + 7'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_start && block_ready) begin
      slot_base[window] <= base_pointer;
    end
  end

  // sample read: word i of the slot that started i windows earlier
  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot_q <= '0;
      read_offset_q <= '0;
    end else begin
      read_slot_q <= window - offset;
      read_offset_q <= offset;
    end
  end

  assign read_base = slot_base[read_slot_q];
  assign read_enable = slot_valid[read_slot_q];
  assign read_bank = read_offset_q[1:0];
  assign read_row = {read_base, 1'b0} + {5'd0, read_offset_q[4:2]};
  assign read_sel = read_enable ? (8'd1 << read_slot_q[2:0]) : 8'd0;
  assign read_slot = read_slot_q[4:3];
  assign read_first = (read_offset_q == 5'd0);
  assign block_read_done = read_enable && (read_offset_q == 5'd31);

  // tap words follow word 0 of the block by one to four cycles
  assign tap_read = window_taken && (offset >= 5'd2) && (offset <= 5'd5);
  assign tap_entry = window_entry;
  assign tap_word = offset[1:0] - 2'd2;
  assign tap_sel = 8'd1 << window[2:0];
  assign tap_slot = window[4:3];

endmodule
