// Extension-header parser. In the start cycle the window is reduced to a table entry for every 8-byte
// position a header can start at: the class of its next-header byte, the one-hot position of the header
// after it, and the BitString offset and late drop reason if it holds the BIER option. Four walk cycles
// then make one header step each, and the last also makes the fifth step, which can only end the walk.
// The next head's tables load in that last cycle, so the parser takes a head every four cycles.

module bfe_parser #(
  parameter int WINDOW_BYTES = 128
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic                      start,
  output logic                      start_ready,
  input  logic [WINDOW_BYTES*8-1:0] window,
  input  logic                      framing,
  output logic                      result_valid,
  input  logic                      result_ready,
  output logic                      result_drop,
  output logic [2:0]                result_reason,
  output logic [6:0]                result_offset
);

  localparam int POSITIONS = WINDOW_BYTES / 8;
  localparam int FIRST = 5;
  localparam int PADDED_BYTES = WINDOW_BYTES + 16;

  // Drop reasons
  localparam logic [2:0] HOP_LIMIT = 3'd1;
  localparam logic [2:0] NO_BIER = 3'd2;
  localparam logic [2:0] CHAIN_LONG = 3'd3;
  localparam logic [2:0] HEADER_PAST_WINDOW = 3'd4;
  localparam logic [2:0] BITSTRING_PAST_WINDOW = 3'd5;
  localparam logic [2:0] BAD_BSL = 3'd6;
  localparam logic [2:0] FRAMING = 3'd7;

  // Next-header codes
  localparam logic [7:0] HOP_BY_HOP = 8'd0;
  localparam logic [7:0] ROUTING = 8'd43;
  localparam logic [7:0] FRAGMENT = 8'd44;
  localparam logic [7:0] DESTINATION = 8'd60;
  localparam logic [7:0] BIER_OPTION = 8'h3E;

  // Table entry of one position, and walk state
  localparam int ENTRY_BITS = POSITIONS + 15;
  localparam int WALK_BITS = POSITIONS + 18;

  // Window bytes, zero past the window
  logic [7:0] window_byte [PADDED_BYTES];

  for (genvar index = 0; index < PADDED_BYTES; index++) begin : gen_byte
    if (index < WINDOW_BYTES) begin : gen_inside
      assign window_byte[index] = window[WINDOW_BYTES*8-1-8*index -: 8];
    end else begin : gen_outside
      assign window_byte[index] = 8'h00;
    end
  end

  // Per-position tables
  wire [POSITIONS*ENTRY_BITS-1:0] entries;

  for (genvar q = 0; q < POSITIONS; q++) begin : gen_position
    if (q < FIRST) begin : gen_fixed_header
      assign entries[q*ENTRY_BITS +: ENTRY_BITS] = '0;
    end else begin : gen_extension
      logic [7:0]         header_byte;
      logic [7:0]         length_byte;
      logic [7:0]         type_byte;
      logic [7:0]         pad_length;
      logic               extension;
      logic               fragment;
      logic               destination;
      logic [POSITIONS:0] following;
      logic [7:0]         option_at;
      logic               found;
      logic               bitstring_past;
      logic               bsl_bad;
      logic [6:0]         offset;
      logic [2:0]         reason;

      assign header_byte = window_byte[8*q];
      assign length_byte = window_byte[8*q+1];
      assign type_byte = window_byte[8*q+2];
      assign pad_length = window_byte[8*q+3];

      // Class of the header that follows
      assign extension = header_byte == HOP_BY_HOP || header_byte == ROUTING
                         || header_byte == FRAGMENT || header_byte == DESTINATION;
      assign fragment = header_byte == FRAGMENT;
      assign destination = header_byte == DESTINATION;

      // Position after a header of 8 * (length + 1) bytes
      always_comb begin
        following = '0;
        for (int target = q + 1; target < POSITIONS; target++) begin
          following[target] = length_byte == 8'(target - q - 1);
        end
        following[POSITIONS] = 9'(length_byte) + 9'(q + 1) >= 9'(POSITIONS);
      end

      // Option type at 8 * q + 2 + k: directly, after Pad1, or after PadN of n = k - 2 <= 5 bytes
      always_comb begin
        option_at[0] = type_byte == BIER_OPTION;
        option_at[1] = type_byte == 8'h00 && pad_length == BIER_OPTION;
        for (int k = 2; k < 8; k++) begin
          option_at[k] = type_byte == 8'h01 && pad_length == 8'(k - 2) && window_byte[8*q+2+k] == BIER_OPTION;
        end
      end

      // BitString at 8 * q + 16 + k, BSL at 8 * q + 9 + k
      always_comb begin
        found = |option_at;
        bitstring_past = 1'b0;
        bsl_bad = 1'b0;
        offset = '0;
        for (int k = 0; k < 8; k++) begin
          if (8 * q + 48 + k > WINDOW_BYTES) begin
            bitstring_past = bitstring_past || option_at[k];
          end
          bsl_bad = bsl_bad || (option_at[k] && window_byte[8*q+9+k][7:4] != 4'd3);
          offset = offset | ({7{option_at[k]}} & 7'(8 * q + 16 + k));
        end
        reason = 3'd0;
        if (bitstring_past) begin
          reason = BITSTRING_PAST_WINDOW;
        end else if (bsl_bad) begin
          reason = BAD_BSL;
        end
      end

      assign entries[q*ENTRY_BITS +: ENTRY_BITS] = {extension, fragment, destination, found, offset, reason, following};
    end
  end

  // Walk start from the fixed IPv6 header
  logic [WALK_BITS-1:0] walk_first;

  always_comb begin
    logic               done;
    logic [2:0]         reason;
    logic               extension;
    logic               fragment;
    logic               destination;
    logic [POSITIONS:0] position;

    done = 1'b1;
    reason = 3'd0;
    if (framing) begin
      reason = FRAMING;
    end else if (window_byte[0][7:4] != 4'd6) begin
      reason = NO_BIER;
    end else if (window_byte[7] <= 8'd1) begin
      reason = HOP_LIMIT;
    end else begin
      done = 1'b0;
    end
    extension = window_byte[6] == HOP_BY_HOP || window_byte[6] == ROUTING
                || window_byte[6] == FRAGMENT || window_byte[6] == DESTINATION;
    fragment = window_byte[6] == FRAGMENT;
    destination = window_byte[6] == DESTINATION;
    position = '0;
    position[FIRST] = 1'b1;
    walk_first = {done, reason, 7'd0, 3'd0, extension, fragment, destination, position};
  end

  // Table registers, loaded once per head
  logic                            table_clk;
  logic [POSITIONS*ENTRY_BITS-1:0] table_entries;

  bfe_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_entries <= entries;
  end

  // One header step
  function automatic logic [WALK_BITS-1:0] walk_step(input logic [WALK_BITS-1:0] current);
    logic                  done;
    logic [2:0]            reason;
    logic [6:0]            offset;
    logic [2:0]            skipped;
    logic                  extension;
    logic                  fragment;
    logic                  destination;
    logic [POSITIONS:0]    position;
    logic [ENTRY_BITS-1:0] entry;
    logic                  next_extension;
    logic                  next_fragment;
    logic                  next_destination;
    logic                  found;
    logic [6:0]            found_offset;
    logic [2:0]            found_reason;
    logic [POSITIONS:0]    following;

    {done, reason, offset, skipped, extension, fragment, destination, position} = current;

    // Table entry at the current position
    entry = '0;
    for (int q = FIRST; q < POSITIONS; q++) begin
      if (position[q]) begin
        entry = entry | table_entries[q*ENTRY_BITS +: ENTRY_BITS];
      end
    end
    {next_extension, next_fragment, next_destination, found, found_offset, found_reason, following} = entry;

    if (!done) begin
      if (position[POSITIONS]) begin
        done = 1'b1;
        reason = HEADER_PAST_WINDOW;
      end else if (destination && found) begin
        done = 1'b1;
        reason = found_reason;
        offset = found_offset;
      end else if (extension && skipped == 3'd4) begin
        done = 1'b1;
        reason = CHAIN_LONG;
      end else if (extension) begin
        skipped = skipped + 3'd1;
        position = fragment ? position << 1 : following;
        extension = next_extension;
        fragment = next_fragment;
        destination = next_destination;
      end else begin
        done = 1'b1;
        reason = NO_BIER;
      end
    end
    return {done, reason, offset, skipped, extension, fragment, destination, position};
  endfunction

  // Walk, one step a cycle and the fifth step with the result
  logic [WALK_BITS-1:0] walk;
  logic [WALK_BITS-1:0] walk_next;
  logic [2:0]           final_reason;
  logic [6:0]           final_offset;
  logic                 busy;
  logic [1:0]           walk_cycle;
  logic                 walk_last;
  logic                 result_free;

  // The fifth step can only end the walk, so only its result fields are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WALK_BITS-1:0] walk_final;
  /* verilator lint_on UNUSEDSIGNAL */

  assign walk_next = walk_step(walk);
  assign walk_final = walk_step(walk_next);
  assign final_reason = walk_final[WALK_BITS-2 -: 3];
  assign final_offset = walk_final[WALK_BITS-5 -: 7];
  assign walk_last = busy && walk_cycle == 2'd3;
  assign result_free = !result_valid || result_ready;

  // The next head may start in the last walk cycle, because the tables are only read until then
  assign start_ready = !busy || (walk_last && result_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      walk_cycle <= 2'd0;
    end else if (start) begin
      busy <= 1'b1;
      walk_cycle <= 2'd0;
    end else if (walk_last && result_free) begin
      busy <= 1'b0;
    end else if (busy && !walk_last) begin
      walk_cycle <= walk_cycle + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      walk <= walk_first;
    end else if (busy && !walk_last) begin
      walk <= walk_next;
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else if (walk_last && result_free) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_last && result_free) begin
      result_drop <= final_reason != 3'd0;
      result_reason <= final_reason;
      result_offset <= final_offset;
    end
  end

endmodule
