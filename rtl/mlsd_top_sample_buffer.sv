module mlsd_top_sample_buffer (
  input  logic             clk,
  input  logic             rst,

  input  logic             smp_valid,
  input  logic [63:0]      smp_data,

  input  logic             read_enable,
  input  logic [1:0]       read_bank,
  input  logic [7:0]       read_row,
  input  logic [7:0]       read_sel,
  input  logic [1:0]       read_slot,
  input  logic             read_first,
  input  logic             block_read_done,

  output logic             block_arrived,
  output logic [7:0]       drop_count,

  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][7:0]  bank_address,
  output logic [63:0]      bank_write_data,
  input  logic [3:0][63:0] bank_read_data,

  output logic [63:0]      bus_data,
  output logic [7:0]       bus_sel,
  output logic [1:0]       bus_slot,
  output logic             bus_first
);

  logic        smp_valid_q;
  logic [63:0] smp_data_q;

  logic [10:0] occupancy;
  logic        accept;
  logic [9:0]  write_pointer;
  logic [4:0]  words_to_arrival;
  logic        arrival_next;

  logic        hold_valid;
  logic [63:0] hold_data;
  logic [9:0]  hold_address;
  logic        write_go;
  logic [9:0]  write_address;
  logic [63:0] write_data;

  logic [1:0]  read_bank_d1;
  logic [1:0]  read_bank_d2;
  logic [7:0]  sel_d1;
  logic [7:0]  sel_d2;
  logic [1:0]  slot_d1;
  logic [1:0]  slot_d2;
  logic        first_d1;
  logic        first_d2;

  // port registers
  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
    if (rst) begin
      smp_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
    end
  end

  // a word is taken only while the block that last used its location is fully read
  assign accept = smp_valid_q && !occupancy[10];

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= '0;
      write_pointer <= '0;
      drop_count <= '0;
    end else begin
      occupancy <= occupancy + {10'd0, accept} - (block_read_done ? 11'd24 : 11'd0);
      if (accept) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (smp_valid_q && !accept && (drop_count != 8'hff)) begin
        drop_count <= drop_count + 8'd1;
      end
    end
  end

  // block k arrives with word 24k+31
  always_ff @(posedge clk) begin
    if (rst) begin
      words_to_arrival <= 5'd31;
      arrival_next <= 1'b0;
    end else if (accept) begin
      words_to_arrival <= arrival_next ? 5'd23 : words_to_arrival - 5'd1;
      arrival_next <= (words_to_arrival == 5'd1);
    end
  end

  assign block_arrived = accept && arrival_next;

  // hold register
  // once a word waits, every following word passes through the hold register
  // too, which keeps one write per cycle and never meets the bank being read.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (hold_valid) begin
      hold_valid <= accept;
    end else begin
      hold_valid <= accept && (write_pointer[1:0] == read_bank);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid || (write_pointer[1:0] == read_bank)) begin
      hold_data <= smp_data_q;
      hold_address <= write_pointer;
    end
  end

  assign write_go = hold_valid || (accept && (write_pointer[1:0] != read_bank));
  assign write_address = hold_valid ? hold_address : write_pointer;
  assign write_data = hold_valid ? hold_data : smp_data_q;

  // bank ports
  always_ff @(posedge clk) begin
    bank_write_data <= write_data;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        bank_address[bank] <= '0;
      end else begin
        bank_enable[bank] <= (read_enable && (read_bank == bank)) || (write_go && (write_address[1:0] == bank));
        bank_write[bank] <= write_go && (write_address[1:0] == bank);
        if (write_go && (write_address[1:0] == bank)) begin
          bank_address[bank] <= write_address[9:2];
        end else if (read_enable && (read_bank == bank)) begin
          bank_address[bank] <= read_row;
        end
      end
    end
  end

  // read data to the sample bus
  always_ff @(posedge clk) begin
    read_bank_d1 <= read_bank;
    read_bank_d2 <= read_bank_d1;
    slot_d1 <= read_slot;
    slot_d2 <= slot_d1;
    bus_slot <= slot_d2;
    bus_data <= bank_read_data[read_bank_d2];
    if (rst) begin
      sel_d1 <= '0;
      sel_d2 <= '0;
      first_d1 <= 1'b0;
      first_d2 <= 1'b0;
      bus_sel <= '0;
      bus_first <= 1'b0;
    end else begin
      sel_d1 <= read_sel;
      sel_d2 <= sel_d1;
      bus_sel <= sel_d2;
      first_d1 <= read_first && read_enable;
      first_d2 <= first_d1;
      bus_first <= first_d2;
    end
  end

endmodule
