Abstracts of the level's own layers, and the PLL corner (abstract-1)
=====================================================================

The block's abstract of release 1.0 obstructed every layer over the whole
outline, M8, M9 and Pad included, and the PLL keep-out with them. A chip
router could not cross the block, the chip grid could not drop its M8 straps
onto the block's M7 supply pins, and the PLL had no free corner to go in.
This run writes both abstracts again from the databases of record and checks
them, and tries the PLL's placement on a small chip database.

Cause
-----

``write_abstract_lef -bloat_occupied_layers`` covers every layer that holds a
shape with one rectangle over the outline. The cells give the implant layers,
and the keep-out's routing blockage, which the floorplan puts on every routing
layer, gives M8, M9 and Pad. From the top's abstract of release 1.0::

  LAYER M7 ;
   RECT  0 0 455.152 206.82 ;
  LAYER M8 ;
   RECT  0 0 455.152 206.82 ;
  LAYER M9 ;
   RECT  0 0 455.152 206.82 ;
  LAYER Pad ;
   RECT  0 0 455.152 206.82 ;

The writer has no option for a layer range or a cut-out, so the keep-out
can't be left open that way.

Fix
---

``flow/abstract.tcl`` runs in the views session right after the writer and
writes the OBS section again: M1 to M7 and V1 to V6 at the top, M1 to M6 at
the partition, and every hard placement blockage of the level (the keep-out)
cut out of each layer. It stops when a supply pin is on any layer but the
level's top one. Pins are the writer's and unchanged. The top's abstract now
ends::

  LAYER M7 ;
   RECT  0.0 40.0 455.152 206.82 ;
   RECT  0.0 0.0 415.152 40.0 ;
  END

The views check got a section that reads each abstract with OpenROAD's odb
and a keep-out check of the top's GDS (see the integration notes, section
Hand-off files).

Run
---

Both abstracts were written at commit 768ff43 by the slow-corner session of
``flow/views.tcl``, run as the ``write_views`` macro runs it, on the routed
databases of signoff-clean-3 (commit 31bb7f0). ``make views-only`` was not
run: at a52fb2c its model step calls a ``model_timing`` macro that the
Makefile no longer defines, so its derate step runs no command. Pins and
sizes of both abstracts are identical to those of release 1.0.

``scripts/check_views.py --only abstract,pins,layout`` passes on the new
abstracts::

  ok   cfr_top: obstructions only on M1 to M7 and V1 to V6
  ok   cfr_top: no shape in the 40 x 40 um keep-out at (415.152, 0)
  ok   cfr_top: VDD ports are the database's 58 supply pins
  ok   cfr_top: VSS ports are the database's 56 supply pins
  ok   cfr_top: 642 signal pins, each on its planned edge
  ok   cfr_top: no drawn shape or cell in the layout's 40 x 40 um keep-out
  check_views: PASS

On the views of release 1.0 it fails::

  FAIL cfr_channel: obstructions only on M1 to M6 and V1 to V5: also on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP
  FAIL cfr_top: obstructions only on M1 to M7 and V1 to V6: also on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M8, M9, Pad
  FAIL cfr_top: no shape in the 40 x 40 um keep-out at (415.152, 0): obstructions on LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, Pad
  check_views: FAIL, 3 of the checks missed

The supply and edge rules were seen to fail on edited copies of the new
abstracts (VDD with ``USE SIGNAL``, ``coreclk`` moved to the north edge, the
partition's VSS removed and one VDD strap on M7), and the GDS rule on a copy
of the top's GDS with one M1 shape in the corner::

  FAIL cfr_top: VDD with USE POWER, 58 ports on M7: USE SIGNAL
  FAIL cfr_top: 642 signal pins, each on its planned edge: coreclk on north, planned south
  FAIL cfr_channel: VSS with USE GROUND, 0 ports on M6: no such pin
  FAIL cfr_channel: VDD with USE POWER, 36 ports on M6: also on M7
  FAIL cfr_top: no drawn shape or cell in the layout's 40 x 40 um keep-out: 1 on M1

The chip trial and its figures are in the integration notes, section Outline
and keep-out. It ran on each abstract as::

  TRIAL_BLOCK_LEF=build/views/cfr_top/cfr_top.lef TRIAL_OUT=build/pll_trial/new \
    PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 \
    openroad -no_init -no_splash -threads 4 -exit flow/pll_corner.tcl

and ends, on the new abstract::

  trial: M8 straps VDD 9 VSS 10, M7 to M8 vias VDD 468 VSS 518
  [INFO DRT-0199]   Number of violations = 0.
  trial: net cross_west on M8, M9
  trial: unrouted signal nets: none

On the abstract of release 1.0 it stops at the grid::

  [ERROR PDN-0006] VSS on M7 is blocked by obstructions on M8, M9, Pad for u_block

============================= ========================= =========================
Item                          Release 1.0               abstract-1
============================= ========================= =========================
top, obstructed layers        16 (6 implants, M1 to     13 (M1 to M7, V1 to V6)
                              M9, Pad)
top, obstruction in keep-out  every layer               none
partition, obstructed layers  12 (6 implants, M1 to M6) 6 (M1 to M6)
chip trial, M8 grid           PDN-0006                  19 straps, 986 V7 vias
chip trial, wire across       931 um, around the block  676 um, on M8
============================= ========================= =========================

The top's flow reads the new partition abstract. Its floorplan, run from the
synthesized netlist of signoff-clean-3 in a separate work folder (synthesis,
macro placement, taps and grid), gives the same database as that build's
floorplan in every respect that was compared: the partitions' and SRAMs'
places, all 644 pins, and every supply wire and via by layer (4,506 V6 vias,
among them those by which the top's M7 straps land on the partitions' M6
pins). Its copy of
``cfr_channel`` now obstructs M1 to M6 only, and
``scripts/check_top_floorplan.py`` passes on it.

Not checked
-----------

The top was not rebuilt on the new partition abstract, so sign-off at the top
still reads the top of release 1.0, built on the old one. Its ``macros``
check fails on that alone (``signoff run signoff/cfr_top.toml --only
lock,design,macros``)::

  FAIL  macros       10 of 11 items passed, 58 s
          fail lef/cfr_channel: 6 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 1 more

It passes only once the top is built again from its floorplan on the new
abstract. Sign-off's ``routing`` check, which also sees the partition's
obstructions, passes at the top with the new abstract in the top's views
folder (6 of 6 items, 144 s). The ``drc`` and ``lvs`` checks read the GDS,
which is unchanged, and were not run. Neither were the timing sections of the
views check, which this change does not touch.
