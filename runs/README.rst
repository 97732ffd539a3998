Runs
====

Each run that decided something has a record in this folder. Figures are at
SS (setup, 5% derates, 25 ps uncertainty) and FF (hold), with placement
parasitics up to the clock tree, global-route estimates at global route, and
extracted parasitics from sign-off once routed. "Cells" counts standard cells
at the end of the run. ``signoff.csv`` holds the figures of the last whole
sign-off run of each level.

================= ================== ========== ========== ========== ======== ====== ========= ==========
Run               Stage reached      WNS (ps)   TNS (ps)   Hold (ps)  Overflow DRC    Cells     Area um2
================= ================== ========== ========== ========== ======== ====== ========= ==========
channel-synth-1   floorplan          -139       n/a        n/a        n/a      n/a    72,150    8,908
channel-synth-2   floorplan          met        0          n/a        n/a      n/a    73,959    8,782
channel-place-1   detailed placement -17.2      -27.4      not read   n/a      n/a    73,925    9,430
channel-cts-0     clock tree         discarded  discarded  discarded  n/a      n/a    n/a       n/a
ci-gpl-1          global placement   n/a        n/a        n/a        n/a      n/a    n/a       n/a
top-place-1       detailed placement +61.9      0          -2.3       0        n/a    6,039     886
top-floorplan-2   floorplan          n/a        n/a        n/a        n/a      n/a    5,295     n/a
channel-place-2   detailed placement -17.2      -27.4      -0.4       n/a      n/a    73,925    9,430
top-place-2       detailed placement +53.0      0          -4.1       n/a      n/a    5,295     n/a
channel-route-1   GDS, sign-off      -10.7      -17.1      -16.3      0        0      78,396    9,795
top-cts-1         clock tree         -5,622     discarded  n/a        n/a      n/a    n/a       n/a
top-cts-2         clock tree         +26.3      0          met        n/a      n/a    n/a       n/a
top-route-1       detailed route     n/a        n/a        n/a        0        0      n/a       n/a
channel-route-2   GDS, sign-off      +15.7      0          +8.2       0        0      78,876    9,847
review-ngen4      global route       n/a        n/a        n/a        0        n/a    n/a       n/a
top-route-2       GDS, sign-off      -460.8     -13,620    -109.8     0        0      8,084     1,068
top-eco-1         GDS, sign-off      -508.4     -18,350    -21.5      0        0      9,993     see record
top-trial-1       route, sign-off    -474.1     -29,310    +7.7       0        n/a    n/a       n/a
top-trial-2       GDS, sign-off      -529.8     -27,720    +3.6       0        n/a    n/a       1,463
top-trial-3       ECO round 1        n/a        n/a        n/a        0        n/a    n/a       n/a
top-trial-4       ECO round 2        n/a        n/a        n/a        0        n/a    n/a       n/a
top-route-3       GDS, sign-off      -124.6     -3,499     -5.2       0        0      11,454    see record
top-route-4       GDS, sign-off      +0.9       0          +11.3      0        0      12,403    1,623
top-route-5       GDS, sign-off      -40.2      -61.9      +14.6      0        n/a    n/a       n/a
top-route-6       GDS, sign-off      +1.6       0          +12.2      0        0      12,403    1,623
channel-route-3   GDS, sign-off      +14.97     0          n/a        0        n/a    78,949    9,919
views-flat-1      analysis           n/a        n/a        n/a        n/a      n/a    n/a       n/a
top-route-7       GDS, sign-off      -34.8      -633       +10.4      0        n/a    12,356    n/a
signoff-clean-1   GDS, sign-off      -17.2      -121.6     +4.7       0        0      12,201    n/a
top-route-8       GDS, sign-off      -44.0      -641.9     +0.5       0        n/a    n/a       n/a
signoff-clean-2   GDS, sign-off      +130.1     0          +9.9       0        0      12,788    1,701
views-derate-1    analysis           n/a        n/a        n/a        n/a      n/a    n/a       n/a
signoff-clean-3   GDS, sign-off      +130.1     0          +9.9       0        0      12,788    1,701
abstract-1        analysis           n/a        n/a        n/a        n/a      n/a    n/a       n/a
repeat-1          partition GDS      n/a        n/a        n/a        n/a      n/a    78,948    n/a
views-shift-1     analysis           n/a        n/a        n/a        n/a      n/a    n/a       n/a
views-cfg-1       analysis           n/a        n/a        n/a        n/a      n/a    n/a       n/a
top-models-1      GDS, analysis      n/a        n/a        n/a        0        n/a    13,144    n/a
top-models-2      GDS, sign-off      +46.0      0          +14.4      0        0      12,422    1,679
top-models-3      GDS, sign-off      +129.8     0          +12.8      0        0      12,548    1,691
signoff-clean-4   partition GRT      -32.8      -3,793     n/a        n/a      n/a    n/a       n/a
flat-check-1      analysis           -63.8      -5,118     -0.2       n/a      n/a    n/a       n/a
signoff-clean-5   GDS, sign-off      +116.0     0          +5.8       0        0      12,727    1,701
views-scan-1      analysis           n/a        n/a        n/a        n/a      n/a    n/a       n/a
signoff-clean-6   GDS, sign-off      +63.1      0          +7.1       0        0      12,996    1,726
================= ================== ========== ========== ========== ======== ====== ========= ==========

