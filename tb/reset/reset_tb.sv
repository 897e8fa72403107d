// Reset from an unknown state with idle inputs, checked for unknown control outputs

`timescale 1ns/1ps

module reset_tb;

  // Ports, idle values and output checks of the level
  `include "reset_dut.svh"

  // Minimum reset length of both domains (8 axil_clk cycles are 16 of clk)
  localparam int RESET_CYCLES = 16;

  // Every domain is in reset 4 cycles after the fall at the latest.
  localparam int ENTRY_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;

  // axil_clk rises with every other rising edge of clk.
  initial begin
    forever begin
      #5;
      clk = 1'b1;
      toggle_divided_clock();
      #5;
      clk = 1'b0;
    end
  end

  int checks;

  initial begin
    drive_idle();
    drive_resets(1'b0);

    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > ENTRY_CYCLES + 1) begin
        check_outputs("in_reset", cycle);
        checks++;
      end
    end
    drive_resets(1'b1);

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs("after_release", cycle);
      checks++;
    end
    report_final();
    $display("RESET DONE %0d CHECKS", checks);
    $finish;
  end

endmodule
