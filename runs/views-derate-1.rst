Block timing model against flat timing (views-derate-1)
========================================================

The views check of signoff-clean-2 failed on the block's Liberty model: it
was optimistic against flat timing at every port group, by up to 56.3 ps on
tx hold at SS. This run finds the causes, rewrites the models, and checks
them again on the databases of record.

Causes
------

Three faults of ``write_timing_model`` added up, first in the partition's
models and then in the block's, which the top's views session times on the
partition's models.

* It leaves every derate out. A one-flop test netlist gave the same library
  with no derates and with 0.5 and 1.5. The block's clock-to-output of
  ``tx0_data[45]`` at SS is 597.4 ps in the model and 627.3 ps with the
  derates. The views check read the model with its derate set to 1.0, as a
  model that carried them.
* It writes one clock-to-output delay for both analyses, the latest. Hold at
  an output was read from the late arrival: 597.4 ps, where the earliest
  path arrives at 589.9 ps without derates and at 545.1 ps with them.
* The partition's setup and hold constraints are checks, which a cell-delay
  derate does not touch. So in the top's views session the partition's
  inputs kept their nominal constraints under the top's derates: the link
  inputs' setup and ``sysref`` were optimistic by 25 to 27 ps.

A fourth, smaller cause showed once the others were fixed. The models were
taken with an ideal edge on every input, while a chip drives them. A BUFx2
into the 13 fF of ``reg_req``'s wire gives 108 ps of slew, which slows its
first buffer by about 20 ps.

Fix (31bb7f0)
-------------

``flow/model_timing.tcl`` measures every arc of a level's model from its
routed database in two sessions. The nominal session has no derates and an
ideal input edge, as ``write_timing_model`` takes them. The derated session
has the level's derates and its BUFx2 on the data inputs. There, an input's
data delay starts at the first pin after the port, since the level above adds
its own driver's delay into the pin's capacitance. For the block, the derated
session reads the partition's late and early libraries with ``-max`` and
``-min`` and does not derate them again.

``scripts/derate_model.py`` checks the nominal figures against the written
model and writes a late and an early library per corner. Every constraint
must agree within 0.5 ps, and every clock-to-output table within 20 ps at the
constraints' 5 fF load plus the pin's capacitance, which stands for the wire
inside. The largest move was 16.5 ps (``scan_out[7]``, FF), the resistance
of that wire. The tables are moved to the nominal figure and scaled to the
derated late or early one.

``make views-only`` runs both after ``flow/views.tcl``, the written libraries
go to ``nominal/``, and the views check reads each corner's pair with
``-max`` and ``-min``. ``flow/views.tcl``, the constraints and the flow are
unchanged, so the partition models that the top's flow and sign-off read are
unchanged too.

Run
---

``make views-only TOP_THREADS=8`` and then ``make views-check`` ran in a
fresh clone of commit 31bb7f0, with an empty HOME and ``build/chflow`` and
``build/topflow`` linked to the build folders of signoff-clean-2, so that the
views were written anew from its databases of record. ``views-only`` took
11 min 19 s, the check 11 min 13 s on 4 threads, and it ends::

  check_views: PASS

Every model arc was replaced, at every corner: 340 setup and 338 hold
constraints, 198 clock-to-output tables and 8 clock-tree arcs in each of the
partition's libraries, and 612, 600, 614 and 24 in the block's. The largest
table moves were 2.6 ps (partition, ``stat_event[3]``) and 16.5 ps (block,
``scan_out[7]`` at FF). The liberty, pin and layout parts of the check pass
as in signoff-clean-2, now also over the early libraries.

Before and after
----------------

Worst slack of each port group, model minus flat timing, in ps (tolerance
10 ps):

======= =========== =========== =========== =========== =========== =========== =========== ===========
Group   Setup SS    Setup SS    Hold SS     Hold SS     Setup FF    Setup FF    Hold FF     Hold FF
        before      after       before      after       before      after       before      after
======= =========== =========== =========== =========== =========== =========== =========== ===========
reg     +19.9       +5.6        +21.8       +4.7        +11.2       +8.4        +12.8       -7.1
rx0-3   +25.4       +1.9 to     +7.4        +0.4 to     +14.0       +2.3 to     +3.9        -1.6
                    +2.1                    +0.5                    +2.4
sysref  +27.1       -4.5        +31.6       +7.7        +17.1       -1.2        +17.9       +2.3
tx0-3   +29.5 to    -0.8 to     +54.3 to    +3.2 to     +17.2 to    -1.9 to     +32.5 to    +2.8 to
        +30.9       -1.6        +56.3       +4.2        +18.2       -2.6        +33.8       +3.5
resets  flat only   flat only   flat only   flat only   flat only   flat only   flat only   flat only
======= =========== =========== =========== =========== =========== =========== =========== ===========

Before is the views check of signoff-clean-2 (script of 7caefa2). After is
this run. A positive difference is optimistic. The worst slacks themselves
did not move: flat setup on tx is +168.7 ps at SS and flat hold +49.2 ps at
FF, as before. The ``reg`` differences follow from the scalar input
constraints (``reg_req`` drives 13 fF of wire inside the block).

Seen to fail
------------

``scripts/derate_model.py`` was given the fast corner's figures with the slow
model: it wrote ``derate_model.py: 1822 problems`` and exited with 1, naming
``core_rst_n setup_rising rise: model [-358.42514] against nominal -238.976``
first. With the nominal lines of ``reg_req`` taken out of the slow figures it
ended ``4 problems`` (``reg_req: no nominal setup figure for setup_rising rise
from regclk``) and exited with 1.

Not checked
-----------

* The partition's own late and early libraries are not compared with flat
  timing of the partition alone. They are checked only as part of the block,
  whose link inputs, outputs and SRAM ports pass through them.
* The typical corner is compared with the slow one for its arcs only, and
  shift mode has no model.
* The top's flow and sign-off still read the nominal partition models under
  the top's derates, so their boundary figures keep the differences of the
  boundary table of signoff-clean-2, which flat timing covers.
