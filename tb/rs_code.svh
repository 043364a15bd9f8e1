localparam int N_SYMBOLS = 544;
localparam int K_SYMBOLS = 514;
localparam int PARITY = 30;
localparam int CORRECTABLE = 15;
localparam int ORDER = 1023;

int gf_exp [0:2*ORDER+1];
int gf_log [0:ORDER];
int generator_log [0:PARITY];
bit generator_zero [0:PARITY];

function automatic int gf_mul(int a, int b);
  if (a == 0 || b == 0)
    return 0;
  return gf_exp[gf_log[a] + gf_log[b]];
endfunction

function automatic int gf_inv(int a);
  return gf_exp[ORDER - gf_log[a]];
endfunction

function automatic void gf_setup();
  int value;
  int generator [0:PARITY];
  value = 1;
  /* verilator unroll_disable */
  for (int power = 0; power < ORDER; power++) begin
    gf_exp[power] = value;
    gf_log[value] = power;
    value = value << 1;
    if (value & 1024)
      value = value ^ 'h409;
  end
  /* verilator unroll_disable */
  for (int power = ORDER; power <= 2 * ORDER + 1; power++)
    gf_exp[power] = gf_exp[power - ORDER];

  // generator, highest degree first
  generator[0] = 1;
  /* verilator unroll_disable */
  for (int index = 1; index <= PARITY; index++)
    generator[index] = 0;
  /* verilator unroll_disable */
  for (int root = 0; root < PARITY; root++)
    for (int index = root + 1; index >= 1; index--)
      generator[index] = generator[index] ^ gf_mul(generator[index - 1], gf_exp[root]);
  /* verilator unroll_disable */
  for (int index = 0; index <= PARITY; index++) begin
    generator_zero[index] = generator[index] == 0;
    generator_log[index] = generator[index] == 0 ? 0 : gf_log[generator[index]];
  end
endfunction

// codeword work area
int work [0:N_SYMBOLS-1];
int syndrome [0:PARITY-1];
int locator [0:PARITY];
int locator_length;

function automatic void encode_work();
  int remainder [0:PARITY-1];
  int feedback;
  /* verilator unroll_disable */
  for (int index = 0; index < PARITY; index++)
    remainder[index] = 0;
  /* verilator unroll_disable */
  for (int symbol = 0; symbol < K_SYMBOLS; symbol++) begin
    feedback = work[symbol] ^ remainder[0];
    /* verilator unroll_disable */
    for (int index = 0; index < PARITY - 1; index++)
      remainder[index] = remainder[index + 1];
    remainder[PARITY - 1] = 0;
    if (feedback != 0)
      for (int index = 0; index < PARITY; index++)
        if (!generator_zero[index + 1])
          remainder[index] = remainder[index] ^ gf_exp[gf_log[feedback] + generator_log[index + 1]];
  end
  /* verilator unroll_disable */
  for (int index = 0; index < PARITY; index++)
    work[K_SYMBOLS + index] = remainder[index];
endfunction

function automatic void syndromes_of_work();
  int total;
  /* verilator unroll_disable */
  for (int j = 0; j < PARITY; j++) begin
    total = 0;
    /* verilator unroll_disable */
    for (int symbol = 0; symbol < N_SYMBOLS; symbol++)
      total = (total == 0 ? 0 : gf_exp[gf_log[total] + j]) ^ work[symbol];
    syndrome[j] = total;
  end
endfunction

function automatic bit syndromes_zero();
  /* verilator unroll_disable */
  for (int j = 0; j < PARITY; j++)
    if (syndrome[j] != 0)
      return 0;
  return 1;
endfunction

// Berlekamp-Massey on S_0..S_29: locator and its register length L
function automatic void berlekamp_massey();
  int previous [0:PARITY];
  int updated [0:PARITY];
  int length;
  int shift;
  int previous_discrepancy;
  int discrepancy;
  int scale;
  /* verilator unroll_disable */
  for (int index = 0; index <= PARITY; index++) begin
    locator[index] = index == 0;
    previous[index] = index == 0;
  end
  length = 0;
  shift = 1;
  previous_discrepancy = 1;
  /* verilator unroll_disable */
  for (int step = 0; step < PARITY; step++) begin
    discrepancy = syndrome[step];
    /* verilator unroll_disable */
    for (int index = 1; index <= length; index++)
      discrepancy = discrepancy ^ gf_mul(locator[index], syndrome[step - index]);
    if (discrepancy == 0) begin
      shift++;
      continue;
    end
    scale = gf_mul(discrepancy, gf_inv(previous_discrepancy));
    updated = locator;
    /* verilator unroll_disable */
    for (int index = 0; index + shift <= PARITY; index++)
      updated[index + shift] = updated[index + shift] ^ gf_mul(scale, previous[index]);
    if (2 * length <= step) begin
      previous = locator;
      length = step + 1 - length;
      previous_discrepancy = discrepancy;
      shift = 1;
    end else
      shift++;
    locator = updated;
  end
  locator_length = length;
endfunction

function automatic int evaluate(int coefficients [0:PARITY], int highest, int point);
  int total;
  total = 0;
  /* verilator unroll_disable */
  for (int index = highest; index >= 0; index--)
    total = gf_mul(total, point) ^ coefficients[index];
  return total;
endfunction

// corrects work in place; 0 when the locator has no L roots among the positions
function automatic bit decode_work();
  int evaluator [0:PARITY];
  int derivative [0:PARITY];
  int found;
  int inverse;
  int location;
  syndromes_of_work();
  berlekamp_massey();
  if (locator_length == 0)
    return 1;
  if (locator_length > CORRECTABLE)
    return 0;
  /* verilator unroll_disable */
  for (int index = 0; index <= PARITY; index++) begin
    evaluator[index] = 0;
    derivative[index] = 0;
  end
  /* verilator unroll_disable */
  for (int i = 0; i <= locator_length; i++)
    for (int j = 0; i + j < PARITY; j++)
      evaluator[i + j] = evaluator[i + j] ^ gf_mul(locator[i], syndrome[j]);
  /* verilator unroll_disable */
  for (int i = 1; i <= locator_length; i += 2)
    derivative[i - 1] = locator[i];
  found = 0;
  /* verilator unroll_disable */
  for (int position = 0; position < N_SYMBOLS; position++) begin
    location = gf_exp[N_SYMBOLS - 1 - position];
    inverse = gf_inv(location);
    if (evaluate(locator, locator_length, inverse) != 0)
      continue;
    found++;
    work[position] = work[position] ^ gf_mul(gf_mul(location, evaluate(evaluator, PARITY - 1, inverse)),
                                             gf_inv(evaluate(derivative, locator_length, inverse)));
  end
  return found == locator_length;
endfunction

// syndromes of an error pattern alone, which equal those of any codeword carrying it
function automatic void error_syndromes(int count, int positions [0:47], int values [0:47]);
  /* verilator unroll_disable */
  for (int j = 0; j < PARITY; j++) begin
    syndrome[j] = 0;
    /* verilator unroll_disable */
    for (int error = 0; error < count; error++)
      syndrome[j] = syndrome[j] ^ gf_exp[(gf_log[values[error]] + j * (N_SYMBOLS - 1 - positions[error])) % ORDER];
  end
endfunction
