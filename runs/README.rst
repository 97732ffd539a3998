Runs
====

Each run that decided something has a record in this folder. Figures are at
SS (setup, 5% derates, 25 ps uncertainty) and FF (hold), with placement
parasitics unless a record says otherwise. "Cells" counts standard cells at
the end of the run.

================= ================== ========= ======== ======== ======== === ======== =========
Run               Stage reached      WNS (ps)  TNS (ps) Hold     Overflow DRC Cells    Area um2
================= ================== ========= ======== ======== ======== === ======== =========
channel-synth-1   floorplan          -139      n/a      n/a      n/a      n/a 72,150   8,908
channel-synth-2   floorplan          met       0        n/a      n/a      n/a 73,959   8,782
channel-place-1   detailed placement -17.2     -27.4    not read n/a      n/a 73,925   9,430
channel-cts-0     clock tree         discarded          discarded         n/a
ci-gpl-1          global placement   n/a                                  n/a
top-place-1       detailed placement +61.9     0        -2.3     0        n/a 6,039    886
top-floorplan-2   floorplan          n/a                                  n/a 5,295
channel-place-2   detailed placement -17.2     -27.4    -0.4     n/a      n/a 73,925   9,430
top-place-2       detailed placement +53.0     0        -4.1     n/a      n/a 5,295
================= ================== ========= ======== ======== ======== === ======== =========

The overflow of top-place-1 is from a trial global route of the placed top.
Hold figures are before any clock tree. channel-place-2 repeats
channel-place-1 in the flow's default variant (``make channel-place``), and
top-place-2 places the top on its views (``make top-place``); their figures
come from ``make channel-timing`` and ``make top-timing``. The pictures are
``layout_top_place.png`` and ``layout_channel_place.png`` of those two runs.
