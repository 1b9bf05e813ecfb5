.. Written by verify/exit_figures.py from the reports of release_1_2 (6c27e79).

.. list-table:: Exit-criteria figures, run release_1_2 (6c27e79)
   :header-rows: 1
   :widths: 40 16 18 18 8

   * - figure
     - target
     - slow
     - fast
     - make target
   * - lane 0 capture setup slack, rising edge, I
     - at least 0
     - 2.150 ns
     - 2.042 ns
     - chip-clocks
   * - lane 0 capture setup slack, falling edge, Q
     - at least 0
     - 1.991 ns
     - 1.977 ns
     - chip-clocks
   * - lane 0 capture hold slack, rising edge, I
     - at least 0
     - 1.001 ns
     - 1.834 ns
     - chip-clocks
   * - lane 0 capture hold slack, falling edge, Q
     - at least 0
     - 1.246 ns
     - 1.932 ns
     - chip-clocks
   * - lane 0 data pad-to-flop spread
     - at most 0.8 ns
     - 0.698 ns
     - 0.286 ns
     - chip-clocks
   * - lane 1 capture setup slack, rising edge, I
     - at least 0
     - 1.485 ns
     - 1.763 ns
     - chip-clocks
   * - lane 1 capture setup slack, falling edge, Q
     - at least 0
     - 1.409 ns
     - 1.727 ns
     - chip-clocks
   * - lane 1 capture hold slack, rising edge, I
     - at least 0
     - 1.775 ns
     - 2.160 ns
     - chip-clocks
   * - lane 1 capture hold slack, falling edge, Q
     - at least 0
     - 1.885 ns
     - 2.207 ns
     - chip-clocks
   * - lane 1 data pad-to-flop spread
     - at most 0.8 ns
     - 0.695 ns
     - 0.285 ns
     - chip-clocks
   * - lane 2 capture setup slack, rising edge, I
     - at least 0
     - 2.137 ns
     - 2.058 ns
     - chip-clocks
   * - lane 2 capture setup slack, falling edge, Q
     - at least 0
     - 2.037 ns
     - 2.019 ns
     - chip-clocks
   * - lane 2 capture hold slack, rising edge, I
     - at least 0
     - 0.993 ns
     - 1.804 ns
     - chip-clocks
   * - lane 2 capture hold slack, falling edge, Q
     - at least 0
     - 1.201 ns
     - 1.888 ns
     - chip-clocks
   * - lane 2 data pad-to-flop spread
     - at most 0.8 ns
     - 0.694 ns
     - 0.284 ns
     - chip-clocks
   * - host_d[0] output delay
     -
     - 7.966 to 8.320 ns
     - 3.104 to 3.498 ns
     - chip-clocks
   * - host_d[1] output delay
     -
     - 7.852 to 8.129 ns
     - 3.063 to 3.427 ns
     - chip-clocks
   * - host_d[2] output delay
     -
     - 7.884 to 8.366 ns
     - 3.075 to 3.518 ns
     - chip-clocks
   * - host_d[3] output delay
     -
     - 7.778 to 8.101 ns
     - 3.032 to 3.413 ns
     - chip-clocks
   * - host_d[4] output delay
     -
     - 7.879 to 8.146 ns
     - 3.066 to 3.431 ns
     - chip-clocks
   * - host_d[5] output delay
     -
     - 7.691 to 8.127 ns
     - 2.994 to 3.425 ns
     - chip-clocks
   * - host_d[6] output delay
     -
     - 7.633 to 8.032 ns
     - 2.973 to 3.389 ns
     - chip-clocks
   * - host_d[7] output delay
     -
     - 7.669 to 7.948 ns
     - 2.977 to 3.354 ns
     - chip-clocks
   * - host_clk_out output delay
     -
     - 7.614 to 8.353 ns
     - 2.948 to 3.452 ns
     - chip-clocks
   * - host port spread of the nine delays
     - at most 1.0 ns
     - 0.752 ns
     - 0.570 ns
     - chip-clocks
   * - lane 0 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 2.545, 0.258 ns
     - 1.086, 0.104 ns
     - chip-clocks
   * - lane 1 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 1.763, 0.121 ns
     - 0.758, 0.054 ns
     - chip-clocks
   * - lane 2 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 2.539, 0.208 ns
     - 1.110, 0.085 ns
     - chip-clocks
   * - core tree insertion and skew from the core_clk pad, flat
     - at most 3.5 and 0.7 ns
     - 3.474, 0.362 ns
     - 1.526, 0.182 ns
     - flat-timing
   * - crx_core's own tree insertion and skew
     - at most 2.0 and 0.35 ns
     - 1.659, 0.345 ns
     - 0.746, 0.174 ns
     - core-clocks
   * - idle and full-load standard-cell power, typical
     -
     - 5.40 and 54.90 mW
     -
     - power
   * - idle over full-load standard-cell power
     - at most 15%
     - 9.8%
     -
     - power
