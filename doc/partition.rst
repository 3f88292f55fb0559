Partition design
================

A partition is built as two halves around the tile banks. The ordering half takes notices, returns ordinals, parks shaded quads and issues the oldest ready quad. The datapath half holds the tile banks and the cleared flags, blends issued quads, releases their pixels and drains closed buffers. The bank arbiter between them gives each two-cycle slot of the bank read ports to blending or to the drain.

=================== ====================================================================
Module              Contents
=================== ====================================================================
``pbe_part``        boundary registers, reset register, instances
``part_notice``     notice places, count tables, credits, buffer states, ordinal link
``part_park``       quad places, park entries and macro, wakeup, select, issue register
``bank_arbiter``    slot phase and grants
``part_blend``      tile banks, cleared flags, blend pipeline, release, drain
=================== ====================================================================

Internal interfaces
-------------------

Every signal here is in ``core_clk``. ``rst_n`` is ``part_rst_n`` after its boundary register (active low, synchronous) and goes to every module. ``pbe_part`` registers every input port and hands the registered copy on, so ``part_blend`` sees ``clear_value_q``, ``stage_free_q`` and ``drain_free_q``. The drain link outputs (``drain_valid``, ``drain_buf``, ``drain_quad``, ``drain_data``) are register outputs of ``part_blend`` and go to the ports unchanged. ``scan_en`` is not registered and goes to the test enable of every clock gate.

Issue bundle
~~~~~~~~~~~~

From ``part_park`` to ``part_blend``. The bundle is loaded at the issue edge ``s``, a slot boundary at which ``blend_grant`` was high. ``issue_valid`` is high for the one cycle after ``s``. The other fields hold until the next issue, which is at ``s+2`` at the earliest.

=================== ===== ==============================================================
Signal              Width Description
=================== ===== ==============================================================
``issue_valid``     1     a quad was issued at the last edge
``issue_buf``       1     tile buffer
``issue_quad``      6     local quad index
``issue_ordinal``   8     ticket ordinals, carried to the release
``issue_credit``    1     ticket credit bit
``issue_cover``     4     covered pixels
``issue_live``      4     pixels not discarded by the shader
``issue_depth``     96    D24 depth, pixel 0 in the low bits
``issue_control``   101   control word (``control_t``)
``park_color``      256   park macro read data, valid only in the cycle after ``s+1``
=================== ===== ==============================================================

``park_color`` is the macro's output, not a register. The park reads the issued entry at edge ``s+1`` and at no other time, and the macro holds its output until its next read.

Release
~~~~~~~

From ``part_blend`` to ``part_notice`` and ``part_park``. The fields are registered at the bank write edge of the quad, so ``release_valid`` is high for the one cycle after that edge. Every issued quad gets exactly one release, in issue order, a quad without covered pixels included.

=================== ===== ==============================================================
Signal              Width Description
=================== ===== ==============================================================
``release_valid``   1     a quad was written at the last edge
``release_buf``     1     the issued ``issue_buf``
``release_quad``    6     the issued ``issue_quad``
``release_cover``   4     the issued ``issue_cover``, killed pixels included
``release_ordinal`` 8     the issued ``issue_ordinal``
``release_credit``  1     the issued ``issue_credit``
=================== ===== ==============================================================

The release carries the ordinals because the retire count of a released pixel becomes its ordinal plus one. Quads of one pixel retire in ordinal order, so the ordering half never has to read the retire table in the release cycle.

Drain handshake
~~~~~~~~~~~~~~~

=================== ===== ============= ================================================
Signal              Width From          Description
=================== ===== ============= ================================================
``drain_pending``   2     part_notice   buffer closed, no quad in flight, not yet drained
``drain_done``      2     part_blend    pulse, register output: the buffer's 64th quad is read
=================== ===== ============= ================================================

``drain_pending[b]`` falls in the same cycle as ``drain_done[b]``, so the drain never sees a stale request. The buffer is free again from the next cycle, and ``pbe_part`` pulses ``buf_drained[b]`` from its port register in that cycle. Tile ends alternate between the buffers (0, 1, 0, ...) from reset, so when both buffers are pending the one that the drain did not take last is the older.

Bank arbiter
~~~~~~~~~~~~

=================== ===== ============= ================================================
Signal              Width From          Description
=================== ===== ============= ================================================
``ready_any``       1     part_park     some park entry is ready
``drain_request``   1     part_blend    the drain wants the next slot
``blend_grant``     1     bank_arbiter  a quad issues at the next edge
``drain_grant``     1     bank_arbiter  the drain takes the slot that starts at the next edge
=================== ===== ============= ================================================

The arbiter keeps the slot phase in a register (``slot_end``), which toggles every cycle and is low in the first cycle after reset. When ``slot_end`` is high the cycle ends at a slot boundary, and the arbiter grants blending if ``ready_any`` is high, else the drain if it asks. Both grants are combinational and at most one is high. A blend grant issues a quad at the boundary edge ``s``, whose reads take the bank read ports at edges ``s+1`` (banks 0 and 1) and ``s+2`` (banks 2 and 3). A drain grant gives the drain the same two edges, at each of which it reads one quad from all four banks. ``drain_request`` must come from registers of ``part_blend`` and not from either grant.
