The block's scan inputs against flat timing (views-scan-1)
===========================================================

In signoff-clean-5 the views check failed the block's shift model in one port
group. At SS the model was 11.3 ps optimistic in setup at ``scan_in[5]`` and
13.2 ps pessimistic in hold at ``scan_en``. Every other group of that run was
within 7.4 ps. We took the ``scan_in[5]`` path apart on the databases of
signoff-clean-5, once flat and once on the partition's shift model, and then
wrote the partition's and the block's models again with other clock-pin
budgets, reusing the flat figures of that run.

Cause
-----

The path runs from the block's ``scan_in[5]`` through two top buffers into
``u_ch0/scan_in[2]`` and four hold buffers to a scan flop. Two parts of the
difference come from the partition's scalar constraints.

================================================= ========== ================
Setup at SS, ``scan_in[5]``                        Flat       Partition model
================================================= ========== ================
Transition at the first buffer inside u_ch0        23.7 ps    10.6 ps
Delay of that buffer                               33.0 ps    28.0 ps
Transition at the partition's coreclk pin          22 ps      65 ps (budget)
================================================= ========== ================

- The model's input constraints are taken behind a BUFx2 that drives the pin
  alone, about 11 ps. The top delivered 14 to 28 ps at the partitions'
  ``scan_in`` pins and up to 36 ps at ``scan_en``, within the 50 and 150 ps
  limits of the models. The first gate inside is then about 0.38 ps slower
  for each ps of extra transition, 5 ps on this path.
- The views were written at the 65 ps coreclk budget, while the top's tree
  gives 21.5 to 22.4 ps at the pin. The slower edge places the partition's
  registers about 3 ps later in the model.
- Most of the remaining 3 to 4 ps is the top's clock driver seeing the partition's pin
  capacitance lumped, where flat timing sees the partition's root wire.

Trials
------

Model side only, shift mode at SS, against the flat figures of
signoff-clean-5. The models were written as ``make views-only`` writes them,
with the budget changed in a copy of the partition's constraints. The run
at 65 ps reproduced the partition's shift model of signoff-clean-5 byte for
byte.

=============================== ============ ============ ============
Worst difference (ps)            65 ps        30 ps        20 ps
=============================== ============ ============ ============
``scan_en`` hold                 -13.2        -11.2        -10.2
``scan_in[5]`` setup             +11.3        +9.3         +8.4
``scan_in[7]`` hold              -11.6        -9.6         -8.6
Block func, any group            7.4          not run      5.5
=============================== ============ ============ ============

The budget alone closes no more than 3 ps, and the budget must stay above
what the top delivers, so the transition at the scan pins has to come down
too. That part needs a new top, because only the top's repair can sharpen
those edges.

Fix
---

Commit 64f3a58 sets the coreclk budget to 30 ps, and the models limit
``scan_in`` and ``scan_en`` to 25 ps. The top's repair then drives those pins
at no more than 25 ps less its slew margin. The partition's layout is not
touched, because its own flow and sign-off drive the clock pin with a
BUFx4, and OpenSTA ignores the budget while a driving cell is set. Timing of
the routed partition under its own constraints, with placement estimates,
gave the same clock slews and the same worst setup and hold slack with
either budget.

What was not run: the fast corner, and the check on a top built with the new
limits. That top is signoff-clean-6.
