// Reset synchronizer: asynchronous assert, release after two edges
module helm_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1_n;
    reg stage2_n;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    // Test mode hands the pin straight to the domain, so scan controls reset
    assign rst_out_n = test_mode ? rst_in_n : stage2_n;

endmodule
