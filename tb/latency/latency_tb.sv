// Estimate and selection latency bench

`timescale 1ns/1ps

module latency_tb;

  import bse_tb_model::*;

  localparam real CLK_PERIOD_NS = 0.833;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 1.3;
  localparam int ROW_LIMIT_CYCLES = 60000;
  localparam int REPORTED_ERRORS = 5;
  localparam real WATCHDOG_NS = 400000.0;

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

  // Lane count of the RTL run; a netlist has its own
`ifdef BSE_LANES
  bse #(.LANES(`BSE_LANES)) dut (
`else
  bse dut (
`endif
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

  // Estimate SRAM pins
  wire [1:0] ram_write;
  wire [7:0] ram_address [2];

`ifdef RTL_HIERARCHY
  assign ram_write[0] = dut.u_estore.u_sram_e0.u_ram.ce_in & dut.u_estore.u_sram_e0.u_ram.we_in;
  assign ram_write[1] = dut.u_estore.u_sram_e1.u_ram.ce_in & dut.u_estore.u_sram_e1.u_ram.we_in;
  assign ram_address[0] = dut.u_estore.u_sram_e0.u_ram.addr_in;
  assign ram_address[1] = dut.u_estore.u_sram_e1.u_ram.addr_in;
`else
  assign ram_write[0] = dut.\u_estore.u_sram_e0.u_ram .ce_in & dut.\u_estore.u_sram_e0.u_ram .we_in;
  assign ram_write[1] = dut.\u_estore.u_sram_e1.u_ram .ce_in & dut.\u_estore.u_sram_e1.u_ram .we_in;
  assign ram_address[0] = dut.\u_estore.u_sram_e0.u_ram .addr_in;
  assign ram_address[1] = dut.\u_estore.u_sram_e1.u_ram .addr_in;
