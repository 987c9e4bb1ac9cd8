// ==============================================================
// memory_fault_pkg.sv
// Stuck-at fault selection for the macro models
// ==============================================================

package memory_fault_pkg;

  // ------------------------------------------------------------
  // Fault set by the testbench
  // ------------------------------------------------------------
  // fault_instance is matched against the end of the model's own
  // hierarchical name, so a bench gives the path below its top, for
  // example "u_lane2.u_store.g_macro[1].u_sram.u_macro".
  bit    fault_enable   = 1'b0;
  string fault_instance = "";
  int    fault_address  = 0;
  int    fault_bit      = 0;
  bit    fault_value    = 1'b0;

  function automatic bit name_matches(string name);
    int start;
    start = name.len() - fault_instance.len();
    if (fault_instance.len() == 0 || start < 0) begin
      return 1'b0;
    end
    if (name.substr(start, name.len() - 1) != fault_instance) begin
      return 1'b0;
    end
    return start == 0 || name[start - 1] == ".";
  endfunction

  // One-hot mask of the stuck bit for a read of address in the named macro
  function automatic logic [63:0] stuck_mask(string name, int address);
    if (!fault_enable || address != fault_address || !name_matches(name)) begin
      return '0;
    end
    return 64'(1) << fault_bit;
  endfunction

  function automatic logic [63:0] apply_fault(string name, int address, logic [63:0] word);
    logic [63:0] mask;
    mask = stuck_mask(name, address);
    return fault_value ? word | mask : word & ~mask;
  endfunction

endpackage
