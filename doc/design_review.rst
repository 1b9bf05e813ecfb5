=========================
Euporie-CRX Design Review
=========================

The table lists the faults found in the architecture of Euporie-CRX before
design work, and their fixes. Each row gives a case that fails, its severity,
the fix now in Euporie-CRX Specification or the reason for none, and the test
or run that covers it. Rows R17 to R20 were found later in the arbiter rules
and are fixed in the same way. Rows R21 to R24 come from the review of the
rules that release 1.2 changed: the replays' catch-up records and the
framer's order, the earlier sync start and the write index in a lane reset.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The 1.56 ns duty drift of the ADC clock was charged to the pad
       capture. Each capture check then left 15.625 - 13.1 - 0.6 - 1.56 -
       0.23 = 0.13 ns before any path delay, and a lane with data 0.8 ns
       later than its clock failed setup by 0.9 ns. The ADC centres its data
       on the real edges, and the drift never narrows the pin window.
     - serious
     - The drift term applies to the internal Q transfer only. Port delays
       are written against a reference it does not reach, and the
       asymmetric capture window is derived in the specification.
     - adc_margin run, sign-off timing at both corners, ADC capture
       measurement script
   * - R2
     - The input pad passes a falling edge 0.55 to 1.05 ns later than a
       rising one at the slow corner. The Q flops, clocked by the falling
       edge, trailed the I flops by 0.6 to 1.15 ns against the 0.5 ns skew
       target, and each data pin spread by its rise and fall times.
     - serious
     - The ADC input transition is set in the constraints, the I branch of
       each lane tree carries a balancing delay checked at both corners, and
       the data spread is measured over both edges.
     - adc_margin run, sign-off timing at both corners, ADC capture
       measurement script
   * - R3
     - The host data passed the divider, a test mux, the host_clk tree, a
       register and an XOR, while the forwarded clock went from one
       register straight to its pad. The data came 1.15 to 1.25 ns later, and
       the 16 mA pad added 0.25 ns between rise and fall at 10 pF. The spread
       of 1.2 to 1.5 ns exceeded the 1.0 ns target.
     - serious
     - All nine pins are driven from identical register pairs combined by
       XOR, data on host_clk and the forwarded clock on host_clk_q, through
       identical muxes and balanced trees, placed beside the east pads.
     - host run, sign-off timing at both corners, host port spread script
   * - R4
     - A ready signal from a host_clk register stayed high for four core
       cycles. The framer advanced four words while the transmitter took
       one, and three words in four were lost.
     - serious
     - The divider gives tx_phase, a core_clk strobe once per host_clk cycle
       at a fixed phase. A word moves only in a cycle marked by tx_phase.
     - host run, workload run
   * - R5
     - Two 784.48 um macros side by side filled 1568.96 um of a 1600 um wide
       partition and left 31 um. Metal1 to Metal4 are blocked over the macros
       and Metal5 runs horizontally with supply straps, so about 173 signals
       of the ring ports had 148 tracks to cross the rows.
     - serious
     - Each row has its two macros at the west and east edges with a central
       channel of about 100 um. crx_core grows to 1.70 mm wide and the core
       to 1.78 mm.
     - global routing of crx_core
   * - R6
     - A channel 1 MHz above a bin centre turns by 90 degrees per sample at 4
       Msps, and the modulation moves that by at most 22.5 degrees. The sign
       of Im(x[n] conj(x[n - 1])) was always 1, so no odd 1 MHz channel could
       be detected.
     - serious
     - The discriminator uses a lag of two samples, which inverts every
       decision on such a channel. A score of at most SYNC_LENGTH -
       SYNC_THRESHOLD gives an edge-channel detection, flagged in the record.
     - channelizer run, merge run
   * - R7
     - The Nyquist bin k = 0 also stands at +16 MHz. A packet at +16 MHz of
       lane 1 appeared in bins 16 and 32, and a packet at +15 MHz of lane 0
       in bins 15 and 0. Neither pair differs by one in g, and each packet
       took two replay slots.
     - serious
     - A fixed neighbour table built from centre frequencies with the Nyquist
       alias (crx_neighbour). Each entry also keeps the neighbours of every
       bin merged into it, so that the link through an alias bin stays when
       a better detection moves the entry to another bin.
     - merge run, workload run
   * - R8
     - Records of 128 samples held the port for 15.3 frames while their slot
       produced 31 samples. Gathering them needed 4 x 128 x 16 bits of flops
       (about 0.5 mm2), and the fourth slot waited 46 frames, so 96 + 46
       frames exceeded the 128 of the ring and its sync start was
       overwritten.
     - serious
     - The ring is the replay buffer. Records of at most 64 samples are read
       in a burst for the eligible slot whose next sample is oldest, and a
       slot earns a little over two samples of credit per frame while
       catching up. The ring budget counts one record on the port, a waiting
       entry older than 118 frames is dropped, and a slot whose next sample
       reaches age 127 ends with an aborted record.
     - workload run, ring run
   * - R9
     - A packet replayed with REPLAY_LENGTH set for 2120 us was answered 150
       us later in the same bin. The reply matched the replaying entry by bin
       alone and was discarded, and so were detections in the neighbouring
       bins while the replay ran.
     - serious
     - A detection belongs to a replaying entry only if its sync start lies
       within MERGE_WINDOW frames of the entry's. Otherwise it takes a free
       entry.
     - merge run
   * - R10
     - A write of 0x0001 to address 5 flipped the request toggle at the 24th
       edge. spi_cs_n then rose, reset the toggle, and the synchronizer saw a
       second edge. A write of zeros to address 0 followed every frame.
     - serious
     - The holding register, request toggle and acknowledge synchronizer are
       reset by rst_n only. spi_cs_n resets the shift register and bit
       counter alone.
     - spi run, resets run, SPI slave unit test
   * - R11
     - Reset cleared flops but not SRAMs. A packet whose sync began 10 frames
       before reset release scored 21 of 24 with 3 stale history bits, and
       its sync start pointed at ring data from before the reset or, after
       power-up, never written, which showed as X on host_d in a four-state
       simulation.
     - serious
     - After rst_n or a core reset the used state words are zeroed through
       port B while the pipes are held, histories detect only after
       SYNC_LENGTH decisions, no sync start points before the first frame
       after the reset, and a lane's channelizer output waits for its window
       to refill.
     - resets run, four-state simulation script
   * - R12
     - Capture was cleared 40 words into a record. The root gates stopped the
       framer at once, host_d repeated a word, the last mark never went out,
       and after enabling again the ring index and histories ran on across
       the gap.
     - serious
     - Disable drains the datapath. No new slot is granted, running replays
       send an aborted record, and the gates close when the framer is idle.
       Enable restarts the datapath as after a core reset.
     - idle run, resets run, host run
   * - R13
     - Slot 2 replayed bin 21 of lane 1 and had caught up. Lane 1 was reset
       or its ADC clock stopped, rings 2 and 3 received no frames and the
       slot never reached REPLAY_LENGTH. With all four slots on that lane no
       replay ran until a core reset, and a resumed replay joined samples
       across the gap.
     - serious
     - A lane reset, or a lane that delivers no frame for two frame periods,
       ends its replays with an aborted record and frees its open and waiting
       entries.
     - resets run
   * - R14
     - A 16-point FFT emits X[k] and X[k + 8] in one cycle, and both have the
       same parity. A split of the bins into even and odd pipes gave one pipe
       two bin samples per cycle for four cycles.
     - minor
     - Pipe 0 takes k = 0 to 7 and pipe 1 k = 8 to 15, matching the ring
       split.
     - channelizer run, workload run
   * - R15
     - The two-port macro's clock-to-output at the slow corner is 5.33 ns at
       0.19 ns clock slew and 5 fF, 5.60 ns with 5% OCV, which leaves 1.27 ns
       rather than the 1.3 to 1.5 ns assumed.
     - minor
     - The figure is corrected. The read register shares the macro's clock
       leaf and has no logic in front of it.
     - sign-off timing at both corners
   * - R16
     - With crx_core hardened, the top level saw the whole partition as one
       macro and read (2.624 + 0.07) / 3.06 = 88% utilization against the 53%
       target.
     - minor
     - Utilization is computed flat over both levels, as all standard cells
       plus the macros over the core area.
     - floorplan check script
   * - R17
     - A replay of REPLAY_LENGTH 1024 kept its entry for several hundred
       frames. The 7-bit sync-start index of the entry wrapped every 128
       frames and came within MERGE_WINDOW of the sync starts of new packets
       in neighbouring bins, which were then discarded as the same packet.
     - serious
     - An entry's match-valid bit clears once its sync-start age reaches 120
       frames. An entry without it matches nothing.
     - ring run, arbiter unit test
   * - R18
     - Two detections of one packet in bins 15 and 16 lie in lanes 0 and 1.
       The merge compared their raw frame indices, but each lane counts
       frames from its own reset. The same packet failed to merge, or two
       packets merged.
     - serious
     - All window and overwrite rules compare ages, each the write index of
       the entry's lane minus its sync start, mod 128.
     - merge run, arbiter unit test
   * - R19
     - An edge-channel detection scores better the fewer decisions match, but
       it carried the match count as its score. A merge that kept the higher
       score then kept the worse edge detection.
     - minor
     - An edge detection carries SYNC_LENGTH minus its match count as its
       score, so that higher is better for both kinds.
     - merge run, arbiter unit test
   * - R20
     - A strong packet opened entries in two bins that do not neighbour each
       other, such as g - 1 and g + 1. A later detection in bin g matched
       both, and no rule joined them, so the packet took two replay slots.
     - serious
     - A detection that matches several open entries merges them into the
       lowest-numbered one, keeping the best by score, then magnitude
       ``|I| + |Q|``, then the existing entry, and frees the others in the
       same cycle.
     - merge run, arbiter unit test
   * - R21
     - Four replays ran, and slot 0's replay ended with a record in real time
       while a fifth packet waited. Slot 0's last record (credit at the cap)
       and the fifth packet's first record both went ahead of slot 1's
       second record, the credits of slots 1 to 3 then tied at the cap, and
       slot 1's second record came 53 frames after its first: speed 1.21.
     - serious
     - A replay that has caught up shows the framer a credit of 64, below
       every replay that catches up. The case and 300 random runs of six to
       ten packets give 2.0 or more in the replay model.
     - arbiter unit bench (RTL against the model), workload run
   * - R22
     - Four replays with ADC clocks 3.0% fast while one lane stops: the
       stopped lane's aborted record goes first, and a second record came
       33 frames after its first (1.94).
     - minor
     - None: at 2.9% fast the port is 99.9% busy and four record times take
       32.0 frames, so the two words of an aborted record leave no margin.
       The limit is stated in the specification, section Records.
     - replay model runs of the review
   * - R23
     - The ring budget put the limit of four packets detected together at a
       detection age of 100 frames, where the fourth first record lags 126.
       At 100 it lags 127 and is aborted.
     - minor
     - The limit is 99 frames (98 with ADC clocks 3% fast), as the
       specification now states.
     - arbiter unit case four_together
   * - R24
     - A lane that had stopped was reset while its slots waited with
       pending aborts. The aborted record taken in the first cycle of the
       reset carried the old write index, although the interface said that
       an aborted record counts in the new time base after a lane reset.
     - minor
     - The index clears from the second cycle of a lane reset, so that a
       record taken in the first cycle keeps its old samples' time base. The
       interface now states the second cycle.
     - resets run (live index of every aborted record after a lane reset)
