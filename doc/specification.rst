=========================
Euporie-CRX Specification
=========================

Euporie-CRX is a capture receiver for the 2.4 GHz Bluetooth band. Three 8-bit
I/Q ADCs, each covering 32 MHz of the band, deliver their samples over DDR
ports. The chip splits each ADC stream into 16 channels of 2 MHz, detects
Bluetooth packets by their sync pattern in all 48 channels, and replays up to
four packets at a time to a host FPGA over an 8-bit DDR port, starting at the
first sample of each sync pattern. The host demodulates the replayed samples.
Registers are reached over SPI.

The chip is built in IHP SG13G2 with a full pad ring and one hardened
partition, crx_core. Its core clock runs at 136 MHz. Figures marked
(estimate) are calculated before synthesis and layout, and the measured
figures that replace them are collected in `Measured results`_.

Data flow
=========

Each lane receiver captures I on the rising edge and Q on the falling edge of
its ADC clock and writes one complex sample per ADC clock cycle into an
asynchronous FIFO. crx_core reads the three FIFOs on core_clk. A polyphase
filter bank and one 16-point FFT for all lanes turn each eight new samples of
a lane into a frame of 16 bins. Two detection pipes search all bins for the
sync pattern. Pipe 0 takes the lower eight bins of each lane and pipe 1 the
upper eight. Six rings keep the last 128 frames of all 48 bins. The arbiter
joins the detections that belong to one packet and grants up to four replay
slots. Each slot reads its bin back from the ring, and the framer sends the
samples to the host port as records.

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 12 60

   * - level
     - module
     - contents
   * - chip
     - crx_chip
     - pad ring, three lane receivers, SPI slave, host transmitter, clock
       divider, reset and test control, and one instance u_core of crx_core
   * - core
     - crx_core
     - register file, filter bank, FFT, detection pipes, rings, arbiter,
       replay slots, framer and all ten SRAM macros

.. list-table:: Units
   :header-rows: 1
   :widths: 20 14 8 50

   * - unit
     - module
     - level
     - rate
   * - lane receiver (three)
     - crx_lane_rx
     - chip
     - one complex sample per adc_clk cycle into an asynchronous FIFO
   * - clocks, resets, test
     - crx_clk_rst
     - chip
     - host clock divider, test clock muxes, reset synchronizers
   * - SPI slave
     - crx_spi
     - chip
     - one register request per SPI frame
   * - host transmitter
     - crx_host_tx
     - chip
     - one 16-bit word per host_clk cycle, one byte on each edge
   * - register file
     - crx_regs
     - core
     - control, sync pattern, thresholds, counters
   * - filter bank
     - crx_pfb
     - core
     - 16 branch sums of one lane frame every 11 cycles
   * - FFT
     - crx_fft16
     - core
     - one 16-point frame every 11 cycles, two bins per cycle out
   * - detection pipe (two)
     - crx_detect
     - core
     - one bin sample per cycle
   * - rings
     - crx_ring
     - core
     - two writes per lane frame and ring, replay reads between them
   * - arbiter
     - crx_arbiter
     - core
     - one detection per cycle, eight entries
   * - replay slot (four)
     - crx_replay
     - core
     - reads of one bin from the ring
   * - framer
     - crx_framer
     - core
     - one record at a time to the host transmitter

Clocks and modes
================

crx_core has one clock, core_clk, and all clock-domain crossings lie in
crx_chip. The lane FIFOs carry samples from each ADC clock to core_clk. The
SPI slave crosses to core_clk with a request toggle and returns read data as a
held word with a synchronized acknowledge. host_clk and its quarter phase
host_clk_q are divided from core_clk and are the only clocks synchronous to
another.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 26 14 44

   * - clock
     - source
     - period
     - use
   * - core_clk
     - pad
     - 7.352 ns (136 MHz)
     - crx_core, FIFO read sides, SPI bridge, host clock divider
   * - host_clk
     - core_clk divided by 4 in crx_chip
     - 29.408 ns
     - host transmitter data registers
   * - host_clk_q
     - second divider output, one core_clk cycle after host_clk
     - 29.408 ns
     - forwarded-clock register pair only
   * - host_clk_out
     - generated clock at the output pin
     - 29.408 ns
     - forwarded to the host, a quarter period after host_clk
   * - adc_clk0, adc_clk1, adc_clk2
     - pads
     - 31.25 ns, duty 45 to 55%
     - DDR capture and FIFO write side of one lane each
   * - spi_clk
     - pad
     - 100 ns
     - SPI shift register and bit counter

Setup uncertainty is 200 ps on core_clk and host_clk and 0.6 ns on the ADC
clocks. Hold uncertainty is 50 ps on all clocks. The ADC duty may drift by
5% of the period (1.56 ns). This drift is added as setup uncertainty between
opposite edges on the internal Q transfer only. It must not reach the pad
capture, because the ADC centres its data on the real edges. The ADC port
delays are therefore written against a reference that the drift term does not
touch.

The chip has two modes. In the functional mode (func) each clock runs at its
rate above. In the shift mode (shift) test_mode and scan_en are 1, each
clock pad runs at 20 MHz (50 ns), and the clock muxes in crx_clk_rst replace
host_clk and host_clk_q by core_clk so that the divider's flops can
shift.

Sizes and margins
=================

The sizes below follow from the sample rate, the core clock and the SRAM and
pad data of the PDK. Timing figures are for the slow corner (1.08 V, 125 C)
unless the fast corner (1.32 V, -40 C) is named.

Rates
-----

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value
     - derivation
   * - lane sample rate
     - 32 Msps
     - one complex sample per adc_clk cycle
   * - frame step
     - 8 samples
     - 16 branches, twice oversampled
   * - lane frame rate
     - 4 M frames/s
     - 32 Msps / 8, one frame every 250 ns
   * - lane frame in core cycles
     - 34
     - 250 ns x 136 MHz
   * - frames of all three lanes
     - 12 M frames/s
     - one every 11.33 core cycles
   * - FFT interval
     - 11 cycles
     - fixed by the FFT schedule
   * - bin samples per pipe
     - 0.71 per cycle
     - 8 bins x 3 lanes in 34 cycles (0.73 at 3% fast ADC clocks)
   * - host port words
     - 8.5 per lane frame
     - 136 MHz / 4 x 250 ns

FFT margin
----------

The channelizer serves the three lanes in slots of 11 core cycles, one frame
per slot, while the three lanes at 32 MHz present one frame every 11.33
cycles. The highest ADC clock it sustains is therefore 136 MHz / 11 x 8 / 3
= 32.97 MHz, which is 3.0% above the nominal 32 MHz. The ADC margin run of
the testbench uses clocks 2.9% fast. Faster clocks are outside the
specification. The backlog then grows until a lane's window ring overruns
after about eight frames, and neither the channelizer nor the lane FIFO flags
it.

At the default TAPS = 3 a frame needs 16 x 3 products of a complex sample and
a real coefficient, or 96 real multiplications (128 at TAPS = 4). The filter
bank has 16 multipliers of 8 x 8 bits (eight sample positions for I and Q),
which take them in 6 of the 11 steps of a slot (8 steps at TAPS = 4). The FFT
adds three multipliers for its twiddles. The window memory is read one word
pair per step for 2 x TAPS steps, and the three lanes write their completed
words in the last three steps. Each window macro therefore sees at most 9
accesses in the 11 cycles of a slot at TAPS = 3 and 11 at TAPS = 4.

Ring budget
-----------

A ring keeps 128 frames of each of its bins, which is 32 us of signal. A frame
is overwritten when its age reaches 128. A replay starts at the first sample
of the sync pattern, which must still be in the ring when the first record of
the replay reads it. The budget below is counted in frames of the packet's
lane, for SYNC_LENGTH = 24 and MERGE_WINDOW = 4.

.. list-table::
   :header-rows: 1
   :widths: 72 14

   * - item
     - age (frames)
   * - sync start when the detection is made, 4 x SYNC_LENGTH + 1
     - 97
   * - sync start when the entry closes and waits, MERGE_WINDOW + 1 frames
       later
     - about 103
   * - latest grant, the waiting-entry limit (a frame that ends in the
       cycle of the grant counted)
     - 118
   * - wait from the grant to the selection of the first record, at most
       the rest of a record being issued (58 words of four cycles) and the
       pipeline, also with ADC clocks 3% fast
     - 8
   * - first record selected, at the latest
     - 126
   * - first read of the record, one more frame at most
     - 127
   * - frame overwritten
     - 128

A waiting entry older than 118 frames is dropped and counted in
DROP_OLD_COUNT. The framer starts a record only while the age of the slot's
next sample, as registered two cycles before, is at most 126. At most one
frame ends before the first read of the burst, so that read sees an age of
127 at worst. A slot whose next sample reaches age 127 ends with an aborted
record instead (the read guard). The first record of a single replay is
therefore always read before its first sample is overwritten, and no record
ever carries an overwritten sample.

When several replays are granted within one record time of each other, each
first record also waits for the first records of the older ones, which take
66 words (7.8 frames) each. Four packets whose sync starts lie within a frame
of each other at SYNC_LENGTH = 24 are detected at an age of 97 to 98 and
close at about 103. Their first records follow about 7.8 frames apart, and
the fourth is read with a lag of about 124 frames, which is safe while the
port is idle. In the replay model the limit is a detection age of 99 frames,
where the fourth first record lags 126 frames (98 with ADC clocks 3% fast).
At 100 the fourth reaches 127 and ends with a record that carries both the
first and the aborted mark, as it does at about 132 when a record of another
replay is already on the port. Each
symbol less in SYNC_LENGTH gives four frames, and at SYNC_LENGTH = 22 or less
four such packets replay even behind a record already on the port
(estimate). This limit follows from framing one record at a time with rings
of 128 frames.

Host port occupancy
-------------------

The host port moves one 16-bit word per host_clk cycle, 8.5 words per lane
frame. A replay at twice real time sends two samples per lane frame, and four
replays need 8 sample words per frame. A record of 64 samples carries a header
of two words, which adds 0.25 words per frame for four replays. The total of
8.25 words is 97% of the port. The slots earn 2.0625 samples per frame while
behind (see `Replay slots`_), so four replays ask for 8.51 words, and the port
then sets their pace at about 2.06 samples per frame. With ADC clocks 2.9%
fast a lane frame holds only 8.26 port words and the port is 99.9% busy. The
port, like the FFT, therefore runs out at about 3% fast ADC clocks.

SRAM read budget
----------------

Read data of each macro is registered next to the macro, on the macro's
clock leaf, with no logic in front of the register. The table gives the
clock-to-output time at 0.19 ns clock slew and 5 fF load, raised by 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 12 14

   * - macro
     - clock to output (ns)
     - with 5% OCV (ns)
     - uncertainty (ns)
     - setup (ns)
     - left of 7.352 ns
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 5.23
     - 5.49
     - 0.20
     - 0.29
     - 1.37
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 5.23
     - 5.49
     - 0.20
     - 0.29
     - 1.37
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 5.33
     - 5.60
     - 0.20
     - 0.29
     - 1.26

The 1.26 ns left at the two-port macro has to cover the wire to the register
and the difference between the two clock leaves. This is why the register
shares the macro's leaf and why nothing else may sit in that path.

ADC capture window
------------------

