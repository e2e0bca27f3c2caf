module mlsd_top
  import mlsd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [63:0] smp_data,

  input  logic        tap_valid,
  input  logic [1:0]  tap_word,
  input  logic [63:0] tap_data,

  output logic        dec_valid,
  output logic [15:0] dec_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_en,
  input  logic        ring_upd,
  output logic        ring_out,

  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic core_rst_n;
  logic core_rst;
  logic ring_sync_rst_n;

  logic        smp_valid_q;
  logic [63:0] smp_data_q;
  logic        tap_valid_q;
  logic [1:0]  tap_word_q;
  logic [63:0] tap_data_q;

  logic [8:0]        rst_n_bus;
  logic [8:0][63:0]  smp_data_bus;
  logic [8:0][7:0]   smp_sel_bus;
  logic [8:0][1:0]   smp_slot_bus;
  logic [8:0]        smp_first_bus;
  logic [8:0][63:0]  tap_data_bus;
  logic [8:0][7:0]   tap_sel_bus;
  logic [8:0][1:0]   tap_slot_bus;
  logic [8:0][1:0]   tap_word_bus;
  logic [8:0][7:0]   dec_valid_bus;
  logic [8:0][7:0]   dec_last_bus;
  logic [8:0][15:0]  dec_best_bus;
  logic [8:0][63:0]  dec_bits_bus;

  logic [3:0]        sample_bank_enable;
  logic [3:0]        sample_bank_write;
  logic [3:0][7:0]   sample_bank_address;
  logic [63:0]       sample_write_data;
  logic [3:0][63:0]  sample_bank_read_data;
  logic              tap_ring_enable;
  logic              tap_ring_write;
  logic [5:0]        tap_ring_address;
  logic [255:0]      tap_ring_write_data;
  logic [255:0]      tap_ring_read_data;
  logic [7:0]        decision_enable;
  logic [7:0]        decision_write;
  logic [7:0][7:0]   decision_address;
  logic [7:0][63:0]  decision_write_data;
  logic [7:0][63:0]  decision_read_data;
  logic [1:0]        reorder_enable;
  logic [1:0]        reorder_write;
  logic [1:0][6:0]   reorder_address;
  logic [1:0][63:0]  reorder_write_data;
  logic [1:0][63:0]  reorder_read_data;

  // resets
  mlsd_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  mlsd_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_sync_rst_n)
  );

  assign core_rst = !core_rst_n;

  // port registers
  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
    tap_word_q <= tap_word;
    tap_data_q <= tap_data;
    if (core_rst) begin
      smp_valid_q <= 1'b0;
      tap_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      tap_valid_q <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      dec_valid <= 1'b0;
      dec_data <= '0;
    end else begin
      dec_valid <= smp_valid_q & tap_valid_q;
      dec_data <= smp_data_q[15:0] ^ tap_data_q[15:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_sync_rst_n) begin
      ring_out <= 1'b0;
    end else if (ring_en) begin
      ring_out <= ring_in ^ ring_upd;
    end
  end

  // memories idle until the units are connected
  always_ff @(posedge clk) begin
    sample_bank_enable <= '0;
    sample_bank_write <= '0;
    sample_bank_address <= '0;
    sample_write_data <= '0;
    tap_ring_enable <= 1'b0;
    tap_ring_write <= 1'b0;
    tap_ring_address <= '0;
    tap_ring_write_data <= '0;
    decision_enable <= '0;
    decision_write <= '0;
    decision_address <= '0;
    decision_write_data <= '0;
    reorder_enable <= '0;
    reorder_write <= '0;
    reorder_address <= '0;
    reorder_write_data <= '0;
  end

  // tile buses
  always_ff @(posedge clk) begin
    rst_n_bus[0] <= core_rst_n;
    smp_data_bus[0] <= smp_data_q;
    smp_slot_bus[0] <= tap_word_q;
    tap_data_bus[0] <= tap_data_q;
    tap_slot_bus[0] <= tap_word_q;
    tap_word_bus[0] <= tap_word_q;
    if (core_rst) begin
      smp_sel_bus[0] <= '0;
      smp_first_bus[0] <= 1'b0;
      tap_sel_bus[0] <= '0;
    end else begin
      smp_sel_bus[0] <= {7'd0, smp_valid_q};
      smp_first_bus[0] <= smp_valid_q;
      tap_sel_bus[0] <= {7'd0, tap_valid_q};
    end
  end

  assign dec_valid_bus[8] = '0;
  assign dec_last_bus[8] = '0;
  assign dec_best_bus[8] = '0;
  assign dec_bits_bus[8] = '0;

  // scan chains are stitched in the layout
  assign scan_out[19:16] = '0;

  mlsd_tile u_tile0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .w_rst_n     (rst_n_bus[0]),
    .e_rst_n     (rst_n_bus[1]),
    .w_smp_data  (smp_data_bus[0]),
    .w_smp_sel   (smp_sel_bus[0]),
    .w_smp_slot  (smp_slot_bus[0]),
    .w_smp_first (smp_first_bus[0]),
    .e_smp_data  (smp_data_bus[1]),
    .e_smp_sel   (smp_sel_bus[1]),
    .e_smp_slot  (smp_slot_bus[1]),
    .e_smp_first (smp_first_bus[1]),
    .w_tap_data  (tap_data_bus[0]),
    .w_tap_sel   (tap_sel_bus[0]),
    .w_tap_slot  (tap_slot_bus[0]),
    .w_tap_word  (tap_word_bus[0]),
    .e_tap_data  (tap_data_bus[1]),
    .e_tap_sel   (tap_sel_bus[1]),
    .e_tap_slot  (tap_slot_bus[1]),
    .e_tap_word  (tap_word_bus[1]),
    .w_dec_valid (dec_valid_bus[0]),
    .w_dec_last  (dec_last_bus[0]),
    .w_dec_best  (dec_best_bus[0]),
    .w_dec_bits  (dec_bits_bus[0]),
    .e_dec_valid (dec_valid_bus[1]),
    .e_dec_last  (dec_last_bus[1]),
    .e_dec_best  (dec_best_bus[1]),
    .e_dec_bits  (dec_bits_bus[1])
  );

  mlsd_tile u_tile1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .w_rst_n     (rst_n_bus[1]),
    .e_rst_n     (rst_n_bus[2]),
    .w_smp_data  (smp_data_bus[1]),
    .w_smp_sel   (smp_sel_bus[1]),
    .w_smp_slot  (smp_slot_bus[1]),
    .w_smp_first (smp_first_bus[1]),
    .e_smp_data  (smp_data_bus[2]),
    .e_smp_sel   (smp_sel_bus[2]),
    .e_smp_slot  (smp_slot_bus[2]),
    .e_smp_first (smp_first_bus[2]),
    .w_tap_data  (tap_data_bus[1]),
    .w_tap_sel   (tap_sel_bus[1]),
    .w_tap_slot  (tap_slot_bus[1]),
    .w_tap_word  (tap_word_bus[1]),
    .e_tap_data  (tap_data_bus[2]),
    .e_tap_sel   (tap_sel_bus[2]),
    .e_tap_slot  (tap_slot_bus[2]),
    .e_tap_word  (tap_word_bus[2]),
    .w_dec_valid (dec_valid_bus[1]),
    .w_dec_last  (dec_last_bus[1]),
    .w_dec_best  (dec_best_bus[1]),
    .w_dec_bits  (dec_bits_bus[1]),
    .e_dec_valid (dec_valid_bus[2]),
    .e_dec_last  (dec_last_bus[2]),
    .e_dec_best  (dec_best_bus[2]),
    .e_dec_bits  (dec_bits_bus[2])
  );

  mlsd_tile u_tile2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .w_rst_n     (rst_n_bus[2]),
    .e_rst_n     (rst_n_bus[3]),
    .w_smp_data  (smp_data_bus[2]),
    .w_smp_sel   (smp_sel_bus[2]),
    .w_smp_slot  (smp_slot_bus[2]),
    .w_smp_first (smp_first_bus[2]),
    .e_smp_data  (smp_data_bus[3]),
    .e_smp_sel   (smp_sel_bus[3]),
    .e_smp_slot  (smp_slot_bus[3]),
    .e_smp_first (smp_first_bus[3]),
    .w_tap_data  (tap_data_bus[2]),
    .w_tap_sel   (tap_sel_bus[2]),
    .w_tap_slot  (tap_slot_bus[2]),
    .w_tap_word  (tap_word_bus[2]),
    .e_tap_data  (tap_data_bus[3]),
    .e_tap_sel   (tap_sel_bus[3]),
    .e_tap_slot  (tap_slot_bus[3]),
    .e_tap_word  (tap_word_bus[3]),
    .w_dec_valid (dec_valid_bus[2]),
    .w_dec_last  (dec_last_bus[2]),
    .w_dec_best  (dec_best_bus[2]),
    .w_dec_bits  (dec_bits_bus[2]),
    .e_dec_valid (dec_valid_bus[3]),
    .e_dec_last  (dec_last_bus[3]),
    .e_dec_best  (dec_best_bus[3]),
    .e_dec_bits  (dec_bits_bus[3])
  );

  mlsd_tile u_tile3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .w_rst_n     (rst_n_bus[3]),
    .e_rst_n     (rst_n_bus[4]),
    .w_smp_data  (smp_data_bus[3]),
    .w_smp_sel   (smp_sel_bus[3]),
    .w_smp_slot  (smp_slot_bus[3]),
    .w_smp_first (smp_first_bus[3]),
    .e_smp_data  (smp_data_bus[4]),
    .e_smp_sel   (smp_sel_bus[4]),
    .e_smp_slot  (smp_slot_bus[4]),
    .e_smp_first (smp_first_bus[4]),
    .w_tap_data  (tap_data_bus[3]),
    .w_tap_sel   (tap_sel_bus[3]),
    .w_tap_slot  (tap_slot_bus[3]),
    .w_tap_word  (tap_word_bus[3]),
    .e_tap_data  (tap_data_bus[4]),
    .e_tap_sel   (tap_sel_bus[4]),
    .e_tap_slot  (tap_slot_bus[4]),
    .e_tap_word  (tap_word_bus[4]),
    .w_dec_valid (dec_valid_bus[3]),
    .w_dec_last  (dec_last_bus[3]),
    .w_dec_best  (dec_best_bus[3]),
    .w_dec_bits  (dec_bits_bus[3]),
    .e_dec_valid (dec_valid_bus[4]),
    .e_dec_last  (dec_last_bus[4]),
    .e_dec_best  (dec_best_bus[4]),
    .e_dec_bits  (dec_bits_bus[4])
  );

  mlsd_tile u_tile4 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8]),
    .w_rst_n     (rst_n_bus[4]),
    .e_rst_n     (rst_n_bus[5]),
    .w_smp_data  (smp_data_bus[4]),
    .w_smp_sel   (smp_sel_bus[4]),
    .w_smp_slot  (smp_slot_bus[4]),
    .w_smp_first (smp_first_bus[4]),
    .e_smp_data  (smp_data_bus[5]),
    .e_smp_sel   (smp_sel_bus[5]),
    .e_smp_slot  (smp_slot_bus[5]),
    .e_smp_first (smp_first_bus[5]),
    .w_tap_data  (tap_data_bus[4]),
    .w_tap_sel   (tap_sel_bus[4]),
    .w_tap_slot  (tap_slot_bus[4]),
    .w_tap_word  (tap_word_bus[4]),
    .e_tap_data  (tap_data_bus[5]),
    .e_tap_sel   (tap_sel_bus[5]),
    .e_tap_slot  (tap_slot_bus[5]),
    .e_tap_word  (tap_word_bus[5]),
    .w_dec_valid (dec_valid_bus[4]),
    .w_dec_last  (dec_last_bus[4]),
    .w_dec_best  (dec_best_bus[4]),
    .w_dec_bits  (dec_bits_bus[4]),
    .e_dec_valid (dec_valid_bus[5]),
    .e_dec_last  (dec_last_bus[5]),
    .e_dec_best  (dec_best_bus[5]),
    .e_dec_bits  (dec_bits_bus[5])
  );

  mlsd_tile u_tile5 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10]),
    .w_rst_n     (rst_n_bus[5]),
    .e_rst_n     (rst_n_bus[6]),
    .w_smp_data  (smp_data_bus[5]),
    .w_smp_sel   (smp_sel_bus[5]),
    .w_smp_slot  (smp_slot_bus[5]),
    .w_smp_first (smp_first_bus[5]),
    .e_smp_data  (smp_data_bus[6]),
    .e_smp_sel   (smp_sel_bus[6]),
    .e_smp_slot  (smp_slot_bus[6]),
    .e_smp_first (smp_first_bus[6]),
    .w_tap_data  (tap_data_bus[5]),
    .w_tap_sel   (tap_sel_bus[5]),
    .w_tap_slot  (tap_slot_bus[5]),
    .w_tap_word  (tap_word_bus[5]),
    .e_tap_data  (tap_data_bus[6]),
    .e_tap_sel   (tap_sel_bus[6]),
    .e_tap_slot  (tap_slot_bus[6]),
    .e_tap_word  (tap_word_bus[6]),
    .w_dec_valid (dec_valid_bus[5]),
    .w_dec_last  (dec_last_bus[5]),
    .w_dec_best  (dec_best_bus[5]),
    .w_dec_bits  (dec_bits_bus[5]),
    .e_dec_valid (dec_valid_bus[6]),
    .e_dec_last  (dec_last_bus[6]),
    .e_dec_best  (dec_best_bus[6]),
    .e_dec_bits  (dec_bits_bus[6])
  );

  mlsd_tile u_tile6 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12]),
    .w_rst_n     (rst_n_bus[6]),
    .e_rst_n     (rst_n_bus[7]),
    .w_smp_data  (smp_data_bus[6]),
    .w_smp_sel   (smp_sel_bus[6]),
    .w_smp_slot  (smp_slot_bus[6]),
    .w_smp_first (smp_first_bus[6]),
    .e_smp_data  (smp_data_bus[7]),
    .e_smp_sel   (smp_sel_bus[7]),
    .e_smp_slot  (smp_slot_bus[7]),
    .e_smp_first (smp_first_bus[7]),
    .w_tap_data  (tap_data_bus[6]),
    .w_tap_sel   (tap_sel_bus[6]),
    .w_tap_slot  (tap_slot_bus[6]),
    .w_tap_word  (tap_word_bus[6]),
    .e_tap_data  (tap_data_bus[7]),
    .e_tap_sel   (tap_sel_bus[7]),
    .e_tap_slot  (tap_slot_bus[7]),
    .e_tap_word  (tap_word_bus[7]),
    .w_dec_valid (dec_valid_bus[6]),
    .w_dec_last  (dec_last_bus[6]),
    .w_dec_best  (dec_best_bus[6]),
    .w_dec_bits  (dec_bits_bus[6]),
    .e_dec_valid (dec_valid_bus[7]),
    .e_dec_last  (dec_last_bus[7]),
    .e_dec_best  (dec_best_bus[7]),
    .e_dec_bits  (dec_bits_bus[7])
  );

  mlsd_tile u_tile7 (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14]),
    .w_rst_n     (rst_n_bus[7]),
    .e_rst_n     (rst_n_bus[8]),
    .w_smp_data  (smp_data_bus[7]),
    .w_smp_sel   (smp_sel_bus[7]),
    .w_smp_slot  (smp_slot_bus[7]),
    .w_smp_first (smp_first_bus[7]),
    .e_smp_data  (smp_data_bus[8]),
    .e_smp_sel   (smp_sel_bus[8]),
    .e_smp_slot  (smp_slot_bus[8]),
    .e_smp_first (smp_first_bus[8]),
    .w_tap_data  (tap_data_bus[7]),
    .w_tap_sel   (tap_sel_bus[7]),
    .w_tap_slot  (tap_slot_bus[7]),
    .w_tap_word  (tap_word_bus[7]),
    .e_tap_data  (tap_data_bus[8]),
    .e_tap_sel   (tap_sel_bus[8]),
    .e_tap_slot  (tap_slot_bus[8]),
    .e_tap_word  (tap_word_bus[8]),
    .w_dec_valid (dec_valid_bus[7]),
    .w_dec_last  (dec_last_bus[7]),
    .w_dec_best  (dec_best_bus[7]),
    .w_dec_bits  (dec_bits_bus[7]),
    .e_dec_valid (dec_valid_bus[8]),
    .e_dec_last  (dec_last_bus[8]),
    .e_dec_best  (dec_best_bus[8]),
    .e_dec_bits  (dec_bits_bus[8])
  );

  // sample buffer banks
  mlsd_sram_256x64 u_sample_bank0 (
    .clk        (clk),
    .enable     (sample_bank_enable[0]),
    .write      (sample_bank_write[0]),
    .address    (sample_bank_address[0]),
    .write_data (sample_write_data),
    .read_data  (sample_bank_read_data[0])
  );

  mlsd_sram_256x64 u_sample_bank1 (
    .clk        (clk),
    .enable     (sample_bank_enable[1]),
    .write      (sample_bank_write[1]),
    .address    (sample_bank_address[1]),
    .write_data (sample_write_data),
    .read_data  (sample_bank_read_data[1])
  );

  mlsd_sram_256x64 u_sample_bank2 (
    .clk        (clk),
    .enable     (sample_bank_enable[2]),
    .write      (sample_bank_write[2]),
    .address    (sample_bank_address[2]),
    .write_data (sample_write_data),
    .read_data  (sample_bank_read_data[2])
  );

  mlsd_sram_256x64 u_sample_bank3 (
    .clk        (clk),
    .enable     (sample_bank_enable[3]),
    .write      (sample_bank_write[3]),
    .address    (sample_bank_address[3]),
    .write_data (sample_write_data),
    .read_data  (sample_bank_read_data[3])
  );

  // tap set ring
  mlsd_sram_64x256 u_tap_ring (
    .clk        (clk),
    .enable     (tap_ring_enable),
    .write      (tap_ring_write),
    .address    (tap_ring_address),
    .write_data (tap_ring_write_data),
    .read_data  (tap_ring_read_data)
  );

  // decision memories
  mlsd_sram_256x64 u_decision0 (
    .clk        (clk),
    .enable     (decision_enable[0]),
    .write      (decision_write[0]),
    .address    (decision_address[0]),
    .write_data (decision_write_data[0]),
    .read_data  (decision_read_data[0])
  );

  mlsd_sram_256x64 u_decision1 (
    .clk        (clk),
    .enable     (decision_enable[1]),
    .write      (decision_write[1]),
    .address    (decision_address[1]),
    .write_data (decision_write_data[1]),
    .read_data  (decision_read_data[1])
  );

  mlsd_sram_256x64 u_decision2 (
    .clk        (clk),
    .enable     (decision_enable[2]),
    .write      (decision_write[2]),
    .address    (decision_address[2]),
    .write_data (decision_write_data[2]),
    .read_data  (decision_read_data[2])
  );

  mlsd_sram_256x64 u_decision3 (
    .clk        (clk),
    .enable     (decision_enable[3]),
    .write      (decision_write[3]),
    .address    (decision_address[3]),
    .write_data (decision_write_data[3]),
    .read_data  (decision_read_data[3])
  );

  mlsd_sram_256x64 u_decision4 (
    .clk        (clk),
    .enable     (decision_enable[4]),
    .write      (decision_write[4]),
    .address    (decision_address[4]),
    .write_data (decision_write_data[4]),
    .read_data  (decision_read_data[4])
  );

  mlsd_sram_256x64 u_decision5 (
    .clk        (clk),
    .enable     (decision_enable[5]),
    .write      (decision_write[5]),
    .address    (decision_address[5]),
    .write_data (decision_write_data[5]),
    .read_data  (decision_read_data[5])
  );

  mlsd_sram_256x64 u_decision6 (
    .clk        (clk),
    .enable     (decision_enable[6]),
    .write      (decision_write[6]),
    .address    (decision_address[6]),
    .write_data (decision_write_data[6]),
    .read_data  (decision_read_data[6])
  );

  mlsd_sram_256x64 u_decision7 (
    .clk        (clk),
    .enable     (decision_enable[7]),
    .write      (decision_write[7]),
    .address    (decision_address[7]),
    .write_data (decision_write_data[7]),
    .read_data  (decision_read_data[7])
  );

  // reorder banks
  mlsd_sram_128x64 u_reorder_bank0 (
    .clk        (clk),
    .enable     (reorder_enable[0]),
    .write      (reorder_write[0]),
    .address    (reorder_address[0]),
    .write_data (reorder_write_data[0]),
    .read_data  (reorder_read_data[0])
  );

  mlsd_sram_128x64 u_reorder_bank1 (
    .clk        (clk),
    .enable     (reorder_enable[1]),
    .write      (reorder_write[1]),
    .address    (reorder_address[1]),
    .write_data (reorder_write_data[1]),
    .read_data  (reorder_read_data[1])
  );
endmodule
