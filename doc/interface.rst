Spindletree-CFR interface
=========================

This is what is seen at the ports and registers of ``cfr_top`` and of the
channel partition ``cfr_channel``. The arithmetic of the data path is in
the design plan.

Top ports
---------

============================================ === ========= =====================================
Port                                         Dir Clock     Meaning
============================================ === ========= =====================================
``rxclk0``-``rxclk3``                        in            recovered link clocks
``rx{k}_rst_n``                              in  rxclk{k}  link reset, active low, asynchronous
``rx{k}_data[63:0]``                         in  rxclk{k}  one word (two samples) per cycle
``rx{k}_valid``                              in  rxclk{k}  word is valid
``rx{k}_somb``                               in  rxclk{k}  word starts a multiblock
``tx{k}_data[63:0]``                         out coreclk   one word per cycle
``tx{k}_valid``                              out coreclk   word is valid
``tx{k}_sat``                                out coreclk   a sample of this word was clipped
``coreclk``                                  in            core clock
``core_rst_n``                               in  coreclk   core reset, active low, asynchronous
``sysref``                                   in  coreclk   SYSREF, sampled on coreclk
``regclk``                                   in            register clock
``reg_rst_n``                                in  regclk    register reset, active low, asynchronous
``reg_req``                                  in  regclk    request (four-phase)
``reg_we``                                   in  regclk    1 for a write
``reg_addr[11:0]``                           in  regclk    word address
``reg_wdata[31:0]``                          in  regclk    write data
``reg_ack``                                  out regclk    acknowledge (four-phase)
``reg_rdata[31:0]``                          out regclk    read data, valid with ``reg_ack``
``scan_en``, ``scan_mode``                   in            scan controls, 0 in functional use
``scan_in[9:0]``, ``scan_out[9:0]``          in, out       scan chains
============================================ === ========= =====================================

The word format is in the design plan. ``tx{k}_data`` holds the previous value's
pipeline contents while ``tx{k}_valid`` is low, and carries no meaning then.
``tx{k}_sat`` is only set together with ``tx{k}_valid``.

Register port
-------------

The port is a four-phase handshake on ``regclk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until it sees ``reg_ack``. The block raises ``reg_ack`` when the access is
done, with ``reg_rdata`` valid for a read, and holds both until ``reg_req``
falls. It then drops ``reg_ack``, and the requester may raise ``reg_req`` again
once ``reg_ack`` is low. ``reg_rdata`` is 0 for a write.

Every register lives in the core domain, so an access crosses into it and back.
In the core domain a register access takes 5 core cycles and a pulse memory
access 11, and up to 24 more when it waits for a pulse generator (see Pulse
memory). The five cycles of a register access are the command's arrival from
the bridge, its decode, its execution, the gathering of the read word and the
answer. A register write takes effect at the end of the third (execution)
cycle, in which a read also samples its register. The same-cycle rules of the
register map refer to that cycle, and a partition sees a configuration change
one cycle later.

``regclk`` runs at 100 MHz, the rate for which the bridge's hold-off after a
core reset is sized (see Resets). ``reg_ack`` then rises at most 4 register
clock cycles after ``reg_req`` for a register access and 5 for a pulse memory
access. It takes 2 more when a pulse memory access waits for its generator,
and 1 more when ``reg_req`` was low for only one cycle after the previous
access.

An access requested while the core domain is in reset is not acknowledged
before the reset ends, and is then carried out on the reset values. One that
the core carried out before the reset may be acknowledged during it, with the
word read then.

Register map
------------

Addresses are word addresses. Unmapped addresses read 0 and ignore writes.
W1C bits clear when written with 1, and a status event in the same cycle as
the write wins. WC counters clear on any write and are not cleared by a read.
All bits not listed read 0.

Global registers:

======= ==================== ==== ================================================
Address Name                 Kind Fields
======= ==================== ==== ================================================
0x000   ID                   RO   0x43465231
0x001   PARAMETERS           RO   3:0 NGEN, 7:4 number of channels (4)
0x002   ALIGN_CONTROL        RW   write bit 0 = 1 arms alignment; read bit 0 is 1
                                  from the arm until the release is sent
0x003   ALIGN_DELAYS         RW   7:0 OPEN_DELAY (reset 8), 15:8 RELEASE_DELAY
                                  (reset 40), both in core cycles
======= ==================== ==== ================================================

Channel ``k`` (0 to 3) at base ``0x100 + 0x10 k``:

