Global route of the top at NGEN 4 (review-ngen4)
================================================

The design review's finding 7 asks whether the wires to ch3's SRAMs get past
the keep-out at the largest generator count. ``make review-ngen4`` makes an
NGEN 4 copy of the RTL in ``build/review_ngen4``, takes the partition through
synthesis and floorplan for its pins, writes its views, and takes the top
through placement and one global route with the real floorplan scripts. It
takes 9 minutes on 4 threads; ``REVIEW_NGEN=2`` gives the reference.

All 16 SRAMs fit in the channels, and the global route has no overflow on any
layer at either count. Usage (wires plus blocked and derated tracks, so an
empty channel reads about 35%):

=========================================== ====== ====== ========
Area (x, y in um)                           NGEN 2 NGEN 4 Overflow
=========================================== ====== ====== ========
ch3's channel (388.0-399.6, 14.5-216.0)     38.7%  43.5%  0
channel beside the keep-out (y 14.5-40)     37.3%  45.3%  0
south strip under ch3's channel             34.4%  34.9%  0
last 2 um before the keep-out               29.9%  35.9%  0
ch2's channel, for comparison               42.0%  49.0%  0
=========================================== ====== ====== ========

At NGEN 4 the crossing of the keep-out's north edge carries 113 nets (63 at
NGEN 2), and M3 there has 31 free tracks left (183 at NGEN 2), because ch3's
generator 3 SRAM stands level with the keep-out's top edge. The fix of finding
7 holds at global route, but that spot is thin and should be routed in detail
if NGEN 4 is ever built.

The picture (``review_ngen4_keepout.png``) shows ch3's channel and the
keep-out, with partitions and keep-out in grey, SRAMs outlined in cyan, and
usage from blue (0%) through green (50%) and yellow (75%) to red (100%).

What this run leaves out: timing-driven placement (with it the NGEN 4 top
stopped with ``[CRITICAL RSZ-2008] buffering pin input308/Y: wire step options
empty`` on the scan enable's port buffer, not isolated further), the clock
tree (the floorplan-stage partition view carries a 1,527 ps insertion delay,
so clock nets are routed as plain nets), repair after global route and
detailed route. At NGEN 4 the partition synthesizes to 84,187 cells
(9,997 um2), 61% of the present core after the floorplan, so the partition
and the block outline would have to grow; that is not modelled.
