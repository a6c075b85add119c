package sram_activity_pkg;

  int unsigned enable_count = 0;   // SRAM clock edges with an enable high, all models
  int unsigned fault_kind = 0;     // 0 none, 1 fakeram7_256x32, 2 fakeregfile_32x46, 3 fakeram_256x64

  // CLOCK EDGES AT THE 256X64 MODELS
  // Each model takes an index at its first clock edge and names itself, because the bench cannot look into the
  // design, which may be a flat netlist.
  localparam int LOG_MODELS = 4;
  int unsigned log_models = 0;
  string       log_model_name [LOG_MODELS];
  int unsigned log_clock_edges [LOG_MODELS];

  function automatic int log_model_index(string name);
    if (log_models == LOG_MODELS)
      return LOG_MODELS - 1;
    log_model_name[log_models] = name;
    log_clock_edges[log_models] = 0;
    log_models++;
    return log_models - 1;
  endfunction

endpackage
