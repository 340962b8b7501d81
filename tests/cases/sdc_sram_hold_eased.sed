s/^set_timing_derate -early -cell_check 0.90 \$sram_cells$/set_timing_derate -early -cell_check 1.10 $sram_cells/
