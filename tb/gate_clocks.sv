`timescale 1ns/1ps

// sample strobe
// Gates are compared 1 ps after each edge of clk or hclk, once the zero-delay clock nets have settled, and never
// in the middle of an edge.
module gate_clock_strobe (
  input logic clk,
  input logic hclk
);

  bit tick = 1'b0;
  int gates = 0;

  always @(clk or hclk) begin
    #0.001;
    tick = ~tick;
  end

  // a renamed cell would leave the binding empty
  initial begin
    #100;
    $display("gate clock: %0d clock gates checked", gates);
    if (gates == 0)
      cgra_tb.fail("gate clock: no clock gate is bound to the check");
  end

endmodule

// one gate against the roots
// A gate may belong to either domain, and is wrong only once it has left both.
module gate_clock_check (
  input logic CLK,
  input logic GCLK,
  input logic clk,
  input logic hclk,
  input bit tick
);

  bit off_clk = 1'b0;
  bit off_hclk = 1'b0;
  bit reported = 1'b0;

  initial
    cgra_tb.u_gate_clock_strobe.gates++;

  // the start values raise an event at time 0, before any net has settled
  always @(tick) begin
    if ($realtime > 0) begin
      if (CLK !== clk || GCLK === 1'b1 && clk !== 1'b1)
        off_clk = 1'b1;
      if (CLK !== hclk || GCLK === 1'b1 && hclk !== 1'b1)
        off_hclk = 1'b1;
    end
    if (off_clk && off_hclk && !reported) begin
      reported = 1'b1;
      cgra_tb.fail($sformatf("gate clock: %m: clock pin differs from both root clocks, or gated clock high with its root low (CLK %b, GCLK %b, clk %b, hclk %b)",
                             CLK, GCLK, clk, hclk));
    end
  end

endmodule

// every ICG cell, in RTL and in flat netlists
bind cgra_tb gate_clock_strobe u_gate_clock_strobe (.clk(clk), .hclk(hclk));
bind ICGx1_ASAP7_75t_L gate_clock_check u_clock_check (
  .CLK(CLK),
  .GCLK(GCLK),
  .clk(cgra_tb.clk),
  .hclk(cgra_tb.hclk),
  .tick(cgra_tb.u_gate_clock_strobe.tick)
);
