// Scan chain flush bench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CORE_CHAINS = 18;
  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam real RING_OFFSET_NS = 1.25;
  localparam int REPORTED_MISMATCHES = 3;

  // Design ports
  logic clk;
  logic rst_n;
  logic key_valid;
  wire key_ready;
  logic [511:0] key_data;
  logic qry_valid;
  wire qry_ready;
  logic [127:0] qry_data;
  wire idx_valid;
  logic idx_ready;
  wire [47:0] idx_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_shift;
  logic ring_update;
  logic ring_in;
  wire ring_out;
  logic scan_en;
  logic [CORE_CHAINS-1:0] scan_in;
  wire [CORE_CHAINS-1:0] scan_out;
  logic scan_ring_in;
  wire scan_ring_out;

  bse dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .qry_valid(qry_valid),
    .qry_ready(qry_ready),
    .qry_data(qry_data),
    .idx_valid(idx_valid),
    .idx_ready(idx_ready),
    .idx_data(idx_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_ring_in(scan_ring_in),
    .scan_ring_out(scan_ring_out)
  );

  // Chain lengths and inversions from the netlist
  int core_length [CORE_CHAINS];
  bit core_invert [CORE_CHAINS];
  int ring_length;
  bit ring_invert;
  int stream_cycles;
  int errors;

  // Bit n of a chain's stream: 0011 repeated, then its complement
  // The phase step at the middle is the only run of four equal bits, so a wrong length shows as a mismatch.
  function automatic bit stream_bit(int chain, int n);
    bit value;

    value = ((n + chain) % 4) >= 2;
    return (n >= stream_cycles / 2) ? !value : value;
  endfunction

  // Shift clocks at 200 MHz, ring clock a quarter period later
  initial begin
    clk = 0;
    forever #(SHIFT_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 0;
    #(RING_OFFSET_NS);
    forever #(SHIFT_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Compare one chain output after a shift edge
  task automatic compare(string name, int chain, int shifts, int length, bit invert, logic seen, inout int mismatches);
    bit expected;

    if (shifts < length || shifts - length >= stream_cycles)
      return;
    expected = stream_bit(chain, shifts - length) ^ invert;
    if (seen !== expected) begin
      mismatches++;
      if (mismatches <= REPORTED_MISMATCHES)
        $display("scan_flush: %s: shift %0d: expected %b, seen %b", name, shifts, expected, seen);
    end
  endtask

  // Shift the core chains on clk
  task automatic shift_core(int total);
    int mismatches [CORE_CHAINS];

    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      mismatches[chain] = 0;
      scan_in[chain] = stream_bit(chain, 0);
    end
    for (int shifts = 1; shifts <= total; shifts++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        compare($sformatf("scan_out[%0d]", chain), chain, shifts, core_length[chain], core_invert[chain], scan_out[chain],
                mismatches[chain]);
        scan_in[chain] = stream_bit(chain, shifts);
      end
    end
    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      $display("scan_flush: scan_out[%0d]: %0d flops, %0d bits compared, %0d mismatches", chain, core_length[chain],
               stream_cycles, mismatches[chain]);
      errors += mismatches[chain];
    end
  endtask

  // Shift the ring chain on ring_clk
  task automatic shift_ring(int total);
    int mismatches;

    mismatches = 0;
    scan_ring_in = stream_bit(CORE_CHAINS, 0);
    for (int shifts = 1; shifts <= total; shifts++) begin
      @(posedge ring_clk);
      @(negedge ring_clk);
      compare("scan_ring_out", CORE_CHAINS, shifts, ring_length, ring_invert, scan_ring_out, mismatches);
      scan_ring_in = stream_bit(CORE_CHAINS, shifts);
    end
    $display("scan_flush: scan_ring_out: %0d flops, %0d bits compared, %0d mismatches", ring_length, stream_cycles,
             mismatches);
    errors += mismatches;
  endtask

  initial begin
    int chains;
    int longest;
    int invert;

    // Read the chains
    if (!$value$plusargs("core_chains=%d", chains) || chains != CORE_CHAINS)
      $fatal(1, "scan_flush: the netlist has %0d core chains, the bench %0d", chains, CORE_CHAINS);
    longest = 0;
    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("core%0d_length=%%d", chain), core_length[chain])
          || !$value$plusargs($sformatf("core%0d_invert=%%d", chain), invert))
        $fatal(1, "scan_flush: no length or inversion for core chain %0d", chain);
      core_invert[chain] = invert[0];
      if (core_length[chain] > longest)
        longest = core_length[chain];
    end
    if (!$value$plusargs("ring_length=%d", ring_length) || !$value$plusargs("ring_invert=%d", invert))
      $fatal(1, "scan_flush: no length or inversion for the ring chain");
    ring_invert = invert[0];
    if (ring_length > longest)
      longest = ring_length;

    // Each half of the stream outlasts the longest chain
    stream_cycles = 8 * ((longest + 7) / 4);

    // Hold the functional inputs still in shift mode
    scan_en = 1;
    rst_n = 1;
    ring_rst_n = 1;
    key_valid = 0;
    key_data = '0;
    qry_valid = 0;
    qry_data = '0;
    idx_ready = 0;
    ring_shift = 0;
    ring_update = 0;
    ring_in = 0;
    errors = 0;
    $display("scan_flush: shifting %0d cycles, stream of %0d bits", stream_cycles + longest, stream_cycles);

    fork
      shift_core(stream_cycles + longest);
      shift_ring(stream_cycles + longest);
    join

    if (errors != 0) begin
      $error("scan_flush: %0d mismatches", errors);
      $display("SCAN FLUSH FAIL");
    end
    else
      $display("SCAN FLUSH PASS");
    $finish;
  end

endmodule
