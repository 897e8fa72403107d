// Reference model of the replication slice, shared by the slice and top testbenches

package bfe_model_pkg;

  // Sizes
  localparam int WINDOW_BYTES = 128;
  localparam int BEATS = 2;
  localparam int BIFT_ROWS = 256;
  localparam int NEIGHBOR_ROWS = 64;
  localparam int MAX_SKIPPED_HEADERS = 4;

  // Byte i of a window is window[8*(127-i) +: 8], so beat 0 is window[1023:512]
  typedef logic [8*WINDOW_BYTES-1:0] window_t;
  typedef logic [511:0]              beat_t;
  typedef logic [255:0]              bitstring_t;
  typedef logic [287:0]              stage_t;
  typedef logic [255:0]              neighbor_row_t;
  typedef logic [127:0]              address_t;
  typedef logic [19:0]               handle_t;

  // Drop reasons
  localparam logic [2:0] DROP_HOP_LIMIT             = 3'd1;
  localparam logic [2:0] DROP_NO_BIER               = 3'd2;
  localparam logic [2:0] DROP_CHAIN_LONG            = 3'd3;
  localparam logic [2:0] DROP_HEADER_PAST_WINDOW    = 3'd4;
  localparam logic [2:0] DROP_BITSTRING_PAST_WINDOW = 3'd5;
  localparam logic [2:0] DROP_BAD_BSL               = 3'd6;
  localparam logic [2:0] DROP_FRAMING               = 3'd7;

  // Next-header codes and option types
  localparam logic [7:0] NH_HOP_BY_HOP   = 8'd0;
  localparam logic [7:0] NH_TCP          = 8'd6;
  localparam logic [7:0] NH_UDP          = 8'd17;
  localparam logic [7:0] NH_ROUTING      = 8'd43;
  localparam logic [7:0] NH_FRAGMENT     = 8'd44;
  localparam logic [7:0] NH_NO_NEXT      = 8'd59;
  localparam logic [7:0] NH_DEST_OPTIONS = 8'd60;
  localparam logic [7:0] OPTION_PAD1     = 8'h00;
  localparam logic [7:0] OPTION_PADN     = 8'h01;
  localparam logic [7:0] OPTION_BIER     = 8'h3E;

  // Slice configuration space
  localparam logic [11:0] CFG_STAGE0      = 12'h000;
  localparam logic [11:0] CFG_STAGE8      = 12'h020;
  localparam logic [11:0] CFG_BIFT_COMMIT = 12'h040;
  localparam logic [11:0] CFG_BIFT_READ   = 12'h044;
  localparam logic [11:0] CFG_NBR_COMMIT  = 12'h048;
  localparam logic [11:0] CFG_NBR_READ    = 12'h04C;

  localparam longint NOT_DONE = 64'h7fff_ffff_ffff_ffff;

  // Padding ahead of the BIER option
  localparam int PAD_NONE = 0;
  localparam int PAD_ONE  = 1;
  localparam int PAD_N    = 2;

  typedef struct packed {
    logic        drop;
    logic [2:0]  reason;
    logic [2:0]  skipped;
    logic [15:0] header_offset;
    logic [15:0] option_offset;
    logic [15:0] bitstring_offset;
  } parse_t;

  // One expected copy of a head
  typedef struct {
    window_t    window;
    bitstring_t bitstring;
    int         row;
    int         neighbor;
    logic [7:0] port;
  } copy_t;

  // Head description for build_head
  typedef struct {
    logic [3:0]        version;
    logic [7:0]        hop_limit;
    int                header_count;
    logic [5:0][7:0]   header_type;
    logic [5:0][15:0]  header_length;
    int                padding;
    int                padn_length;
    logic [3:0]        bsl;
    bitstring_t        bitstring;
    logic [7:0]        last_next_header;
  } head_spec_t;

  // BIFT row as committed, with the valid bit in entry[31] and the neighbor index in entry[5:0]
  typedef struct {
    bitstring_t  fbm;
    logic [31:0] entry;
    bit          known;
    longint      issue;
    longint      done;
    int          group;
  } bift_version_t;

  typedef struct {
    neighbor_row_t row;
    bit            known;
    longint        issue;
    longint        done;
    int            group;
  } neighbor_version_t;

  // One possible staging register value, with the bits that the model knows
  typedef struct {
    stage_t value;
    stage_t known;
  } stage_candidate_t;

  typedef struct {
    handle_t    handle;
    window_t    window;
    parse_t     parse;
    bitstring_t bitstring;
    bitstring_t residue;
    longint     first_cycle;
    int         copies;
    bit         copies_closed;
  } head_record_t;

  typedef bift_version_t     bift_history_t[$];
  typedef neighbor_version_t neighbor_history_t[$];

  // Helpers with loops over the window carry Verilator's no_inline_task. Inlined, every call site
  // gets its own unrolled copy and the benches take many minutes to compile.

  // Window bytes

  function automatic logic [7:0] window_byte(window_t window, int index);
    if (index < 0 || index >= WINDOW_BYTES) begin
      return 8'h00;
    end
    return window[8*(WINDOW_BYTES-1-index) +: 8];
  endfunction

  function automatic window_t set_window_byte(window_t window, int index, logic [7:0] value);
    window_t result;
    result = window;
    if (index >= 0 && index < WINDOW_BYTES) begin
      result[8*(WINDOW_BYTES-1-index) +: 8] = value;
    end
    return result;
  endfunction

  // Byte as the parser sees it: bytes past the window are ignored and read as 0
  function automatic logic [7:0] head_byte(window_t window, int index, int window_bytes);
    if (index >= window_bytes) begin
      return 8'h00;
    end
    return window_byte(window, index);
  endfunction

  function automatic beat_t window_beat(window_t window, int beat);
    return window[512*(BEATS-1-beat) +: 512];
  endfunction

  function automatic window_t set_window_beat(window_t window, int beat, beat_t data);
    window_t result;
    result = window;
    result[512*(BEATS-1-beat) +: 512] = data;
    return result;
  endfunction

  // Zero the bytes past window_bytes, as on a copy
  function automatic window_t clip_window(window_t window, int window_bytes); /*verilator no_inline_task*/
    window_t result;
    result = window;
    for (int i = window_bytes; i < WINDOW_BYTES; i++) begin
      result = set_window_byte(result, i, 8'h00);
    end
    return result;
  endfunction

  // First byte that differs between two windows, -1 when equal
  function automatic int first_difference(window_t a, window_t b); /*verilator no_inline_task*/
    for (int i = 0; i < WINDOW_BYTES; i++) begin
      if (window_byte(a, i) !== window_byte(b, i)) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Bit vectors

  function automatic int popcount(bitstring_t value); /*verilator no_inline_task*/
    int count;
    count = 0;
    for (int k = 0; k < 256; k++) begin
      count += int'(value[k]);
    end
    return count;
  endfunction

  function automatic int lowest_set(bitstring_t value); /*verilator no_inline_task*/
    for (int k = 0; k < 256; k++) begin
      if (value[k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic bitstring_t one_hot(int k);
    bitstring_t value;
    value = '0;
    value[k] = 1'b1;
    return value;
  endfunction

  // BitString at byte offset B, byte B most significant
  function automatic bitstring_t get_bitstring(window_t window, int offset); /*verilator no_inline_task*/
    bitstring_t value;
    for (int i = 0; i < 32; i++) begin
      value[8*(31-i) +: 8] = window_byte(window, offset + i);
    end
    return value;
  endfunction

  function automatic window_t put_bitstring(window_t window, int offset, bitstring_t value); /*verilator no_inline_task*/
    window_t result;
    result = window;
    for (int i = 0; i < 32; i++) begin
      result = set_window_byte(result, offset + i, value[8*(31-i) +: 8]);
    end
    return result;
  endfunction

  // Parser

  function automatic bit skippable_header(logic [7:0] next_header);
    return next_header == NH_HOP_BY_HOP || next_header == NH_ROUTING ||
           next_header == NH_FRAGMENT || next_header == NH_DEST_OPTIONS;
  endfunction

  // Offset of the BIER option in a Destination Options header at position, -1 if it holds none
  function automatic int bier_option_offset(window_t window, int position, int window_bytes); /*verilator no_inline_task*/
    logic [7:0] first_option;
    logic [7:0] pad_length;
    first_option = head_byte(window, position + 2, window_bytes);
    pad_length = head_byte(window, position + 3, window_bytes);
    if (first_option == OPTION_BIER) begin
      return position + 2;
    end
    if (first_option == OPTION_PAD1 && pad_length == OPTION_BIER) begin
      return position + 3;
    end
    if (first_option == OPTION_PADN && pad_length <= 8'd5 &&
        head_byte(window, position + 4 + int'(pad_length), window_bytes) == OPTION_BIER) begin
      return position + 4 + int'(pad_length);
    end
    return -1;
  endfunction

  function automatic parse_t drop_result(parse_t partial, logic [2:0] reason);
    parse_t result;
    result = partial;
    result.drop = 1'b1;
    result.reason = reason;
    return result;
  endfunction

  // Drop reason or BitString offset of a head, checks in the order of their priority
  function automatic parse_t parse_head(window_t window, int window_bytes = WINDOW_BYTES,
                                        bit framing_error = 1'b0); /*verilator no_inline_task*/
    parse_t     result;
    int         position;
    int         skipped;
    int         option;
    logic [7:0] next_header;
    logic [7:0] following;
    logic [7:0] first_byte;
    logic [7:0] length_byte;
    logic [7:0] bsl_byte;

    result = '0;
    if (framing_error) begin
      return drop_result(result, DROP_FRAMING);
    end

    first_byte = head_byte(window, 0, window_bytes);
    if (first_byte[7:4] != 4'd6) begin
      return drop_result(result, DROP_NO_BIER);
    end
    if (head_byte(window, 7, window_bytes) <= 8'd1) begin
      return drop_result(result, DROP_HOP_LIMIT);
    end

    // Next-header walk
    position = 40;
    skipped = 0;
    option = -1;
    next_header = head_byte(window, 6, window_bytes);
    while (option < 0) begin
      result.header_offset = 16'(position);
      result.skipped = 3'(skipped);
      if (position >= window_bytes) begin
        return drop_result(result, DROP_HEADER_PAST_WINDOW);
      end
      if (next_header == NH_DEST_OPTIONS) begin
        option = bier_option_offset(window, position, window_bytes);
      end
      if (option < 0) begin
        if (!skippable_header(next_header)) begin
          return drop_result(result, DROP_NO_BIER);
        end
        if (skipped == MAX_SKIPPED_HEADERS) begin
          return drop_result(result, DROP_CHAIN_LONG);
        end
        length_byte = head_byte(window, position + 1, window_bytes);
        following = head_byte(window, position, window_bytes);
        if (next_header == NH_FRAGMENT) begin
          position += 8;
        end else begin
          position += 8 * (int'(length_byte) + 1);
        end
        next_header = following;
        skipped++;
      end
    end

    // BitString
    result.option_offset = 16'(option);
    result.bitstring_offset = 16'(option + 14);
    if (option + 14 + 32 > window_bytes) begin
      return drop_result(result, DROP_BITSTRING_PAST_WINDOW);
    end
    bsl_byte = head_byte(window, option + 7, window_bytes);
    if (bsl_byte[7:4] != 4'd3) begin
      return drop_result(result, DROP_BAD_BSL);
    end
    return result;
  endfunction

  // Copy rewrite: hop limit, destination address and BitString
  function automatic window_t rewrite_copy(window_t window, int bitstring_offset, bitstring_t bitstring,
                                           address_t address, int window_bytes = WINDOW_BYTES); /*verilator no_inline_task*/
    window_t result;
    result = set_window_byte(window, 7, window_byte(window, 7) - 8'd1);
    for (int i = 0; i < 16; i++) begin
      result = set_window_byte(result, 24 + i, address[8*(15-i) +: 8]);
    end
    result = put_bitstring(result, bitstring_offset, bitstring);
    return clip_window(result, window_bytes);
  endfunction

  // Table formats

  function automatic address_t neighbor_address(neighbor_row_t row);
    return row[127:0];
  endfunction

  function automatic logic [7:0] neighbor_port(neighbor_row_t row);
    return row[135:128];
  endfunction

  function automatic neighbor_row_t make_neighbor_row(address_t address, logic [7:0] port,
                                                      logic [119:0] spare = '0);
    return {spare, port, address};
  endfunction

  function automatic logic [31:0] make_entry(bit valid, int neighbor, logic [24:0] spare = '0);
    return {valid, spare, 6'(neighbor)};
  endfunction

  function automatic logic [31:0] stage_word(stage_t stage, int index);
    return stage[32*index +: 32];
  endfunction

  function automatic stage_t set_stage_word(stage_t stage, int index, logic [31:0] word);
    stage_t result;
    result = stage;
    result[32*index +: 32] = word;
    return result;
  endfunction

  function automatic bit stage_address(logic [11:0] address);
    return address <= CFG_STAGE8 && address[1:0] == 2'b00;
  endfunction

  // Head builders

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  function automatic bitstring_t random_bitstring(); /*verilator no_inline_task*/
    bitstring_t value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  // Each bit set with probability percent/100
  function automatic bitstring_t sparse_bitstring(int percent); /*verilator no_inline_task*/
    bitstring_t value;
    for (int k = 0; k < 256; k++) begin
      value[k] = ($urandom_range(99) < percent);
    end
    return value;
  endfunction

  function automatic window_t random_window(); /*verilator no_inline_task*/
    window_t value;
    for (int i = 0; i < 32; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic address_t random_address();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // Valid head with no extension header, all-ones BitString, hop limit 64
  function automatic head_spec_t default_head_spec(); /*verilator no_inline_task*/
    head_spec_t spec;
    spec.version = 4'd6;
    spec.hop_limit = 8'd64;
    spec.header_count = 0;
    spec.header_type = '0;
    spec.header_length = '0;
    for (int i = 0; i < 6; i++) begin
      spec.header_length[i] = 16'd8;
    end
    spec.padding = PAD_NONE;
    spec.padn_length = 0;
    spec.bsl = 4'd3;
    spec.bitstring = '1;
    spec.last_next_header = NH_NO_NEXT;
    return spec;
  endfunction

  // Valid head with 0..4 skipped headers of random types and lengths that fit the window
  function automatic head_spec_t random_head_spec(bitstring_t bitstring); /*verilator no_inline_task*/
    head_spec_t spec;
    int         position;
    int         kind;
    spec = default_head_spec();
    spec.bitstring = bitstring;
    spec.hop_limit = 8'($urandom_range(255, 2));
    spec.header_count = $urandom_range(4);
    spec.padding = $urandom_range(2);
    spec.padn_length = $urandom_range(5);
    position = 40;
    for (int i = 0; i < spec.header_count; i++) begin
      kind = $urandom_range(3);
      spec.header_type[i] = (kind == 0) ? NH_HOP_BY_HOP : (kind == 1) ? NH_ROUTING :
                            (kind == 2) ? NH_FRAGMENT : NH_DEST_OPTIONS;
      spec.header_length[i] = 16'd8;
      position += 8;
    end

    // Longer headers where the BitString still ends inside the window
    for (int i = 0; i < spec.header_count; i++) begin
      if (spec.header_type[i] != NH_FRAGMENT && position + 8 + 9 + 46 <= WINDOW_BYTES &&
          $urandom_range(3) == 0) begin
        spec.header_length[i] += 16'd8;
        position += 8;
      end
    end
    return spec;
  endfunction

  // Window of a head described by spec, over background bytes that fill whatever spec leaves free
  function automatic window_t build_head(head_spec_t spec, window_t background); /*verilator no_inline_task*/
    window_t    window;
    int         position;
    int         option;
    int         header_end;
    int         trailing;
    logic [7:0] next_type;
    logic [7:0] first_byte;
    logic [7:0] bsl_byte;

    window = background;
    first_byte = window_byte(window, 0);
    window = set_window_byte(window, 0, {spec.version, first_byte[3:0]});
    window = set_window_byte(window, 6, (spec.header_count > 0) ? spec.header_type[0] : NH_DEST_OPTIONS);
    window = set_window_byte(window, 7, spec.hop_limit);

    // Skipped headers
    position = 40;
    for (int i = 0; i < spec.header_count; i++) begin
      next_type = (i + 1 < spec.header_count) ? spec.header_type[i+1] : NH_DEST_OPTIONS;
      window = set_window_byte(window, position, next_type);
      if (spec.header_type[i] != NH_FRAGMENT) begin
        window = set_window_byte(window, position + 1, 8'(int'(spec.header_length[i]) / 8 - 1));
      end
      if (spec.header_type[i] == NH_DEST_OPTIONS) begin
        window = set_window_byte(window, position + 2, OPTION_PADN);
        window = set_window_byte(window, position + 3, 8'(int'(spec.header_length[i]) - 4));
      end
      position += (spec.header_type[i] == NH_FRAGMENT) ? 8 : int'(spec.header_length[i]);
    end

    // Destination Options header with the BIER option
    window = set_window_byte(window, position, spec.last_next_header);
    option = position + 2;
    if (spec.padding == PAD_ONE) begin
      window = set_window_byte(window, position + 2, OPTION_PAD1);
      option = position + 3;
    end
    if (spec.padding == PAD_N) begin
      window = set_window_byte(window, position + 2, OPTION_PADN);
      window = set_window_byte(window, position + 3, 8'(spec.padn_length));
      for (int i = 0; i < spec.padn_length; i++) begin
        window = set_window_byte(window, position + 4 + i, 8'h00);
      end
      option = position + 4 + spec.padn_length;
    end
    window = set_window_byte(window, option, OPTION_BIER);
    window = set_window_byte(window, option + 1, 8'd44);
    bsl_byte = window_byte(window, option + 7);
    window = set_window_byte(window, option + 7, {spec.bsl, bsl_byte[3:0]});
    window = put_bitstring(window, option + 14, spec.bitstring);

    // Trailing padding to the 8-byte boundary
    header_end = ((option + 46 - position + 7) / 8) * 8 + position;
    trailing = header_end - (option + 46);
    window = set_window_byte(window, position + 1, 8'((header_end - position) / 8 - 1));
    if (trailing == 1) begin
      window = set_window_byte(window, option + 46, OPTION_PAD1);
    end
    if (trailing >= 2) begin
      window = set_window_byte(window, option + 46, OPTION_PADN);
      window = set_window_byte(window, option + 47, 8'(trailing - 2));
    end
    return window;
  endfunction

  // Heads of the rate mixes, over rows 0 to MIX_ROUTED_ROWS - 1 valid and the rest not valid. A kind
  // of 0 or more is the number of copies (0 is an empty BitString). A dropped head has hop limit 1 and
  // two routed bits, so that a copy of it would show. Chains of 0 to 4 headers follow the index.
  localparam int MIX_DROPPED     = -1;
  localparam int MIX_UNROUTED    = -2;
  localparam int MIX_ROUTED_ROWS = 200;

  function automatic head_spec_t mix_head_spec(int kind, int index); /*verilator no_inline_task*/
    head_spec_t spec;
    logic [7:0] types[4];
    int         copies;
    types = '{NH_HOP_BY_HOP, NH_ROUTING, NH_FRAGMENT, NH_DEST_OPTIONS};
    spec = default_head_spec();
    spec.header_count = index % 5;
    for (int i = 0; i < spec.header_count; i++) begin
      spec.header_type[i] = types[(index + i) % 4];
    end
    spec.bitstring = '0;
    if (kind == MIX_UNROUTED) begin
      spec.bitstring = (random_bitstring() & ({256{1'b1}} << MIX_ROUTED_ROWS)) |
                       one_hot($urandom_range(BIFT_ROWS - 1, MIX_ROUTED_ROWS));
    end
    copies = (kind == MIX_DROPPED) ? 2 : kind;
    while (popcount(spec.bitstring) < copies) begin
      spec.bitstring[$urandom_range(MIX_ROUTED_ROWS - 1)] = 1'b1;
    end
    if (kind == MIX_DROPPED) begin
      spec.hop_limit = 8'd1;
    end
    return spec;
  endfunction

  // Gaps from copy first onwards in which copies wait: at least two heads with a routed bit accepted
  // and without a copy yet. Times are the cycles of a head's last beat, of a copy's first beat and of
  // a head's first copy (NOT_DONE for a head that sent none). A gap is counted by the heads waiting
  // at its start, after the copy that opens it and any head accepted in the same cycle.
  function automatic void waiting_gaps(longint copy_times[$], int first, longint accept_times[$],
                                       longint first_copy_times[$], int first_head, output longint cycles,
                                       output int gaps); /*verilator no_inline_task*/
    int waiting;
    cycles = 0;
    gaps = 0;
    for (int j = first; j + 1 < copy_times.size(); j++) begin
      waiting = 0;
      for (int h = first_head; h < accept_times.size(); h++) begin
        waiting += int'(first_copy_times[h] != NOT_DONE && accept_times[h] <= copy_times[j] &&
                        first_copy_times[h] > copy_times[j]);
      end
      if (waiting >= 2) begin
        cycles += copy_times[j + 1] - copy_times[j];
        gaps++;
      end
    end
  endfunction

  // Slice state: tables with their commit history, staging register, heads waiting for copies
  // or release, and event totals. Commits are kept as versions so that a lookup that meets a
  // commit can be accepted with the old or the new row, as the interface allows.
  class bfe_slice_model;

    int                window_bytes;
    longint            cycle;
    int                error_count;
    int                error_print_limit;

    bift_history_t     bift[BIFT_ROWS];
    neighbor_history_t neighbor[NEIGHBOR_ROWS];
    stage_candidate_t  stage[$];
    int                next_group;
    logic [11:0]       pending_reads[$];
    bit                commits_in_flight;
    longint            last_commit_cycle;

    head_record_t      heads[handle_t];
    handle_t           copy_order[$];

    // Totals since the last reset
    longint            heads_accepted;
    longint            heads_dropped[8];
    longint            copies_sent;
    longint            copy_bits;
    longint            bitstring_bits;
    longint            event_heads;
    longint            event_copies;
    longint            event_drops[8];
    longint            event_noroute;

    function new(int window_bytes = WINDOW_BYTES);
      bift_version_t     unknown_row;
      neighbor_version_t unknown_neighbor;
      this.window_bytes = window_bytes;
      cycle = 0;
      commits_in_flight = 1'b0;
      last_commit_cycle = 0;
      error_count = 0;
      error_print_limit = 40;
      next_group = 1;

      // Rows start unknown and not valid
      unknown_row.fbm = '0;
      unknown_row.entry = '0;
      unknown_row.known = 1'b0;
      unknown_row.issue = 0;
      unknown_row.done = 0;
      unknown_row.group = 0;
      unknown_neighbor.row = '0;
      unknown_neighbor.known = 1'b0;
      unknown_neighbor.issue = 0;
      unknown_neighbor.done = 0;
      unknown_neighbor.group = 0;
      for (int row = 0; row < BIFT_ROWS; row++) begin
        bift[row].push_back(unknown_row);
      end
      for (int row = 0; row < NEIGHBOR_ROWS; row++) begin
        neighbor[row].push_back(unknown_neighbor);
      end
      clear_state();
    endfunction

    function void error(string text);
      error_count++;
      if (error_count <= error_print_limit) begin
        $display("ERROR cycle %0d: %s", cycle, text);
      end
    endfunction

    function void clear_state();
      stage_candidate_t zero;
      zero.value = '0;
      zero.known = '1;
      stage.delete();
      stage.push_back(zero);
      pending_reads.delete();
      heads.delete();
      copy_order.delete();
      heads_accepted = 0;
      copies_sent = 0;
      copy_bits = 0;
      bitstring_bits = 0;
      event_heads = 0;
      event_copies = 0;
      event_noroute = 0;
      for (int r = 0; r < 8; r++) begin
        heads_dropped[r] = 0;
        event_drops[r] = 0;
      end
    endfunction

    // Table history

    // First version that a lookup of a head whose first beat came at first_cycle may see
    function int bift_base(int row, longint first_cycle);
      int base;
      base = 0;
      for (int i = 0; i < bift[row].size(); i++) begin
        if (bift[row][i].done < first_cycle) begin
          base = i;
        end
      end
      while (base > 0 && bift[row][base-1].group == bift[row][base].group) begin
        base--;
      end
      return base;
    endfunction

    function int neighbor_base(int row, longint first_cycle);
      int base;
      base = 0;
      for (int i = 0; i < neighbor[row].size(); i++) begin
        if (neighbor[row][i].done < first_cycle) begin
          base = i;
        end
      end
      while (base > 0 && neighbor[row][base-1].group == neighbor[row][base].group) begin
        base--;
      end
      return base;
    endfunction

    // Latest version of a row, for exact predictions
    function bift_version_t bift_row(int row);
      return bift[row][bift[row].size()-1];
    endfunction

    function neighbor_version_t neighbor_row(int row);
      return neighbor[row][neighbor[row].size()-1];
    endfunction

    function bitstring_t valid_vector();
      bitstring_t valid;
      for (int row = 0; row < BIFT_ROWS; row++) begin
        valid[row] = bift_row(row).entry[31];
      end
      return valid;
    endfunction

    // Rows that a head may find without a route: some version it may see is not valid
    function bitstring_t possibly_unrouted(longint first_cycle);
      bitstring_t result;
      result = '0;
      for (int row = 0; row < BIFT_ROWS; row++) begin
        for (int i = bift_base(row, first_cycle); i < bift[row].size(); i++) begin
          if (!bift[row][i].entry[31]) begin
            result[row] = 1'b1;
          end
        end
      end
      return result;
    endfunction

    // Direct table loads, for a bench that programs the model and the design separately
    function void load_bift_row(int row, bitstring_t fbm, logic [31:0] entry);
      bift_version_t version;
      version.fbm = fbm;
      version.entry = entry;
      version.known = 1'b1;
      version.issue = cycle;
      version.done = NOT_DONE;
      version.group = next_group++;
      bift[row].push_back(version);
      commits_in_flight = 1'b1;
      last_commit_cycle = cycle;
    endfunction

    function void load_neighbor_row(int row, neighbor_row_t data);
      neighbor_version_t version;
      version.row = data;
      version.known = 1'b1;
      version.issue = cycle;
      version.done = NOT_DONE;
      version.group = next_group++;
      neighbor[row].push_back(version);
      commits_in_flight = 1'b1;
      last_commit_cycle = cycle;
    endfunction

    // Configuration port

    function void add_stage_candidate(stage_candidate_t candidate, ref stage_candidate_t list[$]);
      foreach (list[i]) begin
        if (list[i].value === candidate.value && list[i].known === candidate.known) begin
          return;
        end
      end
      if (list.size() < 32) begin
        list.push_back(candidate);
      end
    endfunction

    // Request transfer on cfg_valid and cfg_ready
    function void cfg_request(bit write, logic [11:0] address, logic [31:0] data);
      stage_candidate_t next[$];
      stage_candidate_t candidate;
      int               row;
      int               group;
      int               first;

      if (pending_reads.size() > 0) begin
        error($sformatf("configuration request 0x%03h taken before the read response of 0x%03h",
                        address, pending_reads[0]));
        pending_reads.delete();
      end
      if (!write) begin
        pending_reads.push_back(address);
        return;
      end

      if (stage_address(address)) begin
        foreach (stage[i]) begin
          stage[i].value = set_stage_word(stage[i].value, int'(address) / 4, data);
          stage[i].known = set_stage_word(stage[i].known, int'(address) / 4, '1);
        end
      end else if (address == CFG_BIFT_COMMIT) begin
        row = int'(data[7:0]);
        commits_in_flight = 1'b1;
        last_commit_cycle = cycle;
        group = next_group++;
        foreach (stage[i]) begin
          bift_version_t version;
          version.fbm = stage[i].value[255:0];
          version.entry = stage[i].value[287:256];
          version.known = (stage[i].known === '1);
          version.issue = cycle;
          version.done = NOT_DONE;
          version.group = group;
          bift[row].push_back(version);
        end
      end else if (address == CFG_BIFT_READ) begin
        row = int'(data[7:0]);
        first = bift_base(row, NOT_DONE);
        foreach (stage[i]) begin
          for (int v = first; v < bift[row].size(); v++) begin
            candidate.value = {bift[row][v].entry, bift[row][v].fbm};
            candidate.known = bift[row][v].known ? '1 : {1'b1, 287'b0};
            add_stage_candidate(candidate, next);
          end
        end
        stage = next;
      end else if (address == CFG_NBR_COMMIT) begin
        row = int'(data[5:0]);
        commits_in_flight = 1'b1;
        last_commit_cycle = cycle;
        group = next_group++;
        foreach (stage[i]) begin
          neighbor_version_t version;
          version.row = stage[i].value[255:0];
          version.known = (stage[i].known[255:0] === '1);
          version.issue = cycle;
          version.done = NOT_DONE;
          version.group = group;
          neighbor[row].push_back(version);
        end
      end else if (address == CFG_NBR_READ) begin
        row = int'(data[5:0]);
        first = neighbor_base(row, NOT_DONE);
        foreach (stage[i]) begin
          for (int v = first; v < neighbor[row].size(); v++) begin
            candidate.value = {stage[i].value[287:256], neighbor[row][v].row};
            candidate.known = {stage[i].known[287:256], neighbor[row][v].known ? 256'(-1) : 256'(0)};
            add_stage_candidate(candidate, next);
          end
        end
        stage = next;
      end
    endfunction

    // cfg_ready seen high: commits taken before this cycle have completed
    function void cfg_ready_seen();
      if (!commits_in_flight) begin
        return;
      end
      if (last_commit_cycle < cycle) begin
        commits_in_flight = 1'b0;
      end
      for (int row = 0; row < BIFT_ROWS; row++) begin
        for (int i = bift[row].size() - 1; i >= 0 && bift[row][i].done == NOT_DONE; i--) begin
          if (bift[row][i].issue < cycle) begin
            bift[row][i].done = cycle;
          end
        end
      end
      for (int row = 0; row < NEIGHBOR_ROWS; row++) begin
        for (int i = neighbor[row].size() - 1; i >= 0 && neighbor[row][i].done == NOT_DONE; i--) begin
          if (neighbor[row][i].issue < cycle) begin
            neighbor[row][i].done = cycle;
          end
        end
      end
    endfunction

    // Read response on cfg_rvalid
    function void cfg_response(logic [31:0] data);
      logic [11:0]      address;
      stage_candidate_t matching[$];
      logic [31:0]      expected;
      logic [31:0]      known;

      if (pending_reads.size() == 0) begin
        error($sformatf("cfg_rvalid without a read request (cfg_rdata 0x%08h)", data));
        return;
      end
      address = pending_reads.pop_front();
      if (!stage_address(address)) begin
        if (data !== 32'h0) begin
          error($sformatf("read of 0x%03h: expected 0x00000000, seen 0x%08h", address, data));
        end
        return;
      end
      foreach (stage[i]) begin
        expected = stage_word(stage[i].value, int'(address) / 4);
        known = stage_word(stage[i].known, int'(address) / 4);
        if (((data ^ expected) & known) === 32'h0) begin
          matching.push_back(stage[i]);
        end
      end
      if (matching.size() == 0) begin
        error($sformatf("read of STAGE%0d: expected 0x%08h (mask 0x%08h%s), seen 0x%08h",
                        address / 4, stage_word(stage[0].value, int'(address) / 4),
                        stage_word(stage[0].known, int'(address) / 4),
                        (stage.size() > 1) ? " or another old/new row" : "", data));
        return;
      end
      foreach (matching[i]) begin
        matching[i].value = set_stage_word(matching[i].value, int'(address) / 4, data);
        matching[i].known = set_stage_word(matching[i].known, int'(address) / 4, '1);
      end
      stage = matching;
    endfunction

    // Reset has acted: heads are discarded, V and staging cleared, SRAM rows kept. A commit
    // still in flight may or may not have been written, so both rows stay possible.
    function void reset_applied();
      bift_version_t     bift_keep[$];
      neighbor_version_t neighbor_keep[$];
      int                group;

      for (int row = 0; row < BIFT_ROWS; row++) begin
        bift_keep.delete();
        group = next_group++;
        for (int i = bift_base(row, NOT_DONE); i < bift[row].size(); i++) begin
          bift_version_t version;
          version = bift[row][i];
          version.entry[31] = 1'b0;
          version.issue = cycle;
          version.done = cycle;
          version.group = group;
          bift_keep.push_back(version);
        end
        bift[row] = bift_keep;
      end
      for (int row = 0; row < NEIGHBOR_ROWS; row++) begin
        neighbor_keep.delete();
        group = next_group++;
        for (int i = neighbor_base(row, NOT_DONE); i < neighbor[row].size(); i++) begin
          neighbor_version_t version;
          version = neighbor[row][i];
          version.issue = cycle;
          version.done = cycle;
          version.group = group;
          neighbor_keep.push_back(version);
        end
        neighbor[row] = neighbor_keep;
      end
      clear_state();
    endfunction

    // Heads

    // Exact copies of a head against the latest tables, and its no-route count
    function void predict_copies(window_t window, output copy_t copies[$], output int noroute);
      parse_t     parse;
      bitstring_t residue;
      bitstring_t bitstring;
      bitstring_t mask;
      bitstring_t valid;
      int         k;
      copy_t      copy;

      copies.delete();
      noroute = 0;
      parse = parse_head(window, window_bytes);
      if (parse.drop) begin
        return;
      end
      bitstring = get_bitstring(window, int'(parse.bitstring_offset));
      valid = valid_vector();
      residue = bitstring & valid;
      noroute = popcount(bitstring & ~valid);
      while (residue != '0) begin
        k = lowest_set(residue);
        mask = bift_row(k).fbm | one_hot(k);
        copy.row = k;
        copy.bitstring = residue & mask;
        copy.neighbor = int'(bift_row(k).entry[5:0]);
        // A neighbor row that was never written holds whatever the SRAM held at power-up, so no
        // copy through it can be predicted: a test that sends one depends on initial contents.
        if (!neighbor_row(copy.neighbor).known) begin
          error($sformatf("stimulus: row %0d sends a copy through neighbor row %0d, which was never written",
                          k, copy.neighbor));
        end
        copy.port = neighbor_port(neighbor_row(copy.neighbor).row);
        copy.window = rewrite_copy(window, int'(parse.bitstring_offset), copy.bitstring,
                                   neighbor_address(neighbor_row(copy.neighbor).row), window_bytes);
        copies.push_back(copy);
        residue &= ~mask;
      end
    endfunction

    // Head accepted with its last beat, first_cycle being the cycle of its first beat
    function void head_accepted(window_t window, handle_t handle, bit framing_error, longint first_cycle);
      head_record_t head;
      head.handle = handle;
      head.window = clip_window(window, window_bytes);
      head.parse = parse_head(head.window, window_bytes, framing_error);
      head.first_cycle = first_cycle;
      head.copies = 0;
      heads_accepted++;
      if (heads.exists(handle)) begin
        error($sformatf("handle 0x%05h accepted again before its release", handle));
      end
      if (head.parse.drop) begin
        head.bitstring = '0;
        head.residue = '0;
        head.copies_closed = 1'b1;
        heads_dropped[head.parse.reason]++;
      end else begin
        head.bitstring = get_bitstring(head.window, int'(head.parse.bitstring_offset));
        head.residue = head.bitstring;
        head.copies_closed = 1'b0;
        bitstring_bits += popcount(head.bitstring);
        copy_order.push_back(handle);
      end
      heads[handle] = head;
    endfunction

    // A head's copies are over: every bit left must be one it may have found without a route
    function void close_copies(handle_t handle, string cause);
      bitstring_t left;
      left = heads[handle].residue & ~possibly_unrouted(heads[handle].first_cycle);
      if (left != '0) begin
        error($sformatf("head 0x%05h %s with routed bit %0d sent in no copy (%0d copies sent)",
                        handle, cause, lowest_set(left), heads[handle].copies));
      end
      heads[handle].copies_closed = 1'b1;
      heads[handle].residue = '0;
    endfunction

    // Copy whose last beat has transferred
    function void copy_seen(window_t data, handle_t handle, logic [7:0] port);
      int            position;
      head_record_t  head;
      bitstring_t    copy_bits_seen;
      bitstring_t    unrouted;
      bitstring_t    skipped;
      bitstring_t    mask;
      bitstring_t    covered;
      int            k;
      int            offset;
      int            neighbor_index;
      bit            matched;
      window_t       expected;
      bift_version_t row_version;
      copy_t         shown;

      copies_sent++;
      position = -1;
      foreach (copy_order[i]) begin
        if (position < 0 && copy_order[i] == handle) begin
          position = i;
        end
      end
      if (position < 0) begin
        error($sformatf("copy with handle 0x%05h, which has no copies due", handle));
        return;
      end
      for (int i = 0; i < position; i++) begin
        close_copies(copy_order[0], $sformatf("ended by a copy of the later head 0x%05h", handle));
        void'(copy_order.pop_front());
      end

      head = heads[handle];
      offset = int'(head.parse.bitstring_offset);
      copy_bits_seen = get_bitstring(data, offset);
      copy_bits += popcount(copy_bits_seen);
      k = lowest_set(copy_bits_seen);
      heads[handle].copies++;
      if (k < 0) begin
        error($sformatf("copy %0d of head 0x%05h has an empty BitString", head.copies, handle));
        return;
      end

      // Bits below k left the residue without a copy
      unrouted = possibly_unrouted(head.first_cycle);
      skipped = head.residue & (one_hot(k) - 256'd1);
      if ((skipped & ~unrouted) != '0) begin
        error($sformatf("copy %0d of head 0x%05h is for row %0d but routed bit %0d is still due",
                        head.copies, handle, k, lowest_set(skipped & ~unrouted)));
      end
      head.residue &= ~skipped;

      // Some version of row k and of its neighbor row gives exactly this copy
      matched = 1'b0;
      mask = '0;
      for (int v = bift_base(k, head.first_cycle); v < bift[k].size() && !matched; v++) begin
        row_version = bift[k][v];
        mask = row_version.fbm | one_hot(k);
        covered = head.residue & mask;
        if (row_version.entry[31] && (copy_bits_seen & ~covered) == '0 &&
            (covered & ~copy_bits_seen & ~unrouted) == '0) begin
          neighbor_index = int'(row_version.entry[5:0]);
          for (int u = neighbor_base(neighbor_index, head.first_cycle);
               u < neighbor[neighbor_index].size() && !matched; u++) begin
            expected = rewrite_copy(head.window, offset, copy_bits_seen,
                                    neighbor_address(neighbor[neighbor_index][u].row), window_bytes);
            if (expected === clip_window(data, window_bytes) &&
                port === neighbor_port(neighbor[neighbor_index][u].row)) begin
              matched = 1'b1;
            end
          end
        end
      end

      if (!matched) begin
        row_version = bift[k][bift[k].size()-1];
        mask = row_version.fbm | one_hot(k);
        neighbor_index = int'(row_version.entry[5:0]);
        shown.bitstring = head.residue & mask;
        shown.port = neighbor_port(neighbor_row(neighbor_index).row);
        shown.window = rewrite_copy(head.window, offset, shown.bitstring,
                                    neighbor_address(neighbor_row(neighbor_index).row), window_bytes);
        if (!row_version.entry[31]) begin
          error($sformatf("copy %0d of head 0x%05h is for row %0d, which is not valid",
                          head.copies, handle, k));
        end else if (shown.bitstring !== copy_bits_seen) begin
          error($sformatf("copy %0d of head 0x%05h row %0d: BitString expected %h, seen %h",
                          head.copies, handle, k, shown.bitstring, copy_bits_seen));
        end else if (shown.port !== port) begin
          error($sformatf("copy %0d of head 0x%05h row %0d: copy_port expected 0x%02h, seen 0x%02h",
                          head.copies, handle, k, shown.port, port));
        end else begin
          position = first_difference(shown.window, data);
          error($sformatf("copy %0d of head 0x%05h row %0d: byte %0d expected 0x%02h, seen 0x%02h",
                          head.copies, handle, k, position, window_byte(shown.window, position),
                          window_byte(data, position)));
        end
        head.residue &= ~copy_bits_seen;
      end else begin
        head.residue &= ~mask;
      end
      heads[handle].residue = head.residue;
    endfunction

    // Release transfer
    function void release_seen(handle_t handle);
      if (!heads.exists(handle)) begin
        error($sformatf("release of handle 0x%05h, which is not waiting for release", handle));
        return;
      end
      if (!heads[handle].copies_closed) begin
        close_copies(handle, "released");
        foreach (copy_order[i]) begin
          if (copy_order[i] == handle) begin
            copy_order.delete(i);
            break;
          end
        end
      end
      heads.delete(handle);
    endfunction

    // Event totals can lag the transfers but never lead them
    function void events_seen(bit head, bit copy, bit drop, logic [2:0] reason, logic [8:0] noroute);
      if (head) begin
        event_heads++;
        if (event_heads > heads_accepted) begin
          error($sformatf("stat_head pulse %0d with %0d heads accepted", event_heads, heads_accepted));
        end
      end
      if (copy) begin
        event_copies++;
        if (event_copies > copies_sent) begin
          error($sformatf("stat_copy pulse %0d with %0d copies sent", event_copies, copies_sent));
        end
      end
      if (drop) begin
        event_drops[reason]++;
        if (reason == 3'd0 || event_drops[reason] > heads_dropped[reason]) begin
          error($sformatf("stat_drop with reason %0d, %0d such drops expected so far",
                          reason, heads_dropped[reason]));
        end
      end
      event_noroute += longint'(noroute);
      if (noroute != 9'd0 && event_noroute + copy_bits > bitstring_bits) begin
        error($sformatf("stat_noroute total %0d with %0d BitString bits accepted and %0d sent in copies",
                        event_noroute, bitstring_bits, copy_bits));
      end
    endfunction

    // Nothing in flight: every head released, every event counted
    function bit idle();
      return heads.size() == 0 && pending_reads.size() == 0;
    endfunction

    function void final_check();
      foreach (heads[handle]) begin
        error($sformatf("head 0x%05h accepted but never released", handle));
      end
      if (pending_reads.size() > 0) begin
        error($sformatf("%0d read requests without a response", pending_reads.size()));
      end
      if (event_heads != heads_accepted) begin
        error($sformatf("stat_head total %0d, heads accepted %0d", event_heads, heads_accepted));
      end
      if (event_copies != copies_sent) begin
        error($sformatf("stat_copy total %0d, copies sent %0d", event_copies, copies_sent));
      end
      for (int r = 1; r < 8; r++) begin
        if (event_drops[r] != heads_dropped[r]) begin
          error($sformatf("stat_drop reason %0d total %0d, expected %0d", r, event_drops[r],
                          heads_dropped[r]));
        end
      end
      if (event_noroute != bitstring_bits - copy_bits) begin
        error($sformatf("stat_noroute total %0d, expected %0d (%0d BitString bits, %0d in copies)",
                        event_noroute, bitstring_bits - copy_bits, bitstring_bits, copy_bits));
      end
    endfunction

  endclass

endpackage
