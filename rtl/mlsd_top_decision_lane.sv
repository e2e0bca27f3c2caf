module mlsd_top_decision_lane
  import mlsd_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        lane_valid,
  input  logic        lane_last,
  input  logic [1:0]  lane_best,
  input  logic [7:0]  lane_bits,

  input  logic [4:0]  trace_sequence,
  output logic        trace_begin,

  output logic        memory_enable,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data,

  output logic        reorder_request,
  output logic        reorder_bank,
  output logic [6:0]  reorder_address,
  output logic [63:0] reorder_data,
  input  logic        reorder_grant
);

  // cycles from a window start to the lane register holding step 0 of its
  // block in tile 0, through the sample read, the tile and the capture
  localparam int CAPTURE_LATENCY = 5 + WARMUP + D_TILE + 1;
  localparam logic [2:0] FIRST_POSITION = 3'((64 - CAPTURE_LATENCY - 2 * LANE) % 8);

  logic       valid_q;
  logic       last_q;
  logic [1:0] best_q;
  logic [7:0] bits_q;

  logic [2:0] byte_position;
  logic [7:0] group;

  logic       start_pending;
  logic [1:0] start_best;
  logic [1:0] start_slot;
  logic [7:0] start_group;
  logic [4:0] start_sequence;

  logic       busy;
  logic       reads_pending;
  logic       deciding;
  logic       start;
  logic [1:0] slot;
  logic [4:0] sequence_number;
  logic [7:0] read_address;
  logic [6:0] reads_left;
  logic [2:0] credit;
  logic       read_issue;
  logic       read_d1;
  logic       read_d2;

  logic [3:0][15:0] fifo;
  logic [1:0]       fifo_write;
  logic [1:0]       fifo_read;
  logic [2:0]       fifo_count;
  logic             fifo_filled;
  logic [15:0]      fifo_head;

  logic [7:0] step;
  logic [1:0] state;
  logic [7:0] decision;
  logic       walk;
  logic       emit;
  logic       pop;

  logic [63:0] packer;
  logic        packer_full;
  logic [2:0]  packer_word;

  // lane register at the west edge of tile 0
  always_ff @(posedge clk) begin
    last_q <= lane_last;
    best_q <= lane_best;
    bits_q <= lane_bits;
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= lane_valid;
    end
  end

  // byte position 4 * (step mod 2) + local slot, counted from the frame start
  always_ff @(posedge clk) begin
    if (rst) begin
      byte_position <= FIRST_POSITION;
      group <= '0;
    end else begin
      byte_position <= byte_position + 3'd1;
      if (byte_position == 3'd7) begin
        group <= group + 8'd1;
      end
    end
  end

  // packing, the word is written in the cycle after its last byte; each byte lane has
  // its own constant select, so that every reader of the RTL keeps all eight lanes
  always_ff @(posedge clk) begin
    for (int position = 0; position < 8; position++) begin
      if (byte_position == 3'(position)) begin
        memory_write_data[8 * position +: 8] <= bits_q;
      end
    end
  end

  // step 255 starts a traceback once its word is written
  assign trace_begin = valid_q && last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
    end else if (trace_begin) begin
      start_pending <= 1'b1;
    end else if (start) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_begin) begin
      start_best <= best_q;
      start_slot <= byte_position[1:0];
      start_group <= group;
      start_sequence <= trace_sequence;
    end
  end

  assign start = start_pending && !busy && !packer_full && (byte_position == 3'd0);

  // decision memory reads, never in the write cycle
  assign read_issue = reads_pending && (credit != 3'd4) && (byte_position != 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
    end else begin
      memory_enable <= (byte_position == 3'd7) || read_issue;
      memory_write <= (byte_position == 3'd7);
      if (byte_position == 3'd7) begin
        memory_address <= group;
      end else if (read_issue) begin
        memory_address <= read_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      read_d1 <= read_issue;
      read_d2 <= read_d1;
    end
  end

  // steps 2p and 2p+1 of the slot, kept in a small queue
  always_ff @(posedge clk) begin
    if (read_d2) begin
      fifo[fifo_write] <= {memory_read_data[{1'b1, slot, 3'b000} +: 8], memory_read_data[{1'b0, slot, 3'b000} +: 8]};
    end
  end

  assign fifo_head = fifo[fifo_read];
  assign decision = step[0] ? fifo_head[15:8] : fifo_head[7:0];

  // walk back one step per cycle, stalled while a reorder word waits
  assign walk = busy && fifo_filled && !packer_full;
  assign emit = walk && deciding;
  assign pop = walk && !step[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      deciding <= 1'b0;
      reads_pending <= 1'b0;
      reads_left <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      fifo_filled <= 1'b0;
      credit <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        reads_pending <= 1'b1;
        reads_left <= 7'd111;
      end else begin
        if (walk && (step == 8'(WARMUP + DECIDED))) begin
          deciding <= 1'b1;
        end
        if (walk && (step == 8'(WARMUP))) begin
          busy <= 1'b0;
          deciding <= 1'b0;
        end
        if (read_issue) begin
          reads_left <= reads_left - 7'd1;
          if (reads_left == 7'd0) begin
            reads_pending <= 1'b0;
          end
        end
      end
      if (read_d2) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, read_d2} - {2'd0, pop};
      fifo_filled <= read_d2 || (fifo_count > 3'd1) || ((fifo_count == 3'd1) && !pop);
      credit <= credit + {2'd0, read_issue} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 8'd255;
      state <= start_best;
      slot <= start_slot;
      read_address <= start_group;
      sequence_number <= start_sequence;
    end else begin
      if (walk) begin
        step <= step - 8'd1;
        state <= decision[2 * state +: 2];
      end
      if (read_issue) begin
        read_address <= read_address - 8'd1;
      end
    end
  end

  // 32 symbols per reorder word, the earliest ends up in bits 1:0
  always_ff @(posedge clk) begin
    if (emit) begin
      packer <= {packer[61:0], state};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packer_full <= 1'b0;
    end else if (emit && (step[4:0] == 5'd0)) begin
      packer_full <= 1'b1;
    end else if (reorder_grant) begin
      packer_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      packer_word <= 3'd5;
    end else if (reorder_grant) begin
      packer_word <= packer_word - 3'd1;
    end
  end

  assign reorder_request = packer_full;
  assign reorder_bank = sequence_number[0];
  assign reorder_address = {sequence_number[4:1], packer_word};
  assign reorder_data = packer;

endmodule
