`timescale 1ns/1ps

// The bench drives one interface and reads the other. With bench writes and
// combinational outputs of the unit in one interface, Verilator's scheduling
// does not converge.
interface gemm_inputs;
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         act_in_valid;
  logic [255:0] act_in_data;
  logic         wgt_in_valid;
  logic [127:0] wgt_in_data;
  logic         res_out_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
endinterface

interface gemm_outputs;
  wire          act_in_ready;
  wire          wgt_in_ready;
  wire          res_out_valid;
  wire  [127:0] res_out_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          done;
  wire  [9:0]   scan_out;
endinterface