`endif

  // Edge count and measurements
  longint cycle;
  int errors;
  int row;
  int row_blocks;
  int key_beats;
  int writes;
  longint last_beat_edge [$];
  longint last_write_edge;
  int estimate_latency_low;
  int estimate_latency_high;
  int worst_estimate_latency;
  int worst_selection_latency;
  int selection_latency;
  longint first_accept_edge;
  longint last_accept_edge;
  int cycles_per_estimate;
  int full_row_cycles_per_estimate;
  bit [47:0] expected_beats [$];
  int index_beats;
  int row_index_beats;
  bit row_done;
  bit measuring;
  selector_row model;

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

  always @(posedge clk)
    cycle <= cycle + 1;

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    $error("latency: no end after %0.0f ns, in row %0d", WATCHDOG_NS, row);
    $display("LATENCY FAIL");
    $finish;
  end

  // Report a protocol or data error
  task automatic error(string what);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $display("latency: cycle %0d: %s", cycle, what);
  endtask

  // Watch the ports and SRAM pins between rising edges
  // A transfer or write seen at a falling edge happens at the next rising edge, number cycle + 1.
  always @(negedge clk)
    if (measuring)
      watch();

  task automatic watch();
    int latency;
    int buffer;
    bit [47:0] expected;

    // First and last key beat of the row, last key beat of each block
    if (key_valid === 1'b1 && key_ready === 1'b1) begin
      if (key_beats == 0)
        first_accept_edge = cycle + 1;
      last_accept_edge = cycle + 1;
      if (key_beats % 16 == 15)
        last_beat_edge.push_back(cycle + 1);
    end

    // Estimate writes, in block order, into the row's buffer
    buffer = row % 2;
    if ($isunknown(ram_write))
      error($sformatf("estimate SRAM write enables unknown: %b", ram_write));
    else if (ram_write[1 - buffer])
      error($sformatf("write into estimate SRAM %0d during row %0d", 1 - buffer, row));
    else if (ram_write[buffer]) begin
      if (last_beat_edge.size() == 0)
        error("estimate write before the last key beat of its block");
      else begin
        latency = int'(cycle + 1 - last_beat_edge.pop_front());
        if (ram_address[buffer] !== 8'(writes / 4))
          error($sformatf("estimate %0d written at word %0d", writes, ram_address[buffer]));
        if (latency < estimate_latency_low)
          estimate_latency_low = latency;
        if (latency > estimate_latency_high)
          estimate_latency_high = latency;
        writes++;
        last_write_edge = cycle + 1;
      end
    end

    // Index beats, compared with the model
    if (idx_valid === 1'b1 && idx_ready === 1'b1) begin
      index_beats++;
      row_index_beats++;
      if (expected_beats.size() == 0)
        error($sformatf("index beat %h with none expected", idx_data));
      else begin
        expected = expected_beats.pop_front();
        if (idx_data !== expected)
          error($sformatf("index beat %0d: expected %h, seen %h", index_beats, expected, idx_data));
      end
      if (idx_data[32] === 1'b1) begin
        if (writes != row_blocks)
          error($sformatf("last index after %0d of %0d estimate writes", writes, row_blocks));
        selection_latency = int'(cycle + 1 - last_write_edge);
        row_done = 1;
      end
    end
  endtask

  // Count accepted key beats at the rising edge
  always @(posedge clk)
    if (key_valid === 1'b1 && key_ready === 1'b1)
      key_beats <= key_beats + 1;

  // Shift a settings word into the ring, update and wait out the landing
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
    #(10 * RING_PERIOD_NS);
    repeat (8) @(negedge clk);
  endtask

  // Stream the row's query summary, then its key beats at full rate
  task automatic send_query();
    for (int beat = 0; beat < 64; beat++) begin
      qry_valid = 1;
      qry_data = model.query[beat];
      @(posedge clk);
      while (qry_ready !== 1'b1)
        @(posedge clk);
      @(negedge clk);
    end
    qry_valid = 0;
  endtask

  task automatic send_keys();
    for (int beat = 0; beat < model.keys.size(); beat++) begin
      key_valid = 1;
      key_data = model.keys[beat];
      @(posedge clk);
      while (key_ready !== 1'b1)
        @(posedge clk);
      @(negedge clk);
    end
    key_valid = 0;
  endtask

  // One row, alone in the design, with idx_ready high
  // A row that must keep every index fails when the model or the port sends fewer.
  task automatic run_row(int blocks, bit [15:0] threshold, bit [4:0] out_shift, int tie_percent, bit keeps_every_index);
    bit [30:0] settings;
    longint start;

    settings = {out_shift, threshold, 10'(blocks % 1024)};
    model.make(blocks, 0, 0, tie_percent);
    model.select(settings, row);
    if (keeps_every_index && model.beats.size() != blocks)
      error($sformatf("row %0d: the model keeps %0d of %0d indices, not every one", row, model.beats.size(), blocks));
    foreach (model.beats[k])
      expected_beats.push_back(model.beats[k]);
    row_blocks = blocks;
    writes = 0;
    key_beats = 0;
    row_index_beats = 0;
    row_done = 0;
    selection_latency = 0;
    estimate_latency_low = 1 << 30;
    estimate_latency_high = 0;
    write_settings(settings);
    start = cycle;
    fork
      send_query();
      send_keys();
    join
    while (!row_done && cycle - start < ROW_LIMIT_CYCLES)
      @(negedge clk);
    if (!row_done)
      error($sformatf("row %0d: no last index within %0d cycles", row, ROW_LIMIT_CYCLES));
    if (writes != blocks)
      error($sformatf("row %0d: %0d of %0d estimates written", row, writes, blocks));
    if (writes == 0)
      estimate_latency_low = 0;
    if (expected_beats.size() != 0)
      error($sformatf("row %0d: %0d index beats missing", row, expected_beats.size()));
    if (keeps_every_index && row_index_beats != blocks)
      error($sformatf("row %0d: %0d of %0d indices sent, not every one", row, row_index_beats, blocks));

    // Key rate over the row: 16 beats an estimate
    cycles_per_estimate = int'(16 * (last_accept_edge - first_accept_edge) / (16 * blocks - 1));
    if (blocks == 1024 && cycles_per_estimate > full_row_cycles_per_estimate)
      full_row_cycles_per_estimate = cycles_per_estimate;

    // Report the case in a fixed form for the script
    $display("latency: row %0d: %0d blocks, threshold %04h, %0d estimates written %0d to %0d cycles after their last key beat, ",
             row, blocks, threshold, writes, estimate_latency_low, estimate_latency_high,
             "%0d index beats, the last %0d cycles after the last estimate", row_index_beats, selection_latency);
    $display("CASE row %0d blocks %0d threshold %04h indices %0d estimate_low %0d estimate_high %0d selection %0d cycles_per_estimate %0d",
             row, blocks, threshold, row_index_beats, estimate_latency_low, estimate_latency_high, selection_latency,
             cycles_per_estimate);
    if (estimate_latency_high > worst_estimate_latency)
      worst_estimate_latency = estimate_latency_high;
    if (selection_latency > worst_selection_latency)
      worst_selection_latency = selection_latency;
    row++;
  endtask

  initial begin
    cycle = 0;
    measuring = 0;
    errors = 0;
    row = 0;
    index_beats = 0;
    worst_estimate_latency = 0;
    worst_selection_latency = 0;
    full_row_cycles_per_estimate = 0;
    model = new();

    // Reset, scan held off
    scan_en = 0;
    scan_in = '0;
    scan_ring_in = 0;
    key_valid = 0;
    key_data = '0;
    qry_valid = 0;
    qry_data = '0;
    idx_ready = 1;
    ring_shift = 0;
    ring_update = 0;
    ring_in = 0;
    rst_n = 0;
    ring_rst_n = 0;
    #(10 * RING_PERIOD_NS);
    ring_rst_n = 1;
    rst_n = 1;
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    measuring = 1;

    // Full rows: mixed estimates, then equal estimates, whose threshold keeps every index
    run_row(1024, 16'hE666, 5'd6, 2, 0);
    run_row(1024, 16'hFFFF, 5'd6, 100, 1);

    // Short rows: 513 and 100 blocks keep every index, padded to 1,024 and 128 records in the sort
    run_row(513, 16'hFFFF, 5'd6, 100, 1);
    run_row(100, 16'hFFFF, 5'd5, 100, 1);
    run_row(16, 16'hE666, 5'd4, 0, 0);
    run_row(3, 16'hFFFF, 5'd4, 0, 0);
    run_row(1, 16'h0000, 5'd4, 0, 1);

    $display("FIGURE estimate_latency_cycles %0d", worst_estimate_latency);
    $display("FIGURE selection_latency_cycles %0d", worst_selection_latency);
    $display("FIGURE cycles_per_estimate %0d", full_row_cycles_per_estimate);
    $display("FIGURE cases %0d", row);
    if (errors != 0) begin
      $error("latency: %0d errors", errors);
      $display("LATENCY FAIL");
    end
    else
      $display("LATENCY PASS");
    $finish;
  end

endmodule
