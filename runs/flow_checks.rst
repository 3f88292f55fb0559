Flow checks in CI
=================

``make ci-flow`` runs the partition through synthesis, floorplan, power grid, scan swap, global placement and scan stitching, judges the four flow checks on the stitched layout, and proves the stitched netlist against the RTL. On the full-size partition it took 35 s on eight threads, of which about 10 s is the equivalence check, which proved the netlist equivalent::

  flow checks passed: build/pbe_part/reports/6_scan_stitch (5 macros)

Each check was seen to fail once. We took the stitched partition, read a copy of its SDC with the output delays removed and one exception on a port that does not exist, turned the park macro by a quarter, moved a bank onto it and disconnected the supply of one cell, and wrote the same reports::

  FAIL timing setup: Warning: There are 184 unconstrained endpoints.
  FAIL constraints: [WARNING STA-0366] port 'no_such_port' not found.
  FAIL macro u_park.u_ram.u_macro: orientation R90, allowed R0 MY
  FAIL macros u_blend.g_bank[0].u_bank.u_macro and u_park.u_ram.u_macro overlap
  FAIL supply: unconnected _44556_/VDD

A missing report fails too. The supply grid is checked as at the floorplan in this stage, because cells are not yet on their rails, and again in full after detailed placement. The top fails the first check (two unconstrained endpoints at the reset synchronizers), so it is not yet part of CI.
