# spare group
# name, master and count. The x4 sizes let one group serve logic twice as far as the x2 sizes,
# so about a quarter of the groups cover the block. Every input is tied low, the flop's reset
# included, so that the flop holds 0. The diode stays open for a mend whose new wiring breaks an
# antenna rule, since a metal-only ECO can add no diode.
set spare_mix {
    sdfrtp sky130_fd_sc_hd__sdfrtp_4 1
    xor2 sky130_fd_sc_hd__xor2_4 1
    mux2 sky130_fd_sc_hd__mux2_4 1
    a21oi sky130_fd_sc_hd__a21oi_4 1
    o21ai sky130_fd_sc_hd__o21ai_4 1
    and2 sky130_fd_sc_hd__and2_4 1
    nand2 sky130_fd_sc_hd__nand2_4 2
    nor2 sky130_fd_sc_hd__nor2_4 2
    inv sky130_fd_sc_hd__inv_4 3
    diode sky130_fd_sc_hd__diode_2 1
    conb sky130_fd_sc_hd__conb_1 1
}
set spare_open {diode}

# reach
# nand2_4, the weakest single-stage spare, reaches the 0.5 ns slew limit at ss_100C_1v60 at
# 104.6 fF with 0.5 ns at its input; out and back to one x4 input (4.5 fF) over met3's
# 0.215 fF/um that is (104.6 - 4.5) / (2 x 0.215) = 233 um
set spare_reach 230.0
