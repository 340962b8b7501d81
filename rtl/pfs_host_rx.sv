module pfs_host_rx #(
    parameter int CHANNELS = 16
) (
    input  logic                     hclk,
    input  logic                     hrst_n,
    input  logic                     scan_en,

    input  logic                     host_in_valid,
    output logic                     host_in_ready,
    input  logic [15:0]              host_in_data,
    input  logic                     host_in_last,

    input  logic                     cdc_busy,
    output logic                     commit_request,
    output logic [2:0]               commit_flags,
    output logic [47:0]              commit_count,
    output logic                     status_request,

    output logic [63:0]              phase,
    output logic [63:0]              diff1,
    output logic [63:0]              diff2,
    output logic [63:0]              diff3,
    output logic [CHANNELS*32-1:0]   offset,
    output logic [7:0]               fft_shift,
    output logic [4:0]               det_shift,
    output logic [23:0]              subint_len,

    output logic [15:0]              bad_count
);

    localparam int CHANNEL_BITS = $clog2(CHANNELS);
    localparam int OFFSET_WORDS = 2 * CHANNELS;

    localparam logic [3:0] TYPE_WRITE = 4'h1;
    localparam logic [3:0] TYPE_COMMIT = 4'h2;
    localparam logic [3:0] TYPE_STATUS = 4'h3;

    localparam logic [11:0] ADDRESS_FFT_SHIFT = 12'h010;
    localparam logic [11:0] ADDRESS_DET_SHIFT = 12'h011;
    localparam logic [11:0] ADDRESS_LENGTH = 12'h012;
    localparam logic [11:0] ADDRESS_OFFSET = 12'h020;

    typedef enum logic [1:0] {
        PACKET_START,
        PACKET_WRITE,
        PACKET_COMMIT,
        PACKET_DISCARD
    } packet_state_t;

    packet_state_t packet_state;
    packet_state_t packet_state_next;
    logic [11:0]   address;
    logic [1:0]    count_index;
    logic          take;
    logic [3:0]    word_type;
    logic          register_write;
    logic          bad_packet;

    assign host_in_ready = !cdc_busy;
    assign take = host_in_valid && host_in_ready;
    assign word_type = host_in_data[15:12];
    assign register_write = take && (packet_state == PACKET_WRITE);

    // packet parser
    always_comb begin
        packet_state_next = packet_state;
        commit_request = 1'b0;
        status_request = 1'b0;
        bad_packet = 1'b0;
        if (take) begin
            case (packet_state)
                PACKET_START: begin
                    if (word_type == TYPE_WRITE) begin
                        packet_state_next = host_in_last ? PACKET_START : PACKET_WRITE;
                    end else if (word_type == TYPE_COMMIT) begin
                        packet_state_next = host_in_last ? PACKET_START : PACKET_COMMIT;
                        bad_packet = host_in_last;
                    end else if (word_type == TYPE_STATUS) begin
                        packet_state_next = host_in_last ? PACKET_START : PACKET_DISCARD;
                        status_request = host_in_last;
                    end else begin
                        packet_state_next = host_in_last ? PACKET_START : PACKET_DISCARD;
                        bad_packet = host_in_last;
                    end
                end
                PACKET_WRITE: begin
                    if (host_in_last) begin
                        packet_state_next = PACKET_START;
                    end
                end
                PACKET_COMMIT: begin
                    if (host_in_last) begin
                        packet_state_next = PACKET_START;
                        commit_request = (count_index == 2'd2);
                        bad_packet = (count_index != 2'd2);
                    end else if (count_index == 2'd2) begin
                        packet_state_next = PACKET_DISCARD;
                    end
                end
                default: begin
                    if (host_in_last) begin
                        packet_state_next = PACKET_START;
                        bad_packet = 1'b1;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            packet_state <= PACKET_START;
        end else begin
            packet_state <= packet_state_next;
        end
    end

    // address and commit word counters
    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            address <= '0;
            count_index <= '0;
            commit_flags <= '0;
        end else if (take && packet_state == PACKET_START) begin
            address <= host_in_data[11:0];
            count_index <= '0;
            commit_flags <= host_in_data[2:0];
        end else if (register_write) begin
            address <= address + 12'd1;
        end else if (take && packet_state == PACKET_COMMIT) begin
            count_index <= count_index + 2'd1;
        end
    end

    // bad packet counter
    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            bad_count <= '0;
        end else if (bad_packet && bad_count != 16'hFFFF) begin
            bad_count <= bad_count + 16'd1;
        end
    end

    // commit load count
    // Words are written as they arrive. No capture can be in progress, because
    // host_in_ready is low from the commit until the acknowledge.
    logic [15:0] count_word [3];

    for (genvar i = 0; i < 3; i++) begin : g_count
        logic        count_clock;
        logic [15:0] word;

        pfs_clock_gate u_gate (
            .clk      (hclk),
            .enable   (take && packet_state == PACKET_COMMIT && count_index == i),
            .scan_en  (scan_en),
            .gated_clk(count_clock)
        );

        always_ff @(posedge count_clock) begin
            word <= host_in_data;
        end

        assign count_word[i] = word;
    end

    assign commit_count = {count_word[2], count_word[1], count_word[0]};

    // phase model words
    logic [15:0] model_word [16];

    for (genvar i = 0; i < 16; i++) begin : g_model
        logic        model_clock;
        logic [15:0] word;

        pfs_clock_gate u_gate (
            .clk      (hclk),
            .enable   (register_write && address == i),
            .scan_en  (scan_en),
            .gated_clk(model_clock)
        );

        always_ff @(posedge model_clock) begin
            word <= host_in_data;
        end

        assign model_word[i] = word;
    end

    assign phase = {model_word[3], model_word[2], model_word[1], model_word[0]};
    assign diff1 = {model_word[7], model_word[6], model_word[5], model_word[4]};
    assign diff2 = {model_word[11], model_word[10], model_word[9], model_word[8]};
    assign diff3 = {model_word[15], model_word[14], model_word[13], model_word[12]};

    // dispersion offsets
    for (genvar i = 0; i < OFFSET_WORDS; i++) begin : g_offset
        logic        offset_clock;
        logic [15:0] word;

        pfs_clock_gate u_gate (
            .clk      (hclk),
            .enable   (register_write && address == ADDRESS_OFFSET + i),
            .scan_en  (scan_en),
            .gated_clk(offset_clock)
        );

        always_ff @(posedge offset_clock) begin
            word <= host_in_data;
        end

        assign offset[16*i +: 16] = word;
    end

    // scale set
    logic [CHANNEL_BITS-1:0] fft_shift_value;
    logic [4:0]              det_shift_value;
    logic [15:0]             length_low;
    logic [7:0]              length_high;
    logic                    fft_shift_clock;
    logic                    det_shift_clock;
    logic                    length_low_clock;
    logic                    length_high_clock;

    pfs_clock_gate u_fft_shift_gate (
        .clk      (hclk),
        .enable   (register_write && address == ADDRESS_FFT_SHIFT),
        .scan_en  (scan_en),
        .gated_clk(fft_shift_clock)
    );

    pfs_clock_gate u_det_shift_gate (
        .clk      (hclk),
        .enable   (register_write && address == ADDRESS_DET_SHIFT),
        .scan_en  (scan_en),
        .gated_clk(det_shift_clock)
    );

    pfs_clock_gate u_length_low_gate (
        .clk      (hclk),
        .enable   (register_write && address == ADDRESS_LENGTH),
        .scan_en  (scan_en),
        .gated_clk(length_low_clock)
    );

    pfs_clock_gate u_length_high_gate (
        .clk      (hclk),
        .enable   (register_write && address == ADDRESS_LENGTH + 12'd1),
        .scan_en  (scan_en),
        .gated_clk(length_high_clock)
    );

    always_ff @(posedge fft_shift_clock) begin
        fft_shift_value <= host_in_data[CHANNEL_BITS-1:0];
    end

    always_ff @(posedge det_shift_clock) begin
        det_shift_value <= host_in_data[4:0];
    end

    always_ff @(posedge length_low_clock) begin
        length_low <= host_in_data;
    end

    always_ff @(posedge length_high_clock) begin
        length_high <= host_in_data[7:0];
    end

    assign fft_shift = {{(8 - CHANNEL_BITS){1'b0}}, fft_shift_value};
    assign det_shift = det_shift_value;
    assign subint_len = {length_high, length_low};

endmodule
