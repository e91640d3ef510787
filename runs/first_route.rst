First detailed route
====================

Runs trial-6 and trial-7 took the block from synthesis through every stage
of ``make``, at 8 threads up to global route and 12 threads for detailed
routing. Both start from the RTL with one core reset copy per unit (commit
``0e0d3e1``), which moved the placed WNS from +5.0 ps (trial-3) to +51.6 ps.

Clock trees and global route (trial-6)
--------------------------------------

Three changes from trial-5 went into the tree stage:

* The ``aclk`` tree gets a chain of ``BUFx4`` cells between its port and
  its root until its mean insertion at the crossing registers meets that
  of ``clk``. Two rounds gave 9 buffers.
* Each SRAM clock buffer is fed from its leaf net or from the net above,
  whichever lands nearer a target 40 ps ahead of the registers that drive
  the SRAM at FF. Stepping further up did not converge in a trial on the
  trial-5 database, because the longer feed wire ate the gain.
* ``scan_en`` is buffered at stitching and left free (setup aside) in the
  tree and route stages, so that hold on the shift paths gets repaired.

The first attempt left ``scan_en`` fully free. Setup repair then started
at -2,777 ps on 15,484 scan-enable endpoints and made no progress, so the
run was stopped and the setup of ``scan_en``, which neither sign-off mode
times, was left out of the flow's timing.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-5
     - trial-6
   * - ``clk`` insertion at SS, min / mean / max (ps)
     - 463 / 512 / 593
     - 431 / 513 / 610
   * - ``aclk`` insertion at SS, mean (ps)
     - 278
     - 513
   * - clk minus aclk at the crossings, SS / FF (ps)
     - 242.0 / 136.0
     - 4.4 / 2.8
   * - hold cells after the tree / at global route
     - 6,290 / none
     - 6,608 / 315
   * - global route overflow
     - 0
     - 0
   * - SS setup WNS at global route (ps)
     - -2.0
     - +4.3
   * - SS hold WNS at global route (ps)
     - -6.0
     - +7.7
   * - FF hold WNS at global route (ps)
     - -53.2
     - +0.8

Before repair the worst hold path ended at the scan input of
``u_survivor_store.write_word[122]`` (-100.4 ps at SS). Where the hold cells
went was not counted by path. The SRAM clocks still arrived 4.5 to 106.6 ps
after their targets at FF when the feed was chosen, so hold repair has to
cover the rest at the SRAM inputs.

Detailed route of trial-6
-------------------------

The filler step stopped first::

    [ERROR DPL-0050] No fillers found for LVTN.

A gap takes the implant of its neighbours, so the LVT rows need LVT fill.
Each flavour now has its own decap and filler set. With that, 128,522 fill
cells went in, and detailed routing stopped 4 minutes into its first
iteration::

    [WARNING DRT-0418] Term u_candidate_buffer.u_c0.u_macro/rd_out[0] has no pins on routing grid
    [WARNING DRT-0419] No routing tracks pass through the center of Term u_output_packer.u_d0.u_macro/we_in
    [ERROR DRT-0255] Maze Route cannot find path of net u_candidate_buffer.u_c0.read_data[19] in worker of routeBox ( 31920 95760 ) ( 35910 99750 ).

The 44 failing nets sat at SRAM pins of every macro. The fakeram pins are
24 nm squares on M4 inside an M4 obstruction that covers the whole macro,
so the router can reach one only along an M4 track that runs through it.
The macro rows were snapped to the row grid (270 nm) alone, which left the
pin centres 6 to 30 nm off the M4 tracks (48 nm pitch from 12 nm).

The floorplan now snaps macro rows to a 2.16 um grid, the common multiple
of the row height and the M4 pitch, which puts every pin centre on a
track, and it stops on any SRAM signal pin that is not on one. The
``clk``-side macros move down by 0.27 um, and the decision SRAM stack by
1.35 and 2.43 um.

Trial-7 to GDS
--------------

