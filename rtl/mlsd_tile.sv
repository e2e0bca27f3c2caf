module mlsd_tile
  import mlsd_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        w_rst_n,
  output logic        e_rst_n,

  input  logic [63:0] w_smp_data,
  input  logic [7:0]  w_smp_sel,
  input  logic [1:0]  w_smp_slot,
  input  logic        w_smp_first,
  output logic [63:0] e_smp_data,
  output logic [7:0]  e_smp_sel,
  output logic [1:0]  e_smp_slot,
  output logic        e_smp_first,

  input  logic [63:0] w_tap_data,
  input  logic [7:0]  w_tap_sel,
  input  logic [1:0]  w_tap_slot,
  input  logic [1:0]  w_tap_word,
  output logic [63:0] e_tap_data,
  output logic [7:0]  e_tap_sel,
  output logic [1:0]  e_tap_slot,
  output logic [1:0]  e_tap_word,

  output logic [7:0]  w_dec_valid,
  output logic [7:0]  w_dec_last,
  output logic [15:0] w_dec_best,
  output logic [63:0] w_dec_bits,
  input  logic [7:0]  e_dec_valid,
  input  logic [7:0]  e_dec_last,
  input  logic [15:0] e_dec_best,
  input  logic [63:0] e_dec_bits
);

  logic rst;

  // scan is stitched in the layout
  assign scan_out = 2'b00;

  // reset hop
  always_ff @(posedge clk) begin
    e_rst_n <= w_rst_n;
  end

  assign rst = !e_rst_n;

  // sample bus hop
  always_ff @(posedge clk) begin
    e_smp_data <= w_smp_data;
    e_smp_slot <= w_smp_slot;
    if (rst) begin
      e_smp_sel <= '0;
      e_smp_first <= 1'b0;
    end else begin
      e_smp_sel <= {w_smp_sel[0], w_smp_sel[7:1]};
      e_smp_first <= w_smp_first;
    end
  end

  // tap bus hop
  always_ff @(posedge clk) begin
    e_tap_data <= w_tap_data;
    e_tap_slot <= w_tap_slot;
    e_tap_word <= w_tap_word;
    if (rst) begin
      e_tap_sel <= '0;
    end else begin
      e_tap_sel <= {w_tap_sel[0], w_tap_sel[7:1]};
    end
  end

  // decision lanes
  always_ff @(posedge clk) begin
    w_dec_last <= {e_dec_last[6:0], 1'b0};
    w_dec_best <= {e_dec_best[13:0], 2'b00};
    w_dec_bits <= {e_dec_bits[55:0], 8'h00};
    if (rst) begin
      w_dec_valid <= '0;
    end else begin
      w_dec_valid <= {e_dec_valid[6:0], 1'b0};
    end
  end

endmodule
