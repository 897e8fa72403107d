// Core side of the configuration path between the AXI slave and the slices.
// The AXI domain toggles request_toggle for each command, and we take it when it differs from
// acknowledge_toggle and no command is running, then copy request_toggle back when it is done.
// A slice command runs along each row of four slices through one register stage per column and
// every slice sees cfg_valid in the same cycle. Completions come back as counts along the rows, and
// the command is done when all eight slices have taken a write or the addressed one has answered.

module bfe_cfg_bridge (
  input  logic         clk,
  input  logic         reset,
  input  logic         axil_reset,
  input  logic         scan_en,

  input  logic         request_toggle,
  input  logic         command_config,
  input  logic         command_write,
  input  logic [2:0]   command_slice,
  input  logic [11:0]  command_address,
  input  logic [31:0]  command_wdata,
  output logic         acknowledge_toggle,
  output logic         busy,
  output logic         available,
  output logic [31:0]  read_data,

  output logic         counter_request,
  input  logic         counter_done,

  output logic [7:0]   cfg_valid,
  input  logic [7:0]   cfg_ready,
  output logic [7:0]   cfg_write,
  output logic [95:0]  cfg_addr,
  output logic [255:0] cfg_wdata,
  input  logic [7:0]   cfg_rvalid,
  input  logic [255:0] cfg_rdata
);

  // Command take and finish
  logic       running;
  logic       take;
  logic       issue;
  logic       finish;
  logic [3:0] done_count;
  logic [3:0] done_total;
  logic [3:0] done_expected;
  logic [2:0] row_count [2];
  logic [31:0] row_data [2];

  assign take            = ~busy & (request_toggle != acknowledge_toggle);
  assign issue           = take & command_config;
  assign counter_request = take & ~command_config;

  assign done_total    = done_count + 4'(row_count[0]) + 4'(row_count[1]);
  assign done_expected = command_write ? 4'd8 : 4'd1;
  assign finish        = busy & (command_config ? (done_total == done_expected) : counter_done);

  // Both toggles go to 0 only while both domains are in reset, which the AXI slave sees from
  // the same two reset trees, so the pair settles from any start and a one-domain reset never
  // repeats or loses a command.
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge_toggle <= axil_reset ? 1'b0 : request_toggle;
      busy               <= 1'b0;
      running            <= 1'b0;
      done_count         <= 4'd0;
    end else begin
      running <= 1'b1;

      if (take) begin
        busy       <= 1'b1;
        done_count <= 4'd0;
      end else if (finish) begin
        busy               <= 1'b0;
        acknowledge_toggle <= request_toggle;
      end else if (busy) begin
        done_count <= done_total;
      end
    end
  end

  assign available = running & ~reset;

  // Read data capture
  logic read_load;
  logic read_clk;

  assign read_load = busy & ~command_write & ((row_count[0] != 3'd0) | (row_count[1] != 3'd0));

  bfe_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= row_data[0] | row_data[1];
  end

  // Row pipelines, slice 4 row + column
  for (genvar row = 0; row < 2; row++) begin : g_row
    logic [2:0]       stage_issue;
    logic [2:0][47:0] stage_command;
    logic [3:0][2:0]  return_count;
    logic [3:0][31:0] return_data;

    for (genvar column = 0; column < 4; column++) begin : g_column
      localparam int unsigned SLICE = 4 * row + column;
      localparam int unsigned DELAY = 3 - column;

      logic        stage_load;
      logic [47:0] stage_source;
      logic        stage_clk;
      logic        issue_q;
      logic [47:0] command_q;
      logic        go;
      logic        selected;
      logic        request_valid;
      logic        write_taken;
      logic        done;
      logic [31:0] answer;
      logic [2:0]  count_in;
      logic [31:0] data_in;
      logic [2:0]  count_q;
      logic [31:0] data_q;

      // Forward stage
      if (column == 0) begin : g_first
        assign stage_load   = issue;
        assign stage_source = {command_write, command_slice, command_address, command_wdata};
      end else begin : g_next
        assign stage_load   = stage_issue[column-1];
        assign stage_source = stage_command[column-1];
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          issue_q <= 1'b0;
        end else begin
          issue_q <= stage_load;
        end
      end

      bfe_clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (stage_load),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        command_q <= stage_source;
      end

      if (column < 3) begin : g_forward
        assign stage_issue[column]   = issue_q;
        assign stage_command[column] = command_q;
      end

      // Wait for the last column
      if (DELAY == 0) begin : g_last
        assign go = issue_q;
      end else begin : g_wait
        logic [DELAY-1:0] delay;

        always_ff @(posedge clk) begin
          if (reset) begin
            delay <= '0;
          end else begin
            delay <= DELAY'({delay, issue_q});
          end
        end

        assign go = delay[DELAY-1];
      end

      // Slice request
      assign selected = command_q[47] | (command_q[46:44] == 3'(SLICE));

      always_ff @(posedge clk) begin
        if (reset) begin
          request_valid <= 1'b0;
          write_taken   <= 1'b0;
        end else begin
          if (go & selected) begin
            request_valid <= 1'b1;
          end else if (cfg_ready[SLICE]) begin
            request_valid <= 1'b0;
          end

          // A table command holds cfg_ready low until it is done, so a write is complete in the
          // first cycle after its transfer in which cfg_ready is high again.
          write_taken <= (request_valid & cfg_ready[SLICE] & command_q[47]) | (write_taken & ~cfg_ready[SLICE]);
        end
      end

      assign cfg_valid[SLICE]          = request_valid;
      assign cfg_write[SLICE]          = command_q[47];
      assign cfg_addr[12*SLICE +: 12]  = command_q[43:32];
      assign cfg_wdata[32*SLICE +: 32] = command_q[31:0];

      // Return stage
      assign done   = (write_taken & cfg_ready[SLICE]) | cfg_rvalid[SLICE];
      assign answer = cfg_rvalid[SLICE] ? cfg_rdata[32*SLICE +: 32] : 32'd0;

      if (column == 3) begin : g_end
        assign count_in = 3'd0;
        assign data_in  = 32'd0;
      end else begin : g_pass
        assign count_in = return_count[column+1];
        assign data_in  = return_data[column+1];
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          count_q <= 3'd0;
        end else begin
          count_q <= count_in + 3'(done);
        end
      end

      always_ff @(posedge clk) begin
        data_q <= data_in | answer;
      end

      assign return_count[column] = count_q;
      assign return_data[column]  = data_q;
    end

    assign row_count[row] = return_count[0];
    assign row_data[row]  = return_data[0];
  end

endmodule