At the pin, ADC data is valid from 2.525 ns before each clock edge (half a
period less the 13.1 ns maximum input delay) to 2.5 ns after it (the minimum
input delay). The window is almost symmetric at the pin but not at the
capture flop. The setup side carries the 0.6 ns uncertainty, the input pad's
slower falling edge (0.55 to 1.05 ns later than a rising edge at the slow
corner, 0.25 to 0.8 ns at the fast corner) and the spread of the data paths
of one lane. The hold side carries only 50 ps. The table counts the clock
arrival at a capture flop from the arrival of the fastest data edge of its
lane.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - term (ns)
     - slow
     - fast
   * - pin window before the edge
     - 2.525
     - 2.525
   * - less setup uncertainty
     - 0.60
     - 0.60
   * - less flop setup (estimate)
     - 0.23
     - 0.10
   * - less falling-edge lag of the data pad
     - 1.05
     - 0.80
   * - less data spread within the lane (estimate at fast)
     - 0.80
     - 0.40
   * - earliest clock arrival after the fastest data
     - 0.15
     - -0.63
   * - pin window after the edge
     - 2.50
     - 2.50
   * - less hold uncertainty
     - 0.05
     - 0.05
   * - less flop hold (estimate)
     - 0.10
     - 0.05
   * - latest clock arrival after the fastest data
     - 2.35
     - 2.40

The clock must therefore reach each capture flop between 0.15 ns and 2.35 ns
after the fastest data edge of its lane at the slow corner. The window lies
on the late side of zero skew, so the clock tree of a lane must be longer
than its data paths. Tree and data delays both roughly halve from slow to
fast, and a lag chosen near the middle of the slow window stays inside the
fast one. The capture flops are placed next to their pads on a shallow tree
(insertion at most 3.5 ns, aimed at 1 to 2 ns, skew 0.5 ns), with data delays
shorter than the tree and within 0.8 ns of each other in each lane. With
the tree skew of 0.5 ns, the lag of a lane's earliest flop can be chosen
within a range of 1.7 ns.

The Q flops are clocked by the falling edge of the pad's output, which comes
0.55 to 1.05 ns after the rising edge at the slow corner. The I branch of each
lane tree carries a balancing delay that brings the I and Q flops within the
skew target at both corners. The delay is a delay cell (sg13g2_dlygate4sd3_1)
before the clock pin of each I flop, and each data pin passes the same cell,
so that the data paths follow the tree from corner to corner. The constraints
give the ADC pins an edge rate of 1.0 ns, and the data spread is taken over
both edges of each pin.

Q transfer
----------

Q is captured on the falling edge (a rising-edge flop on an inverted clock,
inside a wrapper) and moves to the rising-edge flops within the low phase. The
low phase lasts at least 0.45 x 31.25 = 14.06 ns. In the constraints the half
period of 15.625 ns less the duty drift of 1.56 ns and the 0.6 ns uncertainty
leaves 13.46 ns for clock-to-output, wire, skew and setup. These sum to about
1.7 ns (estimate), which leaves more than 11 ns of slack.

Host port eye
-------------

A host port word takes one host_clk period of 29.408 ns. Byte [15:8] is
launched on the rising edge of host_clk and byte [7:0] on the falling edge,
so each byte lasts 14.704 ns. The forwarded clock host_clk_out is launched
from host_clk_q one core_clk cycle (7.352 ns) later and sits in the middle of
each byte. The receiver needs 3.0 ns of setup and 2.0 ns of hold.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - term
     - ns
   * - forwarded edge after the data launch
     - 7.352
   * - less receiver setup and 0.2 ns uncertainty
     - 3.20
   * - data delay to the pin may exceed the clock delay by
     - 4.15
   * - next launch after the forwarded edge
     - 7.352
   * - less receiver hold and 0.05 ns uncertainty
     - 2.05
   * - clock delay to the pin may exceed the data delay by
     - 5.30

The nine output delays from the divider's clock pin to the pads must lie
within 1.0 ns of each other, rising and falling edges both counted, which
leaves 3.15 ns of setup margin and 4.30 ns of hold margin at the receiver.
The spread is held by the output structure described in `Host transmitter`_.

Cell count by unit
------------------

The plan put the whole design at about 32,000 standard cells, and TAPS = 3
was chosen at the first synthesis because it came nearer to that figure. The
design needs about 39,800 cells at TAPS = 3. crx_core synthesizes to 36,888
cells and crx_chip to 2,911 at f01873c, a count that includes crx_chip's 54
signal pad cells (2,857 standard cells, and 2,859 at b3374dd). About 39,800
cells is therefore the planned size, and the design is neither padded nor cut
toward another figure. TAPS cannot close the gap, because the filter bank
keeps its 16 multipliers at either length. TAPS = 4 adds 597 cells to
crx_core (470 at the first synthesis).

The plan gave one total and no count per unit. The table shows where the
cells lie, from one synthesis of each level at b3374dd with the project's
synthesis script and settings, its hierarchy kept and optimized across the
module borders (run size_by_unit). Each unit thus holds its share of the flat
netlist. The kept borders add 333 port buffers in crx_core and 11 cells in
crx_chip over the flat counts of 36,888 and 2,859. Pad cells and SRAM macros
are not counted.

.. list-table:: Standard cells by unit at TAPS = 3, hierarchy kept
   :header-rows: 1
   :widths: 22 8 10 8 52

   * - unit
     - count
     - cells
     - flops
     - what sets the size
   * - filter bank (crx_pfb)
     - 1
     - 10,277
     - 1,680
     - 16 multipliers of 8 x 8 bits, the eight newest samples of each lane
       (384 flops), accumulators and branch sums of I and Q (704 flops),
       window read registers
   * - FFT (crx_fft16)
     - 1
     - 6,746
     - 494
     - radix-4 adders for two bins a cycle and three twiddle multipliers
   * - detection pipe (crx_detect)
     - 2
     - 6,193
     - 1,628
     - the last two samples of 24 bins at 4 bits per part (384 flops a
       pipe), the decision histories and the pattern score
   * - rings (crx_ring)
     - 1
     - 1,995
     - 739
     - read registers of six macros (384 flops), write words, read selection
   * - arbiter (crx_arbiter)
     - 1
     - 7,494
     - 1,160
     - eight entries, each with the 48-bin neighbour cover of the bins it has
       joined (384 flops), compared with every detection in one cycle, and
       the detection queue
   * - replay slot (crx_replay)
     - 4
     - 1,924
     - 264
     - read position, credit and remaining length of each slot
   * - framer (crx_framer)
     - 1
     - 1,222
     - 284
     - word queue, headers and the read guard
   * - register file (crx_regs)
     - 1
     - 967
     - 199
     - six saturating 16-bit counters and the clamps
   * - crx_core's own logic
     - 1
     - 403
     - 118
     - port registers and the five root gate enables (109 flops), capture
       states, reset synchronizers and root gates
   * - crx_core
     -
     - 37,221
     - 6,566
     -
   * - lane receiver (crx_lane_rx)
     - 3
     - 2,228
     - 651
     - the eight-sample FIFO in flops, its Gray pointers and synchronizers,
       and the capture flops
   * - SPI slave (crx_spi)
     - 1
     - 319
     - 121
     - shift register, holding register and the held read word
   * - host transmitter (crx_host_tx)
     - 1
     - 137
     - 45
     - nine register pairs with their XOR and host_run gates, and the word
       register
   * - clocks, resets, test (crx_clk_rst)
     - 1
     - 58
     - 27
     - divider, test clock muxes and eight reset synchronizers
   * - crx_chip's own logic
     - 1
     - 128
     - 118
     - a register on every port of crx_core
   * - crx_chip
     -
     - 2,870
     - 962
     -

The planned figure was an estimate made before the RTL. The design exceeds
it by about 7,800 cells (24%) for these reasons, each measured at b3374dd:

* The arbiter is a fifth of crx_core. It keeps the neighbours of every bin an
  entry has joined (see `Arbiter`_) as a 48-bit mask in each of eight
  entries, and it matches each detection against all entries in one cycle.
* Each detection pipe holds the last two samples of all 24 bins in flops,
  because the discriminator reads both in the cycle of each beat.
* The three lane FIFOs hold their samples in flops, about 700 cells a lane.
* Every data port of crx_core is registered on both sides of the
  partition, 118 flops on the chip side and as many inside crx_core, so that
  each level closes timing on its own.
* Registers are kept as written, because the sign-off's comparison of the
  netlist with the RTL cannot follow registers that synthesis merges or
  drops. Without this crx_core synthesizes to 35,846 cells, 1,042 fewer.
* crx_core grew from 35,122 standard cells at its first synthesis to 36,888.
  The 724 cells not explained by kept registers came with the RTL of the
  later commits.

Floorplan area and die size
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - ten SRAM macros
     - 0.853 mm2
   * - standard cells after scan, clock trees and repair (estimate)
     - 0.77 to 0.90 mm2
   * - standard cells and macros, flat, at the first full pass
     - 1.757 mm2
   * - square core at 53% utilization
     - 3.315 mm2, 1.821 mm a side
   * - core as built
     - 1820.16 x 1821.96 um
   * - pad ring on each side (bond pads 140 um, pad cells 180 um, and room)
     - 0.35 mm
   * - die
     - 2.52 mm a side, 6.35 mm2 (at most 6.36 mm2)
   * - pads on a side, 80 um each with at least 1 um between them
     - 23, (2520 - 2 x 320 - 1) / 81 = 23.2

The macro area is two 784.48 x 64.36 um window macros, two 702.83 x 136.97
um state macros and six 784.48 x 118.78 um ring macros. Utilization is
computed flat, as all standard cells of both levels (without fill, decap and
tap cells) plus the macros, over the chip's core area, and must lie within
0.5 percentage points of 53%, because the cell area moves by a few tenths of
a percent with each repair. The core is sized from the first full pass,
whose cells and macros came to 1.757 mm2, so a square core of 53% is 1.821
mm a side; it is built as 3792 sites by 482 rows. The west side holds 22
pads.

Bins and frequencies
====================

The lanes' centres lie 32 MHz apart. Bin k (0 to 15) of lane L (0 to 2) has
the global number g = 16L + k. Its centre lies at (k - 8) x 2 MHz from the
centre of its lane, which puts k = 0, the lowest bin, 16 MHz below the lane
centre and k = 8 at the lane centre. Counted from the centre of lane 0, bin g
lies at 2g - 16 MHz.

Bin k = 0 is the Nyquist bin of its lane. A complex lane sampled at 32 Msps
cannot tell -16 MHz from +16 MHz, so bin 16L also stands at 2g + 16 MHz. That
frequency is also the centre of bin 16(L + 1), the Nyquist bin of the next
lane. A packet on a 1 MHz channel between two bins appears in both of them.

Two bins are neighbours when any frequency of one lies within 2 MHz of any
frequency of the other. The arbiter joins detections in one bin or in
neighbouring bins, and keeps the neighbours of every bin it has joined (see
`Arbiter`_). Each bin g neighbours g - 1 and g + 1 (where they exist), and the
Nyquist alias adds the neighbours in the table below. All other bins have
the neighbours g - 1 and g + 1 alone. The relation is the function
crx_neighbour in crx_pkg.