====== ================ ==== =====================================================
Offset Name             Kind Fields
====== ================ ==== =====================================================
0x0    ENABLE           RW   bit 0 stage 1 enabled, bit 1 stage 2 enabled (reset 0)
0x1    STAGE1_CONFIG    RW   14:0 threshold ``T`` (reset 0x7fff), 17:16 shape
                             (reset 0); written only while stage 1 is disabled
0x2    STAGE2_CONFIG    RW   as STAGE1_CONFIG, for stage 2
0x3    CLIP_LIMIT       RW   15:0 limit ``L`` (reset 0x7fff); written only while
                             the channel is stopped
0x4    STATUS           W1C  0 running (read only), 1 late link, 2 overflow,
                             3 underflow, 4 not cleared, 5 link reset,
                             6 stage 1 parity, 7 stage 2 parity, 8 access refused
0x5    CLIP_COUNT       WC   31:0 clipped samples, saturating; any write clears
0x6    DROP_COUNT       WC   15:0 stage 1 and 31:16 stage 2 dropped peaks,
                             each saturating; any write clears both
====== ================ ==== =====================================================

A write to STAGE1_CONFIG or STAGE2_CONFIG while that stage is enabled, or to
CLIP_LIMIT while the channel runs, completes with no effect and sets STATUS
bit 8. So the data path never sees a threshold, shape or limit change in
mid-traffic. ENABLE may be written at any time. The refusal of a CLIP_LIMIT
write is judged on the channel's state two core cycles before the write's
execution cycle, so a write executed in the partition's release cycle ``R``
(see Windows) or the cycle after is still taken. Its limit is then in force
before the first word reaches the final clip.

A write to CLIP_COUNT or DROP_COUNT in the same core cycle as an increment
clears the counter, and that cycle's increment is lost. Drops of peaks still in
the stages when the channel stops may or may not be counted.

Pulse memory
------------

Generator ``i`` of channel ``k`` has SRAM ``g = k NGEN + i``, which is words
``0x800 + 0x40 g`` to ``0x800 + 0x40 g + 63``. Generators
``0`` to ``ceil(NGEN/2) - 1`` belong to stage 1 and the rest to stage 2. Bits
20:0 of a word are the pulse word of the design plan.

Software loads a pulse memory with its stage disabled. If the stage is enabled,
the access completes with no effect, reads 0 and sets STATUS bit 8 of the
channel. If the stage is disabled but the generator is still finishing a pulse,
the access waits until it is idle, at most 24 core cycles, and then takes
place. A generator never reads its SRAM in the same cycle as a register access.
The memories keep their contents through every reset and hold unknown words
after power-up.

Alignment
---------

Software writes ALIGN_DELAYS and then arms alignment by writing 1 to
ALIGN_CONTROL. In each of the following core cycles, counted from the arm:

1. The top sends ``align_arm`` to all four partitions through equal register
   stages. Each partition stops its output (``tx_valid`` low from then on) and
   clears its buffer by the hold handshake of the design plan. STATUS bits 1 to 5
   are cleared.
2. The top waits 64 core cycles, which covers the handshake of a working link,
   and then for the next rising edge of ``sysref``. Call ``A`` the cycle in
   which the top's arm register is 1, and ``S`` the first cycle at or after
   ``A + 64`` in which the top's ``sysref`` capture register is 1 after being 0.
3. The top's open register is set in cycle ``S + OPEN_DELAY`` and its release
   register in ``S + RELEASE_DELAY``, and each partition registers both one
   cycle later. OPEN_DELAY must be at least 1 and less than RELEASE_DELAY. An
   OPEN_DELAY of 0 acts as 1, and an open that would not come before the
   release is not sent.
4. On the open, every write side that has acknowledged the hold takes the
   first word with ``rx_valid`` and ``rx_somb`` into entry 0.
5. On the release, a channel whose buffer was cleared and holds a word starts,
   and reads one entry per core cycle with no stalls. A channel that never
   acknowledged the hold sets STATUS bit 4, and one whose buffer is empty, or
   still held because no open was sent, sets bit 1 (late link). Either stays stopped until the next arm, and the others
   run.

An arm during alignment starts the sequence again from step 1. The delays are
read at the arm.

Windows
~~~~~~~

Let ``W`` be the core cycle of the link clock edge that writes entry 0, one
link cycle after the edge that samples the start-of-multiblock word at the
port, and ``R = S + RELEASE_DELAY + 1`` the partition's release cycle.

- Open: the partition's open cycle ``S + OPEN_DELAY + 1`` must be at least 4
  cycles before the earliest link's ``W``, and after the latest link's previous
  start of multiblock.
- Release: ``R`` must be at least 3 cycles after the latest link's ``W`` and at
  most 12 cycles after the earliest link's ``W``. Each bound keeps one cycle of
  margin for the phase between the clocks.

