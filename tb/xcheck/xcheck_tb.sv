// Four-state reset check bench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.833;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 1.3;
  localparam real UNKNOWN_INPUTS_NS = 20.0;
  localparam int IDLE_CYCLES = 300;
  localparam int ROW_BLOCKS = 2;
  localparam int INDEX_WAIT_CYCLES = 3000;
  localparam int REPORTED_ERRORS = 5;
  localparam real WATCHDOG_NS = 20000.0;

  // Minimum reset lengths: core 5 ring periods and 16 clk cycles, ring 4 ring periods
  localparam real CORE_RESET_NS = (5 * RING_PERIOD_NS > 16 * CLK_PERIOD_NS) ? 5 * RING_PERIOD_NS : 16 * CLK_PERIOD_NS;
  localparam real RING_RESET_NS = 4 * RING_PERIOD_NS;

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
  logic [17:0] scan_in;
  wire [17:0] scan_out;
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

  bit core_released;
  bit ring_released;
  int errors;
  longint core_checks;
  longint ring_checks;
  int index_beats;
  bit row_done;

  // Clocks
  initial begin
    clk = 0;
    forever begin
      #(CLK_PERIOD_NS / 2) clk = 1;
      #(CLK_PERIOD_NS / 2) clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    #(RING_OFFSET_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $error("xcheck: no end after %0.0f ns, %0d unknown outputs so far", WATCHDOG_NS, errors);
    $display("XCHECK FAIL");
    $finish;
  end

  // Report an unknown output
  task automatic unknown(string what);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $display("xcheck: %0.3f ns: %s", $realtime, what);
  endtask

  // Check the core outputs after the core reset
  // The scan outputs are left out: in functional mode they show the state of a chain's last flop, which may be
  // a data register without a reset.
  always @(negedge clk) begin
    if (core_released) begin
      core_checks++;
      if ($isunknown({key_ready, qry_ready, idx_valid}))
        unknown($sformatf("key_ready %b qry_ready %b idx_valid %b", key_ready, qry_ready, idx_valid));
      if (idx_valid === 1'b1 && $isunknown(idx_data))
        unknown($sformatf("idx_data %h while idx_valid is high", idx_data));
    end
  end

  // Check the ring outputs after the ring reset
  always @(negedge ring_clk) begin
    if (ring_released) begin
      ring_checks++;
      if ($isunknown(ring_out))
        unknown($sformatf("ring_out %b", ring_out));
    end
  end

  // Accept index beats
  always @(posedge clk) begin
    if (core_released && idx_valid === 1'b1 && idx_ready === 1'b1) begin
      index_beats++;
      if (idx_data[32] === 1'b1)
        row_done = 1;
    end
  end

  // Shift a settings word into the ring and update
  task automatic write_settings(bit [30:0] word);
    @(negedge ring_clk);
    for (int position = 0; position < 31; position++) begin
      ring_shift = 1;
      ring_in = word[position];
      @(negedge ring_clk);
    end
    ring_shift = 0;
    ring_in = 0;
    ring_update = 1;
    @(negedge ring_clk);
    ring_update = 0;

    // Wait out the worst-case landing
    #(10 * RING_PERIOD_NS);
    repeat (8) @(negedge clk);
  endtask

  // Send one beat on a valid/ready port, with unknown data between beats
  task automatic send_query(bit [127:0] beat);
    qry_valid = 1;
    qry_data = beat;
    @(posedge clk);
    while (qry_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    qry_valid = 0;
    qry_data = 'x;
  endtask

  task automatic send_key(bit [511:0] beat);
    key_valid = 1;
    key_data = beat;
    @(posedge clk);
    while (key_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    key_valid = 0;
    key_data = 'x;
  endtask

  initial begin
    int waited;
    bit [511:0] beat;

    // Start from unknown inputs and state
    {rst_n, ring_rst_n, key_valid, qry_valid, idx_ready, ring_shift, ring_update, ring_in} = 'x;
    {key_data, qry_data, scan_in, scan_ring_in} = 'x;
    scan_en = 'x;
    core_released = 0;
    ring_released = 0;
    errors = 0;
    index_beats = 0;
    row_done = 0;
    #(UNKNOWN_INPUTS_NS);

    // Apply both resets for their minimum lengths, functional mode
    scan_en = 0;
    scan_in = '0;
    scan_ring_in = 0;
    key_valid = 0;
    qry_valid = 0;
    idx_ready = 1;
    ring_shift = 0;
    ring_update = 0;
    ring_in = 0;
    rst_n = 0;
    ring_rst_n = 0;
    $display("xcheck: resets asserted at %0.1f ns: core %0.1f ns, ring %0.1f ns", $realtime, CORE_RESET_NS, RING_RESET_NS);
    fork
      begin
        #(RING_RESET_NS);
        ring_rst_n = 1;
        @(negedge ring_clk);
        ring_released = 1;
      end
      begin
        #(CORE_RESET_NS);
        rst_n = 1;
        @(negedge clk);
        core_released = 1;
      end
    join

    // Idle
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xcheck: idle for %0d cycles: key_ready %b qry_ready %b idx_valid %b ring_out %b", IDLE_CYCLES,
             key_ready, qry_ready, idx_valid, ring_out);

    // Short row: settings, query summary, key blocks, indices
    write_settings({5'd4, 16'hC000, 10'(ROW_BLOCKS)});
    $display("xcheck: settings written at %0.1f ns", $realtime);
    for (int beat_index = 0; beat_index < 64; beat_index++)
      send_query({$urandom, $urandom, $urandom, $urandom} & {16{8'hBF}});
    for (int beat_index = 0; beat_index < 16 * ROW_BLOCKS; beat_index++) begin
      for (int word = 0; word < 16; word++)
        beat[32 * word +: 32] = $urandom & 32'hBFBFBFBF;
      send_key(beat);
    end
    $display("xcheck: %0d key blocks sent at %0.1f ns", ROW_BLOCKS, $realtime);
    waited = 0;
    while (!row_done && waited < INDEX_WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (!row_done) begin
      errors++;
      $display("xcheck: no last index within %0d cycles", INDEX_WAIT_CYCLES);
    end
    $display("xcheck: %0d index beats, the last %0d cycles after the last key beat", index_beats, waited);

    // Idle again
    repeat (IDLE_CYCLES) @(negedge clk);
    $display("xcheck: %0d core and %0d ring checks, %0d unknown", core_checks, ring_checks, errors);
    if (errors != 0) begin
      $error("xcheck: %0d unknown control outputs", errors);
      $display("XCHECK FAIL");
    end
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
