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

  // A flattened netlist names the macro by one escaped identifier, which
  // the netlist flow may also prefix (\u_u_store.g_macro[1].u_sram.u_macro
  // in place of u_store.g_macro[1].u_sram.u_macro). So the backslash and
  // spaces are dropped, and each part of fault_instance must appear in the
  // model's name in order, with the last part at its end.
  function automatic string plain_name(string name);
    string plain;
    plain = "";
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] != "\\" && name[index] != " ") begin
        plain = {plain, name.substr(index, index)};
      end
    end
    return plain;
  endfunction

  function automatic int find_from(string text, string part, int from);
    for (int index = from; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic bit name_matches(string raw_name);
    string name;
    string part;
    int    cursor;
    int    found;
    if (fault_instance.len() == 0) begin
      return 1'b0;
    end
    name   = plain_name(raw_name);
    cursor = 0;
    part   = "";
    for (int index = 0; index <= fault_instance.len(); index++) begin
      if (index == fault_instance.len() || fault_instance[index] == ".") begin
        found = find_from(name, part, cursor);
        if (found < 0) begin
          return 1'b0;
        end
        cursor = found + part.len();
        part   = "";
      end else begin
        part = {part, fault_instance.substr(index, index)};
      end
    end
    return cursor == name.len();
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
