// Field arithmetic, code columns and shared sizes of the FEC engine.
package fec_pkg;

  // SIZES
  localparam int ENGINE_LATENCY = 512;
  localparam int NUM_DECODERS = 3;
  localparam int DECODER_STAGES = 4;
  localparam int WORD_WIDTH = 64;
  localparam int BLOCK_WORDS = 32;
  localparam int GROUP_ROWS = 16;
  localparam int WINDOW_SLOTS = 16;
  localparam int SYNDROME_WIDTH = 17;
  localparam int SYNDROME_ENTRY_WIDTH = 46;
  localparam int GUARD = 48;
  localparam int STOP_AGE = ENGINE_LATENCY - GUARD;
  localparam int CHECK_AGE = STOP_AGE + 16;
  localparam int CLOSE_AGE = CHECK_AGE + 8;

  // FIELD BASICS
  localparam logic [7:0] GF_REDUCTION = 8'h1D;  // x^8 = x^4 + x^3 + x^2 + 1

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (GF_REDUCTION & {8{value[7]}});
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] shifted;
    logic [7:0] product;
    shifted = a;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product ^= shifted & {8{b[i]}};
      shifted = gf_times_alpha(shifted);
    end
    return product;
  endfunction

  // TABLES
  function automatic logic [255:0][7:0] build_exp_table();
    logic [255:0][7:0] table_values;
    logic [7:0] power;
    power = 8'h01;
    for (int i = 0; i < 256; i++) begin
      table_values[i] = power;
      power = gf_times_alpha(power);
    end
    return table_values;
  endfunction

  localparam logic [255:0][7:0] GF_EXP_TABLE = build_exp_table();

  // Each builder makes its own powers of alpha instead of reading GF_EXP_TABLE. Verilator
  // evaluates a table again at every reference inside a constant function, which took minutes.
  // The log and the inverse of 0 read as 0.
  function automatic logic [255:0][7:0] build_log_table();
    logic [255:0][7:0] powers;
    logic [255:0][7:0] table_values;
    powers = build_exp_table();
    table_values = '0;
    for (int i = 0; i < 255; i++) begin
      table_values[powers[i]] = 8'(i);
    end
    return table_values;
  endfunction

  localparam logic [255:0][7:0] GF_LOG_TABLE = build_log_table();

  function automatic logic [255:0][7:0] build_inverse_table();
    logic [255:0][7:0] powers;
    logic [255:0][7:0] table_values;
    powers = build_exp_table();
    table_values = '0;
    for (int i = 0; i < 255; i++) begin
      table_values[powers[i]] = powers[(255 - i) % 255];
    end
    return table_values;
  endfunction

  localparam logic [255:0][7:0] GF_INVERSE_TABLE = build_inverse_table();

  function automatic logic [7:0] gf_exp(input logic [7:0] power);
    return GF_EXP_TABLE[power];
  endfunction

  function automatic logic [7:0] gf_log(input logic [7:0] value);
    return GF_LOG_TABLE[value];
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    return GF_INVERSE_TABLE[value];
  endfunction

  // COLUMNS
  // Bits [7:0] hold alpha^p, [15:8] alpha^3p and [16] the parity. Position 255 is the overall parity bit.
  function automatic logic [255:0][16:0] build_column_table();
    logic [255:0][7:0] powers;
    logic [255:0][16:0] table_values;
    powers = build_exp_table();
    for (int p = 0; p < 255; p++) begin
      table_values[p] = {1'b1, powers[(3 * p) % 255], powers[p]};
    end
    table_values[255] = 17'h10000;
    return table_values;
  endfunction

  localparam logic [255:0][16:0] COLUMN_TABLE = build_column_table();

  function automatic logic [16:0] column(input logic [7:0] position);
    return COLUMN_TABLE[position];
  endfunction

  // TRACE
  function automatic logic element_trace(input logic [7:0] value);
    logic [7:0] power;
    logic [7:0] sum;
    power = value;
    sum = value;
    for (int i = 1; i < 8; i++) begin
      power = gf_mul(power, power);
      sum ^= power;
    end
    return sum[0];
  endfunction

  function automatic logic [7:0] build_trace_mask();
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i] = element_trace(8'(1 << i));
    end
    return mask;
  endfunction

  localparam logic [7:0] TRACE_MASK = build_trace_mask();

  function automatic logic gf_trace(input logic [7:0] value);
    return ^(value & TRACE_MASK);
  endfunction

  // QUADRATIC ROOT
  // The root of y^2 + y = c with bit 0 clear is linear in c over the trace-0 half of the field.
  // A basis vector of trace 1 is paired with one fixed trace-1 vector, so that every sum of
  // even trace maps onto its true root.
  function automatic logic [7:0][7:0] build_root_basis();
    logic [7:0][7:0] basis;
    logic [7:0] odd_vector;
    logic [7:0] target;
    logic [7:0] trace_mask;
    trace_mask = build_trace_mask();
    odd_vector = '0;
    for (int i = 7; i >= 0; i--) begin
      if (trace_mask[i]) begin
        odd_vector = 8'(1 << i);
      end
    end
    for (int i = 0; i < 8; i++) begin
      target = 8'(1 << i);
      if (trace_mask[i]) begin
        target ^= odd_vector;
      end
      basis[i] = '0;
      for (int y = 0; y < 256; y += 2) begin
        if ((gf_mul(8'(y), 8'(y)) ^ 8'(y)) == target) begin
          basis[i] = 8'(y);
        end
      end
    end
    return basis;
  endfunction

  localparam logic [7:0][7:0] ROOT_BASIS = build_root_basis();

  // Valid only where gf_trace(value) is 0. The other root is the result with bit 0 set.
  function automatic logic [7:0] gf_quadratic_root(input logic [7:0] value);
    logic [7:0] root;
    root = '0;
    for (int i = 0; i < 8; i++) begin
      root ^= ROOT_BASIS[i] & {8{value[i]}};
    end
    return root;
  endfunction

endpackage
