module pfs_sram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        select_n,
    input  logic        port1_enable,
    input  logic        write_n,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic port0_clk;
    logic port1_clk;

    // port clocks
    // the macro draws power on every edge of each clock, selected or not. Port 0 is clocked only
    // in the cycles in which it is selected, and the select and the gate's enable come from the
    // same registers; a read still completes on that cycle's falling edge, and the read data
    // holds until the next access. Port 1 is unused, and its clock runs only while the caller
    // enables it, which keeps its select register at the tied value and its pin timed; that
    // gate lies by the pin, at the corner opposite port 0.
    pfs_clock_gate u_port0_gate (
        .clk      (clk),
        .enable   (~select_n),
        .scan_en  (scan_en),
        .gated_clk(port0_clk)
    );

    pfs_clock_gate u_port1_gate (
        .clk      (clk),
        .enable   (port1_enable),
        .scan_en  (scan_en),
        .gated_clk(port1_clk)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0  (port0_clk),
        .csb0  (select_n),
        .web0  (write_n),
        .wmask0(4'hf),
        .addr0 (address),
        .din0  (write_data),
        .dout0 (read_data),
        .clk1  (port1_clk),
        .csb1  (1'b1),
        .addr1 (9'd0),
        .dout1 ()
    );

`ifndef SYNTHESIS
    // clock checks
    // each port's clock edges are counted against the enable that its gate holds at the rising
    // edge of clk, modelled as the gate's latch, since an asynchronous reset can close the gate
    // while clk is low; the count is compared at the falling edge, when nothing else moves
    logic port0_ticks = 1'b0;
    logic port1_ticks = 1'b0;
    logic [1:0] ticks_seen = '0;
    logic [1:0] latched;
    logic [1:0] opened;
    logic started = 1'b0;

    always_latch begin
        if (!clk) latched = {scan_en | port1_enable, scan_en | ~select_n};
    end

    always @(posedge clk) opened <= latched;
    always @(posedge port0_clk) port0_ticks <= ~port0_ticks;
    always @(posedge port1_clk) port1_ticks <= ~port1_ticks;

    always @(negedge clk) begin
        if (started && !$isunknown({opened, port1_ticks, port0_ticks, ticks_seen})) begin
            port0_when_selected: assert ((port0_ticks != ticks_seen[0]) == opened[0]);
            port1_when_enabled: assert ((port1_ticks != ticks_seen[1]) == opened[1]);
        end
        ticks_seen <= {port1_ticks, port0_ticks};
        started <= 1'b1;
    end
`endif

endmodule
