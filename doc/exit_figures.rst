.. Written by verify/exit_figures.py from the reports of release_1_4 (a049096).

.. list-table:: Exit-criteria figures, run release_1_4 (a049096)
   :header-rows: 1
   :widths: 40 16 18 18 8

   * - figure
     - target
     - slow
     - fast
     - make target
   * - lane 0 capture setup slack, rising edge, I
     - at least 0
     - 1.694 ns
     - 1.865 ns
     - chip-clocks
   * - lane 0 capture setup slack, falling edge, Q
     - at least 0
     - 1.618 ns
     - 1.830 ns
     - chip-clocks
   * - lane 0 capture hold slack, rising edge, I
     - at least 0
     - 1.553 ns
     - 2.047 ns
     - chip-clocks
   * - lane 0 capture hold slack, falling edge, Q
     - at least 0
     - 1.636 ns
     - 2.087 ns
     - chip-clocks
   * - lane 0 data pad-to-flop spread
     - at most 0.8 ns
     - 0.695 ns
     - 0.285 ns
     - chip-clocks
   * - lane 1 capture setup slack, rising edge, I
     - at least 0
     - 1.368 ns
     - 1.712 ns
     - chip-clocks
   * - lane 1 capture setup slack, falling edge, Q
     - at least 0
     - 1.309 ns
     - 1.684 ns
     - chip-clocks
   * - lane 1 capture hold slack, rising edge, I
     - at least 0
     - 1.906 ns
     - 2.212 ns
     - chip-clocks
   * - lane 1 capture hold slack, falling edge, Q
     - at least 0
     - 1.982 ns
     - 2.250 ns
     - chip-clocks
   * - lane 1 data pad-to-flop spread
     - at most 0.8 ns
     - 0.694 ns
     - 0.284 ns
     - chip-clocks
   * - lane 2 capture setup slack, rising edge, I
     - at least 0
     - 2.090 ns
     - 2.028 ns
     - chip-clocks
   * - lane 2 capture setup slack, falling edge, Q
     - at least 0
     - 2.073 ns
     - 2.018 ns
     - chip-clocks
   * - lane 2 capture hold slack, rising edge, I
     - at least 0
     - 1.049 ns
     - 1.841 ns
     - chip-clocks
   * - lane 2 capture hold slack, falling edge, Q
     - at least 0
     - 1.153 ns
     - 1.887 ns
     - chip-clocks
   * - lane 2 data pad-to-flop spread
     - at most 0.8 ns
     - 0.695 ns
     - 0.285 ns
     - chip-clocks
   * - host_d[0] output delay
     -
     - 7.190 to 7.608 ns
     - 2.779 to 3.199 ns
     - chip-clocks
   * - host_d[1] output delay
     -
     - 7.218 to 7.490 ns
     - 2.792 to 3.163 ns
     - chip-clocks
   * - host_d[2] output delay
     -
     - 7.175 to 7.488 ns
     - 2.776 to 3.161 ns
     - chip-clocks
   * - host_d[3] output delay
     -
     - 7.108 to 7.513 ns
     - 2.752 to 3.168 ns
     - chip-clocks
   * - host_d[4] output delay
     -
     - 7.066 to 7.640 ns
     - 2.736 to 3.215 ns
     - chip-clocks
   * - host_d[5] output delay
     -
     - 7.088 to 7.481 ns
     - 2.735 to 3.153 ns
     - chip-clocks
   * - host_d[6] output delay
     -
     - 6.926 to 7.274 ns
     - 2.680 to 3.075 ns
     - chip-clocks
   * - host_d[7] output delay
     -
     - 6.902 to 7.293 ns
     - 2.672 to 3.081 ns
     - chip-clocks
   * - host_clk_out output delay
     -
     - 7.329 to 7.585 ns
     - 2.802 to 3.196 ns
     - chip-clocks
   * - host port spread of the nine delays
     - at most 1.0 ns
     - 0.738 ns
     - 0.543 ns
     - chip-clocks
   * - lane 0 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 1.983, 0.112 ns
     - 0.870, 0.053 ns
     - chip-clocks
   * - lane 1 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 1.632, 0.099 ns
     - 0.705, 0.047 ns
     - chip-clocks
   * - lane 2 ADC tree insertion and skew
     - at most 3.5 and 0.5 ns
     - 2.485, 0.114 ns
     - 1.075, 0.051 ns
     - chip-clocks
   * - core tree insertion and skew from the core_clk pad, flat
     - at most 3.5 and 0.7 ns
     - 3.445, 0.475 ns
     - 1.460, 0.177 ns
     - flat-timing
   * - crx_core's own tree insertion and skew
     - at most 2.0 and 0.35 ns
     - 1.816, 0.321 ns
     - 0.778, 0.130 ns
     - core-clocks
   * - idle and full-load standard-cell power, typical
     -
     - 5.25 and 57.75 mW
     -
     - power
   * - idle over full-load standard-cell power
     - at most 15%
     - 9.1%
     -
     - power
