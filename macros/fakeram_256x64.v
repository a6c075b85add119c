// Behavioural model of the kit's 256x64 single-port SRAM macro.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  import sram_activity_pkg::*;

  localparam int unsigned FAULT_KIND = 3;   // fault_kind code of this macro

  reg [63:0] mem [0:255];
  integer    model_index = -1;

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      // Blocking increment, because every SRAM model adds to the same counter on one edge.
      /* verilator lint_off BLKSEQ */
      enable_count += 1;
      /* verilator lint_on BLKSEQ */
      if (we_in)
        mem[addr_in] <= wd_in;
      else if (fault_kind == FAULT_KIND && addr_in == 8'd5)
        rd_out <= mem[addr_in] & ~64'd1;
      else
        rd_out <= mem[addr_in];
    end
  end

  // CLOCK EDGES
  always @(posedge clk) begin
    /* verilator lint_off BLKSEQ */
    if (model_index < 0)
      model_index = log_model_index($sformatf("%m"));
    log_clock_edges[model_index] += 1;
    /* verilator lint_on BLKSEQ */
  end

endmodule
