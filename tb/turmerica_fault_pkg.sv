// Stuck cells, coupling and pattern faults injected into the SRAM models, one of each per macro at most

`timescale 1ns/1ps

package turmerica_fault_pkg;

  // Indexed as the bits of BIST_FAIL
  bit [17:0] stuck_enable = '0;
  int        stuck_address [18];
  int        stuck_bit [18];
  bit        stuck_value [18];

  // An idempotent coupling fault sets the victim's bit when a write takes the same bit of the
  // aggressor word from 0 to 1
  bit [17:0] coupling_enable = '0;
  int        coupling_aggressor [18];
  int        coupling_victim [18];
  int        coupling_bit [18];

  // A pattern fault forces the victim's bit to a fixed value whenever a write leaves one exact
  // word in the aggressor
  bit [17:0]   pattern_enable = '0;
  int          pattern_aggressor [18];
  int          pattern_victim [18];
  int          pattern_bit [18];
  bit          pattern_value [18];
  logic [63:0] pattern_word [18];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // BIST_FAIL bit of the macro at this instance path, or -1
  function automatic int macro_index(string path);
    string names [4] = '{"u_hist0", "u_hist1", "u_coef0", "u_coef1"};
    if (contains(path, "u_map0")) return 16;
    if (contains(path, "u_map1")) return 17;
    for (int p = 0; p < 4; p++) begin
      if (contains(path, $sformatf("u_fir%0d", p))) begin
        for (int i = 0; i < 4; i++) begin
          if (contains(path, names[i])) return 4 * p + i;
        end
      end
    end
    return -1;
  endfunction

endpackage
