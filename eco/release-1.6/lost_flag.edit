# lost status request flag of release 1.6 on release 1.5's spares
# group 43 lies nearest the status word decode, group 35 nearest the waiting count, the request
# pulse, the word's output register and their sclk leaf

# word 3 of a status packet written, from the writer's issue term with credit
# the status state is taken from the state flip-flops and their x2 inverter, because its own
# decode net has an x1 driver that can't take the wire out to the group
spare spare_g43_nor2_0 sky130_fd_sc_hd__nor2_4
pin A net net12093
pin B net u_fold.write_state[1]
load spare_g43_nand2_0/A

spare spare_g43_and2_0 sky130_fd_sc_hd__and2_4
pin A net net3211
pin B net _02711_
load spare_g43_nand2_0/B

spare spare_g43_nand2_0 sky130_fd_sc_hd__nand2_4
load spare_g35_a21oi_0/A2

# word 3 of a status packet outside a dump's second read stage
spare spare_g43_mux2_0 sky130_fd_sc_hd__mux2_4
pin S net _02760_
pin A0 net _02711_
load spare_g35_mux2_0/S

# request that finds 15 waiting
# the and2 buffers the waiting count's nand4, whose x1 output can take no x4 input and wire
spare spare_g35_and2_0 sky130_fd_sc_hd__and2_4
pin A net _01133_
pin B tie hi
load spare_g35_nor2_0/A

spare spare_g35_inv_0 sky130_fd_sc_hd__inv_4
pin A net u_config_cdc.status_req_s
load spare_g35_nor2_0/B

spare spare_g35_nor2_0 sky130_fd_sc_hd__nor2_4
load spare_g35_a21oi_0/B1

# next flag, held clear by the host-domain reset
spare spare_g35_a21oi_0 sky130_fd_sc_hd__a21oi_4
load spare_g35_nor2_1/A

spare spare_g35_nor2_1 sky130_fd_sc_hd__nor2_4
pin B net net14815
load spare_g35_sdfrtp_0/D

# the flag, on the waiting count's leaf and reset, linked between status_waiting[2] and [3]
spare spare_g35_sdfrtp_0 sky130_fd_sc_hd__sdfrtp_4
register u_fold.status_lost
pin CLK net clock_sclk_driver_732_net
pin RESET_B net net11463
pin SCD net u_fold.status_waiting[2]
pin SCE net net322
load spare_g35_a21oi_0/A1
load spare_g35_mux2_0/A1
load u_fold.status_waiting[3]$_DFF_PP0_/SCD

# bit 16 of status word 3
spare spare_g35_mux2_0 sky130_fd_sc_hd__mux2_4
pin A0 net net9963
load u_fold.out_data[16]$_DFF_P_/D
