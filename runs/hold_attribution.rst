Hold cells of release 1.0 by the paths they repair
==================================================

Release 1.0 (trial-10) holds 9,053 hold cells, all ``BUFx2_ASAP7_75t_R``
of 0.0729 um2 named ``hold<N>`` by ``repair_timing -hold``: 6,512 from the
tree stage, 2,387 from global route and 154 from the ECO. This record
attributes each of them to the class of path that it repairs, as the first
step of the hold-area work planned for release 1.1. No flow change was
made from it yet.

The script
----------

``scripts/hold_attribution.tcl`` (``make hold-attribution HOLD_ODB=...``,
with ``HOLD_BASE`` to count only the cells that are not in an earlier
database) follows each hold cell through the netlist forward to register
and macro inputs and output ports, and backward to register and macro
outputs and input ports. A cell counts once, in the first of these classes
that one of its start and end pairs falls in: ports, SRAM inputs, between
``clk`` and ``aclk``, scan shift on one clock leaf, scan shift behind one
gate or root, scan shift behind different clock gates, and functional paths
inside one clock. The leaf of a flop is the net on its clock pin and its
gate the nearest ICG up the tree. It fails on a hold cell that feeds no
endpoint, on a database without hold cells, and on totals that do not add
up (``make own-checks-bad``, case ``tests/cases/hold_attribution_bad.tcl``).
Each run took 11 to 16 s at 2 threads.

Trial-10
--------

From ``hold_attribution.rpt`` of the three runs, on trial-10's ``cts.odb``,
on ``groute.odb`` against ``cts.odb``, and on ``final.odb`` against
``groute.odb``. Areas are in um2.

.. list-table::
   :header-rows: 1

   * - class
     - tree stage
     - global route
     - ECO
     - all (area)
   * - scan shift, same clock leaf
     - 0
     - 0
     - 0
     - 0 (0.00)
   * - scan shift, same gate or root
     - 64
     - 213
     - 1
     - 278 (20.27)
   * - scan shift, different gates
     - 4,705
     - 1,548
     - 88
     - 6,341 (462.26)
   * - SRAM inputs
     - 301
     - 126
     - 36
     - 463 (33.75)
   * - between ``clk`` and ``aclk``
     - 139
     - 110
     - 22
     - 271 (19.76)
   * - functional, one clock
     - 463
     - 165
     - 7
     - 635 (46.29)
   * - ports
     - 840
     - 225
     - 0
     - 1,065 (77.64)
   * - total
     - 6,512
     - 2,387
     - 154
     - 9,053 (659.96)

Each stage's row sums to the run on the whole of ``final.odb``, so no cell
changed class between stages. Of the 840 port cells of the tree stage, 791
are on ``cand_data``, and 204 of global route's 225.

Seventy percent of the hold cells sit on scan links between flops behind
different clock gates. In the tree stage's database, 1,961 of the 4,252
such links carry a hold cell, against 65 of the 3,128 links behind one gate,
and none of the 9,125 links on one clock leaf. This points at the skew
between gated branches of the tree, which the stitch order meets head on:
the chains are stitched by a serpentine over the placement before the
tree is built.

Weaknesses
----------

* The attribution is structural. Every start and end pair through a cell
  counts, false paths and paths under case analysis included, and the
  script cannot tell which endpoint missed hold.
* 938 cells lie on paths of more than one class, 532 of them scan cells
  between gates that also feed functional D pins. The order above puts
  scan ahead of functional, on the reasoning that the link without logic
  is the short path.
* The endpoint counts take in D and SE pins reached through logic, so the
  ports row counts 17,411 endpoints, mostly through the cells on
  ``scan_en`` and ``rst_n``.
* ``RSZ-0032`` in trial-10's ``cts.log`` reads "Inserted 3409 hold
  buffers", while the database and ``cts.rpt`` hold 6,512. The difference
  was not explained.
