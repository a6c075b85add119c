`timescale 1ns/1ps

module scan_shift_tb;

  parameter int WIDTH = 16;        // scan ports of the level
  parameter int CYCLES = 480;      // shifts, longer than the longest chain

  logic             shift_clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  wire  [WIDTH-1:0] chain_tail;    // QN of the last flop of each chain
  logic [WIDTH-1:0] sent [CYCLES];
  logic [WIDTH-1:0] seen [CYCLES];
  logic [WIDTH-1:0] seen_tail [CYCLES];
  int               chain_length [WIDTH];
  string            chain_clock [WIDTH];
  string            level;
  int               failures = 0;
  int               chains = 0;
  int               seed = 1;

  `include "scan_dut.svh"

  // CHAIN TABLE
  task automatic read_chains();
    string path;
    string clock;
    int    file;
    int    bit_index;
    int    length;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %s %d\n", bit_index, clock, length) == 3) begin
      chain_length[bit_index] = length;
      chain_clock[bit_index] = clock;
      chains++;
    end
    $fclose(file);
  endtask

  // SHIFT
  // Every clock port follows the shift clock, and every flop starts unknown, so a chain's output
  // stays X until the first loaded bit has passed all of its flops.
  task automatic shift_pattern();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int bit_index = 0; bit_index < WIDTH; bit_index++)
        scan_in[bit_index] = $random(seed);
      sent[cycle] = scan_in;
      #5 shift_clock = 1'b1;
      #1 seen[cycle] = scan_out;
      seen_tail[cycle] = chain_tail;
      #4 shift_clock = 1'b0;
    end
  endtask

  // Output after shift c is the input of shift c - delay + 1, inverted when invert is set.
  function automatic int mismatches(int bit_index, int delay, bit invert, bit at_port);
    int count = 0;
    logic value;
    for (int cycle = delay - 1; cycle < CYCLES; cycle++) begin
      value = at_port ? seen[cycle][bit_index] : seen_tail[cycle][bit_index];
      if (value !== (sent[cycle - delay + 1][bit_index] ^ invert))
        count++;
    end
    return count;
  endfunction

  function automatic int known_early(int bit_index, int length, bit at_port);
    int count = 0;
    for (int cycle = 0; cycle < length - 1; cycle++)
      if ((at_port ? seen[cycle][bit_index] : seen_tail[cycle][bit_index]) !== 1'bx)
        count++;
    return count;
  endfunction

  // The last flop is checked first, so a broken chain is told apart from a broken output.
  task automatic check_chain(int bit_index);
    int    length = chain_length[bit_index];
    bit    invert = length % 2;
    int    compared = CYCLES - length + 1;
    int    early_tail = known_early(bit_index, length, 1'b0);
    int    wrong_tail = mismatches(bit_index, length, invert, 1'b0);
    int    early_port = known_early(bit_index, length, 1'b1);
    int    wrong_port = mismatches(bit_index, length, invert, 1'b1);
    string polarity = invert ? "inverting" : "not inverting";
    if (early_tail == 0 && wrong_tail == 0 && early_port == 0 && wrong_port == 0) begin
      $display("PASS scan_shift %s chain %0d (%s): %0d flops, %s, X for %0d shifts, %0d bits matched",
               level, bit_index, chain_clock[bit_index], length, polarity, length - 1, compared);
      return;
    end
    failures++;
    if (early_tail != 0 || wrong_tail != 0) begin
      $display("FAIL scan_shift %s chain %0d (%s): expected %0d flops %s at its last flop; %0d known bits before the chain was full, %0d of %0d bits wrong",
               level, bit_index, chain_clock[bit_index], length, polarity, early_tail, wrong_tail, compared);
      for (int delay = 1; delay < CYCLES - 32; delay++)
        for (int polarity_bit = 0; polarity_bit < 2; polarity_bit++)
          if (mismatches(bit_index, delay, polarity_bit, 1'b0) == 0)
            $display("FAIL scan_shift %s chain %0d: the pattern reaches its last flop after %0d shifts, %s",
                     level, bit_index, delay, polarity_bit ? "inverted" : "not inverted");
    end else begin
      $display("FAIL scan_shift %s chain %0d (%s): the last flop shifts %0d flops correctly, scan_out[%0d] does not (%0d of %0d bits wrong)",
               level, bit_index, chain_clock[bit_index], length, bit_index, wrong_port, compared);
    end
  endtask

  initial begin
    if (!$value$plusargs("level=%s", level))
      level = "?";
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      chain_length[bit_index] = 0;
    read_chains();
    void'($value$plusargs("seed=%d", seed));

    shift_pattern();

    // CHECK
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (chain_length[bit_index] > 0)
        check_chain(bit_index);
      else if (seen[CYCLES - 1][bit_index] !== 1'bx) begin
        failures++;
        $display("FAIL scan_shift %s scan_out[%0d] has no chain in the table but is driven", level, bit_index);
      end
    end
    $display("scan_shift %s: %0d chains, %0d failed", level, chains, failures);
    $finish;
  end

endmodule
