// Requests from the testbench to the SRAM and clock gate models, and what the models report
package scu_hooks_pkg;

  // SRAM: flip bits of one stored word in the macro whose instance path contains sram_name
  int unsigned sram_requests = 0;
  string sram_name = "";
  logic [7:0] sram_address = '0;
  logic [127:0] sram_flip = '0;
  int unsigned sram_taken = 0;

  // clock gates: rising edges of each gate's output, by instance path
  string gate_paths [$];
  longint unsigned gate_edges [$];

  function automatic bit contains(string text, string part);
    if (part.len() == 0)
      return 0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic int add_gate(string path);
    gate_paths.push_back(path);
    gate_edges.push_back(0);
    return gate_paths.size() - 1;
  endfunction

endpackage
