First whole sign-off of the top
===============================

The top's first whole sign-off run was made at commit 6aedba9, on the routed top of the run record for the top's routing (commit 92a463e) with the partition's views from its passing run. It ran for about 40 minutes at six jobs::

  FAIL  structure    4 of 6 items passed, 42 s
  FAIL  ir           0 of 2 items passed, 1069 s
          fail drop/VDD: 1.5283 % (at most 1), 10.7 mV at u_part3 (451.728, 153.501)
          fail drop/VSS: 1.5267 % (at most 1), 10.7 mV at u_part3 (451.536, 153.488)
  PASS  gatesim      22 of 22 items passed, 458 s
  PASS  slack        36 of 36 items passed, 1030 s
  PASS  drc          3 of 3 items passed, 2428 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL menorca_pbe (not signed off): 27 passed; failed: structure, ir

- ``structure`` named twelve constant outputs (``csr_bresp``, ``csr_rresp``, ``l2_awlen``) and four unread inputs (``csr_awaddr`` and ``csr_araddr`` bits 1 and 0). The interface specifies all of them, so they are now listed under ``[[allow]]`` with that reason, and a run of ``--only structure`` passes 7 of 7.
- ``ir`` reads 1.53% on both rails against the top's 1.0%. The drop sits under ``u_part3``, where the partitions' own power (39.9 mW each, from the partition's run) flows through the top's M6 and M7 straps. The partition's own drop is 0.35%, so the two levels sum to 1.88% of the 2.5% rail budget, but the top's share is missed. The grid needs wider or denser M6 and M7 straps, or more vias onto the partitions' M5 straps. That change reruns the top from its power grid stage and was not finished in this run.

================================= =================
Figure                            Value
================================= =================
Setup slack, SS / TT / FF         +56 / +175 / +237 ps
Hold slack, SS / TT / FF          +25 / +14 / +6.5 ps
Clock latency, skew, port skew    457 ps, 28 ps, 14 ps
Placed cells (synthesis)          33,132 (20,914)
Cells of both levels              172,889
Power on the workload (TT)        194 mW, of which 180 mW macros and partitions
Blend rate on the workload        7.88 pixels per clock
================================= =================

Power and drop rest on the SRAMs' typical-only views and the macro powers of the limits, so they are estimates. The partition's power is taken from its own run (``u_part0``'s activity), for each of its four copies.
