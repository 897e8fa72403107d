// Testbench of bfe_slice against the reference model

module bfe_slice_tb;

  import bfe_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Clock and reset
  real    period_ns;
  logic   clk;
  logic   rst_n;
  longint cycle;
  longint cycle_limit;

  // Slice ports
  logic         head_valid;
  logic         head_ready;
  logic [511:0] head_data;
  logic         head_last;
  logic [19:0]  head_handle;
  logic         copy_valid;
  logic         copy_ready;
  logic [511:0] copy_data;
  logic         copy_last;
  logic [19:0]  copy_handle;
  logic [7:0]   copy_port;
  logic         release_valid;
  logic         release_ready;
  logic [19:0]  release_handle;
  logic         cfg_valid;
  logic         cfg_ready;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         stat_head;
  logic         stat_copy;
  logic         stat_drop;
  logic [2:0]   stat_drop_reason;
  logic [8:0]   stat_noroute;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  bfe_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_ready       (head_ready),
    .head_data        (head_data),
    .head_last        (head_last),
    .head_handle      (head_handle),
    .copy_valid       (copy_valid),
    .copy_ready       (copy_ready),
    .copy_data        (copy_data),
    .copy_last        (copy_last),
    .copy_handle      (copy_handle),
    .copy_port        (copy_port),
    .release_valid    (release_valid),
    .release_ready    (release_ready),
    .release_handle   (release_handle),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .stat_head        (stat_head),
    .stat_copy        (stat_copy),
    .stat_drop        (stat_drop),
    .stat_drop_reason (stat_drop_reason),
    .stat_noroute     (stat_noroute),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  bfe_slice_model model;

  // Stimulus queues
  typedef struct {
    window_t window;
    int      beats;
    handle_t handle;
  } head_item_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } cfg_item_t;

  head_item_t head_source[$];
  cfg_item_t  cfg_source[$];
  int         head_interval;
  int         head_gap_percent;
  int         cfg_gap_percent;
  int         copy_ready_percent;
  int         release_ready_percent;
  bit         idle_noise;
  bit         head_active;
  int         head_beat;
  longint     head_next_start;
  bit         cfg_active;
  int         handle_count;

  // Reset tracking
  bit     checks_enabled;
  bit     reset_low;
  bit     reset_acting;
  bit     driver_hold;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  bit     await_head_after_reset;
  bit     await_cfg_after_reset;
  bit     leaving_reset;
  int     release_edges;

  // Monitor state
  int         in_beat;
  window_t    in_window;
  handle_t    in_handle;
  longint     in_first_cycle;
  int         out_beat;
  window_t    out_window;
  handle_t    out_handle;
  logic [7:0] out_port;
  bit         copy_held;
  logic [511:0] held_copy_data;
  logic       held_copy_last;
  handle_t    held_copy_handle;
  logic [7:0] held_copy_port;
  bit         release_held;
  handle_t    held_release_handle;
  longint     last_cfg_transfer;
  longint     last_commit_transfer;
  bit         cfg_settled;

  // Measurements
  longint     accept_times[$];
  longint     first_times[$];
  longint     copy_times[$];
  longint     first_copy_times[$];
  int         accept_index[handle_t];
  longint     first_beat_cycle[handle_t];
  bit         first_copy_seen[handle_t];
  int         max_latency;
  int         latency_samples;

  // Staging words last written by the bench, to skip unchanged ones
  logic [31:0] stage_shadow[9];
  bit          stage_shadow_valid;

  string test_name;

  // Cycle: sample, check, then drive

  always @(posedge clk) begin
    cycle = cycle + 1;
    model.cycle = cycle;

    if (cycle > cycle_limit) begin
      model.error($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end

    track_reset();
    if (checks_enabled) begin
      check_outputs();
      if (!reset_acting) begin
        monitor_heads();
        monitor_copies();
        monitor_releases();
        monitor_config();
        model.events_seen(stat_head, stat_copy, stat_drop, stat_drop_reason, stat_noroute);
      end
    end
    drive_heads();
    drive_config();
    copy_ready <= ($urandom_range(99) < copy_ready_percent);
    release_ready <= ($urandom_range(99) < release_ready_percent);
  end

  // The slice's outputs are as in reset from the fourth rising edge after rst_n falls, and it leaves
  // reset at the sixth rising edge after rst_n rises, or at the first in test_mode (interface, Reset).
  // A cycle's sample holds the outputs after the previous edge, and the cycle that first sees rst_n
  // high is its first edge, so the outputs stay as in reset through the sample of reset_rise_cycle + 5
  // (+ 0 in test_mode), and head_ready and cfg_ready are 1 in the sample of reset_rise_cycle + 6 (+ 1).
  task automatic track_reset();
    if (!rst_n && !reset_low) begin
      reset_low = 1'b1;
      reset_fall_cycle = cycle;
    end
    if (rst_n && reset_low) begin
      reset_low = 1'b0;
      reset_rise_cycle = cycle;
      leaving_reset = reset_acting;
      release_edges = test_mode ? 1 : 6;
      await_head_after_reset = checks_enabled && head_active;
      await_cfg_after_reset = checks_enabled && cfg_active;
    end
    driver_hold = reset_low && cycle < reset_fall_cycle + 4;
    reset_acting = (reset_low && cycle >= reset_fall_cycle + 4) || (leaving_reset && cycle < reset_rise_cycle + release_edges);
    if (leaving_reset && cycle == reset_rise_cycle + release_edges) begin
      leaving_reset = 1'b0;
      if (checks_enabled && !(head_ready === 1'b1 && cfg_ready === 1'b1)) begin
        model.error($sformatf("rising edge %0d after rst_n rose: head_ready %b cfg_ready %b, expected 1 and 1",
                              release_edges, head_ready, cfg_ready));
      end
    end
    if (reset_low && cycle == reset_fall_cycle + 4) begin
      model.reset_applied();
      checks_enabled = 1'b1;
      in_beat = 0;
      out_beat = 0;
      copy_held = 1'b0;
      release_held = 1'b0;
      stage_shadow_valid = 1'b1;
      foreach (stage_shadow[i]) begin
        stage_shadow[i] = '0;
      end
    end
  endtask

  // Outputs fixed in every cycle: zeros in reset, no unknown control, stable payloads
  task automatic check_outputs();
    if ($isunknown({head_ready, copy_valid, release_valid, cfg_ready, cfg_rvalid, stat_head, stat_copy,
                    stat_drop, stat_noroute})) begin
      model.error("unknown value on a control output");
    end
    if (reset_acting) begin
      if (head_ready || copy_valid || release_valid || cfg_ready || cfg_rvalid) begin
        model.error($sformatf("in reset: head_ready %b copy_valid %b release_valid %b cfg_ready %b cfg_rvalid %b",
                              head_ready, copy_valid, release_valid, cfg_ready, cfg_rvalid));
      end
      if (stat_head || stat_copy || stat_drop || stat_drop_reason != 3'd0 || stat_noroute != 9'd0) begin
        model.error("event output not 0 in reset");
      end
      return;
    end
    if (copy_valid && $isunknown({copy_data, copy_last, copy_handle, copy_port})) begin
      model.error("unknown copy payload");
    end
    if (release_valid && $isunknown(release_handle)) begin
      model.error("unknown release_handle");
    end
    if (cfg_rvalid && $isunknown(cfg_rdata)) begin
      model.error("unknown cfg_rdata");
    end
    if (stat_drop && $isunknown(stat_drop_reason)) begin
      model.error("unknown stat_drop_reason");
    end
    if (!reset_low) begin
      if (copy_held && !(copy_valid && copy_data === held_copy_data && copy_last === held_copy_last &&
                         copy_handle === held_copy_handle && copy_port === held_copy_port)) begin
        model.error("copy beat changed or withdrawn before its transfer");
      end
      if (release_held && !(release_valid && release_handle === held_release_handle)) begin
        model.error("release changed or withdrawn before its transfer");
      end
    end
    copy_held = copy_valid && !copy_ready;
    held_copy_data = copy_data;
    held_copy_last = copy_last;
    held_copy_handle = copy_handle;
    held_copy_port = copy_port;
    release_held = release_valid && !release_ready;
    held_release_handle = release_handle;

    // A head beat and a request offered during reset must be taken within 16 cycles after rst_n rises.
    if (!reset_low && (await_head_after_reset || await_cfg_after_reset) && cycle > reset_rise_cycle + 16) begin
      model.error($sformatf("%s%snot taken within 16 cycles after rst_n rose",
                            await_head_after_reset ? "head beat " : "",
                            await_cfg_after_reset ? "configuration request " : ""));
      await_head_after_reset = 1'b0;
      await_cfg_after_reset = 1'b0;
    end
  endtask

  task automatic monitor_heads();
    if (!(head_valid && head_ready)) begin
      return;
    end
    await_head_after_reset = 1'b0;
    if (in_beat == 0) begin
      in_first_cycle = cycle;
      in_handle = head_handle;
      in_window = '0;
      first_times.push_back(cycle);
    end
    if (in_beat < BEATS) begin
      in_window = set_window_beat(in_window, in_beat, head_data);
    end
    if (head_last) begin
      model.head_accepted(in_window, in_handle, in_beat != BEATS - 1, in_first_cycle);
      first_beat_cycle[in_handle] = in_first_cycle;
      accept_index[in_handle] = accept_times.size();
      accept_times.push_back(cycle);
      first_copy_times.push_back(NOT_DONE);
      in_beat = 0;
    end else begin
      in_beat++;
    end
  endtask

  task automatic monitor_copies();
    int latency;
    if (!(copy_valid && copy_ready)) begin
      return;
    end
    if (out_beat == 0) begin
      out_handle = copy_handle;
      out_port = copy_port;
      out_window = '0;
      copy_times.push_back(cycle);
      if (first_beat_cycle.exists(copy_handle) && !first_copy_seen.exists(copy_handle)) begin
        first_copy_seen[copy_handle] = 1'b1;
        first_copy_times[accept_index[copy_handle]] = cycle;
        latency = int'(cycle - first_beat_cycle[copy_handle]);
        latency_samples++;
        if (latency > max_latency) begin
          max_latency = latency;
        end
      end
    end else if (copy_handle !== out_handle || copy_port !== out_port) begin
      model.error($sformatf("copy beat %0d: handle 0x%05h port 0x%02h, first beat had 0x%05h 0x%02h",
                            out_beat, copy_handle, copy_port, out_handle, out_port));
    end
    out_window = set_window_beat(out_window, out_beat, copy_data);
    if (out_beat == BEATS - 1) begin
      if (!copy_last) begin
        model.error($sformatf("copy_last low on beat %0d, the last beat of a copy", out_beat));
      end
      model.copy_seen(out_window, out_handle, out_port);
      out_beat = 0;
    end else if (copy_last) begin
      model.error($sformatf("copy_last on beat %0d of a %0d-beat copy", out_beat, BEATS));
      out_beat = 0;
    end else begin
      out_beat++;
    end
  endtask

  task automatic monitor_releases();
    if (release_valid && release_ready) begin
      model.release_seen(release_handle);
    end
  endtask

  task automatic monitor_config();
    if (cfg_rvalid) begin
      model.cfg_response(cfg_rdata);
    end
    if (cfg_ready) begin
      model.cfg_ready_seen();
      if (cycle > last_cfg_transfer) begin
        cfg_settled = 1'b1;
      end
    end
    if (cfg_valid && cfg_ready) begin
      await_cfg_after_reset = 1'b0;
      model.cfg_request(cfg_write, cfg_addr, cfg_wdata);
      last_cfg_transfer = cycle;
      cfg_settled = 1'b0;
      if (cfg_write && (cfg_addr == CFG_BIFT_COMMIT || cfg_addr == CFG_NBR_COMMIT)) begin
        last_commit_transfer = cycle;
      end
    end
  endtask

  // Drivers

  function automatic beat_t random_beat(); /*verilator no_inline_task*/
    beat_t value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic drive_heads();
    if (head_valid && head_ready && head_active) begin
      if (head_beat == 0) begin
        head_next_start = cycle + head_interval;
      end
      if (head_beat == head_source[0].beats - 1) begin
        void'(head_source.pop_front());
        head_active = 1'b0;
        head_beat = 0;
      end else begin
        head_beat++;
      end
    end
    if (driver_hold) begin
      head_active = 1'b0;
      head_beat = 0;
    end else if (!head_active && head_source.size() > 0 && cycle + 1 >= head_next_start &&
                 $urandom_range(99) >= head_gap_percent) begin
      head_active = 1'b1;
      head_beat = 0;
    end

    if (head_active) begin
      head_valid <= 1'b1;
      head_data <= (head_beat < BEATS) ? window_beat(head_source[0].window, head_beat) : random_beat();
      head_last <= (head_beat == head_source[0].beats - 1);
      head_handle <= (head_beat == 0) ? head_source[0].handle : handle_t'($urandom());
    end else begin
      head_valid <= 1'b0;
      if (idle_noise) begin
        head_data <= random_beat();
        head_last <= 1'($urandom());
        head_handle <= handle_t'($urandom());
      end
    end
  endtask

  task automatic drive_config();
    if (cfg_valid && cfg_ready && cfg_active) begin
      void'(cfg_source.pop_front());
      cfg_active = 1'b0;
    end
    if (driver_hold) begin
      cfg_active = 1'b0;
    end else if (!cfg_active && cfg_source.size() > 0 && $urandom_range(99) >= cfg_gap_percent) begin
      cfg_active = 1'b1;
    end

    if (cfg_active) begin
      cfg_valid <= 1'b1;
      cfg_write <= cfg_source[0].write;
      cfg_addr <= cfg_source[0].address;
      cfg_wdata <= cfg_source[0].data;
    end else begin
      cfg_valid <= 1'b0;
      if (idle_noise) begin
        cfg_write <= 1'($urandom());
        cfg_addr <= 12'($urandom());
        cfg_wdata <= $urandom();
      end
    end
  endtask

  // Stimulus helpers

  function automatic handle_t next_handle();
    handle_count++;
    return handle_t'(handle_count * 20'h9E3B7) ^ 20'h5A5A5;
  endfunction

  task automatic send_head(window_t window, int beats = BEATS);
    head_item_t item;
    item.window = window;
    item.beats = beats;
    item.handle = next_handle();
    head_source.push_back(item);
  endtask

  task automatic send_spec(head_spec_t spec);
    send_head(build_head(spec, random_window()));
  endtask

  task automatic cfg_write_word(logic [11:0] address, logic [31:0] data);
    cfg_item_t item;
    item.write = 1'b1;
    item.address = address;
    item.data = data;
    cfg_source.push_back(item);
    if (address == CFG_BIFT_READ || address == CFG_NBR_READ) begin
      stage_shadow_valid = 1'b0;
    end
    if (stage_address(address) && stage_shadow_valid) begin
      stage_shadow[address / 4] = data;
    end
  endtask

  task automatic cfg_read_word(logic [11:0] address);
    cfg_item_t item;
    item.write = 1'b0;
    item.address = address;
    item.data = $urandom();
    cfg_source.push_back(item);
  endtask

  task automatic write_stage(int index, logic [31:0] data);
    if (!stage_shadow_valid || stage_shadow[index] !== data) begin
      cfg_write_word(12'(4 * index), data);
    end
  endtask

  task automatic start_stage_writes();
    if (!stage_shadow_valid) begin
      for (int i = 0; i < 9; i++) begin
        cfg_write_word(12'(4 * i), 32'h0);
        stage_shadow[i] = 32'h0;
      end
      stage_shadow_valid = 1'b1;
    end
  endtask

  task automatic commit_bift(int row, bitstring_t fbm, bit valid, int neighbor, logic [24:0] spare = '0);
    start_stage_writes();
    for (int i = 0; i < 8; i++) begin
      write_stage(i, fbm[32*i +: 32]);
    end
    write_stage(8, make_entry(valid, neighbor, spare));
    cfg_write_word(CFG_BIFT_COMMIT, {$urandom_range(255), 24'(0)} | 32'(row));
  endtask

  task automatic commit_neighbor(int row, address_t address, logic [7:0] port, logic [119:0] spare = '0);
    neighbor_row_t data;
    data = make_neighbor_row(address, port, spare);
    start_stage_writes();
    for (int i = 0; i < 8; i++) begin
      write_stage(i, data[32*i +: 32]);
    end
    cfg_write_word(CFG_NBR_COMMIT, {26'($urandom()), 6'(row)});
  endtask

  task automatic read_back_bift(int row);
    cfg_write_word(CFG_BIFT_READ, {24'($urandom()), 8'(row)});
    for (int i = 0; i < 9; i++) begin
      cfg_read_word(12'(4 * i));
    end
  endtask

  task automatic read_back_neighbor(int row);
    cfg_write_word(CFG_NBR_READ, {26'($urandom()), 6'(row)});
    for (int i = 0; i < 8; i++) begin
      cfg_read_word(12'(4 * i));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Configuration queue empty and the last command complete
  task automatic wait_config_done();
    while (cfg_source.size() > 0 || cfg_active || !cfg_settled || model.pending_reads.size() > 0) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  task automatic wait_heads_sent();
    while (head_source.size() > 0) begin
      @(posedge clk);
    end
  endtask

  // Everything sent, copied and released, and the events counted
  task automatic wait_drained();
    longint start;
    start = cycle;
    while (head_source.size() > 0 || cfg_source.size() > 0 || cfg_active || !model.idle() || out_beat != 0) begin
      @(posedge clk);
      if (cycle > start + 20000) begin
        model.error($sformatf("not drained after 20000 cycles: %0d heads queued, %0d heads unreleased",
                              head_source.size(), model.heads.size()));
        finish_run();
      end
    end
    wait_cycles(24);
  endtask

  task automatic finish_run();
    model.final_check();
    $display("%s: heads %0d, copies %0d, drops %0d, no-route bits %0d", test_name, model.heads_accepted,
             model.copies_sent, model.heads_dropped.sum(), model.event_noroute);
    if (model.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Reset for length_cycles periods, asserted and released between clock edges
  task automatic pulse_reset(int length_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (length_cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Reset in progress: drop the queued stimulus, since the slice discards it too
  task automatic start_reset(int length_cycles);
    fork
      pulse_reset(length_cycles);
    join_none
    while (rst_n) begin
      @(posedge clk);
    end
    @(negedge clk);
    head_source.delete();
    cfg_source.delete();
  endtask

  task automatic wait_reset_done();
    while (!rst_n) begin
      @(posedge clk);
    end
    wait_cycles(8);
  endtask

  // Tables

  bitstring_t valid_rows;
  int         neighbor_count;

  task automatic program_neighbors(int count);
    neighbor_count = count;
    for (int row = 0; row < count; row++) begin
      commit_neighbor(row, random_address(), 8'($urandom()), {random_word(), random_word(), random_word(),
                                                              24'($urandom())});
    end
  endtask

  // F-BM of row k in one of several shapes, some overlapping and some without bit k
  function automatic bitstring_t random_fbm(int k, int shape); /*verilator no_inline_task*/
    case (shape)
      0: return one_hot(k);
      1: return one_hot(k) | sparse_bitstring(4);
      2: return sparse_bitstring(6) & ~one_hot(k);
      3: return '0;
      4: return '1;
      default: return random_bitstring() & (({256{1'b1}} << k) & ~({256{1'b1}} << ((k + 24 > 255) ? 255 : k + 24)));
    endcase
  endfunction

  // Rows in valid_rows committed valid with random shapes, a few other rows committed not valid
  task automatic program_bift_random(bitstring_t rows, int shape_limit, int invalid_rows);
    int row;
    valid_rows = rows;
    for (int k = 0; k < 256; k++) begin
      if (rows[k]) begin
        commit_bift(k, random_fbm(k, $urandom_range(shape_limit)), 1'b1, $urandom_range(neighbor_count - 1),
                    25'($urandom()));
      end
    end
    for (int i = 0; i < invalid_rows; i++) begin
      row = $urandom_range(255);
      if (!rows[row]) begin
        commit_bift(row, random_bitstring(), 1'b0, $urandom_range(neighbor_count - 1), 25'($urandom()));
      end
    end
  endtask

  function automatic bitstring_t random_rows(int count); /*verilator no_inline_task*/
    bitstring_t rows;
    rows = '0;
    while (popcount(rows) < count) begin
      rows[$urandom_range(255)] = 1'b1;
    end
    return rows;
  endfunction

  // BitString of chosen density that also hits a few valid rows
  function automatic bitstring_t head_bitstring(int percent, int routed);
    bitstring_t value;
    int         k;
    value = sparse_bitstring(percent);
    for (int i = 0; i < routed && valid_rows != '0; i++) begin
      do begin
        k = $urandom_range(255);
      end while (!valid_rows[k]);
      value[k] = 1'b1;
    end
    return value;
  endfunction

  // Figures

  function automatic real mean_interval(longint times[$], int first, int last); /*verilator no_inline_task*/
    if (last <= first || last >= times.size()) begin
      return 1.0e9;
    end
    return real'(times[last] - times[first]) / real'(last - first);
  endfunction

  // Tests

  // Power virus with two-copy heads every four cycles, complementing data and configuration writes
  bit workload_done;

  task automatic workload_config_traffic();
    int          row;
    logic [31:0] pattern;
    row = 2;
    pattern = 32'h5555_5555;
    while (!workload_done) begin
      if (cfg_source.size() < 12) begin
        for (int i = 0; i < 8; i++) begin
          cfg_write_word(12'(4 * i), pattern ^ 32'(i));
        end
        cfg_write_word(CFG_NBR_COMMIT, 32'(row));
        cfg_write_word(CFG_BIFT_READ, 32'($urandom_range(255)));
        cfg_read_word(CFG_STAGE8);
        cfg_write_word(CFG_NBR_READ, 32'(row));
        row = (row == NEIGHBOR_ROWS - 1) ? 2 : row + 1;
        pattern = ~pattern;
      end
      @(posedge clk);
    end
  endtask

  // Bytes that steer nothing: traffic class, flow label, addresses, extension header data,
  // BIER fields other than BSL, entropy, BFIR-id and everything after the BitString
  function automatic window_t steering_free_bytes(head_spec_t spec, parse_t parse); /*verilator no_inline_task*/
    window_t mask;
    int      position;
    int      option;
    mask = '0;
    mask = set_window_byte(mask, 0, 8'h0F);
    for (int i = 1; i < 4; i++) begin
      mask = set_window_byte(mask, i, 8'hFF);
    end
    for (int i = 8; i < 40; i++) begin
      mask = set_window_byte(mask, i, 8'hFF);
    end
    position = 40;
    for (int h = 0; h < spec.header_count; h++) begin
      for (int i = (spec.header_type[h] == NH_DEST_OPTIONS) ? 4 : 2; i < 8; i++) begin
        mask = set_window_byte(mask, position + i, 8'hFF);
      end
      if (spec.header_type[h] == NH_FRAGMENT) begin
        mask = set_window_byte(mask, position + 1, 8'hFF);
      end
      position += 8;
    end
    option = int'(parse.option_offset);
    for (int i = 2; i < 14; i++) begin
      mask = set_window_byte(mask, option + i, (i == 7) ? 8'h0F : 8'hFF);
    end
    for (int i = int'(parse.bitstring_offset) + 32; i < WINDOW_BYTES; i++) begin
      mask = set_window_byte(mask, i, 8'hFF);
    end
    return mask;
  endfunction

  task automatic test_workload(bit pairs);
    head_spec_t spec;
    window_t    head;
    window_t    toggle;
    parse_t     parse;
    address_t   address;
    logic [7:0] port;
    logic [119:0] spare;
    int         count;
    int         first_head;
    int         first_copy;
    real        head_mean;
    real        copy_mean;
    realtime    start_ns;
    realtime    end_ns;

    idle_noise = 1'b0;
    address = random_address();
    port = 8'($urandom());
    spare = {random_word(), random_word(), random_word(), 24'($urandom())};
    commit_neighbor(0, address, port, spare);
    commit_neighbor(1, ~address, ~port, ~spare);

    // Bits 0 and 128 own half the BitString each, every other row valid too
    commit_bift(0, {{128{1'b0}}, {128{1'b1}}}, 1'b1, 0);
    commit_bift(128, {{128{1'b1}}, {128{1'b0}}}, 1'b1, 1);
    for (int row = 1; row < 256; row++) begin
      if (row != 128) begin
        commit_bift(row, {{128{1'b1}}, {128{1'b0}}}, 1'b1, 1);
      end
    end
    valid_rows = '1;
    wait_config_done();

    spec = default_head_spec();
    spec.header_count = 4;
    spec.header_type[0] = NH_HOP_BY_HOP;
    spec.header_type[1] = NH_DEST_OPTIONS;
    spec.header_type[2] = NH_ROUTING;
    spec.header_type[3] = NH_FRAGMENT;
    head = build_head(spec, random_window());
    parse = parse_head(head);
    toggle = steering_free_bytes(spec, parse);
    if (parse.drop || parse_head(head ^ toggle) !== parse) begin
      model.error("model: workload heads do not parse alike");
    end

    workload_done = 1'b0;
    fork
      workload_config_traffic();
    join_none

    count = 200;
    first_head = accept_times.size();
    first_copy = copy_times.size();
    head_interval = 4;
    for (int i = 0; i < count; i++) begin
      send_head((pairs ? (i / 2) % 2 : i % 2) ? head ^ toggle : head);
    end
    while (accept_times.size() < first_head + 20) begin
      @(posedge clk);
    end
    start_ns = $realtime;
    while (accept_times.size() < first_head + count - 20) begin
      @(posedge clk);
    end
    end_ns = $realtime;
    wait_heads_sent();
    workload_done = 1'b1;
    wait_drained();

    head_mean = mean_interval(accept_times, first_head + 20, first_head + count - 20);
    copy_mean = mean_interval(copy_times, first_copy + 40, first_copy + 2 * count - 40);
    $display("FIGURE copy_interval_cycles %0.2f", copy_mean);
    $display("FIGURE head_interval_cycles %0.2f", head_mean);
    $display("FIGURE sustained_start_ns %0.1f", start_ns);
    $display("FIGURE sustained_end_ns %0.1f", end_ns);
    if (copy_times.size() - first_copy != 2 * count) begin
      model.error($sformatf("%0d copies for %0d heads, expected two a head", copy_times.size() - first_copy, count));
    end
    if (copy_mean > 2.0) begin
      model.error($sformatf("copy interval %0.2f cycles, limit 2.0", copy_mean));
    end
    if (head_mean > 4.0) begin
      model.error($sformatf("head interval %0.2f cycles, limit 4.0", head_mean));
    end
  endtask

  // First copy latency of isolated heads
  task automatic test_latency();
    program_neighbors(8);
    program_bift_random(random_rows(24), 5, 8);
    wait_config_done();
    max_latency = 0;
    latency_samples = 0;
    for (int i = 0; i < 24; i++) begin
      send_spec(random_head_spec(head_bitstring(2, 1)));
      wait_drained();
    end
    $display("FIGURE first_copy_latency_cycles %0d", max_latency);
    if (latency_samples < 24) begin
      model.error($sformatf("only %0d of 24 heads made a copy", latency_samples));
    end
    if (max_latency > 23) begin
      model.error($sformatf("first copy latency %0d cycles, limit 23 at the slice", max_latency));
    end
    // An isolated head goes straight to a working register, and the pipeline table gives its first copy
    // beat in cycle 14 at the slice's pins.
    if (latency_samples > 0 && max_latency != 14) begin
      model.error($sformatf("first copy latency %0d cycles on an idle slice, the pipeline gives 14", max_latency));
    end
  endtask

  // Head with an outcome stated by the test, which the model must give too
  task automatic expect_head(window_t window, logic [2:0] expected, string name, int beats = BEATS);
    parse_t parse;
    parse = parse_head(window, WINDOW_BYTES, beats != BEATS);
    if ((parse.drop ? parse.reason : 3'd0) != expected) begin
      model.error($sformatf("model: case %s gives reason %0d, the case states %0d", name,
                            parse.drop ? parse.reason : 3'd0, expected));
    end
    send_head(window, beats);
  endtask

  function automatic head_spec_t chain_spec(int count, int first_type);
    head_spec_t spec;
    logic [7:0] types[4];
    types = '{NH_HOP_BY_HOP, NH_ROUTING, NH_FRAGMENT, NH_DEST_OPTIONS};
    spec = default_head_spec();
    spec.bitstring = head_bitstring(1, 2);
    spec.header_count = count;
    for (int i = 0; i < count; i++) begin
      spec.header_type[i] = types[(first_type + i) % 4];
    end
    return spec;
  endfunction

  task automatic test_parser();
    head_spec_t spec;
    window_t    window;
    int         option;
    int         first_head;
    real        head_mean;

    program_neighbors(4);
    program_bift_random(random_rows(32), 1, 0);
    wait_config_done();
    head_gap_percent = 20;

    // Chains of 0..4 skipped headers, every padding
    for (int count = 0; count <= 4; count++) begin
      for (int pad = 0; pad < 8; pad++) begin
        spec = chain_spec(count, count + pad);
        spec.padding = (pad == 0) ? PAD_NONE : (pad == 1) ? PAD_ONE : PAD_N;
        spec.padn_length = pad - 2;
        expect_head(build_head(spec, random_window()), 3'd0, "chain and padding");
      end
    end

    // Five skippable headers
    for (int first = 0; first < 4; first++) begin
      spec = chain_spec(5, first);
      expect_head(build_head(spec, random_window()), DROP_CHAIN_LONG, "five headers");
    end
    spec = chain_spec(5, 0);
    for (int i = 0; i < 5; i++) begin
      spec.header_type[i] = NH_DEST_OPTIONS;
    end
    expect_head(build_head(spec, random_window()), DROP_CHAIN_LONG, "five destination options");

    // Next header that is neither skipped nor BIER
    spec = chain_spec(0, 0);
    window = build_head(spec, random_window());
    expect_head(set_window_byte(window, 6, NH_TCP), DROP_NO_BIER, "TCP first");
    expect_head(set_window_byte(window, 6, NH_NO_NEXT), DROP_NO_BIER, "no next header");
    spec = chain_spec(2, 1);
    window = build_head(spec, random_window());
    expect_head(set_window_byte(window, 48, NH_UDP), DROP_NO_BIER, "UDP after two");
    spec = chain_spec(4, 2);
    window = build_head(spec, random_window());
    expect_head(set_window_byte(window, 64, NH_UDP), DROP_NO_BIER, "UDP after four");

    // Version and hop limit, with their priorities
    spec = chain_spec(1, 0);
    for (int version = 0; version < 16; version += 3) begin
      spec.version = 4'(version);
      expect_head(build_head(spec, random_window()), (version == 6) ? 3'd0 : DROP_NO_BIER, "version");
    end
    spec.version = 4'd7;
    spec.hop_limit = 8'd0;
    expect_head(build_head(spec, random_window()), DROP_NO_BIER, "version before hop limit");
    spec = chain_spec(2, 3);
    for (int hop = 0; hop < 4; hop++) begin
      spec.hop_limit = 8'(hop);
      expect_head(build_head(spec, random_window()), (hop <= 1) ? DROP_HOP_LIMIT : 3'd0, "hop limit");
    end
    spec.hop_limit = 8'd255;
    expect_head(build_head(spec, random_window()), 3'd0, "hop limit 255");
    spec = chain_spec(5, 1);
    spec.hop_limit = 8'd1;
    expect_head(build_head(spec, random_window()), DROP_HOP_LIMIT, "hop limit before chain");

    // Header start at the window's end
    spec = chain_spec(1, 0);
    spec.header_length[0] = 16'd80;
    expect_head(build_head(spec, random_window()), DROP_BITSTRING_PAST_WINDOW, "BIER header at 120");
    spec = chain_spec(2, 0);
    spec.header_length[0] = 16'd80;
    spec.header_type[1] = NH_UDP;
    expect_head(build_head(spec, random_window()), DROP_NO_BIER, "UDP at 120");
    spec.header_type[1] = NH_HOP_BY_HOP;
    expect_head(build_head(spec, random_window()), DROP_HEADER_PAST_WINDOW, "header at 128 after one at 120");
    spec = chain_spec(1, 0);
    spec.header_length[0] = 16'd88;
    expect_head(build_head(spec, random_window()), DROP_HEADER_PAST_WINDOW, "header at 128");
    spec.header_length[0] = 16'd96;
    expect_head(build_head(spec, random_window()), DROP_HEADER_PAST_WINDOW, "header at 136");
    spec.header_length[0] = 16'd216;
    expect_head(build_head(spec, random_window()), DROP_HEADER_PAST_WINDOW, "header at 256");
    spec.header_length[0] = 16'd224;
    expect_head(build_head(spec, random_window()), DROP_HEADER_PAST_WINDOW, "header at 264");
    spec.header_length[0] = 16'd2048;
    expect_head(build_head(spec, random_window()), DROP_HEADER_PAST_WINDOW, "header at 2088");
    spec = chain_spec(2, 2);
    spec.header_type[1] = NH_ROUTING;
    spec.header_length[1] = 16'd80;
    expect_head(build_head(spec, random_window()), DROP_HEADER_PAST_WINDOW, "header at 128 after a fragment");

    // Fragment length is 8 whatever its second byte holds
    spec = chain_spec(1, 2);
    window = build_head(spec, random_window());
    expect_head(set_window_byte(window, 41, 8'hFF), 3'd0, "fragment reserved byte");

    // BitString end at the window's end
    spec = chain_spec(1, 0);
    spec.header_length[0] = 16'd40;
    expect_head(build_head(spec, random_window()), 3'd0, "BitString ends at 128");
    spec.padding = PAD_ONE;
    expect_head(build_head(spec, random_window()), DROP_BITSTRING_PAST_WINDOW, "BitString ends at 129");
    spec.padding = PAD_N;
    spec.padn_length = 0;
    expect_head(build_head(spec, random_window()), DROP_BITSTRING_PAST_WINDOW, "BitString ends at 130");
    spec = chain_spec(4, 1);
    spec.padding = PAD_N;
    spec.padn_length = 5;
    expect_head(build_head(spec, random_window()), 3'd0, "BitString ends at 127");

    // BSL, and its priority under a BitString past the window
    for (int bsl = 0; bsl < 16; bsl += 2) begin
      spec = chain_spec(bsl % 5, bsl);
      spec.bsl = 4'(bsl);
      expect_head(build_head(spec, random_window()), DROP_BAD_BSL, "BSL");
    end
    spec = chain_spec(1, 0);
    spec.header_length[0] = 16'd40;
    spec.padding = PAD_ONE;
    spec.bsl = 4'd4;
    expect_head(build_head(spec, random_window()), DROP_BITSTRING_PAST_WINDOW, "past window before BSL");

    // Destination Options headers that hold no BIER option are skipped
    spec = chain_spec(1, 3);
    spec.header_length[0] = 16'd16;
    window = build_head(spec, random_window());
    window = set_window_byte(window, 43, 8'd6);
    expect_head(set_window_byte(window, 50, OPTION_BIER), 3'd0, "PadN of 6 ahead of 0x3E");
    window = build_head(spec, random_window());
    window = set_window_byte(window, 42, OPTION_PAD1);
    expect_head(set_window_byte(window, 43, OPTION_PADN), 3'd0, "Pad1 then PadN");
    window = build_head(spec, random_window());
    expect_head(set_window_byte(window, 42, 8'h3F), 3'd0, "option 0x3F");
    window = build_head(spec, random_window());
    expect_head(set_window_byte(window, 42, 8'h1E), 3'd0, "option 0x1E");
    spec = chain_spec(0, 0);
    spec.last_next_header = NH_NO_NEXT;
    window = build_head(spec, random_window());
    expect_head(set_window_byte(window, 42, 8'h3F), DROP_NO_BIER, "no BIER option in the last header");

    // BIER header at every 8-byte position with every padding. With PadN of 4 or 5 at byte 120 the
    // option type lies past the window and is not seen, so the header is skipped as one without the
    // option and the next one starts past the window.
    for (int position = 40; position <= 120; position += 8) begin
      for (int pad = 0; pad < 8; pad++) begin
        spec = chain_spec((position > 40) ? 1 : 0, pad);
        spec.header_length[0] = 16'(position - 40);
        spec.padding = (pad == 0) ? PAD_NONE : (pad == 1) ? PAD_ONE : PAD_N;
        spec.padn_length = pad - 2;
        option = position + ((pad == 0) ? 2 : (pad == 1) ? 3 : 4 + pad - 2);
        if (spec.header_type[0] == NH_FRAGMENT) begin
          spec.header_type[0] = NH_ROUTING;
        end
        expect_head(build_head(spec, random_window()),
                    (option >= WINDOW_BYTES) ? DROP_HEADER_PAST_WINDOW :
                    (option + 46 <= WINDOW_BYTES) ? 3'd0 : DROP_BITSTRING_PAST_WINDOW, "BIER header position");
      end
    end

    // BIER header at 104 behind four 16-byte headers, found in the walk's fifth step
    for (int pad = 0; pad < 8; pad++) begin
      spec = chain_spec(4, 0);
      for (int i = 0; i < 4; i++) begin
        spec.header_type[i] = (i == 2) ? NH_DEST_OPTIONS : NH_ROUTING;
        spec.header_length[i] = 16'd16;
      end
      spec.padding = (pad == 0) ? PAD_NONE : (pad == 1) ? PAD_ONE : PAD_N;
      spec.padn_length = pad - 2;
      expect_head(build_head(spec, random_window()), DROP_BITSTRING_PAST_WINDOW, "BIER header at 104 after four");
    end

    // Destination Options headers whose first bytes come close to a BIER option
    for (int position = 40; position <= 96; position += 8) begin
      for (int i = 0; i < 5; i++) begin
        spec = chain_spec((position > 40) ? 2 : 1, 3);
        spec.header_type[0] = (position > 40) ? NH_ROUTING : NH_DEST_OPTIONS;
        spec.header_length[0] = 16'((position > 40) ? position - 40 : 16);
        spec.header_type[1] = NH_DEST_OPTIONS;
        spec.header_length[1] = 16'd16;
        window = build_head(spec, random_window());
        window = set_window_byte(window, position + 2, (i == 0) ? OPTION_PAD1 : (i < 4) ? OPTION_PADN : 8'h3F);
        window = set_window_byte(window, position + 3, (i == 1) ? OPTION_BIER : 8'($urandom_range(15)));
        for (int j = 4; j < 16; j++) begin
          if ($urandom_range(2) == 0) begin
            window = set_window_byte(window, position + j, OPTION_BIER);
          end
        end
        send_head(window);
      end
    end

    // Framing
    spec = chain_spec(2, 0);
    expect_head(build_head(spec, random_window()), DROP_FRAMING, "one beat", 1);
    expect_head(build_head(spec, random_window()), DROP_FRAMING, "three beats", 3);
    expect_head(build_head(spec, random_window()), DROP_FRAMING, "four beats", 4);
    spec.version = 4'd4;
    expect_head(build_head(spec, random_window()), DROP_FRAMING, "framing before version", 3);
    expect_head(build_head(chain_spec(3, 1), random_window()), 3'd0, "after framing errors");
    wait_drained();

    // Back-to-back heads with four extension headers
    head_gap_percent = 0;
    head_interval = 2;
    first_head = accept_times.size();
    for (int i = 0; i < 48; i++) begin
      spec = chain_spec(4, i);
      spec.bitstring = head_bitstring(0, 2);
      send_spec(spec);
    end
    wait_drained();
    head_mean = mean_interval(accept_times, first_head + 4, first_head + 44);
    $display("back-to-back head interval %0.2f cycles", head_mean);
    if (head_mean > 4.0) begin
      model.error($sformatf("back-to-back head interval %0.2f cycles, limit 4.0", head_mean));
    end
  endtask

  // Sparse tables with all-ones heads
  task automatic sparse_phase(string name, int heads, int copies_per_head);
    head_spec_t spec;
    int         first_head;
    int         first_copy;
    real        head_mean;
    real        copy_mean;
    head_interval = 2;
    first_head = accept_times.size();
    first_copy = copy_times.size();
    for (int i = 0; i < heads; i++) begin
      spec = chain_spec(i % 5, i);
      spec.bitstring = '1;
      send_spec(spec);
    end
    wait_drained();
    model.final_check();
    head_mean = mean_interval(accept_times, first_head + 4, first_head + heads - 4);
    $display("%s: head interval %0.2f cycles, %0d copies, no-route bits %0d", name, head_mean,
             copy_times.size() - first_copy, model.event_noroute);
    if (copies_per_head <= 2 && head_mean > 4.0) begin
      model.error($sformatf("%s: head interval %0.2f cycles, limit 4.0", name, head_mean));
    end
    if (copies_per_head >= 2) begin
      copy_mean = mean_interval(copy_times, first_copy + 2 * copies_per_head,
                                first_copy + (heads - 2) * copies_per_head);
      $display("%s: copy interval %0.2f cycles", name, copy_mean);
      if (copy_mean > 2.0) begin
        model.error($sformatf("%s: copy interval %0.2f cycles, limit 2.0", name, copy_mean));
      end
    end
  endtask

  task automatic test_sparse();
    bitstring_t rows;
    program_neighbors(4);
    wait_config_done();
    sparse_phase("no valid row", 40, 0);

    commit_bift(5, one_hot(5), 1'b1, 2);
    commit_bift(200, one_hot(200), 1'b1, 3);
    wait_config_done();
    sparse_phase("two valid rows", 40, 2);

    commit_bift(77, one_hot(77), 1'b1, 1);
    commit_bift(200, one_hot(200), 1'b0, 3);
    wait_config_done();
    sparse_phase("one valid row after an invalidation", 30, 1);

    rows = random_rows(16);
    for (int k = 0; k < 256; k++) begin
      if (rows[k]) begin
        commit_bift(k, one_hot(k), 1'b1, k % 4);
      end
    end
    wait_config_done();
    sparse_phase("sixteen valid rows", 12, popcount(rows | one_hot(5) | one_hot(77)));
  endtask

  // Overlapping, empty, full and self-less F-BMs
  task automatic test_overlap();
    int         percent[5];
    head_spec_t spec;
    percent = '{1, 4, 15, 40, 100};
    program_neighbors(16);
    program_bift_random(random_rows(160), 5, 20);
    wait_config_done();
    head_gap_percent = 30;
    for (int i = 0; i < 100; i++) begin
      spec = random_head_spec(head_bitstring(percent[$urandom_range(i % 20 == 19 ? 4 : 3)], 2));
      send_spec(spec);
    end
  endtask

  // Row updates under traffic
  bit update_done;

  task automatic update_traffic(bit toggle_valid);
    int row;
    while (!update_done) begin
      if (cfg_source.size() < 4) begin
        if ($urandom_range(3) == 0) begin
          commit_neighbor($urandom_range(neighbor_count - 1), random_address(), 8'($urandom()),
                          {random_word(), random_word(), random_word(), 24'($urandom())});
        end else begin
          do begin
            row = $urandom_range(255);
          end while (!valid_rows[row]);
          commit_bift(row, random_fbm(row, $urandom_range(5)), !(toggle_valid && $urandom_range(2) == 0),
                      $urandom_range(neighbor_count - 1), 25'($urandom()));
        end
      end
      @(posedge clk);
    end
  endtask

  task automatic test_update();
    program_neighbors(8);
    program_bift_random(random_rows(48), 5, 0);
    wait_config_done();
    head_gap_percent = 20;
    for (int phase = 0; phase < 2; phase++) begin
      update_done = 1'b0;
      fork
        update_traffic(phase == 1);
      join_none
      for (int i = 0; i < 80; i++) begin
        send_spec(random_head_spec(head_bitstring(4, 3)));
      end
      wait_heads_sent();
      update_done = 1'b1;
      wait_drained();
    end
  endtask

  // Back-pressure on copies and releases
  task automatic send_mixed_heads(int count);
    head_spec_t spec;
    window_t    window;
    int         kind;
    for (int i = 0; i < count; i++) begin
      spec = random_head_spec(head_bitstring(3, 2));
      kind = $urandom_range(19);
      if (kind == 0) begin
        spec.hop_limit = 8'd1;
      end
      if (kind == 1) begin
        spec.version = 4'd4;
      end
      if (kind == 2) begin
        spec.bsl = 4'd2;
      end
      window = build_head(spec, random_window());
      send_head(window, (kind == 3) ? 1 : BEATS);
    end
  endtask

  task automatic test_backpressure();
    program_neighbors(8);
    program_bift_random(random_rows(64), 5, 8);
    wait_config_done();
    head_gap_percent = 30;
    copy_ready_percent = 40;
    release_ready_percent = 30;
    send_mixed_heads(60);
    wait_heads_sent();

    // Releases held back, then copies held back
    release_ready_percent = 0;
    copy_ready_percent = 90;
    send_mixed_heads(40);
    wait_cycles(400);
    release_ready_percent = 100;
    wait_heads_sent();
    copy_ready_percent = 0;
    send_mixed_heads(20);
    wait_cycles(300);
    copy_ready_percent = 100;
    wait_heads_sent();
    copy_ready_percent = 50;
    release_ready_percent = 50;
  endtask

  // Heads served from the head buffer at full rate
  task automatic test_backlog();
    head_spec_t spec;
    int         first_head;
    int         first_copy;
    real        head_mean;
    real        copy_mean;

    program_neighbors(2);
    commit_bift(0, {{128{1'b0}}, {128{1'b1}}}, 1'b1, 0);
    commit_bift(128, {{128{1'b1}}, {128{1'b0}}}, 1'b1, 1);
    valid_rows = one_hot(0) | one_hot(128);
    wait_config_done();

    // Standing backlog: copies held for a while, then heads go on at one per four cycles
    copy_ready_percent = 0;
    head_interval = 4;
    first_head = accept_times.size();
    first_copy = copy_times.size();
    for (int i = 0; i < 120; i++) begin
      spec = chain_spec(i % 5, i);
      spec.bitstring = '1;
      send_spec(spec);
    end
    wait_cycles(48);
    copy_ready_percent = 100;
    wait_heads_sent();
    wait_drained();
    head_mean = mean_interval(accept_times, first_head + 20, first_head + 100);
    copy_mean = mean_interval(copy_times, first_copy + 10, first_copy + 200);
    $display("standing backlog: head interval %0.2f, copy interval %0.2f cycles", head_mean, copy_mean);
    if (head_mean > 4.0 || copy_mean > 2.0) begin
      model.error($sformatf("standing backlog: head interval %0.2f (limit 4.0), copy interval %0.2f (limit 2.0)",
                            head_mean, copy_mean));
    end

    // Heads offered faster than they are copied, so the buffer fills and the engine never waits
    head_interval = 2;
    first_copy = copy_times.size();
    for (int i = 0; i < 100; i++) begin
      spec = chain_spec(i % 5, i + 1);
      spec.bitstring = random_bitstring() | one_hot(0) | one_hot(128);
      send_spec(spec);
    end
    wait_drained();
    copy_mean = mean_interval(copy_times, first_copy + 4, copy_times.size() - 4);
    $display("full buffer: copy interval %0.2f cycles", copy_mean);
    if (copy_mean > 2.0) begin
      model.error($sformatf("full buffer: copy interval %0.2f cycles, limit 2.0", copy_mean));
    end
  endtask

  // Rate mixes: heads back to back in repeating groups, each entry a kind of mix_head_spec.
  // Intervals are whole cycles over a fixed count, so the limits are exact.
  localparam int MIX_WARMUP_HEADS = 10;
  localparam int MIX_HEADS = 60;
  localparam int MIX_WARMUP_GROUPS = 2;
  localparam int MIX_GROUPS = 16;

  function automatic string mix_name(int group[$]);
    string name;
    name = "";
    foreach (group[i]) begin
      name = {name, (i > 0) ? " " : "", (group[i] == MIX_DROPPED) ? "D" : (group[i] == MIX_UNROUTED) ? "U" :
              $sformatf("%0d", group[i])};
    end
    return name;
  endfunction

  task automatic send_mix(int group[$], int heads);
    for (int i = 0; i < heads; i++) begin
      send_spec(mix_head_spec(group[i % group.size()], i));
    end
  endtask

  // Head rate after the first heads, with at most two copies a head
  task automatic head_mix(int group[$]);
    int     first_head;
    longint span;
    real    interval;
    first_head = accept_times.size() + MIX_WARMUP_HEADS;
    send_mix(group, MIX_WARMUP_HEADS + MIX_HEADS + 2);
    wait_drained();
    span = accept_times[first_head + MIX_HEADS] - accept_times[first_head];
    interval = real'(span) / real'(MIX_HEADS);
    $display("head mix %s: %0d cycles for %0d heads, one head every %0.2f cycles", mix_name(group), span,
             MIX_HEADS, interval);
    if (span > 4 * MIX_HEADS) begin
      model.error($sformatf("head mix %s: one head every %0.2f cycles (%0d cycles for %0d heads), expected 4.00",
                            mix_name(group), interval, span, MIX_HEADS));
    end
  endtask

  // Copy rate of groups with H heads and C copies, limited to one copy every 2 cycles or one head
  // every head_cycles cycles, whichever is slower. In the gaps in which copies wait it is one copy
  // every 2 cycles.
  task automatic copy_mix(int group[$], int groups = MIX_GROUPS, int head_cycles = 4);
    int     copies;
    int     first_head;
    int     first_copy;
    int     gaps;
    longint span;
    longint limit;
    real    interval;
    copies = 0;
    foreach (group[i]) begin
      copies += (group[i] > 0) ? group[i] : 0;
    end
    limit = (2 * copies > head_cycles * group.size()) ? 2 * copies * groups : head_cycles * group.size() * groups;
    first_head = accept_times.size();
    first_copy = copy_times.size() + MIX_WARMUP_GROUPS * copies;
    send_mix(group, (MIX_WARMUP_GROUPS + groups + 2) * group.size());
    wait_drained();
    span = copy_times[first_copy + groups * copies] - copy_times[first_copy];
    interval = real'(span) / real'(groups * copies);
    $display("copy mix %s: %0d cycles for %0d copies, one copy every %0.2f cycles", mix_name(group), span,
             groups * copies, interval);
    if (span > limit) begin
      model.error($sformatf("copy mix %s: one copy every %0.2f cycles (%0d cycles for %0d copies), expected %0.2f",
                            mix_name(group), interval, span, groups * copies,
                            real'(limit) / real'(groups * copies)));
    end

    // Gaps with copies waiting
    waiting_gaps(copy_times, first_copy, accept_times, first_copy_times, first_head, span, gaps);
    if (gaps == 0) begin
      $display("copy mix %s: no gap with copies waiting", mix_name(group));
      return;
    end
    interval = real'(span) / real'(gaps);
    $display("copy mix %s, copies waiting: %0d cycles over %0d gaps, one copy every %0.2f cycles", mix_name(group),
             span, gaps, interval);
    if (span > 2 * gaps) begin
      model.error($sformatf("copy mix %s, copies waiting: one copy every %0.2f cycles (%0d cycles over %0d gaps), expected 2.00",
                            mix_name(group), interval, span, gaps));
    end
  endtask

  // Rows below MIX_ROUTED_ROWS route bit k alone to neighbor k mod 64, the others are not valid
  task automatic test_mixes();
    program_neighbors(NEIGHBOR_ROWS);
    valid_rows = '0;
    for (int k = 0; k < BIFT_ROWS; k++) begin
      commit_bift(k, one_hot(k), k < MIX_ROUTED_ROWS, k % NEIGHBOR_ROWS);
      valid_rows[k] = (k < MIX_ROUTED_ROWS);
    end
    wait_config_done();
    head_interval = 2;
    copy_ready_percent = 100;
    release_ready_percent = 100;

    // Dropped and copy-less heads among heads of at most two copies
    head_mix('{2, 2, 2, MIX_DROPPED});
    head_mix('{MIX_DROPPED, 2, 2, 2, MIX_DROPPED});
    head_mix('{0, MIX_DROPPED, 2, 2, 1});
    head_mix('{2, 1, MIX_UNROUTED, MIX_DROPPED, MIX_DROPPED, MIX_DROPPED});
    head_mix('{1, 2, MIX_UNROUTED, MIX_DROPPED, MIX_DROPPED, MIX_DROPPED});
    head_mix('{MIX_UNROUTED, 0, MIX_DROPPED, 2, 2});

    // Copies waiting behind heads without a routed bit
    copy_mix('{6, 0});
    copy_mix('{6, MIX_UNROUTED});
    copy_mix('{6, 0, 0});
    copy_mix('{8, 0});
    copy_mix('{8, MIX_DROPPED});
    copy_mix('{6, 0, MIX_UNROUTED, 0});

    // An empty head behind a one-copy head that waits for the loop must be passed from the second seed
    // entry, or the next routed head arrives after the loop has gone idle.
    copy_mix('{6, 1, 0});

    // Passed heads free their working register while other heads are still copied from theirs
    copy_mix('{8, 0, 1, 0});

    // Short heads between many-copy heads, about 100 heads a group. Heads with more than two copies
    // may be taken five cycles apart, so the whole run alone need not show a miss.
    copy_mix('{1, 1, 5}, 33, 5);
    copy_mix('{1, 1, 1, 5}, 25, 5);
    copy_mix('{1, 1, 0, 8}, 25, 5);
    copy_mix('{1, 3, 0, 0, 8}, 20, 5);
    copy_mix('{1, 8, 0, 1, 1}, 20, 5);
    copy_mix('{2, 0, 2, 0, 8}, 20, 5);
  endtask

  // BitString whose lowest routed group is group, with its lowest bit at low and the other bits of
  // the group in upper, plus one bit in a later group
  function automatic bitstring_t group_bitstring(int group, int low, logic [15:0] upper);
    bitstring_t value;
    logic [15:0] pattern;
    pattern = (upper & ~((16'(2) << low) - 16'd1)) | (16'd1 << low);
    value = '0;
    value[16*group +: 16] = pattern;
    if (group < 15) begin
      value[$urandom_range(255, 16 * group + 16)] = 1'b1;
    end
    return value;
  endfunction

  // Heads that wait for a busy engine, with their lowest bit at every position of every 16-bit group.
  // The first row of each head is its lowest set bit, searched within every group from every start.
  // Heads without a bit follow heads with copies while copies are held back.
  task automatic test_seeds();
    head_spec_t  spec;
    logic [15:0] upper [$];

    program_neighbors(4);
    for (int k = 0; k < 256; k++) begin
      commit_bift(k, '0, 1'b1, k % 4, 25'(k));
    end
    valid_rows = '1;
    wait_config_done();
    head_interval = 2;
    copy_ready_percent = 60;
    release_ready_percent = 80;

    for (int group = 0; group < 16; group++) begin
      for (int low = 0; low < 16; low++) begin
        upper = '{16'(random_word()), (low % 2 == 0) ? 16'h0400 : 16'h4000};
        foreach (upper[i]) begin
          spec = random_head_spec(group_bitstring(group, low, upper[i]));
          send_spec(spec);
        end
        if (low % 4 == 3) begin
          spec = random_head_spec('0);
          send_spec(spec);
        end
      end
      wait_heads_sent();
    end
    copy_ready_percent = 100;
    release_ready_percent = 100;
  endtask

  // Resets in mid-traffic and around commits
  bitstring_t committed_rows;

  task automatic random_config(int count);
    int row;
    for (int i = 0; i < count; i++) begin
      row = $urandom_range(255);
      case ($urandom_range(3))
        0: begin
          commit_bift(row, random_bitstring(), 1'($urandom()), $urandom_range(7), 25'($urandom()));
          committed_rows[row] = 1'b1;
        end
        1: read_back_bift(row);
        2: cfg_write_word(12'(4 * $urandom_range(8)), $urandom());
        default: cfg_read_word(12'(4 * $urandom_range(8)));
      endcase
    end
  endtask

  task automatic test_reset();
    bitstring_t rows;
    head_spec_t spec;
    int         row;
    longint     commit_cycle;

    program_neighbors(8);
    rows = random_rows(32);
    program_bift_random(rows, 5, 0);
    committed_rows = rows;
    wait_config_done();

    // Mid-traffic reset from a random state
    copy_ready_percent = 70;
    release_ready_percent = 70;
    head_gap_percent = 20;
    cfg_gap_percent = 20;
    send_mixed_heads(40);
    random_config(12);
    wait_cycles(150);
    start_reset(16);

    // Offered before reset ends, taken in its first cycles
    spec = chain_spec(2, 0);
    spec.bitstring = '1;
    send_spec(spec);
    cfg_read_word(CFG_STAGE8);
    cfg_read_word(CFG_STAGE0);
    wait_reset_done();
    wait_drained();

    // Tables kept, valid bits and staging cleared
    for (int k = 0; k < 256; k++) begin
      if (committed_rows[k]) begin
        read_back_bift(k);
      end
    end
    for (int n = 0; n < 8; n++) begin
      read_back_neighbor(n);
    end
    wait_config_done();
    valid_rows = '0;
    send_mixed_heads(6);
    wait_drained();

    // Valid again once recommitted
    rows = random_rows(8);
    program_bift_random(rows, 5, 0);
    committed_rows |= rows;
    wait_config_done();
    send_mixed_heads(10);
    wait_drained();

    // Reset a few cycles after a commit transfers
    for (int offset = 0; offset < 4; offset++) begin
      do begin
        row = $urandom_range(255);
      end while (!rows[row]);
      commit_cycle = last_commit_transfer;
      commit_bift(row, random_bitstring(), 1'b1, $urandom_range(7), 25'($urandom()));
      send_mixed_heads(4);
      while (last_commit_transfer == commit_cycle) begin
        @(posedge clk);
      end
      wait_cycles(offset);
      start_reset(16);
      send_spec(spec);
      wait_reset_done();
      read_back_bift(row);
      wait_drained();
      program_bift_random(rows, 5, 0);
      wait_config_done();
      send_mixed_heads(4);
      wait_drained();
    end

    // In test mode rst_n acts without the synchronizer. test_mode changes only while rst_n is
    // high and the synchronizer is settled, so the reset never glitches.
    test_mode = 1'b1;
    send_mixed_heads(20);
    random_config(6);
    wait_cycles(60);
    start_reset(16);
    send_spec(spec);
    cfg_read_word(12'h010);
    wait_reset_done();
    program_bift_random(rows, 5, 0);
    wait_config_done();
    send_mixed_heads(8);
    wait_drained();
    test_mode = 1'b0;
    send_mixed_heads(4);
  endtask

  // Configuration space
  task automatic test_config();
    logic [11:0] unmapped[16];
    logic [31:0] patterns[4];
    bitstring_t  rows;
    int          list[$];

    unmapped = '{12'h024, 12'h028, 12'h030, 12'h03C, 12'h050, 12'h054, 12'h07C, 12'h080,
                 12'h0C0, 12'h100, 12'h400, 12'h800, 12'h840, 12'h844, 12'h84C, 12'hFFC};
    patterns = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0};
    cfg_gap_percent = 30;

    // Staging words
    for (int p = 0; p < 5; p++) begin
      for (int i = 0; i < 9; i++) begin
        cfg_write_word(12'(4 * i), (p < 4) ? patterns[p] ^ 32'(i << (4 * (i % 8))) : $urandom());
      end
      for (int i = 0; i < 9; i++) begin
        cfg_read_word(12'(4 * i));
      end
    end

    // Unmapped addresses and command addresses read 0, writes to them change nothing
    foreach (unmapped[i]) begin
      cfg_write_word(unmapped[i], 32'h0000_0005);
    end
    for (int i = 0; i < 9; i++) begin
      cfg_read_word(12'(4 * i));
    end
    foreach (unmapped[i]) begin
      cfg_read_word(unmapped[i]);
    end
    for (int a = CFG_BIFT_COMMIT; a <= CFG_NBR_READ; a += 4) begin
      cfg_read_word(12'(a));
    end
    wait_config_done();

    // BIFT rows with every bit stored, valid and not valid
    program_neighbors(8);
    rows = random_rows(18) | one_hot(0) | one_hot(1) | one_hot(127) | one_hot(128) | one_hot(254) | one_hot(255);
    for (int k = 0; k < 256; k++) begin
      if (rows[k]) begin
        commit_bift(k, random_bitstring(), 1'($urandom()), $urandom_range(7), 25'($urandom()));
        list.push_back(k);
      end
    end
    cfg_gap_percent = 0;
    foreach (list[i]) begin
      read_back_bift(list[i]);
    end
    commit_bift(5, random_bitstring(), 1'b1, 3, '1);
    read_back_bift(5);
    commit_bift(5, random_bitstring(), 1'b0, 4, '0);
    read_back_bift(5);
    wait_config_done();

    // Neighbor rows with their spare bits
    list.delete();
    list = '{0, 1, 31, 32, 62, 63};
    foreach (list[i]) begin
      commit_neighbor(list[i], random_address(), 8'($urandom()), {random_word(), random_word(), random_word(),
                                                                  24'($urandom())});
    end
    foreach (list[i]) begin
      read_back_neighbor(list[i]);
    end
    for (int n = 0; n < 8; n++) begin
      read_back_neighbor(n);
    end
    wait_config_done();

    // Heads through whatever the tables now hold
    for (int k = 0; k < 256; k++) begin
      valid_rows[k] = model.bift_row(k).entry[31];
    end
    for (int i = 0; i < 12; i++) begin
      send_spec(random_head_spec(head_bitstring(10, 2)));
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    cycle = 0;
    cycle_limit = 60000;
    head_valid = 1'b0;
    head_data = '0;
    head_last = 1'b0;
    head_handle = '0;
    copy_ready = 1'b1;
    release_ready = 1'b1;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    head_interval = 4;
    head_gap_percent = 0;
    cfg_gap_percent = 0;
    copy_ready_percent = 100;
    release_ready_percent = 100;
    idle_noise = 1'b1;
    head_active = 1'b0;
    head_beat = 0;
    head_next_start = 0;
    cfg_active = 1'b0;
    handle_count = 0;
    checks_enabled = 1'b0;
    reset_low = 1'b0;
    reset_acting = 1'b0;
    leaving_reset = 1'b0;
    release_edges = 6;
    driver_hold = 1'b0;
    reset_fall_cycle = 0;
    reset_rise_cycle = 0;
    await_head_after_reset = 1'b0;
    await_cfg_after_reset = 1'b0;
    in_beat = 0;
    out_beat = 0;
    copy_held = 1'b0;
    release_held = 1'b0;
    last_cfg_transfer = 0;
    last_commit_transfer = 0;
    cfg_settled = 1'b1;
    max_latency = 0;
    latency_samples = 0;
    stage_shadow_valid = 1'b0;
    valid_rows = '0;
    neighbor_count = 1;
    model = new();

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    // Power-up reset from whatever state the design starts in
    #(period_ns * 0.3);
    rst_n = 1'b0;
    wait_cycles(20);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_reset_done();

    case (test_name)
      "workload":     test_workload(1'b0);
      "virus_pairs":  test_workload(1'b1);
      "latency":      test_latency();
      "parser":       test_parser();
      "sparse":       test_sparse();
      "overlap":      test_overlap();
      "update":       test_update();
      "backpressure": test_backpressure();
      // The rate mixes run inside backlog as well, since sign-off allows a bench twelve runs
      "backlog": begin
        test_backlog();
        test_mixes();
      end
      "mixes":        test_mixes();
      "reset":        test_reset();
      "config":       test_config();
      "seeds":        test_seeds();
      default: model.error($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    finish_run();
  end

endmodule
