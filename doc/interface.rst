=====================
Euporie-CRX Interface
=====================

This document gives what is seen at the pins and registers of Euporie-CRX.
The design behind it is described in Euporie-CRX Specification. Times are at
the pins, against the named clock at its pin. Register fields are given
as [high:low] bit ranges of the 16-bit register word.

Pins
====

Each signal pin has one pad cell of the IHP SG13G2 IO library. Inputs use
sg13g2_IOPadIn, and all outputs use sg13g2_IOPadOut16mA for the 10 pF board
load.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 16 7 8 20 14 35

   * - pin
     - side
     - dir
     - pad cell
     - clock
     - timing at the pin
   * - adc_d0[7:0]
     - west
     - in
     - sg13g2_IOPadIn
     - adc_clk0
     - input delay 2.5 ns min, 13.1 ns max, after both edges, edge rate
       1.0 ns
   * - adc_clk0
     - west
     - in
     - sg13g2_IOPadIn
     - adc_clk0
     - 32 MHz, duty 45 to 55%
   * - adc_d1[7:0]
     - west
     - in
     - sg13g2_IOPadIn
     - adc_clk1
     - as adc_d0
   * - adc_clk1
     - west
     - in
     - sg13g2_IOPadIn
     - adc_clk1
     - as adc_clk0
   * - adc_d2[7:0]
     - south
     - in
     - sg13g2_IOPadIn
     - adc_clk2
     - as adc_d0
   * - adc_clk2
     - south
     - in
     - sg13g2_IOPadIn
     - adc_clk2
     - as adc_clk0
   * - spi_clk
     - south
     - in
     - sg13g2_IOPadIn
     - spi_clk
     - 10 MHz at most, mode 0
   * - spi_cs_n
     - south
     - in
     - sg13g2_IOPadIn
     - spi_clk
     - input delay 0 to 45 ns after the falling edge
   * - spi_mosi
     - south
     - in
     - sg13g2_IOPadIn
     - spi_clk
     - input delay 0 to 45 ns after the falling edge
   * - spi_miso
     - south
     - out
     - sg13g2_IOPadOut16mA
     - spi_clk
     - launched on the falling edge, valid 35 ns before the next rising
       edge, 10 pF
   * - host_d[7:0]
     - east
     - out
     - sg13g2_IOPadOut16mA
     - host_clk_out
     - output delay -2.0 ns min, 3.0 ns max, against both edges, 10 pF
   * - host_clk_out
     - east
     - out
     - sg13g2_IOPadOut16mA
     - host_clk_out
     - 34 MHz, a quarter period after the data launch, 10 pF
   * - core_clk
     - north
     - in
     - sg13g2_IOPadIn
     - core_clk
     - 136 MHz, 20 MHz in shift mode
   * - rst_n
     - north
     - in
     - sg13g2_IOPadIn
     - none
     - asynchronous, active low, low for at least four cycles of core_clk
       and of each ADC clock, not rising within an SPI frame
   * - test_mode
     - north
     - in
     - sg13g2_IOPadIn
     - none
     - static, 1 in shift mode only
   * - scan_en
     - north
     - in
     - sg13g2_IOPadIn
     - core_clk
     - static during shift, 0 in functional mode
   * - scan_in[3:0]
     - north
     - in
     - sg13g2_IOPadIn
     - core_clk
     - shift mode, input delay 0 to 10 ns
   * - scan_in[4]
     - north
     - in
     - sg13g2_IOPadIn
     - adc_clk0
     - shift mode, input delay 0 to 10 ns
   * - scan_out[3:0]
     - north
     - out
     - sg13g2_IOPadOut16mA
     - core_clk
     - shift mode, output delay 0 to 10 ns, 10 pF
   * - scan_out[4]
     - north
     - out
     - sg13g2_IOPadOut16mA
     - spi_clk
     - shift mode, output delay 0 to 10 ns, 10 pF

.. list-table:: Supply pads
   :header-rows: 1
   :widths: 14 26 40 20

   * - pad
     - pad cell
     - supply
     - per side
   * - VDD
     - sg13g2_IOPadVdd
     - core, 1.2 V
     - one
   * - VSS
     - sg13g2_IOPadVss
     - core ground
     - one
   * - IOVDD
     - sg13g2_IOPadIOVdd
     - pad ring, 3.3 V
     - one, two on the east
   * - IOVSS
     - sg13g2_IOPadIOVss
     - pad ring ground
     - one, two on the east

