// ============================================================================
// rsp_butterfly.sv    Radix-2 butterfly, stages 4 to 8
// ============================================================================

module rsp_butterfly (
  input  logic        clk,

  input  logic [31:0] rd_data_even,
  input  logic [31:0] rd_data_odd,
  input  logic        swap,
  input  logic        scale,
  input  logic [15:0] twiddle_re,
  input  logic [15:0] twiddle_im,

  output logic [31:0] wr_data_even,
  output logic [31:0] wr_data_odd,
  output logic        saturated
);

  // --------------------------------------------------------------------------
  // Stage 4: operand select and Booth encoding
  // --------------------------------------------------------------------------
  // The twiddle is the Booth multiplier. Its digits are registered here, where
  // the twiddle input has slack, to shorten the partial product stage.
  logic [16:0] multiplier_re;
  logic [16:0] multiplier_im;
  logic [7:0]  negative_re;
  logic [7:0]  negative_im;
  logic [7:0]  double_re;
  logic [7:0]  double_im;
  logic [7:0]  single_re;
  logic [7:0]  single_im;

  assign multiplier_re = {twiddle_re, 1'b0};
  assign multiplier_im = {twiddle_im, 1'b0};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      {negative_re[i], double_re[i], single_re[i]} = booth_digit(multiplier_re[2*i+2 -: 3]);
      {negative_im[i], double_im[i], single_im[i]} = booth_digit(multiplier_im[2*i+2 -: 3]);
    end
  end

  logic signed [15:0] top_re_s4;
  logic signed [15:0] top_im_s4;
  logic signed [15:0] bottom_re_s4;
  logic signed [15:0] bottom_im_s4;
  logic [7:0]         negative_re_s4;
  logic [7:0]         negative_im_s4;
  logic [7:0]         double_re_s4;
  logic [7:0]         double_im_s4;
  logic [7:0]         single_re_s4;
  logic [7:0]         single_im_s4;
  logic               swap_s4;
  logic               scale_s4;

  always_ff @(posedge clk) begin
    top_re_s4      <= swap ? rd_data_odd[31:16]  : rd_data_even[31:16];
    top_im_s4      <= swap ? rd_data_odd[15:0]   : rd_data_even[15:0];
    bottom_re_s4   <= swap ? rd_data_even[31:16] : rd_data_odd[31:16];
    bottom_im_s4   <= swap ? rd_data_even[15:0]  : rd_data_odd[15:0];
    negative_re_s4 <= negative_re;
    negative_im_s4 <= negative_im;
    double_re_s4   <= double_re;
    double_im_s4   <= double_im;
    single_re_s4   <= single_re;
    single_im_s4   <= single_im;
    swap_s4        <= swap;
    scale_s4       <= scale;
  end

  // --------------------------------------------------------------------------
  // Stage 5: partial products
  // --------------------------------------------------------------------------
  // The Booth rows of both products of a component are reduced together to
  // one carry-save pair. bi * wi is subtracted as bi * (-wi) by inverting the
  // sign of every digit.
  logic [31:0] product_re_sum;
  logic [31:0] product_re_carry;
  logic [31:0] product_im_sum;
  logic [31:0] product_im_carry;

  always_comb begin
    {product_re_sum, product_re_carry} = product_pair(bottom_re_s4, negative_re_s4,  double_re_s4, single_re_s4,
                                                      bottom_im_s4, ~negative_im_s4, double_im_s4, single_im_s4);
    {product_im_sum, product_im_carry} = product_pair(bottom_re_s4, negative_im_s4,  double_im_s4, single_im_s4,
                                                      bottom_im_s4, negative_re_s4,  double_re_s4, single_re_s4);
  end

  logic [31:0]        product_re_sum_s5;
  logic [31:0]        product_re_carry_s5;
  logic [31:0]        product_im_sum_s5;
  logic [31:0]        product_im_carry_s5;
  logic signed [15:0] top_re_s5;
  logic signed [15:0] top_im_s5;
  logic               swap_s5;
  logic               scale_s5;

  always_ff @(posedge clk) begin
    product_re_sum_s5   <= product_re_sum;
    product_re_carry_s5 <= product_re_carry;
    product_im_sum_s5   <= product_im_sum;
    product_im_carry_s5 <= product_im_carry;
    top_re_s5           <= top_re_s4;
    top_im_s5           <= top_im_s4;
    swap_s5             <= swap_s4;
    scale_s5            <= scale_s4;
  end

  // --------------------------------------------------------------------------
  // Stage 6: product carry propagation
  // --------------------------------------------------------------------------
  // The product fits 32 bits, because every twiddle is at most 32767 in
  // magnitude. Bits 13:0 only carry into bit 14 and are not kept.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] product_re;
  logic [31:0] product_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_re = product_re_sum_s5 + product_re_carry_s5;
  assign product_im = product_im_sum_s5 + product_im_carry_s5;

  logic [17:0]        product_re_s6;
  logic [17:0]        product_im_s6;
  logic signed [15:0] top_re_s6;
  logic signed [15:0] top_im_s6;
  logic               swap_s6;
  logic               scale_s6;

  always_ff @(posedge clk) begin
    product_re_s6 <= product_re[31:14];
    product_im_s6 <= product_im[31:14];
    top_re_s6     <= top_re_s5;
    top_im_s6     <= top_im_s5;
    swap_s6       <= swap_s5;
    scale_s6      <= scale_s5;
  end

  // --------------------------------------------------------------------------
  // Stage 7: product rounding
  // --------------------------------------------------------------------------
  // The scale increment is folded into the rounding. With p the product and
  // t = (p + 2^14) >>> 15, the sum (p + 2^14 + scale * 2^15) >>> 15 is
  // t + scale, and the same sum on ~p is scale - t, so stage 8 needs one
  // plain adder per result. Only p[31:14] affects either sum.
  logic signed [16:0] plus_re;
  logic signed [16:0] plus_im;
  logic signed [16:0] minus_re;
  logic signed [16:0] minus_im;

  assign plus_re  = product_re_s6[17:1]  + {15'd0, scale_s6 & product_re_s6[0],  scale_s6 ^ product_re_s6[0]};
  assign plus_im  = product_im_s6[17:1]  + {15'd0, scale_s6 & product_im_s6[0],  scale_s6 ^ product_im_s6[0]};
  assign minus_re = ~product_re_s6[17:1] + {15'd0, scale_s6 & ~product_re_s6[0], scale_s6 ^ ~product_re_s6[0]};
  assign minus_im = ~product_im_s6[17:1] + {15'd0, scale_s6 & ~product_im_s6[0], scale_s6 ^ ~product_im_s6[0]};

  // Bank routing
  // The top result goes to the bank of the top operand.
  logic signed [16:0] addend_even_re_s7;
  logic signed [16:0] addend_even_im_s7;
  logic signed [16:0] addend_odd_re_s7;
  logic signed [16:0] addend_odd_im_s7;
  logic signed [15:0] top_re_s7;
  logic signed [15:0] top_im_s7;
  logic               scale_s7;

  always_ff @(posedge clk) begin
    addend_even_re_s7 <= swap_s6 ? minus_re : plus_re;
    addend_even_im_s7 <= swap_s6 ? minus_im : plus_im;
    addend_odd_re_s7  <= swap_s6 ? plus_re  : minus_re;
    addend_odd_im_s7  <= swap_s6 ? plus_im  : minus_im;
    top_re_s7         <= top_re_s6;
    top_im_s7         <= top_im_s6;
    scale_s7          <= scale_s6;
  end

  // --------------------------------------------------------------------------
  // Stage 8: add, scale and saturate
  // --------------------------------------------------------------------------
  logic signed [17:0] sum_even_re;
  logic signed [17:0] sum_even_im;
  logic signed [17:0] sum_odd_re;
  logic signed [17:0] sum_odd_im;

  assign sum_even_re = 18'(top_re_s7) + 18'(addend_even_re_s7);
  assign sum_even_im = 18'(top_im_s7) + 18'(addend_even_im_s7);
  assign sum_odd_re  = 18'(top_re_s7) + 18'(addend_odd_re_s7);
  assign sum_odd_im  = 18'(top_im_s7) + 18'(addend_odd_im_s7);

  logic [15:0] result_even_re;
  logic [15:0] result_even_im;
  logic [15:0] result_odd_re;
  logic [15:0] result_odd_im;
  logic [3:0]  clipped;

  always_comb begin
    {clipped[0], result_even_re} = saturate(sum_even_re, scale_s7);
    {clipped[1], result_even_im} = saturate(sum_even_im, scale_s7);
    {clipped[2], result_odd_re}  = saturate(sum_odd_re,  scale_s7);
    {clipped[3], result_odd_im}  = saturate(sum_odd_im,  scale_s7);
  end

  always_ff @(posedge clk) begin
    wr_data_even <= {result_even_re, result_even_im};
    wr_data_odd  <= {result_odd_re,  result_odd_im};
    saturated    <= |clipped;
  end

  // Halve when scaled, then clip to 16 bits. Bit 16 of the return value
  // flags a clipped result.
  function automatic logic [16:0] saturate(input logic [17:0] sum, input logic halve);
    logic        fits;
    logic [15:0] value;

    if (halve) begin
      fits  = (sum[17:16] == 2'b00) || (sum[17:16] == 2'b11);
      value = sum[16:1];
    end else begin
      fits  = (sum[17:15] == 3'b000) || (sum[17:15] == 3'b111);
      value = sum[15:0];
    end

    if (fits) begin
      saturate = {1'b0, value};
    end else begin
      saturate = {1'b1, sum[17], {15{~sum[17]}}};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Booth multiplier functions
  // --------------------------------------------------------------------------
  // Digit {negative, double, single} from multiplier bits 2i+1, 2i, 2i-1
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[2] = bits[2];
    booth_digit[1] = (bits == 3'b011) || (bits == 3'b100);
    booth_digit[0] = bits[1] ^ bits[0];
  endfunction

  // One partial product, 17 bits with the sign bit inverted. The inverted
  // signs are balanced by the constant row of product_pair.
  function automatic logic [16:0] booth_row(input logic [15:0] multiplicand,
                                            input logic        negative,
                                            input logic        doubled,
                                            input logic        single);
    logic [16:0] magnitude;

    if (single) begin
      magnitude = {multiplicand[15], multiplicand};
    end else if (doubled) begin
      magnitude = {multiplicand, 1'b0};
    end else begin
      magnitude = 17'd0;
    end

    if (negative) begin
      magnitude = ~magnitude;
    end

    booth_row = {~magnitude[16], magnitude[15:0]};
  endfunction

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    compress = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Carry-save pair {sum, carry} of the two Booth products, modulo 2^32.
  // The increment of a negative digit i sits at bit 2i of row i + 1, and
  // that of digit 7 in the constant row or a row of its own. The constant
  // 0x55560000 is twice 0xAAAB0000, which cancels the inverted sign bits of
  // one product.
  function automatic logic [63:0] product_pair(input logic [15:0] first,
                                               input logic [7:0]  negative_first,
                                               input logic [7:0]  double_first,
                                               input logic [7:0]  single_first,
                                               input logic [15:0] second,
                                               input logic [7:0]  negative_second,
                                               input logic [7:0]  double_second,
                                               input logic [7:0]  single_second);
    logic [17:0][31:0] rows;
    logic [11:0][31:0] level1;
    logic [7:0][31:0]  level2;
    logic [5:0][31:0]  level3;
    logic [3:0][31:0]  level4;
    logic [2:0][31:0]  level5;

    // Rows
    rows[0] = {15'd0, booth_row(first,  negative_first[0],  double_first[0],  single_first[0])};
    rows[8] = {15'd0, booth_row(second, negative_second[0], double_second[0], single_second[0])};
    for (int i = 1; i < 8; i++) begin
      rows[i]     = ({15'd0, booth_row(first, negative_first[i], double_first[i], single_first[i])} << (2 * i))
                  | ({31'd0, negative_first[i-1]} << (2 * i - 2));
      rows[8 + i] = ({15'd0, booth_row(second, negative_second[i], double_second[i], single_second[i])} << (2 * i))
                  | ({31'd0, negative_second[i-1]} << (2 * i - 2));
    end
    rows[16] = 32'h5556_0000 | ({31'd0, negative_first[7]} << 14);
    rows[17] = {31'd0, negative_second[7]} << 14;

    // Carry-save tree, 18 rows to 2
    for (int j = 0; j < 6; j++) begin
      {level1[2*j+1], level1[2*j]} = compress(rows[3*j], rows[3*j+1], rows[3*j+2]);
    end
    for (int j = 0; j < 4; j++) begin
      {level2[2*j+1], level2[2*j]} = compress(level1[3*j], level1[3*j+1], level1[3*j+2]);
    end
    for (int j = 0; j < 2; j++) begin
      {level3[2*j+1], level3[2*j]} = compress(level2[3*j], level2[3*j+1], level2[3*j+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int j = 0; j < 2; j++) begin
      {level4[2*j+1], level4[2*j]} = compress(level3[3*j], level3[3*j+1], level3[3*j+2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    product_pair = compress(level5[0], level5[1], level5[2]);
  endfunction

endmodule