With links up to 6 link clock cycles apart, the release window is 4 cycles
wide. SYSREF edges must come at a multiple of the multiblock period, so that
every alignment takes the multiblock at the same place in the stream.

The first pair of entry 0 is in the output register, with ``tx_valid`` high,
53 core cycles after the top's release register is set (cycle 0), in every
channel. From then on a running channel gives one valid word per core cycle.

Errors while running
~~~~~~~~~~~~~~~~~~~~

A channel runs from its release to the next arm, error or reset. An empty
buffer at a read while running (underflow, STATUS bit 3), or a word that finds
the buffer full (overflow, bit 2, which also counts between the open and the
release), stops the channel until the next arm. Its output stops at once.
Overflow and underflow are never flagged while the buffer is held. A stop
reports one event: while running a link reset comes before an overflow, which
comes before an underflow, and between the open and the release an overflow
comes before not cleared, which comes before late. An arm in the same cycle
suppresses them all.

Resets
------

Each reset input must be held low for at least 16 cycles of its own clock.
That covers the two-flop synchronizers, the two register stages to the
partitions and the forwarding of a reset across each buffer.

=============== ==========================================================================
Reset           What it does alone
=============== ==========================================================================
``core_rst_n``  clears every register of the map to its reset value, the counters and
                the alignment; every channel stops with its buffer held, and the write
                sides clear through the hold. For 63 core cycles after the reset the
                core side takes no request. A register access that is still requested
                then is carried out once; one that the core had already carried out
                before the reset may be carried out again.
``reg_rst_n``   clears the register port and the register side of the bridge. An access
                in progress is abandoned: a write may or may not have taken place. The
                next request is served once the core side has seen the abandoned one end.
                With both resets together, no abandoned access is carried out.
``rx{k}_rst_n`` clears link capture and the write side of channel ``k``; the read side
                sees it through a synchronizer, no later than the write pointer's return
                to entry 0. A running channel then stops and always reports STATUS bit 5,
                even with its buffer nearly empty. The channel stays stopped until the
                next arm. During an alignment the reset shows instead as bit 4 (no
                acknowledge of the hold) or bit 1 (nothing captured). One whose
                ``rx{k}_rst_n`` rises at least 3 core cycles before the partition's open
                cycle doesn't disturb the alignment, and one that ends later may leave
                the channel late. No other channel is touched.
=============== ==========================================================================

No port accepts a transfer while the logic behind it is in reset: no new
access is acknowledged, and words on ``rx{k}_data`` are not captured.

Partition ports
---------------

``cfr_channel`` keeps the top's prefixes. Its ``core_rst_n`` is already
synchronized by the top.

=============================== === ========= ======================================
Port                            Dir Clock     Meaning
=============================== === ========= ======================================
``rxclk``, ``rx_rst_n``         in            link clock and raw link reset
``rx_data[63:0]``,              in  rxclk     link words
``rx_valid``, ``rx_somb``
``tx_data[63:0]``,              out coreclk   output words
``tx_valid``, ``tx_sat``
``coreclk``, ``core_rst_n``     in  coreclk   core clock and synchronized reset
``align_arm``,                  in  coreclk   one-cycle pulses from the top
``align_open``,
``align_release``
``cfg_stage_enable[1:0]``       in  coreclk   ENABLE
``cfg_stage1_threshold[14:0]``  in  coreclk   thresholds and shapes
``cfg_stage1_shape[1:0]``,
``cfg_stage2_threshold[14:0]``,
``cfg_stage2_shape[1:0]``
``cfg_clip_limit[15:0]``        in  coreclk   CLIP_LIMIT
``stat_running``                out coreclk   level
``stat_event[4:0]``             out coreclk   one-cycle pulses: 0 late, 1 overflow,
                                              2 underflow, 3 not cleared, 4 link reset
``stat_parity_error[1:0]``      out coreclk   pulse per stage
``stat_peak_drop[1:0]``         out coreclk   pulse per stage
``stat_clip_count[1:0]``        out coreclk   clipped samples of this valid word
``stat_gen_busy[NGEN-1:0]``     out coreclk   generator busy or with products in flight
``pm_read[NGEN-1:0]``           out coreclk   SRAM read strobe per generator
``pm_addr[6 NGEN-1:0]``         out coreclk   SRAM address per generator
``pm_data[21 NGEN-1:0]``        in  coreclk   SRAM word per generator, from the top's
                                              register beside the SRAM
``scan_en``, ``scan_mode``,     in, out       scan (chains stitched at insertion)
``scan_in[4:0]``,
``scan_out[4:0]``
=============================== === ========= ======================================
