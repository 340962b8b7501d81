module pfs_async_fifo #(
    parameter int DEPTH = 16,
    parameter int WIDTH = 33
) (
    input  logic                       scan_en,

    input  logic                       wr_clk,
    input  logic                       wr_rst_n,
    input  logic                       wr_clear,
    input  logic                       wr_valid,
    input  logic [WIDTH-1:0]           wr_data,
    output logic [$clog2(DEPTH):0]     wr_free,

    input  logic                       rd_clk,
    input  logic                       rd_rst_n,
    input  logic                       rd_clear,
    output logic                       rd_valid,
    input  logic                       rd_ready,
    output logic [WIDTH-1:0]           rd_data
);

    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int POINTER_BITS = ADDRESS_BITS + 1;

    function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
        logic [POINTER_BITS-1:0] result;
        result[POINTER_BITS-1] = value[POINTER_BITS-1];
        for (int i = POINTER_BITS - 2; i >= 0; i--) begin
            result[i] = result[i+1] ^ value[i];
        end
        return result;
    endfunction

    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] read_gray;

    // write side
    logic [POINTER_BITS-1:0] read_gray_sync;
    logic [POINTER_BITS-1:0] read_seen;
    logic [3:0]              write_settle;
    logic                    write_enabled;
    logic                    write;
    logic [POINTER_BITS-1:0] write_pointer_next;

    pfs_sync #(
        .WIDTH(POINTER_BITS)
    ) u_read_sync (
        .clk     (wr_clk),
        .rst_n   (wr_rst_n),
        .async_in(read_gray),
        .sync_out(read_gray_sync)
    );

    // The pointer passes one stage more than the clear, so a pointer dropped by
    // a reset of the read side is never taken before wr_clear blocks it.
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            read_seen <= '0;
        end else begin
            read_seen <= from_gray(read_gray_sync);
        end
    end

    // The other side can clear its pointer later than a short reset or clear
    // of this side ends, so each side ignores the other's pointer for 15
    // cycles afterwards. That covers both clocks at 12.8 to 20 ns.
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_settle <= '0;
        end else if (wr_clear) begin
            write_settle <= '0;
        end else if (write_settle != 4'hF) begin
            write_settle <= write_settle + 4'd1;
        end
    end

    assign write_enabled = (write_settle == 4'hF) && !wr_clear;
    assign wr_free = write_enabled ? POINTER_BITS'(DEPTH) - (write_pointer - read_seen) : '0;
    assign write = wr_valid && write_enabled;
    assign write_pointer_next = write_pointer + POINTER_BITS'(1);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (wr_clear) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write) begin
            write_pointer <= write_pointer_next;
            write_gray <= to_gray(write_pointer_next);
        end
    end

    // storage
    logic [WIDTH-1:0] storage [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             entry_clock;
        logic [WIDTH-1:0] entry;

        pfs_clock_gate u_gate (
            .clk      (wr_clk),
            .enable   (write && write_pointer[ADDRESS_BITS-1:0] == i),
            .scan_en  (scan_en),
            .gated_clk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry <= wr_data;
        end

        assign storage[i] = entry;
    end

    // read side
    logic [POINTER_BITS-1:0] write_gray_sync;
    logic [POINTER_BITS-1:0] write_seen;
    logic [POINTER_BITS-1:0] read_pointer_next;
    logic [3:0]              read_settle;
    logic                    read_enabled;

    pfs_sync #(
        .WIDTH(POINTER_BITS)
    ) u_write_sync (
        .clk     (rd_clk),
        .rst_n   (rd_rst_n),
        .async_in(write_gray),
        .sync_out(write_gray_sync)
    );

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            write_seen <= '0;
        end else begin
            write_seen <= from_gray(write_gray_sync);
        end
    end

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_settle <= '0;
        end else if (rd_clear) begin
            read_settle <= '0;
        end else if (read_settle != 4'hF) begin
            read_settle <= read_settle + 4'd1;
        end
    end

    assign read_enabled = (read_settle == 4'hF) && !rd_clear;
    assign rd_valid = (read_pointer != write_seen) && read_enabled;
    assign rd_data = storage[read_pointer[ADDRESS_BITS-1:0]];
    assign read_pointer_next = read_pointer + POINTER_BITS'(1);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (rd_clear) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (rd_valid && rd_ready) begin
            read_pointer <= read_pointer_next;
            read_gray <= to_gray(read_pointer_next);
        end
    end

`ifndef SYNTHESIS
    // assertion enable
    // a simulation may start from random register values, so the checks wait until both domains' resets have
    // been applied and the write domain's has been released for four cycles, which covers the pointer's
    // synchronizer
    bit       write_reset_seen = 1'b0;
    bit       read_reset_seen = 1'b0;
    bit [3:0] released = '0;
    logic     checks_off;

    always @(posedge wr_clk) begin
        if (!wr_rst_n)
            write_reset_seen <= 1'b1;
        released <= {released[2:0], wr_rst_n & write_reset_seen & read_reset_seen};
    end

    always @(posedge rd_clk)
        if (!rd_rst_n)
            read_reset_seen <= 1'b1;

    assign checks_off = !wr_rst_n || !released[3];

    // overflow
    no_overflow: assert property (
        @(posedge wr_clk) disable iff (checks_off)
        !wr_valid || wr_clear || wr_free != '0
    );

    free_in_range: assert property (
        @(posedge wr_clk) disable iff (checks_off)
        wr_free <= POINTER_BITS'(DEPTH)
    );
`endif

endmodule
