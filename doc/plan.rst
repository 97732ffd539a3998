Spindletree-CFR design plan
===========================

Spindletree-CFR is the crest-factor reduction and DAC saturation guard of a
four-antenna RF-sampling transmit DAC. It sits between the JESD204C link
receiver (north) and the 2x interpolators (south). Each of its four channels
receives two complex 16-bit samples per core cycle (2.4576 GSPS at a
1.2288 GHz core clock) on its own recovered link clock. The block deskews the
four links into the core clock, lowers the crest factor in two peak-cancellation
stages, predicts the peaks that the interpolators will make between samples,
and clips what is left so that the DAC never saturates. It is built in ASAP7
with OpenROAD-flow-scripts and our own Tcl hooks.

The ports and registers are specified in the interface document. This document
covers the data path, its arithmetic and timing, and the physical plan.

Levels, clocks and modes
------------------------

There are two levels. The channel partition ``cfr_channel`` is hardened once
and placed four times (``u_ch0`` to ``u_ch3``). The top ``cfr_top`` holds the
four partitions, the register bridge, SYSREF alignment, clip counters, the
pulse SRAMs and the registers between them.

======== ===================== ============== ============ =============
Clock    Top port              Partition port Period, func Period, shift
======== ===================== ============== ============ =============
coreclk  ``coreclk``           ``coreclk``    813.8 ps     10 ns
rxclk0-3 ``rxclk0``-``rxclk3`` ``rxclk``      813.8 ps     10 ns
regclk   ``regclk``            none           10 ns        10 ns
======== ===================== ============== ============ =============

The modes are ``func`` and ``shift``. In shift, ``scan_en`` and ``scan_mode``
are 1 and every clock runs at 100 MHz. The link clocks share the core clock's
reference but drift in phase, so all six clocks are asynchronous to each other.

Resets are synchronous and active low, one per domain (``core_rst_n``,
``reg_rst_n``, ``rx0_rst_n`` to ``rx3_rst_n``). Each passes a two-flop
synchronizer (``cfr_reset_sync``) on its own clock. Each partition
synchronizes its own ``rx_rst_n``.

The top synchronizes ``core_rst_n`` once, and the synchronizer drives only
seven copy registers: one each for the register map, the bridge and the
alignment, and one at the foot of each channel column. A column's copy drives
that channel's reset register, which resets the channel's registers in the
top, its clip count, its generator busy bits and its partition, and the reset
register beside each SRAM of the column. No reset wire then runs the length
of the strip and into its loads in one core cycle, which the single
synchronizer output only just met (+1.6 ps in top-route-6). Every load sits
exactly one register further from the synchronizer than before, so the
memories still leave reset one cycle after the register map and one cycle
before the partitions, whose generators read them, and the bridge's hold-off
of 63 cycles ends in the same cycle relative to the register map. The table
gives the first cycle in which each unit sees its reset high, counting the
first core cycle with ``core_rst_n`` high as cycle 0.

========================================================== =====
Unit                                                       Cycle
========================================================== =====
register map, bridge, alignment                            3
channel registers, clip counts, generator busy bits,       4
pulse memories
partitions                                                 5
bridge takes a request                                     66
========================================================== =====

Sample format
-------------

A 64-bit word is one core cycle of one channel. Lane 0 carries the even sample
and lane 1 the odd one.

=========== ==========================
Bits        Field
=========== ==========================
15:0        lane 0 I (signed)
31:16       lane 0 Q (signed)
47:32       lane 1 I (signed)
63:48       lane 1 Q (signed)
=========== ==========================

In what follows, pair ``n`` is the word of core cycle ``n`` and sample ``k``
counts in time order, so sample ``2n`` is lane 0 and ``2n+1`` lane 1 of pair
``n``. Before the first pair of a stream every sample is taken as zero: a
word that is not part of the stream leaves each stage as zero, whatever pulse
terms fall on it, so that stage 2 and the final clip see zeros there.

Channel data path
-----------------

=================== =========== ================================================
Unit                Clock       Job
=================== =========== ================================================
cfr_link_capture    rxclk       registers ``rx_data``, ``rx_valid``, ``rx_somb``
cfr_elastic_buffer  rxclk, core 16 entries of 64 bits in flops, 5-bit Gray
                                pointers, alignment handshake
