Top clock tree trials (top-cts-1, top-cts-2, top-route-1)
=========================================================

These runs placed and routed the top on views of the partition's clock-tree
database (``CHANNEL_VIEW_STAGE=cts``), to find the top's faults while the
partition routed. Their figures are estimates on those views.

top-cts-1: the constraints lost their targets
----------------------------------------------

Repair after the top's clock tree stopped at -5,622 ps on 348 endpoints, all
register-clock paths with 10 ns to spare::

  final |  2 | 1402 | 66 | 8 | 7 | +0.0% | -5622.055 | ... | u_reg_port.access_wdata\[3\]$_DFFE_PP_/D

The path was reg_req to ``u_reg_port.access_wdata[3]``, timed against
``max_delay 600``. The top's ``2_floorplan.sdc`` held
``set_max_delay -ignore_clock_latency -from [get_clocks {regclk}] 600`` with no
``-to``: the scan swap makes every flop anew, and the timer drops the old pins
from each exception that named them before the flow writes the SDC back. The
partition had the same fault earlier and has restored its SDC after the
floorplan since then; the top now does the same (``flow/restore_sdc.tcl``).
The placement of top-cts-1 was discarded.

top-cts-2: where the coreclk arrivals go
----------------------------------------

With the SDC restored, repair left setup at +26.3 ps and added 1,097 hold
buffers. Arrivals of coreclk at SS with placement parasitics:

============================ ==============
Sinks                        Arrival (ps)
============================ ==============
partition clock pins         150 to 193
partition flops (pin + tree) 347 to 475
top's registers              405 to 607
SRAM clock pins              447 to 617
============================ ==============

The tree builder starts the partitions early by the insertion delay their
views carry, and puts 13 delay buffers (190 ps) ahead of the register tree to
match. The register tree itself spreads 200 ps, because the top's 1,040
coreclk flops lie in clusters across the whole block, many in the 11.6 um
channels beside the SRAMs, and repair of long clock wires then adds buffers
to the far clusters after the tree is balanced. Each SRAM hangs on the leaf of
the nearest register, so it inherits its cluster's lateness.

Two trials from the same placement, changing only the tree's arguments:

========================================== ============ ============
Arguments                                  Registers    SRAM pins
========================================== ============ ============
stock (sink clustering, repair long wires) 405 to 607   447 to 617
buffers every 40 um, no long-wire repair   380 to 568   418 to 579
buffers every 40 um, clusters of 40 um     383 to 539   450 to 549
========================================== ============ ============

A later placement (top-cts-3, with the flow-mode constraints) gave 352 to
513 ps for the registers and 365 to 520 ps for the SRAMs, before repair, with
``-obstruction_aware -balance_levels`` added to the last set, which is now in
the top's configuration. A buffer in front of each SRAM, so
that the SRAMs would join the register tree as ordinary sinks, was also tried:
the tree builder put those buffers on the macro tree with the partitions, and
the registers came out later still, so it was dropped.

The spread across the block is set by the register tree and by the
partition's own tree (85 ps between its earliest and latest flop in the
views), so the 100 ps target across SRAMs, top registers and partitions is
not met by these settings. The measured figures after routing are in the
README.

top-route-1: routing
--------------------

The same database (top-cts-2) went through global route with no overflow
(8.2% of resources used) and detailed route in 21 minutes on 4 threads with 0
violations. This showed that the top routes on M1 to M7 over the partitions'
abstracts. It was not taken to GDS.
