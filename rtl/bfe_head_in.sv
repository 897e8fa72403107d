// Input stage. Head beats are registered at the pins and then written into one of two window registers,
// which are filled, parsed and handed on in turn, so the next head can arrive while the previous window
// is still walked or waits for parsed_ready. A window register stays owned from the acceptance of its
// head's last beat until its parsed transfer, and head_ready is registered from the ownership that the
// next cycle will see.

module bfe_head_in #(
  parameter int WINDOW_BYTES = 128
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      head_valid,
  output logic                      head_ready,
  input  logic [511:0]              head_data,
  input  logic                      head_last,
  input  logic [19:0]               head_handle,
  output logic                      stat_head,
  output logic                      stat_drop,
  output logic [2:0]                stat_drop_reason,
  output logic                      parsed_valid,
  input  logic                      parsed_ready,
  output logic [WINDOW_BYTES*8-1:0] parsed_window,
  output logic [19:0]               parsed_handle,
  output logic                      parsed_drop,
  output logic [6:0]                parsed_offset
);

  localparam int BEATS = (WINDOW_BYTES + 63) / 64;
  localparam int LAST_BYTES = WINDOW_BYTES - 64 * (BEATS - 1);
  localparam int INDEX_BITS = $clog2(BEATS + 1);

  // Pin registers
  logic         beat_valid;
  logic [511:0] beat_data;
  logic         beat_last;
  logic [19:0]  beat_handle;

  always_ff @(posedge clk) begin
    beat_data <= head_data;
    beat_last <= head_last;
    beat_handle <= head_handle;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= head_valid && head_ready;
    end
  end

  // Window ownership, tracked at the pins
  logic       accept_last;
  logic       release_head;
  logic       input_pointer;
  logic       output_pointer;
  logic [1:0] owned;
  logic [1:0] owned_next;
  logic       input_pointer_next;

  assign accept_last = head_valid && head_ready && head_last;
  assign release_head = parsed_valid && parsed_ready;
  assign input_pointer_next = input_pointer ^ accept_last;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      owned_next[w] = owned[w] && !(release_head && output_pointer == 1'(w));
      if (accept_last && input_pointer == 1'(w)) begin
        owned_next[w] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owned <= 2'b00;
      input_pointer <= 1'b0;
      output_pointer <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      owned <= owned_next;
      input_pointer <= input_pointer_next;
      output_pointer <= output_pointer ^ release_head;
      head_ready <= !owned_next[input_pointer_next];
    end
  end

  // Beat position within the head, BEATS for beats past the window
  logic [INDEX_BITS-1:0] beat_index;
  logic [INDEX_BITS-1:0] beat_index_next;
  logic                  fill_pointer;
  logic                  fill_pointer_next;

  always_comb begin
    beat_index_next = beat_index;
    fill_pointer_next = fill_pointer;
    if (beat_valid && beat_last) begin
      beat_index_next = '0;
      fill_pointer_next = !fill_pointer;
    end else if (beat_valid && beat_index != INDEX_BITS'(BEATS)) begin
      beat_index_next = beat_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= '0;
      fill_pointer <= 1'b0;
    end else begin
      beat_index <= beat_index_next;
      fill_pointer <= fill_pointer_next;
    end
  end

  // Window registers, one gated clock per beat
  logic [WINDOW_BYTES*8-1:0] window [2];
  logic [19:0]               handle [2];

  for (genvar w = 0; w < 2; w++) begin : gen_window
    for (genvar b = 0; b < BEATS; b++) begin : gen_beat
      localparam int BYTES = (b == BEATS - 1) ? LAST_BYTES : 64;

      logic               load;
      logic               gated_clk;
      logic [BYTES*8-1:0] data;

      assign load = beat_valid && fill_pointer == 1'(w) && beat_index == INDEX_BITS'(b);

      bfe_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        data <= beat_data[511 -: BYTES*8];
      end

      assign window[w][WINDOW_BYTES*8-1-512*b -: BYTES*8] = data;

      // Handle comes with the first beat
      if (b == 0) begin : gen_handle
        logic [19:0] first_handle;

        always_ff @(posedge gated_clk) begin
          first_handle <= beat_handle;
        end

        assign handle[w] = first_handle;
      end
    end
  end

  // Framing and completion of each window
  logic [1:0] framing;
  logic [1:0] complete;
  logic       parse_pointer;
  logic       start;
  logic       start_ready;
  logic       start_from_pins;
  logic       start_from_window;

  // A head whose last beat sits in the pin register starts from there, to save the cycle of the
  // window write. It is always next in turn, because a completed window still waiting for the
  // parser leaves no free window for a newer head. The flag is registered a cycle ahead and does
  // not wait for start_ready, so the wide window selection starts from flops.
  logic pins_hold_next_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      pins_hold_next_head <= 1'b0;
    end else begin
      pins_hold_next_head <= head_valid && head_ready && head_last
                             && beat_index_next == INDEX_BITS'(BEATS - 1);
    end
  end

  assign start_from_pins = pins_hold_next_head && start_ready;
  assign start_from_window = complete[parse_pointer] && start_ready;
  assign start = start_from_pins || start_from_window;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (beat_valid && beat_last && fill_pointer == 1'(w)) begin
        framing[w] <= beat_index != INDEX_BITS'(BEATS - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      complete <= 2'b00;
      parse_pointer <= 1'b0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (beat_valid && beat_last && fill_pointer == 1'(w) && !start_from_pins) begin
          complete[w] <= 1'b1;
        end else if (start_from_window && parse_pointer == 1'(w)) begin
          complete[w] <= 1'b0;
        end
      end
      parse_pointer <= parse_pointer ^ start;
    end
  end

  // Window as the parser sees it
  logic [WINDOW_BYTES*8-1:0] parse_window;
  logic                      parse_framing;

  always_comb begin
    parse_window = window[parse_pointer];
    parse_framing = framing[parse_pointer];
    if (pins_hold_next_head) begin
      parse_window[LAST_BYTES*8-1:0] = beat_data[511 -: LAST_BYTES*8];
      parse_framing = 1'b0;
    end
  end

  // Parser
  logic [2:0] parsed_reason;

  bfe_parser #(
    .WINDOW_BYTES (WINDOW_BYTES)
  ) u_parser (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .start         (start),
    .start_ready   (start_ready),
    .window        (parse_window),
    .framing       (parse_framing),
    .result_valid  (parsed_valid),
    .result_ready  (parsed_ready),
    .result_drop   (parsed_drop),
    .result_reason (parsed_reason),
    .result_offset (parsed_offset)
  );

  // Parsed head
  assign parsed_window = window[output_pointer];
  assign parsed_handle = handle[output_pointer];

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_head <= 1'b0;
      stat_drop <= 1'b0;
      stat_drop_reason <= 3'd0;
    end else begin
      stat_head <= beat_valid && beat_last;
      stat_drop <= release_head && parsed_drop;
      stat_drop_reason <= (release_head && parsed_drop) ? parsed_reason : 3'd0;
    end
  end

endmodule