.. list-table:: Bins with neighbours beyond g - 1 and g + 1
   :header-rows: 1
   :widths: 10 10 10 30 40

   * - bin
     - lane
     - k
     - frequencies from the centre of lane 0 (MHz)
     - neighbours
   * - 0
     - 0
     - 0
     - -16, +16
     - 1, 15, 16, 17
   * - 15
     - 0
     - 15
     - +14
     - 0, 14, 16
   * - 16
     - 1
     - 0
     - +16, +48
     - 0, 15, 17, 31, 32, 33
   * - 17
     - 1
     - 1
     - +18
     - 0, 16, 18
   * - 31
     - 1
     - 15
     - +46
     - 16, 30, 32
   * - 32
     - 2
     - 0
     - +48, +80
     - 16, 31, 33, 47
   * - 33
     - 2
     - 1
     - +50
     - 16, 32, 34
   * - 47
     - 2
     - 15
     - +78
     - 32, 46

As an example, a packet centred 16 MHz above the centre of lane 1 (+48 MHz in
the table) appears in bin 16 through its alias and in bin 32 at the bottom of
lane 2. These bins share a frequency and are neighbours. A packet 15 MHz
above the centre of lane 0 lies between bin 15 (+14 MHz) and the alias of bin
0 (+16 MHz), and bins 0 and 15 are neighbours as well. Neither pair differs
by one in g.

Lane receivers
==============

Each lane receiver captures its eight data pins on both edges of its ADC
clock. I is captured on the rising edge. Q is captured on the falling edge by
rising-edge flops on the clock inverted by a kit inverter, and joins its I in
a rising-edge register one low phase later. A sample is {I[7:0], Q[7:0]},
where Q comes from the falling edge that follows the rising edge of its I.
The capture flops sit in their own module (u_lane0.u_capture and so on), so
that the layout can place them at the pads.

The capture logic and the FIFO write side run on a root-gated clock.
ctl_capture is synchronized into the ADC clock domain by two flops and drives
the gate's enable register, which runs on the ungated clock beside the gate.
The enable register resets to 1, which keeps the gate open while the lane is
in reset and the gated flops see clock edges then. It closes on the first edge
after the reset unless capture is enabled. After capture is enabled the gate
passes its first edge on the second rising edge after the synchronizer output
rises, and the first sample written is the one whose I is captured on that
edge. When capture is disabled the last gated edge writes nothing and clears
the overflow flag. scan_en opens the gate.

The asynchronous FIFO holds eight samples, and its 4-bit Gray pointers cross
through two-flop synchronizers. The read side delivers one sample per
core_clk cycle whenever the FIFO is not empty, with no back-pressure. At 136
MHz against at most 33 MHz of writes it holds about three samples at most,
and it overflows only if core_clk runs slower than the ADC clock or stops.
core_clk must therefore run at its rate while capture is enabled, because
after a pause or at a lower rate samples are lost or corrupted with no flag. A
write into a full FIFO drops the sample and raises the overflow flag for that
ADC cycle. The flag reaches crx_core through a synchronizer and sets the
lane's sticky STATUS bit. A sample reaches the crx_core port two ADC clock
cycles plus four to five core_clk cycles after its I edge.

Channelizer
===========

The channelizer is a polyphase filter bank of 16 branches that steps by 8
samples, followed by a 16-point FFT. One datapath serves the three lanes. The
reference model computes the RTL's bin samples bit for bit, and the arithmetic
below is its arithmetic. A right shift is arithmetic (floor), and rounding
adds half an LSB before the shift.

Frames
------

Sample 0 of a lane is the first sample its FIFO delivers to crx_core after the
lane reset or the datapath reset ends. Frame j (j >= 0) covers samples 8j to
8j + 16 x TAPS - 1, and its frame index is j mod 128. Frame 0 is the first
frame emitted after the reset and takes ring index 0. The channelizer
therefore emits nothing for a lane until its window has been refilled with 16
x TAPS samples, which takes 2 x TAPS frame periods (1.5 us at TAPS = 3). TAPS
is a parameter of crx_core with its default in crx_pkg (CRX_TAPS = 3), and 4
is also accepted. The first synthesis of crx_core gave 35,132 cells at TAPS =
3 and 35,602 at TAPS = 4, and the default was set to the smaller. The filter
bank keeps its 16 multipliers at either value, and TAPS mainly sets the number
of steps a frame takes. Neither value reaches the size first planned, which
is corrected in `Cell count by unit`_.

Prototype filter
----------------

The prototype is a linear-phase low-pass of 16 x TAPS taps, designed by
weighted least squares for unit gain from 0 to 1.5 MHz and zero gain from 2.5
to 16 MHz (stopband weight 10). The taps are 8-bit signed integers at a scale
of 2^10, symmetric, and corrected so that they sum to exactly 1024, which
makes the DC gain 1. The reference model generates them and writes
the coefficient ROM (crx_coef_rom). The table gives the first half of the
taps, and h[16 x TAPS - 1 - n] = h[n].

.. list-table:: Prototype taps h[0] to h[8 x TAPS - 1]
   :header-rows: 1
   :widths: 12 88

   * - TAPS
     - taps
   * - 3
     - 2, 4, 6, 7, 7, 6, 3, 0, -5, -11, -16, -20, -21, -19, -13, -3, 11, 28,
       48, 68, 88, 104, 116, 122
   * - 4
     - -1, -2, -3, -3, -3, -3, -1, 0, 3, 5, 7, 9, 9, 8, 5, 1, -5, -11, -17,
       -21, -23, -21, -15, -4, 10, 28, 49, 70, 90, 107, 119, 125

.. list-table:: Response of the quantized prototype, from the bin centre (dB)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - TAPS
     - 0.5 MHz
     - 1.0 MHz
     - 1.5 MHz
     - 2.0 MHz
     - 2.5 MHz
     - 3.0 MHz
     - ripple to 1.5 MHz
   * - 3
     - -0.23
     - +0.07
     - -0.88
     - -7.50
     - -29.4
     - -51.6
     - -0.88 to +0.12
   * - 4
     - +0.09
     - +0.01
     - -0.27
     - -7.09
     - -35.4
     - -48.2
     - -0.27 to +0.17

A 1 MHz channel centred on a bin edge therefore arrives whole in the bins on
both sides (within 0.05 dB for a GFSK packet). A channel centred on the next
bin centre is attenuated by only 7 to 7.5 dB, which follows from keeping
the edge channels whole. One packet can therefore show in up to three bins. The
rejection of everything that aliases into a bin is at least 29.4 dB at TAPS
= 3 and 35.4 dB at TAPS = 4.

Arithmetic
----------

For frame j the filter bank treats I and Q alike. With x the I or Q part and
h the taps, n = 0 to 16 x TAPS - 1 and m = 0 to 15:

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - step
     - operation
     - width (bits)
   * - product
     - p[n] = (x[8j + n] h[n] + 8) >> 4
     - 12
   * - accumulation
     - a[m] = 2 + sum of p[m + 16t] over t = 0 to TAPS - 1
     - 12
   * - rotation
     - v[m] = a[(m + 8) mod 16] on odd frames, a[m] on even frames
     - 12
   * - branch sum
     - b[m] = v[m] >> 2
     - 10

The rotation on odd frames removes the phase term of the 8-sample step, so all
frames have the same phase reference. The FFT computes X[q] = sum of b[m]
W^(mq) with W = exp(-j 2 pi / 16) for q = k and q = k + 8 in one beat, k = 0
to 7. It is one radix-2 step, X[q] = E[q] + W^q O[q] and X[q + 8] = E[q] - W^q
O[q], over the 8-point transforms E of the even and O of the odd branch sums.
Each 8-point transform adds the 4-point transform of the branches m = g + 4t
(t = 0 to 3) and the one for g + 2, the latter turned by the eighth turn
exp(-j 2 pi q / 8). It is exact except at three points. The eighth turn of the
radix-4 groups uses 1/sqrt(2) = 181/256 and rounds as (v x 181 + 128) >> 8.
The twiddles are C = round(1024 cos(2 pi k / 16)) and S = round(1024 sin(2 pi
k / 16)), and their products round as (sum + 512) >> 10. The final sums carry
a rounding constant of 8 and leave as the value >> 4, clamped to -128 to 127.
Each intermediate width holds the worst case for any 8-bit input, and only the
final clamp saturates.

Output order and scaling
------------------------

Output bin k (k = 0 the lowest frequency, k = 8 the lane centre) is FFT bin
q = k XOR 8. In beat k (chan_k = k) chan_lo carries output bin k and goes to
pipe 0 and ring 2L, and chan_hi carries output bin k + 8 and goes to pipe 1
and ring 2L + 1, where L is the lane. The beats of a frame come in ascending
k. A bin sample is 16 bits, {I[7:0], Q[7:0]} with I in the high byte, in two's
complement. The output stream is registered and replicated toward the rings
and the pipes, because it fans out to eight macros across the partition.

The gain is 1 at DC and within the ripple across the passband. A
complex tone of amplitude A (in ADC LSBs) at a bin centre gives bin samples
of magnitude A. A Bluetooth signal at a quarter to half of the ADC full scale
gives bin samples of magnitude 32 to 64, at least 6 dB below the clamp. The
rounding adds an error of 0.43 LSB rms to a complex bin sample.

Window memory and schedule
--------------------------

Each lane's samples are collected four to a 64-bit word, sample n in bits
[16(n mod 4) + 15:16(n mod 4)]. Word w of a lane goes to macro w mod 2 (u_win0
holds the even words and u_win1 the odd ones) at address {lane[1:0], (w / 2)
mod 16}, and each lane owns a ring of 16 word pairs (128 samples). A lane
holds eight samples in flops until they are written, and it must not deliver
more than five samples in any 12 consecutive cycles. At 32 MHz the FIFO
delivers one sample every 4.1 to 4.25 cycles. A backlog after a pause of
core_clk breaks the rule, and a lane sample is then replaced by the one eight
samples later with no flag.

A slot counter steps from 0 to 10. In steps 0 to 2 x TAPS - 1 both macros are
read for the frame the slot serves, one word pair (eight samples) per step. In
step 8 + L lane L writes its completed words, one per macro. At step 10 the
next slot goes to a lane whose window is complete, round robin after the lane
served last. Each lane therefore gets at least one slot in three.

Latency and frame bookkeeping
-----------------------------

The k = 0 beat of a frame appears on the output 2 x TAPS + 11 cycles after
step 0 of its slot (17 cycles at TAPS = 3), and beats k = 1 to 7 follow in the
next seven cycles without a gap. Frames of different lanes do not interleave,
and the frames of one lane come in order. From the arrival of the last sample
of a window to its k = 0 beat takes 2 x TAPS + 13 to 2 x TAPS + 56 cycles,
depending on the slot phase and the other lanes.

For each lane the channelizer gives three signals to the rings and the
arbiter. frame_done is a one-cycle pulse with the k = 7 beat of a frame. The
write index is 0 after a reset and becomes the frame index plus one in the
cycle of frame_done. lane_alive is 1 for the 68 cycles after a frame_done and
0 after any reset. A lane is therefore not alive while its window refills.

Lane and datapath reset
-----------------------

While a lane reset is held, the samples of the lane are dropped, and its
sample collection, window ring, frame counter and write index return to 0.
Any frame of the lane that is not yet completely emitted is cancelled
wherever it is in the pipeline, and a frame whose early beats are already out
is cut short without frame_done. The other lanes are not disturbed. After the
reset the lane starts again from sample 0. The datapath reset does the same
for all lanes at once and also restarts the slot counter. The window memories
are not cleared, because a frame reads only words written since the reset.

