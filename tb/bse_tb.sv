// Selector top-level testbench

`timescale 1ns/1ps

module bse_tb;

  import bse_tb_model::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int LATENCY_BOUND_CYCLES = 9009;
  localparam int STALL_LIMIT_CYCLES = 30000;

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

  // Run options
  string test_name;
  int seed;
  real clk_period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real core_reset_ns;
  real ring_reset_ns;

  // Cycle count and reset tracking
  longint cycle;
  int core_reset_edges;
  int core_release_edges;
  int ring_release_edges;
  bit started;
  bit failed;

  // Traffic shape, in percent of cycles
  int key_percent;
  int qry_percent;
  int idx_percent;

  // Query stream
  bit [127:0] qry_queue [$];
  bit qry_busy;
  int qry_accepted;

  // Key stream, rows in order
  bit [511:0] key_queue [$];
  bit key_busy;
  int key_row;
  int key_beat_in_row;
  int key_rows_allowed;
  int key_rows_started;
  int rows_keys_done;
  int row_blocks [$];
  longint row_first_key [$];
  longint row_last_key [$];

  // Index stream
  bit [47:0] expected_queue [$];
  bit [47:0] captured [$];
  bit capture_mode;
  int rows_done;
  int beats_checked;
  bit idx_held;
  bit [47:0] idx_held_data;
  longint idx_ready_low_cycle;
  longint previous_last_index;
  int largest_latency;
  int measured_rows;
  longint last_progress;

  // Ring
  bit [30:0] ring_model;
  realtime update_time;
  bit [30:0] settings_queue [$];
  bit ring_auto;
  int ring_next;
  bit ring_idle;

  // Row under construction
  selector_row model;
  int row_count;

  // Committed cases
  bit [30:0] case_settings [1024];
  bit [127:0] case_query [65536];
  bit [511:0] case_keys [65536];
  bit [47:0] case_expected [16384];

  // Stop the run with a failure
  task automatic fail(string message);
    if (failed)
      return;
    failed = 1;
    $display("BENCH FAIL at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    $finish;
  endtask

  function automatic string describe(bit [47:0] beat);
    return $sformatf("{row_seq %0d, last %0d, weight %0d, index %0d}", beat[47:33], beat[32], beat[31:10], beat[9:0]);
  endfunction

  function automatic bit [30:0] make_settings(int length, int threshold, int out_shift);
    return {5'(out_shift), 16'(threshold), 10'(length)};
  endfunction

  function automatic string describe_settings(bit [30:0] settings);
    return $sformatf("{row_len %0d, threshold 0x%04h, out_shift %0d}", row_length(settings), settings[25:10], settings[30:26]);
  endfunction

  // Core clock period from +period_ns, 0.833 ns by default
  function automatic real period_from_plusargs();
    real period;

    period = 0.833;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  // Clocks
  initial begin
    real period;

    clk = 0;
    period = period_from_plusargs();
    clk_high_ns = $ceil(period * 500.0) / 1000.0;
    clk_low_ns = period - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    #(1.3);
    forever begin
      #(RING_PERIOD_NS / 2) ring_clk = 1;
      #(RING_PERIOD_NS / 2) ring_clk = 0;
    end
  end

  // Count edges
  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    core_release_edges <= rst_n ? core_release_edges + 1 : 0;
  end

  always @(posedge ring_clk) begin
    ring_release_edges <= ring_rst_n ? ring_release_edges + 1 : 0;
    if (started && ring_release_edges < 3 && (ring_shift || ring_update))
      fail("the bench shifted the ring before the first permitted edge");
  end

  // Port checks that hold in every cycle
  property hold_index;
    @(posedge clk) disable iff (!rst_n || !started)
      (idx_valid && !idx_ready) |=> (idx_valid && $stable(idx_data));
  endproperty

  assert property (hold_index)
    else $error("idx_valid or idx_data changed while idx_ready was low");

  // SRAM enables and clock gates, checked in the SRAM and clock gate models by the checkers of tb/bse_power_checks.sv
  longint power_edge;
  int power_low_edges;
  int power_key_beats;
  int power_key_row;
  int power_key_block;
  int power_rows_ended;
  int power_qry_beats;
  bit power_query_write;
  bit [3:0] power_query_word;
  bit power_query_pair;
  longint power_estimate_due [$];
  bit [7:0] power_estimate_word [$];
  longint power_row_scored [$];
  int power_rows_scored;
  int power_rows_emitted;

  // The checks stay off until the first falling edge sets them, whatever a random start left in the package
  initial begin
    power_edge = 0;
    power_low_edges = 0;
    bse_power::on = 0;
    bse_power::gates_on = 0;
    power_clear();
  end

  task automatic power_clear();
    power_key_beats = 0;
    power_key_row = 0;
    power_key_block = 0;
    power_rows_ended = 0;
    power_qry_beats = 0;
    power_query_write = 0;
    power_estimate_due.delete();
    power_estimate_word.delete();
    power_row_scored.delete();
    power_rows_scored = 0;
    power_rows_emitted = 0;
  endtask

  // Follow the transfers at each edge; a core reset clears everything
  always @(posedge clk) begin
    power_edge++;
    power_query_write = 0;
    if (rst_n !== 1'b1) begin
      power_low_edges++;
      power_clear();
    end
    else begin
      power_low_edges = 0;

      // Each fourth query beat completes a word, written at the next edge
      if (qry_valid && qry_ready === 1'b1) begin
        if (power_qry_beats % 4 == 3) begin
          power_query_write = 1;
          power_query_word = 4'((power_qry_beats / 4) % 16);
          power_query_pair = 1'((power_qry_beats / 64) % 2);
        end
        power_qry_beats++;
      end

      // Each sixteenth key beat completes an estimate, written 8 edges later
      if (key_valid && key_ready === 1'b1) begin
        if (power_key_beats % 16 == 15) begin
          power_estimate_due.push_back(power_edge + 8);
          power_estimate_word.push_back(8'(power_key_block / 4));
          power_key_block++;
          if (power_key_row >= row_blocks.size())
            fail($sformatf("power checks: key block of row %0d, which the bench has not queued", power_key_row));
          else if (power_key_block == row_blocks[power_key_row]) begin
            power_row_scored.push_back(power_edge + 8);
            power_key_row++;
            power_key_block = 0;
            power_rows_ended++;
          end
        end
        power_key_beats++;
      end

      // A row leaves the selection with its last index
      if (idx_valid === 1'b1 && idx_ready && idx_data[32])
        power_rows_emitted++;

      // Forget the writes made at this edge
      while (power_estimate_due.size() > 0 && power_estimate_due[0] <= power_edge) begin
        void'(power_estimate_due.pop_front());
        void'(power_estimate_word.pop_front());
      end
      while (power_row_scored.size() > 0 && power_row_scored[0] <= power_edge) begin
        void'(power_row_scored.pop_front());
        power_rows_scored++;
      end
    end
  end

  // Set what the next edge may access, and stop at the first failure.
  // The first four edges of a core reset are not checked, since the reset reaches the registers through
  // the synchronizer during them; from the fifth on, no SRAM may be enabled.
  always @(negedge clk) begin
    bit [3:0] beat;

    beat = 4'(power_key_beats % 16);
    bse_power::on = started && (power_low_edges == 0 || power_low_edges >= 4);
    bse_power::in_reset = (power_low_edges >= 4);
    bse_power::key_read = (power_low_edges == 0) && (key_ready === 1'b1);
    bse_power::key_read_word = {~beat[3:1], beat[0]};
    bse_power::key_read_pair = 1'(power_rows_ended % 2);
    bse_power::query_write = power_query_write;
    bse_power::query_write_word = power_query_word;
    bse_power::query_write_pair = power_query_pair;
    bse_power::estimate_write = (power_estimate_due.size() > 0 && power_estimate_due[0] == power_edge + 1);
    bse_power::estimate_write_word = (power_estimate_word.size() > 0) ? power_estimate_word[0] : 8'd0;
    bse_power::selecting = (power_rows_scored > power_rows_emitted);
    bse_power::gates_on = started;
    bse_power::scan_enable = scan_en;
    if (bse_power::failures > 0)
      fail(bse_power::first_failure);
  end

  // Fail a run in which the checkers were not bound or saw no access
  task automatic power_summary();
    $display("power checks: %0d query SRAMs (%0d reads, %0d writes), %0d estimate and sorter SRAMs (%0d accesses, %0d estimate writes outside the selection), %0d clock gates (%0d edges)",
             bse_power::query_rams, bse_power::query_reads, bse_power::query_writes, bse_power::estimate_rams,
             bse_power::estimate_accesses, bse_power::estimate_writes_outside, bse_power::gates, bse_power::gate_edges);
    if (bse_power::query_rams != 4 || bse_power::estimate_rams != 4)
      fail("the SRAM checkers do not run in 4 query SRAMs and 4 estimate and sorter SRAMs");
    if (bse_power::query_reads == 0 || bse_power::query_writes == 0 || bse_power::estimate_writes_outside == 0)
      fail("the SRAM checkers saw no access");
    // The clock gate check runs only where the gate cell's model is tb/models/ICGx1_ASAP7_75t_R.v, as in make bench,
    // which fails when this line says it did not run. A simulation that takes the kit's own cell model has no check.
    if (bse_power::gates == 0)
      $display("power checks: clock gate check not run, the clock gate cell model here has no check");
    else if (bse_power::gate_edges == 0)
      fail("the clock gate checkers saw no edge");
    if (bse_power::failures > 0)
      fail(bse_power::first_failure);
  endtask

  // Drive and check the core ports between rising edges
  always @(negedge clk) begin
    if (started) begin
      check_reset_outputs();
      drive_keys();
      drive_queries();
      drive_indices();
      if (cycle - last_progress > STALL_LIMIT_CYCLES && (expected_queue.size() > 0 || key_queue.size() > 0))
        fail($sformatf("no transfer for %0d cycles: %0d key beats and %0d index beats outstanding",
                       STALL_LIMIT_CYCLES, key_queue.size(), expected_queue.size()));
    end
  end

  task automatic check_reset_outputs();
    // Check for unknown control outputs
    if (rst_n && core_release_edges > 0 && $isunknown({key_ready, qry_ready, idx_valid}))
      fail($sformatf("unknown control output after reset: key_ready %b qry_ready %b idx_valid %b", key_ready, qry_ready, idx_valid));
    if (ring_rst_n && ring_release_edges > 0 && $isunknown(ring_out))
      fail("ring_out is unknown after the ring reset");
    if (idx_valid && $isunknown(idx_data))
      fail("idx_data is unknown while idx_valid is high");

    // Check that no port accepts a transfer in reset
    if (!rst_n && core_reset_edges >= 3 && (key_ready || qry_ready || idx_valid))
      fail($sformatf("core reset asserted for %0d cycles, but key_ready %b qry_ready %b idx_valid %b",
                     core_reset_edges, key_ready, qry_ready, idx_valid));

    // Check that no stale index leaves after a core reset
    if (rst_n && idx_valid === 1'b1 && rows_keys_done == 0)
      fail($sformatf("idx_valid with %s before any row since the core reset", describe(idx_data)));
  endtask

  task automatic drive_keys();
    bit first_beat;

    if (!key_busy) begin
      key_valid = 0;
      for (int word = 0; word < 16; word++)
        key_data[32 * word +: 32] = $urandom;
      if (key_queue.size() > 0 && (key_beat_in_row > 0 || key_row < key_rows_allowed) && $urandom_range(99) < key_percent) begin
        key_valid = 1;
        key_data = key_queue[0];
        key_busy = 1;
      end
    end

    // Accepted at the next rising edge
    if (key_valid && key_ready === 1'b1) begin
      first_beat = (key_beat_in_row == 0);
      if (first_beat) begin
        if (qry_accepted < 64 * (key_row + 1))
          fail($sformatf("row %0d started with %0d of its 64 query beats loaded", key_row, qry_accepted - 64 * key_row));
        row_first_key[key_row] = cycle + 1;
        key_rows_started = key_row + 1;
      end
      key_queue.pop_front();
      key_busy = 0;
      key_beat_in_row++;
      last_progress = cycle;
      if (key_beat_in_row == 16 * row_blocks[key_row]) begin
        row_last_key[key_row] = cycle + 1;
        key_row++;
        key_beat_in_row = 0;
        rows_keys_done++;
      end
    end
  endtask

  task automatic drive_queries();
    if (!qry_busy) begin
      qry_valid = 0;
      qry_data = {$urandom, $urandom, $urandom, $urandom};
      if (qry_queue.size() > 0 && $urandom_range(99) < qry_percent) begin
        qry_valid = 1;
        qry_data = qry_queue[0];
        qry_busy = 1;
      end
    end

    // Accepted at the next rising edge
    if (qry_valid && qry_ready === 1'b1) begin
      qry_queue.pop_front();
      qry_busy = 0;
      qry_accepted++;
      last_progress = cycle;
    end
  endtask

  task automatic drive_indices();
    bit [47:0] expected;
    int row;
    int latency;

    idx_ready = ($urandom_range(99) < idx_percent);
    if (!idx_ready)
      idx_ready_low_cycle = cycle + 1;

    // Check that a held beat stays
    if (idx_held && rst_n && core_reset_edges == 0 && (idx_valid !== 1'b1 || idx_data !== idx_held_data))
      fail($sformatf("index beat %s withdrawn or changed while idx_ready was low", describe(idx_held_data)));
    idx_held = rst_n && idx_valid === 1'b1 && !idx_ready;
    idx_held_data = idx_data;

    if (!(idx_valid === 1'b1 && idx_ready))
      return;

    // Compare the accepted beat
    last_progress = cycle;
    beats_checked++;
    if (capture_mode)
      captured.push_back(idx_data);
    else if (expected_queue.size() == 0)
      fail($sformatf("index beat %s with none expected", describe(idx_data)));
    else begin
      expected = expected_queue.pop_front();
      if (idx_data !== expected)
        fail($sformatf("index beat %0d: expected %s, seen %s", beats_checked, describe(expected), describe(idx_data)));
    end
    if (!idx_data[32])
      return;

    // Measure the latency of a row whose selection was free
    row = rows_done;
    rows_done++;
    if (row < row_last_key.size() && row_last_key[row] > 0) begin
      latency = int'(cycle + 1 - row_last_key[row]);
      if (idx_ready_low_cycle <= row_last_key[row] && previous_last_index <= row_last_key[row]) begin
        measured_rows++;
        if (latency > largest_latency)
          largest_latency = latency;
        if (latency > LATENCY_BOUND_CYCLES)
          fail($sformatf("row %0d: last index %0d cycles after the last key beat, over %0d", row, latency, LATENCY_BOUND_CYCLES));
      end
    end
    previous_last_index = cycle + 1;
  endtask

  // Forget every row after a core reset
  task automatic flush();
    qry_queue.delete();
    key_queue.delete();
    expected_queue.delete();
    captured.delete();
    settings_queue.delete();
    row_blocks.delete();
    row_first_key.delete();
    row_last_key.delete();
    qry_busy = 0;
    key_busy = 0;
    qry_valid = 0;
    key_valid = 0;
    qry_accepted = 0;
    key_row = 0;
    key_beat_in_row = 0;
    key_rows_allowed = 0;
    key_rows_started = 0;
    rows_keys_done = 0;
    rows_done = 0;
    row_count = 0;
    ring_next = 0;
    previous_last_index = 0;
    idx_held = 0;
  endtask

  // Ring access on the falling edges of ring_clk
  task automatic ring_shift_bits(bit [30:0] word, int count);
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      if (ring_out !== ring_model[0])
        fail($sformatf("ring_out %b before shift %0d, expected %b of 0x%08h", ring_out, bit_index, ring_model[0], ring_model));
      ring_shift = 1;
      ring_in = word[bit_index];
      @(posedge ring_clk);
      ring_model = {word[bit_index], ring_model[30:1]};
      @(negedge ring_clk);
    end
    ring_shift = 0;
    ring_in = 0;
  endtask

  task automatic ring_write(bit [30:0] word);
    ring_shift_bits(word, 31);
    ring_update = 1;
    @(posedge ring_clk);
    update_time = $realtime;
    @(negedge ring_clk);
    ring_update = 0;
  endtask

  // Update, then shift two more bits and update again while the first transfer is pending
  task automatic ring_write_pending(bit [30:0] word);
    ring_shift_bits({word[28:0], 2'b10}, 31);
    ring_update = 1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_update = 0;
    ring_shift_bits(31'({word[30], word[29]}), 2);
    ring_update = 1;
    @(posedge ring_clk);
    update_time = $realtime;
    @(negedge ring_clk);
    ring_update = 0;
  endtask

  // Wait for the first permitted ring edge after a ring reset
  task automatic ring_wait_permitted();
    @(negedge ring_clk);
    while (ring_release_edges < 3)
      @(negedge ring_clk);
  endtask

  // Wait the worst-case landing bound after the last update
  task automatic wait_landing();
    if (update_time + 10 * RING_PERIOD_NS > $realtime)
      #(update_time + 10 * RING_PERIOD_NS - $realtime);
    repeat (8) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic write_settings(bit [30:0] word);
    ring_wait_permitted();
    ring_write(word);
    wait_landing();
  endtask

  // Load each row's settings once the row before it has started
  initial begin
    ring_idle = 1;
    forever begin
      while (!(ring_auto && ring_next < settings_queue.size() && (ring_next == 0 || key_rows_started >= ring_next)))
        @(negedge clk);
      ring_idle = 0;
      write_settings(settings_queue[ring_next]);
      ring_next++;
      key_rows_allowed = ring_next;
      ring_idle = 1;
    end
  end

  // Queue the row under construction
  task automatic push_row(bit [30:0] settings);
    model.select(settings, row_count);
    if (model.beats.size() == 0)
      fail("the model selected no index");
    foreach (model.beats[k])
      expected_queue.push_back(model.beats[k]);
    foreach (model.query[k])
      qry_queue.push_back(model.query[k]);
    foreach (model.keys[k])
      key_queue.push_back(model.keys[k]);
    settings_queue.push_back(settings);
    row_blocks.push_back(row_length(settings));
    row_first_key.push_back(0);
    row_last_key.push_back(0);
    row_count++;
  endtask

  task automatic add_row(bit [30:0] settings, int query_profile, int key_profile, int tie_percent);
    model.make(row_length(settings), query_profile, key_profile, tie_percent);
    push_row(settings);
  endtask

  // Wait until every queued row has left the index port
  task automatic wait_rows(int rows, string what);
    while (rows_done < rows)
      @(negedge clk);
    if (expected_queue.size() != 0)
      fail($sformatf("%s: %0d index beats still expected", what, expected_queue.size()));
    if (what.len() > 0)
      $display("%s: %0d rows checked, %0d index beats in all, cycle %0d", what, rows, beats_checked, cycle);
  endtask

  // Core reset of the given length; the bench forgets its rows in it
  task automatic core_reset(real length_ns);
    realtime start;

    start = $realtime;
    rst_n = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    flush();
    if (start + length_ns > $realtime)
      #(start + length_ns - $realtime);
    rst_n = 1;
  endtask

  task automatic ring_reset(real length_ns);
    ring_rst_n = 0;
    ring_model = DEFAULT_SETTINGS;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  // Sustained full-rate traffic of full rows
  task automatic test_workload();
    int rows;
    longint span;
    longint longest_span;
    longint period;
    longint longest_period;

    rows = 3;
    for (int row = 0; row < rows; row++)
      add_row(make_settings(0, 16'hE666 - 16'h1000 * row, 6 + row), 0, 0, 2);
    ring_auto = 1;
    wait_rows(rows, "workload");

    // Row period: first key beat of a full row to the first key beat of the next full row
    longest_period = 0;
    for (int row = 1; row < rows; row++) begin
      period = row_first_key[row] - row_first_key[row - 1];
      if (period > longest_period)
        longest_period = period;
    end
    if (longest_period > 16 * 1024)
      fail($sformatf("a full row's period was %0d cycles, over 16384", longest_period));

    // Throughput over each full row
    longest_span = 0;
    for (int row = 0; row < rows; row++) begin
      span = row_last_key[row] - row_first_key[row] + 1;
      if (span > longest_span)
        longest_span = span;
    end
    if (longest_span > 16 * 1024)
      fail($sformatf("a full row took %0d cycles, over 16384", longest_span));
    if (measured_rows == 0)
      fail("no row's latency was measured");
    if (longest_span % 1024 == 0)
      $display("FIGURE cycles_per_estimate %0d", longest_span / 1024);
    else
      $display("FIGURE cycles_per_estimate %0.3f", real'(longest_span) / 1024.0);
    $display("FIGURE row_period_cycles %0d", longest_period);
    $display("FIGURE row_latency_cycles %0d", largest_latency);
  endtask

  // Replay the committed cases
  task automatic test_cases();
    int index_file;
    string line;
    string name;
    int rows;
    int blocks;
    int query_beats;
    int key_beats_total;
    int expected_beats;
    int cases;
    int key_base;
    int expected_base;
    bit [30:0] settings;
    string cases_dir;

    // The cases' folder: +cases=FOLDER, else tests/cases
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    index_file = $fopen({cases_dir, "/index.txt"}, "r");
    if (index_file == 0)
      fail({cases_dir, "/index.txt cannot be read"});
    cases = 0;
    idx_percent = 80;
    while ($fgets(line, index_file)) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%s %d %d %d %d %d", name, rows, blocks, query_beats, key_beats_total, expected_beats) != 6)
        fail({"unreadable line in ", cases_dir, "/index.txt: ", line});
      if (query_beats != 64 * rows || key_beats_total != 16 * blocks || rows > 1024 || key_beats_total > 65536 || expected_beats > 16384)
        fail({"inconsistent sizes in ", cases_dir, "/index.txt: ", line});

      // Start each case from a core reset
      if (cases > 0)
        core_reset(core_reset_ns);
      $readmemh({cases_dir, "/", name, ".cfg.hex"}, case_settings, 0, rows - 1);
      $readmemh({cases_dir, "/", name, ".qry.hex"}, case_query, 0, query_beats - 1);
      $readmemh({cases_dir, "/", name, ".key.hex"}, case_keys, 0, key_beats_total - 1);
      $readmemh({cases_dir, "/", name, ".exp.hex"}, case_expected, 0, expected_beats - 1);

      // Queue each row and compare the model with the case
      key_base = 0;
      expected_base = 0;
      for (int row = 0; row < rows; row++) begin
        settings = case_settings[row];
        if (key_base + 16 * row_length(settings) > key_beats_total)
          fail($sformatf("case %s row %0d runs past the key file", name, row));
        for (int beat = 0; beat < 64; beat++)
          model.query[beat] = case_query[64 * row + beat];
        model.keys = new[16 * row_length(settings)];
        foreach (model.keys[k])
          model.keys[k] = case_keys[key_base + k];
        key_base += 16 * row_length(settings);
        push_row(settings);
        foreach (model.beats[k])
          if (expected_base + k >= expected_beats || model.beats[k] !== case_expected[expected_base + k])
            fail($sformatf("case %s row %0d beat %0d: the bench's model gives %s, the case file %s", name, row, k,
                           describe(model.beats[k]), describe(case_expected[expected_base + k])));
        expected_base += model.beats.size();
      end
      if (key_base != key_beats_total || expected_base != expected_beats)
        fail($sformatf("case %s: %0d key beats and %0d index beats used of %0d and %0d", name, key_base, expected_base,
                       key_beats_total, expected_beats));
      ring_auto = 1;
      wait_rows(rows, {"case ", name});
      wait (ring_idle);
      cases++;
    end
    $fclose(index_file);
    if (cases == 0)
      fail({cases_dir, "/index.txt lists no case"});
  endtask

  // Random valid and ready on every port, short rows, settings changed every row
  task automatic test_random();
    int rows;
    int length;
    int threshold;

    rows = 40;
    void'($value$plusargs("rows=%d", rows));
    for (int row = 0; row < rows; row++) begin
      case ($urandom_range(9))
        0, 1: length = 1;
        2, 3: length = $urandom_range(8, 2);
        4: length = $urandom_range(300, 41);
        default: length = $urandom_range(40, 2);
      endcase
      case ($urandom_range(3))
        0: threshold = 0;
        1: threshold = 16'hFFFF;
        default: threshold = $urandom_range(16'hFFFF);
      endcase
      add_row(make_settings(length, threshold, $urandom_range(20)), $urandom_range(5), 7, 10);
    end
    ring_auto = 1;
    for (int phase = 0; rows_done < rows; phase++) begin
      key_percent = $urandom_range(100, 20);
      qry_percent = $urandom_range(100, 10);
      idx_percent = $urandom_range(100, 10);
      repeat (2000) begin
        @(negedge clk);
        if (rows_done == rows)
          break;
      end
    end
    wait_rows(rows, "random rows");
  endtask

  // Core reset alone in mid-traffic, then sparse queries
  task automatic test_core_reset();
    bit [30:0] first;
    bit [30:0] second;
    realtime edge_time;
    longint release_cycle;

    first = make_settings(40, 16'hFFFF, 3);
    second = make_settings(5, 16'h8000, 1);
    write_settings(first);
    add_row(first, 0, 0, 0);
    add_row(first, 0, 0, 0);
    key_rows_allowed = 2;

    // Hold an index beat while the next row streams in
    wait (rows_keys_done == 1);
    idx_percent = 0;
    wait (idx_valid === 1'b1 && key_beat_in_row > 4);
    repeat (3) @(negedge clk);
    if (!(idx_valid === 1'b1 && key_beat_in_row > 0))
      fail("no index beat held with a row in progress before the core reset");
    $display("core reset with an index beat held and row 1 at key beat %0d", key_beat_in_row);

    // Update the ring so that the new value reaches latest inside the reset
    @(negedge ring_clk);
    edge_time = $realtime + 31 * RING_PERIOD_NS + RING_PERIOD_NS / 2;
    fork
      ring_write(second);
      begin
        #(edge_time - 20.0 - $realtime);
        core_reset(core_reset_ns);
      end
    join

    // Rows after the reset use the ring's value, with valid high from the start
    release_cycle = cycle;
    idx_percent = 50;
    for (int row = 0; row < 3; row++)
      add_row(second, 1, 1, 10);
    key_rows_allowed = 3;
    wait (key_rows_started == 1);
    $display("first key beat after the reset accepted %0d cycles after the release", row_first_key[0] - release_cycle);
    wait_rows(3, "core reset in mid-traffic");

    // Sparse queries with key_valid high from the reset
    core_reset(core_reset_ns);
    qry_percent = 25;
    idx_percent = 100;
    for (int row = 0; row < 3; row++)
      add_row(second, 2, 7, 0);
    key_rows_allowed = 3;
    while (qry_accepted < 64) begin
      @(negedge clk);
      if (key_ready === 1'b1)
        fail($sformatf("key_ready high with %0d of 64 query beats loaded", qry_accepted));
    end
    wait_rows(3, "sparse queries");

    // Both resets, the ring released long after the core: no row may start before the settings land
    ring_rst_n = 0;
    ring_model = DEFAULT_SETTINGS;
    core_reset(core_reset_ns);
    add_row(DEFAULT_SETTINGS, 0, 0, 2);
    key_rows_allowed = 1;
    repeat (100) begin
      @(negedge ring_clk);
      if (key_ready === 1'b1)
        fail("key_ready high while the ring is in reset and no settings have landed");
    end
    if (qry_accepted != 64)
      fail($sformatf("only %0d query beats taken while the ring was in reset", qry_accepted));
    ring_rst_n = 1;
    wait_rows(1, "ring released after the core, first row on the default settings");
  endtask

  // Ring reset alone in mid-traffic
  task automatic test_ring_reset();
    bit [30:0] settings [5];

    settings[0] = make_settings(40, 16'hC000, 4);
    settings[1] = make_settings(8, 16'h4000, 2);
    settings[2] = make_settings(24, 16'hF000, 5);
    settings[3] = make_settings(12, 16'h2000, 0);
    settings[4] = make_settings(20, 16'hB000, 3);
    write_settings(settings[0]);
    add_row(settings[0], 0, 0, 5);
    key_rows_allowed = 1;

    // Reset in the middle of a shift
    wait (key_rows_started == 1);
    @(negedge ring_clk);
    ring_shift_bits(settings[1], 15);
    ring_reset(4 * RING_PERIOD_NS);
    $display("ring reset after 15 of 31 bits, during row 0");

    // Write at the first permitted edge; the shift register reads back as the default
    add_row(settings[1], 1, 1, 5);
    write_settings(settings[1]);
    key_rows_allowed = 2;

    // Reset just after a transfer starts; it completes
    add_row(settings[2], 0, 7, 5);
    wait (key_rows_started == 2);
    @(negedge ring_clk);
    ring_write(settings[2]);
    @(posedge ring_clk);
    #(2.0);
    ring_reset(4 * RING_PERIOD_NS);
    wait_landing();
    key_rows_allowed = 3;
    $display("ring reset during the transfer of %s", describe_settings(settings[2]));

    // Reset with the ring idle; the core keeps its settings
    add_row(settings[2], 1, 0, 5);
    wait (key_rows_started == 3);
    ring_reset(4 * RING_PERIOD_NS);
    key_rows_allowed = 4;

    // Bits written after the reset are all kept
    add_row(settings[3], 0, 0, 5);
    wait (key_rows_started == 4);
    write_settings(settings[3]);
    key_rows_allowed = 5;

    // A second update while the first is in transfer; the second value lands
    add_row(settings[4], 1, 7, 5);
    wait (key_rows_started == 5);
    ring_wait_permitted();
    ring_write_pending(settings[4]);
    wait_landing();
    key_rows_allowed = 6;
    wait_rows(6, "ring reset in mid-traffic, then an update during a transfer");
    ring_wait_permitted();
    ring_shift_bits(settings[0], 31);
  endtask

  // Captured beats equal the model's
  function automatic bit captured_match();
    if (captured.size() != model.beats.size())
      return 0;
    foreach (model.beats[k])
      if (captured[k] !== model.beats[k])
        return 0;
    return 1;
  endfunction

  // One core reset (kind 0), ring reset (1) or both (2), at an offset from an update edge
  task automatic reset_in_transfer(int kind, real offset_ns, bit ring_first, bit [30:0] previous, bit [30:0] next,
                                   output bit [30:0] taken);
    realtime edge_time;
    bit matched;

    // Write the new value, and reset at an offset from its update edge
    @(negedge ring_clk);
    edge_time = $realtime + 31 * RING_PERIOD_NS + RING_PERIOD_NS / 2;
    fork
      ring_write(next);
      begin
        #(edge_time + offset_ns - $realtime);
        if (kind != 0)
          ring_rst_n = 0;
        if (kind != 1)
          rst_n = 0;
        case (kind)
          0: #(core_reset_ns);
          1: #(ring_reset_ns);
          default:
            if (ring_first) begin
              #(ring_reset_ns);
              ring_rst_n = 1;
              #(core_reset_ns - ring_reset_ns);
            end
            else begin
              #(core_reset_ns);
              rst_n = 1;
              #(RING_PERIOD_NS);
            end
        endcase
        rst_n = 1;
        ring_rst_n = 1;
      end
    join
    if (kind != 0)
      ring_model = DEFAULT_SETTINGS;
    if (kind != 1) begin
      @(negedge clk);
      flush();
    end

    // After both resets, write again at the first permitted edge
    if (kind == 2)
      write_settings(previous);
    if (kind == 1) begin
      ring_wait_permitted();
      wait_landing();
    end

    // One short row
    model.make(4, 0, 0, 0);
    if (kind != 1) begin
      taken = (kind == 0) ? next : previous;
      push_row(taken);
      key_rows_allowed = row_count;
      wait_rows(row_count, "");
      return;
    end

    // A ring reset alone leaves the new value or the previous one
    capture_mode = 1;
    push_row(next);
    expected_queue.delete();
    key_rows_allowed = row_count;
    wait (rows_done == row_count);
    capture_mode = 0;
    taken = next;
    matched = captured_match();
    if (!matched) begin
      model.select(previous, row_count - 1);
      taken = previous;
      matched = captured_match();
    end
    if (!matched) begin
      foreach (captured[k])
        $display("  seen %s", describe(captured[k]));
      fail($sformatf("after a ring reset %0.3f ns from the update edge, the row used neither %s nor %s", offset_ns,
                     describe_settings(previous), describe_settings(next)));
    end
    captured.delete();
  endtask

  // Resets at their minimum length in every cycle of a transfer
  task automatic test_min_reset();
    bit [30:0] values [2];
    bit [30:0] current;
    bit [30:0] taken;
    int steps;
    string kinds [3];
    bit [30:0] late [3];

    values[0] = make_settings(4, 16'h3000, 2);
    values[1] = make_settings(4, 16'hF000, 5);
    kinds[0] = "core reset";
    kinds[1] = "ring reset";
    kinds[2] = "both resets";
    write_settings(values[0]);
    current = values[0];
    for (int kind = 0; kind < 3; kind++) begin
      steps = (kind == 0) ? 72 : 48;
      for (int step = 0; step < steps; step++) begin
        reset_in_transfer(kind, 0.2 + step * ((kind == 0) ? clk_period_ns + 0.05 : 1.25), step[0], current,
                          (current == values[0]) ? values[1] : values[0], taken);
        current = taken;
      end
      $display("%s stepped through the transfer at %0d offsets", kinds[kind], steps);
    end

    // Updates during a long core reset, then shifting on
    late[0] = make_settings(3, 16'h9000, 1);
    late[1] = make_settings(7, 16'hA000, 3);
    late[2] = make_settings(9, 16'h1234, 6);
    @(negedge ring_clk);
    ring_write(late[0]);
    rst_n = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    flush();
    @(negedge ring_clk);
    ring_write(late[1]);
    ring_shift_bits(late[2], 31);
    #(200 * RING_PERIOD_NS - 62 * RING_PERIOD_NS);
    rst_n = 1;
    add_row(late[1], 0, 0, 0);
    key_rows_allowed = 1;
    wait_rows(1, "updates during a long core reset");
    @(negedge ring_clk);
    ring_shift_bits(late[0], 31);
  endtask

  // Back-to-back rows with out_shift and row_len changed every row
  task automatic test_back_to_back();
    int rows;
    bit [30:0] settings;

    rows = 6;
    for (int row = 0; row < rows; row++) begin
      settings = make_settings($urandom_range(72, 40), $urandom_range(16'hFFFF), $urandom_range(20));
      model.make(row_length(settings), $urandom_range(1), 7, 5);
      model.last_block_largest(settings);
      push_row(settings);
    end
    ring_auto = 1;
    wait_rows(rows, "back-to-back rows");

    // Allow no idle cycle between rows: each row's first key beat is taken in the cycle after the last beat of the row before
    for (int row = 1; row < rows; row++) begin
      $display("row %0d: first key beat %0d cycles after the last of row %0d", row, row_first_key[row] - row_last_key[row - 1], row - 1);
      if (row_first_key[row] != row_last_key[row - 1] + 1)
        fail($sformatf("row %0d started %0d cycles after row %0d ended", row, row_first_key[row] - row_last_key[row - 1], row - 1));
    end
  endtask

  // A long row, then short rows with other thresholds
  task automatic test_long_short();
    add_row(make_settings(0, 16'hC000, 6), 0, 0, 2);
    add_row(make_settings(16, 16'h0000, 2), 0, 0, 5);
    add_row(make_settings(16, 16'hFFFF, 5), 1, 1, 5);
    add_row(make_settings(16, 16'h8000, 0), 0, 7, 5);
    add_row(make_settings(16, 16'h0001, 9), 0, 0, 20);
    ring_auto = 1;
    wait (rows_keys_done == 3);
    $display("rows 1 and 2 scored by cycle %0d, during the selection of row 0", cycle);
    if (rows_done != 0)
      fail("the long row's selection ended before two short rows were scored");
    wait_rows(5, "long row then short rows");
  endtask

  // A row on each side of every padding boundary (8 * 2^p records), settings changed every row
  task automatic test_row_lengths();
    int lengths [$];
    int threshold;

    for (int length = 1; length <= 33; length++)
      lengths.push_back(length);
    for (int size = 64; size <= 512; size *= 2)
      for (int length = size - 1; length <= size + 1; length++)
        lengths.push_back(length);
    foreach (lengths[row]) begin
      threshold = (row % 3 == 0) ? 16'hFFFF : $urandom_range(16'hFFFF);
      add_row(make_settings(lengths[row], threshold, $urandom_range(12, 4)), 0, 0, 5);
    end
    idx_percent = 90;
    ring_auto = 1;
    wait_rows(lengths.size(), "rows at every padding boundary");
  endtask

  // Run the selected test
  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    clk_period_ns = period_from_plusargs();
    core_reset_ns = (5 * RING_PERIOD_NS > 16 * clk_period_ns) ? 5 * RING_PERIOD_NS : 16 * clk_period_ns;
    ring_reset_ns = 4 * RING_PERIOD_NS;
    void'($urandom(seed));
    model = new();

    // Clear the bench's state
    cycle = 0;
    core_reset_edges = 0;
    core_release_edges = 0;
    ring_release_edges = 0;
    started = 0;
    failed = 0;
    capture_mode = 0;
    ring_auto = 0;
    beats_checked = 0;
    largest_latency = 0;
    measured_rows = 0;
    last_progress = 0;
    idx_ready_low_cycle = 0;
    update_time = 0;

    // Quiet ports, both resets at their minimum length
    rst_n = 0;
    ring_rst_n = 0;
    key_valid = 0;
    key_data = 0;
    qry_valid = 0;
    qry_data = 0;
    idx_ready = 0;
    ring_shift = 0;
    ring_update = 0;
    ring_in = 0;
    scan_en = 0;
    scan_in = 0;
    scan_ring_in = 0;
    key_percent = 100;
    qry_percent = 100;
    idx_percent = 100;
    ring_model = DEFAULT_SETTINGS;
    flush();
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.1f ns", test_name, seed, clk_period_ns, RING_PERIOD_NS);
    fork
      begin
        #(ring_reset_ns);
        ring_rst_n = 1;
      end
      begin
        #(core_reset_ns);
        rst_n = 1;
      end
    join
    started = 1;

    case (test_name)
      "workload": test_workload();
      "cases": test_cases();
      "random": test_random();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "min_reset": test_min_reset();
      "back_to_back": test_back_to_back();
      "long_short": test_long_short();
      "row_lengths": test_row_lengths();
      default: fail({"unknown test ", test_name});
    endcase

    // Nothing may be left over
    repeat (100) @(negedge clk);
    if (idx_valid !== 1'b0 || expected_queue.size() != 0 || key_queue.size() != 0)
      fail($sformatf("left over: idx_valid %b, %0d index beats expected, %0d key beats queued", idx_valid, expected_queue.size(), key_queue.size()));
    $display("%0d index beats checked in %0d cycles", beats_checked, cycle);
    power_summary();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

  // Stop a run that never ends
  initial begin
    #(3_000_000.0);
    fail("watchdog: the run took over 3 ms of simulated time");
  end

endmodule
