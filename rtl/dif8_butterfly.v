// Radix-2 butterfly of the DIF8 transform with the twiddles T_0 to T_3.
module dif8_butterfly #(
    parameter IN_WIDTH  = 14,
    parameter OUT_WIDTH = 16
) (
    input  wire signed [IN_WIDTH-1:0]  x_re,
    input  wire signed [IN_WIDTH-1:0]  x_im,
    input  wire signed [IN_WIDTH-1:0]  y_re,
    input  wire signed [IN_WIDTH-1:0]  y_im,
    input  wire        [1:0]           twiddle,
    output wire signed [OUT_WIDTH-1:0] sum_re,
    output wire signed [OUT_WIDTH-1:0] sum_im,
    output reg  signed [OUT_WIDTH-1:0] diff_re,
    output reg  signed [OUT_WIDTH-1:0] diff_im
);

    // For T_1 and T_3 the difference leaves as the operand pair of the 45-degree rotation, which
    // dif8_rotate scales by 181 / 256 in the following cycle. T_1 takes (p + q, q - p) and T_3 takes
    // (q - p, -p - q). Each part is rounded on its own operand, so the T_3 parts are formed here and
    // not negated after the product.

    // Sums and differences wrap at OUT_WIDTH, which the caller sizes for the range of its data.
    localparam EXTEND = OUT_WIDTH - IN_WIDTH;

    // OPERANDS
    wire signed [OUT_WIDTH-1:0] x_re_wide = {{EXTEND{x_re[IN_WIDTH-1]}}, x_re};
    wire signed [OUT_WIDTH-1:0] x_im_wide = {{EXTEND{x_im[IN_WIDTH-1]}}, x_im};
    wire signed [OUT_WIDTH-1:0] y_re_wide = {{EXTEND{y_re[IN_WIDTH-1]}}, y_re};
    wire signed [OUT_WIDTH-1:0] y_im_wide = {{EXTEND{y_im[IN_WIDTH-1]}}, y_im};

    wire signed [OUT_WIDTH-1:0] delta_re = x_re_wide - y_re_wide;
    wire signed [OUT_WIDTH-1:0] delta_im = x_im_wide - y_im_wide;
    wire signed [OUT_WIDTH-1:0] negated_re = y_re_wide - x_re_wide;

    // OUTPUTS
    assign sum_re = x_re_wide + y_re_wide;
    assign sum_im = x_im_wide + y_im_wide;

    always @(*) begin
        case (twiddle)
            2'd0: begin
                diff_re = delta_re;
                diff_im = delta_im;
            end
            2'd1: begin
                diff_re = delta_re + delta_im;
                diff_im = delta_im - delta_re;
            end
            2'd2: begin
                diff_re = delta_im;
                diff_im = negated_re;
            end
            default: begin
                diff_re = delta_im - delta_re;
                diff_im = negated_re - delta_im;
            end
        endcase
    end

endmodule
