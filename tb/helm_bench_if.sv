// Pins of helm_cfg and the memory controls, as the bench class sees them
`timescale 1ns/1ps
interface helm_bench_if;
  logic          clk;
  logic          apb_clk;
  logic          rst_n;
  logic          apb_rst_n;
  logic          scan_en;
  logic          test_mode;
  logic [18:0]   scan_in;
  logic [18:0]   scan_out;
  logic [4095:0] cfg_word;
  logic [3:0]    cfg_valid;
  logic          array_exit;
  logic [3:0]    array_status;
  logic          vliw_cmd_valid;
  logic          vliw_cmd_ready;
  logic          vliw_cmd_op;
  logic [7:0]    vliw_cmd_kernel;
  logic          vliw_done_valid;
  logic [1:0]    vliw_done_status;
  logic          vliw_array_mode;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic [3:0]    axi_arid;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [127:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic [3:0]    axi_rid;
  logic [1023:0] ldst_in;
  logic [1023:0] ldst_out;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  // Memory controls
  logic          stall_enable;
  logic          error_enable;
  logic [39:0]   error_address;
  logic [3:0]    error_beat;
  logic [2:0]    error_kind;
  logic          address_block;
  logic          stray_beat;
  int            errors_injected;
  int            bursts_accepted;

  longint        watchdog_cycles;
endinterface
