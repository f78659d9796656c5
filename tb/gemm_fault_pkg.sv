`timescale 1ns/1ps

package gemm_fault_pkg;

  // FAULT SETTINGS
  // The tests set them before a self-test, and only the macro whose
  // SELFTEST_RESULT bit is in macro takes the fault.

  typedef enum {
    FAULT_NONE,
    FAULT_STUCK,       // bit_a of the word at address stuck at stuck_value
    FAULT_ADDRESS,     // a write to address also lands on other_address
    FAULT_SHORT,       // bit_a and bit_b of the word at address wired-AND
    FAULT_COUPLING     // a write of 1 into bit_a of the word at address also sets bit_b
  } fault_kind_t;

  fault_kind_t kind = FAULT_NONE;
  int          macro = -1;    // SELFTEST_RESULT bit of the faulty macro
  int          address = 0;
  int          other_address = 0;
  int          bit_a = 0;
  int          bit_b = 0;
  bit          stuck_value = 0;

  // MACRO NAMES
  function automatic int wrapper_index(string name);
    case (name)
      "u_act_sram0":  return 0;
      "u_act_sram1":  return 1;
      "u_act_sram2":  return 2;
      "u_act_sram3":  return 3;
      "u_wgt_sram0":  return 4;
      "u_wgt_sram1":  return 5;
      "u_acc_sram0":  return 6;
      "u_acc_sram1":  return 7;
      "u_acc_sram2":  return 8;
      "u_acc_sram3":  return 9;
      "u_acc_sram4":  return 10;
      "u_acc_sram5":  return 11;
      "u_acc_sram6":  return 12;
      "u_acc_sram7":  return 13;
      "u_acc_sram8":  return 14;
      "u_acc_sram9":  return 15;
      "u_acc_sram10": return 16;
      "u_acc_sram11": return 17;
      "u_exp_sram0":  return 18;
      "u_exp_sram1":  return 19;
      default:        return -1;
    endcase
  endfunction

  // Finds the wrapper among the components of a hierarchical name. A flattened
  // netlist names the macro after the wrapper with a further "u_" in front
  // (u_u_acc_sram1.g_wide.u_macro), so that prefix is dropped before a second try.
  function automatic int macro_index(string path);
    string part;
    int    index;

    part = "";
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        if (part.len() > 0 && part[0] == "\\")
          part = part.substr(1, part.len() - 1);
        index = wrapper_index(part);
        if (index < 0 && part.len() > 2 && part.substr(0, 1) == "u_")
          index = wrapper_index(part.substr(2, part.len() - 1));
        if (index >= 0)
          return index;
        part = "";
      end else begin
        part = {part, path.substr(i, i)};
      end
    end
    return -1;
  endfunction

  function automatic void clear();
    kind = FAULT_NONE;
    macro = -1;
  endfunction

endpackage
