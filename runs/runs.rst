Naryn-SPO runs
==============

Each row is one run of the flow, at 8 threads (12 for detailed routing).
Up to trial-3, WNS, TNS and hold are at the SS corner with ideal clocks,
scan flops, 5% derate and 30 ps setup uncertainty, with parasitics
estimated from the placement. From trial-4 on they are timed with the clock
trees built and also at FF, at global route or, for trial-7, by the
sign-off run with extracted parasitics. DRC is the sign-off deck's count
after detailed routing. The area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - die (um)
   * - trial-1
     - flow before its first commit, resets at 400 and 1,100 ps
     - place
     - -398.5
     - -2,363
     - +36.5
     - not routed
     - not routed
     - 284.6 x 179.6
   * - trial-2
     - flow before its first commit, resets at 200 and 500 ps
     - place
     - -18.7
     - -18.7
     - +35.4
     - not routed
     - not routed
     - 284.6 x 179.6
   * - trial-3
     - ``a1e6bcb``
     - place
     - +5.0
     - 0
     - +35.1
     - not routed
     - not routed
     - 284.6 x 179.6
   * - trial-4
     - ``a1e6bcb`` and the first tree script
     - global route
     - -5.8
     - -9.8
     - -5.6 (FF -36.6)
     - 0
     - not routed
     - 284.6 x 179.6
   * - trial-5
     - ``a1e6bcb`` and the committed tree script
     - global route
     - -2.0
     - -2.0
     - -6.0 (FF -53.2)
     - 0
     - not routed
     - 284.6 x 179.6

   * - trial-6
     - ``6debe39``
     - detailed route, stopped by DRT-0255 in its first iteration
     - +4.3
     - 0
     - +7.7 (FF +0.8)
     - 0
     - not finished
     - 284.6 x 179.6
   * - trial-7
     - ``a3404fa``
     - GDS and a whole sign-off run
     - +16.5
     - 0
     - -4.7 (FF -10.8)
     - 0
     - 0
     - 284.6 x 179.6
   * - trial-8
     - ``c88d787`` to routing, ``fbb972c`` after it
     - ECO round 1 (rerouted, extracted; before the ECO -3.1, FF -5.9)
     - +13.7
     - 0
     - +7.6 (FF +4.5)
     - 0
     - 0 router markers
     - 284.6 x 179.6
   * - trial-8 closing run
     - ``c88d787`` to routing, ``2552351`` after it
     - ECO, leakage recovery, final, whole sign-off run (clock pin slew open)
     - +13.7
     - 0
     - +8.8 (FF +3.6)
     - 0
     - 0
     - 284.6 x 179.6
   * - trial-9, first release attempt
     - ``c30b100`` from a fresh clone
     - ECO round 0 (extracted); stopped in round 1's route on DRT-1231
     - +13.2
     - 0
     - +1.0 (FF -6.2, before the ECO)
     - 0
     - 0 router markers after detailed route
     - 284.6 x 179.6
   * - trial-10, release 1.0
     - ``f18570b`` from a fresh clone; release run on ``e2e3cab``
     - sign-off, ``SIGNOFF PASS`` with ``--release``
     - +23.3
     - 0
     - +3.7 (FF), +4.9 (SS)
     - 0
     - 0
     - 284.6 x 179.6
   * - trial-11, release 1.0.1
     - ``28b8d71`` from a fresh clone; release run on ``0798f2d``
     - sign-off, ``SIGNOFF PASS`` with ``--release``
     - +22.4
     - 0
     - +4.1 (FF), +5.7 (SS)
     - 0
     - 0
     - 284.6 x 179.6
   * - trial-12, release 1.1
     - ``246e111`` from a fresh clone; release run on ``9e7456c``
     - sign-off, ``SIGNOFF PASS`` with ``--release``
     - +9.5
     - 0
     - +8.0 (FF), +18.7 (SS)
     - 0
     - 0
     - 284.6 x 179.6
   * - trial-13, release 1.2
     - ``6b47207`` from a fresh clone, with the trim of ``34b92e9``;
       release run on ``8bac256``
     - sign-off, ``SIGNOFF PASS`` with ``--release``
     - +6.2
     - 0
     - +7.8 (FF), +13.8 (SS)
     - 0
     - 0
     - 284.6 x 179.6

Records
-------

* Release 1.2 build: the parameter load mended in the RTL, the bench's
  ``load`` run, the ``aclk`` delay trim on the routed block, sign-off and
  release run (trial-13): ``trial13.rst``.

* Release 1.1 build: scan chains stitched by clock gate, the HB delay cells
  for hold repair, slew and hold targets after routing, the global route's
  hold margin measured, sign-off and release run (trial-12):
  ``trial12.rst``.

* Release 1.0.1 build, the tree stage's mirroring made repeatable, late and
  early timing models, sign-off and release run (trial-11):
  ``trial11.rst``.

* Hold cells of release 1.0 by the class of path they repair:
  ``hold_attribution.rst``.
* Release 1.0 build, the ECO's report path fixed, sign-off and release run
  (trial-10): ``trial10.rst``.

* First release attempt, clock leaves split in the tree stage, stopped in
  the ECO (trial-9): ``trial9.rst``.
* Closure on the frozen outline (trial-8): ``closure.rst``.
* Trial netlist: first synthesis, the ``ENGINES`` decision and placed timing
  (trial-1 to trial-3).
* First scan stitch, clock trees and global route (trial-4 and trial-5).
* RTL as the synthesis front end reads it: the mutant run's check of the
  unmutated RTL failed, and two units were rewritten.
* First detailed route: clock trees balanced across the two clocks, SRAM
  pins off the M4 tracks, and the first whole sign-off run (trial-6 and
  trial-7).
