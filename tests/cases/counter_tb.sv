// Event counter: every increment from reset past 2^24, each value checked
`timescale 1ns/1ps
module counter_tb;

  localparam longint EVENTS = 64'd16777216 + 64'd300;

  reg clk = 0;
  reg rst_n = 0;
  reg increment = 0;
  wire [31:0] count;
  longint expected;
  longint errors;

  helm_counter dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .increment (increment),
    .count     (count)
  );

  always #0.5 clk = ~clk;

  // Idle cycles between bursts, so the count also holds while the gate is closed
  initial begin
    expected = 0;
    errors = 0;
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1;
    @(posedge clk);
    #0.1;
    while (expected < EVENTS) begin
      increment = (expected % 1000) != 7;
      @(posedge clk);
      #0.1;
      if (increment)
        expected = expected + 1;
      if (count !== expected[31:0]) begin
        errors = errors + 1;
        $display("ERROR count %h, expected %h", count, expected[31:0]);
        break;
      end
    end
    if (errors == 0)
      $display("COUNTER PASS %0d events", expected);
    else
      $display("COUNTER FAIL %0d errors", errors);
    $finish;
  end

endmodule
