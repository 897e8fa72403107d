// Output stage. Copy beats leave from a registered port, and each head is released once its last copy's
// last beat has transferred, or when its end token arrives without a copy. Dropped heads, and heads that
// the engine passes without a routed bit, are released directly. Every head holds a place in the release
// queue from the moment the engine takes or passes it, or the parser drops it, so a release never waits
// for room and the queue can stop the engine and the parser instead. The queue takes a completed, a
// passed and a dropped head in the same cycle.

module bfe_copy_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Beats and end tokens from the rewrite
  input  logic         item_valid,
  input  logic         item_copy,
  input  logic         item_last,
  input  logic         item_end,
  input  logic [511:0] item_data,
  input  logic [19:0]  item_handle,
  input  logic [7:0]   item_port,
  output logic         item_ready,

  // Copy port
  output logic         copy_valid,
  input  logic         copy_ready,
  output logic [511:0] copy_data,
  output logic         copy_last,
  output logic [19:0]  copy_handle,
  output logic [7:0]   copy_port,

  // Release reservations
  input  logic         head_take,
  input  logic         head_pass,
  input  logic [19:0]  pass_handle,
  output logic         release_space,
  input  logic         drop_valid,
  input  logic [19:0]  drop_handle,
  output logic         drop_ready,

  // Release port
  output logic         release_valid,
  input  logic         release_ready,
  output logic [19:0]  release_handle,

  output logic         stat_copy
);

  localparam int QUEUE_DEPTH = 8;

  // Copy beats
  // The port is a two-entry skid buffer. The main register drives the port, and the skid register takes
  // the beat that arrives while the port is stalled, so item_ready comes from flip-flops alone. copy_ready
  // arrives late from the top and reaches only the valid flags and the main register's clock gate, never
  // the rewrite stage's gates. A skid beat implies a main beat, so an end token without a copy waits for
  // the main register alone to empty.
  localparam int BEAT_BITS = 542;

  logic                 skid_valid;
  logic                 main_free;
  logic                 beat_in;
  logic                 main_load;
  logic                 copy_done;
  logic                 copy_end;
  logic [BEAT_BITS-1:0] beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 main_clk;
  logic                 skid_clk;

  assign item_ready = item_copy ? !skid_valid : !copy_valid;
  assign beat_in = item_valid && item_copy && !skid_valid;
  assign main_free = !copy_valid || copy_ready;
  assign main_load = main_free && (skid_valid || beat_in);
  assign copy_done = copy_valid && copy_ready && copy_last;
  assign beat = {item_data, item_last, item_end, item_handle, item_port};

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_valid <= 1'b0;
      skid_valid <= 1'b0;
      stat_copy <= 1'b0;
    end else begin
      if (main_free) begin
        copy_valid <= skid_valid || beat_in;
        skid_valid <= 1'b0;
      end else if (beat_in) begin
        skid_valid <= 1'b1;
      end
      stat_copy <= copy_done;
    end
  end

  bfe_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      {copy_data, copy_last, copy_end, copy_handle, copy_port} <= skid_beat;
    end else begin
      {copy_data, copy_last, copy_end, copy_handle, copy_port} <= beat;
    end
  end

  // The skid register takes every beat that comes in. It only counts while skid_valid is high, and then
  // no beat comes in, so its clock gate needs no copy_ready.
  bfe_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (beat_in),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= beat;
  end

  // Completed and passed heads wait one cycle before the queue
  logic        pending_valid;
  logic [19:0] pending_handle;
  logic        passed_valid;
  logic [19:0] passed_handle;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      passed_valid <= 1'b0;
    end else begin
      pending_valid <= copy_done && copy_end || item_valid && !item_copy && item_ready;
      passed_valid <= head_pass;
    end
  end

  always_ff @(posedge clk) begin
    pending_handle <= copy_valid ? copy_handle : item_handle;
    passed_handle <= pass_handle;
  end

  // Places held by heads in the engine, the pipeline and the queue. The engine takes or passes at most
  // one head a cycle and the parser drops at most one, so a drop needs a place to spare for the engine.
  logic [3:0] reserved;
  logic       drop_push;
  logic       popped;

  assign drop_ready = reserved < 4'(QUEUE_DEPTH - 1);
  assign release_space = reserved < 4'(QUEUE_DEPTH);
  assign drop_push = drop_valid && drop_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + 4'(head_take || head_pass) + 4'(drop_push) - 4'(popped);
    end
  end

  // Release queue, entry 0 on the port. The queue moves up in the cycle after a transfer, so that
  // release_ready, which arrives late, drives only two flops, and release_valid is low in that cycle.
  // New heads are written behind the remaining ones, the completed head first, then the passed head,
  // then the dropped head.
  logic [3:0]  queue_count;
  logic [QUEUE_DEPTH-1:0][19:0] queue_handle;
  logic [3:0]  pending_place;
  logic [3:0]  passed_place;
  logic [3:0]  drop_place;
  logic        push;

  assign pending_place = queue_count - 4'(popped);
  assign passed_place = pending_place + 4'(pending_valid);
  assign drop_place = passed_place + 4'(passed_valid);
  assign push = pending_valid || passed_valid || drop_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 4'd0;
      popped <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      queue_count <= drop_place + 4'(drop_push);
      popped <= release_valid && release_ready;
      release_valid <= !(release_valid && release_ready) && (queue_count > 4'(popped) || push);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (pending_valid && pending_place == 4'(entry)) begin
        queue_handle[entry] <= pending_handle;
      end else if (passed_valid && passed_place == 4'(entry)) begin
        queue_handle[entry] <= passed_handle;
      end else if (drop_push && drop_place == 4'(entry)) begin
        queue_handle[entry] <= drop_handle;
      end else if (popped && entry < QUEUE_DEPTH - 1) begin
        queue_handle[entry] <= queue_handle[entry + 1];
      end
    end
  end

  assign release_handle = queue_handle[0];

endmodule
