Channel synthesis (channel-synth-1, channel-synth-2)
====================================================

The first synthesis of ``cfr_channel`` at NGEN 2, with the stock ABC speed
script and no adder map, gave 72,150 cells and 8,908 um2, 2.6 times the
planned 28,000 cells. NGEN 2 is the smallest value the specification allows, so
it stays. By area each stage takes about 2,850 um2, the inter-sample prediction
1,860, the final clip 990 and the elastic buffer 810. That is the arithmetic the
specification fixes: both lanes' squares and table look-ups in every stage, the
window bound with its three chords per sample, and every multiply split over
two registers for 813.8 ps.

At the floorplan the speed script left 664 failing endpoints at -139 ps before
any wire. ``ABC_AREA = 1``, whose script maps for delay on this kit, left none
at the same area (channel-synth-2: 73,959 cells, 8,782 um2, of which about
2,800 are buffers and ties), and is the committed setting. The stock adder map
is off (``ADDER_MAP_FILE`` empty), because its full-adder cells gave ripple
carry chains 34 to 41 cells deep.

The locked size limit is 56,000 cells with 1.5 times allowed at synthesis, so
73,959 passes it.
