// BitString extract shifter. The first stage selects the 39 bytes that start at the 8-byte word holding
// the BitString offset, the second stage shifts them by the byte within the word and keeps 32 of them.
// Byte 0 of the window is its most significant byte, and bytes past the window read as zero.

module bfe_extract #(
  parameter int WINDOW_BYTES = 128
) (
  input  logic                      clk,
  input  logic                      in_valid,
  input  logic [WINDOW_BYTES*8-1:0] in_window,
  input  logic [6:0]                in_offset,
  output logic                      out_valid,
  output logic [255:0]              out_bitstring
);

  // The last word starts at byte 120 and the word step reads 39 bytes from there
  localparam int PADDED_BYTES = 120 + 39;

  // Window padded with zeros
  logic [PADDED_BYTES*8-1:0] padded;

  assign padded = {in_window, {(PADDED_BYTES - WINDOW_BYTES) * 8{1'b0}}};

  // Word step, 64 to 8 bytes
  logic [759:0] word_by_64;
  logic [503:0] word_by_32;
  logic [375:0] word_by_16;
  logic [311:0] word_by_8;

  assign word_by_64 = in_offset[6] ? padded[PADDED_BYTES*8-1-512 -: 760] : padded[PADDED_BYTES*8-1 -: 760];
  assign word_by_32 = in_offset[5] ? word_by_64[759-256 -: 504] : word_by_64[759 -: 504];
  assign word_by_16 = in_offset[4] ? word_by_32[503-128 -: 376] : word_by_32[503 -: 376];
  assign word_by_8 = in_offset[3] ? word_by_16[375-64 -: 312] : word_by_16[375 -: 312];

  logic         word_valid;
  logic [311:0] word_shifted;
  logic [2:0]   byte_shift;

  always_ff @(posedge clk) begin
    word_valid <= in_valid;
    word_shifted <= word_by_8;
    byte_shift <= in_offset[2:0];
  end

  // Byte step, 4 to 1 bytes
  logic [279:0] byte_by_4;
  logic [263:0] byte_by_2;
  logic [255:0] byte_by_1;

  assign byte_by_4 = byte_shift[2] ? word_shifted[311-32 -: 280] : word_shifted[311 -: 280];
  assign byte_by_2 = byte_shift[1] ? byte_by_4[279-16 -: 264] : byte_by_4[279 -: 264];
  assign byte_by_1 = byte_shift[0] ? byte_by_2[263-8 -: 256] : byte_by_2[263 -: 256];

  always_ff @(posedge clk) begin
    out_valid <= word_valid;
    out_bitstring <= byte_by_1;
  end

endmodule