cfr_stage (two)     coreclk     one peak-cancellation stage
cfr_isp_predict     coreclk     magnitude bounds, mid-sample windows, gain
cfr_final_clip      coreclk     one gain multiply, ``tx_sat``, clip count
=================== =========== ================================================

A stage contains ``cfr_peak_detect``, ``cfr_peak_scale``, ``cfr_gen_alloc``,
its generators ``cfr_generator``, ``cfr_overlap_add`` and ``cfr_delay_line``.

Arithmetic
----------

The reference model in ``model/`` is the bit-exact definition of what follows.
Division and shifts of signed values round toward minus infinity unless stated.
``sat16`` clamps to -32768..32767.

Peak detection
~~~~~~~~~~~~~~

The squared magnitude ``m[k] = I*I + Q*Q`` is a 32-bit unsigned value. With the
stage's threshold ``T`` (15 bits), sample ``k`` is a peak when::

  m[k] > T*T   and   m[k] > m[k-1]   and   m[k] >= m[k+1]

Two adjacent samples can't both be peaks, so a pair holds at most one peak and
a stage allocates at most one generator per cycle.

Scale to threshold
~~~~~~~~~~~~~~~~~~

The scale ``c = x (1 - T/|x|)`` is computed for both lanes every cycle, and the
peak flag selects the lane. ``T/|x|`` comes from a normalised reciprocal square
root table:

1. One's-complement magnitudes ``aI = I<0 ? ~I : I`` and ``aQ`` likewise
   (15 bits). ``v = aI | aQ``, ``L`` its bit length (0 to 15), and the
   normalising shift ``s = min(15 - L, 14)``.
2. ``mn = m << 2s`` fits in 32 bits and lies in [2^28, 2^31] whenever ``v`` is
   not zero. The table index is ``idx = mn >> 23`` (9 bits).
3. ``R = RSQ[idx]`` with
   ``RSQ[i] = min(65535, (isqrt(floor(2^40 / (2i+1))) + 1) >> 1)``, the square
   root of ``2^38 / (2i+1)`` rounded to nearest, so ``R`` is about
   ``2^30 / sqrt(mn)`` at the middle of its interval.
4. ``P = T * R`` (31 bits) and ``ratio = (P << s) >> 14``, about
   ``2^16 T/|x|``.
5. ``g = 65535 - ratio`` if ``ratio < 65535``, else 0.
6. ``cI = (I * g) >> 16`` and ``cQ = (Q * g) >> 16``.

For ``x = 20000`` and ``T = 16000``, ``idx = 47``, ``R = 53791``,
``ratio = 52530`` (exact: 52429), ``g = 13005`` and ``cI = 3968``. With a tap
of 511 the generator subtracts 3960, which leaves 16040.

Generators and pulse words
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pulse memory word holds two 10-bit signed taps: tap ``2j`` in bits 9:0,
tap ``2j+1`` in bits 19:10, and bit 20 is even parity over bits 19:0 (the XOR
of all 21 bits is 0). Shape ``q`` (0 to 3) is words ``16q`` to ``16q+15``, so
64 words hold four shapes of 32 taps. A word with a parity error gives two zero
taps and sets the stage's sticky parity error.

A peak at sample ``p`` with scale ``c`` and shape ``h`` adds, to sample
``p - 16 + t`` for ``t = 0..31``::

  d = ((h[t] * cI) >> 9, (h[t] * cQ) >> 9)

So the pulse's tap 16 lines up with the peak, and a shape whose tap 16 is 511
cancels almost all of ``c``. A peak on lane 1 shifts the pulse by one sample,
so the generator keeps the previous word's odd tap and runs one cycle longer.

Allocation
~~~~~~~~~~

``NGEN`` generators per channel (2 to 4, default 2) are split
``ceil(NGEN/2)`` to stage 1 and the rest to stage 2. Generator ``i`` of channel
``k`` owns SRAM ``k*NGEN + i``. A peak takes the lowest-numbered free
generator, which latches the lane, scale and shape and stays busy for 17 cycles.
A peak that finds no free generator is dropped and counted; the next stage and
the final clip catch what it leaves. A peak is not allocated, nor counted,
while the stage is disabled or refilling (see Stage enable).

Overlap-add
~~~~~~~~~~~

Each stage's output is ``y[k] = sat16(x[k] - sum of d[k])`` over its
generators, per component, for the samples of the stream, and zero for every
other sample. The word-valid pipeline beside the data marks which words are of
the stream, so a pulse term that falls before sample 0 is dropped.

