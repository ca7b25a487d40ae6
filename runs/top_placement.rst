Placement of the top
====================

The top was placed in its 765 x 249 um first-cut die with the four banks and ``u_resv`` as
macros. The partitions' own views did not exist yet, so both runs use stand-ins written by
``flow/wgs_top/standin.py``: a LEF with the planned outline (180 x 122 and 196 x 36 um) and
the partition flow's pin order, and a Liberty with register-like timing at the pins. Paths
inside the partitions are not timed, and the partitions' real outlines are now taller than
the stand-ins (Floorplans of the partitions), so the floorplan itself will change.

Timing is the flow's own report after detailed placement, slow corner for setup and fast
corner for hold, with ideal clocks.

First run
---------

The first top RTL charged the bank credit counts with the exact steering result in the same
cycle as the parity check and the steering::

    u_ingress0.record[0] -> u_steer.g_credit[3].credit[5]    slack -513 ps

About 340 ps of parity tree, 350 ps of accept and steering, and 650 ps of credit arithmetic
with a 230 ps wire. All 26 failing endpoints were credit counter bits and ``se_ready``.

Fix
---

The top's RTL now takes the room check for ``se_ready`` from an upper bound of this cycle's
steering, taken ahead of the parity and enable checks, and charges the credit registers with
the steered count one cycle later. This is safe because a node's accepted records go to a
subset of the banks that its offered records would use.

Second run
----------

::

    slow setup WNS -57.3 ps
    slow setup TNS -341.2 ps
    fast hold WNS -6.5 ps
    cells after placement: 26028, of which buffers: 12521

The failing endpoints are now the per-node rotation pointers of ``u_steer``
(``g_node[*].g_used.pointer[*]``), at up to -57 ps, through the node lookup, the same-node rank
and the pointer advance. Everything else meets.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Cells
   * - top-place-1
     - -513.0
     - -9.79
     - 26,803
   * - top-place-2
     - -57.3
     - -0.341
     - 26,028

Not done: timing repair to closure, the clock trunk, global routing (the overflow map that
answers review finding DR-7) and the top's scan chains. The record output registers sit at
the banks' north edges rather than in the north strip, which the picture shows.
