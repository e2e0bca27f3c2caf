module mlsd_top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        ring_in,
  input  logic        ring_en,
  input  logic        ring_upd,
  output logic        ring_out,

  output logic        image_request,
  output logic [3:0]  image_data,
  input  logic        image_acknowledge,

  input  logic        status_request,
  input  logic [31:0] status_data,
  output logic        status_acknowledge
);

  logic        ring_in_q;
  logic        ring_en_q;
  logic        ring_upd_q;

  logic [35:0] chain;
  logic [31:0] status_copy;
  logic [3:0]  update;
  logic        update_pending;

  logic        image_acknowledge_sync;
  logic        image_ready;
  logic        image_idle;
  logic        status_request_sync;

  // port registers
  always_ff @(posedge ring_clk) begin
    ring_in_q <= ring_in;
    if (ring_rst) begin
      ring_en_q <= 1'b0;
      ring_upd_q <= 1'b0;
    end else begin
      ring_en_q <= ring_en;
      ring_upd_q <= ring_upd;
    end
  end

  // shift chain, bit 0 drives ring_out
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      chain <= '0;
    end else if (ring_en_q) begin
      chain <= {ring_in_q, chain[35:1]};
    end else begin
      chain[35:4] <= status_copy;
    end
  end

  assign ring_out = chain[0];

  // update register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      update <= '0;
    end else if (ring_upd_q && !ring_en_q) begin
      update <= chain[3:0];
    end
  end

  // image to the core
  mlsd_sync u_image_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (image_acknowledge),
    .data_out (image_acknowledge_sync)
  );

  assign image_idle = image_ready && !image_request && !image_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      image_ready <= 1'b0;
      image_request <= 1'b0;
      update_pending <= 1'b0;
    end else begin
      if (!image_acknowledge_sync) begin
        image_ready <= 1'b1;
      end
      if (ring_upd_q && !ring_en_q) begin
        update_pending <= 1'b1;
      end else if (image_idle) begin
        update_pending <= 1'b0;
      end
      if (image_request && image_acknowledge_sync) begin
        image_request <= 1'b0;
      end else if (image_idle && update_pending) begin
        image_request <= 1'b1;
      end
    end
  end

  // held image data
  // it has no reset, because the core may still be taking it for a few
  // cycles after a ring reset has dropped the request.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst && image_idle && update_pending) begin
      image_data <= update;
    end
  end

  // status from the core
  mlsd_sync u_status_request_sync (
    .clk      (ring_clk),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  // the copy outlives both resets, so a status read after a ring reset
  // still sees the core's counts
  always_ff @(posedge ring_clk) begin
    if (status_request_sync && !status_acknowledge) begin
      status_copy <= status_data;
    end
  end

endmodule
