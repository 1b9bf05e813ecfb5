Filter length at the first synthesis
====================================

The filter bank's taps per branch were set from the first synthesis of crx_core, which used the
project's synthesis script, the slow corner Liberty and the func constraints. Both values were
synthesized from the same RTL, with only the package default changed.

==========  ===========  ==============  ==================  ===================
TAPS        cells        area (um2)      estimated WNS (ns)  edge channel check
==========  ===========  ==============  ==================  ===================
3           35,132       1,425,122       -1.53               passes
4           35,602       1,425,407       -1.21               passes
==========  ===========  ==============  ==================  ===================

Cells include the ten SRAM macros and the tie cells. The chip level adds its own cells to both
figures, so the order does not change. TAPS 3 comes nearer 32,000 cells in all, and the package
default is now 3. The channelizer alone differs by only about 120 cells between the two values,
because the filter bank reads eight samples a cycle at either length and keeps its sixteen
multipliers; TAPS mainly changes the number of cycles a frame takes. The rest of crx_core sets
the size.

The edge channel check of the model (``model/check_edge_channel.py``) passes at both lengths. At
TAPS 3 the passband up to 1.5 MHz lies within -0.89 and +0.12 dB, and the rejection beyond 2.5 MHz
is 29.4 dB, against -0.29 to +0.17 dB and 35.4 dB at TAPS 4.

The estimated slack is the synthesis tool's own, with its wire model. Placed timing is in the
placement records.
