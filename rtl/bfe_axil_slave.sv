// AXI4-Lite slave on axil_clk, one transaction at a time.
// ID, SCRATCH, unmapped addresses and the counter high word are answered here. Slice configuration
// and counter low words become commands to the core domain, passed by toggling request_toggle and
// finished when the core copies it to acknowledge_toggle. Core-domain inputs are levels held for at
// least two clk cycles, and axil_clk edges are clk edges, so they are read as ordinary timed paths.

module bfe_axil_slave (
  input  logic        clk,
  input  logic        reset,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        core_reset,
  input  logic        core_available,
  input  logic        core_busy,
  input  logic        acknowledge_toggle,
  input  logic [31:0] config_read_data,
  input  logic [47:0] counter_read_data,

  output logic        request_toggle,
  output logic        command_config,
  output logic        command_write,
  output logic [2:0]  command_slice,
  output logic [11:0] command_address,
  output logic [31:0] command_wdata
);

  localparam logic [31:0] DEVICE_ID = 32'h4246_4531;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum logic [2:0] {
    SETTLE,
    IDLE,
    WRITE_OFFER,
    READ_OFFER,
    WAIT_CORE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_e;

  state_e      state;
  logic [31:0] scratch;
  logic [15:0] hold;
  logic [31:0] read_data;
  logic [1:0]  response;

  // Address decode
  logic [15:0] address;
  logic        hit_id;
  logic        hit_scratch;
  logic        hit_config;
  logic        hit_counter;
  logic        counter_high;
  logic [2:0]  counter_slice;

  assign address       = (state == WRITE_OFFER) ? s_axil_awaddr : s_axil_araddr;
  assign hit_id        = address[15:2] == 14'h0000;
  assign hit_scratch   = address[15:2] == 14'h0001;
  assign hit_config    = address[15];
  assign counter_slice = address[9:7] - 3'd2;
  assign counter_high  = address[2];
  assign hit_counter   = (address[15:11] == 5'd0) & (address[10:7] >= 4'd2) & (address[10:7] <= 4'd9) & (address[6:3] <= 4'd9);

  // Transfers
  logic write_transfer;
  logic read_transfer;
  logic core_done;

  // A master in reset may withdraw its offer before our reset lands
  assign write_transfer = (state == WRITE_OFFER) & core_available & s_axil_awvalid & s_axil_wvalid;
  assign read_transfer  = (state == READ_OFFER) & core_available & s_axil_arvalid;
  assign core_done      = request_toggle == acknowledge_toggle;

  always_ff @(posedge clk) begin
    if (reset) begin
      state    <= SETTLE;
      scratch  <= 32'd0;
      hold     <= 16'd0;
      response <= OKAY;

      // Both toggles go to 0 when both domains are in reset. With the core alone running,
      // request_toggle follows acknowledge_toggle once no command is left in the core.
      if (core_reset) begin
        request_toggle <= 1'b0;
      end else if (core_available & ~core_busy) begin
        request_toggle <= acknowledge_toggle;
      end
    end else begin
      case (state)
        SETTLE: begin
          if (core_available & ~core_busy) begin
            request_toggle <= acknowledge_toggle;
          end
          if (~core_busy & core_done) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (s_axil_awvalid & s_axil_wvalid) begin
            state <= WRITE_OFFER;
          end else if (s_axil_arvalid) begin
            state <= READ_OFFER;
          end
        end

        WRITE_OFFER: begin
          if (~s_axil_awvalid | ~s_axil_wvalid) begin
            state <= IDLE;
          end else if (write_transfer) begin
            command_config  <= 1'b1;
            command_write   <= 1'b1;
            command_slice   <= address[14:12];
            command_address <= address[11:0];
            command_wdata   <= s_axil_wdata;
            response        <= OKAY;

            if (hit_config) begin
              request_toggle <= ~request_toggle;
              state          <= WAIT_CORE;
            end else begin
              state <= WRITE_RESPONSE;
            end

            if (hit_scratch) begin
              scratch <= s_axil_wdata;
            end

            if (~hit_config & ~hit_id & ~hit_scratch & ~hit_counter) begin
              response <= DECERR;
            end
          end
        end

        READ_OFFER: begin
          if (~s_axil_arvalid) begin
            state <= IDLE;
          end else if (read_transfer) begin
            command_config  <= hit_config;
            command_write   <= 1'b0;
            command_slice   <= hit_config ? address[14:12] : counter_slice;
            command_address <= address[11:0];
            response        <= OKAY;
            read_data       <= 32'd0;

            if (hit_config | (hit_counter & ~counter_high)) begin
              request_toggle <= ~request_toggle;
              state          <= WAIT_CORE;
            end else begin
              state <= READ_RESPONSE;
            end

            if (hit_id) begin
              read_data <= DEVICE_ID;
            end else if (hit_scratch) begin
              read_data <= scratch;
            end else if (hit_counter & counter_high) begin
              read_data <= {16'd0, hold};
            end else if (~hit_config & ~hit_counter) begin
              response <= DECERR;
            end
          end
        end

        WAIT_CORE: begin
          if (~core_available) begin
            response <= SLVERR;
            state    <= command_write ? WRITE_RESPONSE : READ_RESPONSE;
          end else if (core_done) begin
            response <= OKAY;
            state    <= command_write ? WRITE_RESPONSE : READ_RESPONSE;
            if (command_config) begin
              read_data <= config_read_data;
            end else begin
              read_data <= counter_read_data[31:0];
              hold      <= counter_read_data[47:32];
            end
          end
        end

        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axil_rready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // Ports, closed while either domain is in reset
  assign s_axil_awready = (state == WRITE_OFFER) & core_available & ~reset;
  assign s_axil_wready  = (state == WRITE_OFFER) & core_available & ~reset;
  assign s_axil_arready = (state == READ_OFFER) & core_available & ~reset;
  assign s_axil_bvalid  = (state == WRITE_RESPONSE) & ~reset;
  assign s_axil_rvalid  = (state == READ_RESPONSE) & ~reset;
  assign s_axil_bresp   = response;
  assign s_axil_rresp   = response;
  assign s_axil_rdata   = read_data;

endmodule
