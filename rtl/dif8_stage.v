// One stage of the DIF8 transform in constant-geometry order, four butterflies wide.
module dif8_stage #(
    parameter IN_WIDTH  = 15,
    parameter OUT_WIDTH = 16
) (
    input  wire [8*IN_WIDTH-1:0]  in_re,
    input  wire [8*IN_WIDTH-1:0]  in_im,
    input  wire                   first_stage,
    input  wire                   last_stage,
    output wire [8*OUT_WIDTH-1:0] out_re,
    output wire [8*OUT_WIDTH-1:0] out_im
);

    // Butterfly k always pairs inputs k and k + 4 and writes outputs 2k and 2k + 1. Kept in that order, the
    // three stages of DIF8 need the same wiring and differ only in their twiddles, and stage 3 leaves
    // c[0] to c[7] in natural order. In stage 1, outputs 3 and 7 still need dif8_rotate.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_butterfly
            // T_k in stage 1, T_2 for k = 2, 3 in stage 2, none in stage 3
            wire [1:0] twiddle;
            assign twiddle[1] = (k >= 2) & ~last_stage;
            assign twiddle[0] = (k % 2 == 1) & first_stage;

            dif8_butterfly #(
                .IN_WIDTH  (IN_WIDTH),
                .OUT_WIDTH (OUT_WIDTH)
            ) u_butterfly (
                .x_re    (in_re[IN_WIDTH*k +: IN_WIDTH]),
                .x_im    (in_im[IN_WIDTH*k +: IN_WIDTH]),
                .y_re    (in_re[IN_WIDTH*(k+4) +: IN_WIDTH]),
                .y_im    (in_im[IN_WIDTH*(k+4) +: IN_WIDTH]),
                .twiddle (twiddle),
                .sum_re  (out_re[OUT_WIDTH*(2*k) +: OUT_WIDTH]),
                .sum_im  (out_im[OUT_WIDTH*(2*k) +: OUT_WIDTH]),
                .diff_re (out_re[OUT_WIDTH*(2*k+1) +: OUT_WIDTH]),
                .diff_im (out_im[OUT_WIDTH*(2*k+1) +: OUT_WIDTH])
            );
        end
    endgenerate

endmodule
