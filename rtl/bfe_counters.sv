// Event counters of the eight slices, ten 48-bit counters each.
// A slice's events cross one slice column per cycle on their way to the west strip, so slice
// column k has k pipeline registers ahead of the common event register. A read takes two
// stages: each slice's band copies the chosen one of its ten counters, and the read register
// then takes the chosen slice's copy and holds it until the next read.

module bfe_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [7:0]  stat_head,
  input  logic [7:0]  stat_copy,
  input  logic [7:0]  stat_drop,
  input  logic [23:0] stat_drop_reason,
  input  logic [71:0] stat_noroute,

  input  logic        read_request,
  input  logic [2:0]  read_slice,
  input  logic [3:0]  read_counter,
  output logic        read_done,
  output logic [47:0] read_data
);

  localparam int unsigned SLICES   = 8;
  localparam int unsigned COUNTERS = 10;

  // Event pipelines along the rows
  logic [SLICES-1:0][14:0] arrived;
  logic [SLICES-1:0][14:0] events;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_event
    localparam int unsigned COLUMN = slice % 4;

    logic [14:0] raw;

    assign raw = {stat_noroute[9*slice +: 9], stat_drop_reason[3*slice +: 3], stat_drop[slice], stat_copy[slice], stat_head[slice]};

    // The slices hold their events at 0 in reset, which flushes these stages long before the
    // shortest reset ends, so they carry no reset of their own.
    if (COLUMN == 0) begin : g_near
      assign arrived[slice] = raw;
    end else begin : g_far
      logic [COLUMN-1:0][14:0] hop;

      always_ff @(posedge clk) begin
        hop[0] <= raw;
        for (int step = 1; step < COLUMN; step++) begin
          hop[step] <= hop[step-1];
        end
      end

      assign arrived[slice] = hop[COLUMN-1];
    end
  end

  always_ff @(posedge clk) begin
    events <= arrived;
  end

  // Counter update
  logic [SLICES*COUNTERS-1:0][47:0] count;

  // Counter read
  logic [SLICES-1:0]         slice_select;
  logic [COUNTERS-1:0]       counter_select;
  logic [SLICES-1:0][47:0]   band_word;
  logic [47:0]               selected;
  logic                      read_pending;
  logic                      read_staged;
  logic                      read_clk;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_count
    logic [47:0]       head_count;
    logic [47:0]       copy_count;
    logic [47:0]       noroute_count;
    logic [7:1][47:0]  drop_count;
    logic [7:1]        drop_hit;
    logic [47:0]       drop_selected;
    logic [47:0]       drop_next;
    logic [47:0]       read_select;
    logic [47:0]       read_word;
    logic              band_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        head_count    <= '0;
        copy_count    <= '0;
        noroute_count <= '0;
      end else begin
        head_count    <= head_count + 48'(events[slice][0]);
        copy_count    <= copy_count + 48'(events[slice][1]);
        noroute_count <= noroute_count + 48'(events[slice][14:6]);
      end
    end

    // A slice drops at most one head a cycle, so one incrementer serves its seven drop counters.
    // Each drop counter loads through its own clock gate, and all seven load 0 in reset.
    always_comb begin
      drop_selected = '0;
      for (int reason = 1; reason < 8; reason++) begin
        drop_selected = drop_selected | (drop_count[reason] & {48{drop_hit[reason]}});
      end
    end

    assign drop_next = reset ? 48'd0 : drop_selected + 48'd1;

    for (genvar reason = 1; reason < 8; reason++) begin : g_drop
      logic        drop_clk;
      logic [47:0] value;

      assign drop_hit[reason] = events[slice][2] & (events[slice][5:3] == 3'(reason));

      bfe_clock_gate u_drop_gate (
        .clk       (clk),
        .enable    (reset | drop_hit[reason]),
        .scan_en   (scan_en),
        .gated_clk (drop_clk)
      );

      always_ff @(posedge drop_clk) begin
        value <= drop_next;
      end

      assign drop_count[reason] = value;
    end

    assign count[COUNTERS*slice +: COUNTERS] = {drop_count, noroute_count, copy_count, head_count};

    // First read stage, in the slice's band: the chosen counter of this slice
    always_comb begin
      read_select = '0;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        read_select = read_select | (count[COUNTERS*slice + counter] & {48{counter_select[counter]}});
      end
    end

    // Each band has its own gate, so that the 48 registers of its word hang on a tree inside the
    // band, as the drop counters do.
    bfe_clock_gate u_band_gate (
      .clk       (clk),
      .enable    (read_pending),
      .scan_en   (scan_en),
      .gated_clk (band_clk)
    );

    always_ff @(posedge band_clk) begin
      read_word <= read_select;
    end

    assign band_word[slice] = read_word;
  end

  // Counter read
  // The command fields hold still while a command runs, so the selects simply follow them
  always_ff @(posedge clk) begin
    slice_select   <= SLICES'(1) << read_slice;
    counter_select <= COUNTERS'(1) << read_counter;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_staged  <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_pending <= read_request;
      read_staged  <= read_pending;
      read_done    <= read_staged;
    end
  end

  // Second read stage: the chosen slice's word
  always_comb begin
    selected = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      selected = selected | (band_word[slice] & {48{slice_select[slice]}});
    end
  end

  bfe_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_staged),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= selected;
  end

endmodule
