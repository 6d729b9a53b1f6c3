// The header check as the layout sees it: registers' inverted outputs in, the inverted flag out.
module header_cone (
    input  wire        fifo_hdr_n,
    input  wire        hop_open_n,
    input  wire [31:0] fifo_data_n,
    output wire        word_is_header_n
);

    wire word_is_header;

    header_check u_check (
        .fifo_hdr       (~fifo_hdr_n),
        .hop_open       (~hop_open_n),
        .fifo_data      (~fifo_data_n),
        .word_is_header (word_is_header)
    );

    assign word_is_header_n = ~word_is_header;

endmodule
