Partition signed off
====================

The partition's whole sign-off run passed at commit 16809b5, on the routed layout of the run record for the partition's first whole runs (its scripts as of commit deef996). Two things stood between that layout and a pass, and neither was in the layout.

- Every gate-level run stopped at once on the top's ``credit_range`` assertion in ``dispatch_queue.sv``. Gate-level runs start registers from random or all-ones values, the reset synchronizers and the reset delay registers among them, so the synchronized reset can read high for the first edges while the queue's credit counter holds a random value. The bench now holds the design's assertions off (``$assertoff``) until both resets have been low for their minimum length, and turns them on again before releasing them.
- The pending rows for coverage and mutants no longer had anything under them: the bench reaches 100% of lines and branches at both levels, and catches 27 of 30 mutants and 20 of 20 in control logic at the partition.

Lines from the run::

  PASS  gatesim      22 of 22 items passed, 951 s
  PASS  slack        36 of 36 items passed, 817 s
  PASS  clocks       10 of 10 items passed, 1359 s
  PASS  drc          3 of 3 items passed, 971 s
  PASS  ir           2 of 2 items passed, 996 s
  SIGNOFF PASS pbe_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

================================= =================
Figure                            Value
================================= =================
Setup slack, SS / TT / FF         +25 / +228 / +270 ps
Hold slack, SS / TT / FF          +39 / +23 / +12 ps
Clock latency, skew, slew         280 ps, 23 ps, 26 ps
Port skew                         9 ps
Placed cells (synthesis)          48,568 (38,018)
Utilization of the core           57.3%
Power on the workload (TT)        39.9 mW, of which 28.7 mW macros
Static IR drop, VDD               0.35% (limit 1.5%)
================================= =================

The power and drop rest on the SRAMs' typical-only views and the macro powers of the limits, so they are estimates. The run took about 23 minutes at six jobs. The shared layout scripts changed after this layout was built (settings for the top that keep the partition's defaults), so a clean rebuild runs the partition's stages again, and this pass stands for the layout that was judged, not yet for a rebuild.
