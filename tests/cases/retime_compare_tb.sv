// Random compare of two bfe_copy_retime versions at their ports: 200,000 cycles
// with slice valids held until taken and random copy_ready and release_ready.
// The older module is renamed bfe_copy_retime_old. Run for the split copy
// gates (runs/bfe_top_route.rst, runs top-23 and top-24):
//   git show 4138c02:rtl/bfe_copy_retime.sv | sed 's/module bfe_copy_retime/module bfe_copy_retime_old/' > old.sv
//   iverilog -g2012 -o sim tests/cases/retime_compare_tb.sv old.sv rtl/bfe_copy_retime.sv \
//     rtl/bfe_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv && vvp -n sim
// It prints the copies taken and the cycles in which the ports differ.
module tb;
  logic clk = 0, reset = 1;
  logic scv, scl, srv, cr, rr;
  logic [511:0] scd; logic [19:0] sch, srh; logic [7:0] scp;
  logic a_scr, a_srr, a_cv, a_cl, a_rv; logic [511:0] a_cd; logic [19:0] a_ch, a_rh; logic [7:0] a_cp;
  logic b_scr, b_srr, b_cv, b_cl, b_rv; logic [511:0] b_cd; logic [19:0] b_ch, b_rh; logic [7:0] b_cp;
  bfe_copy_retime_old A(.clk, .reset, .scan_en(1'b0), .slice_copy_valid(scv), .slice_copy_ready(a_scr), .slice_copy_data(scd),
    .slice_copy_last(scl), .slice_copy_handle(sch), .slice_copy_port(scp), .slice_release_valid(srv), .slice_release_ready(a_srr),
    .slice_release_handle(srh), .copy_valid(a_cv), .copy_ready(cr), .copy_data(a_cd), .copy_last(a_cl), .copy_handle(a_ch),
    .copy_port(a_cp), .release_valid(a_rv), .release_ready(rr), .release_handle(a_rh));
  bfe_copy_retime B(.clk, .reset, .scan_en(1'b0), .slice_copy_valid(scv), .slice_copy_ready(b_scr), .slice_copy_data(scd),
    .slice_copy_last(scl), .slice_copy_handle(sch), .slice_copy_port(scp), .slice_release_valid(srv), .slice_release_ready(b_srr),
    .slice_release_handle(srh), .copy_valid(b_cv), .copy_ready(cr), .copy_data(b_cd), .copy_last(b_cl), .copy_handle(b_ch),
    .copy_port(b_cp), .release_valid(b_rv), .release_ready(rr), .release_handle(b_rh));
  integer cyc, diffs = 0, copies = 0; logic c_taken = 0, r_taken = 0;
  always #1 clk = ~clk;
  initial begin
    scv = 0; srv = 0; cr = 0; rr = 0;
    repeat (3) @(negedge clk);
    reset = 0;
    for (cyc = 0; cyc < 200000; cyc++) begin
      @(negedge clk);
      // valid held until taken, as the slice does
      if (!scv || c_taken) begin scv = ($random & 3) != 0; scd = {16{$random}}; sch = $random; scp = $random; scl = $random; end
      if (!srv || r_taken) begin srv = ($random & 7) == 0; srh = $random; end
      cr = ($random % 4) != 0; rr = ($random % 3) != 0;
      #0.5;
      if ({a_scr, a_srr, a_cv, a_rv} !== {b_scr, b_srr, b_cv, b_rv} || (a_cv && {a_cd, a_cl, a_ch, a_cp} !== {b_cd, b_cl, b_ch, b_cp}) || (a_rv && a_rh !== b_rh)) begin
        diffs++; if (diffs < 5) $display("diff at %0d", cyc);
      end
      if (a_cv && cr) copies++;
      c_taken = scv && a_scr; r_taken = srv && a_srr;
    end
    $display("cycles 200000 copies %0d differences %0d", copies, diffs);
    $finish;
  end
endmodule