Detection
=========

Pipe p takes chan_lo (p = 0) or chan_hi (p = 1) of each beat. Its 24 bins
are numbered b = 8L + k, where k is the beat (chan_k), and its detections
carry the global bin 16L + 8p + k. A bin's sample in frame n is x[n] = I + jQ.

Discriminator
-------------

The decision of a sample is 1 when Im(x[n] conj(x[n - 2])) > 0 and 0
otherwise. A product of zero gives 0. A one-sample lag would fail on the 1 MHz
channels that sit on a bin edge. Such a channel turns by 90 degrees per sample
at 4 Msps and the modulation moves that by at most 22.5 degrees, so all
decisions would be 1 whatever the data. With a lag of two samples these
channels turn by 180 degrees plus the modulation, which inverts all decisions
instead.

Only the direction of the older sample enters the sign, and each bin keeps its
last two samples in flops at 4 bits per part. Both parts are shifted left by
their common count of redundant sign bits (the smaller of the two counts), and
bits [7:4] of each are kept. In the product a stored part t is used as 2t + 1,
which adds no bias and cannot be zero. The decision is 1 when Q[n] (2ti + 1) >
I[n] (2tq + 1), with ti and tq the stored parts of x[n - 2]. On GFSK packets
four stored bits detect as well as eight.

A sample makes a decision only when its bin has two earlier samples accepted
since the last reset or lane reset.

Histories
---------

A symbol at 1 Msym/s spans four samples, so each bin keeps four histories,
one per symbol phase, where the phase is the frame index mod 4. Each history
is one word of the pipe's two-port state macro, at address 32L + 4k + phase
(words 0 to 95 of 256).

.. list-table:: State word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - [23:0]
     - decisions, bit 0 the newest
   * - [28:24]
     - decisions since the last reset, saturating at 31
   * - [31:29]
     - zero

A decision shifts into the word of its phase and increments the count. A
sample without a decision leaves its word unchanged. Port A reads the word and
port B writes it back three stages later. The same word recurs after four
frames of its lane (at least 44 cycles) and the same bin after one frame (at
least 11 cycles), which leaves neither the macro nor the flops a read-modify-
write hazard.

Correlator
----------

After the update the correlator counts the matches m between history bit i and
SYNC_PATTERN bit i for i < SYNC_LENGTH. Pattern bit i is the decision i
symbols before the newest. The first transmitted bit of the sync word is
therefore pattern bit SYNC_LENGTH - 1. Nothing is detected while the updated
count is below SYNC_LENGTH.

.. list-table:: Detection kinds, tested in this order
   :header-rows: 1
   :widths: 25 35 40

   * - kind
     - condition
     - score
   * - centre channel
     - m >= SYNC_THRESHOLD
     - m
   * - edge channel (det_edge = 1)
     - m <= SYNC_LENGTH - SYNC_THRESHOLD
     - SYNC_LENGTH - m

An edge channel inverts all decisions, so a perfect edge match has m = 0.
Its score SYNC_LENGTH - m makes a higher score the better detection for both
kinds, and both kinds need a score of at least SYNC_THRESHOLD. When
SYNC_THRESHOLD is at most SYNC_LENGTH / 2 a match count can meet both
conditions, and the centre test wins. A packet normally gives several
detections, from neighbouring samples and from more than one phase, with
sync starts within a frame or two of each other. The arbiter joins them.

A detection carries its global bin, its score, the edge flag, its magnitude
and its sync start. The magnitude is ``|I| + |Q|`` of the detecting sample,
limited to 255, and breaks ties between equal scores. The sync start is the
ring frame index of the first frame that holds the start of the pattern. The
newest decision uses frames n and n - 2 and the oldest frames
n - 4(SYNC_LENGTH - 1) and two before that. Frame j stands for the signal
about 8j + 8 x TAPS samples into the lane, and the detecting phase can sample
each symbol anywhere from its first sample to 23 samples into it. The sync
start is therefore three frames before the older frame of the oldest
decision, (n - 4 x SYNC_LENGTH - 1) mod 128, but never before the lane's first
frame after a reset. It stands 1 to 31 samples before the first sample of the
sync word, except that a sync word that begins less than 8 x TAPS samples
into the lane is replayed from frame 0, up to 23 samples into it. With
SYNC_LENGTH = 24 the sync start is 97 frames old when the detection is made.
A history that holds exactly SYNC_LENGTH decisions since its reset made its
first decision in frame 2 to 5, so n - 4 x SYNC_LENGTH - 1 is frame 0 or
earlier, and its sync start is frame 0, which stands 8 x TAPS samples into
the lane. Frame 0 is the first frame that the lane writes after the reset, so
no replay starts earlier, and the detecting phase can sample the first symbol
of a sync word up to 23 samples into it.

A zero sample gives the decision 0, and a silent lane makes all decisions 0.
The sync pattern therefore resets to the mixed word 24'h89BED6, which has 10
zeros in 24 bits. A silent lane then scores 10 and raises neither a centre nor
an edge detection at the reset length and threshold.

Pipeline and reset
------------------

A detection leaves the pipe 7 cycles after its beat. No stage holds more than
one multiplier array (two 8 x 5 multipliers side by side for the cross
products) or an adder wider than 9 bits. The pipe registers SYNC_PATTERN,
SYNC_LENGTH and SYNC_THRESHOLD once, and a register write takes effect in the
pipe from the second cycle after it reaches the pipe.

After the datapath reset the pipe accepts no beat while it writes zeros to
words 0 to 95 through port B, one per cycle, which takes 96 cycles. The
channelizer needs at least 2 x TAPS frames to refill after the same reset,
so no beat is lost. Detections still in the pipeline when the reset arrives
are lost.

To avoid disturbing the other lanes, the pipe clears only the lane's 32 words
after a lane reset, in cycles that no sample writes. While the clear is
pending the lane's beats make no decision, the writes and detections of its
beats still in the pipeline are suppressed, and zeros go to words 32L to 32L +
31. A pass that ends while the lane reset is still held is repeated. A pass
takes at most 121 cycles, well inside the lane's window refill. Lanes are
cleared one at a time, lowest first.

Rings
=====

Six single-port macros of 256 x 64 bits hold the last 128 frames of all bins.
Ring m (0 to 5) holds the bins 8m to 8m + 7, which are the bins of lane m / 2
taken by pipe m mod 2. A ring word holds four bins of one frame. Its address
is {frame[6:0], half}, where half = (k mod 8) / 4, and the bin with k mod 4 =
j sits in bits [16j + 15:16j]. The ring registers the channelizer stream,
collects the four beats of a half frame and writes both rings of the lane in
the cycle after the fourth beat. Each ring is thus written twice per frame of
its lane.

The ring keeps a write index per lane, which is the frame index plus one of
the last frame whose second word has been written. It changes, with a
one-cycle frame_written pulse, three cycles after the beat with chan_k = 7,
and the frame can be read from that cycle on. The index counts frames since
the lane reset or the datapath reset and wraps at 128. While a lane reset is
held the lane's write index is 0 from its second cycle on, one cycle after the
lane stops for the replay slots, and a frame of the lane that completes in
that time gives no frame_written pulse. A record taken in the cycle in between
still carries the old time base, with its old samples. The age of a frame
index f in lane L is (write index of L - f) mod 128. All window and overwrite
rule uses ages, each in its own lane, and never compares raw indices across
lanes, because the lanes keep separate time bases.

Reads use a request and ready handshake, and writes have priority. Ready is
low in a cycle in which the registered beat closes a word of the requested
bin's lane, because that write occupies the lane's two macros in the next
cycle. Because the writes of a lane are at least four cycles apart, at most
one cycle in four is refused to a reader. The sample of an accepted request
appears four cycles later.

Arbiter
=======

The detections of both pipes are registered and enter a queue of four places,
pipe 0 first when both arrive in one cycle. A detection is refused when the
queue holds four, judged on the occupancy at the start of the cycle, so with
three queued and two arriving the detection of pipe 0 enters and that of pipe
1 is refused. A refused detection counts in DROP_FULL_COUNT. The queue gives
up its head in every cycle in which it is not empty. A detection valid at the
pipe output in cycle d is registered in cycle d + 1, has its sync start turned
into an age against the ring's write index in cycle d + 2, and is handled in
cycle d + 3 at the earliest. Its age then grows with the frames of its lane
while it waits in the queue. The arbiter uses the write indices of one cycle
earlier, the same for all entries and detections.

The table has eight entries. Each is free, open, waiting or replaying and
holds a bin, sync start, age, edge flag, score, magnitude and an open timer.
The detection at the head of the queue is compared with all eight entries in
one cycle and the table is updated at the end of that cycle, so the next
detection sees the result.

A detection matches an entry when all of the following hold:

* the entry is not free and its lane is not stopped (lane reset, lane not
  alive or capture off),
* the detection's bin lies in the cover of the entry, which is the set of
  bins that equal or neighbour (crx_neighbour) any bin merged into the
  entry,
* the ages of the two sync starts, each in its own lane, differ by at most
  MERGE_WINDOW,
* the age of the entry is below 120 frames.

The last condition is the entry's match-valid bit. An entry older than 120
frames never matches. A long replay whose 7-bit index has wrapped therefore
cannot swallow a new packet with the same raw index. The cut-off must exceed
the largest sync-start age that a true match can have. That is the largest age
at detection with its latency (at most 97 frames), plus one frame in the
queue, plus MERGE_WINDOW, 102 frames in all. The cut-off must also be reached
before the age saturates at 127, and 120 meets both.

The cover is a 48-bit mask per entry. A new entry takes the neighbours of its
detection's bin, the bin itself included, and a merge takes the union of the
covers of all matched open entries and the neighbours of the detection's bin.
The neighbour relation is not transitive. A packet on the Nyquist frequency
between lanes 0 and 1 shows in bins 1, 0 and 16, where bins 1 and 16 are not
neighbours and only bin 0 links them. Without the cover, an entry that moved
from bin 0 to a better detection in bin 16 lost that link, and a later
detection in bin 1 opened a second entry for the same packet.

.. list-table:: Outcome for the detection at the head of the queue
   :header-rows: 1
   :widths: 36 64

   * - case
     - action
   * - matches one or more open entries
     - All matched open entries become one, the lowest-numbered of them.
       It takes the bin, sync start, age, edge flag, score and magnitude of
       the best of the detection and the matched entries, chosen by higher
       score, then larger magnitude, then an entry over the detection, then
       the lower entry number. It keeps its open timer and state, and its
       cover becomes the union described above. The other matched open
       entries are freed in the same cycle. MERGE_COUNT counts one.
   * - matches waiting or replaying entries and no open entry
     - The detection belongs to a packet already taken and is discarded.
       MERGE_COUNT counts one.
   * - matches nothing, a free entry exists
     - The detection opens the lowest free entry with a timer of 0.
       DETECT_COUNT counts one.
   * - matches nothing, no entry free
     - The detection is dropped. DROP_FULL_COUNT counts one.
   * - its lane stopped at any time since the detection left its pipe, or
       capture is off when it reaches the head
     - The detection is removed. DROP_OLD_COUNT counts one.