The east side has two IOVDD and two IOVSS pads for its nine output drivers.
The corners hold sg13g2_Corner.
The die is 2.52 mm square, and the pad cells lie 140 to 320 um from its edge
with their bond pads in the outer 140 um. A side has room for 23 pads. The
west side holds 22, the south 17, the east 15 and the north 18, spread
evenly with I/O fillers between them.

.. list-table:: Pad order, west and east sides from south to north, south
   and north sides from west to east
   :header-rows: 1
   :widths: 10 90

   * - side
     - pads in order
   * - west
     - IOVSS, adc_d0[0] to adc_d0[3], adc_clk0, adc_d0[4] to adc_d0[7], VDD,
       VSS, adc_d1[0] to adc_d1[3], adc_clk1, adc_d1[4] to adc_d1[7], IOVDD
   * - south
     - IOVSS, adc_d2[0] to adc_d2[3], adc_clk2, adc_d2[4] to adc_d2[7], VDD,
       VSS, spi_clk, spi_cs_n, spi_mosi, spi_miso, IOVDD
   * - east
     - IOVDD, IOVSS, VDD, host_d[0] to host_d[3], host_clk_out, host_d[4] to
       host_d[7], VSS, IOVSS, IOVDD
   * - north
     - IOVDD, VDD, core_clk, rst_n, test_mode, scan_en, scan_in[0] to
       scan_in[4], scan_out[0] to scan_out[4], VSS, IOVSS

Each ADC clock pad sits in the middle of its eight data pads, and
host_clk_out in the middle of the host data pads. The west side is full.

ADC ports
=========

Each lane has eight data pins and a clock pin. The ADC launches I[7:0] to be
captured on the rising edge of its clock and Q[7:0] to be captured on the
falling edge. Data is valid 2.5 ns either side of each edge. The pair of one
clock cycle, I from the rising edge and Q from the following falling edge,
forms one complex sample of 8-bit two's complement values. The lane receiver
writes it into its FIFO as the 16-bit word {I[7:0], Q[7:0]}.

The FIFO holds eight samples, and crx_core reads one in each core_clk cycle
in which the FIFO holds one. It therefore overflows only if core_clk runs
slower than the ADC clock or stops. core_clk must run at its rate while
capture is enabled. After a pause, or at a lower rate, lane samples are lost
or corrupted without a flag, and STATUS[7:5] marks only samples that found
the FIFO full. A sample that finds the FIFO full is lost
and sets the lane's sticky bit in STATUS[7:5]. While capture is disabled the
capture clock of each lane is stopped and no sample is written. ADC clocks
more than 3.0% fast are outside the specification, and the overrun they cause
in the channelizer is not flagged.

A lane that delivers no frame for 68 core_clk cycles (two frame periods)
reads 0 in STATUS[4:2] and ends its replays as described in Euporie-CRX
Specification, section Ending a replay early. A lane also reads 0 there
after each reset until its first frame, 2 x TAPS frame periods after its
first sample.

SPI
===

The SPI slave uses mode 0. spi_clk idles low, spi_mosi and spi_cs_n are
sampled on the rising edge of spi_clk, and spi_miso changes on the falling
edge. A frame starts when spi_cs_n falls and carries bits most significant
first.

The host shifts spi_mosi out on the falling edge of spi_clk, and the pin may
change up to 45 ns after that edge. spi_cs_n falls while spi_clk idles low,
half a period before the first rising edge, and is held to the same 45 ns
after the falling edge that this half period starts from. Both inputs
therefore reach the pin at least 5 ns before the rising edge that samples
them at 10 MHz.

.. list-table:: SPI frame
   :header-rows: 1
   :widths: 22 14 64

   * - rising edges
     - pin
     - content
   * - 1
     - spi_mosi
     - read flag, 1 for a read and 0 for a write
   * - 2 to 8
     - spi_mosi
     - register address [6:0]
   * - 9 to 24
     - spi_mosi
     - write data [15:0] (write frame)
   * - 9 to 16
     - none
     - turnaround (read frame), spi_mosi is ignored
   * - 17 to 32
     - spi_miso
     - read data [15:0] (read frame), bit 15 - k sampled at rising edge
       17 + k

