// Rewrite. Heads are held in five working registers, each load taking a free one, until the token of
// their last copy has been rewritten or the engine passes them without a copy. A token moves into the
// rewrite register, which takes the working register's window with the copy's BitString inserted at its
// offset and the hop limit decremented, and the neighbor row read for the token supplies the destination
// address and port. The register then hands two beats to the output stage.

module bfe_rewrite #(
  parameter int WINDOW_BYTES = 128
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // Loads from the head buffer
  input  logic                      load_start,
  output logic                      slot_free,
  input  logic                      direct_waiting,
  input  logic                      seed_space,
  input  logic                      load_valid,
  output logic [2:0]                load_slot,
  // Only the handle is kept of the stored destination field
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WINDOW_BYTES*8-1:0] load_window,
  // verilator lint_on UNUSEDSIGNAL

  // Copy tokens from the engine
  input  logic                      token_valid,
  input  logic                      token_copy,
  input  logic                      token_end,
  input  logic [255:0]              token_bitstring,
  input  logic [5:0]                token_neighbor,
  input  logic [2:0]                token_slot,
  input  logic [4:0]                token_select,
  input  logic [5:0]                token_shift,
  output logic                      token_advance,

  // Heads passed by the engine without a copy
  input  logic                      head_pass,
  input  logic [2:0]                pass_slot,
  output logic [19:0]               pass_handle,

  // Neighbor table lookups
  output logic                      neighbor_read,
  output logic [5:0]                neighbor_row,
  input  logic [135:0]              neighbor_data,

  // Beats and end tokens to the output stage
  output logic                      item_valid,
  output logic                      item_copy,
  output logic                      item_last,
  output logic                      item_end,
  output logic [511:0]              item_data,
  output logic [19:0]               item_handle,
  output logic [7:0]                item_port,
  input  logic                      item_ready
);

  // Bytes 24 to 39 of a stored head carry its handle and BitString offset, because every copy replaces
  // them with the neighbor address.
  localparam int TAIL_BYTES = WINDOW_BYTES - 40;
  localparam int HANDLE_MSB = WINDOW_BYTES*8 - 193;

  // The BitString starts at byte 56 at the earliest, so only the bytes from 56 on are rewritten
  localparam int FIELD_BYTES = WINDOW_BYTES - 56;

  // Working register slots, the lowest free one allocated at load start and freed by the head's end token
  // or its pass. A direct load brings its window in the cycle of its load start. A buffered one brings it
  // in the next cycle, in which no other load can start, so its slot is the one allocated a cycle before.
  // Five slots cover the four heads that the engine lets wait for the loop and the head in it.
  localparam int SLOTS = 5;

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] releasing;
  logic [2:0]       allocate_slot;
  logic [2:0]       started_slot;
  logic             slot_release;

  assign slot_free = busy != '1;
  assign load_slot = load_start ? allocate_slot : started_slot;
  assign slot_release = token_advance && token_end;

  always_comb begin
    allocate_slot = 3'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!busy[slot]) begin
        allocate_slot = 3'(slot);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      releasing[slot] = slot_release && token_slot == 3'(slot) || head_pass && pass_slot == 3'(slot);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (load_start && allocate_slot == 3'(slot)) begin
          busy[slot] <= 1'b1;
        end else if (releasing[slot]) begin
          busy[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      started_slot <= allocate_slot;
    end
  end

  // Clock enables of the working registers. A buffered load starts without its window, which comes in
  // the next cycle, so its enable is taken from a flop and the head buffer's late controls stay off the
  // clock gates. A direct load's enable comes with its start, formed here from the head buffer's
  // direct_waiting and the engine's seed_space, because the direct load itself waits for slot_free, which
  // would go to the head buffer and back.
  logic [SLOTS-1:0] buffered_load;
  logic [SLOTS-1:0] work_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffered_load <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        buffered_load[slot] <= load_start && !load_valid && allocate_slot == 3'(slot);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      work_enable[slot] = buffered_load[slot]
                          || direct_waiting && seed_space && !busy[slot] && allocate_slot == 3'(slot);
    end
  end

  // Working registers
  logic [23:0][7:0]           work_front [SLOTS];
  logic [TAIL_BYTES-1:0][7:0] work_tail [SLOTS];
  logic [19:0]                work_handle [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_work
    logic                       work_clk;
    logic [23:0][7:0]           front;
    logic [TAIL_BYTES-1:0][7:0] tail;
    logic [19:0]                handle;

    bfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (work_enable[slot]),
      .scan_en   (scan_en),
      .gated_clk (work_clk)
    );

    always_ff @(posedge work_clk) begin
      front <= load_window[WINDOW_BYTES*8-1 -: 192];
      tail <= load_window[TAIL_BYTES*8-1:0];
      handle <= load_window[HANDLE_MSB -: 20];
    end

    assign work_front[slot] = front;
    assign work_tail[slot] = tail;
    assign work_handle[slot] = handle;
  end

  // Handle of a passed head
  always_comb begin
    case (pass_slot)
      3'd0: pass_handle = work_handle[0];
      3'd1: pass_handle = work_handle[1];
      3'd2: pass_handle = work_handle[2];
      3'd3: pass_handle = work_handle[3];
      default: pass_handle = work_handle[4];
    endcase
  end

  // Working register of the token
  logic [23:0][7:0]           token_front;
  logic [TAIL_BYTES-1:0][7:0] token_tail;
  logic [19:0]                token_handle;

  // The engine gives the token's register as one flop per slot, so each select drives only its own
  // register's bits.
  always_comb begin
    token_front = '0;
    token_tail = '0;
    token_handle = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      token_front = token_front | work_front[slot] & {24 * 8{token_select[slot]}};
      token_tail = token_tail | work_tail[slot] & {TAIL_BYTES * 8{token_select[slot]}};
      token_handle = token_handle | work_handle[slot] & {20{token_select[slot]}};
    end
  end

  // BitString insert
  logic [FIELD_BYTES*8-1:0]   spread;
  logic [FIELD_BYTES-1:0]     in_bitstring;
  logic [TAIL_BYTES-1:0][7:0] rewritten_tail;
  logic [23:0][7:0]           rewritten_front;

  assign spread = {token_bitstring, {(FIELD_BYTES - 32) * 8{1'b0}}} >> {token_shift, 3'b000};

  always_comb begin
    for (int index = 0; index < FIELD_BYTES; index++) begin
      in_bitstring[index] = index >= int'(token_shift) && index < int'(token_shift) + 32;
    end
  end

  // Tail byte i is window byte WINDOW_BYTES - 1 - i
  always_comb begin
    rewritten_tail = token_tail;
    for (int index = 0; index < FIELD_BYTES; index++) begin
      if (in_bitstring[index]) begin
        rewritten_tail[FIELD_BYTES - 1 - index] = spread[FIELD_BYTES*8-1-8*index -: 8];
      end
    end
  end

  // Hop limit is window byte 7, front byte 16
  always_comb begin
    rewritten_front = token_front;
    rewritten_front[16] = token_front[16] - 8'd1;
  end

  // The neighbor row of a token is read once, in the token's first cycle. The row arrives a cycle later
  // in the rewrite register when the token has moved on, and is stored beside the token otherwise, so a
  // stalled copy never holds the table away from configuration commands.
  logic token_old;
  logic token_stored;
  logic neighbor_fresh;
  logic fresh_in_rewrite;
  logic fresh_in_token;

  assign neighbor_read = token_valid && token_copy && !token_old;
  assign neighbor_row = token_neighbor;
  assign fresh_in_token = neighbor_fresh && !fresh_in_rewrite;

  // Rewrite register
  logic                       rewrite_valid;
  logic                       rewrite_copy;
  logic                       rewrite_end;
  logic                       rewrite_beat;
  logic [19:0]                rewrite_handle;
  logic [23:0][7:0]           rewrite_front;
  logic [TAIL_BYTES-1:0][7:0] rewrite_tail;
  logic [127:0]               rewrite_address;
  logic [7:0]                 rewrite_port;
  logic                       rewrite_leaving;

  assign rewrite_leaving = item_ready && (rewrite_beat || !rewrite_copy);
  assign token_advance = token_valid && (!rewrite_valid || rewrite_leaving);

  always_ff @(posedge clk) begin
    if (reset) begin
      token_old <= 1'b0;
      token_stored <= 1'b0;
      neighbor_fresh <= 1'b0;
      fresh_in_rewrite <= 1'b0;
      rewrite_valid <= 1'b0;
      rewrite_beat <= 1'b0;
    end else begin
      token_old <= token_valid && !token_advance;
      token_stored <= token_valid && !token_advance && (token_stored || fresh_in_token);
      neighbor_fresh <= neighbor_read;
      fresh_in_rewrite <= neighbor_read && token_advance;
      if (token_advance) begin
        rewrite_valid <= 1'b1;
        rewrite_beat <= 1'b0;
      end else if (rewrite_leaving) begin
        rewrite_valid <= 1'b0;
      end else if (item_valid && item_ready) begin
        rewrite_beat <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_advance) begin
      rewrite_copy <= token_copy;
      rewrite_end <= token_end;
      rewrite_handle <= token_handle;
    end
  end

  // Window of the rewrite register
  logic rewrite_clk;

  bfe_clock_gate u_rewrite_gate (
    .clk       (clk),
    .enable    (token_advance && token_copy),
    .scan_en   (scan_en),
    .gated_clk (rewrite_clk)
  );

  always_ff @(posedge rewrite_clk) begin
    rewrite_front <= rewritten_front;
    rewrite_tail <= rewritten_tail;
  end

  // Neighbor row, held in the token register when its token stays there
  logic [135:0] stored_neighbor;
  logic         store_clk;
  logic         neighbor_clk;
  logic         neighbor_load;

  bfe_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (fresh_in_token && !token_advance),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    stored_neighbor <= neighbor_data;
  end

  assign neighbor_load = fresh_in_rewrite || token_advance && (fresh_in_token || token_stored);

  bfe_clock_gate u_neighbor_gate (
    .clk       (clk),
    .enable    (neighbor_load),
    .scan_en   (scan_en),
    .gated_clk (neighbor_clk)
  );

  always_ff @(posedge neighbor_clk) begin
    if (token_stored && !fresh_in_rewrite) begin
      {rewrite_port, rewrite_address} <= stored_neighbor;
    end else begin
      {rewrite_port, rewrite_address} <= neighbor_data;
    end
  end

  // Beats, the first with the neighbor address and the hop limit, the second with the rest
  logic [127:0]  beat_address;
  logic [511:0]  first_beat;
  logic [511:0]  second_beat;

  assign beat_address = fresh_in_rewrite ? neighbor_data[127:0] : rewrite_address;
  assign item_port = fresh_in_rewrite ? neighbor_data[135:128] : rewrite_port;
  assign first_beat = {rewrite_front, beat_address, rewrite_tail[TAIL_BYTES-1 -: 24]};
  assign second_beat = {rewrite_tail[WINDOW_BYTES-65:0], {(128 - WINDOW_BYTES) * 8{1'b0}}};

  assign item_valid = rewrite_valid;
  assign item_copy = rewrite_copy;
  assign item_last = rewrite_beat;
  assign item_end = rewrite_end && (rewrite_beat || !rewrite_copy);
  assign item_data = rewrite_beat ? second_beat : first_beat;
  assign item_handle = rewrite_handle;

endmodule
