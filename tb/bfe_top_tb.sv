// Testbench of bfe_top against the reference model

module bfe_top_tb;

  import bfe_model_pkg::*;

  localparam int SLICES = 8;
  localparam int COUNTERS = 10;
  localparam logic [31:0] ID_VALUE = 32'h4246_4531;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // The top does not state how long its own reset path takes. We allow the top's synchronizer
  // and the slice's (at most 4 cycles) in series before the outputs must show the reset.
  localparam int CORE_ENTRY_CYCLES = 10;
  localparam int AXIL_ENTRY_CYCLES = 10;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int AXIL_TIMEOUT = 400;

  // Power-virus length per slice, and heads left out of the rate at the start
  localparam int VIRUS_HEADS = 120;
  localparam int VIRUS_WARMUP = 12;

  // Rows of the reset sweeps, never set in a traffic BitString
  localparam int SWEEP_ROW = 250;
  localparam int SWEEP_SOURCE_X = 251;
  localparam int SWEEP_SOURCE_Y = 252;
  localparam logic [31:0] SWEEP_WORD_X = 32'h0ff0_3cc3;

  typedef struct {
    window_t window;
    handle_t handle;
    int      beats;
    beat_t   extra;
  } head_t;

  typedef struct {
    window_t    window;
    handle_t    handle;
    logic [7:0] port;
    int         serial;
  } expected_copy_t;

  typedef struct {
    int      serial;
    int      accept_index;
    handle_t handle;
    int      copies_left;
    longint  done_cycle;
    longint  first_cycle;
    bit      first_copy_seen;
  } record_t;

  // Clocks and resets
  real    period_ns = 0.909;
  logic   clk = 1'b0;
  logic   axil_clk = 1'b0;
  logic   rst_n = 1'b1;
  logic   axil_rst_n = 1'b1;
  realtime axil_drive_time = -1.0;

  // Ports
  logic [7:0]    head_valid = '0;
  logic [7:0]    head_ready;
  logic [4095:0] head_data = '0;
  logic [7:0]    head_last = '0;
  logic [159:0]  head_handle = '0;
  logic [7:0]    copy_valid;
  logic [7:0]    copy_ready = '0;
  logic [4095:0] copy_data;
  logic [7:0]    copy_last;
  logic [159:0]  copy_handle;
  logic [63:0]   copy_port;
  logic [7:0]    release_valid;
  logic [7:0]    release_ready = '0;
  logic [159:0]  release_handle;
  logic          s_axil_awvalid = 1'b0;
  logic          s_axil_awready;
  logic [15:0]   s_axil_awaddr = '0;
  logic [2:0]    s_axil_awprot = '0;
  logic          s_axil_wvalid = 1'b0;
  logic          s_axil_wready;
  logic [31:0]   s_axil_wdata = '0;
  logic [3:0]    s_axil_wstrb = '0;
  logic          s_axil_bvalid;
  logic          s_axil_bready = 1'b0;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_arvalid = 1'b0;
  logic          s_axil_arready;
  logic [15:0]   s_axil_araddr = '0;
  logic [2:0]    s_axil_arprot = '0;
  logic          s_axil_rvalid;
  logic          s_axil_rready = 1'b0;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [8:0]    scan_in = '0;
  logic [8:0]    scan_out;

  bfe_top dut (.*);

  // Bench state
  string  test_name = "";
  longint cycle = 0;
  longint watchdog_cycles = 40000;
  int     errors = 0;
  bit     trace = 1'b0;
  bit     started = 1'b0;
  int     core_low_cycles = 0;
  int     axil_low_cycles = 0;
  bit     core_flushed = 1'b0;
  bfe_slice_model model [SLICES];

  // Head drivers
  head_t   head_queue [SLICES][$];
  head_t   head_current [SLICES];
  bit      head_busy [SLICES];
  int      head_beat [SLICES];
  longint  head_first_cycle [SLICES];
  int      head_gap_percent = 0;
  bit      head_handle_junk = 1'b0;
  int      head_serial [SLICES];
  int      handle_serial [SLICES];

  // Copy and release monitors
  expected_copy_t copy_expected [SLICES][$];
  record_t        records [SLICES][$];
  int             copy_beat [SLICES];
  window_t        copy_window [SLICES];
  bit             copy_stalled [SLICES];
  beat_t          copy_stalled_data [SLICES];
  logic [28:0]    copy_stalled_fields [SLICES];
  bit             release_stalled [SLICES];
  handle_t        release_stalled_handle [SLICES];
  int             copy_ready_percent [SLICES];
  int             release_ready_percent [SLICES];
  bit             random_pressure = 1'b0;
  longint         accept_cycles [SLICES][$];
  longint         copy_cycles [SLICES][$];
  longint         first_copy_cycles [SLICES][$];
  longint         latency_worst = 0;
  longint         heads_total = 0;
  longint         copies_total = 0;

  // AXI master and monitor. Tasks run from initial blocks, where Verilator makes every assignment
  // blocking, so the master samples at the edge and drives DRIVE_SKEW later to stay clear of the
  // design's flops.
  localparam real DRIVE_SKEW = 0.02;
  typedef struct {
    longint      cycle;
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        awvalid;
    logic        wvalid;
    logic        arvalid;
    logic        bready;
    logic        rready;
  } axil_sample_t;
  axil_sample_t ax;
  int          axil_generation = 0;
  bit          axil_jitter = 1'b0;
  logic [31:0] scratch_value = '0;
  stage_candidate_t stage_saved [SLICES][$];
  int          axil_open = 0;
  bit          axil_open_reset_seen = 1'b0;
  bit          axil_open_cut = 1'b0;
  bit          axil_response_shown = 1'b0;
  bit          b_stalled = 1'b0;
  logic [1:0]  b_stalled_resp = '0;
  bit          r_stalled = 1'b0;
  logic [33:0] r_stalled_payload = '0;
  bit          write_waited = 1'b0;
  longint      axil_transactions = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void sync_models();
    sync_models_at(cycle);
  endfunction

  function automatic void sync_models_at(longint at);
    foreach (model[s]) begin
      model[s].cycle = at;
    end
  endfunction

  // Clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Raw reset lengths in clk edges, and where each reset must have acted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low_cycles <= rst_n ? 0 : core_low_cycles + 1;
    axil_low_cycles <= axil_rst_n ? 0 : axil_low_cycles + 1;
  end

  wire core_held = !rst_n && core_low_cycles >= CORE_ENTRY_CYCLES;
  wire core_held_axil = !rst_n && core_low_cycles >= CORE_ENTRY_CYCLES + 2;
  wire axil_held = !axil_rst_n && axil_low_cycles >= AXIL_ENTRY_CYCLES;

  // Every slice leaves reset at the sixth rising edge of clk after rst_n rises (interface, Reset):
  // head_ready stays 0 through that edge's sample and is 1 for every slice in the next. A cycle's
  // sample holds the outputs after the previous edge, so edge n after the rise is sampled at the
  // (n + 1)th edge that sees rst_n high. A release that falls on an edge of clk is not counted,
  // since the synchronizers may take it at that edge or the next.
  realtime core_rise_time;
  realtime last_clk_edge;
  bit      core_release_armed;
  int      core_release_edges;

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_release_armed = core_held;
      core_release_edges = 0;
    end else if (core_release_armed) begin
      if (core_release_edges == 0 && !(core_rise_time > last_clk_edge && core_rise_time < $realtime)) begin
        core_release_armed = 1'b0;
      end else begin
        core_release_edges++;
        if (core_release_edges <= 6 && head_ready !== 8'h00) begin
          fail($sformatf("head_ready %h after rising edge %0d of clk since rst_n rose, before the sixth",
                         head_ready, core_release_edges - 1));
        end
        if (core_release_edges == 7) begin
          if (head_ready !== 8'hff) begin
            fail($sformatf("head_ready %h after the sixth rising edge of clk since rst_n rose", head_ready));
          end
          core_release_armed = 1'b0;
        end
      end
    end
    last_clk_edge = $realtime;
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Heads, copies and releases

  function automatic void drive_beat(int s);
    head_t head;
    int    beat;
    head = head_current[s];
    beat = head_beat[s];
    head_valid[s] <= 1'b1;
    head_last[s] <= (beat == head.beats - 1);
    head_data[512*s +: 512] <= (beat < BEATS) ? window_beat(head.window, beat) : head.extra;
    head_handle[20*s +: 20] <= (beat == 0 || !head_handle_junk) ? head.handle : ~head.handle;
  endfunction

  function automatic void accept_head(int s);
    head_t          head;
    copy_t          copies[$];
    int             noroute;
    bit             framing;
    record_t        record;
    expected_copy_t expected;

    head = head_current[s];
    framing = (head.beats != BEATS);
    model[s].head_accepted(head.window, head.handle, framing, head_first_cycle[s]);
    copies.delete();
    if (!framing) begin
      model[s].predict_copies(head.window, copies, noroute);
    end
    head_serial[s]++;
    record.serial = head_serial[s];
    record.accept_index = accept_cycles[s].size();
    record.handle = head.handle;
    record.copies_left = copies.size();
    record.done_cycle = cycle;
    record.first_cycle = head_first_cycle[s];
    record.first_copy_seen = 1'b0;
    records[s].push_back(record);
    foreach (copies[i]) begin
      expected.window = copies[i].window;
      expected.handle = head.handle;
      expected.port = copies[i].port;
      expected.serial = record.serial;
      copy_expected[s].push_back(expected);
    end
    accept_cycles[s].push_back(cycle);
    first_copy_cycles[s].push_back(NOT_DONE);
    heads_total++;
  endfunction

  function automatic int find_record(int s, int serial);
    foreach (records[s][i]) begin
      if (records[s][i].serial == serial) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void copy_beat_seen(int s, beat_t data, bit last, handle_t handle, logic [7:0] port);
    expected_copy_t expected;
    int             beat;
    int             index;
    int             position;
    beat_t          wanted;

    if (copy_expected[s].size() == 0) begin
      fail($sformatf("slice %0d: copy beat with handle 0x%05h, no copy due", s, handle));
      return;
    end
    expected = copy_expected[s][0];
    beat = copy_beat[s];
    wanted = window_beat(expected.window, beat);
    if (data !== wanted) begin
      position = first_difference(window_t'({wanted, 512'b0}), window_t'({data, 512'b0}));
      fail($sformatf("slice %0d copy of 0x%05h beat %0d: byte %0d expected 0x%02h, seen 0x%02h",
                     s, expected.handle, beat, 64 * beat + position,
                     wanted[511-8*position -: 8], data[511-8*position -: 8]));
    end
    if (last !== (beat == BEATS - 1)) begin
      fail($sformatf("slice %0d copy of 0x%05h beat %0d: copy_last %b", s, expected.handle, beat, last));
    end
    if (handle !== expected.handle) begin
      fail($sformatf("slice %0d copy beat %0d: copy_handle expected 0x%05h, seen 0x%05h",
                     s, beat, expected.handle, handle));
    end
    if (port !== expected.port) begin
      fail($sformatf("slice %0d copy of 0x%05h beat %0d: copy_port expected 0x%02h, seen 0x%02h",
                     s, expected.handle, beat, expected.port, port));
    end

    index = find_record(s, expected.serial);
    if (beat == 0) begin
      copy_cycles[s].push_back(cycle);
      if (index >= 0 && !records[s][index].first_copy_seen) begin
        records[s][index].first_copy_seen = 1'b1;
        first_copy_cycles[s][records[s][index].accept_index] = cycle;
        if (cycle - records[s][index].first_cycle > latency_worst) begin
          latency_worst = cycle - records[s][index].first_cycle;
        end
      end
    end
    copy_window[s] = set_window_beat(copy_window[s], beat, data);

    if (beat == BEATS - 1) begin
      model[s].copy_seen(copy_window[s], handle, port);
      void'(copy_expected[s].pop_front());
      copy_beat[s] = 0;
      copies_total++;
      if (index >= 0) begin
        records[s][index].copies_left--;
        records[s][index].done_cycle = cycle;
      end
    end else begin
      copy_beat[s] = beat + 1;
    end
  endfunction

  // A release may be shown only once every copy of its head has left the top at an earlier edge
  function automatic void release_shown(int s, handle_t handle, bit taken);
    int index;
    index = -1;
    foreach (records[s][i]) begin
      if (index < 0 && records[s][i].handle == handle && records[s][i].copies_left == 0 &&
          records[s][i].done_cycle < cycle) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("slice %0d: release of handle 0x%05h shown while no head of that handle is due",
                     s, handle));
      return;
    end
    if (taken) begin
      model[s].release_seen(handle);
      records[s].delete(index);
    end
  endfunction

  // Core reset has acted: every head in the slices and the retiming stages is gone
  function automatic void flush_core();
    sync_models();
    foreach (model[s]) begin
      model[s].reset_applied();
      copy_expected[s].delete();
      records[s].delete();
      copy_beat[s] = 0;
      copy_stalled[s] = 1'b0;
      release_stalled[s] = 1'b0;
      head_busy[s] = 1'b0;
      head_valid[s] <= 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    sync_models();

    if (core_held && !core_flushed) begin
      flush_core();
      core_flushed = 1'b1;
    end
    if (rst_n) begin
      core_flushed = 1'b0;
    end

    // Outputs held in reset
    if (core_held) begin
      if (head_ready !== 8'h00 || copy_valid !== 8'h00 || release_valid !== 8'h00) begin
        fail($sformatf("core in reset: head_ready %h copy_valid %h release_valid %h",
                       head_ready, copy_valid, release_valid));
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      beat_t       data;
      logic [28:0] fields;
      data = copy_data[512*s +: 512];
      fields = {copy_last[s], copy_port[8*s +: 8], copy_handle[20*s +: 20]};

      if (started) begin
        // Copies
        if (copy_stalled[s] && (copy_valid[s] !== 1'b1 || data !== copy_stalled_data[s] ||
                                fields !== copy_stalled_fields[s])) begin
          fail($sformatf("slice %0d: copy beat changed or withdrawn before copy_ready", s));
        end
        if (copy_valid[s] === 1'b1 && copy_ready[s]) begin
          copy_beat_seen(s, data, copy_last[s], copy_handle[20*s +: 20], copy_port[8*s +: 8]);
        end else if (copy_valid[s] === 1'b1 && copy_expected[s].size() == 0) begin
          fail($sformatf("slice %0d: copy_valid with no copy due", s));
        end else if (copy_valid[s] === 1'bx) begin
          fail($sformatf("slice %0d: copy_valid unknown", s));
        end
        copy_stalled[s] = rst_n && copy_valid[s] && !copy_ready[s];
        copy_stalled_data[s] = data;
        copy_stalled_fields[s] = fields;

        // Releases, after the copies of the same edge
        if (release_stalled[s] && (release_valid[s] !== 1'b1 ||
                                   release_handle[20*s +: 20] !== release_stalled_handle[s])) begin
          fail($sformatf("slice %0d: release changed or withdrawn before release_ready", s));
        end
        if (release_valid[s] === 1'b1) begin
          release_shown(s, release_handle[20*s +: 20], release_ready[s]);
        end else if (release_valid[s] === 1'bx) begin
          fail($sformatf("slice %0d: release_valid unknown", s));
        end
        release_stalled[s] = rst_n && release_valid[s] && !release_ready[s];
        release_stalled_handle[s] = release_handle[20*s +: 20];

        if (head_ready[s] === 1'bx) begin
          fail($sformatf("slice %0d: head_ready unknown", s));
        end
      end

      // Head driver
      if (head_valid[s] && head_ready[s] === 1'b1) begin
        if (head_beat[s] == 0) begin
          head_first_cycle[s] = cycle;
        end
        if (head_beat[s] == head_current[s].beats - 1) begin
          accept_head(s);
          head_busy[s] = 1'b0;
        end else begin
          head_beat[s]++;
        end
      end
      if (!(head_valid[s] && head_ready[s] !== 1'b1)) begin
        if (!head_busy[s] && head_queue[s].size() > 0) begin
          head_current[s] = head_queue[s].pop_front();
          head_busy[s] = 1'b1;
          head_beat[s] = 0;
        end
        if (head_busy[s] && $urandom_range(99) >= head_gap_percent) begin
          drive_beat(s);
        end else begin
          head_valid[s] <= 1'b0;
        end
      end

      // Back-pressure
      if (random_pressure && cycle % 64 == 0) begin
        copy_ready_percent[s] = 25 * $urandom_range(4);
        release_ready_percent[s] = 25 * $urandom_range(4);
      end
      copy_ready[s] <= ($urandom_range(99) < copy_ready_percent[s]);
      release_ready[s] <= ($urandom_range(99) < release_ready_percent[s]);
    end
  end

  function automatic bit slices_idle();
    for (int s = 0; s < SLICES; s++) begin
      if (head_busy[s] || head_queue[s].size() > 0 || copy_expected[s].size() > 0 ||
          records[s].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit = 6000);
    int waited;
    bit pressure;
    pressure = random_pressure;
    waited = 0;
    while (!slices_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
      if (waited == limit / 2) begin
        random_pressure = 1'b0;
        set_pressure(100, 100);
      end
    end
    if (!slices_idle()) begin
      for (int s = 0; s < SLICES; s++) begin
        fail($sformatf("slice %0d not drained: %0d heads queued, %0d copies due, %0d heads not released",
                       s, head_queue[s].size() + int'(head_busy[s]), copy_expected[s].size(),
                       records[s].size()));
      end
    end
    random_pressure = pressure;
    repeat (40) @(posedge clk);
  endtask

  function automatic void set_pressure(int copy_percent, int release_percent);
    for (int s = 0; s < SLICES; s++) begin
      copy_ready_percent[s] = copy_percent;
      release_ready_percent[s] = release_percent;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master

  function automatic logic [1:0] expected_response(logic [15:0] address);
    logic [15:0] offset;
    if (address == 16'h0000 || address == 16'h0004 || address[15]) begin
      return OKAY;
    end
    offset = address - 16'h0100;
    if (address >= 16'h0100 && address < 16'h0500 && offset[6:0] < 7'd80) begin
      return OKAY;
    end
    return DECERR;
  endfunction

  function automatic logic [15:0] counter_address(int s, int c, bit high);
    return 16'(16'h0100 + 16'h0080 * s + 8 * c + (high ? 4 : 0));
  endfunction

  function automatic logic [15:0] slice_address(int s, logic [11:0] offset);
    return 16'(16'h8000 + 16'h1000 * s) + 16'(offset);
  endfunction

  function automatic void command_request(logic [15:0] address, logic [31:0] data);
    if (address[15]) begin
      foreach (model[s]) begin
        stage_saved[s] = model[s].stage;
        model[s].cfg_request(1'b1, address[11:0], data);
      end
    end
  endfunction

  // Transaction taken: every command before it has completed in every slice
  function automatic void command_taken(bit write, logic [15:0] address, logic [31:0] data);
    sync_models_at(ax.cycle);
    if (trace) begin
      $display("cycle %0d: AXI %s 0x%04h 0x%08h taken", ax.cycle, write ? "write" : "read", address, data);
    end
    axil_transactions++;
    foreach (model[s]) begin
      model[s].cfg_ready_seen();
    end
    if (address[15] && write) begin
      command_request(address, data);
    end else if (address[15]) begin
      model[address[14:12]].cfg_request(1'b0, address[11:0], 32'h0);
    end
  endfunction

  // A command cut by the AXI reset may or may not have reached the slices: keep both outcomes
  function automatic void command_uncertain(bit write, logic [15:0] address, logic [31:0] data);
    int               row;
    int               last;
    stage_candidate_t merged[$];
    if (!address[15]) begin
      return;
    end
    foreach (model[s]) begin
      if (!write) begin
        model[s].pending_reads.delete();
      end else if (address[11:0] == CFG_BIFT_COMMIT) begin
        row = int'(data[7:0]);
        last = model[s].bift[row].size() - 1;
        if (last > 0) begin
          model[s].bift[row][last].group = model[s].bift[row][last-1].group;
        end
      end else if (address[11:0] == CFG_NBR_COMMIT) begin
        row = int'(data[5:0]);
        last = model[s].neighbor[row].size() - 1;
        if (last > 0) begin
          model[s].neighbor[row][last].group = model[s].neighbor[row][last-1].group;
        end
      end else begin
        merged = model[s].stage;
        foreach (stage_saved[s][i]) begin
          model[s].add_stage_candidate(stage_saved[s][i], merged);
        end
        model[s].stage = merged;
      end
    end
  endfunction

  task automatic axil_cycle();
    @(posedge axil_clk);
    ax.cycle = cycle;
    ax.awready = s_axil_awready;
    ax.wready = s_axil_wready;
    ax.bvalid = s_axil_bvalid;
    ax.bresp = s_axil_bresp;
    ax.arready = s_axil_arready;
    ax.rvalid = s_axil_rvalid;
    ax.rdata = s_axil_rdata;
    ax.rresp = s_axil_rresp;
    ax.awvalid = s_axil_awvalid;
    ax.wvalid = s_axil_wvalid;
    ax.arvalid = s_axil_arvalid;
    ax.bready = s_axil_bready;
    ax.rready = s_axil_rready;
    #(DRIVE_SKEW);
    axil_drive_time = $realtime;
  endtask

  // Wait for the drive point of a cycle with the AXI domain's raw reset released
  task automatic axil_start();
    if ($realtime != axil_drive_time) begin
      axil_cycle();
    end
    while (axil_rst_n !== 1'b1) begin
      axil_cycle();
    end
  endtask

  // Returns answered = 0 when the AXI reset cut the transaction
  task automatic axil_write(input logic [15:0] address, input logic [31:0] data,
                            output logic [1:0] response, output bit answered);
    int generation;
    int aw_delay;
    int w_delay;
    int waited;
    bit taken;
    bit offered;

    axil_start();
    generation = axil_generation;
    answered = 1'b0;
    response = OKAY;
    taken = 1'b0;
    aw_delay = axil_jitter ? $urandom_range(2) : 0;
    w_delay = axil_jitter ? $urandom_range(2) : 0;
    s_axil_awaddr = address;
    s_axil_awprot = 3'($urandom_range(7));
    s_axil_wdata = data;
    s_axil_wstrb = axil_jitter ? 4'($urandom_range(15)) : 4'hf;
    waited = 0;
    offered = 1'b0;
    while (!taken) begin
      s_axil_awvalid = (aw_delay == 0);
      s_axil_wvalid = (w_delay == 0);
      axil_cycle();
      offered |= ax.awvalid && ax.wvalid;

      // The design may have captured a command that it had not yet answered with ready
      if (generation != axil_generation) begin
        if (offered) begin
          command_request(address, data);
          command_uncertain(1'b1, address, data);
        end
        return;
      end
      if (ax.awvalid && ax.awready === 1'b1 && ax.wvalid && ax.wready === 1'b1) begin
        taken = 1'b1;
      end
      aw_delay = (aw_delay > 0) ? aw_delay - 1 : 0;
      w_delay = (w_delay > 0) ? w_delay - 1 : 0;
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("AXI write of 0x%04h not taken", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    command_taken(1'b1, address, data);

    waited = 0;
    forever begin
      s_axil_bready = axil_jitter ? ($urandom_range(2) != 0) : 1'b1;
      axil_cycle();
      if (generation != axil_generation) begin
        if (trace) begin
          $display("cycle %0d: AXI write 0x%04h cut", ax.cycle, address);
        end
        command_uncertain(1'b1, address, data);
        return;
      end
      if (ax.bvalid === 1'b1 && ax.bready) begin
        if (trace) begin
          $display("cycle %0d: AXI write 0x%04h answered %0d", ax.cycle, address, ax.bresp);
        end
        response = ax.bresp;
        answered = 1'b1;
        break;
      end
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("AXI write of 0x%04h got no response", address));
        break;
      end
    end
    s_axil_bready = 1'b0;
    if (address == 16'h0004 && response == OKAY) begin
      scratch_value = data;
    end
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data,
                           output logic [1:0] response, output bit answered);
    int generation;
    int delay;
    int waited;
    bit taken;

    axil_start();
    generation = axil_generation;
    answered = 1'b0;
    response = OKAY;
    data = '0;
    taken = 1'b0;
    delay = axil_jitter ? $urandom_range(2) : 0;
    s_axil_araddr = address;
    s_axil_arprot = 3'($urandom_range(7));
    waited = 0;
    while (!taken) begin
      s_axil_arvalid = (delay == 0);
      axil_cycle();
      if (generation != axil_generation) begin
        return;
      end
      if (ax.arvalid && ax.arready === 1'b1) begin
        taken = 1'b1;
      end
      delay = (delay > 0) ? delay - 1 : 0;
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("AXI read of 0x%04h not taken", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    s_axil_arvalid = 1'b0;
    command_taken(1'b0, address, 32'h0);

    waited = 0;
    forever begin
      s_axil_rready = axil_jitter ? ($urandom_range(2) != 0) : 1'b1;
      axil_cycle();
      if (generation != axil_generation) begin
        command_uncertain(1'b0, address, 32'h0);
        return;
      end
      if (ax.rvalid === 1'b1 && ax.rready) begin
        response = ax.rresp;
        data = ax.rdata;
        answered = 1'b1;
        break;
      end
      if (++waited > AXIL_TIMEOUT) begin
        fail($sformatf("AXI read of 0x%04h got no response", address));
        break;
      end
    end
    s_axil_rready = 1'b0;
    if (answered && address[15]) begin
      sync_models_at(ax.cycle);
      if (response == OKAY) begin
        model[address[14:12]].cfg_response(data);
      end else begin
        model[address[14:12]].pending_reads.delete();
      end
    end
  endtask

  // SLVERR is also right for a transaction that met a core reset, which the AXI monitor checks.
  // Ready is registered, so a transfer can still happen in the cycle in which the core enters reset.
  function automatic bit response_allowed(logic [15:0] address, logic [1:0] response);
    return response === expected_response(address) || (response === SLVERR && axil_open_reset_seen);
  endfunction

  // Write with the response that the map gives
  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    bit         answered;
    axil_write(address, data, response, answered);
    if (answered && !response_allowed(address, response)) begin
      fail($sformatf("AXI write of 0x%04h: response %0d, expected %0d", address, response,
                     expected_response(address)));
    end
  endtask

  // Read with the response that the map gives, slice words checked by the model
  task automatic read_register(logic [15:0] address, logic [31:0] expected, bit check_data = 1'b1);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    axil_read(address, data, response, answered);
    if (!answered) begin
      return;
    end
    if (!response_allowed(address, response)) begin
      fail($sformatf("AXI read of 0x%04h: response %0d, expected %0d", address, response,
                     expected_response(address)));
    end else if (check_data && !address[15] && response === OKAY && data !== expected) begin
      fail($sformatf("AXI read of 0x%04h: data 0x%08h, expected 0x%08h", address, data, expected));
    end
  endtask

  task automatic write_slice(logic [11:0] offset, logic [31:0] data);
    write_register(slice_address($urandom_range(SLICES - 1), offset), data);
  endtask

  task automatic read_slice(int s, logic [11:0] offset);
    read_register(slice_address(s, offset), 32'h0);
  endtask

  task automatic read_slice_data(int s, logic [11:0] offset, output logic [31:0] data);
    logic [1:0] response;
    bit         answered;
    axil_read(slice_address(s, offset), data, response, answered);
    if (answered && response !== OKAY) begin
      fail($sformatf("AXI read of slice %0d word 0x%03h: response %0d", s, offset, response));
    end
  endtask

  task automatic write_stage(stage_t value);
    for (int i = 0; i < 9; i++) begin
      write_slice(12'(4 * i), stage_word(value, i));
    end
  endtask

  task automatic write_neighbor(int row, neighbor_row_t value);
    for (int i = 0; i < 8; i++) begin
      write_slice(12'(4 * i), value[32*i +: 32]);
    end
    write_slice(CFG_NBR_COMMIT, 32'(row));
  endtask

  // After the last command of a sequence, a read of staging shows that the command has completed
  task automatic settle_tables();
    read_slice(0, CFG_STAGE8);
  endtask

  // AXI monitor
  always @(posedge axil_clk) begin
    bit write_transfer;
    bit read_transfer;
    write_transfer = s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wvalid && s_axil_wready === 1'b1;
    read_transfer = s_axil_arvalid && s_axil_arready === 1'b1;

    if (axil_held || core_held_axil) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
        fail($sformatf("%s in reset: awready %b wready %b arready %b", axil_held ? "AXI domain" : "core",
                       s_axil_awready, s_axil_wready, s_axil_arready));
      end
    end
    if (axil_held && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
      fail($sformatf("AXI domain in reset: bvalid %b rvalid %b", s_axil_bvalid, s_axil_rvalid));
    end

    if (started && axil_rst_n) begin
      if (s_axil_awready !== s_axil_wready) begin
        fail($sformatf("awready %b and wready %b differ", s_axil_awready, s_axil_wready));
      end
      if ((s_axil_awvalid && s_axil_awready === 1'b1 && !s_axil_wvalid) ||
          (s_axil_wvalid && s_axil_wready === 1'b1 && !s_axil_awvalid)) begin
        fail("write address and data taken apart");
      end
      if (write_transfer && read_transfer) begin
        fail("write and read taken in the same cycle");
      end
      if ((write_transfer || read_transfer) && axil_open != 0) begin
        fail("transaction taken before the previous response");
      end

      // A write and a read that have both waited a full cycle: the write goes first
      if (read_transfer && write_waited && s_axil_awvalid && s_axil_wvalid) begin
        fail("read taken while a write was waiting");
      end

      // Response channels
      if (b_stalled && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_stalled_resp)) begin
        fail("write response changed or withdrawn before bready");
      end
      if (r_stalled && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_stalled_payload)) begin
        fail("read response changed or withdrawn before rready");
      end
      if (s_axil_bvalid === 1'b1 && axil_open != 1) begin
        fail("bvalid without a write in progress");
      end
      if (s_axil_rvalid === 1'b1 && axil_open != 2) begin
        fail("rvalid without a read in progress");
      end
      if (s_axil_bvalid === 1'bx || s_axil_rvalid === 1'bx || s_axil_awready === 1'bx ||
          s_axil_arready === 1'bx) begin
        fail("AXI handshake output unknown");
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rresp != OKAY && s_axil_rdata !== 32'h0) begin
        fail($sformatf("read data 0x%08h with error response %0d", s_axil_rdata, s_axil_rresp));
      end
      if ((s_axil_bvalid === 1'b1 && s_axil_bresp == 2'b01) || (s_axil_rvalid === 1'b1 && s_axil_rresp == 2'b01)) begin
        fail("EXOKAY response");
      end

      // SLVERR after the core domain has entered reset, and never without a core reset
      if (axil_open != 0 && !axil_response_shown &&
          ((axil_open == 1 && s_axil_bvalid === 1'b1) || (axil_open == 2 && s_axil_rvalid === 1'b1))) begin
        axil_response_shown = 1'b1;
        if (axil_open_cut && (axil_open == 1 ? s_axil_bresp : s_axil_rresp) != SLVERR) begin
          fail("response of a transaction cut by the core reset is not SLVERR");
        end
        if (!axil_open_reset_seen && (axil_open == 1 ? s_axil_bresp : s_axil_rresp) == SLVERR) begin
          fail("SLVERR without a core reset");
        end
      end
    end

    // Transaction state
    if (!axil_rst_n) begin
      axil_open = 0;
      b_stalled = 1'b0;
      r_stalled = 1'b0;
      write_waited = 1'b0;
    end else begin
      if ((s_axil_bvalid === 1'b1 && s_axil_bready) || (s_axil_rvalid === 1'b1 && s_axil_rready)) begin
        axil_open = 0;
      end
      if (write_transfer || read_transfer) begin
        axil_open = write_transfer ? 1 : 2;
        axil_open_reset_seen = !rst_n;
        axil_open_cut = 1'b0;
        axil_response_shown = 1'b0;
      end
      if (axil_open != 0 && !rst_n) begin
        axil_open_reset_seen = 1'b1;
      end
      if (axil_open != 0 && !axil_response_shown && core_held_axil) begin
        axil_open_cut = 1'b1;
      end
      b_stalled = s_axil_bvalid === 1'b1 && !s_axil_bready;
      b_stalled_resp = s_axil_bresp;
      r_stalled = s_axil_rvalid === 1'b1 && !s_axil_rready;
      r_stalled_payload = {s_axil_rresp, s_axil_rdata};
      write_waited = s_axil_awvalid && s_axil_wvalid && s_axil_arvalid && !write_transfer;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Resets

  // Asserted between clock edges and held for the given numbers of each clock's edges, then
  // released in the order that release_gap gives
  task automatic pulse_resets(bit core, bit axil, int core_cycles = CORE_RESET_CYCLES,
                              int axil_cycles = AXIL_RESET_CYCLES, int release_gap = 0);
    real offset;
    offset = period_ns * (0.1 + 0.1 * $urandom_range(7));
    #(offset);
    if (trace) begin
      $display("cycle %0d: reset core %0d AXI %0d", cycle, core, axil);
    end
    if (axil) begin
      axil_rst_n = 1'b0;
      axil_generation++;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;
      scratch_value = '0;
    end
    if (core) begin
      rst_n = 1'b0;
    end
    fork
      if (core) begin
        #(period_ns * (core_cycles + (release_gap > 0 ? release_gap : 0)));
        rst_n = 1'b1;
      end
      if (axil) begin
        #(period_ns * (2 * axil_cycles + (release_gap < 0 ? -release_gap : 0)));
        axil_rst_n = 1'b1;
      end
    join
  endtask

  // ---------------------------------------------------------------------------------------------
  // Stimulus

  function automatic handle_t next_handle(int s, int serial, bit complement);
    logic [18:0] base;
    base = 19'(serial * 8 + s);
    return complement ? ~{1'b0, base} : {1'b0, base};
  endfunction

  function automatic head_t make_head(window_t window, handle_t handle);
    head_t head;
    head.window = window;
    head.handle = handle;
    head.beats = BEATS;
    head.extra = random_window()[511:0];
    return head;
  endfunction

  // Valid head with four 8-byte extension headers, the power-virus shape
  function automatic head_spec_t virus_spec();
    head_spec_t spec;
    spec = default_head_spec();
    spec.header_count = 4;
    spec.header_type[0] = NH_HOP_BY_HOP;
    spec.header_type[1] = NH_ROUTING;
    spec.header_type[2] = NH_FRAGMENT;
    spec.header_type[3] = NH_DEST_OPTIONS;
    spec.bitstring = '1;
    return spec;
  endfunction

  // Fields that steer nothing come from the background, and the payload length stays fixed
  function automatic window_t virus_window(window_t background);
    window_t window;
    window = build_head(virus_spec(), background);
    window = set_window_byte(window, 4, 8'h00);
    window = set_window_byte(window, 5, 8'h88);
    return window;
  endfunction

  // Random head over the rows in routed, with a few of every drop reason
  function automatic head_t random_head(int s, bitstring_t routed);
    head_spec_t spec;
    bitstring_t bitstring;
    window_t    window;
    head_t      head;
    int         kind;

    bitstring = routed & sparse_bitstring(40);
    bitstring |= sparse_bitstring(2) & ~(one_hot(SWEEP_ROW) | one_hot(SWEEP_SOURCE_X) | one_hot(SWEEP_SOURCE_Y));
    spec = random_head_spec(bitstring);
    kind = $urandom_range(99);
    if (kind < 3) begin
      spec.version = 4'(5 + 2 * $urandom_range(1));
    end else if (kind < 6) begin
      spec.hop_limit = 8'($urandom_range(1));
    end else if (kind < 8) begin
      spec.bsl = 4'($urandom_range(2));
    end else if (kind < 10) begin
      spec.header_count = 5;
      for (int i = 0; i < 5; i++) begin
        spec.header_type[i] = NH_FRAGMENT;
      end
    end else if (kind < 12) begin
      spec.header_count = 2;
      spec.header_type[0] = NH_ROUTING;
      spec.header_type[1] = NH_HOP_BY_HOP;
      spec.header_length[0] = 16'd48;
      spec.header_length[1] = 16'd40;
    end else if (kind < 14) begin
      spec.header_count = 4;
      for (int i = 0; i < 4; i++) begin
        spec.header_type[i] = NH_HOP_BY_HOP;
        spec.header_length[i] = 16'd16;
      end
    end
    window = build_head(spec, random_window());
    if (kind >= 14 && kind < 16) begin
      window = set_window_byte(window, 6, NH_UDP);
    end
    handle_serial[s]++;
    head = make_head(window, next_handle(s, handle_serial[s], $urandom_range(1)));
    if (kind >= 16 && kind < 18) begin
      head.beats = (kind == 16) ? 1 : 3;
    end
    return head;
  endfunction

  // Random BIFT rows over a few neighbors: overlapping F-BMs, some without their own bit, and
  // some rows not valid. Returns the rows that a BitString may use.
  task automatic program_random_tables(int rows, output bitstring_t routed);
    stage_t        stage;
    neighbor_row_t neighbor;
    int            row;
    bitstring_t    fbm;

    for (int n = 0; n < 4; n++) begin
      neighbor = make_neighbor_row(random_address(), 8'($urandom_range(255)),
                                   {random_word(), random_word(), random_word(), random_word()});
      write_neighbor(n * 17, neighbor);
    end
    routed = '0;
    stage = {make_entry(1'b1, 0), 256'b0};
    for (int i = 0; i < rows; i++) begin
      row = $urandom_range(SWEEP_ROW - 1);
      if (i % 4 == 0) begin
        fbm = sparse_bitstring(6) | ($urandom_range(1) ? one_hot(row) : '0);
        for (int w = 0; w < 8; w++) begin
          if (stage_word(stage, w) != fbm[32*w +: 32]) begin
            write_slice(12'(4 * w), fbm[32*w +: 32]);
          end
        end
        stage[255:0] = fbm;
      end
      stage[287:256] = make_entry($urandom_range(5) != 0, 17 * $urandom_range(3), 25'($urandom()));
      write_slice(CFG_STAGE8, stage[287:256]);
      write_slice(CFG_BIFT_COMMIT, 32'(row) | 32'($urandom() & 32'hffff_ff00));
      routed[row] = 1'b1;
    end
    settle_tables();
  endtask

  task automatic queue_random_heads(int count, bitstring_t routed);
    for (int n = 0; n < count; n++) begin
      for (int s = 0; s < SLICES; s++) begin
        head_queue[s].push_back(random_head(s, routed));
      end
    end
  endtask

  // Counters against the model's totals, on every slice
  task automatic check_counters(bit all_words = 1'b1);
    longint expected;
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (all_words || c < 3 || s == 0) begin
          expected = (c == 0) ? model[s].heads_accepted :
                     (c == 1) ? model[s].copies_sent :
                     (c == 2) ? model[s].bitstring_bits - model[s].copy_bits :
                     model[s].heads_dropped[c-2];
          read_register(counter_address(s, c, 1'b0), expected[31:0]);
          if (c == 0 || s == 0) begin
            read_register(counter_address(s, c, 1'b1), {16'h0, expected[47:32]});
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests

  // Power virus on every slice with unused neighbor rows written under the traffic
  task automatic test_workload(bit pairs);
    stage_t        stage;
    neighbor_row_t near;
    window_t       background;
    bit            traffic_done;
    longint        start_cycle;
    real           copy_interval;
    real           head_interval;
    real           worst_copy;
    real           worst_head;
    int            first;
    int            last;

    set_pressure(100, 100);
    near = make_neighbor_row(128'h2001_0db8_5a5a_0f0f_3c3c_c3c3_9696_6969, 8'h5a,
                             120'h33_cccc_3333_cccc_3333_cccc_3333_cc);
    write_neighbor(0, near);
    write_neighbor(1, ~near);

    // Every row valid, rows 0 and 128 split the BitString in halves
    stage = {make_entry(1'b1, 0), 128'b0, {128{1'b1}}};
    write_stage(stage);
    for (int row = 0; row < 128; row++) begin
      write_slice(CFG_BIFT_COMMIT, 32'(row));
    end
    stage = {make_entry(1'b1, 1, 25'h1ff_ffff), {128{1'b1}}, 128'b0};
    write_stage(stage);
    for (int row = 128; row < 256; row++) begin
      write_slice(CFG_BIFT_COMMIT, 32'(row));
    end
    settle_tables();

    background = random_window();
    for (int n = 0; n < VIRUS_HEADS; n++) begin
      for (int s = 0; s < SLICES; s++) begin
        bit flip;
        flip = pairs ? n[1] : n[0];
        head_queue[s].push_back(make_head(virus_window(flip ? ~background : background),
                                          next_handle(s, n, n[0])));
      end
    end
    foreach (accept_cycles[s]) begin
      accept_cycles[s].delete();
      copy_cycles[s].delete();
      first_copy_cycles[s].delete();
    end
    start_cycle = cycle;
    $display("FIGURE virus_start_ns %0d", longint'($realtime));

    traffic_done = 1'b0;
    fork
      begin
        while (!slices_idle()) begin
          @(posedge clk);
        end
        traffic_done = 1'b1;
      end
      begin
        int row;
        row = 2;
        while (!traffic_done) begin
          for (int i = 0; i < 8 && !traffic_done; i++) begin
            write_slice(12'(4 * i), (row % 2 == 0) ? near[32*i +: 32] : ~near[32*i +: 32]);
          end
          write_slice(CFG_NBR_COMMIT, 32'(row));
          row = (row == 63) ? 2 : row + 1;
        end
      end
    join
    $display("FIGURE virus_end_ns %0d", longint'($realtime));

    // Sustained part: skip the first heads and the tail where the queues run dry
    worst_copy = 0.0;
    worst_head = 0.0;
    for (int s = 0; s < SLICES; s++) begin
      if (accept_cycles[s].size() != VIRUS_HEADS || copy_cycles[s].size() != 2 * VIRUS_HEADS) begin
        fail($sformatf("slice %0d: %0d heads and %0d copies, expected %0d and %0d", s,
                       accept_cycles[s].size(), copy_cycles[s].size(), VIRUS_HEADS, 2 * VIRUS_HEADS));
        continue;
      end
      first = VIRUS_WARMUP;
      last = VIRUS_HEADS - 4;
      head_interval = real'(accept_cycles[s][last] - accept_cycles[s][first]) / real'(last - first);
      copy_interval = real'(copy_cycles[s][2*last] - copy_cycles[s][2*first]) / real'(2 * (last - first));
      if (head_interval > worst_head) begin
        worst_head = head_interval;
      end
      if (copy_interval > worst_copy) begin
        worst_copy = copy_interval;
      end
    end
    $display("FIGURE copy_interval_cycles %0.3f", worst_copy);
    $display("FIGURE head_interval_cycles %0.3f", worst_head);
    if (worst_copy > 2.0) begin
      fail($sformatf("copy interval %0.3f cycles, more than 2.0", worst_copy));
    end
    if (worst_head > 4.0) begin
      fail($sformatf("head interval %0.3f cycles, more than 4.0", worst_head));
    end
    $display("workload: %0d heads, %0d copies, %0d AXI transactions in %0d cycles", heads_total,
             copies_total, axil_transactions, cycle - start_cycle);
    drain();
    check_counters(1'b0);
  endtask

  // First copy latency of single heads of every shape, one at a time in each slice
  task automatic test_latency();
    head_spec_t    spec;
    neighbor_row_t neighbor;
    int            rows [4];

    set_pressure(100, 100);
    neighbor = make_neighbor_row(random_address(), 8'h21);
    write_neighbor(3, neighbor);
    rows = '{0, 77, 128, 255};
    write_stage({make_entry(1'b1, 3), sparse_bitstring(10)});
    foreach (rows[i]) begin
      write_slice(CFG_BIFT_COMMIT, 32'(rows[i]));
    end
    settle_tables();

    for (int n = 0; n < 12; n++) begin
      spec = random_head_spec(one_hot(rows[n % 4]) | (n[0] ? one_hot(rows[(n + 1) % 4]) : '0));
      if (n < 4) begin
        spec = virus_spec();
        spec.bitstring = one_hot(rows[n]);
      end
      for (int s = 0; s < SLICES; s++) begin
        head_queue[s].push_back(make_head(build_head(spec, random_window()), next_handle(s, n, n[0])));
      end
      drain(400);
    end
    $display("FIGURE first_copy_latency_cycles %0d", latency_worst);
    if (latency_worst > 24) begin
      fail($sformatf("first copy latency %0d cycles, more than 24", latency_worst));
    end
    // Every slice is idle for each head, so each first copy beat leaves in cycle 15 of the pipeline table
    if (latency_worst != 0 && latency_worst != 15) begin
      fail($sformatf("first copy latency %0d cycles on idle slices, the pipeline gives 15", latency_worst));
    end
    if (latency_worst == 0) begin
      fail("no copy seen for the latency");
    end
  endtask

  // A write and a read offered together from idle: the write is taken first
  task automatic race_write_read(logic [31:0] data);
    bit write_taken;
    bit read_taken;
    bit write_answered;
    bit read_answered;
    int waited;

    axil_start();
    s_axil_awaddr = 16'h0004;
    s_axil_wdata = data;
    s_axil_wstrb = 4'h0;
    s_axil_araddr = 16'h0004;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;
    waited = 0;
    while (!(write_answered && read_answered) && waited < AXIL_TIMEOUT) begin
      axil_cycle();
      waited++;
      if (ax.arvalid && ax.arready === 1'b1) begin
        if (!write_taken) begin
          fail("read taken ahead of a write offered in the same cycle");
        end
        read_taken = 1'b1;
        s_axil_arvalid = 1'b0;
        command_taken(1'b0, 16'h0004, 32'h0);
      end
      if (ax.awvalid && ax.awready === 1'b1 && ax.wvalid && ax.wready === 1'b1) begin
        write_taken = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        command_taken(1'b1, 16'h0004, data);
      end
      if (ax.bvalid === 1'b1) begin
        write_answered = 1'b1;
        s_axil_bready = 1'b0;
        if (ax.bresp !== OKAY) begin
          fail($sformatf("SCRATCH write answered %0d", ax.bresp));
        end
      end
      if (ax.rvalid === 1'b1) begin
        read_answered = 1'b1;
        s_axil_rready = 1'b0;
        if (ax.rresp !== OKAY || ax.rdata !== data) begin
          fail($sformatf("SCRATCH read after the write: data 0x%08h response %0d, expected 0x%08h",
                         ax.rdata, ax.rresp, data));
        end
      end
    end
    if (!(write_answered && read_answered)) begin
      fail("write and read offered together did not both complete");
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    scratch_value = data;
  endtask

  // Register map and table access through every slice's window
  task automatic test_registers();
    int          row17_neighbor;
    logic [15:0] unmapped [$];
    stage_t      stage;
    bitstring_t  routed;
    neighbor_row_t neighbor;

    axil_jitter = 1'b1;
    read_register(16'h0000, ID_VALUE);
    write_register(16'h0000, ~ID_VALUE);
    read_register(16'h0000, ID_VALUE);
    read_register(16'h0004, 32'h0);
    write_register(16'h0004, 32'h5aa5_c33c);
    read_register(16'h0004, 32'h5aa5_c33c);
    write_register(16'h0004, 32'ha55a_3cc3);
    read_register(16'h0004, 32'ha55a_3cc3);
    race_write_read(32'h0f1e_2d3c);
    race_write_read(32'ha55a_3cc3);

    // Unmapped words answer DECERR with data 0 and change nothing
    unmapped = '{16'h0008, 16'h000c, 16'h0080, 16'h00fc, 16'h0150, 16'h017c, 16'h01d0, 16'h04fc,
                 16'h0500, 16'h1000, 16'h4004, 16'h7ffc};
    foreach (unmapped[i]) begin
      read_register(unmapped[i], 32'h0);
      write_register(unmapped[i], 32'hffff_ffff);
    end
    read_register(16'h0004, 32'ha55a_3cc3);

    // Counters start at zero and ignore writes
    write_register(counter_address(3, 0, 1'b0), 32'hffff_ffff);
    write_register(counter_address(5, 9, 1'b1), 32'hffff_ffff);
    check_counters(1'b1);

    // Staging words written through different slices' windows reach every slice
    stage = {random_word(), random_bitstring()};
    row17_neighbor = int'(stage[261:256]);
    for (int i = 0; i < 9; i++) begin
      write_register(slice_address(i % SLICES, 12'(4 * i)), stage_word(stage, i));
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 9; i++) begin
        read_slice(s, 12'(4 * i));
      end
    end

    // Unmapped slice words and command words read 0
    read_slice(2, 12'h024);
    read_slice(4, CFG_BIFT_COMMIT);
    read_slice(6, CFG_NBR_READ);
    read_slice(7, 12'hffc);
    write_slice(12'h050, 32'hffff_ffff);

    // BIFT and neighbor rows back from every slice
    write_slice(CFG_BIFT_COMMIT, 32'd17);
    stage = {make_entry(1'b0, 45, 25'h0abcdef), random_bitstring()};
    write_stage(stage);
    write_slice(CFG_BIFT_COMMIT, 32'd200);
    neighbor = make_neighbor_row(random_address(), 8'hc4, {random_word(), random_word(), random_word(), random_word()});
    write_neighbor(63, neighbor);
    write_stage({random_word(), random_bitstring()});
    for (int s = 0; s < SLICES; s++) begin
      write_register(slice_address(s, CFG_BIFT_READ), (s % 2 == 0) ? 32'd17 : 32'd200);
      for (int i = 0; i < 9; i++) begin
        read_slice(s, 12'(4 * i));
      end
    end
    write_slice(CFG_STAGE8, 32'h1234_5678);
    for (int s = 0; s < SLICES; s++) begin
      write_register(slice_address(s, CFG_NBR_READ), 32'd63);
      read_slice(s, 12'h000);
      read_slice(s, 12'h010);
      read_slice(s, 12'h01c);
      read_slice(s, CFG_STAGE8);
    end

    // Counters after a little traffic on every slice
    // Row 17 still holds the first staged entry, and its neighbor row may never have been written;
    // the traffic may route through row 17, so that neighbor row gets contents first.
    write_neighbor(row17_neighbor, make_neighbor_row(random_address(), 8'($urandom_range(255)),
                                                     {random_word(), random_word(), random_word(), random_word()}));
    axil_jitter = 1'b0;
    program_random_tables(8, routed);
    queue_random_heads(6, routed);
    drain();
    axil_jitter = 1'b1;
    check_counters(1'b1);
  endtask

  // What holds the slave while a write and a read arrive, and the order in which they arrive
  typedef enum {FREE, WRITE_RESPONSE_HELD, READ_RESPONSE_HELD, CORE_RESET} order_block_e;
  typedef enum {ADDRESS_BESIDE_READ, READ_THEN_WRITE, ADDRESS_THEN_DATA, TOGETHER} order_offer_e;

  localparam int ORDER_GAP = 3;

  // Takes one transaction and leaves its response waiting on bready or rready
  task automatic hold_response(bit write, logic [15:0] address, logic [31:0] data);
    int waited;

    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_araddr = address;
    s_axil_awvalid = write;
    s_axil_wvalid = write;
    s_axil_arvalid = !write;
    waited = 0;
    do begin
      axil_cycle();
      waited++;
    end while (!(write ? ax.awready === 1'b1 : ax.arready === 1'b1) && waited < AXIL_TIMEOUT);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    command_taken(write, address, data);

    while (!(write ? ax.bvalid === 1'b1 : ax.rvalid === 1'b1) && waited < AXIL_TIMEOUT) begin
      axil_cycle();
      waited++;
    end
    if (waited >= AXIL_TIMEOUT) begin
      fail($sformatf("AXI %s of 0x%04h got no response", write ? "write" : "read", address));
    end
  endtask

  // A write and a read of one word offered while block holds the slave, then the slave is freed.
  // The write goes first, except when the read waits beside a write address without its data.
  task automatic order_case(order_block_e block, order_offer_e offer, logic [15:0] address);
    string       name;
    bit          write_first;
    logic [31:0] data;
    logic [31:0] previous;
    int          free_step;
    int          step;
    bit          read_offered;
    bit          address_offered;
    bit          data_offered;
    bit          held_write;
    bit          held_read;
    bit          write_taken;
    bit          read_taken;
    bit          write_answered;
    bit          read_answered;

    name = $sformatf("%s while %s at 0x%04h", offer.name(), block.name(), address);
    write_first = (offer != ADDRESS_BESIDE_READ);
    data = random_word();
    previous = ~data;

    // Hold the slave
    axil_start();
    if (block == WRITE_RESPONSE_HELD) begin
      hold_response(1'b1, address, previous);
    end else begin
      write_register(address, previous);
    end
    if (block == READ_RESPONSE_HELD) begin
      hold_response(1'b0, 16'h0000, 32'h0);
    end
    if (block == CORE_RESET) begin
      rst_n = 1'b0;
      while (!core_held_axil) begin
        axil_cycle();
      end
    end

    // Offers, then the slave is freed at free_step
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_araddr = address;
    s_axil_bready = (block == FREE);
    s_axil_rready = (block == FREE);
    free_step = (block == FREE) ? 0 : (offer == TOGETHER) ? ORDER_GAP :
                (offer == ADDRESS_THEN_DATA) ? 3 * ORDER_GAP : 2 * ORDER_GAP;
    held_write = (block == WRITE_RESPONSE_HELD);
    held_read = (block == READ_RESPONSE_HELD);
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;
    step = 0;
    while (!(write_answered && read_answered) && step < AXIL_TIMEOUT) begin
      read_offered = (offer != ADDRESS_BESIDE_READ) || step >= ORDER_GAP;
      address_offered = (offer == ADDRESS_BESIDE_READ || offer == TOGETHER) || step >= ORDER_GAP;
      data_offered = (offer == TOGETHER) || (offer == READ_THEN_WRITE && step >= ORDER_GAP) ||
                     (offer == ADDRESS_THEN_DATA && step >= 2 * ORDER_GAP) ||
                     (offer == ADDRESS_BESIDE_READ && read_taken);
      s_axil_arvalid = read_offered && !read_taken;
      s_axil_awvalid = address_offered && !write_taken;
      s_axil_wvalid = data_offered && !write_taken;
      if (step == free_step) begin
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        rst_n = 1'b1;
      end
      axil_cycle();
      step++;

      // Transfers
      if (ax.awvalid && ax.awready === 1'b1 && ax.wvalid && ax.wready === 1'b1) begin
        write_taken = 1'b1;
        command_taken(1'b1, address, data);
      end
      if (ax.arvalid && ax.arready === 1'b1) begin
        if (write_first && !write_taken) begin
          fail($sformatf("%s: read taken ahead of the waiting write", name));
        end
        read_taken = 1'b1;
        command_taken(1'b0, address, 32'h0);
      end

      // Responses, the held one first
      if (ax.bvalid === 1'b1 && ax.bready) begin
        if (held_write) begin
          held_write = 1'b0;
        end else if (write_taken && !write_answered) begin
          write_answered = 1'b1;
          if (ax.bresp !== OKAY) begin
            fail($sformatf("%s: write answered %0d", name, ax.bresp));
          end
        end
      end
      if (ax.rvalid === 1'b1 && ax.rready) begin
        if (held_read) begin
          held_read = 1'b0;
        end else if (read_taken && !read_answered) begin
          read_answered = 1'b1;
          sync_models_at(ax.cycle);
          if (ax.rresp !== OKAY) begin
            fail($sformatf("%s: read answered %0d", name, ax.rresp));
            if (address[15]) begin
              model[address[14:12]].pending_reads.delete();
            end
          end else if (address[15]) begin
            model[address[14:12]].cfg_response(ax.rdata);
          end else if (ax.rdata !== (write_first ? data : previous)) begin
            fail($sformatf("%s: read data 0x%08h, expected 0x%08h", name, ax.rdata,
                           write_first ? data : previous));
          end
        end
      end
    end

    if (!read_taken) begin
      fail($sformatf("%s: read not taken", name));
    end else if (!(write_answered && read_answered)) begin
      fail($sformatf("%s: write and read did not both complete", name));
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (!address[15] && write_answered) begin
      scratch_value = data;
    end
  endtask

  // SCRATCH and a staging word, from idle and behind every cause that holds the slave
  task automatic test_axil_order();
    order_block_e blocks [3];
    order_offer_e offers [4];
    logic [15:0]  address;

    for (int n = 0; n < 2; n++) begin
      address = (n == 0) ? 16'h0004 : slice_address($urandom_range(SLICES - 1), CFG_STAGE8);
      order_case(FREE, ADDRESS_BESIDE_READ, address);
      order_case(FREE, TOGETHER, address);
    end
    blocks = '{WRITE_RESPONSE_HELD, READ_RESPONSE_HELD, CORE_RESET};
    offers = '{ADDRESS_BESIDE_READ, READ_THEN_WRITE, ADDRESS_THEN_DATA, TOGETHER};
    foreach (blocks[b]) begin
      foreach (offers[o]) begin
        order_case(blocks[b], offers[o], 16'h0004);
        order_case(blocks[b], offers[o], slice_address($urandom_range(SLICES - 1), CFG_STAGE8));
      end
    end
    read_register(16'h0004, scratch_value);
  endtask

  // Random traffic with back-pressure and AXI activity beside it
  task automatic test_traffic(int heads);
    bitstring_t routed;
    bit         traffic_done;

    set_pressure(100, 100);
    program_random_tables(24, routed);
    random_pressure = 1'b1;
    head_gap_percent = 20;
    head_handle_junk = 1'b1;
    queue_random_heads(heads, routed);
    traffic_done = 1'b0;
    axil_jitter = 1'b1;
    fork
      begin
        drain(3 * heads * 30);
        traffic_done = 1'b1;
      end
      while (!traffic_done) begin
        write_register(16'h0004, random_word());
        read_register(16'h0004, scratch_value);
        read_register(counter_address($urandom_range(SLICES - 1), $urandom_range(COUNTERS - 1), 1'b0), 0, 1'b0);
        write_slice(12'(4 * $urandom_range(8)), random_word());
        read_slice($urandom_range(SLICES - 1), 12'(4 * $urandom_range(8)));
      end
    join
    random_pressure = 1'b0;
    set_pressure(100, 100);
    check_counters(1'b1);
  endtask

  function automatic void queue_window(int s, window_t window);
    handle_serial[s]++;
    head_queue[s].push_back(make_head(window, next_handle(s, handle_serial[s], $urandom_range(1))));
  endfunction

  // BitString whose lowest set group is group, with its lowest bit at low and the other bits of the
  // group in upper, plus one bit in a later group
  function automatic bitstring_t group_bitstring(int group, int low, logic [15:0] upper);
    bitstring_t value;
    value = '0;
    value[16*group +: 16] = (upper & ~((16'(2) << low) - 16'd1)) | (16'd1 << low);
    if (group < 15) begin
      value[$urandom_range(255, 16 * group + 16)] = 1'b1;
    end
    return value;
  endfunction

  // Heads that wait in every slice while its engine is busy. With every row valid and no F-BM, the first copy of a head is its lowest bit,
  // searched within every group from every start. Heads without a bit come after heads with copies
  // while copies are held back, and BIER headers at the window's end check the parser's last positions.
  task automatic test_seeds();
    neighbor_row_t neighbor;
    head_spec_t    spec;
    logic [15:0]   upper;

    set_pressure(100, 100);
    for (int n = 0; n < 4; n++) begin
      neighbor = make_neighbor_row(random_address(), 8'($urandom_range(255)),
                                   {random_word(), random_word(), random_word(), random_word()});
      write_neighbor(n, neighbor);
    end
    write_stage({make_entry(1'b1, 0), 256'b0});
    for (int row = 0; row < 256; row++) begin
      if (row % 64 == 0 && row > 0) begin
        write_slice(CFG_STAGE8, make_entry(1'b1, row / 64, 25'(row)));
      end
      write_slice(CFG_BIFT_COMMIT, 32'(row));
    end
    settle_tables();

    // Lowest bits, with copies held back now and then
    set_pressure(60, 80);
    for (int group = 0; group < 16; group++) begin
      for (int low = 0; low < 16; low++) begin
        for (int s = 0; s < SLICES; s++) begin
          upper = 16'(random_word());
          queue_window(s, build_head(random_head_spec(group_bitstring(group, low, upper)), random_window()));
          if (low % 4 == 3) begin
            queue_window(s, build_head(random_head_spec('0), random_window()));
          end
        end
      end
    end

    // BIER header at the last 8-byte positions with every padding
    for (int position = 96; position <= 120; position += 8) begin
      for (int pad = 0; pad < 8; pad++) begin
        for (int s = 0; s < SLICES; s++) begin
          spec = random_head_spec(group_bitstring($urandom_range(15), $urandom_range(15), 16'(random_word())));
          spec.header_count = 1;
          spec.header_type[0] = NH_ROUTING;
          spec.header_length[0] = 16'(position - 40);
          spec.padding = (pad == 0) ? PAD_NONE : (pad == 1) ? PAD_ONE : PAD_N;
          spec.padn_length = pad - 2;
          queue_window(s, build_head(spec, random_window()));
        end
      end
    end
    drain(12000);
    set_pressure(100, 100);
    check_counters(1'b1);
  endtask

  // Rate mixes on every slice at once: heads back to back in repeating groups, each entry a kind of
  // mix_head_spec. Intervals are whole cycles over a fixed count, so the limits are exact.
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

  function automatic void queue_mix(int group[$], int heads);
    for (int i = 0; i < heads; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        queue_window(s, build_head(mix_head_spec(group[i % group.size()], i), random_window()));
      end
    end
  endfunction

  // Head rate after the first heads, with at most two copies a head
  task automatic head_mix(int group[$]);
    int     first [SLICES];
    longint span;
    longint worst;
    int     worst_slice;
    int     over;
    foreach (first[s]) begin
      first[s] = accept_cycles[s].size() + MIX_WARMUP_HEADS;
    end
    queue_mix(group, MIX_WARMUP_HEADS + MIX_HEADS + 2);
    drain();
    worst = 0;
    worst_slice = 0;
    over = 0;
    for (int s = 0; s < SLICES; s++) begin
      span = accept_cycles[s][first[s] + MIX_HEADS] - accept_cycles[s][first[s]];
      over += int'(span > 4 * MIX_HEADS);
      if (span > worst) begin
        worst = span;
        worst_slice = s;
      end
    end
    $display("head mix %s: worst slice %0d, %0d cycles for %0d heads, one head every %0.2f cycles", mix_name(group),
             worst_slice, worst, MIX_HEADS, real'(worst) / real'(MIX_HEADS));
    if (over > 0) begin
      fail($sformatf("head mix %s: one head every %0.2f cycles (%0d cycles for %0d heads) on slice %0d, expected 4.00; %0d slices over",
                     mix_name(group), real'(worst) / real'(MIX_HEADS), worst, MIX_HEADS, worst_slice, over));
    end
  endtask

  // Copy rate of groups with H heads and C copies, limited to one copy every 2 cycles or one head
  // every head_cycles cycles, whichever is slower. In the gaps in which copies wait it is one copy
  // every 2 cycles.
  task automatic copy_mix(int group[$], int groups = MIX_GROUPS, int head_cycles = 4);
    int     first_head [SLICES];
    int     first [SLICES];
    int     copies;
    int     gaps;
    int     worst_gaps;
    longint span;
    longint limit;
    longint worst;
    int     worst_slice;
    int     over;
    copies = 0;
    foreach (group[i]) begin
      copies += (group[i] > 0) ? group[i] : 0;
    end
    limit = (2 * copies > head_cycles * group.size()) ? 2 * copies * groups : head_cycles * group.size() * groups;
    foreach (first[s]) begin
      first_head[s] = accept_cycles[s].size();
      first[s] = copy_cycles[s].size() + MIX_WARMUP_GROUPS * copies;
    end
    queue_mix(group, (MIX_WARMUP_GROUPS + groups + 2) * group.size());
    drain();
    worst = 0;
    worst_slice = 0;
    over = 0;
    for (int s = 0; s < SLICES; s++) begin
      span = copy_cycles[s][first[s] + groups * copies] - copy_cycles[s][first[s]];
      over += int'(span > limit);
      if (span > worst) begin
        worst = span;
        worst_slice = s;
      end
    end
    $display("copy mix %s: worst slice %0d, %0d cycles for %0d copies, one copy every %0.2f cycles", mix_name(group),
             worst_slice, worst, groups * copies, real'(worst) / real'(groups * copies));
    if (over > 0) begin
      fail($sformatf("copy mix %s: one copy every %0.2f cycles (%0d cycles for %0d copies) on slice %0d, expected %0.2f; %0d slices over",
                     mix_name(group), real'(worst) / real'(groups * copies), worst, groups * copies,
                     worst_slice, real'(limit) / real'(groups * copies), over));
    end

    // Gaps with copies waiting, the worst slice by cycles a gap
    worst = 0;
    worst_gaps = 0;
    over = 0;
    for (int s = 0; s < SLICES; s++) begin
      waiting_gaps(copy_cycles[s], first[s], accept_cycles[s], first_copy_cycles[s], first_head[s], span, gaps);
      over += int'(span > 2 * gaps);
      if (gaps > 0 && (worst_gaps == 0 || span * worst_gaps > worst * gaps)) begin
        worst = span;
        worst_gaps = gaps;
        worst_slice = s;
      end
    end
    if (worst_gaps == 0) begin
      $display("copy mix %s: no gap with copies waiting", mix_name(group));
      return;
    end
    $display("copy mix %s, copies waiting: worst slice %0d, %0d cycles over %0d gaps, one copy every %0.2f cycles",
             mix_name(group), worst_slice, worst, worst_gaps, real'(worst) / real'(worst_gaps));
    if (over > 0) begin
      fail($sformatf("copy mix %s, copies waiting: one copy every %0.2f cycles (%0d cycles over %0d gaps) on slice %0d, expected 2.00; %0d slices over",
                     mix_name(group), real'(worst) / real'(worst_gaps), worst, worst_gaps, worst_slice, over));
    end
  endtask

  // Rows below MIX_ROUTED_ROWS route bit k alone to neighbor k mod 64, the others are not valid.
  // Each AXI write takes about 22 cycles, so only the staging words that change are written, and
  // neighbor rows differ from each other in their port alone.
  task automatic test_mixes();
    neighbor_row_t neighbor;
    stage_t        stage;
    stage_t        next;

    set_pressure(100, 100);
    neighbor = make_neighbor_row(random_address(), 8'h00, {random_word(), random_word(), random_word(), random_word()});
    for (int i = 0; i < 8; i++) begin
      write_slice(12'(4 * i), neighbor[32*i +: 32]);
    end
    for (int n = 0; n < NEIGHBOR_ROWS; n++) begin
      neighbor[135:128] = 8'(37 * n + 11);
      write_slice(12'h010, neighbor[159:128]);
      write_slice(CFG_NBR_COMMIT, 32'(n));
    end

    stage = {make_entry(1'b1, 0), one_hot(0)};
    write_stage(stage);
    write_slice(CFG_BIFT_COMMIT, 32'd0);
    for (int k = 1; k < BIFT_ROWS; k++) begin
      next = {make_entry(k < MIX_ROUTED_ROWS, (k < MIX_ROUTED_ROWS) ? k % NEIGHBOR_ROWS : 0),
              (k < MIX_ROUTED_ROWS) ? one_hot(k) : stage[255:0]};
      for (int i = 0; i < 9; i++) begin
        if (stage_word(next, i) != stage_word(stage, i)) begin
          write_slice(12'(4 * i), stage_word(next, i));
        end
      end
      stage = next;
      write_slice(CFG_BIFT_COMMIT, 32'(k));
    end
    settle_tables();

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

    held_copies();
    held_releases();
    check_counters(1'b0);
  endtask

  // Copies held back under many-copy heads. The four heads that wait for the loop and the head in it
  // then fill all five working registers of every slice, and stay full while the head buffer drains, so
  // a busy register that is loaded again shows in the later copies of its head.
  task automatic held_copies();
    set_pressure(0, 100);
    queue_mix('{8, 6, 2, 8, 1}, 30);
    repeat (200) @(posedge clk);
    set_pressure(50, 100);
    repeat (300) @(posedge clk);
    set_pressure(100, 100);
    drain();
  endtask

  // Releases held back while routed, empty, unrouted and dropped heads arrive, so the release queue of
  // every slice fills. Each head must then be released exactly once.
  task automatic held_releases();
    set_pressure(100, 0);
    queue_mix('{2, 0, MIX_DROPPED, MIX_UNROUTED, 1, MIX_DROPPED}, 36);
    repeat (400) @(posedge clk);
    set_pressure(100, 100);
    drain();
  endtask

  // Sweep row contents X and Y differ in every word, so a torn or repeated commit shows
  task automatic program_sweep_rows();
    write_stage({make_entry(1'b1, 17, 25'h0f0_f0f0), {8{SWEEP_WORD_X}}});
    write_slice(CFG_BIFT_COMMIT, SWEEP_SOURCE_X);
    write_slice(CFG_BIFT_COMMIT, SWEEP_ROW);
    write_stage({make_entry(1'b0, 34, 25'h10f_0f0f), {8{~SWEEP_WORD_X}}});
    write_slice(CFG_BIFT_COMMIT, SWEEP_SOURCE_Y);
    settle_tables();
  endtask

  // One table command cut by a reset offset cycles after it is offered. A staging write follows,
  // offered while the reset still holds or in the first cycle after it, and the rows are read
  // back, so that a lost, repeated or torn command shows in the model's comparison.
  task automatic cut_command(bit core, bit axil, int offset, int release_gap, bit commit,
                             ref logic [31:0] marker, ref bit row_is_x);
    logic [31:0] data;
    logic [1:0]  response;
    bit          answered;
    bit          early;
    real         delay;

    // Staging takes the content that the sweep row does not hold
    if (commit) begin
      write_register(slice_address($urandom_range(SLICES - 1), CFG_BIFT_READ),
                     row_is_x ? SWEEP_SOURCE_Y : SWEEP_SOURCE_X);
    end
    early = (offset % 2 == 0);
    marker = marker + 32'h0101_0101;

    axil_start();
    fork
      begin
        if (commit) begin
          axil_write(slice_address(offset % SLICES, CFG_BIFT_COMMIT), SWEEP_ROW, response, answered);
        end else begin
          axil_read(slice_address(offset % SLICES, 12'h014), data, response, answered);
        end
        if (answered && !core && response != OKAY) begin
          fail($sformatf("command cut by the AXI reset answered %0d", response));
        end
        if (early) begin
          write_slice(12'h014, marker);
        end
      end
      begin
        repeat (offset) @(posedge clk);
        pulse_resets(core, axil, CORE_RESET_CYCLES, AXIL_RESET_CYCLES, release_gap);
      end
    join
    if (!early) begin
      write_slice(12'h014, marker);
    end

    read_slice($urandom_range(SLICES - 1), 12'h014);
    if (commit) begin
      write_register(slice_address($urandom_range(SLICES - 1), CFG_BIFT_READ), SWEEP_ROW);
      read_slice_data(offset % SLICES, 12'h000, data);
      row_is_x = (data == SWEEP_WORD_X);
      read_slice((offset + 3) % SLICES, 12'h014);
      read_slice((offset + 5) % SLICES, 12'h01c);
      read_slice((offset + 7) % SLICES, CFG_STAGE8);
    end
  endtask

  // Passage of a table command through the bridge, in clk cycles from offer to response
  task automatic measure_passage(output int cycles);
    longint start;
    axil_start();
    start = cycle;
    write_slice(CFG_BIFT_READ, SWEEP_SOURCE_X);
    cycles = int'(cycle - start);
  endtask

  task automatic sweep_resets(bit core, bit axil, ref logic [31:0] marker);
    int passage;
    int gap;
    bit row_is_x;
    row_is_x = 1'b1;
    measure_passage(passage);
    $display("sweep: table command passage %0d clk cycles, core reset %0d, AXI reset %0d", passage, core, axil);
    for (int offset = 0; offset <= passage + 1; offset++) begin
      gap = (core && axil) ? 4 * ((offset % 3) - 1) : 0;
      cut_command(core, axil, offset, gap, 1'b1, marker, row_is_x);
    end
    for (int offset = 0; offset <= passage + 1; offset += 3) begin
      cut_command(core, axil, offset, 0, 1'b0, marker, row_is_x);
    end
  endtask

  // Checks after a core reset: counters, staging and V cleared, table rows kept, SCRATCH kept
  task automatic check_after_core_reset(logic [31:0] scratch);
    read_register(16'h0004, scratch);
    check_counters(1'b0);
    for (int i = 0; i < 9; i++) begin
      read_slice(i % SLICES, 12'(4 * i));
    end
    write_slice(CFG_BIFT_READ, SWEEP_SOURCE_X);
    read_slice(1, 12'h000);
    read_slice(6, CFG_STAGE8);
  endtask

  task automatic test_reset_core();
    bitstring_t  routed;
    logic [31:0] marker;
    logic [31:0] scratch;

    set_pressure(100, 100);
    scratch = random_word();
    write_register(16'h0004, scratch);
    program_sweep_rows();
    program_random_tables(12, routed);

    // Mid-traffic, with heads and an AXI read waiting when it ends
    random_pressure = 1'b1;
    queue_random_heads(40, routed);
    repeat (300) @(posedge clk);
    fork
      pulse_resets(1'b1, 1'b0);
      begin
        repeat (4) @(posedge clk);
        read_register(16'h0004, scratch);
      end
    join
    random_pressure = 1'b0;
    set_pressure(100, 100);
    drain();
    check_after_core_reset(scratch);

    // Sweep across a table command, with traffic of heads that V no longer routes
    queue_random_heads(20, routed);
    marker = 32'h1000_0000;
    sweep_resets(1'b1, 1'b0, marker);
    drain();
    check_after_core_reset(scratch);

    // Traffic again on reprogrammed rows
    program_random_tables(8, routed);
    random_pressure = 1'b1;
    queue_random_heads(20, routed);
    drain();
    check_counters(1'b1);
  endtask

  task automatic test_reset_axil();
    bitstring_t  routed;
    logic [31:0] marker;

    set_pressure(100, 100);
    program_sweep_rows();
    program_random_tables(16, routed);
    write_slice(CFG_STAGE8, 32'h0);

    // Traffic runs on through every AXI reset
    random_pressure = 1'b1;
    queue_random_heads(90, routed);
    repeat (100) @(posedge clk);
    write_register(16'h0004, 32'hdead_beef);
    pulse_resets(1'b0, 1'b1);
    read_register(16'h0004, 32'h0);
    read_register(counter_address(2, 0, 1'b1), 32'h0);

    marker = 32'h2000_0000;
    sweep_resets(1'b0, 1'b1, marker);
    random_pressure = 1'b0;
    set_pressure(100, 100);
    drain();
    read_register(16'h0004, 32'h0);
    check_counters(1'b1);
  endtask

  // Both resets from a random start state, released in either order
  task automatic test_reset_both();
    bitstring_t  routed;
    logic [31:0] marker;
    bit          done;

    set_pressure(100, 100);
    program_sweep_rows();
    program_random_tables(10, routed);
    random_pressure = 1'b1;
    axil_jitter = 1'b1;
    queue_random_heads(30, routed);
    done = 1'b0;
    fork
      begin
        repeat (200 + $urandom_range(100)) @(posedge clk);
        pulse_resets(1'b1, 1'b1);
        done = 1'b1;
      end
      while (!done) begin
        write_register(16'h0004, random_word());
        write_slice(12'(4 * $urandom_range(8)), random_word());
        read_slice($urandom_range(SLICES - 1), 12'(4 * $urandom_range(8)));
      end
    join
    axil_jitter = 1'b0;
    random_pressure = 1'b0;
    set_pressure(100, 100);
    drain();
    check_after_core_reset(scratch_value);

    marker = 32'h3000_0000;
    sweep_resets(1'b1, 1'b1, marker);
    check_after_core_reset(32'h0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    foreach (model[s]) begin
      model[s] = new();
      head_busy[s] = 1'b0;
      head_beat[s] = 0;
      head_serial[s] = 0;
      handle_serial[s] = 0;
      copy_beat[s] = 0;
      copy_stalled[s] = 1'b0;
      release_stalled[s] = 1'b0;
      copy_ready_percent[s] = 100;
      release_ready_percent[s] = 100;
    end

    // Power-on reset of both domains, then checks start
    repeat (2) @(posedge clk);
    pulse_resets(1'b1, 1'b1, CORE_RESET_CYCLES + 4, AXIL_RESET_CYCLES + 2);
    repeat (16) @(posedge clk);
    started = 1'b1;

    case (test_name)
      "workload": test_workload(1'b0);
      "virus_pairs": test_workload(1'b1);
      "latency": test_latency();
      "registers": test_registers();
      "axil_order": test_axil_order();
      "traffic": test_traffic(60);
      "reset_core": test_reset_core();
      "reset_axil": test_reset_axil();
      "reset_both": test_reset_both();
      "seeds": test_seeds();
      "mixes": test_mixes();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    drain();
    foreach (model[s]) begin
      if (model[s].heads.size() != 0) begin
        fail($sformatf("slice %0d: %0d heads accepted and never released", s, model[s].heads.size()));
      end
    end
    end_run();
  end

  task automatic end_run();
    int model_errors;
    model_errors = 0;
    foreach (model[s]) begin
      model_errors += model[s].error_count;
    end
    $display("%s: %0d heads, %0d copies, %0d AXI transactions, %0d errors", test_name, heads_total,
             copies_total, axil_transactions, errors + model_errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors + model_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
