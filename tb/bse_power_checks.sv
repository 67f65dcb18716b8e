// SRAM enable and clock gate checks

// The bench follows the ports and sets, between two core clock edges, which SRAM accesses the next edge
// may have. The SRAM and clock gate models in tb/models instantiate these checkers when the bench's define
// BSE_POWER_CHECKS is set, and the checkers compare the cells' pins with what the bench allows. They read
// cell pins only and name no instance, so they run alike on the RTL and on a flattened netlist, wherever
// those models run with the bench. The own netlist benches compile the models without the define. The
// models include this file themselves, so that they also build without the bench; the guard keeps one copy.
`ifndef BSE_POWER_CHECKS_SV
`define BSE_POWER_CHECKS_SV

package bse_power;

  // Accesses allowed at the next core clock edge
  bit        on = 0;
  bit        in_reset = 0;
  bit        key_read = 0;
  bit [3:0]  key_read_word = 0;
  bit        key_read_pair = 0;
  bit        query_write = 0;
  bit [3:0]  query_write_word = 0;
  bit        query_write_pair = 0;
  bit        estimate_write = 0;
  bit [7:0]  estimate_write_word = 0;
  bit        selecting = 0;

  // Clock gates
  bit        gates_on = 0;
  bit        scan_enable = 0;

  // Checkers bound and accesses checked
  int        query_rams = 0;
  int        estimate_rams = 0;
  int        gates = 0;
  longint    query_reads = 0;
  longint    query_writes = 0;
  longint    estimate_accesses = 0;
  longint    estimate_writes_outside = 0;
  longint    gate_edges = 0;

  // Failures; the bench stops with the first
  int        failures = 0;
  string     first_failure = "";

  function automatic void report(string message);
    if (failures == 0)
      first_failure = message;
    if (failures < 10)
      $display("power check: %s", message);
    failures++;
  endfunction

  function automatic string pair_name(bit pair);
    return pair ? "B" : "A";
  endfunction

endpackage

// Query SRAM
// Rule, from the specification, sections Query buffer hand-off and Summaries and beats: a pair is written
// once for each query word, at the edge after the word's fourth beat, at the word's number, and only the
// pair being loaded (pairs load in turn, pair A first after a core reset). A pair is read only while it is
// current and key_ready is 1, for the key beat that the edge can take: beat b needs word 2 * (7 - b / 2) +
// b % 2. The current pair changes at the edge that takes a row's last key beat. Nothing is accessed in a
// core reset. An instance learns its pair from its first write, since a pair is never read before it is
// loaded.
module bse_query_ram_check (
  input       clk,
  input       ce,
  input       we,
  input [5:0] addr
);

  bit pair_known = 0;
  bit pair = 0;

  initial
    bse_power::query_rams++;

  always @(posedge clk) begin
    if (bse_power::on) begin
      if ($isunknown(ce) || (ce && $isunknown(we)))
        bse_power::report($sformatf("%m: query SRAM with ce %b and we %b", ce, we));
      else if (ce && bse_power::in_reset)
        bse_power::report($sformatf("%m: query SRAM enabled while the core is in reset"));
      else if (ce && we) begin
        bse_power::query_writes++;
        if (!bse_power::query_write)
          bse_power::report($sformatf("%m: query SRAM written at address %0d with no assembled query word due", addr));
        else if (addr !== {2'b00, bse_power::query_write_word})
          bse_power::report($sformatf("%m: query SRAM written at address %0d, word %0d is due", addr,
                                      bse_power::query_write_word));
        else if (pair_known && pair != bse_power::query_write_pair)
          bse_power::report($sformatf("%m: query SRAM of pair %s written, the word due belongs to pair %s",
                                      bse_power::pair_name(pair), bse_power::pair_name(bse_power::query_write_pair)));
        else begin
          pair_known = 1;
          pair = bse_power::query_write_pair;
        end
      end
      else if (ce) begin
        bse_power::query_reads++;
        if (!bse_power::key_read)
          bse_power::report($sformatf("%m: query SRAM read at address %0d while key_ready is 0", addr));
        else if (!pair_known)
          bse_power::report($sformatf("%m: query SRAM read at address %0d before any query word was written to it", addr));
        else if (pair != bse_power::key_read_pair)
          bse_power::report($sformatf("%m: query SRAM of pair %s read while pair %s is current", bse_power::pair_name(pair),
                                      bse_power::pair_name(bse_power::key_read_pair)));
        else if (addr !== {2'b00, bse_power::key_read_word})
          bse_power::report($sformatf("%m: query SRAM read at address %0d, the next key beat needs word %0d", addr,
                                      bse_power::key_read_word));
      end
      else if (!bse_power::in_reset && pair_known && bse_power::query_write && bse_power::query_write_pair == pair)
        bse_power::report($sformatf("%m: query SRAM of pair %s not written, word %0d of its pair is due",
                                    bse_power::pair_name(pair), bse_power::query_write_word));
    end
  end

endmodule

// Estimate and sorter SRAM
// Rule, from the specification, sections Scorer cycle budget, Estimate buffer hand-off and Sorter buffer
// hand-off: outside the selection an estimate SRAM is only written, at t0+8 after the last key beat of each
// key block, at word block / 4, and the sorter SRAMs are not enabled. The softmax and the sorter use the
// four SRAMs only while a row is in the selection, from the write of the row's last estimate to the
// transfer of its last index. Nothing is accessed in a core reset. The checker cannot tell the four apart,
// so inside the selection it allows any access.
module bse_estimate_ram_check (
  input       clk,
  input       ce,
  input       we,
  input [7:0] addr
);

  initial
    bse_power::estimate_rams++;

  always @(posedge clk) begin
    if (bse_power::on && ($isunknown(ce) || (ce && $isunknown(we))))
      bse_power::report($sformatf("%m: estimate or sorter SRAM with ce %b and we %b", ce, we));
    else if (bse_power::on && ce) begin
      bse_power::estimate_accesses++;
      if (bse_power::in_reset)
        bse_power::report($sformatf("%m: estimate or sorter SRAM enabled while the core is in reset"));
      else if (bse_power::selecting) begin
        if ($isunknown(addr))
          bse_power::report($sformatf("%m: estimate or sorter SRAM enabled with address %b", addr));
      end
      else if (!we)
        bse_power::report($sformatf("%m: estimate or sorter SRAM read at address %0d while no row is in the selection", addr));
      else if (!bse_power::estimate_write)
        bse_power::report($sformatf("%m: estimate or sorter SRAM written at address %0d with no estimate due and no row in the selection",
                                    addr));
      else if (addr !== bse_power::estimate_write_word)
        bse_power::report($sformatf("%m: estimate SRAM written at address %0d, the estimate due belongs to word %0d", addr,
                                    bse_power::estimate_write_word));
      else
        bse_power::estimate_writes_outside++;
    end
  end

endmodule

// Clock gate
// Rule, from the specification, section Clock structure, and the interface document, section Ports: the
// test enable SE of every gate is scan_en, which is 0 in functional operation, so a gate passes only the
// edges that its enable asks for. A gate whose SE is 1 clocks its registers at every edge.
module bse_gate_check (
  input CLK,
  input SE
);

  initial
    bse_power::gates++;

  always @(posedge CLK) begin
    if (bse_power::gates_on) begin
      bse_power::gate_edges++;
      if (SE !== bse_power::scan_enable)
        bse_power::report($sformatf("%m: clock gate test enable SE is %b while scan_en is %b, so the gate passes every edge",
                                    SE, bse_power::scan_enable));
    end
  end

endmodule

`endif