A write frame makes its request at rising edge 24 and a read frame at rising
edge 8. A request reaches the register file within 10 core_clk cycles (74
ns), before the next rising edge of spi_clk at 10 MHz. A write then takes
effect, and a read returns the value the register holds at that moment. The
read answer must be back at the SPI slave by rising edge 16, or the frame
shifts out 0. spi_cs_n must rise after the last edge of the frame and stay
high for at least one spi_clk period before the next frame. Edges beyond the
24th of a write frame or the 32nd of a read frame are ignored until spi_cs_n
rises. rst_n must not rise within a frame, because the SPI domain has no
reset synchronizer.

spi_miso is driven at all times and is 0 outside the read data and
throughout write frames. While spi_cs_n is high it is 0: during reset, from
the end of reset until the first frame, and between frames, including after
a frame cut short. After rst_n rises the shift logic stays in reset for at
most five core_clk cycles (37 ns), so spi_cs_n may fall as soon as rst_n has
risen, and the first rising edge of spi_clk must come at least 50 ns after
rst_n rises.

Requests cross to core_clk through a toggle synchronizer. At rising edge 8 of
a read, or rising edge 24 of a write, the command, address and data are
copied into a holding register and the request toggle flips. Read data
returns to the spi_clk side as a held word qualified by a synchronized
acknowledge. In test_mode spi_cs_n does not reset the shift logic.

Registers
=========

The register file has 7-bit addresses and 16-bit data. Addresses not listed
read 0 and ignore writes. Bits not listed in a register read 0 and ignore
writes. The register file is reset by rst_n only, and the core reset does
not touch it.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 22 8 12 50

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0xC0A2
     - [15:0] identification, 0xC0A1 in revision 1.0
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - [0] capture_enable, [1] core_reset, [4:2] lane_reset[2:0]
   * - 0x02
     - STATUS
     - RO
     - 0x0000
     - [0] capture_active, [1] draining, [4:2] lane_alive[2:0], [7:5]
       lane_overflow[2:0]
   * - 0x03
     - OVERFLOW_CLEAR
     - WO
     - none
     - [2:0] a 1 clears the lane's overflow bit, reads 0
   * - 0x04
     - SYNC_PATTERN_LO
     - RW
     - 0xBED6
     - [15:0] pattern[15:0]
   * - 0x05
     - SYNC_PATTERN_HI
     - RW
     - 0x0089
     - [7:0] pattern[23:16]
   * - 0x06
     - SYNC_LENGTH
     - RW
     - 24
     - [4:0] decisions compared, 8 to 24
   * - 0x07
     - SYNC_THRESHOLD
     - RW
     - 22
     - [4:0] score needed for a detection
   * - 0x08
     - MERGE_WINDOW
     - RW
     - 4
     - [2:0] frames, 0 to 4
   * - 0x09
     - REPLAY_LENGTH
     - RW
     - 1024
     - [15:0] samples per replay, a write of 0 stores 1
   * - 0x0A
     - DETECT_COUNT
     - RW
     - 0
     - detections that opened an entry
   * - 0x0B
     - MERGE_COUNT
     - RW
     - 0
     - detections merged into an open entry or discarded as the same packet
   * - 0x0C
     - DROP_FULL_COUNT
     - RW
     - 0
     - detections refused by a full queue or dropped with the table full
   * - 0x0D
     - DROP_OLD_COUNT
     - RW
     - 0
     - detections removed because their lane stopped or capture was off,
       and waiting entries dropped at an age above 118 frames
   * - 0x0E
     - REPLAY_COUNT
     - RW
     - 0
     - replays started
   * - 0x0F
     - ABORT_COUNT
     - RW
     - 0
     - aborted records sent
   * - 0x10
     - BIN_MASK_0
     - RW
     - 0x0000
     - [15:0] mask of global bins 15 to 0 (revision 1.1)
   * - 0x11
     - BIN_MASK_1
     - RW
     - 0x0000
     - [15:0] mask of global bins 31 to 16 (revision 1.1)
   * - 0x12
     - BIN_MASK_2
     - RW
     - 0x0000
     - [15:0] mask of global bins 47 to 32 (revision 1.1)
   * - 0x13
     - MASK_COUNT
     - RW
     - 0
     - detections of masked bins, discarded at the arbiter's input
       (revision 1.1)