The overflow of top-place-1 is from a trial global route of the placed top.
Hold figures up to the place runs are before any clock tree. channel-place-2
repeats channel-place-1 in the flow's default variant (``make channel-place``),
and top-place-2 places the top on its views (``make top-place``); their
figures come from ``make channel-timing`` and ``make top-timing``.
channel-route-1 and channel-route-2 are judged by sign-off's whole run on the
routed partition; top-cts-1, top-cts-2 and top-route-1 ran on the partition's
clock-tree views and are estimates. review-ngen4 is the design review's
global route at NGEN 4 (``make review-ngen4``). top-route-2 and top-eco-1 are
the top on the routed partition's views, before and after the ECO ahead of
the fill, judged by sign-off's whole run. The top-trial runs and top-route-3
are recorded together in ``top-route-3.rst``; top-trial-1 was judged by
sign-off's timing and electrical checks alone, on its routed database.
top-route-4 failed its whole sign-off run only on clock slew at three
registers, on stale pending rows and on the partition's report, which was
older than the top's RTL; top-route-5 was judged by sign-off's
checks up to the mutants and discarded; top-route-6 is top-route-4 with the
leaf buffers moved after the ECO, and passed sign-off (SIGNOFF PASS) in the
old outline.

channel-route-3 is the partition in its locked outline; its setup figure is
the flow's at global route, and its whole sign-off run was stopped during DRC
with every check it had finished passed. views-flat-1 compares the partition's
views with flat timing on the databases of top-route-6. top-route-7 is the top
in the locked outline on the corrected views, judged by sign-off's timing,
electrical and clock checks only. signoff-clean-1 is the first clean
``make signoff`` (commit 7469662): both levels from synthesis to sign-off;
its figures are the top's, and the partition's are in its record.
top-route-8 is top-route-7 with the column copies loaded on every command,
judged by sign-off's timing, electrical and clock checks only.
signoff-clean-2 is the second clean ``make signoff`` (commit aa759b8):
SIGNOFF PASS at both levels, and its figures
are the top's (the partition: setup +22.3 ps, hold +9.0 ps, 78,948 cells,
9,847 um2). views-derate-1 writes the hand-off views of signoff-clean-2's
databases again with derated late and early timing models, at commit
31bb7f0, and passes the views check. signoff-clean-3 is the third clean
``make signoff`` (commit 31bb7f0), the build of record of release 1.0: the
same databases as signoff-clean-2, and every step passes. abstract-1 writes
both abstracts again from those databases with the level's own layers only
and the PLL corner open, and tries the PLL's placement on a small chip
database. repeat-1 builds the partition from clean clones of a52fb2c pinned to
eight CPUs and unpinned, and gets the record's partition both times. views-shift-1
writes shift models at both levels from the same databases and compares the
block's shift models and the partition's own func models with flat timing.
The block's scan inputs and the partition's configuration inputs miss the
10 ps. views-cfg-1 finds the causes of the partition's miss, the clock drive
in the check's framing and the input wire's RC in the model, and brings the
partition's func models within 0.1 ps of its flat timing. top-models-1 to
top-models-3 build the top on the partition's derated models: with the SRAM
hold margin, without it, and without it with the models' input transition
limit. top-models-3 failed sign-off on one slew after the last route and
passed the other 29 checks, and its hand-off views (views-models-3, in the
same record) pass the views check but for the block's shift scan group.
signoff-clean-4 is a clean ``make signoff`` of 5a302ae, whose first mend for
the samples before the stream gated the stage outputs in front of the
partition's longest logic; it was stopped at the partition's global-route
repair (WNS and TNS are that repair's). flat-check-1 runs the mended flat
timing check on the partition's placed database, before repair, and sees it
fail. signoff-clean-5 is the clean ``make signoff`` of 9d40261, the build of
record: SIGNOFF PASS at both levels, its figures the top's (the partition:
setup +10.1 ps, hold +6.4 ps, 79,210 cells). views-scan-1 takes apart the
views check's miss at the block's scan inputs in that build. signoff-clean-6
builds the top again on partition views with the new coreclk budget and scan
input limits, adds a last setup stage by Vt swap, and is the build of record:
SIGNOFF PASS at both levels, with every own check passing.

Records: ``channel-synth.rst``, ``channel-place.rst``, ``ci-gpl.rst``,
``top-place.rst``, ``channel-route-1.rst``, ``channel-route-2.rst``,
``signoff-channel.rst``, ``top-cts-1.rst``, ``top-route-2.rst``, ``review-ngen4.rst``,
``top-route-3.rst``, ``top-route-4.rst``, ``top-route-5.rst`` (top-route-5
and top-route-6), ``channel-route-3.rst``, ``views-flat.rst`` (views-flat-1),
``top-route-7.rst``, ``signoff-clean-1.rst``, ``top-route-8.rst``,
``signoff-clean-2.rst``, ``views-derate-1.rst``, ``signoff-clean-3.rst``,
``abstract-1.rst``, ``repeat-1.rst``,
``views-shift-1.rst``, ``views-cfg-1.rst``, ``top-models.rst`` (top-models-1
to top-models-3), ``flat-check-1.rst``, ``signoff-clean-5.rst``
(signoff-clean-4 and signoff-clean-5), ``views-scan-1.rst``,
``signoff-clean-6.rst``.
Pictures: ``layout_channel_place.png``, ``layout_top_place.png``,
``layout_channel_route.png`` (signoff-clean-5, the partition of record) and
``layout_top_route.png`` (signoff-clean-6), ``review_ngen4_keepout.png``.
