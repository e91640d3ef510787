Trial netlist: first synthesis, ENGINES and placed timing
=========================================================

Runs trial-1 to trial-3 took the full-size RTL through synthesis,
floorplan, scan swap, power grid and placement at 1,004 ps.

First synthesis
---------------

Yosys with ``read_slang``, mapped to the SS libraries with RVT and LVT
logic and RVT flops (trial-3, commit ``a1e6bcb``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - eight engines with branch metrics
     - 32,587 (4,065 to 4,085 each, 533 of them the branch metric)
   * - output packer
     - 9,882
   * - candidate buffer with group control
     - 8,442 (group control 1,755)
   * - traceback
     - 4,798
   * - survivor store
     - 2,897
   * - register block
     - 1,797
   * - whole block
     - 65,967 cells, 16,509 flops, 24,788 um2 with 15,385 um2 of SRAM

The plan's estimate was 35,000 cells and 11,500 flops. The difference is
mostly flops: 1,181 per engine (512 of them the beat buffers) against 925
planned, 1,599 flops of header banks in the packer, and two read registers
and a broadcast register of 512 bits each in the candidate buffer.

ENGINES stays at 8. Only eight engines give 768 cycles per 16 CUs, and the
outline is sized from the netlist, so eight engines fit it by
construction. The planned size is therefore corrected to this count: about
66,000 cells at synthesis and 69,000 placed before the clock tree and hold
repair.

Floorplan
---------

``floorplan.rpt`` of trial-3::

    die         284.580 x 179.550 um
    core        280.260 x 175.230 um, 49110 um2
    cells       9652.7 um2 before scan, 16509 flops
    taps        6318, 184.2 um2
    macros      15385.4 um2
    utilization 53.8% with scan flops

The floorplan check passed on every item, among them::

    PASS c0|c1 oriented MY R0
    PASS c0|c1 channel 12.002 um
    PASS 476 ports on their edges (0 misplaced)
    PASS 16509 of 16509 scan enables come from scan_en
    PASS one M7 track in 3 blocked over the die (0 open)
    PASS 106 M7 supply wires on free tracks (0 off)

.. image:: trial_place.png

Placed timing
-------------

Trial-1 missed by 398 ps, all of it on paths from the reset ports through
the port gates: with ``rst_n`` at 400 ps and ``aresetn`` at 1,100 ps
outside the block, a reset that passes straight to a ready or valid output
had no time left (-398 ps to ``s_axi_wready``, -198 ps to ``dec_valid``).
The reset budgets were then set in the specification to 200 ps and 500 ps,
so that ``rst_n`` to ``dec_valid`` has 274 ps inside the block. Trial-2
missed only ``rst_n`` to ``dec_valid`` by 18.7 ps, across the die from the
south edge to the east edge. The ready and valid pins were then moved to
the south ends of the west and east edges, nearest the reset pins.

Placement repair (``repair_design`` and ``repair_timing`` with SLVT
allowed for that step) took the internal paths from -185 ps to met in the
development runs before trial-1.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - worst path
   * - trial-1
     - -398.5
     - -2,363
     - +36.5
     - ``aresetn`` to ``s_axi_wready``
   * - trial-2
     - -18.7
     - -18.7
     - +35.4
     - ``rst_n`` to ``dec_valid``
   * - trial-3
     - +5.0
     - 0
     - +35.1
     - registered core reset to ``next_group[13]`` in the group control

Trial-3's worst engine path is ``path_metric`` to ``final_cost_even`` at
+100.4 ps, and the worst paths of the block are the fan-out of the
registered core reset (+5.0 ps) and ``rst_n`` to ``dec_valid`` (+10.3 ps).

Open after these runs
---------------------

* Clocks are ideal. The core reset register drives about 16,000 flops from
  one flop, and it must become a tree of registers, one per unit, before
  the clock tree.
* RVT is 29.4% of the placed cells against at least 30%. Logic maps to LVT
  because ABC picks the faster cell. Hold and clock buffers will add RVT
  cells, and a swap of LVT cells with slack back to RVT is the fallback.
* The placer fills the gaps between the macro pairs with logic, which will
  crowd the channel mouths at global routing.
* These figures are estimates: the SRAMs have typical views only.
