.. Written by verify/exit_figures.py from the reports of release_1_2b (6bc9c23).

.. list-table:: Exit-criteria figures, run release_1_2b (6bc9c23)
   :header-rows: 1
   :widths: 40 16 18 18 8

   * - figure
     - target
     - slow
     - fast
     - make target
   * - lane 0 capture setup slack, rising edge, I
     - at least 0
     - 1.939 ns
     - 1.980 ns
     - chip-clocks
   * - lane 0 capture setup slack, falling edge, Q
     - at least 0
     - 1.838 ns
     - 1.937 ns
     - chip-clocks
   * - lane 0 capture hold slack, rising edge, I
     - at least 0
     - 1.280 ns
     - 1.919 ns
     - chip-clocks
   * - lane 0 capture hold slack, falling edge, Q
     - at least 0
     - 1.406 ns
     - 1.968 ns
     - chip-clocks
   * - lane 0 data pad-to-flop spread
     - at most 0.8 ns
     - 0.701 ns
     - 0.287 ns
     - chip-clocks
   * - lane 1 capture setup slack, rising edge, I
     - at least 0
     - 1.556 ns
     - 1.792 ns
     - chip-clocks
   * - lane 1 capture setup slack, falling edge, Q
     - at least 0
     - 1.410 ns
     - 1.727 ns
     - chip-clocks
   * - lane 1 capture hold slack, rising edge, I
     - at least 0
     - 1.684 ns
     - 2.122 ns
     - chip-clocks
   * - lane 1 capture hold slack, falling edge, Q
     - at least 0
     - 1.881 ns
     - 2.200 ns
     - chip-clocks
   * - lane 1 data pad-to-flop spread
     - at most 0.8 ns
     - 0.695 ns
     - 0.285 ns
     - chip-clocks
   * - lane 2 capture setup slack, rising edge, I
     - at least 0
     - 1.941 ns
     - 1.964 ns
     - chip-clocks
   * - lane 2 capture setup slack, falling edge, Q
     - at least 0
     - 1.838 ns
     - 1.921 ns
     - chip-clocks
   * - lane 2 capture hold slack, rising edge, I
     - at least 0
     - 1.214 ns
     - 1.914 ns
     - chip-clocks
   * - lane 2 capture hold slack, falling edge, Q
     - at least 0
     - 1.415 ns
     - 1.995 ns
     - chip-clocks
   * - lane 2 data pad-to-flop spread
     - at most 0.8 ns
     - 0.698 ns
     - 0.286 ns
     - chip-clocks
   * - host_d[0] output delay
     -
     - 7.337 to 7.657 ns
     - 2.841 to 3.231 ns
     - chip-clocks
   * - host_d[1] output delay
     -
     - 7.251 to 7.542 ns
     - 2.816 to 3.180 ns
     - chip-clocks
   * - host_d[2] output delay
     -
     - 7.248 to 7.548 ns
     - 2.815 to 3.187 ns
     - chip-clocks
   * - host_d[3] output delay
     -
     - 7.198 to 7.447 ns
     - 2.789 to 3.148 ns
     - chip-clocks
   * - host_d[4] output delay
     -
     - 7.137 to 7.549 ns
     - 2.764 to 3.197 ns
     - chip-clocks
   * - host_d[5] output delay
     -
     - 7.115 to 7.467 ns
     - 2.762 to 3.157 ns
     - chip-clocks
   * - host_d[6] output delay
     -
     - 7.116 to 7.413 ns
     - 2.752 to 3.139 ns
     - chip-clocks
   * - host_d[7] output delay
     -
     - 7.195 to 7.469 ns
     - 2.788 to 3.148 ns
     - chip-clocks
   * - host_clk_out output delay
     -
     - 7.095 to 7.664 ns
     - 2.746 to 3.187 ns
     - chip-clocks
   * - host port spread of the nine delays
     - at most 1.0 ns
     - 0.569 ns
     - 0.485 ns
     - chip-clocks
   * - lane 0 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 2.256, 0.130 ns
     - 0.997, 0.057 ns
     - chip-clocks
   * - lane 1 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 1.850, 0.206 ns
     - 0.794, 0.089 ns
     - chip-clocks
   * - lane 2 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 2.328, 0.219 ns
     - 1.004, 0.089 ns
     - chip-clocks
   * - core tree insertion and skew from the core_clk pad, flat
     - at most 3.5 and 0.7 ns
     - 3.391, 0.353 ns
     - 1.496, 0.174 ns
     - flat-timing
   * - crx_core's own tree insertion and skew
     - at most 2.0 and 0.35 ns
     - 1.864, 0.286 ns
     - 0.811, 0.127 ns
     - core-clocks
   * - idle and full-load standard-cell power, typical
     -
     - 5.28 and 57.79 mW
     -
     - power
   * - idle over full-load standard-cell power
     - at most 15%
     - 9.1%
     -
     - power