Inter-sample prediction and final clip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolators' half-band filter is taken as ``(-1, 9, 9, -1)/16``, so the
mid-sample between samples ``k`` and ``k+1`` is
``(9(s[k] + s[k+1]) - s[k-1] - s[k+2]) / 16``. We bound every mid-sample by
magnitudes alone, so that no sign or phase can make the interpolated output
exceed the clip limit ``L``.

1. An upper bound of ``|s|``, from the one's-complement magnitudes ``hi`` and
   ``lo`` (the larger and smaller of ``aI`` and ``aQ``)::

     e = (max(128 hi + 16 lo, 121 hi + 45 lo, 106 hi + 76 lo) >> 7) + 4

   The three lines are chords of ``sqrt(1 + t*t)`` on [0, 1/4], [1/4, 1/2]
   and [1/2, 1], with coefficients rounded up. ``e`` overstates ``|s|`` by at
   most about 2%.
2. The window sum of the mid-sample between ``k`` and ``k+1``::

     U[k] = 9 (e[k] + e[k+1]) + e[k-1] + e[k+2]

3. Each sample takes the largest window it belongs to, against its own
   magnitude::

     M[k] = max(16 e[k], U[k-2], U[k-1], U[k], U[k+1])

4. The sample is clipped when ``M[k] > 16 L``. Its gain comes from a reciprocal
   table: ``z`` shifts ``M`` (21 bits) left until bit 20 is set,
   ``Mn = M << z``, ``idx = (Mn >> 12) & 255``, and
   ``RC[i] = floor(2^24 / (257 + i))``. Then ``G = ((L * RC[idx]) << z) >> 16``
   is a 16-bit gain in units of 2^-16, never more than ``16 L / M``.
5. A clipped component is ``(s * G + (s < 0 ? 65535 : 0)) >> 16``, which rounds
   toward zero. An unclipped sample passes unchanged.

Every sample in a window has a gain of at most ``16 L / U``, so every
interpolated mid-sample, and every sample, stays within ``L``. For the samples
0, 0, -1, 1, 1, -1, 0, 0 (in units of ``L``), the middle window sums to 20, so
the four samples in it get a gain of 0.8 and the interpolated peak is exactly
``L``. The price of a phase-blind bound is that a long run of samples all near
``L`` is pulled down by up to 20%, so ``L`` is set with the usual headroom above
the stages' thresholds.

``tx_sat`` is set with a valid output word in which either sample was clipped,
and the clip counter adds the number of clipped samples (0 to 2). A sample
counts as clipped whenever its gain is below 1, so a small sample inside an
over-limit window counts too, even where its value doesn't change.

Stage timing and latency
------------------------

At SS, 0.63 V and 100 C, with 5% derates and 25 ps of setup uncertainty, about
650 ps of the 813.8 ps cycle is left for logic and wire, roughly 20 to 25 gate
levels. A 16x16 multiply takes two stages, a pipeline stage holds at most one
carry-propagate add of up to 20 bits, one 16:1 mux, or a small shift and table
look-up, and every partition port is registered inside the partition.

Cycles count from the stage's input register (c0) for the pair that holds the
peak.

