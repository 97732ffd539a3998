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
================= ================== ========= ======== ======== ======== === ======== =========

The overflow of top-place-1 is from a trial global route of the placed top.
The hold figure of top-place-1 is before any clock tree. channel-place-2 (below)
repeats channel-place-1 in the flow's default variant.
