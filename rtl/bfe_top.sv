// Top level of the BIER forwarding engine: eight slices in two rows of four, the AXI4-Lite
// slave and configuration bridge in the west strip, the event counters, and one retiming stage on
// every copy and release bus at the south edge. Each clock domain has its own reset synchronizer.

module bfe_top (
  input  logic          clk,
  input  logic          axil_clk,
  input  logic          rst_n,
  input  logic          axil_rst_n,

  input  logic [7:0]    head_valid,
  output logic [7:0]    head_ready,
  input  logic [4095:0] head_data,
  input  logic [7:0]    head_last,
  input  logic [159:0]  head_handle,

  output logic [7:0]    copy_valid,
  input  logic [7:0]    copy_ready,
  output logic [4095:0] copy_data,
  output logic [7:0]    copy_last,
  output logic [159:0]  copy_handle,
  output logic [63:0]   copy_port,

  output logic [7:0]    release_valid,
  input  logic [7:0]    release_ready,
  output logic [159:0]  release_handle,

  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [15:0]   s_axil_awaddr,
  input  logic [2:0]    s_axil_awprot,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  output logic [1:0]    s_axil_bresp,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  input  logic [15:0]   s_axil_araddr,
  input  logic [2:0]    s_axil_arprot,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  // Resets
  logic core_reset;
  logic axil_reset;

  bfe_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  bfe_reset_sync u_axil_reset_sync (
    .clk       (axil_clk),
    .rst_n     (axil_rst_n),
    .test_mode (test_mode),
    .reset     (axil_reset)
  );

  // Every write is a whole word and protection is ignored. The ninth scan chain holds only top
  // flops, which the flow stitches, so scan_in[8] has no load here.
  logic unused_axil;

  assign unused_axil = ^{s_axil_awprot, s_axil_arprot, s_axil_wstrb, scan_in[8]};

  // AXI domain
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        command_config;
  logic        command_write;
  logic [2:0]  command_slice;
  logic [11:0] command_address;
  logic [31:0] command_wdata;
  logic        core_available;
  logic        core_busy;
  logic [31:0] config_read_data;
  logic [47:0] counter_read_data;

  bfe_axil_slave u_axil_slave (
    .clk                (axil_clk),
    .reset              (axil_reset),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .core_reset         (core_reset),
    .core_available     (core_available),
    .core_busy          (core_busy),
    .acknowledge_toggle (acknowledge_toggle),
    .config_read_data   (config_read_data),
    .counter_read_data  (counter_read_data),
    .request_toggle     (request_toggle),
    .command_config     (command_config),
    .command_write      (command_write),
    .command_slice      (command_slice),
    .command_address    (command_address),
    .command_wdata      (command_wdata)
  );

  // Configuration path
  logic         counter_request;
  logic         counter_done;
  logic [7:0]   cfg_valid;
  logic [7:0]   cfg_ready;
  logic [7:0]   cfg_write;
  logic [95:0]  cfg_addr;
  logic [255:0] cfg_wdata;
  logic [7:0]   cfg_rvalid;
  logic [255:0] cfg_rdata;

  bfe_cfg_bridge u_cfg_bridge (
    .clk                (clk),
    .reset              (core_reset),
    .axil_reset         (axil_reset),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .command_config     (command_config),
    .command_write      (command_write),
    .command_slice      (command_slice),
    .command_address    (command_address),
    .command_wdata      (command_wdata),
    .acknowledge_toggle (acknowledge_toggle),
    .busy               (core_busy),
    .available          (core_available),
    .read_data          (config_read_data),
    .counter_request    (counter_request),
    .counter_done       (counter_done),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata)
  );

  // Counters
  logic [7:0]  stat_head;
  logic [7:0]  stat_copy;
  logic [7:0]  stat_drop;
  logic [23:0] stat_drop_reason;
  logic [71:0] stat_noroute;

  bfe_counters u_counters (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .stat_head        (stat_head),
    .stat_copy        (stat_copy),
    .stat_drop        (stat_drop),
    .stat_drop_reason (stat_drop_reason),
    .stat_noroute     (stat_noroute),
    .read_request     (counter_request),
    .read_slice       (command_slice),
    .read_counter     (command_address[6:3]),
    .read_done        (counter_done),
    .read_data        (counter_read_data)
  );

  // Slice side of the copy and release buses
  logic [7:0]    slice_copy_valid;
  logic [7:0]    slice_copy_ready;
  logic [4095:0] slice_copy_data;
  logic [7:0]    slice_copy_last;
  logic [159:0]  slice_copy_handle;
  logic [63:0]   slice_copy_port;
  logic [7:0]    slice_release_valid;
  logic [7:0]    slice_release_ready;
  logic [159:0]  slice_release_handle;

  // Core scan chains run through the slices in placement order
  logic [7:0] scan_link [9];

  assign scan_link[0] = scan_in[7:0];
  assign scan_out     = {1'b0, scan_link[8]};

  // Slices, north row 0 to 3 and south row 4 to 7, west to east

  bfe_slice u_slice_0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid[0]),
    .head_ready       (head_ready[0]),
    .head_data        (head_data[511:0]),
    .head_last        (head_last[0]),
    .head_handle      (head_handle[19:0]),
    .copy_valid       (slice_copy_valid[0]),
    .copy_ready       (slice_copy_ready[0]),
    .copy_data        (slice_copy_data[511:0]),
    .copy_last        (slice_copy_last[0]),
    .copy_handle      (slice_copy_handle[19:0]),
    .copy_port        (slice_copy_port[7:0]),
    .release_valid    (slice_release_valid[0]),
    .release_ready    (slice_release_ready[0]),
    .release_handle   (slice_release_handle[19:0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_ready        (cfg_ready[0]),
    .cfg_write        (cfg_write[0]),
    .cfg_addr         (cfg_addr[11:0]),
    .cfg_wdata        (cfg_wdata[31:0]),
    .cfg_rvalid       (cfg_rvalid[0]),
    .cfg_rdata        (cfg_rdata[31:0]),
    .stat_head        (stat_head[0]),
    .stat_copy        (stat_copy[0]),
    .stat_drop        (stat_drop[0]),
    .stat_drop_reason (stat_drop_reason[2:0]),
    .stat_noroute     (stat_noroute[8:0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_link[0]),
    .scan_out         (scan_link[1])
  );

  bfe_slice u_slice_1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid[1]),
    .head_ready       (head_ready[1]),
    .head_data        (head_data[1023:512]),
    .head_last        (head_last[1]),
    .head_handle      (head_handle[39:20]),
    .copy_valid       (slice_copy_valid[1]),
    .copy_ready       (slice_copy_ready[1]),
    .copy_data        (slice_copy_data[1023:512]),
    .copy_last        (slice_copy_last[1]),
    .copy_handle      (slice_copy_handle[39:20]),
    .copy_port        (slice_copy_port[15:8]),
    .release_valid    (slice_release_valid[1]),
    .release_ready    (slice_release_ready[1]),
    .release_handle   (slice_release_handle[39:20]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_ready        (cfg_ready[1]),
    .cfg_write        (cfg_write[1]),
    .cfg_addr         (cfg_addr[23:12]),
    .cfg_wdata        (cfg_wdata[63:32]),
    .cfg_rvalid       (cfg_rvalid[1]),
    .cfg_rdata        (cfg_rdata[63:32]),
    .stat_head        (stat_head[1]),
    .stat_copy        (stat_copy[1]),
    .stat_drop        (stat_drop[1]),
    .stat_drop_reason (stat_drop_reason[5:3]),
    .stat_noroute     (stat_noroute[17:9]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_link[1]),
    .scan_out         (scan_link[2])
  );

  bfe_slice u_slice_2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid[2]),
    .head_ready       (head_ready[2]),
    .head_data        (head_data[1535:1024]),
    .head_last        (head_last[2]),
    .head_handle      (head_handle[59:40]),
    .copy_valid       (slice_copy_valid[2]),
    .copy_ready       (slice_copy_ready[2]),
    .copy_data        (slice_copy_data[1535:1024]),
    .copy_last        (slice_copy_last[2]),
    .copy_handle      (slice_copy_handle[59:40]),
    .copy_port        (slice_copy_port[23:16]),
    .release_valid    (slice_release_valid[2]),
    .release_ready    (slice_release_ready[2]),
    .release_handle   (slice_release_handle[59:40]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_ready        (cfg_ready[2]),
    .cfg_write        (cfg_write[2]),
    .cfg_addr         (cfg_addr[35:24]),
    .cfg_wdata        (cfg_wdata[95:64]),
    .cfg_rvalid       (cfg_rvalid[2]),
    .cfg_rdata        (cfg_rdata[95:64]),
    .stat_head        (stat_head[2]),
    .stat_copy        (stat_copy[2]),
    .stat_drop        (stat_drop[2]),
    .stat_drop_reason (stat_drop_reason[8:6]),
    .stat_noroute     (stat_noroute[26:18]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_link[2]),
    .scan_out         (scan_link[3])
  );

  bfe_slice u_slice_3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid[3]),
    .head_ready       (head_ready[3]),
    .head_data        (head_data[2047:1536]),
    .head_last        (head_last[3]),
    .head_handle      (head_handle[79:60]),
    .copy_valid       (slice_copy_valid[3]),
    .copy_ready       (slice_copy_ready[3]),
    .copy_data        (slice_copy_data[2047:1536]),
    .copy_last        (slice_copy_last[3]),
    .copy_handle      (slice_copy_handle[79:60]),
    .copy_port        (slice_copy_port[31:24]),
    .release_valid    (slice_release_valid[3]),
    .release_ready    (slice_release_ready[3]),
    .release_handle   (slice_release_handle[79:60]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_ready        (cfg_ready[3]),
    .cfg_write        (cfg_write[3]),
    .cfg_addr         (cfg_addr[47:36]),
    .cfg_wdata        (cfg_wdata[127:96]),
    .cfg_rvalid       (cfg_rvalid[3]),
    .cfg_rdata        (cfg_rdata[127:96]),
    .stat_head        (stat_head[3]),
    .stat_copy        (stat_copy[3]),
    .stat_drop        (stat_drop[3]),
    .stat_drop_reason (stat_drop_reason[11:9]),
    .stat_noroute     (stat_noroute[35:27]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_link[3]),
    .scan_out         (scan_link[4])
  );

  bfe_slice u_slice_4 (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid[4]),
    .head_ready       (head_ready[4]),
    .head_data        (head_data[2559:2048]),
    .head_last        (head_last[4]),
    .head_handle      (head_handle[99:80]),
    .copy_valid       (slice_copy_valid[4]),
    .copy_ready       (slice_copy_ready[4]),
    .copy_data        (slice_copy_data[2559:2048]),
    .copy_last        (slice_copy_last[4]),
    .copy_handle      (slice_copy_handle[99:80]),
    .copy_port        (slice_copy_port[39:32]),
    .release_valid    (slice_release_valid[4]),
    .release_ready    (slice_release_ready[4]),
    .release_handle   (slice_release_handle[99:80]),
    .cfg_valid        (cfg_valid[4]),
    .cfg_ready        (cfg_ready[4]),
    .cfg_write        (cfg_write[4]),
    .cfg_addr         (cfg_addr[59:48]),
    .cfg_wdata        (cfg_wdata[159:128]),
    .cfg_rvalid       (cfg_rvalid[4]),
    .cfg_rdata        (cfg_rdata[159:128]),
    .stat_head        (stat_head[4]),
    .stat_copy        (stat_copy[4]),
    .stat_drop        (stat_drop[4]),
    .stat_drop_reason (stat_drop_reason[14:12]),
    .stat_noroute     (stat_noroute[44:36]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_link[4]),
    .scan_out         (scan_link[5])
  );

  bfe_slice u_slice_5 (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid[5]),
    .head_ready       (head_ready[5]),
    .head_data        (head_data[3071:2560]),
    .head_last        (head_last[5]),
    .head_handle      (head_handle[119:100]),
    .copy_valid       (slice_copy_valid[5]),
    .copy_ready       (slice_copy_ready[5]),
    .copy_data        (slice_copy_data[3071:2560]),
    .copy_last        (slice_copy_last[5]),
    .copy_handle      (slice_copy_handle[119:100]),
    .copy_port        (slice_copy_port[47:40]),
    .release_valid    (slice_release_valid[5]),
    .release_ready    (slice_release_ready[5]),
    .release_handle   (slice_release_handle[119:100]),
    .cfg_valid        (cfg_valid[5]),
    .cfg_ready        (cfg_ready[5]),
    .cfg_write        (cfg_write[5]),
    .cfg_addr         (cfg_addr[71:60]),
    .cfg_wdata        (cfg_wdata[191:160]),
    .cfg_rvalid       (cfg_rvalid[5]),
    .cfg_rdata        (cfg_rdata[191:160]),
    .stat_head        (stat_head[5]),
    .stat_copy        (stat_copy[5]),
    .stat_drop        (stat_drop[5]),
    .stat_drop_reason (stat_drop_reason[17:15]),
    .stat_noroute     (stat_noroute[53:45]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_link[5]),
    .scan_out         (scan_link[6])
  );

  bfe_slice u_slice_6 (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid[6]),
    .head_ready       (head_ready[6]),
    .head_data        (head_data[3583:3072]),
    .head_last        (head_last[6]),
    .head_handle      (head_handle[139:120]),
    .copy_valid       (slice_copy_valid[6]),
    .copy_ready       (slice_copy_ready[6]),
    .copy_data        (slice_copy_data[3583:3072]),
    .copy_last        (slice_copy_last[6]),
    .copy_handle      (slice_copy_handle[139:120]),
    .copy_port        (slice_copy_port[55:48]),
    .release_valid    (slice_release_valid[6]),
    .release_ready    (slice_release_ready[6]),
    .release_handle   (slice_release_handle[139:120]),
    .cfg_valid        (cfg_valid[6]),
    .cfg_ready        (cfg_ready[6]),
    .cfg_write        (cfg_write[6]),
    .cfg_addr         (cfg_addr[83:72]),
    .cfg_wdata        (cfg_wdata[223:192]),
    .cfg_rvalid       (cfg_rvalid[6]),
    .cfg_rdata        (cfg_rdata[223:192]),
    .stat_head        (stat_head[6]),
    .stat_copy        (stat_copy[6]),
    .stat_drop        (stat_drop[6]),
    .stat_drop_reason (stat_drop_reason[20:18]),
    .stat_noroute     (stat_noroute[62:54]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_link[6]),
    .scan_out         (scan_link[7])
  );

  bfe_slice u_slice_7 (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid[7]),
    .head_ready       (head_ready[7]),
    .head_data        (head_data[4095:3584]),
    .head_last        (head_last[7]),
    .head_handle      (head_handle[159:140]),
    .copy_valid       (slice_copy_valid[7]),
    .copy_ready       (slice_copy_ready[7]),
    .copy_data        (slice_copy_data[4095:3584]),
    .copy_last        (slice_copy_last[7]),
    .copy_handle      (slice_copy_handle[159:140]),
    .copy_port        (slice_copy_port[63:56]),
    .release_valid    (slice_release_valid[7]),
    .release_ready    (slice_release_ready[7]),
    .release_handle   (slice_release_handle[159:140]),
    .cfg_valid        (cfg_valid[7]),
    .cfg_ready        (cfg_ready[7]),
    .cfg_write        (cfg_write[7]),
    .cfg_addr         (cfg_addr[95:84]),
    .cfg_wdata        (cfg_wdata[255:224]),
    .cfg_rvalid       (cfg_rvalid[7]),
    .cfg_rdata        (cfg_rdata[255:224]),
    .stat_head        (stat_head[7]),
    .stat_copy        (stat_copy[7]),
    .stat_drop        (stat_drop[7]),
    .stat_drop_reason (stat_drop_reason[23:21]),
    .stat_noroute     (stat_noroute[71:63]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_link[7]),
    .scan_out         (scan_link[8])
  );

  // Copy and release retiming at the south edge

  bfe_copy_retime u_retime_0 (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .slice_copy_valid     (slice_copy_valid[0]),
    .slice_copy_ready     (slice_copy_ready[0]),
    .slice_copy_data      (slice_copy_data[511:0]),
    .slice_copy_last      (slice_copy_last[0]),
    .slice_copy_handle    (slice_copy_handle[19:0]),
    .slice_copy_port      (slice_copy_port[7:0]),
    .slice_release_valid  (slice_release_valid[0]),
    .slice_release_ready  (slice_release_ready[0]),
    .slice_release_handle (slice_release_handle[19:0]),
    .copy_valid           (copy_valid[0]),
    .copy_ready           (copy_ready[0]),
    .copy_data            (copy_data[511:0]),
    .copy_last            (copy_last[0]),
    .copy_handle          (copy_handle[19:0]),
    .copy_port            (copy_port[7:0]),
    .release_valid        (release_valid[0]),
    .release_ready        (release_ready[0]),
    .release_handle       (release_handle[19:0])
  );

  bfe_copy_retime u_retime_1 (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .slice_copy_valid     (slice_copy_valid[1]),
    .slice_copy_ready     (slice_copy_ready[1]),
    .slice_copy_data      (slice_copy_data[1023:512]),
    .slice_copy_last      (slice_copy_last[1]),
    .slice_copy_handle    (slice_copy_handle[39:20]),
    .slice_copy_port      (slice_copy_port[15:8]),
    .slice_release_valid  (slice_release_valid[1]),
    .slice_release_ready  (slice_release_ready[1]),
    .slice_release_handle (slice_release_handle[39:20]),
    .copy_valid           (copy_valid[1]),
    .copy_ready           (copy_ready[1]),
    .copy_data            (copy_data[1023:512]),
    .copy_last            (copy_last[1]),
    .copy_handle          (copy_handle[39:20]),
    .copy_port            (copy_port[15:8]),
    .release_valid        (release_valid[1]),
    .release_ready        (release_ready[1]),
    .release_handle       (release_handle[39:20])
  );

  bfe_copy_retime u_retime_2 (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .slice_copy_valid     (slice_copy_valid[2]),
    .slice_copy_ready     (slice_copy_ready[2]),
    .slice_copy_data      (slice_copy_data[1535:1024]),
    .slice_copy_last      (slice_copy_last[2]),
    .slice_copy_handle    (slice_copy_handle[59:40]),
    .slice_copy_port      (slice_copy_port[23:16]),
    .slice_release_valid  (slice_release_valid[2]),
    .slice_release_ready  (slice_release_ready[2]),
    .slice_release_handle (slice_release_handle[59:40]),
    .copy_valid           (copy_valid[2]),
    .copy_ready           (copy_ready[2]),
    .copy_data            (copy_data[1535:1024]),
    .copy_last            (copy_last[2]),
    .copy_handle          (copy_handle[59:40]),
    .copy_port            (copy_port[23:16]),
    .release_valid        (release_valid[2]),
    .release_ready        (release_ready[2]),
    .release_handle       (release_handle[59:40])
  );

  bfe_copy_retime u_retime_3 (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .slice_copy_valid     (slice_copy_valid[3]),
    .slice_copy_ready     (slice_copy_ready[3]),
    .slice_copy_data      (slice_copy_data[2047:1536]),
    .slice_copy_last      (slice_copy_last[3]),
    .slice_copy_handle    (slice_copy_handle[79:60]),
    .slice_copy_port      (slice_copy_port[31:24]),
    .slice_release_valid  (slice_release_valid[3]),
    .slice_release_ready  (slice_release_ready[3]),
    .slice_release_handle (slice_release_handle[79:60]),
    .copy_valid           (copy_valid[3]),
    .copy_ready           (copy_ready[3]),
    .copy_data            (copy_data[2047:1536]),
    .copy_last            (copy_last[3]),
    .copy_handle          (copy_handle[79:60]),
    .copy_port            (copy_port[31:24]),
    .release_valid        (release_valid[3]),
    .release_ready        (release_ready[3]),
    .release_handle       (release_handle[79:60])
  );

  bfe_copy_retime u_retime_4 (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .slice_copy_valid     (slice_copy_valid[4]),
    .slice_copy_ready     (slice_copy_ready[4]),
    .slice_copy_data      (slice_copy_data[2559:2048]),
    .slice_copy_last      (slice_copy_last[4]),
    .slice_copy_handle    (slice_copy_handle[99:80]),
    .slice_copy_port      (slice_copy_port[39:32]),
    .slice_release_valid  (slice_release_valid[4]),
    .slice_release_ready  (slice_release_ready[4]),
    .slice_release_handle (slice_release_handle[99:80]),
    .copy_valid           (copy_valid[4]),
    .copy_ready           (copy_ready[4]),
    .copy_data            (copy_data[2559:2048]),
    .copy_last            (copy_last[4]),
    .copy_handle          (copy_handle[99:80]),
    .copy_port            (copy_port[39:32]),
    .release_valid        (release_valid[4]),
    .release_ready        (release_ready[4]),
    .release_handle       (release_handle[99:80])
  );

  bfe_copy_retime u_retime_5 (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .slice_copy_valid     (slice_copy_valid[5]),
    .slice_copy_ready     (slice_copy_ready[5]),
    .slice_copy_data      (slice_copy_data[3071:2560]),
    .slice_copy_last      (slice_copy_last[5]),
    .slice_copy_handle    (slice_copy_handle[119:100]),
    .slice_copy_port      (slice_copy_port[47:40]),
    .slice_release_valid  (slice_release_valid[5]),
    .slice_release_ready  (slice_release_ready[5]),
    .slice_release_handle (slice_release_handle[119:100]),
    .copy_valid           (copy_valid[5]),
    .copy_ready           (copy_ready[5]),
    .copy_data            (copy_data[3071:2560]),
    .copy_last            (copy_last[5]),
    .copy_handle          (copy_handle[119:100]),
    .copy_port            (copy_port[47:40]),
    .release_valid        (release_valid[5]),
    .release_ready        (release_ready[5]),
    .release_handle       (release_handle[119:100])
  );

  bfe_copy_retime u_retime_6 (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .slice_copy_valid     (slice_copy_valid[6]),
    .slice_copy_ready     (slice_copy_ready[6]),
    .slice_copy_data      (slice_copy_data[3583:3072]),
    .slice_copy_last      (slice_copy_last[6]),
    .slice_copy_handle    (slice_copy_handle[139:120]),
    .slice_copy_port      (slice_copy_port[55:48]),
    .slice_release_valid  (slice_release_valid[6]),
    .slice_release_ready  (slice_release_ready[6]),
    .slice_release_handle (slice_release_handle[139:120]),
    .copy_valid           (copy_valid[6]),
    .copy_ready           (copy_ready[6]),
    .copy_data            (copy_data[3583:3072]),
    .copy_last            (copy_last[6]),
    .copy_handle          (copy_handle[139:120]),
    .copy_port            (copy_port[55:48]),
    .release_valid        (release_valid[6]),
    .release_ready        (release_ready[6]),
    .release_handle       (release_handle[139:120])
  );

  bfe_copy_retime u_retime_7 (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .slice_copy_valid     (slice_copy_valid[7]),
    .slice_copy_ready     (slice_copy_ready[7]),
    .slice_copy_data      (slice_copy_data[4095:3584]),
    .slice_copy_last      (slice_copy_last[7]),
    .slice_copy_handle    (slice_copy_handle[159:140]),
    .slice_copy_port      (slice_copy_port[63:56]),
    .slice_release_valid  (slice_release_valid[7]),
    .slice_release_ready  (slice_release_ready[7]),
    .slice_release_handle (slice_release_handle[159:140]),
    .copy_valid           (copy_valid[7]),
    .copy_ready           (copy_ready[7]),
    .copy_data            (copy_data[4095:3584]),
    .copy_last            (copy_last[7]),
    .copy_handle          (copy_handle[159:140]),
    .copy_port            (copy_port[63:56]),
    .release_valid        (release_valid[7]),
    .release_ready        (release_ready[7]),
    .release_handle       (release_handle[159:140])
  );

endmodule
