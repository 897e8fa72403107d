// Configuration port of the slice. Word writes fill the 288-bit staging register, and the four command
// addresses start a row commit or a row read that waits for a free cycle of its table. cfg_ready stays
// low from a command until its row is written or its data are back in the staging register.

module bfe_slice_cfg (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Request port
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  // Addresses are word aligned
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  cfg_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // Table commands
  output logic [7:0]   command_row,
  output logic [287:0] command_data,
  input  logic         bift_free,
  output logic         bift_access,
  output logic         bift_write,
  input  logic [255:0] bift_mask,
  input  logic [30:0]  bift_entry,
  input  logic         neighbor_free,
  output logic         neighbor_access,
  output logic         neighbor_write,
  input  logic [255:0] neighbor_data,

  // Valid vector
  output logic         valid_write,
  output logic         valid_value,
  input  logic         valid_bit
);

  // Command codes, from address bits 3:2
  localparam logic [1:0] BIFT_COMMIT = 2'd0;
  localparam logic [1:0] BIFT_READ = 2'd1;
  localparam logic [1:0] NBR_COMMIT = 2'd2;
  localparam logic [1:0] NBR_READ = 2'd3;

  localparam int STAGE_WORDS = 9;

  // Request register
  // A request is carried out in the cycle after it transfers. The clock gates of the staging register
  // are reached well before its flip-flops, so their enables come from this register and not from the
  // ports, which arrive late from the top.
  logic        take;
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_wdata;

  assign take = cfg_valid && cfg_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_word <= cfg_addr[11:2];
    request_wdata <= cfg_wdata;
  end

  // Request decode
  logic write_request;
  logic read_request;
  logic stage_select;
  logic command_select;
  logic take_waits;

  assign write_request = request_valid && request_write;
  assign read_request = request_valid && !request_write;
  assign stage_select = request_word < 10'(STAGE_WORDS);
  assign command_select = request_word[9:2] == 8'd4;

  // A command or a read holds cfg_ready low from the cycle after it transfers
  assign take_waits = take && (!cfg_write || cfg_addr[11:4] == 8'd4);

  // Command state
  logic       command_valid;
  logic [1:0] command;
  logic       capture;
  logic       issue;
  logic       command_next;
  logic       capture_next;

  assign issue = command_valid && (command[1] ? neighbor_free : bift_free);
  assign command_next = write_request && command_select || command_valid && !issue;
  assign capture_next = issue && (command == BIFT_READ || command == NBR_READ);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      capture <= 1'b0;
      cfg_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      command_valid <= command_next;
      capture <= capture_next;
      cfg_ready <= !(take_waits || command_next || capture_next || read_request);
      cfg_rvalid <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request && command_select) begin
      command <= request_word[1:0];
      command_row <= request_wdata[7:0];
    end
  end

  assign bift_access = issue && !command[1];
  assign bift_write = command == BIFT_COMMIT;
  assign neighbor_access = issue && command[1];
  assign neighbor_write = command == NBR_COMMIT;

  assign valid_write = issue && command == BIFT_COMMIT;
  assign valid_value = command_data[287];

  // Staging register, one gated clock a word
  logic [31:0] stage [STAGE_WORDS];

  for (genvar index = 0; index < STAGE_WORDS; index++) begin : gen_stage
    logic        load;
    logic        stage_clk;
    logic [31:0] captured;

    if (index < 8) begin : gen_row_word
      assign captured = (command == BIFT_READ) ? bift_mask[32*index +: 32] : neighbor_data[32*index +: 32];
      assign load = reset || write_request && request_word == 10'(index) || capture;
    end else begin : gen_entry_word
      assign captured = {valid_bit, bift_entry};
      assign load = reset || write_request && request_word == 10'(index) || capture && command == BIFT_READ;
    end

    bfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    logic [31:0] stored;

    always_ff @(posedge stage_clk) begin
      if (reset) begin
        stored <= '0;
      end else if (capture) begin
        stored <= captured;
      end else begin
        stored <= request_wdata;
      end
    end

    assign stage[index] = stored;
    assign command_data[32*index +: 32] = stored;
  end

  // Read data, zero outside the staging register
  always_ff @(posedge clk) begin
    if (read_request) begin
      cfg_rdata <= stage_select ? stage[request_word[3:0]] : 32'd0;
    end
  end

endmodule
