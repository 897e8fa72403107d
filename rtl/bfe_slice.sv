// Replication slice

module bfe_slice #(
  parameter int WINDOW_BYTES = 128
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  output logic         head_ready,
  input  logic [511:0] head_data,
  input  logic         head_last,
  input  logic [19:0]  head_handle,

  output logic         copy_valid,
  input  logic         copy_ready,
  output logic [511:0] copy_data,
  output logic         copy_last,
  output logic [19:0]  copy_handle,
  output logic [7:0]   copy_port,

  output logic         release_valid,
  input  logic         release_ready,
  output logic [19:0]  release_handle,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  output logic         stat_head,
  output logic         stat_copy,
  output logic         stat_drop,
  output logic [2:0]   stat_drop_reason,
  output logic [8:0]   stat_noroute,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // Scan chains are stitched by the flow, so scan_in has no load in RTL
  assign scan_out = 8'd0;

  logic reset;

  bfe_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // Input stage and parser
  logic                      parsed_valid;
  logic                      parsed_ready;
  logic [WINDOW_BYTES*8-1:0] parsed_window;
  logic [19:0]               parsed_handle;
  logic                      parsed_drop;
  logic [6:0]                parsed_offset;

  bfe_head_in #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_head_in (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_ready       (head_ready),
    .head_data        (head_data),
    .head_last        (head_last),
    .head_handle      (head_handle),
    .stat_head        (stat_head),
    .stat_drop        (stat_drop),
    .stat_drop_reason (stat_drop_reason),
    .parsed_valid     (parsed_valid),
    .parsed_ready     (parsed_ready),
    .parsed_window    (parsed_window),
    .parsed_handle    (parsed_handle),
    .parsed_drop      (parsed_drop),
    .parsed_offset    (parsed_offset)
  );

  // Head buffer
  logic                      drop_valid;
  logic [19:0]               drop_handle;
  logic                      drop_ready;
  logic                      slot_free;
  logic                      seed_space;
  logic                      load_start;
  logic                      direct_waiting;
  logic                      load_valid;
  logic [WINDOW_BYTES*8-1:0] load_window;
  logic [6:0]                load_offset;
  logic [2:0]                load_slot;

  bfe_head_buffer #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_head_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .parsed_valid  (parsed_valid),
    .parsed_ready  (parsed_ready),
    .parsed_window (parsed_window),
    .parsed_handle (parsed_handle),
    .parsed_drop   (parsed_drop),
    .parsed_offset (parsed_offset),
    .drop_valid    (drop_valid),
    .drop_handle   (drop_handle),
    .drop_ready    (drop_ready),
    .load_space    (slot_free && seed_space),
    .load_start    (load_start),
    .direct_waiting (direct_waiting),
    .load_valid    (load_valid),
    .load_window   (load_window),
    .load_offset   (load_offset)
  );

  // Extract shifter
  logic         seed_valid;
  logic [255:0] seed_bitstring;

  bfe_extract #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_extract (
    .clk           (clk),
    .in_valid      (load_valid),
    .in_window     (load_window),
    .in_offset     (load_offset),
    .out_valid     (seed_valid),
    .out_bitstring (seed_bitstring)
  );

  // Replication engine and BIFT
  logic         release_space;
  logic         head_take;
  logic         head_pass;
  logic [2:0]   pass_slot;
  logic [19:0]  pass_handle;
  logic         bift_read;
  logic [7:0]   bift_row;
  logic [255:0] bift_mask;
  logic [31:0]  bift_entry;
  logic         valid_write;
  logic         valid_value;
  logic         valid_bit;
  logic         token_valid;
  logic         token_copy;
  logic         token_end;
  logic [255:0] token_bitstring;
  logic [5:0]   token_neighbor;
  logic [2:0]   token_slot;
  logic [4:0]   token_select;
  logic [5:0]   token_shift;
  logic         token_advance;
  logic [7:0]   command_row;
  logic [287:0] command_data;
  logic         bift_access;
  logic         bift_write;

  bfe_repl_engine u_repl_engine (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .load_offset     (load_offset),
    .load_slot       (load_slot),
    .seed_valid      (seed_valid),
    .seed_bitstring  (seed_bitstring),
    .load_start      (load_start),
    .seed_space      (seed_space),
    .release_space   (release_space),
    .head_take       (head_take),
    .head_pass       (head_pass),
    .pass_slot       (pass_slot),
    .bift_read       (bift_read),
    .bift_row        (bift_row),
    .bift_mask       (bift_mask),
    .bift_valid      (bift_entry[31]),
    .bift_neighbor   (bift_entry[5:0]),
    .valid_write     (valid_write),
    .valid_row       (command_row),
    .valid_value     (valid_value),
    .valid_bit       (valid_bit),
    .token_valid     (token_valid),
    .token_copy      (token_copy),
    .token_end       (token_end),
    .token_bitstring (token_bitstring),
    .token_neighbor  (token_neighbor),
    .token_slot      (token_slot),
    .token_select    (token_select),
    .token_shift     (token_shift),
    .token_advance   (token_advance),
    .stat_noroute    (stat_noroute)
  );

  bfe_bift u_bift (
    .clk            (clk),
    .reset          (reset),
    .engine_read    (bift_read),
    .engine_row     (bift_row),
    .command_access (bift_access),
    .command_write  (bift_write),
    .command_row    (command_row),
    .command_data   (command_data),
    .read_mask      (bift_mask),
    .read_entry     (bift_entry)
  );

  // Rewrite and neighbor table
  logic         neighbor_read;
  logic [5:0]   neighbor_row;
  logic [255:0] neighbor_data;
  logic         neighbor_access;
  logic         neighbor_write;
  logic         item_valid;
  logic         item_copy;
  logic         item_last;
  logic         item_end;
  logic [511:0] item_data;
  logic [19:0]  item_handle;
  logic [7:0]   item_port;
  logic         item_ready;

  bfe_rewrite #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_rewrite (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .load_start      (load_start),
    .slot_free       (slot_free),
    .direct_waiting  (direct_waiting),
    .seed_space      (seed_space),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .load_window     (load_window),
    .token_valid     (token_valid),
    .token_copy      (token_copy),
    .token_end       (token_end),
    .token_bitstring (token_bitstring),
    .token_neighbor  (token_neighbor),
    .token_slot      (token_slot),
    .token_select    (token_select),
    .token_shift     (token_shift),
    .token_advance   (token_advance),
    .head_pass       (head_pass),
    .pass_slot       (pass_slot),
    .pass_handle     (pass_handle),
    .neighbor_read   (neighbor_read),
    .neighbor_row    (neighbor_row),
    .neighbor_data   (neighbor_data[135:0]),
    .item_valid      (item_valid),
    .item_copy       (item_copy),
    .item_last       (item_last),
    .item_end        (item_end),
    .item_data       (item_data),
    .item_handle     (item_handle),
    .item_port       (item_port),
    .item_ready      (item_ready)
  );

  bfe_nbr_table u_nbr_table (
    .clk            (clk),
    .reset          (reset),
    .rewrite_read   (neighbor_read),
    .rewrite_row    (neighbor_row),
    .command_access (neighbor_access),
    .command_write  (neighbor_write),
    .command_row    (command_row[5:0]),
    .command_data   (command_data[255:0]),
    .read_data      (neighbor_data)
  );

  // Output stage and releases
  bfe_copy_out u_copy_out (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .item_valid     (item_valid),
    .item_copy      (item_copy),
    .item_last      (item_last),
    .item_end       (item_end),
    .item_data      (item_data),
    .item_handle    (item_handle),
    .item_port      (item_port),
    .item_ready     (item_ready),
    .copy_valid     (copy_valid),
    .copy_ready     (copy_ready),
    .copy_data      (copy_data),
    .copy_last      (copy_last),
    .copy_handle    (copy_handle),
    .copy_port      (copy_port),
    .head_take      (head_take),
    .head_pass      (head_pass),
    .pass_handle    (pass_handle),
    .release_space  (release_space),
    .drop_valid     (drop_valid),
    .drop_handle    (drop_handle),
    .drop_ready     (drop_ready),
    .release_valid  (release_valid),
    .release_ready  (release_ready),
    .release_handle (release_handle),
    .stat_copy      (stat_copy)
  );

  // Configuration port
  bfe_slice_cfg u_slice_cfg (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .command_row     (command_row),
    .command_data    (command_data),
    .bift_free       (!bift_read),
    .bift_access     (bift_access),
    .bift_write      (bift_write),
    .bift_mask       (bift_mask),
    .bift_entry      (bift_entry[30:0]),
    .neighbor_free   (!neighbor_read),
    .neighbor_access (neighbor_access),
    .neighbor_write  (neighbor_write),
    .neighbor_data   (neighbor_data),
    .valid_write     (valid_write),
    .valid_value     (valid_value),
    .valid_bit       (valid_bit)
  );

endmodule