Every detection raised by a pipe is counted exactly once, when it leaves the
queue or is refused, in one of DETECT_COUNT, MERGE_COUNT, DROP_FULL_COUNT and
DROP_OLD_COUNT (revision 1.0). Revision 1.1 adds MASK_COUNT for detections of
masked bins (`Bin mask`_). DROP_OLD_COUNT also counts the waiting entries dropped at the
age limit, so the detections raised equal the sum of the four counters less
those entries. A detection whose lane stops on its way to the head of the
queue is marked and removed there, because its sync start belongs to the
lane's old time base.

Without the merge of several open entries, one strong packet could open
entries in two bins that do not neighbour each other and later be matched by
a detection between them, and the packet would take two replay slots.

An open entry counts the frames of the lane of its bin, the bin it holds at
each frame, after the cycle in which it was opened. The frame that brings the
count to MERGE_WINDOW + 1 closes it, and it waits. At the reset value of 4 an
entry closes on the fifth frame of its lane.

In each cycle the arbiter picks, among the waiting entries with an age of at
most 118 whose lane is running, the oldest (largest age), the lower entry on a
tie, and registers it. A frame of the entry's lane that ends in that cycle is
counted in its age. In the next cycle that entry is granted to the lowest free
slot if it is still such a candidate, capture is on and CONTROL[0] is still 1.
It becomes replaying at once, and REPLAY_COUNT counts one. An entry that
starts waiting is therefore granted two cycles later at the earliest, grants
are at least two cycles apart, and no grant takes an entry that the frame of
the same cycle takes past 118. The grant is registered and the slot loads it
in the next cycle, and until then that slot does not count as free. A waiting
entry whose age exceeds 118 is freed and counted in DROP_OLD_COUNT, one per
cycle and lowest entry first, and it is never granted. Open and waiting
entries of a stopped lane are freed without a count. A replaying entry of a
stopped lane gets the age 127 and matches nothing more while the aborted
record of its slot is on its way. A replaying entry is freed one cycle after
its slot finishes. If the lane of an entry stops, or capture is disabled,
before the slot has loaded its grant, the slot starts with its abort pending,
and its first and only record is an aborted header.

.. list-table:: Cases in one cycle
   :header-rows: 1
   :widths: 46 54

   * - case
     - outcome
   * - a detection merges into an entry whose window closes in that cycle
     - The detection is merged, and the entry waits with the merged
       contents.
   * - a detection matches a waiting entry in the cycle it is granted
     - The detection is discarded.
   * - an entry is freed (merge, drop, release, lane stop)
     - The entry is not free for a detection until the next cycle.
   * - a slot finishes
     - The slot can be granted from the next cycle on.

Bin mask
--------

Revision 1.1 adds a bin mask, so that known interferers (a fixed carrier, a
Wi-Fi channel) take no place among the eight entries and the replay slots go
to the packets being looked for. Revision 1.0 has no mask and behaves as with
a mask of all zeros.

BIN_MASK_0, BIN_MASK_1 and BIN_MASK_2 hold a 48-bit mask, in which bit b
covers global bin b (`Bins and frequencies`_). The mask is applied where the
detections of the pipes are registered at the arbiter's input, in cycle d + 1
for a detection valid at the pipe output in cycle d. A detection whose bin is
masked is discarded there. It takes no place in the queue, is never refused,
opens no entry, merges into none and is matched against none, and it counts
in MASK_COUNT. A masked detection of pipe 0 does not change what happens to a
detection of pipe 1 in the same cycle, which enters the queue as if it had
arrived alone. MASK_COUNT counts two when both pipes raise a masked detection
in one cycle.

Every detection raised by a pipe then counts exactly once, in one of
DETECT_COUNT, MERGE_COUNT, DROP_FULL_COUNT, DROP_OLD_COUNT and MASK_COUNT.
The detections raised equal the sum of the five counters less the waiting
entries dropped at the age limit.

The mask registers are written like the other settings. A detection that is
valid at the pipe output from the second cycle after the write reaches the
register file is tested against the new mask, and one valid earlier against
the old mask. Because that cycle cannot be placed against a detection from
SPI, the order of a mask write and a detection of the bin that it changes is
free. A mask written in mid-capture acts only on detections that arrive
afterwards:

* detections already queued or registered at the input, open, waiting and
  replaying entries, and running replays are not affected, so an open entry in
  a bin that is masked later still merges later detections of unmasked bins,
  and it is replayed from the bin and sync start that it holds,
* a packet whose detections span a masked and an unmasked bin is replayed
  from its best unmasked detection, or from an entry opened before the write,
  and its masked detections count in MASK_COUNT,
* because a masked detection widens no cover, a masked bin between two
  unmasked bins of one packet can leave the packet in two entries (the
  Nyquist case of bins 1, 0 and 16 with bin 0 masked, `Arbiter`_), so the
  packet can take two replay slots. Masking bins 0 and 16 of a lane edge
  together with their neighbours avoids that.

Clearing a mask bit lets the bin's next detection enter the queue as usual.
A bin that was masked while its histories filled raises its detections at
once when it is cleared, since the pipes do not see the mask.

Replay slots
============

A slot takes the entry's bin, sync start and edge flag at the grant. It starts
with a credit of 128 samples, with REPLAY_LENGTH samples remaining (0 counts
as 1), and with its next sample at the sync start. From its first record on,
at each frame of its lane the slot earns two samples of credit if at least two
samples are available to it (the age of its next sample is at least 2, the new
frame included), and one otherwise. On every sixteenth frame of the lane
(write index mod 16 = 0) a slot whose next sample is at least 3 frames old
earns three. A replay that is behind therefore earns 2.0625 samples per frame,
a little above twice real time, so that the spare 3% of the port absorbs the
rounding of records to whole frames. The credit is capped at 128, so it stays
at the cap until the first record. If a record is taken and a frame arrives in
the same cycle, the credit first loses the record and then earns, and the cap
is applied last. In the cycle in which the first record is taken nothing is
earned yet.

The record length is L = min(64, credit, available, remaining), where
available is the age of the next sample and remaining the number of samples
left. The slot is eligible when L is 64, when L equals the remaining samples,
or when an abort is pending. A new slot is also catching up until it has sent
its backlog. While catching up it is eligible whenever its credit is at least
64 and L is at least 1, so that it sends all the samples available, up to 64,
and a record of fewer than 64 samples ends the catching up. An abort becomes
pending when the slot's lane stops, when capture is off, or when the age of
the next sample, registered a cycle earlier, reaches 127 (the read guard), and
it stays pending until the aborted record is sent. A slot whose last record
has already been taken ends with it and sends no aborted record. The age test
is skipped in the cycle in which a record is taken and in the next, because
the registered age still shows the sample before the record. A record of L
samples moves the next sample on by L and takes L from the credit and from the
remaining samples. The slot ends with the record that brings the remaining
samples to 0 or with an aborted record.

The slot's view for the framer (eligibility, L, last, abort, age, and the
credit, shown as 64 once the replay has caught up) is
registered and lags its state by one to two cycles. A slot becomes eligible
four cycles after the grant was decided at the earliest, and not in the two
cycles after a record was taken from it.

While the port can carry the load, a replay sends its first record at once and
the rest of its backlog in its second record, both from the starting credit.
It has then caught up and sends a record of 64 samples whenever 64 samples are
available (real time, with a lag of 64 to 127 frames). A second record that
still finds 64 samples, because it waited for the records of other replays,
is followed by a record of 64 samples about every 31 frames (a little above
twice real time) until a shorter record ends the catching up.

Framer
======

The framer sends one record at a time. When idle it selects among the eligible
slots those with a pending abort first (the lowest slot among them), then the
one with the highest credit, then the one whose next sample is oldest (largest
age), then the lower slot. It takes that slot's record in the next cycle. A
new replay holds the full credit, so its first record goes ahead of the
records of replays that are catching up, and replays that catch up together
take their turns in the order of their previous records. A replay that has
caught up shows a credit of 64, below every replay that catches up, because
its samples can wait until they are 126 frames old. It then issues the two
header words and the L ring reads, one per cycle, while at most 8 words
are issued and not yet moved to the port. The header words pass a delay of
four cycles equal to the ring read latency, which keeps the words in order.
Words leave through an output register, one with each tx_phase, and the idle
word goes out whenever the framer holds none.

A record contains no idle word, because the framer reads up to one word per
cycle against one word per four cycles on the port, and a ring refuses at most
one read in four cycles. The first word of a record reaches tx_data 12 cycles
after its grant was decided at the earliest. The slot takes four cycles to
become eligible, the framer one to select and one to take, and the header word
then passes the four-cycle delay, the word store and the output register.

Records
-------

A record is two header words followed by L sample words, 2 + L words in all.
The header names the bin, the slot, the sample count, the edge flag, the ring
index of the first sample and the live index, which is the write index of
the record's lane when the record was taken. The difference (live index -
first sample's index) mod 128 is the record's lag behind its lane, between L
and 127. The first record of a replay carries the first mark, and the record
that completes REPLAY_LENGTH carries the last mark. A replay of 300 samples
whose first record finds a lag of 105 frames, for example, sends records of 64
and 48 samples at once, then 64, 64 and 60 samples in real time. An aborted
record is a header alone with count 0, last 0 and aborted 1, and it can also
be the first record of a replay. Between records the port sends the idle word
16'hFFFF, which no header equals because bin 63 never occurs. The bit layout
is given in Euporie-CRX Interface, section Record format.

The replay speed is measured at the host port from the record headers. For
each replay it is the distance the ring index moves from the first record to
the record after which the replay lies within half a record (32 frames) of
the live index, divided by the frames the live index moves between those two
records. Last records are left out. The distances and frames are summed for
each slot over a run, and the figure is the lowest slot's. A replay that finds
the port free sends its second record one record time (66 words, 7.8 frames)
after its first. With up to four replays in flight, the second record of a
replay waits at most for its own first record and one record of each other
slot: the first record of a later replay (full credit) or the second record of
one whose first record came earlier (higher credit). A replay that has caught
up goes after it. Its second record therefore follows its first by at most
four record times, 31.1 frames, and the speed is at least 2.0 for any
arrangement of four grants. Four replays granted together reach it, because
the port then sets their pace at about 2.06 samples per frame. With ADC clocks
2.9% fast the four record times take 32.0 frames, and the aborted record of a
lane that stops meanwhile adds 0.24 frames, so the figure can then read 1.94.
In the replay model, slots that end a replay and take a fifth packet (448
timings of one arrangement) and random runs of six to ten packets (300) stayed
at 2.0 or more.

Ending a replay early
---------------------

A lane stops for the arbiter one cycle after a lane reset or after its
lane_alive falls, which happens when the lane delivers no frame for two frame
periods (68 core cycles, a stopped ADC clock). The stop lasts as long as its
cause, even a single cycle. Its open and waiting entries are then freed, its
detections on their way are removed at the head of the queue and counted in
DROP_OLD_COUNT, its replaying entries stop matching, a grant loaded in that
time starts aborted, and each slot replaying the lane sends an aborted record
and frees its entry. ABORT_COUNT counts each aborted record. A record already
being issued completes first, because the ring contents of a stopped lane are
not overwritten. After a lane reset the frame index of the lane restarts from
0. A lane that resumes after a stop continues its frame index. In both cases
new detections are handled as usual.

Host transmitter
================

