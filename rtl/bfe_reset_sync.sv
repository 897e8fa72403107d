// Reset synchronizer with test-mode bypass

module bfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] capture;
  logic [1:0] settle;
  logic       reset_q;

  // Asynchronous assertion into the first two flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 2'b00;
    end else begin
      capture <= {capture[0], 1'b1};
    end
  end

  // Plain flops resolve a metastable assertion before it reaches the tree
  always_ff @(posedge clk) begin
    settle  <= {settle[0], capture[1]};
    reset_q <= ~settle[1];
  end

  // Scan drives the tree straight from the pin
  assign reset = test_mode ? ~rst_n : reset_q;

endmodule
