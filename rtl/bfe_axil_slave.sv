// AXI4-Lite slave on axil_clk, one transaction at a time.
// ID, SCRATCH, unmapped addresses and the counter high word are answered here. Slice configuration
// and counter low words become commands to the core domain, passed by toggling request_toggle and
// finished when the core copies it to acknowledge_toggle. Core-domain inputs are levels held for at
// least two clk cycles, and axil_clk edges are clk edges, so they are read as ordinary timed paths.
// Every AXI output comes straight from a flop to meet the port budget.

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

  // Port flops
  logic write_ready;
  logic read_ready;
  logic write_valid;
  logic read_valid;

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
  logic write_to_core;
  logic read_to_core;
  logic core_done;

  // A master in reset may withdraw its offer before our reset lands
  assign write_transfer = write_ready & s_axil_awvalid & s_axil_wvalid;
  assign read_transfer  = read_ready & s_axil_arvalid;
  assign write_to_core  = hit_config;
  assign read_to_core   = hit_config | (hit_counter & ~counter_high);
  assign core_done      = request_toggle == acknowledge_toggle;

  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= SETTLE;
      scratch     <= 32'd0;
      hold        <= 16'd0;
      response    <= OKAY;
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      write_valid <= 1'b0;
      read_valid  <= 1'b0;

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
            state       <= WRITE_OFFER;
            write_ready <= core_available;
          end else if (s_axil_arvalid) begin
            state      <= READ_OFFER;
            read_ready <= core_available;
          end
        end

        WRITE_OFFER: begin
          if (write_transfer) begin
            write_ready     <= 1'b0;
            command_config  <= 1'b1;
            command_write   <= 1'b1;
            command_slice   <= address[14:12];
            command_address <= address[11:0];
            command_wdata   <= s_axil_wdata;
            response        <= OKAY;

            // Ready is a flop and can still be high in the cycle in which the core enters reset.
            // A core command taken then is answered at once with SLVERR.
            if (write_to_core & ~core_available) begin
              response    <= SLVERR;
              write_valid <= 1'b1;
              state       <= WRITE_RESPONSE;
            end else if (write_to_core) begin
              request_toggle <= ~request_toggle;
              state          <= WAIT_CORE;
            end else begin
              write_valid <= 1'b1;
              state       <= WRITE_RESPONSE;
            end

            if (hit_scratch) begin
              scratch <= s_axil_wdata;
            end

            if (~hit_config & ~hit_id & ~hit_scratch & ~hit_counter) begin
              response <= DECERR;
            end
          end else if (~s_axil_awvalid | ~s_axil_wvalid) begin
            write_ready <= 1'b0;
            state       <= IDLE;
          end else begin
            write_ready <= core_available;
          end
        end

        READ_OFFER: begin
          if (read_transfer) begin
            read_ready      <= 1'b0;
            command_config  <= hit_config;
            command_write   <= 1'b0;
            command_slice   <= hit_config ? address[14:12] : counter_slice;
            command_address <= address[11:0];
            response        <= OKAY;
            read_data       <= 32'd0;

            if (read_to_core & ~core_available) begin
              response   <= SLVERR;
              read_valid <= 1'b1;
              state      <= READ_RESPONSE;
            end else if (read_to_core) begin
              request_toggle <= ~request_toggle;
              state          <= WAIT_CORE;
            end else begin
              read_valid <= 1'b1;
              state      <= READ_RESPONSE;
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
          end else if (~s_axil_arvalid) begin
            read_ready <= 1'b0;
            state      <= IDLE;
          end else if (s_axil_awvalid & s_axil_wvalid) begin
            // A whole write that arrives while the read is not yet offered is taken first
            read_ready  <= 1'b0;
            write_ready <= core_available;
            state       <= WRITE_OFFER;
          end else begin
            read_ready <= core_available;
          end
        end

        WAIT_CORE: begin
          if (~core_available) begin
            response    <= SLVERR;
            write_valid <= command_write;
            read_valid  <= ~command_write;
            state       <= command_write ? WRITE_RESPONSE : READ_RESPONSE;
          end else if (core_done) begin
            response    <= OKAY;
            write_valid <= command_write;
            read_valid  <= ~command_write;
            state       <= command_write ? WRITE_RESPONSE : READ_RESPONSE;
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
            write_valid <= 1'b0;
            state       <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axil_rready) begin
            read_valid <= 1'b0;
            state      <= IDLE;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // Ports
  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_arready = read_ready;
  assign s_axil_bvalid  = write_valid;
  assign s_axil_rvalid  = read_valid;
  assign s_axil_bresp   = response;
  assign s_axil_rresp   = response;
  assign s_axil_rdata   = read_data;

endmodule
