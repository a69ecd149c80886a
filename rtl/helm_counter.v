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

    // Two halves, so that no carry runs the full 32 bits in one cycle
    wire low_full = &count[15:0];

    always @(posedge counter_clk) begin
        if (!rst_n) begin
            count <= 32'd0;
        end else begin
            count[15:0] <= count[15:0] + 16'd1;
            if (low_full) begin
                count[31:16] <= count[31:16] + 16'd1;
            end
        end
    end

endmodule