With the pins on their tracks, detailed routing of trial-7 reached no
violation in 2 hours 3 minutes at 12 threads (31,518 after the first
iteration, 4,034 after the second, 19 from the fifth to the seventh, then
0)::

    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - final, extracted
   * - SS setup WNS (ps)
     - +4.6
     - +16.5
   * - SS hold WNS (ps)
     - +9.0
     - -4.7 (9 endpoints)
   * - FF hold WNS (ps)
     - -7.0
     - -10.8 (195 endpoints, TNS -630.7)
   * - ``clk`` mean insertion at SS / FF (ps)
     - 515.0 / 270.2 (estimated)
     - 459.2 / 244.9
   * - clk minus aclk at the crossings, SS / FF (ps)
     - 9.8 / 6.9 (estimated)
     - -14.7 / -4.5

The final database has 78,618 placed cells, 6,324 taps and 128,088 fill
and decap cells, 566 mm of signal wire and 843,689 vias. The stream-out
gave a GDS whose via count equals the DEF's.

The whole sign-off run
----------------------

``signoff run signoff/naryn_spo.toml --record`` ran on the trial-7 layout
at commit ``a3404fa``, in both modes, and ended::

    SIGNOFF FAIL naryn_spo (not signed off): 22 passed; failed: gatesim, power, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, design, bench, coverage, mutants, size, equivalence, RTL match,
structure, crossings, placement, macros, grid, routing, DRC, LVS, corners,
parasitics, sdc, constrained, exceptions and goals passed. The misses fall
in four classes.

* Gatesim, power and IR. Every run passed on the synthesized netlist and
  failed on the final one at the bench's own check that ``scan_out`` is 0::

      fail final/test=workload: ... FAIL workload: scan_out=b0c6, expected 0

  Once stitched, the scan outputs carry the chain tails, so the bench was
  wrong to judge them. It no longer does, and the interface specification
  says so. Power and IR stopped because the workload failed in the same
  way. A run of design, bench, gatesim, power and IR after the fix passed
  design, bench (11 runs), gatesim (22 items), power (74.5 mW) and IR
  (1.99% on VDD and 1.68% on VSS, from the 424 feed points of each rail).
  The VDD figure sits at the 2% limit, so any growth of power or a sparser
  chip grid breaks it.
* Hold. At FF, 195 endpoints miss by up to 10.8 ps (TNS -630.7 ps). They
  are shift paths into scan inputs (``u_output_packer.skid_beat[48]`` to
  ``u_output_packer.queue[1][46]/SI``) and the counter copies of the
  register block on ``aclk`` fed from ``clk`` (up to -7.9 ps). At SS and TT
  9 and 23 endpoints miss, the worst -4.7 and -6.5 ps. Repair ran on
  global-route estimates with a 5 ps margin, and extraction took up to
  11 ps of it.
* Electrical. 21 signal pins have a slew over the 320 ps limit at SS, the
  worst ``place8098/A`` at 362 ps, on nets that repair left on global-route
  estimates.
* Clocks. Six clock pins have a slew of 65.1 ps at TT against 60 ps. Port
  skew (48.9 ps from the mean) and propagation passed.

Each miss stands in ``signoff/pending`` with its figure. All of them call
for a scripted ECO on the routed database (hold buffers at the named
endpoints, repair_design on the slew misses, a larger leaf buffer on the
six clock pins), which was not run.

Own scripts on trial-7
----------------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scan_flush``
     - pass, 16 of 16 chains shift their pattern (320 s)
   * - ``reset_sim``
     - pass, every control output known and at its reset value
   * - ``vt_mix.tcl``
     - pass, SLVT 0.0%, RVT 37.4%, LVT 62.6%
   * - ``utilization.tcl``
     - pass, core 1.600 to 1, starting 53.8%, final 56.3%
   * - ``clock_report.tcl``
     - pass, crossing difference 14.7 ps at SS and 4.5 ps at FF

``make views`` then wrote the hand-off views from the trial-7 database in
351 s (abstract LEF, netlists, SPEF, SDC, and Liberty models at SS and
FF). The views' own timing sessions print a worst setup slack of -38.9 ps
and hold of -46.3 ps at SS, against +16.5 and -4.7 ps in the sign-off run.
The difference was not traced, so the Liberty models are not yet fit for
a top-level timing run.
