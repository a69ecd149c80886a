// Event counter: every increment checked from reset past 2^16, and from loaded
// values across the carries into bytes 2 and 3
`timescale 1ns/1ps
module counter_tb;

  reg clk = 0;
  reg rst_n = 0;
  reg increment = 0;
  wire [31:0] count;
  longint expected;
  int errors;

  helm_counter dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .increment (increment),
    .count     (count)
  );

  always #0.5 clk = ~clk;

  // Increments with an idle cycle now and then, so the count also holds while the gate is closed
  task run(longint events);
    longint done;
    longint cycles;
    done = 0;
    cycles = 0;
    while (done < events && errors == 0) begin
      increment = (cycles % 1000) != 7;
      cycles = cycles + 1;
      @(posedge clk);
      #0.1;
      if (increment) begin
        done = done + 1;
        expected = expected + 1;
      end
      if (count !== expected[31:0]) begin
        errors = errors + 1;
        $display("ERROR count %h, expected %h", count, expected[31:0]);
      end
    end
    increment = 0;
  endtask

  // The count and its all-ones flags are loaded together, as counting would have left them
  task load(logic [31:0] value);
    @(posedge clk);
    #0.1;
    dut.count = value;
    dut.ones = {value[23:16] == 8'hff, value[15:8] == 8'hff, value[7:0] == 8'hff};
    expected = value;
  endtask

  initial begin
    expected = 0;
    errors = 0;
    repeat (3) @(posedge clk);
    #0.1 rst_n = 1;
    @(posedge clk);
    #0.1;
    run(70000);
    load(32'h00fa_ff00);
    run(66000);
    load(32'h00ff_ff00);
    run(600);
    load(32'hffff_ff00);
    run(600);
    if (errors == 0)
      $display("COUNTER PASS");
    else
      $display("COUNTER FAIL %0d errors", errors);
    $finish;
  end

endmodule
