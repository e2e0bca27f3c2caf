module mlsd_top_scheduler (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       taps_stored,
  output logic       block_release,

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

  // windows from a block's slot start to the start of its output, above the
  // latest traceback end of about 1,380 cycles
  localparam int RELEASE_WINDOWS = 44;

  logic [9:0] frame;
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
  logic       history_clk;
  logic [RELEASE_WINDOWS-1:0] history;
  logic [5:0] window_entry;

  logic [4:0] read_slot_q;
  logic [4:0] read_offset_q;
  logic       read_valid_q2;
  logic [6:0] read_base_q2;
  logic [4:0] read_slot_q2;
  logic [4:0] read_offset_q2;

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

  // seen one cycle late, which only delays a block that is stored just
  // before a window starts
  always_ff @(posedge clk) begin
    if (rst) begin
      block_ready <= 1'b0;
    end else begin
      block_ready <= (stored_count != assign_count);
    end
  end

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

  // output release of each block a fixed time after its start
  mlsd_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (window_start || rst),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (rst) begin
      history <= '0;
    end else begin
      history <= {history[RELEASE_WINDOWS-2:0], block_ready};
    end
  end

  assign block_release = window_start && history[RELEASE_WINDOWS-1];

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

  always_ff @(posedge clk) begin
    read_base_q2 <= slot_base[read_slot_q];
    read_slot_q2 <= read_slot_q;
    if (rst) begin
      read_valid_q2 <= 1'b0;
      read_offset_q2 <= '0;
    end else begin
      read_valid_q2 <= slot_valid[read_slot_q];
      read_offset_q2 <= read_offset_q;
    end
  end

  assign read_enable = read_valid_q2;
  assign read_bank = read_offset_q2[1:0];
  assign read_row = {read_base_q2, 1'b0} + {5'd0, read_offset_q2[4:2]};
  assign read_sel = read_valid_q2 ? (8'd1 << read_slot_q2[2:0]) : 8'd0;
  assign read_slot = read_slot_q2[4:3];
  assign read_first = (read_offset_q2 == 5'd0);
  assign block_read_done = read_valid_q2 && (read_offset_q2 == 5'd31);

  // tap words follow word 0 of the block by one to four cycles
  assign tap_read = window_taken && (offset >= 5'd3) && (offset <= 5'd6);
  assign tap_entry = window_entry;
  assign tap_word = offset[1:0] - 2'd3;
  assign tap_sel = 8'd1 << window[2:0];
  assign tap_slot = window[4:3];

endmodule
