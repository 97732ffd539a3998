Third clean make signoff (signoff-clean-3)
==========================================

``make signoff NUM_CORES=8 TOP_THREADS=8`` ran in a fresh clone of commit
31bb7f0, with an empty HOME and ``build/`` linked to an empty folder, pinned
to cores 7 to 14. Commit 31bb7f0 changes the hand-off views' timing models
and the views check (views-derate-1); its design, constraints and flow to GDS
are those of aa759b8. The run started at 07:31 and ended at 11:10 (3 h 40 min, beside other runs on
the other cores).

Verdicts, as printed::

  SIGNOFF PASS cfr_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cfr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every step ran to the end and the make target ended with 0. The own checks
passed (four-state reset, scan shift through every chain, SLVT share 21.0%
and 12.3%, flat timing with the Gray buses, the clock reports, the outline),
then the views check (``check_views: PASS``) and the link-skew record
(``link_skew: PASS``, ``doc/link_skew.rst``, the same alignments as before).

Same build as signoff-clean-2
-----------------------------

At 8 threads the flow repeats itself. Both levels' routed netlists equal
those of signoff-clean-2 byte for byte (MD5 ``db21b383...`` for the
partition's ``6_final.v`` and ``62c76a43...`` for the top's), and the top's
SPEF differs only in its date line. Sign-off recorded the same figures: the
``runs/signoff.csv`` that ``--record`` wrote equals the committed one. So
every figure of signoff-clean-2 stands for this run, and the README quotes
them from both.

The Gray bus report that this run wrote (``doc/gray_buses.rst``) has the
same rows as before: 129.7 ps worst delay and 25.2 ps worst spread. Only its
commit and the SPEF digests changed.

Views check
-----------

The views written by this run's ``make views-only`` pass the views check, with
the same figures as views-derate-1 to the tenth of a ps: within 7.7 ps at SS
(sysref hold) and 8.4 ps at FF (``reg_req`` setup) of flat timing, every port
group. The check took 1,023 s on 4 threads.

Release runs
------------

``signoff run signoff/cfr_channel.toml --release`` and then
``signoff run signoff/cfr_top.toml --release`` ran in the project's checkout
(commit c459859, whose ``runs/signoff.csv`` equals this run's), on 7 cores,
with ``build/chflow`` and ``build/topflow`` linked to this run's build
folders, from 10:27 to 11:27::

  SIGNOFF PASS cfr_channel: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock``, ``record`` and, at the top, ``levels`` pass at both levels. The
mutant survivors are the same two at the top as before (2 and 101).
