.. Written by verify/exit_figures.py from the reports of working folder (f1e7be3).

.. list-table:: Exit-criteria figures, run working folder (f1e7be3)
   :header-rows: 1
   :widths: 40 16 18 18 8

   * - figure
     - target
     - slow
     - fast
     - make target
   * - lane 0 capture setup slack, rising edge, I
     - at least 0
     - 1.617 ns
     - 1.817 ns
     - chip-clocks
   * - lane 0 capture setup slack, falling edge, Q
     - at least 0
     - 1.536 ns
     - 1.782 ns
     - chip-clocks
   * - lane 0 capture hold slack, rising edge, I
     - at least 0
     - 1.596 ns
     - 2.081 ns
     - chip-clocks
   * - lane 0 capture hold slack, falling edge, Q
     - at least 0
     - 1.732 ns
     - 2.142 ns
     - chip-clocks
   * - lane 0 data pad-to-flop spread
     - at most 0.8 ns
     - 0.693 ns
     - 0.284 ns
     - chip-clocks
   * - lane 1 capture setup slack, rising edge, I
     - at least 0
     - 1.658 ns
     - 1.832 ns
     - chip-clocks
   * - lane 1 capture setup slack, falling edge, Q
     - at least 0
     - 1.565 ns
     - 1.791 ns
     - chip-clocks
   * - lane 1 capture hold slack, rising edge, I
     - at least 0
     - 1.602 ns
     - 2.087 ns
     - chip-clocks
   * - lane 1 capture hold slack, falling edge, Q
     - at least 0
     - 1.686 ns
     - 2.128 ns
     - chip-clocks
   * - lane 1 data pad-to-flop spread
     - at most 0.8 ns
     - 0.694 ns
     - 0.284 ns
     - chip-clocks
   * - lane 2 capture setup slack, rising edge, I
     - at least 0
     - 1.937 ns
     - 1.965 ns
     - chip-clocks
   * - lane 2 capture setup slack, falling edge, Q
     - at least 0
     - 1.876 ns
     - 1.938 ns
     - chip-clocks
   * - lane 2 capture hold slack, rising edge, I
     - at least 0
     - 1.247 ns
     - 1.924 ns
     - chip-clocks
   * - lane 2 capture hold slack, falling edge, Q
     - at least 0
     - 1.385 ns
     - 1.979 ns
     - chip-clocks
   * - lane 2 data pad-to-flop spread
     - at most 0.8 ns
     - 0.691 ns
     - 0.283 ns
     - chip-clocks
   * - host_d[0] output delay
     -
     - 7.565 to 7.853 ns
     - 2.917 to 3.299 ns
     - chip-clocks
   * - host_d[1] output delay
     -
     - 7.544 to 7.769 ns
     - 2.913 to 3.265 ns
     - chip-clocks
   * - host_d[2] output delay
     -
     - 7.498 to 7.779 ns
     - 2.902 to 3.272 ns
     - chip-clocks
   * - host_d[3] output delay
     -
     - 7.458 to 7.754 ns
     - 2.884 to 3.261 ns
     - chip-clocks
   * - host_d[4] output delay
     -
     - 7.416 to 7.664 ns
     - 2.863 to 3.224 ns
     - chip-clocks
   * - host_d[5] output delay
     -
     - 7.536 to 7.872 ns
     - 2.912 to 3.300 ns
     - chip-clocks
   * - host_d[6] output delay
     -
     - 7.314 to 7.838 ns
     - 2.828 to 3.289 ns
     - chip-clocks
   * - host_d[7] output delay
     -
     - 7.310 to 7.582 ns
     - 2.824 to 3.193 ns
     - chip-clocks
   * - host_clk_out output delay
     -
     - 7.391 to 8.133 ns
     - 2.853 to 3.358 ns
     - chip-clocks
   * - host port spread of the nine delays
     - at most 1.0 ns
     - 0.824 ns
     - 0.534 ns
     - chip-clocks
   * - lane 0 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 1.940, 0.163 ns
     - 0.835, 0.071 ns
     - chip-clocks
   * - lane 1 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 1.932, 0.117 ns
     - 0.829, 0.054 ns
     - chip-clocks
   * - lane 2 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 2.288, 0.137 ns
     - 0.992, 0.058 ns
     - chip-clocks
   * - core tree insertion and skew from the core_clk pad, flat
     - at most 3.5 and 0.7 ns
     - 2.994, 0.384 ns
     - 1.311, 0.178 ns
     - flat-timing
   * - crx_core's own tree insertion and skew
     - at most 2.0 and 0.35 ns
     - 1.787, 0.289 ns
     - 0.774, 0.124 ns
     - core-clocks
   * - idle and full-load standard-cell power, typical
     -
     - 5.25 and 57.64 mW
     -
     - power
   * - idle over full-load standard-cell power
     - at most 15%
     - 9.1%
     -
     - power
