module mlsd_tile_schedule
  import mlsd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  take,
  input  logic                  first,
  input  logic [SLOT_WIDTH-1:0] slot,
  output logic [SLOT_WIDTH-1:0] head,
  output logic                  copy,
  output logic                  start,
  output logic [SLOT_WIDTH-1:0] pending_slot
);

  logic       pending;
  logic [5:0] timer;

  // the word is seen one cycle after it was on the pins, where the head slot was 0
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      pending <= 1'b0;
    end else if (take && first) begin
      head <= 2'd2;
      pending <= 1'b1;
    end else begin
      head <= head + 2'd1;
      if (start) begin
        pending <= 1'b0;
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
  assign start = pending && (timer == 6'(WINDOW) + 6'(pending_slot));
  assign copy = pending && (timer == 6'(WINDOW - 1) + 6'(pending_slot));

endmodule
