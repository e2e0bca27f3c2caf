module mlsd_top (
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

  logic              core_rst_n;
  logic              core_rst;
  logic              ring_sync_rst_n;
  logic              ring_rst;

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

  logic              taps_stored;
  logic              block_release;
  logic              block_arrived;
  logic              block_read_done;
  logic [7:0]        drop_count;
  logic [7:0]        discard_count;
  logic [15:0]       next_block;
  logic [3:0]        shift;

  logic              read_enable;
  logic [1:0]        read_bank;
  logic [7:0]        read_row;
  logic [7:0]        read_sel;
  logic [1:0]        read_slot;
  logic              read_first;
  logic              tap_read;
  logic [5:0]        tap_entry;
  logic [1:0]        tap_read_word;
  logic [7:0]        tap_sel;
  logic [1:0]        tap_slot;

  logic              image_request;
  logic [3:0]        image_data;
  logic              image_acknowledge;
  logic              status_request;
  logic [31:0]       status_data;
  logic              status_acknowledge;

  logic [7:0]        trace_begin;
  logic [4:0]        trace_sequence;
  logic [7:0]        reorder_request;
  logic [7:0]        reorder_request_bank;
  logic [7:0][6:0]   reorder_request_address;
  logic [7:0][63:0]  reorder_request_data;
  logic [7:0]        reorder_grant;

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
  assign ring_rst = !ring_sync_rst_n;

  // tile reset bus
  always_ff @(posedge clk) begin
    rst_n_bus[0] <= core_rst_n;
  end

  // samples
  mlsd_top_scheduler u_scheduler (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .taps_stored     (taps_stored),
    .block_release   (block_release),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .read_sel        (read_sel),
    .read_slot       (read_slot),
    .read_first      (read_first),
    .block_read_done (block_read_done),
    .tap_read        (tap_read),
    .tap_entry       (tap_entry),
    .tap_word        (tap_read_word),
    .tap_sel         (tap_sel),
    .tap_slot        (tap_slot)
  );

  mlsd_top_sample_buffer u_sample_buffer (
    .clk             (clk),
    .rst             (core_rst),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .read_sel        (read_sel),
    .read_slot       (read_slot),
    .read_first      (read_first),
    .block_read_done (block_read_done),
    .block_arrived   (block_arrived),
    .drop_count      (drop_count),
    .bank_enable     (sample_bank_enable),
    .bank_write      (sample_bank_write),
    .bank_address    (sample_bank_address),
    .bank_write_data (sample_write_data),
    .bank_read_data  (sample_bank_read_data),
    .bus_data        (smp_data_bus[0]),
    .bus_sel         (smp_sel_bus[0]),
    .bus_slot        (smp_slot_bus[0]),
    .bus_first       (smp_first_bus[0])
  );

  // tap sets
  mlsd_top_tap_stage u_tap_stage (
    .clk             (clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .tap_valid       (tap_valid),
    .tap_word        (tap_word),
    .tap_data        (tap_data[59:0]),
    .block_arrived   (block_arrived),
    .shift           (shift),
    .taps_stored     (taps_stored),
    .discard_count   (discard_count),
    .next_block      (next_block),
    .read_request    (tap_read),
    .read_entry      (tap_entry),
    .read_word       (tap_read_word),
    .read_sel        (tap_sel),
    .read_slot       (tap_slot),
    .ring_enable     (tap_ring_enable),
    .ring_write      (tap_ring_write),
    .ring_address    (tap_ring_address),
    .ring_write_data (tap_ring_write_data),
    .ring_read_data  (tap_ring_read_data),
    .bus_data        (tap_data_bus[0]),
    .bus_sel         (tap_sel_bus[0]),
    .bus_slot        (tap_slot_bus[0]),
    .bus_word        (tap_word_bus[0])
  );

  // configuration
  mlsd_top_config u_config (
    .clk                (clk),
    .rst                (core_rst),
    .image_request      (image_request),
    .image_data         (image_data),
    .image_acknowledge  (image_acknowledge),
    .shift              (shift),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge),
    .drop_count         (drop_count),
    .discard_count      (discard_count),
    .next_block         (next_block)
  );

  mlsd_top_ring u_ring (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_in            (ring_in),
    .ring_en            (ring_en),
    .ring_upd           (ring_upd),
    .ring_out           (ring_out),
    .image_request      (image_request),
    .image_data         (image_data),
    .image_acknowledge  (image_acknowledge),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge)
  );

  // decisions, one lane and memory per tile
  mlsd_top_decision_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk               (clk),
    .rst               (core_rst),
    .lane_valid        (dec_valid_bus[0][0]),
    .lane_last         (dec_last_bus[0][0]),
    .lane_best         (dec_best_bus[0][1:0]),
    .lane_bits         (dec_bits_bus[0][7:0]),
    .trace_sequence    (trace_sequence),
    .trace_begin       (trace_begin[0]),
    .memory_enable     (decision_enable[0]),
    .memory_write      (decision_write[0]),
    .memory_address    (decision_address[0]),
    .memory_write_data (decision_write_data[0]),
    .memory_read_data  (decision_read_data[0]),
    .reorder_request   (reorder_request[0]),
    .reorder_bank      (reorder_request_bank[0]),
    .reorder_address   (reorder_request_address[0]),
    .reorder_data      (reorder_request_data[0]),
    .reorder_grant     (reorder_grant[0])
  );

  mlsd_top_decision_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk               (clk),
    .rst               (core_rst),
    .lane_valid        (dec_valid_bus[0][1]),
    .lane_last         (dec_last_bus[0][1]),
    .lane_best         (dec_best_bus[0][3:2]),
    .lane_bits         (dec_bits_bus[0][15:8]),
    .trace_sequence    (trace_sequence),
    .trace_begin       (trace_begin[1]),
    .memory_enable     (decision_enable[1]),
    .memory_write      (decision_write[1]),
    .memory_address    (decision_address[1]),
    .memory_write_data (decision_write_data[1]),
    .memory_read_data  (decision_read_data[1]),
    .reorder_request   (reorder_request[1]),
    .reorder_bank      (reorder_request_bank[1]),
    .reorder_address   (reorder_request_address[1]),
    .reorder_data      (reorder_request_data[1]),
    .reorder_grant     (reorder_grant[1])
  );

  mlsd_top_decision_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk               (clk),
    .rst               (core_rst),
    .lane_valid        (dec_valid_bus[0][2]),
    .lane_last         (dec_last_bus[0][2]),
    .lane_best         (dec_best_bus[0][5:4]),
    .lane_bits         (dec_bits_bus[0][23:16]),
    .trace_sequence    (trace_sequence),
    .trace_begin       (trace_begin[2]),
    .memory_enable     (decision_enable[2]),
    .memory_write      (decision_write[2]),
    .memory_address    (decision_address[2]),
    .memory_write_data (decision_write_data[2]),
    .memory_read_data  (decision_read_data[2]),
    .reorder_request   (reorder_request[2]),
    .reorder_bank      (reorder_request_bank[2]),
    .reorder_address   (reorder_request_address[2]),
    .reorder_data      (reorder_request_data[2]),
    .reorder_grant     (reorder_grant[2])
  );

  mlsd_top_decision_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk               (clk),
    .rst               (core_rst),
    .lane_valid        (dec_valid_bus[0][3]),
    .lane_last         (dec_last_bus[0][3]),
    .lane_best         (dec_best_bus[0][7:6]),
    .lane_bits         (dec_bits_bus[0][31:24]),
    .trace_sequence    (trace_sequence),
    .trace_begin       (trace_begin[3]),
    .memory_enable     (decision_enable[3]),
    .memory_write      (decision_write[3]),
    .memory_address    (decision_address[3]),
    .memory_write_data (decision_write_data[3]),
    .memory_read_data  (decision_read_data[3]),
    .reorder_request   (reorder_request[3]),
    .reorder_bank      (reorder_request_bank[3]),
    .reorder_address   (reorder_request_address[3]),
    .reorder_data      (reorder_request_data[3]),
    .reorder_grant     (reorder_grant[3])
  );

  mlsd_top_decision_lane #(
    .LANE (4)
  ) u_lane4 (
    .clk               (clk),
    .rst               (core_rst),
    .lane_valid        (dec_valid_bus[0][4]),
    .lane_last         (dec_last_bus[0][4]),
    .lane_best         (dec_best_bus[0][9:8]),
    .lane_bits         (dec_bits_bus[0][39:32]),
    .trace_sequence    (trace_sequence),
    .trace_begin       (trace_begin[4]),
    .memory_enable     (decision_enable[4]),
    .memory_write      (decision_write[4]),
    .memory_address    (decision_address[4]),
    .memory_write_data (decision_write_data[4]),
    .memory_read_data  (decision_read_data[4]),
    .reorder_request   (reorder_request[4]),
    .reorder_bank      (reorder_request_bank[4]),
    .reorder_address   (reorder_request_address[4]),
    .reorder_data      (reorder_request_data[4]),
    .reorder_grant     (reorder_grant[4])
  );

  mlsd_top_decision_lane #(
    .LANE (5)
  ) u_lane5 (
    .clk               (clk),
    .rst               (core_rst),
    .lane_valid        (dec_valid_bus[0][5]),
    .lane_last         (dec_last_bus[0][5]),
    .lane_best         (dec_best_bus[0][11:10]),
    .lane_bits         (dec_bits_bus[0][47:40]),
    .trace_sequence    (trace_sequence),
    .trace_begin       (trace_begin[5]),
    .memory_enable     (decision_enable[5]),
    .memory_write      (decision_write[5]),
    .memory_address    (decision_address[5]),
    .memory_write_data (decision_write_data[5]),
    .memory_read_data  (decision_read_data[5]),
    .reorder_request   (reorder_request[5]),
    .reorder_bank      (reorder_request_bank[5]),
    .reorder_address   (reorder_request_address[5]),
    .reorder_data      (reorder_request_data[5]),
    .reorder_grant     (reorder_grant[5])
  );

  mlsd_top_decision_lane #(
    .LANE (6)
  ) u_lane6 (
    .clk               (clk),
    .rst               (core_rst),
    .lane_valid        (dec_valid_bus[0][6]),
    .lane_last         (dec_last_bus[0][6]),
    .lane_best         (dec_best_bus[0][13:12]),
    .lane_bits         (dec_bits_bus[0][55:48]),
    .trace_sequence    (trace_sequence),
    .trace_begin       (trace_begin[6]),
    .memory_enable     (decision_enable[6]),
    .memory_write      (decision_write[6]),
    .memory_address    (decision_address[6]),
    .memory_write_data (decision_write_data[6]),
    .memory_read_data  (decision_read_data[6]),
    .reorder_request   (reorder_request[6]),
    .reorder_bank      (reorder_request_bank[6]),
    .reorder_address   (reorder_request_address[6]),
    .reorder_data      (reorder_request_data[6]),
    .reorder_grant     (reorder_grant[6])
  );

  mlsd_top_decision_lane #(
    .LANE (7)
  ) u_lane7 (
    .clk               (clk),
    .rst               (core_rst),
    .lane_valid        (dec_valid_bus[0][7]),
    .lane_last         (dec_last_bus[0][7]),
    .lane_best         (dec_best_bus[0][15:14]),
    .lane_bits         (dec_bits_bus[0][63:56]),
    .trace_sequence    (trace_sequence),
    .trace_begin       (trace_begin[7]),
    .memory_enable     (decision_enable[7]),
    .memory_write      (decision_write[7]),
    .memory_address    (decision_address[7]),
    .memory_write_data (decision_write_data[7]),
    .memory_read_data  (decision_read_data[7]),
    .reorder_request   (reorder_request[7]),
    .reorder_bank      (reorder_request_bank[7]),
    .reorder_address   (reorder_request_address[7]),
    .reorder_data      (reorder_request_data[7]),
    .reorder_grant     (reorder_grant[7])
  );

  mlsd_top_reorder u_reorder (
    .clk             (clk),
    .rst             (core_rst),
    .trace_begin     (trace_begin),
    .trace_sequence  (trace_sequence),
    .block_release   (block_release),
    .request         (reorder_request),
    .request_bank    (reorder_request_bank),
    .request_address (reorder_request_address),
    .request_data    (reorder_request_data),
    .grant           (reorder_grant),
    .bank_enable     (reorder_enable),
    .bank_write      (reorder_write),
    .bank_address    (reorder_address),
    .bank_write_data (reorder_write_data),
    .bank_read_data  (reorder_read_data),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data)
  );

  // tile row, with no lanes east of tile 7
  assign dec_valid_bus[8] = '0;
  assign dec_last_bus[8] = '0;
  assign dec_best_bus[8] = '0;
  assign dec_bits_bus[8] = '0;

  // top and ring chains are stitched in the layout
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