The divider counts core_clk cycles modulo 4. host_clk is a register output,
high for two core_clk cycles and low for two. host_clk_q is the same waveform
from a second register, one core_clk cycle later. Each passes a clock
mux, which selects core_clk in test_mode. host_clk first rises on the third
core_clk edge after the core reset synchronizer releases.

crx_core hands a word to the host transmitter only in the core_clk cycle
marked by tx_phase. tx_phase is high in one core_clk cycle of every four, and
at the crx_core port in the cycle that begins with the falling edge of
host_clk. crx_chip takes the tx_data and tx_valid that crx_core presents two
cycles after tx_phase is high at the port. When tx_valid is 0 then, the
transmitter sends the idle word. If tx_phase is high at the port in cycle c,
the high byte of the word leaves at the host_clk rising edge that begins
cycle c + 6, and host_clk_out rises at c + 7 and falls at c + 9.

Each host pin also passes an AND with host_run, a core_clk register that is 0
from reset until 19 core_clk cycles after the core reset synchronizer
releases, at an edge where host_clk_q is low. By then both host clock domains
have left reset and run. The nine pins are therefore 0 in and after reset
until the port runs, and host_clk_out starts with a whole pulse. The first
tx_phase reaches the crx_core port 21 core_clk cycles after the release.

Each of the nine output pins is driven from an identical pair of registers,
one on the rising and one on the falling edge of its clock, combined by XOR.
The rising register loads its data XOR the falling register and the falling
register its data XOR the rising register. The pin therefore shows the rising
data after a rising edge and the falling data after a falling edge, and no
clock reaches a pin through logic. The eight data pairs run on host_clk with
byte [15:8] as rising data and byte [7:0] as falling data. The forwarded-clock
pair runs on host_clk_q with constant data 1 and 0. Both clocks pass identical
test muxes and balanced trees. Each pin's register pair, XOR, the AND with
host_run and a pad driver are placed beside its pad, and the two divider
registers and the test muxes sit together beside host_clk_out, so the nine
output delays match.

SPI slave
=========

The SPI slave shifts a frame on spi_clk and crosses each request to core_clk
with a toggle synchronizer. At the last bit of the command of a read, or of
the data of a write, the command, address and data are copied into a holding
register and the request toggle flips. On core_clk the bridge turns each
change of the toggle into a one-cycle register request. Each acknowledge
stores the read data in a core_clk register and sets an acknowledge level
equal to the answered request's toggle, which crosses back to spi_clk
through two flops. The frame format and its timing are given in Euporie-CRX
Interface, section SPI.

The register file registers a request at the end of its cycle t. A write
takes effect at the end of cycle t + 1, a read samples the register in cycle
t + 1, and the acknowledge is high in cycle t + 2.

Every input of crx_core passes one boundary register, so a request at its
port in cycle p is the register file's cycle t = p + 1 and reg_ack is high at
the port in cycle p + 3. ctl_capture and ctl_lane_rst leave through one
output register, and ctl_lane_rst[n] follows CONTROL[2 + n] two cycles after
the register changes. crx_core takes at most one register request per SPI
frame, at least 340 core_clk cycles apart, and closer requests are outside its
specification.

Resets
======

rst_n asserts all resets asynchronously. Each clock domain leaves reset
through its own two-flop synchronizer, on the second edge of its clock after
the request is removed. Flops are reset and SRAMs are not. Each reset acts on
its own domain alone, and no port accepts a transfer while the logic behind
it is in reset. In test_mode each synchronizer output is the raw rst_n, so
scan controls all resets from the pin.

.. list-table:: Reset domains
   :header-rows: 1
   :widths: 18 14 22 46

   * - reset
     - clock
     - request
     - resets
   * - core_rst_n
     - core_clk
     - rst_n
     - crx_core, which takes it through a synchronizer of its own for its
       register file and boundary registers and through a second one for
       the datapath, and in crx_chip the divider, tx_phase and host_run,
       the boundary registers and the host transmitter word register
   * - host_rst_n
     - host_clk
     - rst_n
     - host data pairs (pins low) and low-byte register
   * - host_q_rst_n
     - host_clk_q
     - rst_n
     - forwarded-clock pair, one core_clk cycle after host_rst_n
   * - adc_rst_n[n]
     - adc_clkN
     - rst_n and not lane reset n
     - lane n capture flops, capture synchronizer and gate enable, FIFO
       write side, overflow flag
   * - lane_rst_n[n]
     - core_clk
     - rst_n and not lane reset n
     - lane n FIFO read side and overflow synchronizer
   * - rst_n (no synchronizer)
     - spi_clk
     - rst_n
     - SPI holding register, request toggle, acknowledge synchronizer
   * - rst_n or spi_cs_n high
     - spi_clk
     - rst_n, spi_cs_n
     - SPI shift register, bit counter and spi_miso register

The SPI domain has no synchronizer because spi_clk runs only inside frames, so
rst_n must not rise within a frame. The shift logic leaves reset when spi_cs_n
falls, half an SPI period before the first rising edge. After reset it stays
in reset, whatever spi_cs_n does, until the core_clk side has lifted its reset
for one cycle and applied it again, at most five core_clk cycles after rst_n
rises. Its flops thus see a reset edge even when rst_n has been low since
power-up, and a frame that starts as rst_n rises begins from reset. spi_miso
is gated low until then, and the first rising edge of spi_clk must come at
least 50 ns after rst_n rises. The holding register, request toggle and
acknowledge synchronizer are reset by rst_n alone, and deselecting therefore
never makes a second request. The request synchronizer and edge register of
the bridge carry no reset and follow the request toggle through the reset. A
frame that ends while core_rst_n is low, or a toggle level left from power-up,
therefore makes no request.

Gate-level simulation may start all flops at 1 or at random, and an
asynchronous reset that is low from time zero clears nothing on a stopped
clock. The open lane gates during reset, the host_run gate, and the extra SPI
reset edge with the gate of spi_miso keep all outputs defined from the end of
reset whatever the start state, provided rst_n is held low for at least four
cycles of core_clk and of each ADC clock.

The datapath reset of crx_core is requested by core_rst_n and by the off and
start states of the capture state machine, and it is released through a
reset synchronizer. It resets the channelizer, detection pipes, ring write
indices, arbiter, replay slots and framer, but neither the register file nor
anything in crx_chip. A core reset (CONTROL[1] = 1) sends the capture state
machine to off at once, without a drain. The datapath is then held in reset
with its clocks stopped, a record in progress is cut and the host port sends
idle words. When CONTROL[1] returns to 0 while CONTROL[0] is 1, capture starts
again through the start state.

After rst_n or a core reset the detection pipes clear the 96 used words of
both state macros, the decision counts start from zero, and no detection can
point before the first frame written since the reset. Ring contents from
before the reset are never read, because a replay starts no earlier than its
sync start and all sync starts are written after the reset.

A lane reset (CONTROL[2 + n]) is held while its bit is 1. It resets both sides
of lane n, each through a synchronizer of its clock. While either side is in
reset the FIFO takes no sample, and afterwards both pointers start from zero.
The write side needs ADC clock edges to leave reset, so a lane whose ADC clock
is stopped stays in reset. In crx_core the lane reset cancels the lane's
frames in the channelizer, clears the lane's histories, and ends its replays
and entries as described in `Ending a replay early`_. The lane's frame index
restarts at 0.

Capture enable and disable
==========================

A small state machine on core_clk, reset by core_rst_n, runs capture. Its
states are off, start, run and drain.

.. list-table:: Capture states
   :header-rows: 1
   :widths: 12 44 44

   * - state
     - datapath
     - leaves
   * - off
     - held in reset, root gates closed (open while the core reset is held),
       tx_valid low
     - to start when CONTROL[0] is 1 and CONTROL[1] is 0
   * - start
     - root gates open, still held in reset
     - to run after four cycles, or to off if CONTROL[0] falls or
       CONTROL[1] rises
   * - run
     - released through the datapath reset synchronizer, ctl_capture high
     - to drain when CONTROL[0] falls, to off when CONTROL[1] rises
   * - drain
     - running, ctl_capture low
     - to off when the framer and the slots are idle, or when CONTROL[1]
       rises

CONTROL[0] resets to 0, and after rst_n the datapath of crx_core and the lane
capture logic stay stopped behind their root clock gates. Each enable passes
through the start state, and the rings, frame indices, histories, entries and
replays start empty. The gates open four cycles before the reset is released,
so that the reset reaches all flops. For the same reason the root gates' enable
registers reset to 1: the gates pass clock edges while the core reset is held
and close on the first edge after it, as the lanes' gates do. ctl_capture follows the run state one
cycle later, and the lanes then start writing their FIFOs as described in
`Lane receivers`_.

Clearing CONTROL[0] drains the datapath. ctl_capture falls at once and the
lanes stop writing. All lanes stop for the arbiter as in `Ending a replay
early`_, and no grant is made from the cycle in which CONTROL[0] is 0.
Detections still on their way are removed at the head of the queue and counted
in DROP_OLD_COUNT, and a slot that loads a grant after the disable starts
aborted. Each running replay ends with an aborted record, except one whose
last record has already been taken, and the framer sends what it holds. A
record in progress therefore completes, and the host port always sees whole
records. Two or more cycles after the drain starts, once no detection is on
its way or queued, no slot is busy and the framer holds no word, the state
machine returns to off and the root gates close. A new enable during the drain
takes effect when the drain has ended. STATUS[0] reads 1 in the run state and
STATUS[1] in the drain state.

Test
====

Scan replaces all flops. The flops are swapped for their scan twins after
the floorplan and the chains are stitched by placement after the first
global placement, in both levels. Chains 0 to 3 run through crx_core on its
scan ports. Chain 3 leaves crx_core, passes a lockup latch, the nine
falling-edge flops of the host port and the rising host flops, a second
lockup latch and then the rising core_clk flops of crx_chip, and ends on
the scan_out[3] pad. Chain 4 starts at the scan_in[4]
pad and runs through the falling-edge segments of adc_clk0, adc_clk1,
adc_clk2 and spi_clk and then their rising-edge segments, and ends on the
scan_out[4] pad. Falling-edge flops come before the rising ones, because a
step from a rising to a falling flop would take the value of the same cycle.
A lockup latch (sg13g2_dllrq_1) sits between segments of different clocks or
edges, except from a falling segment into a rising one, which lie half a
period apart. No chain ends on the first stage of a synchronizer. In the RTL
scan_in[4] is unconnected and scan_out[4] is tied to 0, and the layout
replaces the tie.

.. list-table:: Scan chains of crx_chip
   :header-rows: 1
   :widths: 14 86

   * - chain
     - content
   * - 0 to 2
     - crx_core flops
   * - 3
     - crx_core flops, then two lockup latches and 337 chip flops on
       host_clk, host_clk_q and core_clk
   * - 4
     - 625 flops of adc_clk0, adc_clk1, adc_clk2 and spi_clk with 6 lockup
       latches

In test_mode host_clk and host_clk_q are core_clk, all resets are the raw
rst_n, and spi_cs_n does not reset the SPI shift logic. A clock gate
passes its clock while scan_en is 1. Shift runs at 20 MHz on all clock pads.
The scan paths between the ADC and SPI clocks of chain 4 are bounded in the
functional constraints, because they join asynchronous clocks there. Shift
is checked by a simulation of all chains on the final netlist.

