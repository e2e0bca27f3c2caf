module mlsd_tile_samples
  import mlsd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    take,
  input  logic                    first,
  input  logic [SLOT_WIDTH-1:0]   slot,
  input  logic [WORD_WIDTH-1:0]   data,
  input  logic [SLOTS-1:0]        base_select,
  output logic [1:0]              base_position,
  input  logic [SLOTS-1:0]        read_select,
  input  logic [1:0]              read_position,
  input  logic [2:0]              read_byte,
  output logic [SAMPLE_WIDTH-1:0] sample
);

  logic [WORD_WIDTH-1:0] words [SLOTS][3];
  logic [1:0]            write_position [SLOTS];
  logic [1:0]            block_position [SLOTS];

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    logic selected;

    assign selected = take && (slot == SLOT_WIDTH'(j));

    // positions rotate over the slot's blocks so that a new word 0 lands on the oldest word
    always_ff @(posedge clk) begin
      if (rst) begin
        write_position[j] <= '0;
        block_position[j] <= '0;
      end else if (selected) begin
        write_position[j] <= (write_position[j] == 2'd2) ? 2'd0 : write_position[j] + 2'd1;
        if (first) begin
          block_position[j] <= write_position[j];
        end
      end
    end

    for (genvar p = 0; p < 3; p++) begin : g_word
      logic                  gated_clk;
      logic [WORD_WIDTH-1:0] word;

      mlsd_clock_gate u_gate (
        .clk      (clk),
        .enable   ((selected && (write_position[j] == 2'(p))) || rst),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= data;
      end

      assign words[j][p] = word;
    end
  end

  // read ports
  always_comb begin
    base_position = '0;
    sample = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (base_select[j]) begin
        base_position = base_position | block_position[j];
      end
      if (read_select[j]) begin
        logic [WORD_WIDTH-1:0] word;
        case (read_position)
          2'd0: word = words[j][0];
          2'd1: word = words[j][1];
          default: word = words[j][2];
        endcase
        sample = sample | word[8*read_byte +: 8];
      end
    end
  end

endmodule
