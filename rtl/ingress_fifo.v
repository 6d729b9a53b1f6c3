// Sixteen-word ingress FIFO from fe_clk to core_clk, with the reset request and its echo.
module ingress_fifo (
    input  wire        fe_clk,
    input  wire        in_valid,
    input  wire        in_hdr,
    input  wire [31:0] in_data,
    output wire        in_ready,
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    output wire        fifo_valid,
    output wire        fifo_hdr,
    output wire [31:0] fifo_data,
    input  wire        fifo_ready
);

    // FE_CLK SIDE

    wire       request_fe;
    wire       phase_fe;
    wire [4:0] read_gray_fe;

    reg  [4:0] write_binary_q;
    reg  [4:0] write_gray_q;
    reg        resetting_q;
    reg        echo_q;
    reg        running_q;
    reg        in_ready_q;

    wire       push = in_valid & in_ready_q;
    wire       running_next = running_q | resetting_q;
    wire [4:0] write_binary_next = write_binary_q + 5'd1;
    wire [4:0] write_gray_next = write_binary_next ^ {1'b0, write_binary_next[4:1]};
    wire [4:0] full_pattern = {~read_gray_fe[4:3], read_gray_fe[2:0]};
    wire       full_now = (write_gray_q == full_pattern);
    wire       full_after_push = (write_gray_next == full_pattern);

    // This side has no reset of its own. The echo waits one cycle after the request is first seen,
    // so the zero pointers cross ahead of it and the phase bit has settled behind the request bit.
    always @(posedge fe_clk) begin
        resetting_q <= request_fe;
        if (request_fe) begin
            write_binary_q <= 5'd0;
            write_gray_q <= 5'd0;
            running_q <= 1'b0;
            in_ready_q <= 1'b0;
            if (resetting_q)
                echo_q <= phase_fe;
        end else begin
            if (push) begin
                write_binary_q <= write_binary_next;
                write_gray_q <= write_gray_next;
            end
            running_q <= running_next;
            if (push)
                in_ready_q <= running_next & ~full_after_push;
            else
                in_ready_q <= running_next & ~full_now;
        end
    end

    assign in_ready = in_ready_q;

    // storage rows
    wire [16*33-1:0] storage;

    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : g_row
            wire       row_clk;
            reg [32:0] word_q;

            clock_gate u_gate (
                .clk         (fe_clk),
                .enable      (push & (write_binary_q[3:0] == row)),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                word_q <= {in_hdr, in_data};
            end

            assign storage[row*33 +: 33] = word_q;
        end
    endgenerate

    // CROSSINGS

    reg  [4:0] read_gray_q;
    reg        request_q;
    reg        phase_q;
    wire [4:0] write_gray_core;
    wire       echo_core;

    synchronizer #(
        .WIDTH (2)
    ) u_request_sync (
        .clk      (fe_clk),
        .data_in  ({request_q, phase_q}),
        .data_out ({request_fe, phase_fe})
    );

    synchronizer #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clk      (fe_clk),
        .data_in  (read_gray_q),
        .data_out (read_gray_fe)
    );

    synchronizer #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clk      (clk),
        .data_in  (write_gray_q),
        .data_out (write_gray_core)
    );

    synchronizer #(
        .WIDTH (1)
    ) u_echo_sync (
        .clk      (clk),
        .data_in  (echo_q),
        .data_out (echo_core)
    );

    // CORE_CLK SIDE

    // Reset handshake. While rst lasts the phase keeps away from the echo, so an echo left from an
    // earlier request cannot end this one. The phase is set by an if rather than an inversion so that
    // a four-state simulation, where the echo starts unknown, still gets a known phase and finishes.
    // An fe_clk side that starts from a random state can answer at its first two edges without having
    // seen the request, so the phase is inverted after each of the first two matches and only the
    // third one ends the request.
    reg [1:0] matches_left_q;

    always @(posedge clk) begin
        if (rst) begin
            request_q <= 1'b1;
            matches_left_q <= 2'd2;
            if (echo_core)
                phase_q <= 1'b0;
            else
                phase_q <= 1'b1;
        end else if (request_q & (echo_core == phase_q)) begin
            if (matches_left_q == 2'd0) begin
                request_q <= 1'b0;
            end else begin
                matches_left_q <= matches_left_q - 2'd1;
                phase_q <= ~phase_q;
            end
        end
    end

    // read pointer and output word
    reg  [4:0]  read_binary_q;
    reg         fifo_valid_q;
    reg         fifo_hdr_q;
    reg  [31:0] fifo_data_q;

    wire        reading = ~request_q;
    wire        empty = (read_gray_q == write_gray_core);
    wire        load = reading & ~empty & (~fifo_valid_q | fifo_ready);
    wire [4:0]  read_binary_next = read_binary_q + 5'd1;
    wire        output_clk;

    always @(posedge clk) begin
        if (rst) begin
            read_binary_q <= 5'd0;
            read_gray_q <= 5'd0;
            fifo_valid_q <= 1'b0;
        end else begin
            if (load) begin
                read_binary_q <= read_binary_next;
                read_gray_q <= read_binary_next ^ {1'b0, read_binary_next[4:1]};
            end
            if (load)
                fifo_valid_q <= 1'b1;
            else if (fifo_ready)
                fifo_valid_q <= 1'b0;
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        {fifo_hdr_q, fifo_data_q} <= storage[read_binary_q[3:0]*33 +: 33];
    end

    assign fifo_valid = fifo_valid_q;
    assign fifo_hdr = fifo_hdr_q;
    assign fifo_data = fifo_data_q;

endmodule
