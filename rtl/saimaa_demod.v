// FSK demodulator and Viterbi decoder slice for one uplink beam.
module saimaa_demod #(
    parameter BINS_PER_SUBBAND = 8
) (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire        fe_clk,
    input  wire        in_valid,
    input  wire        in_hdr,
    input  wire [31:0] in_data,
    output wire        in_ready,

    output wire        out_valid,
    output wire        out_last,
    output wire        out_status,
    output wire [31:0] out_data,
    input  wire        out_ready,

    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // RESET
    // core_rst_n is synchronous to core_clk; two registers at the north edge
    // decouple the pin from the distribution tree.
    reg  rst_n_q1;
    reg  rst_n_q2;
    wire rst;

    always @(posedge core_clk) begin
        rst_n_q1 <= core_rst_n;
        rst_n_q2 <= rst_n_q1;
    end

    assign rst = ~rst_n_q2;

    // Scan chains are stitched after placement.
    assign scan_out = 16'b0;

    // INGRESS
    wire        fifo_valid;
    wire        fifo_hdr;
    wire [31:0] fifo_data;
    wire        fifo_ready;

    ingress_fifo u_ingress_fifo (
        .fe_clk     (fe_clk),
        .in_valid   (in_valid),
        .in_hdr     (in_hdr),
        .in_data    (in_data),
        .in_ready   (in_ready),
        .clk        (core_clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .fifo_valid (fifo_valid),
        .fifo_hdr   (fifo_hdr),
        .fifo_data  (fifo_data),
        .fifo_ready (fifo_ready)
    );

    // HOP CONTROL
    wire        smp_valid;
    wire        smp_start;
    wire [31:0] smp_data;
    wire [2:0]  smp_subband;
    wire [3:0]  smp_epoch;
    wire [95:0] hop_freq;
    wire        stat_req_valid;
    wire [15:0] stat_req_tag;
    wire [15:0] hop_number;
    wire        ev_hop_cut;
    wire        ev_word_dropped;
    wire        ev_config_write;

    hop_control #(
        .BINS_PER_SUBBAND (BINS_PER_SUBBAND)
    ) u_hop_control (
        .clk             (core_clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .fifo_valid      (fifo_valid),
        .fifo_hdr        (fifo_hdr),
        .fifo_data       (fifo_data),
        .fifo_ready      (fifo_ready),
        .smp_valid       (smp_valid),
        .smp_start       (smp_start),
        .smp_data        (smp_data),
        .smp_subband     (smp_subband),
        .smp_epoch       (smp_epoch),
        .hop_freq        (hop_freq),
        .stat_req_valid  (stat_req_valid),
        .stat_req_tag    (stat_req_tag),
        .hop_number      (hop_number),
        .ev_hop_cut      (ev_hop_cut),
        .ev_word_dropped (ev_word_dropped),
        .ev_config_write (ev_config_write)
    );

    // FILTER BANK
    wire        fil_valid;
    wire        fil_start;
    wire [2:0]  fil_subband;
    wire [3:0]  fil_epoch;
    wire [95:0] fil_i;
    wire [95:0] fil_q;

    polyphase_filter u_polyphase_filter (
        .clk         (core_clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .smp_valid   (smp_valid),
        .smp_start   (smp_start),
        .smp_data    (smp_data),
        .smp_subband (smp_subband),
        .smp_epoch   (smp_epoch),
        .fil_valid   (fil_valid),
        .fil_start   (fil_start),
        .fil_subband (fil_subband),
        .fil_epoch   (fil_epoch),
        .fil_i       (fil_i),
        .fil_q       (fil_q)
    );

    wire         bfft_valid;
    wire         bfft_start;
    wire [2:0]   bfft_subband;
    wire [3:0]   bfft_epoch;
    wire [111:0] bfft_i;
    wire [111:0] bfft_q;

    bank_fft u_bank_fft (
        .clk          (core_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .fil_valid    (fil_valid),
        .fil_start    (fil_start),
        .fil_subband  (fil_subband),
        .fil_epoch    (fil_epoch),
        .fil_i        (fil_i),
        .fil_q        (fil_q),
        .bfft_valid   (bfft_valid),
        .bfft_start   (bfft_start),
        .bfft_subband (bfft_subband),
        .bfft_epoch   (bfft_epoch),
        .bfft_i       (bfft_i),
        .bfft_q       (bfft_q)
    );

    // MIXER
    wire        mix_a_valid;
    wire [13:0] mix_a_i;
    wire [13:0] mix_a_q;
    wire        mix_b_valid;
    wire [13:0] mix_b_i;
    wire [13:0] mix_b_q;
    wire [1:0]  mix_slot;
    wire [7:0]  mix_block;
    wire        mix_start;
    wire [2:0]  mix_subband;
    wire [3:0]  mix_epoch;

    mixer #(
        .BINS_PER_SUBBAND (BINS_PER_SUBBAND)
    ) u_mixer (
        .clk          (core_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .bfft_valid   (bfft_valid),
        .bfft_start   (bfft_start),
        .bfft_subband (bfft_subband),
        .bfft_epoch   (bfft_epoch),
        .bfft_i       (bfft_i),
        .bfft_q       (bfft_q),
        .hop_freq     (hop_freq),
        .mix_a_valid  (mix_a_valid),
        .mix_a_i      (mix_a_i),
        .mix_a_q      (mix_a_q),
        .mix_b_valid  (mix_b_valid),
        .mix_b_i      (mix_b_i),
        .mix_b_q      (mix_b_q),
        .mix_slot     (mix_slot),
        .mix_block    (mix_block),
        .mix_start    (mix_start),
        .mix_subband  (mix_subband),
        .mix_epoch    (mix_epoch)
    );

    // TONE DETECTION
    wire        ct_a_valid;
    wire [13:0] ct_a_i;
    wire [13:0] ct_a_q;
    wire [5:0]  ct_a_channel;
    wire [3:0]  ct_a_symbol;
    wire [2:0]  ct_a_sample;
    wire [3:0]  ct_a_epoch;
    wire        ct_b_valid;
    wire [13:0] ct_b_i;
    wire [13:0] ct_b_q;
    wire [5:0]  ct_b_channel;
    wire [3:0]  ct_b_symbol;
    wire [2:0]  ct_b_sample;
    wire [3:0]  ct_b_epoch;

    corner_turn #(
        .BINS_PER_SUBBAND (BINS_PER_SUBBAND)
    ) u_corner_turn (
        .clk          (core_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .mix_a_valid  (mix_a_valid),
        .mix_a_i      (mix_a_i),
        .mix_a_q      (mix_a_q),
        .mix_b_valid  (mix_b_valid),
        .mix_b_i      (mix_b_i),
        .mix_b_q      (mix_b_q),
        .mix_slot     (mix_slot),
        .mix_block    (mix_block),
        .mix_start    (mix_start),
        .mix_subband  (mix_subband),
        .mix_epoch    (mix_epoch),
        .ct_a_valid   (ct_a_valid),
        .ct_a_i       (ct_a_i),
        .ct_a_q       (ct_a_q),
        .ct_a_channel (ct_a_channel),
        .ct_a_symbol  (ct_a_symbol),
        .ct_a_sample  (ct_a_sample),
        .ct_a_epoch   (ct_a_epoch),
        .ct_b_valid   (ct_b_valid),
        .ct_b_i       (ct_b_i),
        .ct_b_q       (ct_b_q),
        .ct_b_channel (ct_b_channel),
        .ct_b_symbol  (ct_b_symbol),
        .ct_b_sample  (ct_b_sample),
        .ct_b_epoch   (ct_b_epoch)
    );

    wire         tfft_valid;
    wire [127:0] tfft_re;
    wire [127:0] tfft_im;
    wire [5:0]   tfft_channel;
    wire [3:0]   tfft_symbol;
    wire [3:0]   tfft_epoch;

    tone_fft u_tone_fft (
        .clk          (core_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .ct_a_valid   (ct_a_valid),
        .ct_a_i       (ct_a_i),
        .ct_a_q       (ct_a_q),
        .ct_a_channel (ct_a_channel),
        .ct_a_symbol  (ct_a_symbol),
        .ct_a_sample  (ct_a_sample),
        .ct_a_epoch   (ct_a_epoch),
        .ct_b_valid   (ct_b_valid),
        .ct_b_i       (ct_b_i),
        .ct_b_q       (ct_b_q),
        .ct_b_channel (ct_b_channel),
        .ct_b_symbol  (ct_b_symbol),
        .ct_b_sample  (ct_b_sample),
        .ct_b_epoch   (ct_b_epoch),
        .tfft_valid   (tfft_valid),
        .tfft_re      (tfft_re),
        .tfft_im      (tfft_im),
        .tfft_channel (tfft_channel),
        .tfft_symbol  (tfft_symbol),
        .tfft_epoch   (tfft_epoch)
    );

    wire         en_valid;
    wire [231:0] en_energy;
    wire [5:0]   en_channel;
    wire [3:0]   en_symbol;
    wire [3:0]   en_epoch;

    tone_energy u_tone_energy (
        .clk          (core_clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .tfft_valid   (tfft_valid),
        .tfft_re      (tfft_re),
        .tfft_im      (tfft_im),
        .tfft_channel (tfft_channel),
        .tfft_symbol  (tfft_symbol),
        .tfft_epoch   (tfft_epoch),
        .en_valid     (en_valid),
        .en_energy    (en_energy),
        .en_channel   (en_channel),
        .en_symbol    (en_symbol),
        .en_epoch     (en_epoch)
    );

    wire        met_valid;
    wire [11:0] met_value;
    wire [5:0]  met_channel;
    wire [3:0]  met_symbol;
    wire [3:0]  met_epoch;

    rank_sorter u_rank_sorter (
        .clk         (core_clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .en_valid    (en_valid),
        .en_energy   (en_energy),
        .en_channel  (en_channel),
        .en_symbol   (en_symbol),
        .en_epoch    (en_epoch),
        .met_valid   (met_valid),
        .met_value   (met_value),
        .met_channel (met_channel),
        .met_symbol  (met_symbol),
        .met_epoch   (met_epoch)
    );

    // DEINTERLEAVER
    wire       vit_valid;
    wire       vit_first;
    wire       vit_last;
    wire [3:0] vit_metric0;
    wire [3:0] vit_metric1;
    wire [5:0] vit_channel;
    wire       vit_drop;
    wire       vit_accept;
    wire       ev_overrun;

    deinterleaver #(
        .BINS_PER_SUBBAND (BINS_PER_SUBBAND)
    ) u_deinterleaver (
        .clk         (core_clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .met_valid   (met_valid),
        .met_value   (met_value),
        .met_channel (met_channel),
        .met_symbol  (met_symbol),
        .met_epoch   (met_epoch),
        .vit_valid   (vit_valid),
        .vit_first   (vit_first),
        .vit_last    (vit_last),
        .vit_metric0 (vit_metric0),
        .vit_metric1 (vit_metric1),
        .vit_channel (vit_channel),
        .vit_drop    (vit_drop),
        .vit_accept  (vit_accept),
        .ev_overrun  (ev_overrun)
    );

    // DECODER
    wire         frm_valid;
    wire [5:0]   frm_channel;
    wire [121:0] frm_bits;
    wire [1:0]   frm_credit;

    viterbi u_viterbi (
        .clk         (core_clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .vit_valid   (vit_valid),
        .vit_first   (vit_first),
        .vit_last    (vit_last),
        .vit_metric0 (vit_metric0),
        .vit_metric1 (vit_metric1),
        .vit_channel (vit_channel),
        .vit_drop    (vit_drop),
        .vit_accept  (vit_accept),
        .frm_valid   (frm_valid),
        .frm_channel (frm_channel),
        .frm_bits    (frm_bits),
        .frm_credit  (frm_credit)
    );

    // EGRESS
    egress u_egress (
        .clk             (core_clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .frm_valid       (frm_valid),
        .frm_channel     (frm_channel),
        .frm_bits        (frm_bits),
        .frm_credit      (frm_credit),
        .stat_req_valid  (stat_req_valid),
        .stat_req_tag    (stat_req_tag),
        .hop_number      (hop_number),
        .ev_hop_cut      (ev_hop_cut),
        .ev_word_dropped (ev_word_dropped),
        .ev_config_write (ev_config_write),
        .ev_overrun      (ev_overrun),
        .out_valid       (out_valid),
        .out_last        (out_last),
        .out_status      (out_status),
        .out_data        (out_data),
        .out_ready       (out_ready)
    );

endmodule
