// ============================================================================
// hpf_successor_probe_lp.sv -- empty probe for C-LP's successor unit
// ============================================================================

// The reference has no shared rows, so it has no events to count.
module hpf_successor_probe;

  function automatic void check(string name);
  endfunction

endmodule
