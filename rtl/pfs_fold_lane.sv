module pfs_fold_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic        read_enable,
    input  logic        read_fold,
    input  logic [9:0]  address,
    input  logic [23:0] stokes,
    input  logic        clear_enable,
    input  logic [8:0]  clear_address,
    output logic [31:0] read_data,
    output logic        clamped
);

    logic        valid1;
    logic        fold1;
    logic        valid2;
    logic        fold2;
    logic        valid3;
    logic        clear3;
    logic [9:0]  address1;
    logic [9:0]  address2;
    logic [9:0]  address3;
    logic [23:0] stokes1;
    logic [32:0] wide_sum;
    logic [31:0] saturated_sum;
    logic [31:0] sum3;
    logic        read_low;
    logic        read_high;
    logic        write_low;
    logic        write_high;
    logic [31:0] read_data_low;
    logic [31:0] read_data_high;

    // pipeline control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            fold1 <= 1'b0;
            valid2 <= 1'b0;
            fold2 <= 1'b0;
            valid3 <= 1'b0;
            clear3 <= 1'b0;
        end else begin
            valid1 <= read_enable;
            fold1 <= read_enable & read_fold;
            valid2 <= valid1;
            fold2 <= fold1;
            valid3 <= valid2;
            clear3 <= clear_enable;
        end
    end

    // E1 and E2: the lane's copy of the address and the read data
    always_ff @(posedge clk) begin
        address1 <= address;
        stokes1 <= stokes;
        address2 <= address1;
        read_data <= address1[9] ? read_data_high : read_data_low;
    end

    // E3: saturating sum, zero for a dump read or a clear
    assign wide_sum = {read_data[31], read_data} + {{9{stokes1[23]}}, stokes1};
    assign saturated_sum = (wide_sum[32] != wide_sum[31]) ? {wide_sum[32], {31{~wide_sum[32]}}} : wide_sum[31:0];

    assign clamped = fold2 & (wide_sum[32] != wide_sum[31]);

    always_ff @(posedge clk) begin
        address3 <= clear_enable ? {1'b0, clear_address} : address2;
        sum3 <= fold2 ? saturated_sum : 32'd0;
    end

    // E4: write-back, or a clear of both macros at once
    assign read_low = read_enable & ~address[9];
    assign read_high = read_enable & address[9];
    assign write_low = clear3 | (valid3 & ~address3[9]);
    assign write_high = clear3 | (valid3 & address3[9]);

    pfs_sram u_sram_low (
        .clk         (clk),
        .scan_en     (scan_en),
        .select_n    (~(read_low | write_low)),
        .write_n     (~write_low),
        .port1_enable(clear3),
        .address     (write_low ? address3[8:0] : address[8:0]),
        .write_data  (sum3),
        .read_data   (read_data_low)
    );

    pfs_sram u_sram_high (
        .clk         (clk),
        .scan_en     (scan_en),
        .select_n    (~(read_high | write_high)),
        .write_n     (~write_high),
        .port1_enable(clear3),
        .address     (write_high ? address3[8:0] : address[8:0]),
        .write_data  (sum3),
        .read_data   (read_data_high)
    );

`ifndef SYNTHESIS
    // assertion enable
    logic checks_off;

    pfs_check_enable u_check_enable (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .checks_off(checks_off)
    );

    // checks
    read_write_low: assert property (@(posedge clk) disable iff (checks_off) !(read_low && write_low));
    read_write_high: assert property (@(posedge clk) disable iff (checks_off) !(read_high && write_high));

    read_pending: assert property (@(posedge clk) disable iff (checks_off)
        read_enable |-> !(valid1 && address1 == address) && !(valid2 && address2 == address)
                        && !(valid3 && address3 == address));

    // the read address leaves the E0 register one cycle after E0, so the write-back is three cycles later
    write_back_distance: assert property (@(posedge clk) disable iff (checks_off)
        $past(read_enable, 3) |-> (address3[9] ? write_high : write_low) && address3 == $past(address, 3));
`endif

endmodule
