`timescale 1ns / 1ps

module fold_bounds_tb;

    pfs_tb bench ();

    int written = 0;

    // word address of parameter s: lane s, its upper macro for bit 9
    task automatic write_word(input int parameter_index, input logic [9:0] address, input logic [31:0] value);
        case ({2'(parameter_index), address[9]})
            3'b000: bench.dut.u_fold.g_lane[0].u_lane.u_sram_low.u_macro.memory[address[8:0]] = value;
            3'b001: bench.dut.u_fold.g_lane[0].u_lane.u_sram_high.u_macro.memory[address[8:0]] = value;
            3'b010: bench.dut.u_fold.g_lane[1].u_lane.u_sram_low.u_macro.memory[address[8:0]] = value;
            3'b011: bench.dut.u_fold.g_lane[1].u_lane.u_sram_high.u_macro.memory[address[8:0]] = value;
            3'b100: bench.dut.u_fold.g_lane[2].u_lane.u_sram_low.u_macro.memory[address[8:0]] = value;
            3'b101: bench.dut.u_fold.g_lane[2].u_lane.u_sram_high.u_macro.memory[address[8:0]] = value;
            3'b110: bench.dut.u_fold.g_lane[3].u_lane.u_sram_low.u_macro.memory[address[8:0]] = value;
            default: bench.dut.u_fold.g_lane[3].u_lane.u_sram_high.u_macro.memory[address[8:0]] = value;
        endcase
    endtask

    // presets between two sclk edges, in the macro models' arrays, where the fold reads them back
    initial begin
        forever begin
            wait (bench.fold_preset_wanted);
            @(negedge bench.sclk);
            while (written < bench.fold_presets.size()) begin
                write_word(bench.fold_presets[written].parameter_index, 10'(bench.fold_presets[written].address),
                           32'(bench.fold_presets[written].value));
                written++;
            end
            bench.take_fold_presets();
        end
    end

    // closing count from the bench's own verdict
    final begin
        $display("fold_bounds: %0d passed, %0d failed", bench.error_count == 0, bench.error_count != 0);
    end

endmodule