CONTROL[1] and CONTROL[4:2] hold their reset while they are 1, and software
writes 1 and then 0. SYNC_LENGTH clamps the whole 16-bit written value into 8
to 24, and MERGE_WINDOW clamps it to at most 4. SYNC_THRESHOLD stores bits
[4:0] unclamped. A register reads back the stored value, and a write of 30
to SYNC_LENGTH reads 24.

Pattern bit i (i < SYNC_LENGTH) is compared with the decision i symbols before
the newest. The first transmitted bit of the sync word is therefore pattern
bit SYNC_LENGTH - 1. The pattern resets to 24'h89BED6, which has 10 zeros in
24 bits, so a silent lane, whose decisions are all 0, raises no detection at
the reset length and threshold. The pattern of the packets to be captured is
written before capture is enabled.

Revision 1.0 has the registers up to 0x0F, and 0x10 to 0x13 read 0 and
ignore writes there. Revision 1.1 adds the bin mask and MASK_COUNT, and its
ID reads 0xC0A2.

The seven counters are 16 bits wide, saturate at 0xFFFF and count from the
reset of the register file. A write sets a counter to the written value.
Every detection raised by a pipe counts exactly once, in one of DETECT_COUNT,
MERGE_COUNT, DROP_FULL_COUNT, DROP_OLD_COUNT and MASK_COUNT. It counts in
MASK_COUNT when its bin is masked as it reaches the arbiter's input, and
otherwise in one of the other four when it leaves the queue or is refused.
DROP_OLD_COUNT also counts waiting entries dropped for their age, so the
detections raised equal the sum of the five less those entries. ABORT_COUNT
counts one per aborted replay. DROP_FULL_COUNT, DROP_OLD_COUNT and
MASK_COUNT can count two in one cycle and the other counters one. A counter
reads an event one or two cycles after it happens.

Bit b of the mask {BIN_MASK_2, BIN_MASK_1, BIN_MASK_0} covers global bin b,
numbered as in Euporie-CRX Specification, section Bins and frequencies. A
detection of a masked bin takes no place in the queue, is never refused,
opens and merges into no entry, and counts in MASK_COUNT. The mask acts on
detections that arrive after a write, and never on queued detections, open,
waiting or replaying entries, or running replays. The specification's section
Bin mask gives what a mask written in mid-capture does to a packet whose
detections span a masked and an unmasked bin.

STATUS[0] is 1 while capture runs, from the end of the start state after an
enable until the drain starts. STATUS[1] is 1 from the cycle after the write
that clears CONTROL[0] until the drain ends. The capture states are given in
Euporie-CRX Specification, section Capture enable and disable. STATUS[7:5]
are sticky. A write of 1 to OVERFLOW_CLEAR[n] clears STATUS[5 + n].

Host port
=========

The host port sends one 16-bit word per host_clk period of 29.408 ns, a byte
on each edge. Byte [15:8] is launched on the rising edge of host_clk and byte
[7:0] on the falling edge. host_clk_out rises 7.352 ns (one core_clk cycle, a
quarter period) after host_clk rises, in the middle of byte [15:8], and falls
7.352 ns after host_clk falls, in the middle of byte [7:0]. The host captures
host_d[7:0] on both edges of host_clk_out, with 3.0 ns of setup and 2.0 ns of
hold.

.. list-table:: Host port timing
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - word rate
     - one word per host_clk period, 34 M words/s
   * - host_clk_out
     - 34 MHz, 50% duty, edges centred in each byte
   * - output delay against both edges of host_clk_out
     - -2.0 ns min, 3.0 ns max, into 10 pF
   * - spread of the nine output delays
     - 1.0 ns at most
   * - during rst_n
     - host_d and host_clk_out held low, no forwarded edges
   * - after rst_n
     - pins low for 19 core_clk cycles after the core reset synchronizer
       releases, then idle words from the first forwarded rising edge

The port sends the idle word 0xFFFF whenever no record is in progress, and
after each reset until the first record. A record is sent without a gap.
The words of one record follow each other in consecutive host_clk periods,
and the idle word does not appear inside a record.