Power and idle
==============

Idle means capture disabled with all clocks running. crx_core has five root
clock gates, for the channelizer, each detection pipe, the rings and the
arbiter with its replay slots and framer. In the off state of the capture
state machine they are closed, except while the core reset is held, and the
datapath behind them is held in reset.
Only the register file, the capture state machine and the boundary registers
of crx_core keep their clock. The lane capture logic is gated as well, and
the macros see no access. Idle standard-cell power must stay at or below the
specification's 15% of full load. Full load is the sustained workload run of
the testbench and idle its idle run, each taken from its power analysis.

Each root gate is a sg13g2_slgcp_1 behind a wrapper, with its test enable on
scan_en. The gate sees the early clock at its enable, so its enable register
is placed beside the gate on the ungated trunk, where launch and capture
share the early clock.

The power grid uses TopMetal1 and TopMetal2, Metal1 rails and, over the SRAMs
only, Metal5 straps to reach their Metal4 supply pins. The static IR drop
limit of 3% per rail is divided into 1.5% inside crx_core, fed at its TopMetal1
pins, and 1.5% in crx_chip, fed at the pads.

Floorplan
=========

The die is 2.52 mm square with a core of 1820.16 x 1821.96 um. crx_core,
1700.16 x 1648.08 um, is placed unrotated in the middle of the core with a
halo of 4 um. The channels around it are 60.00 um wide on the west and east,
83.16 um on the south and 90.72 um on the north. crx_core is snapped to the
site and row grid so that its Metal2 and Metal3 pins stay on the tracks.
Each unit of crx_chip has a placement region in the channel beside its pads:
lanes 0 and 1 on the west, lane 2 and the SPI slave on the south, the host
transmitter on the east, and the clock, reset and test logic on the north.

The 40 um that the 53% core adds over a 1.780 mm one go to the chip's
channels beside crx_core, not to crx_core's outline. At 1.780 mm the west
and east channels were 40 um wide and the lane FIFO read paths in the west
channel missed timing by 0.72 ns after repair; at 60 um they hold the lane
logic with room. crx_core's global route was cured within its own outline
(see band A below), so its outline is unchanged.

The chip grid has rings on TopMetal1 and TopMetal2 joined to the VDD and VSS
pads, Metal1 rails, and straps of 6 um at a pitch of 60 um, vertical on
TopMetal1 and horizontal on TopMetal2. The VDD and VSS rings are 10 um wide
and 5 um apart, the kit's space for TopMetal2 lines wider than 5 um over a
run of more than 50 um (rule TM2.bR), between 2 um outside the core and the
pads' inner edge. TopMetal1 is kept off crx_core, and the TopMetal2 straps
that cross it land on its TopMetal1 pins. IOVDD and IOVSS exist only in the
pad ring.

The partition of crx_core is 1700.16 x 1648.08 um. Its width is set by the
macro rows. Each row holds two macros at the west and east edges with a
central channel between them, and 2 x 784.48 + 100.48 = 1669.44 um is a whole
number of 0.48 um sites (3478). The core is inset 15.36 um on the west and
east. The height is the sum of the rows and bands below, rounded up to 434
standard-cell rows of 3.78 um with each macro row starting on a row
boundary, and the core is inset one row at the north and south.

The macros are never rotated by 90 degrees and keep their pin edges horizontal
and their Metal4 supply pins vertical. Metal1 to Metal4 are blocked over a
macro and Metal5 runs horizontally, so no signal can cross a macro row from
north to south. The central channel of about 100 um in each row is kept free
of macros for the vertical wiring on Metal2 and Metal4, and each pin edge
faces a logic band. The state macros are 702.83 um wide, so their row has a
channel of 263.8 um. Each macro has a halo of 10 um, and the standard-cell
rows stop 1 um further from it so that each Metal1 rail next to a halo gets a
via stack.

Every vertical wire between band A and the bands below must pass the
central channel of the stacked ring rows or the 15.36 um strips at the
partition's edges. Band A is therefore a placement region for the read side
of rings 0 to 3 and the logic most tied to it, and no other cell may be
placed there. A strip of 20 um across its middle stays outside the region
for the clock and repair buffers of its registers. Left free, the placer
spread the framer, part of detection pipe 1 and the FFT's output into band
A, and 381 nets crossed the stacked rows; with the region 272 cross, nearly
all of them the rings' write words, read samples and addresses.

.. list-table:: Rows of crx_core from the north edge, as placed
   :header-rows: 1
   :widths: 18 62 14

   * - row
     - content
     - height (um)
   * - row 1
     - ring macros 0 and 1, R0, pins down
     - 118.78
   * - band A
     - read side of rings 0 to 3, a placement region
     - 176.64
   * - rows 2 and 3
     - ring macros 2 and 3 (MX, pins up) back to back with ring macros 4 and
       5 (R0, pins down)
     - 237.56
   * - band B
     - detection pipes, arbiter, replay slots, framer, register file
     - 422.47
   * - row 4
     - state macros 0 and 1, MX, pins up
     - 136.97
   * - band C
     - filter bank and FFT
     - 483.74
   * - row 5
     - window macros 0 and 1, MX, pins up, on the south edge
     - 64.36

Data enters band C from the west and south, goes north through the central
channels to the pipes and rings, and leaves band B toward the east.
East-west signals may cross the macros on Metal5 between the supply straps.
Signals use Metal1 to Metal5.

.. list-table:: Pins of crx_core
   :header-rows: 1
   :widths: 34 66

   * - ports
     - edge
   * - core_clk, core_rst_n, scan and test
     - north, in the channel between ring macros 0 and 1
   * - lane2_*, reg_*
     - south, in the channel between the window macros
   * - lane0_*, lane1_*
     - west, along band C
   * - ctl_*
     - west, along band B
   * - tx_*
     - east, along band B

Verification
============

A Python reference model comes before the RTL. It is bit-exact for the
channelizer and the detection pipes and cycle-exact for the rings, arbiter,
replay slots and framer, and it writes the filter coefficients and the test
vectors that the RTL and the testbench use. A second model of the
discriminator and of the prototype filter checks the choices above on GFSK
packets: the two-sample lag, four stored bits per part, and the edge-channel
response at both TAPS values. Each check fails on a deliberately bad setting
(a one-sample lag, two stored bits, a 16-tap or cut filter).

Two Murphi models check the arbiter and replay rules before their RTL. One
models the messages between pipes, arbiter, slots, framer and ring, and one
the arbiter's one-cycle pipeline cycle by cycle with its queue, entry table
and slot table. Both run at the smallest size at which requests collide:
three bins (0, 15 and 17, where bin 0 neighbours the other two only through
its Nyquist alias, so one detection can match two entries that do not match
each other), two entries, two slots, a ring of 8 frames and two lanes whose
write indices differ. The message model uses MERGE_WINDOW = 1, a match
cut-off at age 5, records of at most two samples, a start credit of 2 and a
cap of 4, REPLAY_LENGTH = 4, and a port that starts at most two records per
lane frame, the same ratio as four slots on the real port. The models check
ownership of entries and slots, the data of each record (no read of a frame
not yet written, overwritten or aborted, and each record continuing where
the last one ended), order, and progress to an empty table once detections
stop. The pipeline model also checks that each detection is counted once.

.. list-table:: Protocol models
   :header-rows: 1
   :widths: 40 22 16 22

   * - run
     - result
     - states
     - time (2 threads)
   * - messages
     - pass
     - 8,948,360
     - 125 s
   * - pipeline
     - pass
     - 829,337
     - 154 s
   * - messages, raw indices across lanes
     - fault found
     - 96
     - under 1 s
   * - pipeline, raw indices across lanes
     - fault found
     - 1,722
     - under 1 s

The models run outside CI with ``make model``, which fails on any error, on a
run longer than five minutes, or when the seeded fault of raw indices is not
found. All four runs take 4 min 55 s, and a run cut at 5 s fails as it should.
To run in five minutes they leave out the following:

* the sizes above, and score and magnitude folded into one value (the
  pipeline model has no score, so a tie keeps the entry),
* more than one detection at a time between pipes and arbiter in the
  message model (the pipeline model has the queue and both pipes),
* the burst read of a record, which is one step checked at its oldest
  sample, and the replay slot in the pipeline model, which ends when an
  input says so,
* the new write index after a lane reset, because each lane keeps a fixed
  write index and its pointers move instead, which is exact because nothing
  that uses an index of the lane survives the abort,
* in the pipeline model, frames of a lane closer than every other cycle, a
  start age other than 1 frame at the push, and more than six detections and
  two aborts or capture disables between two moments with an empty table,
* SPI counter writes, counter saturation, the timing of lane_alive and
  drift between the frame rates.

The models found these faults, each now a rule above and a directed testbench
case. The first four came from an earlier and larger form of the message
model, which was then cut down to run in five minutes. The fixes stay in the
final model. A detection still queued when capture turned off was taken after
the drain had ended. A detection queued across a lane reset carried a sync
start of the old time base. A replaying entry of a stopped lane still
swallowed new detections. A grant issued or loaded as its lane stopped, or in
the cycle of capture disable, started a normal replay of a stopped lane. With
the match cut-off one below its bound, a true match was missed, which shows
the bound (the largest sync-start age at detection, plus one frame in the
queue, plus MERGE_WINDOW) to be exact. With one record per lane frame on the
port, a first record that waited behind others read a frame that had been
overwritten, which led to the read guard described in `Ring budget`_. A grant
and a drop of one entry in the same cycle gave a slot an entry older than the
limit, and the grant now excludes an entry that its cycle drops.

Each unit has a unit test against the reference model. The channelizer is
compared bit for bit at both TAPS values with three lanes at once, lanes
fast and slow and a lane reset in mid-stream. The detection pipes run
packets, resets and random configurations from random memory contents, and
the register file test covers all addresses and fields. The arbiter test
compares the RTL with the model word for word and counter for counter. The
chip-level tests cover the clocks and resets, SPI frames and aborts, the
host port, DDR capture at both duty limits and a chip with a stand-in core,
each also from flops started at 1 and at random.

