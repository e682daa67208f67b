// Pollux-THP line code tables

package thp_tb_code;

  localparam int BLOCK_SYMBOLS = 5440;
  localparam int LEAD = 32;
  localparam int BLOCK_BITS = 21760;
  localparam int RS_SYMBOLS = 2176;
  localparam int CODE_LENGTH = 544;
  localparam int DATA_LENGTH = 514;
  localparam int PARITY_LENGTH = 30;
  localparam int DATA_SYMBOLS = 2056;
  localparam int PAYLOAD_SLOTS = 2055;
  localparam int PAYLOAD_BITS = 20550;
  localparam int NO_FRAME_END = 1023;
  localparam int MAX_TAPS = 20;

  int gf_exp [2046];
  int gf_log [1024];
  int generator [31];
  bit prbs [BLOCK_BITS];
  int idle_index [BLOCK_SYMBOLS];
  int pad_symbol [PAYLOAD_SLOTS];

  // Build field, generator and pattern tables
  function automatic void build_tables();
    int value;
    int product [31];
    bit [10:0] state;

    value = 1;
    for (int power = 0; power < 1023; power++) begin
      gf_exp[power] = value;
      gf_exp[power + 1023] = value;
      gf_log[value] = power;
      value = value << 1;
      if (value & 1024) value = value ^ 'h409;
    end
    gf_log[0] = 0;

    for (int degree = 0; degree < 31; degree++) generator[degree] = (degree == 0) ? 1 : 0;
    for (int root = 0; root < PARITY_LENGTH; root++) begin
      for (int degree = 0; degree < 31; degree++) product[degree] = 0;
      for (int degree = 0; degree < 30; degree++) begin
        product[degree + 1] ^= generator[degree];
        product[degree] ^= gf_multiply(generator[degree], gf_exp[root]);
      end
      for (int degree = 0; degree < 31; degree++) generator[degree] = product[degree];
    end

    state = '1;
    for (int bit_index = 0; bit_index < BLOCK_BITS; bit_index++) begin
      prbs[bit_index] = state[10] ^ state[8];
      state = {state[9:0], prbs[bit_index]};
    end

    for (int symbol = 0; symbol < BLOCK_SYMBOLS; symbol++) begin
      idle_index[symbol] = gray_to_index({prbs[4 * symbol + 3], prbs[4 * symbol + 2], prbs[4 * symbol + 1], prbs[4 * symbol]});
    end
    for (int slot = 0; slot < PAYLOAD_SLOTS; slot++) begin
      pad_symbol[slot] = 0;
      for (int j = 0; j < 10; j++) pad_symbol[slot] |= int'(prbs[10 * slot + j]) << j;
    end
  endfunction

  function automatic int gf_multiply(int a, int b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic int gray_to_index(bit [3:0] gray);
    bit [3:0] index;
    index[3] = gray[3];
    for (int j = 2; j >= 0; j--) index[j] = index[j + 1] ^ gray[j];
    return int'(index);
  endfunction

  function automatic bit [3:0] index_to_gray(int index);
    bit [3:0] value;
    value = index[3:0];
    return value ^ (value >> 1);
  endfunction

  // Training level index of line symbol n
  function automatic int train_index(int symbol);
    return prbs[symbol] ? 15 : 0;
  endfunction

  // Wrap into -512 .. 511
  function automatic int wrap10(int value);
    int low;
    low = value & 1023;
    return (low >= 512) ? low - 1024 : low;
  endfunction

endpackage
