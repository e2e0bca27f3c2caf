module mlsd_tile_schedule
  import mlsd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  take,
  input  logic                  first,
  input  logic [SLOT_WIDTH-1:0] slot,
  output logic [SLOTS-1:0]      head,
  output logic                  copy,
  output logic                  start,
  output logic [SLOT_WIDTH-1:0] pending_slot
);

  logic       pending;
  logic [5:0] timer;

  // The head slot is one-hot, to select the active set without a decoder. The word is
  // seen one cycle after it was on the pins, where the head slot was 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= SLOTS'(1);
      pending <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= copy;
      if (take && first) begin
        head <= SLOTS'(4);
        pending <= 1'b1;
      end else begin
        head <= {head[SLOTS-2:0], head[SLOTS-1]};
        if (copy) begin
          pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && first) begin
      timer <= 6'd2;
      pending_slot <= slot;
    end else begin
      timer <= timer + 6'd1;
    end
  end

  // step 0 of slot j reads the active set in head cycle 32 + j, so the copy goes one cycle earlier
  assign copy = pending && (timer == 6'(WINDOW - 1) + 6'(pending_slot));

endmodule
