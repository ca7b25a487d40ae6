Clock trees of the partitions
=============================

The partitions' trees are built by the flow's tree builder on BUFx12, with wire estimates of
M5, and the committed SDC is read again before setup and hold repair (``cts_post.tcl``).

Clock gates in the tree
-----------------------

On the first bank run (NODES = 32, LVT primary) setup after the tree read -415 ps, over 3,774
endpoints, and hold -184 ps, where placement with an ideal clock had met timing. The worst
endpoints were the enables of the write buffer's clock gates. We probed the tree on the placed
bank with a script that builds it the same way and reports the clocks before any repair:

- The tree builder puts clock gates on its macro tree, together with the SRAMs (129 sinks
  against 1,523 on the register tree), and builds a gated tree of four levels below each
  write buffer gate, which drives a 265-bit entry.
- It balances the two trees by delay buffers at the root of the register tree. The flops came
  out at about 500 ps, but the gates at 174 to 296 ps, so every enable path lost about 250 ps.

.. list-table::
   :header-rows: 1

   * - Probe
     - Gate clock (ps)
     - Flops (ps)
     - Setup skew
     - WNS before repair
   * - stock tree
     - 174 to 296
     - 469 to 612
     - 471 ps
     - -415 ps (flow)
   * - gates cloned to 32 flops
     - 229 to 264
     - 469 to 522
     - 326 ps
     - -726 ps
   * - cloned to 40, no insertion delay
     - 222
     - 254 to 513
     - 314 ps
     - -498 ps
   * - cloned to 16, gates stand in as flops
     - 300 to 430
     - 273 to 503
     - 273 ps
     - -569 ps

The figures before repair include the enables' new fan-out, which repair buffers. Neither the
tree builder's ``-no_insertion_delay`` nor its skip list for gated nets kept the gates off the
macro tree. The flow now clones every gate of more than 16 flops by location (25 gates into
598 clones in a bank), gives every gate an ICGx4 that drives its group directly, and puts a
plain flop in each gate's place while the tree is built, so that the builder balances the gate
as a register. The gate then takes that flop's leaf (``clone_gates.tcl``, ``gate_clocks.tcl``).
Gated flops now sit about 30 ps behind their gate, as far as one leaf.

What is left is the register tree's own spread. Some branch buffers of the tree fall on the
SRAMs and are legalized into the channels, up to 150 um from their loads, and their leaves
come out up to 200 ps late. Moving the buffers to their loads, smaller clusters, or buffers
every 40 um did not narrow the spread in the probes (setup skew 204 to 240 ps), so none of
them is in the flow. ``wgs_resv``, whose gates drive 34 to 36 flops, keeps the tree builder's
own handling, which repair closed (setup +0.8 ps, hold +6 ps after 3,000 hold buffers).

First results
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup WNS after the tree
     - Setup TNS
     - Hold WNS
     - Hold buffers
     - Utilization
   * - cts-1
     - ``wgs_resv``
     - +0.8 ps
     - 0
     - +6.1 ps
     - 3,000
     - 40.4%
   * - cts-4
     - ``wgs_bank``
     - -166.9 ps
     - -35.8 ns
     - +8.4 ps
     - 9,160
     - 48.6%

The bank's setup repair after the tree ran for over half an hour over 1,119 endpoints without
passing -220 ps, so in cts-4 it is bounded to the worst endpoints (100 iterations) and global
route repairs nothing, to reach routing in this pass. The 9,160 hold buffers, from the skew
between the register tree's branches, take the bank from 45.4% to 48.6% utilization. Closing
the bank starts here: the tree's branch buffers on the SRAMs, and a placement density nearer
the utilization (the flow's default of 0.60 leaves both partitions' cells bunched, see the
pictures).
