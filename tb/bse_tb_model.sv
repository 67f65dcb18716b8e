// Selector reference model for the testbench

package bse_tb_model;

  localparam bit [30:0] DEFAULT_SETTINGS = {5'd0, 16'hE666, 10'd0};

  // Exponent table, entry i = floor(2^22 * 2^(-i/16) + 0.5)
  localparam int unsigned EXP_TABLE [17] = '{
    4194304, 4016479, 3846194, 3683128, 3526975, 3377443, 3234251, 3097129, 2965821,
    2840080, 2719670, 2604365, 2493948, 2388213, 2286960, 2190001, 2097152};

  function automatic int row_length(bit [30:0] settings);
    return (settings[9:0] == 0) ? 1024 : int'(settings[9:0]);
  endfunction

  function automatic longint fp8_product(bit [7:0] a, bit [7:0] b);
    longint magnitude;
    int significand_a;
    int significand_b;
    int exponent_a;
    int exponent_b;

    // NaN contributes nothing
    if (a[6:3] == 4'hF && a[2:0] == 3'h7) return 0;
    if (b[6:3] == 4'hF && b[2:0] == 3'h7) return 0;

    significand_a = (a[6:3] == 0 ? 0 : 8) + int'(a[2:0]);
    significand_b = (b[6:3] == 0 ? 0 : 8) + int'(b[2:0]);
    exponent_a = (a[6:3] == 0) ? 1 : int'(a[6:3]);
    exponent_b = (b[6:3] == 0) ? 1 : int'(b[6:3]);
    magnitude = longint'(significand_a * significand_b) <<< (exponent_a + exponent_b - 2);
    return (a[7] ^ b[7]) ? -magnitude : magnitude;
  endfunction

  function automatic int unsigned weight(longint x);
    int unsigned low;
    int unsigned high;
    int unsigned value;
    int n;
    int i;
    int r;

    // Weight 0 from 16 binades below the row maximum (release 1.3; release 1.2 and earlier: 5632)
    if (x >= 4096) return 0;
    n = int'(x[12:8]);
    i = int'(x[7:4]);
    r = int'(x[3:0]);
    low = EXP_TABLE[i];
    high = EXP_TABLE[i + 1];
    value = low - (((low - high) * r) >> 4);
    return value >> (n + 1);
  endfunction

  // One row: its operands, its estimates and the index beats it selects
  class selector_row;
    longint product_table [65536];
    bit [127:0] query [64];
    bit [511:0] keys [];
    int estimates [1024];
    bit [47:0] beats [$];

    function new();
      for (int pair = 0; pair < 65536; pair++)
        product_table[pair] = fp8_product(pair[15:8], pair[7:0]);
    endfunction

    // Random operand of a profile
    function bit [7:0] random_byte(int profile);
      bit [7:0] value;

      value = 8'($urandom);
      case (profile)
        0: value[6:3] = 4'($urandom_range(2));
        1: value[6:3] = 4'($urandom_range(6));
        2: ;
        3: value = {1'b0, 4'($urandom_range(14, 13)), value[2:0]};
        4: value = {1'b1, 4'($urandom_range(14, 13)), value[2:0]};
        default:
          case ($urandom_range(4))
            0: value = {value[7], 7'h00};
            1: value = {value[7], 7'h7F};
            2: value[6:3] = 0;
            3: value = {value[7], 7'h7E};
            default: ;
          endcase
      endcase
      return value;
    endfunction

    // Random operands; key profile 7 mixes all, 8 mixes both saturating ones
    function void make(int blocks, int query_profile, int key_profile, int tie_percent);
      int profile;
      int source;

      for (int beat = 0; beat < 64; beat++)
        for (int element = 0; element < 16; element++)
          query[beat][8 * element +: 8] = random_byte(query_profile);
      keys = new[16 * blocks];
      for (int block = 0; block < blocks; block++) begin
        profile = key_profile;
        if (key_profile == 7)
          profile = $urandom_range(5);
        if (key_profile == 8)
          profile = 3 + $urandom_range(1);

        // Copy an earlier block for a tie
        if (block > 0 && $urandom_range(99) < tie_percent) begin
          source = $urandom_range(block - 1);
          for (int beat = 0; beat < 16; beat++)
            keys[16 * block + beat] = keys[16 * source + beat];
        end
        else
          for (int beat = 0; beat < 16; beat++)
            for (int element = 0; element < 64; element++)
              keys[16 * block + beat][8 * element +: 8] = random_byte(profile);
      end
    endfunction

    // Estimate of one key block
    function int estimate(int block, int out_shift);
      bit [511:0] words [16];
      bit [511:0] key;
      longint sum;
      longint shifted;
      int shift;
      int word;

      for (int beat = 0; beat < 64; beat++)
        words[beat / 4][128 * (beat % 4) +: 128] = query[beat];
      sum = 0;
      for (int beat = 0; beat < 16; beat++) begin
        word = 2 * (7 - beat / 2) + beat % 2;
        key = keys[16 * block + beat];
        for (int lane = 0; lane < 64; lane++)
          sum += product_table[{key[8 * lane +: 8], words[word][8 * lane +: 8]}];
      end

      // Shift and saturate
      shift = (out_shift > 16) ? 16 : out_shift;
      shifted = sum >>> shift;
      if (shifted > 64'sh7FFF_FFFF) return 32'sh7FFF_FFFF;
      if (shifted < -64'sh8000_0000) return 32'sh8000_0000;
      return int'(shifted);
    endfunction

    function void score(bit [30:0] settings);
      for (int block = 0; block < row_length(settings); block++)
        estimates[block] = estimate(block, int'(settings[30:26]));
    endfunction

    // Move the largest estimate to the last block
    function void last_block_largest(bit [30:0] settings);
      int blocks;
      int largest;
      bit [511:0] beat;

      blocks = row_length(settings);
      score(settings);
      largest = 0;
      for (int block = 1; block < blocks; block++)
        if (estimates[block] > estimates[largest])
          largest = block;
      for (int index = 0; index < 16; index++) begin
        beat = keys[16 * largest + index];
        keys[16 * largest + index] = keys[16 * (blocks - 1) + index];
        keys[16 * (blocks - 1) + index] = beat;
      end
    endfunction

    // Index beats of the row under the settings, into beats
    function void select(bit [30:0] settings, int row);
      int length;
      int maximum;
      int unsigned records [];
      int unsigned total;
      longint unsigned running;
      longint unsigned target;
      int unsigned record_weight;
      int index;
      bit stop;

      length = row_length(settings);
      score(settings);
      beats.delete();
      maximum = estimates[0];
      for (int k = 1; k < length; k++)
        if (estimates[k] > maximum)
          maximum = estimates[k];

      // Weights and total
      records = new[length];
      total = 0;
      for (int k = 0; k < length; k++) begin
        record_weight = weight(longint'(maximum) - longint'(estimates[k]));
        total += record_weight;
        records[k] = {record_weight[21:0], 10'(1023 - k)};
      end

      // Order by weight, ties to the lower index
      records.rsort();

      // Emit until the running sum reaches the threshold
      target = longint'(settings[25:10]) * longint'(total);
      running = 0;
      stop = 0;
      for (int k = 0; k < length && !stop; k++) begin
        record_weight = records[k] >> 10;
        index = 1023 - int'(records[k][9:0]);
        running += record_weight;
        stop = (running << 16) >= target;
        beats.push_back({15'(row), stop, record_weight[21:0], 10'(index)});
      end
    endfunction

  endclass

endpackage