Record format
-------------

A record is two header words followed by its sample words. Sample words are
{I[7:0], Q[7:0]} bin samples in two's complement, oldest first, one per frame
of the bin's lane.

.. list-table:: Header word 0
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - content
   * - [15:10]
     - bin
     - global bin, 0 to 47
   * - [9:8]
     - slot
     - replay slot, 0 to 3
   * - [7:2]
     - count
     - sample words that follow, 1 to 63, with 0 meaning 64
   * - [1]
     - edge
     - 1 for an edge-channel detection
   * - [0]
     - first
     - 1 in the first record of a replay

.. list-table:: Header word 1
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - field
     - content
   * - [15:9]
     - start index
     - ring frame index of the record's first sample
   * - [8:2]
     - live index
     - write index of the bin's lane when the framer took the record
   * - [1]
     - last
     - 1 in the record that reaches REPLAY_LENGTH
   * - [0]
     - aborted
     - 1 in an aborted record

A record of count L has 2 + L words. The framer takes a record up to one
record time (about 8 frames) before its header reaches the port, and the live
index can trail the lane by that much. The live index of an aborted record is
the write index at the same moment and, from the second cycle of a lane reset
on, counts in the lane's new time base. An aborted record has count 0, last 0 and aborted 1 and
is not followed by samples. It ends its replay and can also be the first
record of one. The bin field of a header never reads 63, so a header never
equals the idle word. Records of different slots follow each other whole, and
the words of one record come in consecutive host_clk periods. The replay speed
is computed from the live index as described in Euporie-CRX Specification,
section Records.

Resets
======

Each reset acts on its own domain alone. A port accepts no transfer while the
logic behind it is in reset, and transfers start normally in the first cycle
after the reset ends.

.. list-table:: Resets at the pins and registers
   :header-rows: 1
   :widths: 18 41 41

   * - reset
     - during the reset
     - after it ends
   * - rst_n low
     - All flops are reset. host_d, host_clk_out and spi_miso are 0, and
       no ADC sample is written.
     - All registers hold their reset values and capture is disabled. The
       host pins stay 0 for 19 core_clk cycles after the core reset
       synchronizer releases, then host_clk_out starts with a whole pulse
       and the port sends idle words. An SPI frame may start at once, as
       given in section SPI.
   * - core reset (CONTROL[1] = 1)
     - Capture stops at once without a drain. The datapath is held in reset
       with its clocks stopped, ctl_capture is low, the host port sends idle
       words, and the registers and SPI work. The counters keep their
       values.
     - If CONTROL[0] is 1, capture starts again with empty rings, frame
       indices, histories, entries and replays. Sample 0 of each lane is the
       first sample captured after capture restarts.
   * - lane reset (CONTROL[2 + n] = 1 for lane n)
     - Lane n discards its ADC samples. Its replays end with aborted
       records and its entries are freed. Other lanes run on.
     - The first sample of lane n afterwards is its sample 0, its frame
       index restarts at 0, and its first frame comes 2 x TAPS frame
       periods later.
   * - spi_cs_n high
     - The shift register and bit counter are held. A frame in progress is
       abandoned with no write.
     - The first rising edge of spi_clk after spi_cs_n falls is bit 1 of a
       new frame.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or
