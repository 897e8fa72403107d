// bfe_copy_out with the release queue's count left out of reset
// Expect: unknown: release_valid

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

  localparam int QUEUE_DEPTH = 4;

  // Copy beats
  logic copy_end;
  logic beat_load;
  logic copy_done;
  logic copy_clk;

  assign item_ready = item_copy ? !copy_valid || copy_ready : !copy_valid;
  assign beat_load = item_valid && item_copy && item_ready;
  assign copy_done = copy_valid && copy_ready && copy_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_valid <= 1'b0;
      stat_copy <= 1'b0;
    end else begin
      if (beat_load) begin
        copy_valid <= 1'b1;
      end else if (copy_ready) begin
        copy_valid <= 1'b0;
      end
      stat_copy <= copy_done;
    end
  end

  bfe_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= item_data;
    copy_last <= item_last;
    copy_end <= item_end;
    copy_handle <= item_handle;
    copy_port <= item_port;
  end

  // Completed heads wait one cycle before the queue
  logic        pending_valid;
  logic [19:0] pending_handle;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= copy_done && copy_end || item_valid && !item_copy && item_ready;
    end
  end

  always_ff @(posedge clk) begin
    pending_handle <= copy_valid ? copy_handle : item_handle;
  end

  // Places held by heads in the engine, the pipeline and the queue
  logic [2:0] reserved;
  logic       push;
  logic       popped;

  assign drop_ready = !pending_valid && reserved <= 3'(QUEUE_DEPTH - 2);
  assign release_space = reserved < 3'(QUEUE_DEPTH);
  assign push = pending_valid || drop_valid && drop_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + 3'(head_take) + 3'(drop_valid && drop_ready) - 3'(popped);
    end
  end

  // Release queue, entry 0 on the port. The queue moves up in the cycle after a transfer, so that
  // release_ready, which arrives late, drives only two flops, and release_valid is low in that cycle.
  logic [2:0]  queue_count;
  logic [19:0] queue_handle [QUEUE_DEPTH];
  logic [19:0] push_handle;

  assign push_handle = pending_valid ? pending_handle : drop_handle;

  always_ff @(posedge clk) begin
    if (reset) begin
      popped <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(popped);
      popped <= release_valid && release_ready;
      release_valid <= !(release_valid && release_ready) && (queue_count > 3'(popped) || push);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (push && queue_count - 3'(popped) == 3'(entry)) begin
        queue_handle[entry] <= push_handle;
      end else if (popped && entry < QUEUE_DEPTH - 1) begin
        queue_handle[entry] <= queue_handle[entry + 1];
      end
    end
  end

  assign release_handle = queue_handle[0];

endmodule