================================================================ ========
Step                                                             Ready at
================================================================ ========
partial squares, normalising shift ``s``                          c1
squared magnitude ``m`` of both lanes                            c2
delayed magnitudes for the neighbour compare                      c3
peak flag (needs the next pair's lane 0)                          c4
busy bit set, first SRAM address in the partition's output reg    c5
SRAM read (c6), top register beside the SRAM (c7)                 c7
pulse word in the partition's input register                      c8
``R`` from the table (shift and look-up in one stage)             c3
``P = T R`` (two stages)                                          c5
``g`` (shift, saturate)                                           c6
scale ``c = x g`` of the candidate lane (two stages)             c8
tap times scale (10x16, two stages)                               c10
overlap-add register, first tap                                   c11
================================================================ ========

Up to the table look-up both lanes are computed. From c3 on, the scale
pipeline carries one lane, chosen by the exact lane 0 decision: when lane 0 is
not a peak, only lane 1 can be. This is exact and saves about 1,500 cells per
stage.

The first tap belongs 16 samples (8 cycles) before the peak, so the signal is
delayed 11 + 8 = 19 cycles in each stage, from its input register to its
overlap-add register.

The inter-sample prediction and final clip count from their input register
(c0, which is stage 2's overlap-add register):

============================================================= ========
Step                                                          Ready at
============================================================= ========
three chord candidates of ``e`` for both orderings of I and Q c1
``e`` (largest candidate, plus 4)                             c2
window sums ``U`` of the pair's two mid-samples (needs next)  c4
``M`` of both samples (needs the next pair's ``U``)           c6
``z`` and ``RC``, and the clip decision                       c7
``L RC`` (two stages)                                         c9
gain ``G``                                                    c10
``s G`` with the round-toward-zero term (two stages)          c12
output register                                               c13
============================================================= ========

Latency counts from the cycle in which the top's release register is set
(cycle 0) to the cycle in which the stream's first pair is in the output
register.

=========================================================== ======
Section                                                     Cycles
=========================================================== ======
partition's release register, which addresses entry 0,      2
and the buffer read register (stage 1's c0)
stage 1, stage 2                                            38
inter-sample prediction and final clip                      12
output register                                             1
total (limit 54)                                            53
=========================================================== ======

The total is the same in every channel because the partition is one macro.
The margin is one cycle. Every aligning bench run reports the latency.

Stage enable
------------

A disabled stage carries the signal through its delay line and overlap-add
with no new pulses, so the channel's latency doesn't change. Disabling blocks
new allocations at once, and the clock of detection, scale and allocation stops
only when every generator of the stage is idle. A pulse that had started runs
to its end with the scale it latched. On enable, allocation stays blocked for
the first 9 cycles while detection and scale refill with current samples.

A generator's clock gate is enabled by its allocation, its busy bit and any
product still in its pipeline.

Elastic buffer and alignment
----------------------------

Each channel's buffer has 16 entries of 64 bits in flops, a write side on the
link clock and a read side on the core clock, with 5-bit Gray pointers (one bit
wider than the address) and two-flop synchronizers.

The read side controls one level, ``hold``, which the write side sees through a
synchronizer. An arm raises ``hold`` and stops the channel (``tx_valid`` low).
While ``hold`` is seen, the write side writes nothing, keeps its pointer at 0
and answers with ``hold_ack``. Only when the read side sees ``hold_ack`` does it
clear its own pointer and count as cleared. ``align_open`` drops ``hold``, and
the write side then writes the first word with ``rx_valid`` and ``rx_somb`` to
entry 0, and every valid word after it. ``align_release`` starts the read side
at entry 0, one entry per cycle with no stalls.

While a channel is stopped, its read side feeds zero words into stage 1. The
arm comes at least 64 cycles before any release, so every alignment starts the
data path from zero history, as the reference model does.

After a link reset the write side waits for a full ``hold`` cycle (high, then
low) before it captures again, so a link that leaves reset between alignments
never writes into a stopped channel.

The top's alignment sequence is in the interface document, section Alignment. Capture and release both
follow one SYSREF edge, so the four buffers take the same multiblock whatever
the phase of the arm.

Floorplan
---------

The block is about 2.2 times as wide as it is tall. The four partitions stand
in a row, all R0, each with a 12 um channel on its east side that holds its
SRAMs, R0, level with the generators they serve and with their pins toward the
partition. East of ch3's channel, a 40 um column holds the 40 x 40 um PLL
keep-out at its south end, as a placement blockage and a routing blockage for
signals on every layer. The south strip, about 14 um tall, carries every
east-west connection of the top, because a partition blocks M1 to M6 and the
top's only layer above it, M7, is vertical.

The top's registers and bridge sit in the south strip, up to 400 um of wire
from the upper SRAMs, so a register access to a pulse memory is pipelined for
the distance. The access passes a register beside its SRAM, loaded only for
that memory's access, and a register read is answered by a word of the SRAM's
own that is zero outside its answer cycle. The words are ORed within each
channel into a register there, and the four channel words are ORed in the
strip, so no read-word wire has to run from one channel to the next. For the
same reason each channel's registers decode their own commands, in the same
cycle as the register map in the strip, into registers beside them: from the
register map's single decode registers the write enables and read mux of the
channel farthest out missed a core cycle by 124.6 ps (top-route-3).

The command bus is copied once per channel column in the same way. In the
decode cycle the write bit, word address and write data (bits 20:0, the
widest field) are loaded into registers at the foot of every column, and the
channel's registers and SRAMs take them from there. A pulse memory access also
passes an access register in its column before the one beside its SRAM. So the
bus runs along the strip into the column registers and climbs a channel only
from them. From the bridge's registers straight to the SRAMs, the write data
missed a core cycle by 40.2 ps (top-route-5). The column's access register adds
one core cycle to a pulse memory access. The channel registers use the copied
data in the cycle after the decode, as they used the bridge's before, so a
register access kept its length; the command stage below adds one core cycle
to both. The interface document gives both counts (section Register port).

Every column's copy loads on every command, whatever its address. When a copy
loaded only for a command to its own channel registers or pulse memories, the
address decode sat in its load enable, and the copies of column 3 missed a
core cycle by 34.8 ps on 29 endpoints (top-route-7). With ``command_valid``
as every copy's load enable, and the channel registers still decoding the
bridge's bus in the same cycle, the bridge's ``command_valid`` missed a core
cycle by 44.0 ps on 42 endpoints in the channel registers and the copies of
column 2 and 3 (top-route-8): placement put the bridge east of ch0, so the
bus crossed most of the strip in one cycle into a wide load enable.

So the command now passes a command stage before anything decodes it. The
stage is a central copy of the whole command beside the register map and a
copy at the foot of each column (valid bit, the channel select decoded from
the bridge's bus, write bit, word address bits 5:0 and write data bits 20:0).
Every copy loads on every core cycle, with no load enable, so the only path
out of the bridge is a wire with one flop at its end in each column. The
bridge holds its bus from one accepted command to the next, so each copy holds
the served command from the cycle after ``command_valid`` until the next one.
The register map decodes from the central copy and each channel's registers
from their column's copy, in the same cycle, so every relation between them
is as before, one core cycle later. A register access therefore takes 5 core
cycles and a pulse memory access 11. The copies are equal, so they carry the
keep attribute to stop synthesis from merging them; the valid copies take the
core or the channel's reset.

The same holds for every other net of the top: a wire from one channel to the
next runs down to the strip and up again, two to three times as long as the
straight line that placement, repair and the estimates assume, and no buffer
can stand on the partition between. So, after the clock tree and again in
each round of the routed top's ECO, a net that reaches into more than one
channel is split: placement's buffer tree on it is taken apart, and the net
gets a buffer in the strip at the foot of each channel it reaches, which
drives its loads there. Every net then lies in one channel and the strip,
where the straight line is the route, and repair builds its trees from there.

Inside a partition data flows north to south: link capture and the elastic
buffer at the north end, stage 1 and stage 2 below, and the prediction, clip
and output registers at the south end. The buffer's write and read sides abut,
so that the Gray buses stay short.

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of a channel gave about 72,000 cells (74,000 with the
committed synthesis settings, 8,780 um2) at NGEN 2, the smallest generator
count, against a planned 28,000. So NGEN stays 2, and the block holds about
296,000 cells of logic in its four partitions and 5,300 in the top, with 8
SRAMs. The size comes from the arithmetic fixed above: both lanes' squares
and table look-ups in every stage, the three-chord bound of every sample, and
multiplies split over two registers.

The partition's core is sized for 58% final utilization. The RTL was frozen
at commit 19c4bf0, when it synthesized to 73,959 cells per partition and
7,387 in the top. It changed after that in the top only: the core reset and
the command bus are registered near their loads (ed611b1, adea459), and the
command passes a stage loaded every cycle before any decode (aa759b8); the
partition's RTL is unchanged. Routed in its first outline (88.182 x
201.42 um, channel-route-2), the partition held 78,876 cells whose area with
the taps is 9,923 um2, 56.9% of that core. The outline is sized from that
figure:

1. A core of 9,923 / 0.58 = 17,110 um2 fills to 58%.
2. The block is four partition pitches, the keep-out column (40.43 um with
   the core margin) and nothing else in x, and one partition height plus the
   south strip and the north and core margins (17.28 um) in y. With channels
   of about 11.6 um, a block of 2.2:1 needs a partition about 92.0 um wide,
   and 17,110 um2 then gives a height of about 188.3 um of core.
3. The core is rounded to the placement grid, 1684 sites (90.936 um) by 698
   rows (188.46 um, an even count so that both rails end alike), which is
   17,138 um2 and 57.9% full. The die adds the 0.54 um ring, 92.016 x
   189.54 um (17,440.7 um2, 1:2.06).
4. The partition pitch is the partition plus a 12 um channel, rounded down to
   the 0.432 um grid, 103.68 um, so the channels are 11.664 um wide. The
   block comes out 455.152 x 206.82 um (94,134.5 um2, 2.20:1).

Both dies lie within the outline limits (partition at most 17,600 um2, block
at most 94,900 um2 and 2.1 to 2.3:1), which allow 1% for the grid. Pins,
SRAMs, straps, clock spines and feed points are placed by query from the die
and the partitions' positions, so no coordinate changes with the outline.

=============== ===================== ============== ==========
Level           Die (um)              Area (um2)     Ratio
=============== ===================== ============== ==========
partition       92.016 x 189.54       17,440.7       1:2.06
block           455.152 x 206.82      94,134.5       2.20:1
=============== ===================== ============== ==========

Clock trees
-----------

The partition builds its own coreclk and rxclk trees from SLVT buffers
(BUFx12f, BUFx8, BUFx4f), with the clock wires estimated on M5, where the
platform's default estimate is nearly three times too resistive. The port
budgets count from the mean clock arrival, so the constraints are read again
once the tree exists and repair follows. In the routed partition coreclk
arrives at 187.2 to 224.2 ps at SS (37.0 ps skew) and rxclk at 86.3 to
96.3 ps (flat timing of signoff-clean-2).

At the top, wires cannot run from one channel to the next across a
partition, and the tree builder does not know it. Left to itself it fed the
registers beside the upper SRAMs through clock wires that went down to the
south strip and up the next channel, and the top's registers arrived anywhere
from 258 to 504 ps (top-eco-1). So the top's tree is built in three steps:

1. Before the tree, each cluster of coreclk registers in a channel (one below
   and one above the middle of each channel) gets a chain of SLVT buffers,
   one every 40 um, up the channel from the south strip. The tree builder sees
   the chain's first buffer as a sink in the strip and builds the cluster's
   own tree below the last one. The pulse SRAMs leave the tree while it is
   built.
2. After the tree, a leaf wider than 60 um gets a second buffer for its far
   half, again until every part is 60 um wide at most, since the registers
   at the end of a 102 um leaf saw 80 ps of clock slew at TT against 60 ps
   (top-trial-2). Every leaf buffer then moves to the centre of its
   registers, because a split leaf kept its old buffer in the middle of the
   whole leaf and three registers 74 um away saw 61.4 ps at TT (top-route-4).
   Each SRAM gets a clock buffer of its own beside the leaf buffer of its
   nearest register.
3. Every group of sinks is then balanced to the latest one: each leaf buffer's
   registers and SRAMs, and each partition, whose flops arrive about 200 ps
   after its clock pin at SS. A group that arrives early gets a chain of
   BUFx2 delay buffers ahead of its leaf buffer or partition pin, until every
   group lies within 10 ps of the latest. The last buffer ahead of a
   partition pin is a BUFx12f, because the pin carries the partition's whole
   root net and must see no more than the partition's clock-pin budget
   (30 ps on coreclk at SS).

After the routed top's ECO, a leaf buffer that the repair left more than
60 um from one of its registers moves to their centre again, and only its
nets are routed again.

The partition's views carry its internal clock latency and its clock pin's
load. They are written from the routed partition with its extraction read
back and with the clock pins' transition budget from the partition's
constraints (30 ps coreclk, 25 ps rxclk), so that their clock latency and
pin load agree with flat timing (views-flat-1). Each budget lies a few ps
above the slew that the top's tree gives at the pin. A budget far above it
places the partition's registers later in the views than in flat timing, by
3 ps at 65 ps on coreclk (views-scan-1). The top's own clock report
checks the budget at every partition clock pin. A view as
``write_timing_model`` writes it has one clock-to-output delay for both
analyses, the latest, and constraints that the top's derates do not reach.
On such views the top's sign-off read setup into a partition up to 89 ps
better, and hold out of it 11 to 12 ps better, than flat timing
(signoff-clean-2, boundary table), and the flow kept 25 ps of extra hold
margin at the SRAMs, whose inputs come from the partitions.

The top therefore reads the partition's derated models, the late one at SS
and TT and the early one at FF, and derates them no further. Hold out of a
partition then agrees with flat timing within 4 ps, and the pm paths hold at
+17.3 ps in flat timing without the SRAM margin, which is gone
(top-models-2). The models limit the transition at their inputs to 150 ps,
and at the scan inputs to 25 ps, so the top's repair keeps its long wires
into the partitions inside the range where the models' input constraints
hold. The block's flat timing in
both modes and every corner stays the check of the boundary paths.

In the routed top of record (signoff-clean-2), flat timing puts every
coreclk register and SRAM of the block between 386.8 and 449.4 ps at SS,
62.6 ps of skew against 100 ps, and within 46.3 ps at FF.

Power
-----

There is one supply pair, VDD and VSS. The partition has M1 and M2 rails and M5
and M6 straps, with its supply pins on M6. The top adds M5 and M6 straps in its
own area and M7 straps over everything, landing on the partitions' M6, and its
supply pins are the M7 straps. The 3% static drop limit is shared, 2.0% for the
top and 1.0% for the partition, and each SRAM counts 1.5 mW.

Sign-off charges each SRAM about 4.9 mW (7 mA), and with only the regular
10.8 um pattern of M7 straps the SRAMs dropped 4.2% on VDD and 3.3% on VSS
(top-eco-1). Most of it was in the one M7 strap over an SRAM, between the
chip's M8 rail 7 um away and the M6 straps, and the rest in the two M6 straps
that crossed each SRAM. So each SRAM column gets extra full-height M7 straps
over the macro, to three VDD straps and one VSS strap in all (one M8 VSS rail
crosses every SRAM, while the upper SRAMs lie up to 7 um from a VDD rail), and
the SRAM grid has M6 straps at a 1.08 um pitch over the macro, joined to every
M7 strap above. The routed top dropped 1.14% on VDD and 1.40% on VSS
(top-route-3). In the locked outline the chip's M8 VSS rails no longer cross
the upper SRAMs, and with one VSS strap the top dropped 2.67% on VSS
(signoff-clean-1), so every SRAM column now has three straps of each supply
(1569b70); the top then drops 1.08% at most (signoff-clean-2).
The extra straps take 26 to 45 of the roughly 181 M7 tracks of a channel.

Scan
----

Chains never mix clocks. Each partition has one rxclk chain and four coreclk
chains. At the top, coreclk chain ``i`` of the four partitions is joined in
series, the four rxclk chains stay apart, and the top adds one regclk chain and
one coreclk chain, ten chains in all. No chain ends on a synchronizer's first
stage.

=========== ============================================ =========== =========
Top port    Chain                                        Clock       Flops
=========== ============================================ =========== =========
0 to 3      partition k's chain 0                        rxclk k     1,117
4 to 7      chain 1 to 4 of ch0, ch1, ch2, ch3 in series coreclk     about 6,424
8           the top's own                                coreclk     1,040
9           the top's own                                regclk      72
=========== ============================================ =========== =========

Every flop is swapped for an SDFH of the same drive and flavour at the
floorplan. SDFH has only QN, so each flop inverts the chain. The chains are
stitched by location after global placement: the partition's coreclk flops
are cut into four strips of equal count from west to east, and each chain
climbs the west half of its strip and comes down the east half, so that every
link is short. A synchronizer's first stage is always followed by its own
second stage. The top's RTL joins the partition chains, so only chains 8 and
9 are stitched at the top. There no link may run from one channel to the next,
so chain 8 runs east along the south strip through every other register or
channel cluster, climbs each channel's cluster where it passes it, and comes
back west through the rest, ending beside its ports on the west edge.

The top's ``scan_en`` reaches about 1,200 flops and the four partitions.
Repair strung it into a chain of 20 buffers (about 3.1 ns at SS), so it gets
a tree after global placement instead: one BUFx4f for each cluster of at most
24 loads within 40 um, and one BUFx12f for each 160 um of the strip and each
80 um of a channel.

In func, ``scan_en`` is 0 and every scan flop takes D, so the chain data is
never read. The top's func constraints drop the paths from ``scan_in``, to
``scan_out`` and into the partitions' ``scan_in`` pins (a chain through four
partitions could never meet a core-clock port budget), and the testbench
drives ``scan_in`` at random through every functional run to show that
nothing depends on it.

Constraints by mode
-------------------

Each level has one SDC file. Sign-off sets ``SDC_MODE`` to ``func`` or
``shift``, which hold ``scan_en`` and ``scan_mode`` at 0 or 1. The flow runs
without it, in a third mode, ``flow``: func's periods and budgets, shift's
minimum input delays, and the scan controls free, with only their setup left
to shift's 10 ns. Held constant, the scan enable would never be buffered (the
first routed partition had 7,545 loads on one net), the clock gates would pass
no clock in shift, and hold repair would miss the shift paths.
