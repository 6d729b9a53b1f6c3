// Takes a header word with a reserved bit set inside an open hop as a data word.
module header_check (
    input  wire        fifo_hdr,
    input  wire        hop_open,
    input  wire [31:0] fifo_data,
    output wire        word_is_header
);

    wire [3:0] header_type = fifo_data[31:28];

    // reserved bits of each type
    wire hop_reserved = |fifo_data[20:16];
    wire config_reserved = |fifo_data[27:22] | |fifo_data[15:12];
    wire status_reserved = |fifo_data[27:16];
    wire other_reserved = |fifo_data[27:0];

    wire reserved_set = (header_type == 4'd1) ? hop_reserved :
                        (header_type == 4'd2) ? config_reserved :
                        (header_type == 4'd3) ? status_reserved :
                        other_reserved;

    assign word_is_header = fifo_hdr & ~(hop_open & reserved_set);

endmodule
