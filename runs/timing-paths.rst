Worst setup paths and the chain ends
====================================

The whole sign-off at commit ``5655189`` gave +0.042 ns of setup slack at ss_100C_1v60, 0.22 ns less than the first
whole sign-off at ``e39b4b7`` (+0.259 ns), while the flow repairs to 0.1 ns. ``make paths`` lists the worst paths on
the sign-off's extracted parasitics, each split by ``flow/path_table.py`` into the launch clock arrival, the input
budget, the clock-to-output of the first register or macro, the cells and wires of the data path, the capture clock
arrival, the library check, the uncertainty and the common-path credit.

At ``5655189`` the four worst paths are scan-port paths of the func mode. The ports keep their 10 ns budgets in the
func mode too, against the 12.8 ns of sclk, which leaves about 1.2 ns inside the block once the scan flop's SCD setup
(0.82 ns) and the uncertainty are taken. The worst runs from ``scan_in[5]`` through seven repeaters (1.16 ns of cells)
to ``u_fold.alt_count[22]``, the first flop of its chain, which the serpentine stitch had put far from the pin. The
internal paths start at +0.389 ns (FFT butterflies and the detector's products, 10.6 ns of cells each), and no SRAM
path is among the worst 40 of the clock: the worst read path, from a macro's falling-edge output to the lane's read
register, has 4.02 ns of slack after the fix below.

::

   slack  group  start unit -> end unit  launch  input  clock_q  cells  wires  capture  check  uncert  crpr  endpoint
    0.043 sclk   ports -> u_fold  2.932 10.000 0.000 1.161 0.073 2.624 -0.815 -0.400 0.000  u_fold.alt_count[22]$_DFFE_PP0P_
    0.121 sclk   u_fold lane -> ports  2.995 0.000 0.733 1.042 0.210 0.000 0.000 -0.400 0.050  scan_out[5]
    0.176 sclk   u_detect -> ports  2.950 0.000 0.682 1.096 0.200 0.000 0.000 -0.400 0.050  scan_out[6]
    0.318 sclk   u_fold -> ports  2.969 0.000 0.782 0.950 0.132 0.000 0.000 -0.400 0.100  scan_out[4]
    0.389 sclk   u_fft -> u_fft  3.010 0.000 0.655 10.619 0.032 2.699 -0.438 -0.400 0.050  u_fft.high_part[2][21]$_DFF_P_
    0.401 sclk   u_fft -> u_fft  3.016 0.000 0.659 10.653 0.007 2.739 -0.446 -0.400 0.050  u_fft.low_part[3][24]$_DFF_P_
    0.401 sclk   u_fft -> u_fft  3.016 0.000 0.659 10.653 0.007 2.739 -0.446 -0.400 0.050  u_fft.low_part[3][23]$_DFF_P_
    0.406 sclk   u_fft -> u_fft  3.031 0.000 0.820 10.574 0.003 2.683 -0.442 -0.400 0.197  u_fft.high_re[21]$_DFF_P_
    0.447 sclk   u_fft -> u_fft  2.990 0.000 0.672 10.561 0.010 2.683 -0.449 -0.400 0.050  u_fft.low_re[24]$_DFF_P_
    0.449 sclk   u_fft -> u_fft  3.010 0.000 0.655 10.602 0.015 2.739 -0.451 -0.400 0.050  u_fft.low_part[2][23]$_DFF_P_
    0.449 sclk   u_fft -> u_fft  3.010 0.000 0.655 10.602 0.015 2.739 -0.451 -0.400 0.050  u_fft.low_part[2][24]$_DFF_P_
    0.452 sclk   u_fft -> u_detect  2.981 0.000 0.656 10.667 0.004 2.591 -0.276 -0.400 0.050  u_detect.low_part[1][24]$_DFF_P_
    0.456 sclk   u_fft -> u_detect  2.981 0.000 0.656 10.667 0.004 2.591 -0.273 -0.400 0.050  u_detect.low_part[1][23]$_DFF_P_
    0.466 sclk   u_pfb -> u_pfb  2.937 0.000 0.638 10.743 0.003 2.691 -0.436 -0.400 0.135  u_pfb.f_re[11]$_DFF_P_
    0.474 sclk   u_fft -> u_fft  3.016 0.000 0.659 10.514 0.025 2.683 -0.441 -0.400 0.050  u_fft.high_part[3][21]$_DFF_P_
    0.479 sclk   u_fft -> u_fft  3.016 0.000 0.659 10.553 0.011 2.734 -0.457 -0.400 0.050  u_fft.low_part[3][17]$_DFF_P_
    0.482 sclk   u_fft -> u_detect  2.963 0.000 0.688 10.433 0.022 2.595 -0.454 -0.400 0.050  u_detect.high_part[1][22]$_DFF_P_
    0.491 sclk   u_fft -> u_fft  3.016 0.000 0.659 10.556 0.011 2.737 -0.444 -0.400 0.050  u_fft.low_part[3][18]$_DFF_P_
    0.511 sclk   u_fft -> u_detect  2.981 0.000 0.656 10.445 0.004 2.596 -0.445 -0.400 0.050  u_detect.low_part[1][22]$_DFF_P_
    0.532 sclk   u_fft -> u_detect  3.010 0.000 0.628 10.430 0.008 2.604 -0.439 -0.400 0.050  u_detect.low_part[0][22]$_DFF_P_

``e39b4b7`` was built again and read the same way. Its worst path was also a scan-port path, from ``scan_in[5]`` to
``u_detect.stokes_i[10]`` (+0.259 ns), and its worst internal path had +0.527 ns. Both heads of chain 5 lay far from
the pin at (3,656.5, 904.1) um: ``u_detect.stokes_i[10]`` about 2,860 um away in ``e39b4b7`` and
``u_fold.alt_count[22]`` about 1,940 um away in ``5655189``. The repeaters and wires took about 1.23 ns in both. The
padding of commit ``311d93d`` moved the placement, and the serpentine stitch then began chain 5 at a flop with an
asynchronous reset (``sdfrtp_1``), whose SCD setup at ss is 0.815 ns, where the earlier head (``sedfxtp_4``) needed
0.608 ns. That difference, 0.21 ns, is the loss. The internal paths lost about 0.14 ns to the same move. Neither the
SRAM placement, the E2 registers near ``dout0``, nor the Stokes fan-out bound any of the 20 paths.

The cause is where the chains start and end, not the logic. The stitch now takes, for each chain, the flop nearest
its ``scan_in`` pin as the first flop and the flop nearest its ``scan_out`` pin as the last, synchronizer stages left
out, and threads the rest of the domain's flops in the serpentine as before (``flow/chains.tcl``). The long hops move
inside the chain, between two flops of one clock, where the whole period is available. The eight chains keep their
lengths within one flop of each other (1,077 to 1,071 flops on sclk and 944 on hclk).

Run on the working tree over commit ``c61d16a`` (``signoff run --only slack,clocks,electrical,parasitics,corners``
and ``make paths``):

::

   slack  group  start unit -> end unit  launch  input  clock_q  cells  wires  capture  check  uncert  crpr  endpoint
    0.606 sclk   u_profile_fifo -> ports  2.948 0.000 0.709 0.750 0.084 0.000 0.000 -0.400 0.050  scan_out[4]
    0.615 sclk   u_profile_fifo -> ports  2.978 0.000 0.720 0.720 0.064 0.000 0.000 -0.400 0.050  scan_out[5]
    0.638 sclk   u_profile_fifo -> ports  2.936 0.000 0.689 0.789 0.044 0.000 0.000 -0.400 0.050  scan_out[3]
    0.726 sclk   u_profile_fifo -> ports  2.949 0.000 0.662 0.668 0.092 0.000 0.000 -0.400 0.050  scan_out[0]
    0.743 sclk   ports -> u_profile_fifo  2.925 10.000 0.000 0.762 0.087 2.667 -0.549 -0.400 0.000  u_profile_fifo.g_entry[2].entry[22]$_DFF_P_
    0.770 sclk   u_profile_fifo -> ports  2.936 0.000 0.803 0.527 0.059 0.000 0.000 -0.400 0.050  scan_out[1]
    0.778 sclk   u_detect -> u_detect  2.907 0.000 0.677 10.302 0.014 2.676 -0.449 -0.400 0.050  u_detect.high_part[2][22]$_DFF_P_
    0.779 sclk   ports -> u_profile_fifo  2.925 10.000 0.000 0.725 0.093 2.665 -0.543 -0.400 0.000  u_profile_fifo.g_entry[0].entry[27]$_DFF_P_
    0.801 sclk   u_profile_fifo -> ports  2.973 0.000 0.708 0.594 0.020 0.000 0.000 -0.400 0.050  scan_out[2]
    0.866 sclk   u_pfb -> u_pfb  2.914 0.000 0.619 10.374 0.003 2.637 -0.449 -0.400 0.193  u_pfb.f_re[11]$_DFF_P_
    0.877 sclk   u_fft -> u_fft  2.964 0.000 0.644 10.315 0.024 2.691 -0.446 -0.400 0.185  u_fft.high_part[2][21]$_DFF_P_
    0.879 sclk   u_fft -> u_detect  2.899 0.000 0.827 10.346 0.003 2.631 -0.265 -0.400 0.193  u_detect.low_part[1][24]$_DFF_P_
    0.881 sclk   u_fft -> u_detect  2.899 0.000 0.827 10.167 0.003 2.632 -0.443 -0.400 0.193  u_detect.low_part[1][22]$_DFF_P_
    0.883 sclk   u_fft -> u_detect  2.899 0.000 0.827 10.346 0.003 2.631 -0.261 -0.400 0.193  u_detect.low_part[1][23]$_DFF_P_
    0.902 sclk   u_fft -> u_fft  2.997 0.000 0.796 10.150 0.008 2.723 -0.453 -0.400 0.185  u_fft.low_part[1][24]$_DFF_P_
    0.902 sclk   u_fft -> u_fft  2.997 0.000 0.796 10.150 0.008 2.723 -0.453 -0.400 0.185  u_fft.low_part[1][23]$_DFF_P_
    0.905 sclk   u_detect -> u_detect  2.904 0.000 0.805 9.746 0.006 2.651 -0.876 -0.400 0.193  u_detect.stokes_q[33]$_DFFE_PP_
    0.911 sclk   ports -> u_profile_fifo  2.925 10.000 0.000 0.569 0.125 2.665 -0.535 -0.400 0.000  u_profile_fifo.g_entry[0].entry[22]$_DFF_P_
    0.933 sclk   u_fft -> u_fft  3.028 0.000 0.696 9.987 0.007 2.632 -0.462 -0.400 0.085  u_fft.g_stage[2].line_re[0][6]$_DFF_P_
    0.934 sclk   u_fft -> u_fft  2.997 0.000 0.721 10.169 0.007 2.695 -0.445 -0.400 0.185  u_fft.low_part[2][23]$_DFF_P_

.. list-table::
   :header-rows: 1

   * - figure, sign-off's slack check
     - ``e39b4b7``
     - ``5655189``
     - chain ends at the pins
   * - setup, func, ss
     - +0.259 ns
     - +0.042 ns
     - +0.744 ns
   * - worst output path to a ``scan_out`` port, ss
     - not read
     - +0.352 ns
     - +0.834 ns
   * - worst internal path, ss (project's path report)
     - +0.527 ns
     - +0.389 ns
     - +0.778 ns
   * - hold, func, ff
     - +0.083 ns
     - +0.080 ns
     - +0.104 ns

The project's path report reads the paths into ``scan_out`` about 0.23 ns worse than the sign-off's own
``output_setup`` item (0.606 against 0.834 ns after the fix), and the register paths within a picosecond of it. The
table above gives the sign-off's figures, and the report's where the sign-off gives none.

Hold at ff was read the same way. At ``5655189`` the worst were the sample-bus inputs into ``u_sample_in`` (+0.080 ns),
whose flops are clocked 0.10 ns after the mean arrival that the port budget counts from, and scan hops from a flop's
Q straight to the next SCD. After the fix the worst are scan hops with no cell between the flops (+0.105 ns, 0.2 ns of
clock-to-output against 0.13 ns of clock skew), then the sample-bus inputs (+0.121 ns). The flow repairs hold with
0.1 ns of margin, and the extracted figures keep it.
