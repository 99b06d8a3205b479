// Behavioural model of the kit's 256x64 SRAM with stuck-cell, coupling and pattern faults for the bench

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  reg [63:0] memory [0:255];
  reg [63:0] read_data;
  int        index;

  wire [7:0]  addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [63:0] bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  wire        men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire        clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;

  initial begin
    index = turmerica_fault_pkg::macro_index($sformatf("%m"));
  end

  function automatic [63:0] stored(input [7:0] address, input [63:0] word);
    stored = word;
    if (index >= 0 && turmerica_fault_pkg::stuck_enable[index] &&
        int'(address) == turmerica_fault_pkg::stuck_address[index]) begin
      stored[turmerica_fault_pkg::stuck_bit[index]] = turmerica_fault_pkg::stuck_value[index];
    end
  endfunction

  function automatic bit couples(input [7:0] address, input [63:0] old_word, input [63:0] new_word);
    int position;
    if (index < 0 || !turmerica_fault_pkg::coupling_enable[index] ||
        int'(address) != turmerica_fault_pkg::coupling_aggressor[index]) begin
      return 1'b0;
    end
    position = turmerica_fault_pkg::coupling_bit[index];
    return !old_word[position] && new_word[position];
  endfunction

  function automatic bit pattern_hit(input [7:0] address, input [63:0] new_word);
    return index >= 0 && turmerica_fault_pkg::pattern_enable[index] &&
           int'(address) == turmerica_fault_pkg::pattern_aggressor[index] &&
           new_word == turmerica_fault_pkg::pattern_word[index][63:0];
  endfunction

  // Write-through returns the merged word, as the kit's model does
  always @(posedge clk) begin
    if (men && wen) begin
      memory[addr] <= (memory[addr] & ~bm) | (din & bm);
      if (couples(addr, memory[addr], (memory[addr] & ~bm) | (din & bm))) begin
        memory[turmerica_fault_pkg::coupling_victim[index]][turmerica_fault_pkg::coupling_bit[index]] <= 1'b1;
      end
      if (pattern_hit(addr, (memory[addr] & ~bm) | (din & bm))) begin
        memory[turmerica_fault_pkg::pattern_victim[index]][turmerica_fault_pkg::pattern_bit[index]] <=
          turmerica_fault_pkg::pattern_value[index];
      end
      if (ren) begin
        read_data <= stored(addr, (memory[addr] & ~bm) | (din & bm));
      end
    end else if (men && ren) begin
      read_data <= stored(addr, memory[addr]);
    end
  end

  assign A_DOUT = read_data;

  // The datasheet's mode switch rule. Both memory enables must be low at the edges on either side
  // of an A_BIST_EN change. The first edge has no edge before it, so it is only recorded.
  bit primed = 1'b0;
  bit last_bist_en;
  bit last_enabled;

  always @(posedge A_CLK) begin
    if (primed && A_BIST_EN != last_bist_en && (last_enabled || A_MEN || A_BIST_MEN)) begin
      $error("A_BIST_EN %b -> %b with A_MEN %b and A_BIST_MEN %b, enabled %b one edge before",
             last_bist_en, A_BIST_EN, A_MEN, A_BIST_MEN, last_enabled);
    end
    primed       = 1'b1;
    last_bist_en = A_BIST_EN;
    last_enabled = A_MEN || A_BIST_MEN;
  end

endmodule
