// Replication engine. Each head's BitString arrives from the extract shifter, is masked with the valid
// vector and waits in a four-entry seed queue, while the bits without a route are counted. The residue
// loop then alternates a find cycle, whose find-first-set addresses the BIFT, and a read cycle, which
// forms the mask, hands one copy token to the rewrite and clears the copied bits from the residue. A
// read cycle that finds the token register still full is dropped and the row is read again. A head
// without a routed bit never enters the loop. It is passed to the release queue from any entry of the
// seed queue while the loop works on another head, which frees its seed entry and working register.

module bfe_repl_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // BitStrings from the extract shifter, two cycles after their load
  input  logic [6:0]   load_offset,
  input  logic [2:0]   load_slot,
  input  logic         seed_valid,
  input  logic [255:0] seed_bitstring,

  // Head reservations
  input  logic         load_start,
  output logic         seed_space,
  input  logic         release_space,
  output logic         head_take,
  output logic         head_pass,
  output logic [2:0]   pass_slot,

  // BIFT lookups
  output logic         bift_read,
  output logic [7:0]   bift_row,
  input  logic [255:0] bift_mask,
  input  logic         bift_valid,
  input  logic [5:0]   bift_neighbor,

  // Valid vector access from the configuration port
  input  logic         valid_write,
  input  logic [7:0]   valid_row,
  input  logic         valid_value,
  output logic         valid_bit,

  // Copy tokens to the rewrite
  output logic         token_valid,
  output logic         token_copy,
  output logic         token_end,
  output logic [255:0] token_bitstring,
  output logic [5:0]   token_neighbor,
  output logic [2:0]   token_slot,
  output logic [4:0]   token_select,
  output logic [5:0]   token_shift,
  input  logic         token_advance,

  output logic [8:0]   stat_noroute
);

  // The BitString starts at byte 56 at the earliest (IPv6 header, two bytes of the first extension
  // header, 14 bytes of option and BIER header), so the rewrite shifts it by its offset minus 56.
  localparam logic [6:0] FIRST_BYTE = 7'd56;

  // Nonzero flags of 16-bit groups
  function automatic logic [15:0] group_flags(logic [255:0] value);
    for (int group = 0; group < 16; group++) begin
      group_flags[group] = value[16*group +: 16] != 16'd0;
    end
  endfunction

  // Lowest set bit of 16, isolated by a prefix OR
  function automatic logic [15:0] lowest_bit(logic [15:0] value);
    logic [15:0] below;

    below = value;
    for (int span = 1; span < 16; span = 2 * span) begin
      below = below | below << span;
    end
    lowest_bit = value & ~(below << 1);
  endfunction

  function automatic logic [3:0] encode(logic [15:0] one_hot);
    encode = 4'd0;
    for (int index = 0; index < 16; index++) begin
      encode = encode | {4{one_hot[index]}} & 4'(index);
    end
  endfunction

  // Lowest set bit within every group
  function automatic logic [15:0][3:0] group_lowest(logic [255:0] value);
    for (int group = 0; group < 16; group++) begin
      group_lowest[group] = encode(lowest_bit(value[16*group +: 16]));
    end
  endfunction

  // Valid vector
  logic [255:0] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else if (valid_write) begin
      valid[valid_row] <= valid_value;
    end
  end

  assign valid_bit = valid[valid_row];

  // Heads loaded but not yet taken into the residue. Four may wait, so that the heads of a run of
  // one-copy heads are loaded while a long head is still in the loop.
  localparam int SEEDS = 4;
  logic [2:0] waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 3'd0;
    end else begin
      waiting <= waiting + 3'(load_start) - 3'(head_take || head_pass);
    end
  end

  assign seed_space = waiting < 3'(SEEDS);

  // Offset and working register of the head in the extract shifter
  logic [6:0] offset_delay [2];
  logic [2:0] slot_delay [2];

  always_ff @(posedge clk) begin
    offset_delay[0] <= load_offset;
    offset_delay[1] <= offset_delay[0];
    slot_delay[0] <= load_slot;
    slot_delay[1] <= slot_delay[0];
  end

  // Seed queue, entry 0 at the front. A head leaves from the front when taken or passed, or from
  // behind a routed front head when passed, and the entries behind it move up.
  logic [255:0] seed_routed;
  logic [255:0] seed [SEEDS];
  logic [15:0]  seed_group [SEEDS];
  logic [63:0]  seed_lowest [SEEDS];
  logic [5:0]   seed_shift [SEEDS];
  logic [2:0]   seed_slot [SEEDS];
  logic [2:0]   seed_count;
  logic [SEEDS-1:0] seed_live;
  logic [SEEDS-1:0] seed_behind;
  logic [SEEDS-1:0] seed_move;
  logic [SEEDS-1:0] seed_load;
  logic         front_pass;
  logic         back_pass;
  logic         back_found;
  logic [1:0]   back_entry;
  logic         seed_remove;
  logic [1:0]   remove_entry;
  logic [2:0]   fill_entry;

  assign seed_routed = seed_bitstring & valid;
  assign seed_remove = head_take || front_pass || back_pass;
  assign remove_entry = back_pass ? back_entry : 2'd0;
  assign fill_entry = seed_count - 3'(seed_remove);
  assign seed_behind = {SEEDS{1'b1}} << remove_entry;

  for (genvar entry = 0; entry < SEEDS; entry++) begin : gen_seed
    logic         seed_clk;
    logic [255:0] stored;
    logic [15:0]  stored_group;
    logic [63:0]  stored_lowest;
    logic [5:0]   stored_shift;
    logic [2:0]   stored_slot;

    assign seed_move[entry] = seed_remove && seed_behind[entry] && 3'(entry + 1) < seed_count;
    assign seed_load[entry] = seed_move[entry] || seed_valid && fill_entry == 3'(entry);

    bfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (seed_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (seed_clk)
    );

    if (entry + 1 < SEEDS) begin : gen_move
      always_ff @(posedge seed_clk) begin
        if (seed_move[entry]) begin
          stored <= seed[entry+1];
          stored_group <= seed_group[entry+1];
          stored_lowest <= seed_lowest[entry+1];
          stored_shift <= seed_shift[entry+1];
          stored_slot <= seed_slot[entry+1];
        end else begin
          stored <= seed_routed;
          stored_group <= group_flags(seed_routed);
          stored_lowest <= group_lowest(seed_routed);
          stored_shift <= 6'(offset_delay[1] - FIRST_BYTE);
          stored_slot <= slot_delay[1];
        end
      end
    end else begin : gen_last
      always_ff @(posedge seed_clk) begin
        stored <= seed_routed;
        stored_group <= group_flags(seed_routed);
        stored_lowest <= group_lowest(seed_routed);
        stored_shift <= 6'(offset_delay[1] - FIRST_BYTE);
        stored_slot <= slot_delay[1];
      end
    end

    assign seed[entry] = stored;
    assign seed_group[entry] = stored_group;
    assign seed_lowest[entry] = stored_lowest;
    assign seed_shift[entry] = stored_shift;
    assign seed_slot[entry] = stored_slot;
    assign seed_live[entry] = stored_group != 16'd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seed_count <= 3'd0;
    end else begin
      seed_count <= seed_count + 3'(seed_valid) - 3'(seed_remove);
    end
  end

  // Unrouted bits, counted in three steps
  logic [15:0][4:0] group_count;
  logic [3:0][6:0]  quarter_count;
  logic [1:0]       count_valid;
  logic [8:0]       unrouted_count;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      group_count[group] <= 5'($countones(seed_bitstring[16*group +: 16] & ~valid[16*group +: 16]));
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_count[quarter] <= 7'(group_count[4*quarter]) + 7'(group_count[4*quarter+1])
                                + 7'(group_count[4*quarter+2]) + 7'(group_count[4*quarter+3]);
    end
  end

  assign unrouted_count = 9'(quarter_count[0]) + 9'(quarter_count[1]) + 9'(quarter_count[2])
                          + 9'(quarter_count[3]);

  // Residue loop state. The residue register holds a head while holding is set, and the find cycle
  // after its last read takes the next head from the seed queue.
  logic         holding;
  logic         reading;
  logic [255:0] residue;
  logic [15:0]  residue_group;
  logic [63:0]  residue_lowest;
  logic [7:0]   found_row;
  logic [2:0]   head_slot;
  logic [5:0]   head_shift;

  logic         step;

  // A head without a routed bit behind one that waits for the loop is passed from the first such entry,
  // so that the next head with copies can be loaded before the loop needs it. The engine takes or passes
  // at most one head a cycle, which the release queue's reservations rely on.
  assign head_take = seed_count != 3'd0 && seed_live[0] && !reading && !holding && release_space;
  assign front_pass = seed_count != 3'd0 && !seed_live[0] && release_space;

  always_comb begin
    back_found = 1'b0;
    back_entry = 2'd1;
    for (int entry = SEEDS - 1; entry >= 1; entry--) begin
      if (3'(entry) < seed_count && !seed_live[entry]) begin
        back_found = 1'b1;
        back_entry = 2'(entry);
      end
    end
  end

  assign back_pass = back_found && seed_live[0] && !head_take && release_space;
  assign head_pass = front_pass || back_pass;
  assign pass_slot = seed_slot[remove_entry];
  assign step = reading && !token_valid;

  // Find-first-set. The group flags and the lowest bit of every group are kept beside the residue and
  // the seeds, so the find cycle only picks the first group.
  logic [15:0]      search_group;
  logic [15:0][3:0] search_lowest;
  logic [15:0]      first_group;
  logic [3:0]       first_bit;

  assign search_group = holding ? residue_group : seed_group[0];
  assign search_lowest = holding ? residue_lowest : seed_lowest[0];
  assign first_group = lowest_bit(search_group);

  always_comb begin
    first_bit = 4'd0;
    for (int group = 0; group < 16; group++) begin
      first_bit = first_bit | {4{first_group[group]}} & search_lowest[group];
    end
  end

  assign bift_row = {encode(first_group), first_bit};
  assign bift_read = !reading && (holding || head_take);

  // Mask of the row just read
  logic [255:0] found_bit;
  logic [255:0] mask;
  logic [255:0] remaining;
  logic [15:0]  remaining_group;
  logic         remaining_zero;

  assign found_bit = 256'(1) << found_row;
  assign mask = (bift_mask & {256{bift_valid}}) | found_bit;
  assign remaining = residue & ~mask;
  assign remaining_group = group_flags(remaining);
  assign remaining_zero = remaining_group == 16'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (step) begin
        holding <= !remaining_zero;
      end else if (head_take) begin
        holding <= 1'b1;
      end
      reading <= bift_read;
    end
  end

  always_ff @(posedge clk) begin
    if (bift_read) begin
      found_row <= bift_row;
    end
    if (head_take) begin
      head_slot <= seed_slot[0];
      head_shift <= seed_shift[0];
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      residue <= remaining;
      residue_group <= remaining_group;
      residue_lowest <= group_lowest(remaining);
    end else if (head_take) begin
      residue <= seed[0];
      residue_group <= seed_group[0];
      residue_lowest <= seed_lowest[0];
    end
  end

  // Copy token, or an end token for a head whose last row was not valid
  logic token_clk;

  bfe_clock_gate u_token_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_bitstring <= residue & mask;
    token_neighbor <= bift_neighbor;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= 1'b0;
    end else if (step) begin
      token_valid <= bift_valid || remaining_zero;
    end else if (token_advance) begin
      token_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      token_copy <= bift_valid;
      token_end <= remaining_zero;
      token_slot <= head_slot;
      token_select <= 5'(1) << head_slot;
      token_shift <= head_shift;
    end
  end

  // No-route events, one for each invalid row met in the loop
  logic noroute_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 2'b00;
      noroute_step <= 1'b0;
      stat_noroute <= '0;
    end else begin
      count_valid <= {count_valid[0], seed_valid};
      noroute_step <= step && !bift_valid;
      stat_noroute <= (count_valid[1] ? unrouted_count : 9'd0) + 9'(noroute_step);
    end
  end

endmodule