resource, and states where the order is free.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - SPI write to a counter in the cycle the counter increments
     - The write wins and that cycle's increment is lost. Later increments
       count from the written value.
   * - SPI write of 1 to OVERFLOW_CLEAR in the cycle in which it takes
       effect (register file cycle t + 1), with the lane's overflow input high
       at crx_core's port in the cycle before (cycle t, one boundary register
       earlier)
     - The overflow wins and the bit stays set.
   * - Two detections in one cycle, one from each pipe
     - Both enter the queue, the detection of pipe 0 first. If only one
       place is free at the start of the cycle (three queued), pipe 1's
       detection is refused and counted in DROP_FULL_COUNT, even when the
       queue gives up its head in that cycle.
   * - A refused detection and a full table in one cycle
     - DROP_FULL_COUNT counts two.
   * - A removed detection and an entry dropped for its age in one cycle
     - DROP_OLD_COUNT counts two.
   * - Ring write and replay read of one ring in one cycle
     - The write goes first and the read waits one cycle. Read data keeps
       the order of the requests.
   * - Several replay slots eligible for the port
     - The framer sends one whole record at a time, for the slot with a
       pending abort first (the lowest slot among them), then the highest
       credit (64 for a replay that has caught up), then the oldest next
       sample, then the lower slot.
   * - Several waiting entries and one free slot
     - The oldest entry is granted first, the lower entry on a tie, to the
       lowest free slot.
   * - A detection matching an entry in the cycle the entry is granted,
       closes or is freed
     - See Euporie-CRX Specification, section Arbiter, cases in one cycle.
   * - rst_n low in mid-transfer
     - All transfers end at once. host_d and host_clk_out go low and a
       record in progress is lost. rst_n must not rise within an SPI frame.
   * - Core reset in mid-transfer
     - A record in progress is cut and idle words follow. The host, which
       wrote the reset, discards that record. An SPI frame completes
       normally, and so does the write that sets the reset.
   * - Lane reset in mid-transfer
     - A record in progress completes. Each replay of the lane then sends an
       aborted record. ADC samples of the lane are dropped from the first
       cycle of the reset. Other lanes and SPI frames are not affected.
   * - spi_cs_n rising before rising edge 24 of a write
     - The frame is abandoned and nothing is written.
   * - spi_cs_n rising before rising edge 8 of a read
     - No request is made. A read request, once made, has no side effects.
   * - A lane stopping (no frame for 68 core_clk cycles)
     - STATUS[2 + n] clears. After the record in progress, each replay of
       the lane sends an aborted record, its open and waiting entries are
       freed, and its detections on their way are removed and counted in
       DROP_OLD_COUNT.
   * - Capture disable in mid-record
     - The record in progress completes. Each replaying slot then sends an
       aborted record, except one whose last record was already taken.
       Detections on their way are removed and counted in DROP_OLD_COUNT.
       The root gates of crx_core close when the framer is idle, and the
       lanes stop writing as soon as the drain starts.
   * - Capture enable while a drain runs
     - The drain completes first, then the datapath restarts as after a
       core reset.
   * - Register write and a detection that uses the register in the same
       cycle
     - The order is free. A detection pipe uses a new SYNC_PATTERN,
       SYNC_LENGTH or SYNC_THRESHOLD from the second cycle after the write
       reaches it.
   * - REPLAY_LENGTH written while replays run
     - Running replays keep the length loaded at their grant. Later grants
       take the new value.
   * - BIN_MASK_n written in the cycle a detection of a bin that it
       changes leaves its pipe (revision 1.1)
     - The order is free. A detection valid at the pipe output from the
       second cycle after the write reaches the register file is tested
       against the new mask. Detections already queued, entries and
       running replays are not affected.
   * - Masked detections from both pipes in one cycle (revision 1.1)
     - Both are discarded and MASK_COUNT counts two.
   * - A masked detection of one pipe and an unmasked detection of the
       other in one cycle (revision 1.1)
     - The unmasked detection enters the queue as if it had arrived alone,
       and is refused only when the queue holds four.
   * - SPI write to MASK_COUNT in a cycle in which a masked detection
       counts (revision 1.1)
     - The write wins and that cycle's count is lost, as for the other
       counters.

.. list-table:: First access after each reset
   :header-rows: 1
   :widths: 22 78

   * - reset
     - first access
   * - rst_n
     - An SPI frame may start as rst_n rises, with its first rising edge of
       spi_clk at least 50 ns later. The shift logic leaves reset at most
       five core_clk cycles after rst_n rises, the bridge two, and a request
       comes eight spi_clk edges after the frame starts. ADC samples
       are written from the first gated edge after capture is enabled. The
       host port sends idle words from the first forwarded edge.
   * - core reset
     - SPI frames are not affected. With CONTROL[0] at 1 the first sample
       captured after capture restarts is sample 0 of its lane.
   * - lane reset
     - The first sample captured on the first gated edge after the ADC side
       of the lane leaves reset is sample 0 of the lane, and its frame 0
       follows 2 x TAPS frame periods later.
   * - spi_cs_n high
     - The first rising edge of spi_clk after spi_cs_n falls is bit 1 of a
       new frame.
