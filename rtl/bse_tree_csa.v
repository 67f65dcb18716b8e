// Carry-save compressor tree

// Operands are unsigned and WIDTH holds their total, so no carry leaves the top bit.
module bse_tree_csa #(
  parameter INPUTS = 8,
  parameter WIDTH  = 40
) (
  input  [INPUTS*WIDTH-1:0] operands,
  output [WIDTH-1:0]        sum,
  output [WIDTH-1:0]        carry
);

  // Count operands after a number of 3:2 levels
  function integer count_after;
    input integer count;
    input integer levels;
    integer step;
    begin
      count_after = count;
      for (step = 0; step < levels; step = step + 1) begin
        if (count_after > 2)
          count_after = 2 * (count_after / 3) + count_after % 3;
      end
    end
  endfunction

  // Count 3:2 levels down to two operands
  function integer level_total;
    input integer count;
    integer remaining;
    begin
      level_total = 0;
      remaining = count;
      while (remaining > 2) begin
        remaining = 2 * (remaining / 3) + remaining % 3;
        level_total = level_total + 1;
      end
    end
  endfunction

  // Count operands held by all levels before a given one
  function integer count_before;
    input integer count;
    input integer level;
    integer step;
    begin
      count_before = 0;
      for (step = 0; step < level; step = step + 1)
        count_before = count_before + count_after(count, step);
    end
  endfunction

  localparam LEVELS = level_total(INPUTS);
  localparam BUS    = count_before(INPUTS, LEVELS + 1) * WIDTH;

  wire [BUS-1:0] level_bus;

  assign level_bus[INPUTS*WIDTH-1:0] = operands;

  genvar level;
  genvar group;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : gen_level
      localparam COUNT  = count_after(INPUTS, level);
      localparam GROUPS = COUNT / 3;
      localparam REST   = COUNT % 3;
      localparam NEXT   = 2 * GROUPS + REST;
      localparam BASE   = count_before(INPUTS, level) * WIDTH;
      localparam TOP    = count_before(INPUTS, level + 1) * WIDTH;

      // Full adders on each group of three
      for (group = 0; group < GROUPS; group = group + 1) begin : gen_group
        wire [WIDTH-1:0] first;
        wire [WIDTH-1:0] second;
        wire [WIDTH-1:0] third;

        assign first = level_bus[BASE+(3*group)*WIDTH +: WIDTH];
        assign second = level_bus[BASE+(3*group+1)*WIDTH +: WIDTH];
        assign third = level_bus[BASE+(3*group+2)*WIDTH +: WIDTH];
        assign level_bus[TOP+(2*group)*WIDTH +: WIDTH] = first ^ second ^ third;
        assign level_bus[TOP+(2*group+1)*WIDTH +: WIDTH] = {(first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
      end

      // Pass the remaining operands on
      if (REST > 0) begin : gen_rest
        assign level_bus[TOP+NEXT*WIDTH-1:TOP+2*GROUPS*WIDTH] = level_bus[BASE+COUNT*WIDTH-1:BASE+3*GROUPS*WIDTH];
      end
    end
  endgenerate

  // Take the last two operands
  generate
    if (INPUTS > 1) begin : gen_pair
      assign sum = level_bus[BUS-2*WIDTH +: WIDTH];
      assign carry = level_bus[BUS-WIDTH +: WIDTH];
    end else begin : gen_single
      assign sum = level_bus[WIDTH-1:0];
      assign carry = {WIDTH{1'b0}};
    end
  endgenerate

endmodule
