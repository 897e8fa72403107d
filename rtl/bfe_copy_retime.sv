// One retiming stage between a slice's copy and release ports and the south pins.
// Each bus passes a two-entry skid buffer, so valid and ready are registered on both sides.
// Each copy register is clocked through one gate for every GATE_BITS bits: a gate
// clocks a small cluster of flip-flops, so its clock comes shortly before theirs and its
// enable, which copy_ready reaches from the port, keeps most of the cycle.
// Every release entry counts the copy beats that were already in the copy buffer when it arrived,
// and it is presented only once that count has run down to zero, so a release never overtakes a
// copy beat that left the slice before it.

module bfe_copy_retime (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         slice_copy_valid,
  output logic         slice_copy_ready,
  input  logic [511:0] slice_copy_data,
  input  logic         slice_copy_last,
  input  logic [19:0]  slice_copy_handle,
  input  logic [7:0]   slice_copy_port,

  input  logic         slice_release_valid,
  output logic         slice_release_ready,
  input  logic [19:0]  slice_release_handle,

  output logic         copy_valid,
  input  logic         copy_ready,
  output logic [511:0] copy_data,
  output logic         copy_last,
  output logic [19:0]  copy_handle,
  output logic [7:0]   copy_port,

  output logic         release_valid,
  input  logic         release_ready,
  output logic [19:0]  release_handle
);

  localparam int unsigned COPY_BITS = 541;
  localparam int unsigned GATE_BITS = 32;
  localparam int unsigned GATES     = (COPY_BITS + GATE_BITS - 1) / GATE_BITS;

  // Copy buffer
  logic [COPY_BITS-1:0] copy_in;
  logic [COPY_BITS-1:0] copy_main;
  logic [COPY_BITS-1:0] copy_skid;
  logic                 copy_main_valid;
  logic                 copy_skid_valid;
  logic                 copy_main_free;
  logic                 copy_main_valid_next;
  logic                 copy_skid_valid_next;
  logic                 copy_main_load;
  logic                 copy_skid_load;
  logic                 copy_leave;
  logic [1:0]           copy_count_next;

  assign copy_in = {slice_copy_last, slice_copy_handle, slice_copy_port, slice_copy_data};

  assign copy_main_free = ~copy_main_valid | copy_ready;
  assign copy_leave     = copy_main_valid & copy_ready;

  assign copy_main_valid_next = copy_main_free ? (copy_skid_valid | slice_copy_valid) : 1'b1;
  assign copy_skid_valid_next = copy_main_free ? 1'b0 : (copy_skid_valid | slice_copy_valid);
  assign copy_count_next      = {1'b0, copy_main_valid_next} + {1'b0, copy_skid_valid_next};

  assign copy_main_load = copy_main_free & (copy_skid_valid | slice_copy_valid);
  // The skid register takes every beat that arrives while it is empty, and holds a valid beat only
  // when the main register could not take it, so its clock gate's enable comes from flip-flops and
  // the slice's valid alone, without copy_ready.
  assign copy_skid_load = ~copy_skid_valid & slice_copy_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_main_valid <= 1'b0;
      copy_skid_valid <= 1'b0;
    end else begin
      copy_main_valid <= copy_main_valid_next;
      copy_skid_valid <= copy_skid_valid_next;
    end
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : gen_copy_gate
    localparam int unsigned LOW   = gate * GATE_BITS;
    localparam int unsigned WIDTH = (COPY_BITS - LOW < GATE_BITS) ? COPY_BITS - LOW : GATE_BITS;

    logic             main_clk;
    logic             skid_clk;
    logic [WIDTH-1:0] main_part;
    logic [WIDTH-1:0] skid_part;

    bfe_clock_gate u_main_gate (
      .clk       (clk),
      .enable    (copy_main_load),
      .scan_en   (scan_en),
      .gated_clk (main_clk)
    );

    bfe_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (copy_skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      main_part <= copy_skid_valid ? skid_part : copy_in[LOW +: WIDTH];
    end

    always_ff @(posedge skid_clk) begin
      skid_part <= copy_in[LOW +: WIDTH];
    end

    assign copy_main[LOW +: WIDTH] = main_part;
    assign copy_skid[LOW +: WIDTH] = skid_part;
  end

  assign slice_copy_ready = ~copy_skid_valid;
  assign copy_valid       = copy_main_valid;
  assign copy_data        = copy_main[511:0];
  assign copy_port        = copy_main[519:512];
  assign copy_handle      = copy_main[539:520];
  assign copy_last        = copy_main[540];

  // Release buffer
  logic        release_main_valid;
  logic        release_skid_valid;
  logic [1:0]  release_main_ahead;
  logic [1:0]  release_skid_ahead;
  logic [19:0] release_main_handle;
  logic [19:0] release_skid_handle;
  logic        release_main_valid_next;
  logic        release_skid_valid_next;
  logic [1:0]  release_main_ahead_next;
  logic [1:0]  release_skid_ahead_next;
  logic [1:0]  release_main_ahead_left;
  logic [1:0]  release_skid_ahead_left;
  logic        release_main_free;
  logic        release_main_load;
  logic        release_skid_load;
  logic        release_main_clk;
  logic        release_skid_clk;

  assign release_main_free = ~release_main_valid | (release_valid & release_ready);

  // Copy beats still ahead after this cycle
  assign release_main_ahead_left = (copy_leave && release_main_ahead != 2'd0) ? release_main_ahead - 2'd1 : release_main_ahead;
  assign release_skid_ahead_left = (copy_leave && release_skid_ahead != 2'd0) ? release_skid_ahead - 2'd1 : release_skid_ahead;

  always_comb begin
    release_main_valid_next = release_main_valid;
    release_skid_valid_next = release_skid_valid;
    release_main_ahead_next = release_main_ahead_left;
    release_skid_ahead_next = release_skid_ahead_left;

    if (release_main_free) begin
      if (release_skid_valid) begin
        release_main_valid_next = 1'b1;
        release_main_ahead_next = release_skid_ahead_left;
        release_skid_valid_next = 1'b0;
      end else begin
        release_main_valid_next = slice_release_valid;
        release_main_ahead_next = copy_count_next;
      end
    end else if (slice_release_valid & ~release_skid_valid) begin
      release_skid_valid_next = 1'b1;
      release_skid_ahead_next = copy_count_next;
    end
  end

  assign release_main_load = release_main_free & (release_skid_valid | slice_release_valid);
  // As for copies, the skid register takes every release that arrives while it is empty.
  assign release_skid_load = ~release_skid_valid & slice_release_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_main_valid <= 1'b0;
      release_skid_valid <= 1'b0;
      release_valid      <= 1'b0;
    end else begin
      release_main_valid <= release_main_valid_next;
      release_skid_valid <= release_skid_valid_next;
      release_valid      <= release_main_valid_next & (release_main_ahead_next == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    release_main_ahead <= release_main_ahead_next;
    release_skid_ahead <= release_skid_ahead_next;
  end

  bfe_clock_gate u_release_main_gate (
    .clk       (clk),
    .enable    (release_main_load),
    .scan_en   (scan_en),
    .gated_clk (release_main_clk)
  );

  bfe_clock_gate u_release_skid_gate (
    .clk       (clk),
    .enable    (release_skid_load),
    .scan_en   (scan_en),
    .gated_clk (release_skid_clk)
  );

  always_ff @(posedge release_main_clk) begin
    release_main_handle <= release_skid_valid ? release_skid_handle : slice_release_handle;
  end

  always_ff @(posedge release_skid_clk) begin
    release_skid_handle <= slice_release_handle;
  end

  assign slice_release_ready = ~release_skid_valid;
  assign release_handle      = release_main_handle;

endmodule