The testbench drives only the chip's pins and checks against this
specification and the reference model. Its ADC drivers play GFSK packets
(1 Msym/s, BT 0.5, modulation index 0.5) with a 24-bit sync pattern at bin
centres and on 1 MHz edge channels, with white noise, from vectors that the
reference model has checked in all 16 frame alignments. Each record of each
run is checked for its structure, its continuity with the previous record of
its slot, the age of its samples against the lane's ADC time, and the packet
it belongs to.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - run
     - content
   * - workload
     - 300 us with 24 packets in rounds of four across all lanes, two of
       them on the Nyquist frequency between lanes. At least four replays
       run together, each packet is replayed once to its last record, and
       the counters agree with the port. Capture is then disabled in
       mid-record. staggered: four packets in bins 3, 22, 41 and 12 with sync
       words 80 ADC samples apart, then seven random arrangements of four
       within 300 samples, each replay's speed at least 2.0. The run prints
       the lower replay speed of the two parts and the activity window for
       full-load power.
   * - idle
     - capture disabled with all clocks running. Only idle words, no
       record, counters at 0, and the activity window for idle power. Then
       test_mode, with host_clk_out at the core_clk rate.
   * - channelizer
     - packets at bin centres and edges and off-centre tones, each
       replayed sample equal to the reference model bit for bit in all
       three lanes. sync_start: one packet a lane in bins 2, 29 and 39,
       played 32 times a sample apart against the frame grid, each first
       replayed frame at most 4 ADC samples after the first sample of the
       sync word and at most 40 before it. sync_first: the same packets
       played 32 times, capture switched on before lane 0's packet and lane
       resets of lanes 1 and 2 released before theirs, so that each sync
       word begins at lane sample 8 x TAPS + 4 to 8 x TAPS + 35, with the
       same limits on each first record.
   * - merge
     - a packet on the Nyquist frequency between two lanes takes one slot,
       an edge-channel packet is flagged, a packet seen in three bins ends
       in one replay, and a second packet in a bin 150 us after the first is
       replayed while the first replay still runs. A packet at 16 MHz whose
       first detection lies in bin 0 opens one entry and is replayed once.
   * - ring
     - a packet whose sync start lands on the ring index of a replay 128
       frames older in the same bin is replayed, with four slots busy a
       fifth packet waits past the age limit and is dropped, and of twelve
       packets at once exactly four are replayed while the others are
       dropped for a full table or for their age. ring_limits: in four
       trials a slot frees from two cycles before to one cycle after a
       waiting entry passes 118 frames, which is then replayed or dropped
       but never both, and a first record is taken as its first sample
       turns 127 frames old and is sent whole.
   * - resets
     - in mid-traffic and mid-record, rst_n followed by a write in the first
       spi_clk cycle after it, a lane reset of each lane alone, a core reset,
       a stopped ADC clock, capture off and on, and an SPI frame cut by
       spi_cs_n followed at once by another. Every aborted record of a lane
       taken after its reset and before its first new frame carries live
       index 0. reset_live: each lane reset as its write index reads 39.
   * - spi
     - the reset value of each register, all addresses with four data
       patterns, clamps, frames cut after 1 to 23 bits, trailing clocks,
       back-to-back frames, counter writes and saturation under traffic,
       and overflow with its clear.
   * - adc_margin
     - ADC clocks 2.9% fast with duty 45% and 55%, all samples bit-exact,
       no overflow and no drop.
   * - host
     - idle words after reset and between records, records of 64 and 36
       samples, all words bit-exact, none lost or repeated.
   * - test_mode
     - every register and counter away from its reset value and capture on,
       then test_mode entered and left with rst_n high. All registers read
       back unchanged and capture stays active, because in test_mode every
       reset follows rst_n. Then rst_n is pulsed in test_mode in mid-record
       and capture enabled in test_mode, and the packets that follow are
       replayed as after any reset.
   * - lane_clear
     - all lanes silent with an all-ones pattern of length 8 and a threshold
       of 8, so that every bin raises edge detections. In each of 34 trials
       lane 2 is reset while lanes 0 and 1 are held in reset, so that its
       state words are cleared behind theirs after they are released, while
       its beats already run. The start moves by 9.7 ns from trial to trial.
       The two pipes take the same beats, so the four counters must grow by
       an even number in every trial.
   * - lane_stops
     - four parts in one run, each started as a run starts, with the ADC
       clocks at their time-zero phases. entries: lane 1 stopped at 24
       points around its first detections after a lane reset, the counters
       growing by an even number each time; then the entry table filled from
       lane 1 alone, with no entry opened while it is full. adc_pause: forty
       pauses of adc_clk0 of 120 to 171 ns, each with a lane 0 replay in
       flight, leave lane 0 alive with no aborted record and no dropped
       detection; four pauses of every ADC clock of 400 ns, long enough to
       stop the lanes, each during a record, end every replay in flight with
       an aborted record. twin_lanes: lane 2 takes lane 1's samples, packet
       and ADC clock edges, and after the chip reset, a lane reset of both
       lanes together and capture off and on, every replayed sample of lane 1
       equals lane 2's at the same bin and ring index. stop_lengths: adc_clk0
       paused for 680 ns as a record of a lone slot 0 replay of lane 0
       starts, which must end the replay with an aborted record, and a long
       stop of lane 0 in which STATUS must show lane 0 not alive at every
       read.

A copy of the testbench with a fault injected (one host word dropped or
repeated, Q paired with the wrong I) fails.

The spi and channelizer runs also cover the bin mask. spi writes and reads
back every mask bit and checks the reset of the mask registers by rst_n and
not by the core reset, ID 0xC0A2, and MASK_COUNT written and saturating. The
channelizer run plays the case mask: masks written before capture and in
mid-traffic, packets of masked bins that raise nothing and count in
MASK_COUNT, a packet seen in a masked and an unmasked bin, and the accounting
with five counters.

The sign-off command checks the testbench on RTL and netlists, equivalence,
clock-domain crossings, timing in both modes at the slow and fast corners
with extracted parasitics and 5% OCV, electrical rules, the power grid and
static IR drop, DRC and LVS. Scripts of the project add the rest:

* a scan shift simulation through all chains of each level, which traces
  the chains in the netlist and flushes patterns through them, and which
  fails on six damaged copies of the netlist,
* a four-state simulation of the chip from an unknown state through reset
  and traffic, in which no control output and no pin may be unknown after
  reset, and which fails on a copy without the reset of CONTROL,
* a floorplan check of utilization, keep-outs, pin edges, macro
  orientation and chains, which rejects damaged copies of the placement,
* flat timing across both levels, the ADC capture slack and data spread
  per lane at both corners, the host port spread and flat utilization,
* the ratio of idle to full-load power from the two power analyses.

RTL freeze
----------

The RTL of both levels is frozen from the first whole sign-off of both
levels on. A later change to rtl/ must name its reason in its commit
message: a report of the sign-off command or of the project's own scripts, a
row of the design review, or a test that fails without it. The testbench,
the vectors, the constraints and the layout scripts stay open.

Measured results
================

The figures below come from release_1_0: ``make signoff`` from a clean
checkout of commit c7daedf, the commit of release 1.0, which gave the same
figures as the earlier run make_signoff_2. The figures of release 1.4 are in
the README and in its run record, release_1_4. They use the sign-off command's extraction, at the slow corner for
setup and at the fast corner for hold. The targets are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 46 26 28

   * - figure
     - target
     - measured
   * - replay speed, workload run
     - at least 2.0
     - 2.05
   * - idle over full-load standard-cell power
     - at most 15%
     - 8.6%
   * - core_clk WNS, slow corner
     - at least 0
     - +0.389 ns (crx_core), +1.495 ns (crx_chip), +0.442 ns flat
   * - hold WNS, fast corner
     - at least 0
     - +0.089 ns (crx_core), +0.020 ns (crx_chip), +0.049 ns flat
   * - ADC capture slack per lane and edge, both corners
     - at least 0
     - setup 1.507 ns, hold 1.017 ns at worst
   * - ADC data spread per lane
     - at most 0.8 ns
     - 0.691 to 0.700 ns
   * - ADC tree insertion and skew
     - at most 3.5 ns and 0.5 ns
     - 2.52 ns and 0.18 ns at worst
   * - core tree insertion and skew, flat
     - at most 3.5 ns and 0.7 ns
     - 3.375 ns and 0.393 ns
   * - crx_core's own tree insertion and skew
     - at most 2.0 ns and 0.35 ns
     - 1.787 ns and 0.289 ns
   * - host port output delay spread
     - at most 1.0 ns
     - 0.808 ns
   * - SPI capture slack, setup and hold
     - at least 0
     - 3.230 ns and 0.205 ns at worst
   * - utilization, flat
     - 53%, within 0.5 points
     - 52.77%
   * - die
     - at most 6.36 mm2
     - 6.35 mm2
   * - static IR drop, crx_core and crx_chip
     - at most 1.5% each
     - 0.051% and 0.544%
   * - scan chains shifted in simulation, both levels
     - all chains
     - 4 and 5 chains, no wrong bit
   * - outputs unknown after reset, four-state simulation
     - none
     - none, on the RTL and on the routed netlists
   * - standard cells, crx_core and crx_chip
     - about 39,800 in all (`Cell count by unit`_)
     - 36,888 and 2,916 after synthesis

Functional ECO of revision 1.1
==============================

Revision 1.1 was made as a functional ECO of crx_core on the final layout of
release 1.0. The change of the RTL, the reference model and the testbench was
kept as patches that make applied to a copy of the sources, and the ECO stage
added 706 cells in free sites of release 1.0's final database and moved,
resized or removed none of its cells but fill (run eco_build_1_1). crx_chip
took the ECO'd crx_core without a change of its own layout.

From revision 1.2 on, the bin mask is part of the sources and both levels are
laid out from them. The patches and make files of the ECO (eco/), its layout
scripts (flow/crx_core/eco_mask.tcl and flow/crx_core/eco/) and its sign-off
configurations (signoff/crx_core_eco.toml and signoff/crx_chip_eco.toml) stay
in the repository outside the build and CI, and run at commit a96ef84.

Revision history
================

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - revision
     - content
   * - 1.0
     - Release 1.0: the frozen RTL of both levels, crx_core and crx_chip
       routed, filled and sealed, with their hand-off views, pad order and
       exit-criteria figures, at commit c7daedf. Its run record, release_1_0,
       gives the verdicts of both levels and the views' checksums.
   * - 1.1
     - The bin mask (BIN_MASK_0 to BIN_MASK_2, MASK_COUNT) and ID 0xC0A2, made
       as a functional ECO of crx_core (`Functional ECO of revision 1.1`_).
       Release 1.1 at commit a96ef84: built from a clean checkout of it in
       run release_1_1b, where crx_core passed the release bars (SIGNOFF
       PASS) and crx_chip failed them only on its two tool rows, routing's
       top layer and frozen. Its sign-off run, release_1_1, ran crx_core
       with the kit's extra rule decks (SIGNOFF PASS). Its run record gives
       the verdicts of both levels and the views' checksums.
   * - 1.2
     - Replays send their backlog in their first two records and the framer
       serves the highest credit first (`Replay slots`_, `Framer`_), the sync
       start lies three frames earlier (`Correlator`_), and a lane reset
       clears the lane's write index (`Rings`_). The root clock gates are
       open while the core reset is held (`Capture enable and disable`_).
       Release 1.2 at commit 6bc9c23, laid out from the sources at both
       levels in run release_1_2b: crx_core SIGNOFF PASS, crx_chip SIGNOFF
       OPEN on its routing tool row only. Its run record gives the verdicts
       and figures of both levels.
   * - 1.3
     - The first detection of a symbol phase after a reset takes the lane's
       first frame as its sync start (`Correlator`_), and the Correlator
       section states the replay start of a sync word that begins before
       frame 0's point. Release 1.3 at commit 4c76cc8, laid out from the
       sources at both levels in run release_1_3: crx_core SIGNOFF PASS,
       crx_chip SIGNOFF OPEN on its routing tool row only. Its run record
       gives the verdicts and figures of both levels.
   * - 1.4
     - crx_chip's VDD and VSS rings stand 5 um apart, for the kit's rule
       TM2.bR (`Floorplan`_); the RTL and crx_core's layout are release
       1.3's. Release 1.4 at commit a049096, crx_chip laid out again in run
       release_1_4: crx_core SIGNOFF PASS, crx_chip SIGNOFF OPEN on its
       routing tool row only. Its run record gives the verdicts and figures
       of both levels.
