Naryn-SPO runs
==============

Each row is one run of the flow, at 8 threads. WNS, TNS and hold are at the
SS corner with ideal clocks, scan flops, 5% derate and 30 ps setup
uncertainty, after placement parasitics estimated from the placement.
Trial-4 and trial-5 are also timed at the FF corner and with the clock
trees built. DRC needs detailed routing, which no run has reached yet. The area is the
die.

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

Records
-------

* Trial netlist: first synthesis, the ``ENGINES`` decision and placed timing
  (trial-1 to trial-3).
* First scan stitch, clock trees and global route (trial-4 and trial-5).
* RTL as the synthesis front end reads it: the mutant run's check of the
  unmutated RTL failed, and two units were rewritten.
