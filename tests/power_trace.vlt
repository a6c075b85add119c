`verilator_config

// TRACED SIGNALS
// Only the design under test is traced. Verilator 5.046 fails in V3Timing or V3Localize on the
// testbench's fork ... join_none blocks when tracing is on, unless the testbench's variables are
// public, which keeps them out of the optimizations that break.
tracing_off -scope "faenzal_tb" -levels 1
tracing_off -scope "faenzal_tb.u_activity_window"
tracing_off -file "*/cells.v"
public_flat_rw -module "faenzal_tb" -var "*"
