module mlsd_top_reorder (
  input  logic             clk,
  input  logic             rst,

  input  logic [7:0]       trace_begin,
  output logic [4:0]       trace_sequence,
  input  logic             block_release,

  input  logic [7:0]       request,
  input  logic [7:0]       request_bank,
  input  logic [7:0][6:0]  request_address,
  input  logic [7:0][63:0] request_data,
  output logic [7:0]       grant,

  output logic [1:0]       bank_enable,
  output logic [1:0]       bank_write,
  output logic [1:0][6:0]  bank_address,
  output logic [1:0][63:0] bank_write_data,
  input  logic [1:0][63:0] bank_read_data,

  output logic             dec_valid,
  output logic [15:0]      dec_data
);

  logic [1:0][7:0]  bank_grant;
  logic [1:0][7:0]  write_lane;
  logic [1:0]       bank_taken;
  logic [1:0][6:0]  grant_address;
  logic [1:0][63:0] grant_data;

  logic [31:0] complete;
  logic [31:0] complete_set;
  logic        block_complete;
  logic [5:0]  released;
  logic [4:0]  out_block;
  logic [2:0]  out_word;
  logic [1:0]  out_phase;
  logic        out_active;
  logic        out_start;
  logic        out_read;
  logic        read_command;
  logic [6:0]  read_address;
  logic        read_bank;
  logic        read_d1;
  logic        read_d2;
  logic        read_bank_d1;
  logic        read_bank_d2;
  logic [63:0] row;
  logic [2:0]  row_left;

  // tracebacks start in block order
  always_ff @(posedge clk) begin
    if (rst) begin
      trace_sequence <= '0;
    end else if (trace_begin != 8'd0) begin
      trace_sequence <= trace_sequence + 5'd1;
    end
  end

  // a block is complete once its word 0, the last one traced, is written
  always_comb begin
    complete_set = '0;
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_write[bank] && (bank_address[bank][2:0] == 3'd0)) begin
        complete_set[{bank_address[bank][6:3], bank[0]}] = 1'b1;
      end
    end
  end

  // output, one block per release, one row every four cycles
  // a block starts at its release from the scheduler, not at its completion,
  // so that the output keeps the period of the input whatever the traceback
  // stalls were. the completion flag is a cycle old, which is safe because a
  // start never follows a read directly.
  assign out_start = !out_active && !read_command && (released != 6'd0) && block_complete;
  assign out_read = out_start || (out_active && (out_phase == 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= '0;
      block_complete <= 1'b0;
      released <= '0;
      out_block <= '0;
      out_word <= '0;
      out_phase <= '0;
      out_active <= 1'b0;
    end else begin
      block_complete <= complete[out_block];
      complete <= (complete | complete_set) & ~((out_read && (out_word == 3'd5)) ? (32'd1 << out_block) : 32'd0);
      released <= released + {5'd0, block_release} - {5'd0, out_start};
      out_phase <= out_read ? 2'd0 : out_phase + 2'd1;
      if (out_read) begin
        if (out_word == 3'd5) begin
          out_active <= 1'b0;
          out_word <= '0;
          out_block <= out_block + 5'd1;
        end else begin
          out_active <= 1'b1;
          out_word <= out_word + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {out_block[4:1], out_word};
    read_bank <= out_block[0];
    if (rst) begin
      read_command <= 1'b0;
    end else begin
      read_command <= out_read;
    end
  end

  // lane writes, lowest lane first, chosen a cycle ahead of the port and
  // never on the bank that the output reads then
  always_comb begin
    bank_grant = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int lane = 7; lane >= 0; lane--) begin
        if (request[lane] && !grant[lane] && (request_bank[lane] == bank[0]) && !(out_read && (out_block[0] == bank[0]))) begin
          bank_grant[bank] = 8'd1 << lane;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_lane <= '0;
    end else begin
      write_lane <= bank_grant;
    end
  end

  always_comb begin
    grant_address = '0;
    grant_data = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (write_lane[bank][lane]) begin
          grant_address[bank] = request_address[lane];
          grant_data[bank] = request_data[lane];
        end
      end
    end
  end

  assign grant = write_lane[0] | write_lane[1];
  assign bank_taken[0] = (write_lane[0] != 8'd0);
  assign bank_taken[1] = (write_lane[1] != 8'd0);

  // bank ports
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        bank_address[bank] <= '0;
      end else begin
        bank_enable[bank] <= bank_taken[bank] || (read_command && (read_bank == bank));
        bank_write[bank] <= bank_taken[bank];
        if (bank_taken[bank]) begin
          bank_address[bank] <= grant_address[bank];
        end else if (read_command && (read_bank == bank)) begin
          bank_address[bank] <= read_address;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (bank_taken[bank]) begin
        bank_write_data[bank] <= grant_data[bank];
      end
    end
  end

  // row register and output port
  always_ff @(posedge clk) begin
    read_bank_d1 <= read_bank;
    read_bank_d2 <= read_bank_d1;
    if (rst) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      read_d1 <= read_command;
      read_d2 <= read_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_d2) begin
      row <= bank_read_data[read_bank_d2];
    end else if (row_left != 3'd0) begin
      row <= {16'd0, row[63:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_left <= '0;
      dec_valid <= 1'b0;
      dec_data <= '0;
    end else begin
      if (read_d2) begin
        row_left <= 3'd4;
      end else if (row_left != 3'd0) begin
        row_left <= row_left - 3'd1;
      end
      dec_valid <= (row_left != 3'd0);
      if (row_left != 3'd0) begin
        dec_data <= row[15:0];
      end
    end
  end

endmodule
