.. Written by verify/exit_figures.py from the reports of release_1_0 (c7daedf).

.. list-table:: Exit-criteria figures, run release_1_0 (c7daedf)
   :header-rows: 1
   :widths: 40 16 18 18 8

   * - figure
     - target
     - slow
     - fast
     - make target
   * - lane 0 capture setup slack, rising edge, I
     - at least 0
     - 1.759 ns
     - 1.886 ns
     - chip-clocks
   * - lane 0 capture setup slack, falling edge, Q
     - at least 0
     - 1.679 ns
     - 1.850 ns
     - chip-clocks
   * - lane 0 capture hold slack, rising edge, I
     - at least 0
     - 1.421 ns
     - 2.004 ns
     - chip-clocks
   * - lane 0 capture hold slack, falling edge, Q
     - at least 0
     - 1.583 ns
     - 2.071 ns
     - chip-clocks
   * - lane 0 data pad-to-flop spread
     - at most 0.8 ns
     - 0.700 ns
     - 0.287 ns
     - chip-clocks
   * - lane 1 capture setup slack, rising edge, I
     - at least 0
     - 1.606 ns
     - 1.810 ns
     - chip-clocks
   * - lane 1 capture setup slack, falling edge, Q
     - at least 0
     - 1.507 ns
     - 1.767 ns
     - chip-clocks
   * - lane 1 capture hold slack, rising edge, I
     - at least 0
     - 1.627 ns
     - 2.101 ns
     - chip-clocks
   * - lane 1 capture hold slack, falling edge, Q
     - at least 0
     - 1.790 ns
     - 2.167 ns
     - chip-clocks
   * - lane 1 data pad-to-flop spread
     - at most 0.8 ns
     - 0.691 ns
     - 0.283 ns
     - chip-clocks
   * - lane 2 capture setup slack, rising edge, I
     - at least 0
     - 2.125 ns
     - 2.032 ns
     - chip-clocks
   * - lane 2 capture setup slack, falling edge, Q
     - at least 0
     - 2.053 ns
     - 2.002 ns
     - chip-clocks
   * - lane 2 capture hold slack, rising edge, I
     - at least 0
     - 1.017 ns
     - 1.841 ns
     - chip-clocks
   * - lane 2 capture hold slack, falling edge, Q
     - at least 0
     - 1.162 ns
     - 1.898 ns
     - chip-clocks
   * - lane 2 data pad-to-flop spread
     - at most 0.8 ns
     - 0.698 ns
     - 0.286 ns
     - chip-clocks
   * - host_d[0] output delay
     -
     - 7.584 to 7.876 ns
     - 2.942 to 3.310 ns
     - chip-clocks
   * - host_d[1] output delay
     -
     - 7.504 to 7.808 ns
     - 2.908 to 3.282 ns
     - chip-clocks
   * - host_d[2] output delay
     -
     - 7.498 to 7.789 ns
     - 2.911 to 3.281 ns
     - chip-clocks
   * - host_d[3] output delay
     -
     - 7.493 to 7.809 ns
     - 2.903 to 3.289 ns
     - chip-clocks
   * - host_d[4] output delay
     -
     - 7.446 to 7.691 ns
     - 2.880 to 3.246 ns
     - chip-clocks
   * - host_d[5] output delay
     -
     - 7.513 to 7.861 ns
     - 2.910 to 3.305 ns
     - chip-clocks
   * - host_d[6] output delay
     -
     - 7.315 to 7.884 ns
     - 2.835 to 3.313 ns
     - chip-clocks
   * - host_d[7] output delay
     -
     - 7.386 to 7.654 ns
     - 2.860 to 3.227 ns
     - chip-clocks
   * - host_clk_out output delay
     -
     - 7.299 to 8.107 ns
     - 2.824 to 3.344 ns
     - chip-clocks
   * - host port spread of the nine delays
     - at most 1.0 ns
     - 0.808 ns
     - 0.520 ns
     - chip-clocks
   * - lane 0 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 2.117, 0.177 ns
     - 0.913, 0.072 ns
     - chip-clocks
   * - lane 1 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 1.907, 0.159 ns
     - 0.814, 0.068 ns
     - chip-clocks
   * - lane 2 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 2.524, 0.164 ns
     - 1.077, 0.066 ns
     - chip-clocks
   * - core tree insertion and skew from the core_clk pad, flat
     - at most 3.5 and 0.7 ns
     - 3.375, 0.393 ns
     - 1.537, 0.130 ns
     - flat-timing
   * - crx_core's own tree insertion and skew
     - at most 2.0 and 0.35 ns
     - 1.787, 0.289 ns
     - 0.774, 0.124 ns
     - core-clocks
   * - idle and full-load standard-cell power, typical
     -
     - 4.91 and 57.25 mW
     -
     - power
   * - idle over full-load standard-cell power
     - at most 15%
     - 8.6%
     -
     - power
