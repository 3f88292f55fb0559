Hand-off SDC
============

The hand-off carried a copy of each level's functional SDC, which sources the sign-off command's SDC procedure to place its port delays, so chip integration could not read it. The hand-off now carries one SDC for each level, mode and corner, written from the routed database with the port delays as numbers from the mean clock arrival at that corner (see the constraints note, section Hand-off). We read every copy once in a plain session.

What was read
-------------

- The partition's routed layout in ``build/pbe_part``, the one of its passing whole sign-off run, and the rebuilt top in ``build/menorca_pbe`` (the power grid record).
- The mode SDCs as committed, with the partition's chain ends at 900 ps.
- ``make handoff-sdc-check``: the layout tool read each of the twelve copies with ``final.v``, ``final.spef`` and the Liberty of the copy's corner. No copy sources a file or calls the procedure, the procedure was not loaded after any read, the reads gave no warning, and no endpoint was left without a setup check.
- OpenSTA 3.1.0 read the partition's ``func`` copies at the slow and fast corners and the top's at the slow and fast corners in the same way, by hand. It gave the same slack within 0.3 ps.
- For comparison, OpenSTA read the mode SDCs with the procedure on the same layouts and SPEF, one corner a session, as sign-off does.

The clock means that the copies hold:

=============== ========== ========== ========== ==========
Level           Clock      slow       typical    fast
=============== ========== ========== ========== ==========
``pbe_part``    core_clk   280.4 ps   210.1 ps   170.3 ps
``menorca_pbe`` core_clk   450.7 ps   335.9 ps   271.5 ps
``menorca_pbe`` cfg_clk    451.8 ps   340.2 ps   277.1 ps
=============== ========== ========== ========== ==========

Slack against sign-off
----------------------

Figures are in ps. The sign-off figures are those of each level's last whole run. The top's run was made on the layout before the grid rebuild, so its figures for the rebuilt top from the power grid record are given in brackets (setup only, and hold at the fast corner).

=============== ===== ======= =========== =============== ========== ==============
Level           Mode  Corner  Setup, copy Setup, sign-off Hold, copy Hold, sign-off
=============== ===== ======= =========== =============== ========== ==============
``pbe_part``    func  slow    +2.4        +25.0           +39.1      +38.9
``pbe_part``    func  typical +81.6       +227.8          +22.9      +22.7
``pbe_part``    func  fast    +125.0      +269.8          +12.7      +12.0
``pbe_part``    shift slow    +5658.3     +5639.3         +39.1      +38.9
``pbe_part``    shift typical +5760.1     +5748.9         +22.9      +22.7
``pbe_part``    shift fast    +5815.8     +5806.6         +12.7      +12.0
``menorca_pbe`` func  slow    +36.6       +55.7 (+29)     +43.7      +24.6
``menorca_pbe`` func  typical +148.4      +174.5 (+162)   +24.6      +14.3
``menorca_pbe`` func  fast    +211.9      +237.2 (+220)   +11.5      +6.5 (+6.8)
``menorca_pbe`` shift slow    +1055.9     +1068.1         +43.7      +24.6
``menorca_pbe`` shift typical +1098.2     +1105.2         +24.6      +14.3
``menorca_pbe`` shift fast    +1121.8     +1125.7         +11.5      +6.5
=============== ===== ======= =========== =============== ========== ==============

The partition's worst setup in ``func`` is now a chain end::

  SLACK pbe_part func slow: setup +2.4 ps, hold +39.1 ps
  scan_out[10] (output)                 521.4  519.0    2.4 (MET)

Differences and their cause
---------------------------

The reference. The procedure names the register nearest the mean, and OpenSTA times a port against that register's late arrival for setup and its early arrival for hold. The copies count from the mean itself. An input therefore gains the register's spread above the mean in the copy (22.7 ps at the slow corner, 12.6 ps at the fast corner in the partition), and an output loses as much. On the same layout and SPEF, the top's ``u_part3/scan_in[13]`` went from +59.8 ps to +91.5 ps and ``scan_out[42]`` from +68.6 ps to +36.9 ps, so the top's worst setup moved from an input to an output. The partition's inputs moved the same way: ``quad_control[17]`` into ``in_fields[17]`` read +227.8 ps at sign-off and +241.7 ps in a copy written from the SDC that the run read, at the typical corner.

The chain ends. The partition's sign-off run read its SDC before the chain ends were given 900 ps (the run's effective constraints hold 600 ps on ``scan_out``, although its record holds the later file's sum). The copies are written from the 900 ps budget, which leaves ``scan_out[10]`` +2.4 ps against the mean, where the procedure's reading gives +25.2 ps. Written from the SDC that the run read, the copy gives +17.5, +241.7 and +282.5 ps of setup at the three corners, and the same hold.

Parasitics and the timer. Sign-off extracts its own parasitics. With the flow's SPEF, OpenSTA reads +20.6 ps on ``tested_source[0]`` with the procedure and with the copy alike, where sign-off read +25.0 ps, and the layout tool reads +17.5 ps on ``tested_source[48]``. So about 4 ps of the partition's register paths come from the parasitics and 3 ps from the timer. Hold on register paths agrees within 0.7 ps.

The top's layout. The top's sign-off figures are of the layout before the grid rebuild, and no sign-off timing run on the rebuilt top was kept. On the rebuilt top, OpenSTA with the procedure and the flow's SPEF reads +44.6 ps setup and +36.8 ps hold at the slow corner and +229.7 ps and +11.5 ps at the fast corner.

What failed or went unchecked
-----------------------------

- The first read of the top failed the check. The checker lists both reset synchronizers' first stages as unconstrained, because their hold check is waived behind ``set_max_delay``. The check now counts a listed endpoint only when it has no setup slack either, and both have one (+1055.9 ps at the slow corner).
- The bad cases failed as they should: a sourced procedure, 136 drained-quad outputs without a delay, and a port name that matches nothing.
- Sign-off was not run on the copies, and no whole sign-off run was made on the rebuilt top.
- The partition's Liberty views are still written from the mode SDC through the procedure.
- The B stepping's rules were only expanded by make, not run.
