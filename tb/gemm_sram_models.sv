`timescale 1ns/1ps

module gemm_sram_array #(
  parameter int BITS = 128
) (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]      addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out
);

  import gemm_fault_pkg::*;

  logic [BITS-1:0] mem [0:255];
  int              index;

  initial index = macro_index($sformatf("%m"));

  // FAULTY WRITE
  function automatic logic [BITS-1:0] stored(input logic [BITS-1:0] data);
    logic [BITS-1:0] word;

    word = data;
    if (kind == FAULT_STUCK)
      word[bit_a] = stuck_value;
    if (kind == FAULT_SHORT) begin
      word[bit_a] = data[bit_a] & data[bit_b];
      word[bit_b] = data[bit_a] & data[bit_b];
    end
    if (kind == FAULT_COUPLING && data[bit_a])
      word[bit_b] = 1'b1;
    return word;
  endfunction

  // ACCESS
  // As the kit's model, except that a write stores the word in place of
  // ORing it into the old one. A read returns the word before the write.
  always @(posedge clk) begin
    if (!ce_in) begin
      rd_out <= 'x;
    end else if ($isunknown(we_in) || $isunknown(addr_in)) begin
      for (int a = 0; a < 256; a++)
        mem[a] <= 'x;
      rd_out <= 'x;
    end else begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        if (index == macro && int'(addr_in) == address && kind != FAULT_ADDRESS)
          mem[addr_in] <= stored(wd_in);
        else
          mem[addr_in] <= wd_in;
        if (index == macro && kind == FAULT_ADDRESS && int'(addr_in) == address)
          mem[other_address] <= wd_in;
      end
    end
  end

endmodule

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  gemm_sram_array #(.BITS(128)) u_array (.*);

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  gemm_sram_array #(.BITS(32)) u_array (.*);

endmodule
