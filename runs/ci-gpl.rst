CI check at global placement (ci-gpl-1)
=======================================

The first run of ``make channel-gpl`` from an empty folder failed its own
supply check::

  [WARNING PSM-0039] Unconnected instance place8622/VDD at location (2.488um, 68.936um).
  [ERROR PSM-0069] Check connectivity failed on VDD.
  check_placed: FAIL supply: VDD: PSM-0069

At global placement the cells are not yet on their rows, so ``check_power_grid``
finds none of them on a rail. The check now runs ``check_power_grid
-floorplanning`` on a database from global placement, which checks the grid in
one piece, and keeps the test that every cell's supply pins are on VDD or VSS.
The rerun passed in both modes, with the floorplan check (utilization 54.0%,
pin sides, M6 top layer, supply pins on M6). The check was seen to fail on a
database without supply connections and on an SDC with a misspelled
synchronizer name (STA-0363, STA-0473).

The chain takes 9 minutes from an empty folder on 8 threads: synthesis 4,
floorplan and global placement 4, checks 1.
