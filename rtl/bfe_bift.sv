// Bit index forwarding table. The engine reads a row in its find cycle, and configuration commands use
// the cycles in between, so a command writes or reads the three macros of a row in one cycle.

module bfe_bift (
  input  logic         clk,
  input  logic         reset,

  // Engine lookups
  input  logic         engine_read,
  input  logic [7:0]   engine_row,

  // Configuration commands
  input  logic         command_access,
  input  logic         command_write,
  input  logic [7:0]   command_row,
  input  logic [287:0] command_data,

  output logic [255:0] read_mask,
  output logic [31:0]  read_entry
);

  logic       enable;
  logic       write;
  logic [7:0] row;

  assign enable = (engine_read || command_access) && !reset;
  assign write = command_access && command_write && !reset;
  assign row = engine_read ? engine_row : command_row;

  bfe_sram_256x128 u_fbm_lo (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (command_data[127:0]),
    .rd_out  (read_mask[127:0])
  );

  bfe_sram_256x128 u_fbm_hi (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (command_data[255:128]),
    .rd_out  (read_mask[255:128])
  );

  bfe_sram_256x32 u_entry (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (command_data[287:256]),
    .rd_out  (read_entry)
  );

endmodule
