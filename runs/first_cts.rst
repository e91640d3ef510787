First scan stitch, clock trees and global route
===============================================

Runs trial-4 and trial-5 continued from the placed database of trial-3
(commit ``a1e6bcb``) through the new stages ``stitch``, ``cts`` and
``groute`` at 6 threads. The stitch stage was run with OpenROAD directly
and its stamp written by hand; ``cts`` and ``groute`` ran through make. A
run of all three from a clean checkout has not been made.

Scan chains
-----------

Sixteen chains of 1,031 or 1,032 flops (16,509 in all), each a serpentine
through one of sixteen strips from west to east. The 376 ``aclk`` flops
close chain 4 behind one ``DLLx1`` lockup latch on the clock of the last
``clk`` flop. The chain tails run to the south-east pins, and the longer
wires gave the core reset net a 649 ps slew until ``repair_design`` in the
stitch stage buffered it. The chains have not been flushed in simulation.

Clock trees
-----------

BUFx4 to BUFx12 RVT buffers with ``set_wire_rc -clock -layer M5``. Trial-4
left the SRAM clock pins on the tree builder's macro tree; trial-5 took them
off before the tree and gave each macro its own buffer afterwards.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS, min / mean / max (ps)
     - mean at FF (ps)
   * - ``clk`` (16,134 sinks)
     - 463 / 512 / 593
     - 268
   * - ``aclk`` (376 sinks)
     - 275 / 278 / 283
     - 141

At their crossing registers the ``clk`` mean is 242 ps later than the
``aclk`` mean at SS, and before repair the worst hold path (-205 ps) was an
``aclk`` to ``clk`` crossing.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - SS setup WNS / TNS (ps)
     - SS hold WNS / TNS (ps)
     - FF hold WNS / TNS (ps)
     - hold buffers
     - overflow
   * - trial-4
     - global route
     - -5.8 / -9.8
     - -5.6 / -17.2
     - -36.6 / -5,571
     - 7,793
     - 0
   * - trial-5
     - after the tree
     - +4.4 / 0
     - -4.3 / -16.3
     - -2.4 / -18.3
     - 6,290
     -
   * - trial-5
     - global route
     - -2.0 / -2.0
     - -6.0 / -18.5
     - -53.2 / -7,761
     - 6,290
     - 0

Global routing of trial-5 has no overflow on any layer (M2 23.6%, M3 18.9%,
M4 14.5%, M5 3.1%, M6 9.0%, M7 0.2% of the resources), 682 mm of wire.

.. image:: first_cts_groute.png

Diagnosis
---------

* The FF hold misses at global route are all at SRAM inputs. The SRAM
  clock pins stand up to 90 um above the logic, and C1's clock arrives at
  401 ps against 267 ps at its launch flops.
* The two trees are not balanced against each other, so the crossings
  need hold buffers.
* The clock gates sit on the tree builder's macro tree, about 300 ps ahead
  of their enable flops, and the ``clk`` spread at SS is 130 ps, more than
  the sign-off clock check allows at port registers (30 ps).
* ``scan_en`` drives 16,551 pins unbuffered, because case analysis keeps
  repair off it.
* The FF libraries miss some arcs of the SS cells (STA-1111), so the FF
  figures are less certain.

Next
----

Balance ``aclk`` to the ``clk`` mean at its root, feed each SRAM clock from
a tree level that allows for its pin wire, buffer ``scan_en`` as a tree,
give the core reset a register per unit, and repair hold at global route
with both corners loaded. Shift mode has not been timed.
