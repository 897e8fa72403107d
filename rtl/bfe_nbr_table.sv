// Neighbor table. The rewrite reads a row once for each copy token, and configuration commands use the
// other cycles.

module bfe_nbr_table (
  input  logic         clk,
  input  logic         reset,

  // Rewrite lookups
  input  logic         rewrite_read,
  input  logic [5:0]   rewrite_row,

  // Configuration commands
  input  logic         command_access,
  input  logic         command_write,
  input  logic [5:0]   command_row,
  input  logic [255:0] command_data,

  output logic [255:0] read_data
);

  logic       enable;
  logic       write;
  logic [5:0] row;

  assign enable = (rewrite_read || command_access) && !reset;
  assign write = command_access && command_write && !reset;
  assign row = rewrite_read ? rewrite_row : command_row;

  bfe_sram_64x256 u_table (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (command_data),
    .rd_out  (read_data)
  );

endmodule
