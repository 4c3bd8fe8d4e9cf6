// Field arithmetic and command reference of Culcairn-SCU for the testbench
package scu_reference_pkg;

  localparam logic [30:0] MODULUS = 31'h7fff_ffff;
  localparam int DEPTH = 256;

  typedef logic [30:0] coordinate_t;
  typedef logic [3:0][30:0] element_t;
  typedef logic [127:0] word_t;
  typedef logic [255:0] beat_t;

  localparam element_t ZERO = '0;
  localparam element_t ONE = 124'd1;

  // base field, canonical residues
  function automatic coordinate_t m31_add(coordinate_t a, coordinate_t b);
    longint unsigned sum;
    sum = longint'(a) + longint'(b);
    return coordinate_t'(sum % longint'(MODULUS));
  endfunction

  function automatic coordinate_t m31_sub(coordinate_t a, coordinate_t b);
    longint unsigned difference;
    difference = longint'(a) + longint'(MODULUS) - longint'(b);
    return coordinate_t'(difference % longint'(MODULUS));
  endfunction

  function automatic coordinate_t m31_mul(coordinate_t a, coordinate_t b);
    longint unsigned product;
    product = longint'(a) * longint'(b);
    return coordinate_t'(product % longint'(MODULUS));
  endfunction

  // quartic extension, a = (c0 + c1 i) + (c2 + c3 i) u with i^2 = -1 and u^2 = 2 + i
  function automatic element_t qm31_add(element_t a, element_t b);
    element_t sum;
    for (int j = 0; j < 4; j++)
      sum[j] = m31_add(a[j], b[j]);
    return sum;
  endfunction

  function automatic element_t qm31_sub(element_t a, element_t b);
    element_t difference;
    for (int j = 0; j < 4; j++)
      difference[j] = m31_sub(a[j], b[j]);
    return difference;
  endfunction

  function automatic void cm31_mul(input coordinate_t ar, input coordinate_t ai, input coordinate_t br,
                                   input coordinate_t bi, output coordinate_t pr, output coordinate_t pi);
    pr = m31_sub(m31_mul(ar, br), m31_mul(ai, bi));
    pi = m31_add(m31_mul(ar, bi), m31_mul(ai, br));
  endfunction

  function automatic element_t qm31_mul(element_t a, element_t b);
    coordinate_t low_r, low_i, cross1_r, cross1_i, cross2_r, cross2_i, high_r, high_i;
    element_t product;

    // (a0 + a1 u)(b0 + b1 u) = a0 b0 + (2 + i) a1 b1 + (a0 b1 + a1 b0) u
    cm31_mul(a[0], a[1], b[0], b[1], low_r, low_i);
    cm31_mul(a[2], a[3], b[2], b[3], high_r, high_i);
    cm31_mul(a[0], a[1], b[2], b[3], cross1_r, cross1_i);
    cm31_mul(a[2], a[3], b[0], b[1], cross2_r, cross2_i);
    product[0] = m31_add(low_r, m31_sub(m31_add(high_r, high_r), high_i));
    product[1] = m31_add(low_i, m31_add(m31_add(high_i, high_i), high_r));
    product[2] = m31_add(cross1_r, cross2_r);
    product[3] = m31_add(cross1_i, cross2_i);
    return product;
  endfunction

  // value at t of the line through f0 (t = 0) and f1 (t = 1)
  function automatic element_t extrapolate(element_t f0, element_t f1, int t);
    element_t value;
    value = f0;
    for (int step = 0; step < t; step++)
      value = qm31_add(value, qm31_sub(f1, f0));
    return value;
  endfunction

  // words: coordinate j in bits 32j+30..32j, its parity in bit 32j+31
  function automatic word_t pack_word(element_t value);
    word_t word;
    for (int j = 0; j < 4; j++)
      word[32*j +: 32] = {^value[j], value[j]};
    return word;
  endfunction

  function automatic element_t unpack_word(word_t word);
    element_t value;
    for (int j = 0; j < 4; j++)
      value[j] = word[32*j +: 31];
    return value;
  endfunction

  function automatic bit word_valid(word_t word);
    for (int j = 0; j < 4; j++) begin
      if (word[32*j + 31] != ^word[32*j +: 31])
        return 0;
      if (word[32*j +: 31] == MODULUS)
        return 0;
    end
    return 1;
  endfunction

  // every parity bit inverted, as an output completes after an error
  function automatic bit word_poisoned(word_t word);
    for (int j = 0; j < 4; j++)
      if (word[32*j + 31] == ^word[32*j +: 31])
        return 0;
    return 1;
  endfunction

  function automatic beat_t pack_beat(element_t numerator, element_t denominator);
    return {pack_word(denominator), pack_word(numerator)};
  endfunction

  function automatic bit beat_poisoned(beat_t beat);
    return word_poisoned(beat[127:0]) && word_poisoned(beat[255:128]);
  endfunction

  // Tables of the core as the specification defines the commands. Banks are indexed
  // 0 pL, 1 pR, 2 qL, 3 qR.
  class scu_reference;
    element_t tables [2][4][DEPTH];
    element_t eq_table [DEPTH];
    int active;
    int size;
    element_t lambda;
    beat_t beats [$];
    word_t messages [$];

    function new();
      for (int set = 0; set < 2; set++)
        for (int bank = 0; bank < 4; bank++)
          for (int x = 0; x < DEPTH; x++)
            tables[set][bank][x] = ZERO;
      for (int x = 0; x < DEPTH; x++)
        eq_table[x] = ZERO;
      active = 0;
      size = 0;
      lambda = ZERO;
    endfunction

    function void store_child(int set, int child, element_t numerator, element_t denominator);
      tables[set][child & 1][child >> 1] = numerator;
      tables[set][2 + (child & 1)][child >> 1] = denominator;
    endfunction

    function void load(int k, beat_t children [$]);
      size = k;
      for (int child = 0; child < 2 << k; child++)
        store_child(active, child, unpack_word(children[child][127:0]), unpack_word(children[child][255:128]));
    endfunction

    // parents go to beats
    function void build(int k);
      element_t numerator, denominator;
      beats.delete();
      for (int j = 0; j < 1 << k; j++) begin
        numerator = qm31_add(qm31_mul(tables[active][0][j], tables[active][3][j]),
                             qm31_mul(tables[active][1][j], tables[active][2][j]));
        denominator = qm31_mul(tables[active][2][j], tables[active][3][j]);
        store_child(1 - active, j, numerator, denominator);
        beats.push_back(pack_beat(numerator, denominator));
      end
      active = 1 - active;
      size = k - 1;
    endfunction

    function void eq(int k, word_t words [$]);
      element_t r;
      size = k;
      eq_table[0] = unpack_word(words[0]);
      for (int bit_index = 0; bit_index < k; bit_index++) begin
        r = unpack_word(words[bit_index + 1]);
        for (int x = 0; x < 1 << bit_index; x++) begin
          eq_table[x + (1 << bit_index)] = qm31_mul(eq_table[x], r);
          eq_table[x] = qm31_sub(eq_table[x], eq_table[x + (1 << bit_index)]);
        end
      end
    endfunction

    // round message of the active set at the current size, to messages
    function void round_message();
      element_t sums [3];
      element_t value [4];
      element_t eq_value, weighted, inner;
      int points [3];
      points = '{0, 2, 3};
      for (int t = 0; t < 3; t++)
        sums[t] = ZERO;
      for (int x = 0; x < (1 << size) / 2; x++)
        for (int t = 0; t < 3; t++) begin
          for (int bank = 0; bank < 4; bank++)
            value[bank] = extrapolate(tables[active][bank][2*x], tables[active][bank][2*x + 1], points[t]);
          eq_value = extrapolate(eq_table[2*x], eq_table[2*x + 1], points[t]);
          weighted = qm31_add(value[1], qm31_mul(lambda, value[3]));
          inner = qm31_add(qm31_mul(value[0], value[3]), qm31_mul(value[2], weighted));
          sums[t] = qm31_add(sums[t], qm31_mul(eq_value, inner));
        end
      for (int t = 0; t < 3; t++)
        messages.push_back(pack_word(sums[t]));
    endfunction

    function void fold(word_t challenge);
      element_t r, low, high;
      r = unpack_word(challenge);
      for (int x = 0; x < (1 << size) / 2; x++) begin
        for (int bank = 0; bank < 4; bank++) begin
          low = tables[active][bank][2*x];
          high = tables[active][bank][2*x + 1];
          tables[1 - active][bank][x] = qm31_add(low, qm31_mul(r, qm31_sub(high, low)));
        end
        low = eq_table[2*x];
        high = eq_table[2*x + 1];
        eq_table[x] = qm31_add(low, qm31_mul(r, qm31_sub(high, low)));
      end
      active = 1 - active;
      size = size - 1;
    endfunction

    // lambda, then r1 .. rk; messages of every round to messages
    function void prove(int k, word_t words [$]);
      messages.delete();
      size = k;
      lambda = unpack_word(words[0]);
      for (int j = 1; j <= k; j++) begin
        round_message();
        fold(words[j]);
      end
    endfunction

    // child beats of the active set in LOAD's order, to beats
    function void drain(int k);
      beats.delete();
      for (int child = 0; child < 2 << k; child++)
        beats.push_back(pack_beat(tables[active][child & 1][child >> 1], tables[active][2 + (child & 1)][child >> 1]));
    endfunction
  endclass

endpackage
