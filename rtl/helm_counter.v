// 32-bit event counter on a gated clock, wrapping at 2^32
module helm_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        increment,
    output reg  [31:0] count
);

    wire counter_clk;

    helm_clock_gate u_gate (
        .clk       (clk),
        .enable    (increment | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
    );

    // Each of the lower three bytes keeps a flag that it is all ones, updated with the count, so the
    // carry into a byte is an AND of flags and no add runs further than one byte.
    reg  [2:0] ones;
    wire [3:0] carry = {&ones, &ones[1:0], ones[0], 1'b1};
    integer    k;

    always @(posedge counter_clk) begin
        if (!rst_n) begin
            count <= 32'd0;
            ones <= 3'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                if (carry[k]) begin
                    count[8*k +: 8] <= count[8*k +: 8] + 8'd1;
                end
            end
            for (k = 0; k < 3; k = k + 1) begin
                ones[k] <= carry[k] ? count[8*k +: 8] == 8'hfe : count[8*k +: 8] == 8'hff;
            end
        end
    end

endmodule
