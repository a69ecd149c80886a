// Kernel descriptor table on one single-port SRAM, where the loader wins a cycle in which both sides ask
module helm_desc_table (
    input  wire        clk,
    input  wire        load_read,
    input  wire [7:0]  load_kernel,
    input  wire        reg_request,
    input  wire        reg_write,
    input  wire [7:0]  reg_kernel,
    input  wire [63:0] reg_wdata,
    output wire        reg_grant,
    output wire [63:0] rdata
);

    assign reg_grant = reg_request && !load_read;

    helm_sram_256x64 u_ram (
        .clk   (clk),
        .ce    (load_read | reg_request),
        .we    (reg_grant & reg_write),
        .addr  (load_read ? load_kernel : reg_kernel),
        .wdata (reg_wdata),
        .rdata (rdata)
    );

endmodule
