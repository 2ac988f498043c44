// Pipelined bounded-distance decoder for the extended t = 2 BCH component code.
module fec_decoder (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [16:0] in_syndrome,
  output logic        out_valid,
  output logic        out_fail,
  output logic [1:0]  out_count,
  output logic [7:0]  out_position_0,
  output logic [7:0]  out_position_1
);

  import fec_pkg::*;

  // TABLES OF S1
  function automatic logic [1:0][255:0][7:0] build_cube_tables();
    logic [255:0][7:0] powers;
    logic [1:0][255:0][7:0] table_values;
    powers = build_exp_table();
    table_values = '0;
    for (int i = 0; i < 255; i++) begin
      table_values[0][powers[i]] = powers[(3 * i) % 255];
      table_values[1][powers[i]] = powers[(255 - (3 * i) % 255) % 255];
    end
    return table_values;
  endfunction

  localparam logic [1:0][255:0][7:0] CUBE_TABLES = build_cube_tables();
  localparam logic [255:0][7:0] CUBE_TABLE = CUBE_TABLES[0];
  localparam logic [255:0][7:0] INVERSE_CUBE_TABLE = CUBE_TABLES[1];  // 0 reads as 0

  // STAGE 0: INPUT REGISTER
  // The syndrome comes from the RAM through the lane select, which leaves no room
  // for the tables in the same cycle, so it is registered first.
  logic        input_valid;
  logic [16:0] input_syndrome;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_syndrome <= in_syndrome;
  end

  // STAGE 1: CUBE AND LOG OF S1
  logic [7:0] syndrome_1;
  logic [7:0] syndrome_3;
  logic       syndrome_parity;

  assign syndrome_1 = input_syndrome[7:0];
  assign syndrome_3 = input_syndrome[15:8];
  assign syndrome_parity = input_syndrome[16];

  logic       valid_1;
  logic [7:0] s1_1;
  logic [7:0] difference_1;  // S3 + S1^3
  logic [7:0] inverse_cube_1;
  logic [7:0] log_s1_1;
  logic       parity_1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= input_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_1 <= syndrome_1;
    difference_1 <= syndrome_3 ^ CUBE_TABLE[syndrome_1];
    inverse_cube_1 <= INVERSE_CUBE_TABLE[syndrome_1];
    log_s1_1 <= gf_log(syndrome_1);
    parity_1 <= syndrome_parity;
  end

  // STAGE 2: QUADRATIC AND CLASSIFICATION
  logic [7:0] quotient;
  logic       s1_zero;
  logic       difference_zero;
  logic       fail;
  logic [1:0] count;

  assign quotient = gf_mul(difference_1, inverse_cube_1);
  assign s1_zero = s1_1 == 8'd0;
  assign difference_zero = difference_1 == 8'd0;

  always_comb begin
    if (s1_zero) begin
      fail = !difference_zero;
      count = {1'b0, parity_1 && difference_zero};
    end else if (difference_zero) begin
      fail = 1'b0;
      count = parity_1 ? 2'd1 : 2'd2;
    end else begin
      fail = parity_1 || gf_trace(quotient);
      count = fail ? 2'd0 : 2'd2;
    end
  end

  logic       valid_2;
  logic [7:0] s1_2;
  logic [7:0] root_2;
  logic       use_roots_2;
  logic [7:0] first_position_2;  // S1 position or the parity bit
  logic       fail_2;
  logic [1:0] count_2;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_2 <= s1_1;
    root_2 <= gf_quadratic_root(quotient);
    use_roots_2 <= !s1_zero && !difference_zero;
    first_position_2 <= s1_zero ? 8'd255 : log_s1_1;
    fail_2 <= fail;
    count_2 <= count;
  end

  // STAGE 3: ERROR LOCATORS AND POSITIONS
  logic [7:0] locator_0;
  logic [7:0] locator_1;

  assign locator_0 = gf_mul(s1_2, root_2);
  assign locator_1 = locator_0 ^ s1_2;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge core_clk) begin
    out_fail <= fail_2;
    out_count <= count_2;
    out_position_0 <= use_roots_2 ? gf_log(locator_0) : first_position_2;
    out_position_1 <= use_roots_2 ? gf_log(locator_1) : 8'd255;
  end

endmodule
