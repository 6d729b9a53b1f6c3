// Scaling of a rotation operand pair by 181 / 256, the second half of the T_1 and T_3 twiddles.
module dif8_rotate #(
    parameter WIDTH = 16
) (
    input  wire signed [WIDTH-1:0] operand_re,
    input  wire signed [WIDTH-1:0] operand_im,
    output wire signed [WIDTH-1:0] rotated_re,
    output wire signed [WIDTH-1:0] rotated_im
);

    localparam PRODUCT = WIDTH + 8;
    localparam signed [PRODUCT-1:0] ROOT_HALF = 181;

    // The eight fraction bits are dropped by the >>> 8.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [PRODUCT-1:0] product_re = {{8{operand_re[WIDTH-1]}}, operand_re} * ROOT_HALF;
    wire signed [PRODUCT-1:0] product_im = {{8{operand_im[WIDTH-1]}}, operand_im} * ROOT_HALF;
    /* verilator lint_on UNUSEDSIGNAL */

    assign rotated_re = product_re[PRODUCT-1:8];
    assign rotated_im = product_im[PRODUCT-1:8];

endmodule
