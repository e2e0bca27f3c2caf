module mlsd_top_config (
  input  logic        clk,
  input  logic        rst,

  input  logic        image_request,
  input  logic [3:0]  image_data,
  output logic        image_acknowledge,
  output logic [3:0]  shift,

  output logic        status_request,
  output logic [31:0] status_data,
  input  logic        status_acknowledge,

  input  logic [7:0]  drop_count,
  input  logic [7:0]  discard_count,
  input  logic [15:0] next_block
);

  logic        image_request_sync;
  logic        status_acknowledge_sync;
  logic        status_ready;
  logic        image_taken;
  logic [15:0] image_block;

  mlsd_sync u_image_request_sync (
    .clk      (clk),
    .data_in  (image_request),
    .data_out (image_request_sync)
  );

  mlsd_sync u_status_acknowledge_sync (
    .clk      (clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_sync)
  );

  // image from the ring
  // the block count is read in the cycle after the new shift lands, when it
  // already includes a block that arrived with the old shift.
  always_ff @(posedge clk) begin
    if (rst) begin
      image_acknowledge <= 1'b0;
      image_taken <= 1'b0;
      shift <= '0;
      image_block <= '0;
    end else begin
      image_acknowledge <= image_request_sync;
      image_taken <= image_request_sync && !image_acknowledge;
      if (image_request_sync && !image_acknowledge) begin
        shift <= image_data;
      end
      if (image_taken) begin
        image_block <= next_block;
      end
    end
  end

  // status to the ring
  // the requester waits for a low acknowledge after reset, because a core
  // reset can cut a transfer that the ring has already answered.
  always_ff @(posedge clk) begin
    if (rst) begin
      status_ready <= 1'b0;
      status_request <= 1'b0;
    end else begin
      if (!status_acknowledge_sync) begin
        status_ready <= 1'b1;
      end
      if (status_request && status_acknowledge_sync) begin
        status_request <= 1'b0;
      end else if (status_ready && !status_request && !status_acknowledge_sync) begin
        status_request <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && status_ready && !status_request && !status_acknowledge_sync) begin
      status_data <= {image_block, discard_count, drop_count};
    end
  end

endmodule
