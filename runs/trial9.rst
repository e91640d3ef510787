Trial-9: first release attempt, stopped in the ECO
==================================================

Trial-9 was meant as the release 1.0 run: a fresh clone of commit
``c30b100`` with an empty build folder, ``make signoff`` once, then
``signoff run signoff/naryn_spo.toml --release`` on that build. It reached
the routed database and the ECO's first measurement, and stopped in the
ECO's first repair round on a router error. No sign-off run, views or
release came of it. The figures below are read from the run's reports
(``cts.rpt``, ``cts_clocks.rpt``, ``groute.rpt``, ``droute.rpt``,
``eco.rpt``, ``runtimes.log`` and the logs of the tree and ECO stages).

What changed since trial-8
--------------------------

The tree stage splits the clock leaves that reach too far (``c30b100``).
In the trial-8 closing run four clock pins of engine 5's loop clock stayed
at 63.8 ps against 60 ps at TT: one ``BUFx8`` leaf drove 20 registers from
38 to 114 um, and the wire, not the buffer, set their slew (see the closure
record, section Clock pin slew). The tree builder's 50 um cluster diameter
did not hold for such leaves behind the engines' clock gates. The tree
stage now cuts every leaf whose farthest register lies more than 35 um
(Manhattan) from its buffer in two across its longer side, gives each half
a buffer of the leaf's cell at its centre on the leaf's input net, and
repeats for up to four passes, before timing and hold repair see the tree.
The abstract and the Liberty models now open with a comment naming their
generator.

Stage times
-----------

At 8 threads, 12 for detailed routing, from ``runtimes.log``:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synth, floorplan, scan, pdn
     - 78, 37, 23, 128
   * - place, stitch
     - 500, 220
   * - cts
     - 638
   * - groute
     - 1,738
   * - droute
     - 6,884
   * - eco
     - stopped after 35 minutes (state 0, with extraction and hold
       repair, and the first 14 minutes of round 1's detailed route)

Clock trees
-----------

The split pass, from the tree stage's log::

    split leaf clknet_leaf_26_g_engine\[5\].u_engine.loop_clk (BUFx8_ASAP7_75t_R, 10 registers,
      reach 45.8 um): 5 to clkbuf_split_43, reach 34.0 and 1.7 um
    clock leaves: 987, 65 split in 4 passes, farthest register 34.8 um from its buffer

The pass cut 40 of the tree builder's 922 leaves: 33 behind the engines'
clock gates (15 loop, 13 odd beat and 5 even beat clock leaves) and 7 on
the main clock's register tree (``clk_regs``, up to 48.7 um). The other 25
cuts fell on halves again, where one register lay apart from the others,
down to leaves of two or three registers. Placing a half's buffer at its centre can leave an outlying
register further from it than before the cut (one half went from 36.5 to
44.4 um), and the further passes took those under 35 um; a cut that keeps
outliers with their nearest group would need fewer buffers.

``cts.rpt`` and ``cts_clocks.rpt``::

    clock buffers      1391
    leaf splits        65 (reach over 35.0 um)
    hold repair cells  6512
                       setup WNS   setup TNS    hold WNS    hold TNS (ps)
    ss after repair         -0.2        -0.2         9.6         0.0
    ff after repair        164.9         0.0        -0.4        -0.4
    clk  ss  sinks 16146  insertion min  463.7 mean  515.9 max  585.3 ps  spread 121.6 ps
    aclk ss  sinks   376  insertion min  509.4 mean  512.5 max  515.3 ps  spread   5.9 ps
    clk to aclk at ss  146 launch flops mean 523.4 ps, 145 capture flops mean 513.6 ps, clk minus aclk 9.8 ps
    aclk to clk at ss  10 launch flops mean 512.1 ps, 204 capture flops mean 526.5 ps, aclk minus clk 14.5 ps

The ``aclk`` delay chain settled at nine ``BUFx4``, as in trial-8, and the
crossings stay within 15 ps of each other on placement estimates.

Global and detailed route
-------------------------

``groute.rpt``: no overflow on any layer (12.6% of the routing resources
used after the incremental route), and::

    hold repair cells  2387
                       setup WNS   setup TNS    hold WNS    hold TNS (ps)
    ss after repair          1.0         0.0         8.7         0.0
    ff after repair        159.8         0.0         4.4         0.0

Trial-8 read +4.6 ps of setup at SS here. Detailed routing ended with no
router marker (``droute.rpt``), in 115 minutes with a peak of 36.6 GB.

.. image:: trial9_groute.png

The congestion map at global route: the SRAM row along the north edge and
the logic below it, with the densest routing under the macros' pin edges.

ECO round 0
-----------

The ECO's first measurement, on the detailed route extracted (``eco.rpt``,
times in ps; the last two columns are slew or capacitance pins over their
limits and clock pins over 55 ps at TT)::

    r0   func  | ss   13.2  0.0   1.0  0.0   0 | tt 104.7  0.0   1.2  0.0  0 | ff 159.7  0.0  -6.2  -46.8  23 |  5  0
    r0   shift | ss      -    -   1.0  0.0   0 | tt     -    -   1.2  0.0  0 | ff     -    -  -6.2  -46.8  23

No clock pin is over 55 ps at TT, against 13 at the same point of trial-8,
before any ECO resizing: the leaf split removed the cause of the clock pin
slew miss as far as this measurement goes. The split has not been through
a sign-off run. Hold at FF missed by 6.2 ps on 23 endpoints (the worst at
an SRAM data input, ``u_candidate_buffer.u_c0.u_macro/wd_in[98]``), against
33 endpoints and -5.9 ps in trial-8. The round's hold repair added 125
buffers and reached +5.0 ps on its estimates.

The stop
--------

Round 1's detailed route stopped after 14 minutes::

    [ERROR DRT-1231] Pin g_engine\[6\].u_engine.odd_beat\[113\]$_DFF_P_/D does not have access point
    detailed route attempt 1 stopped on a pin without access, 0 more nets cleared: DRT-1231

The ECO's retry looked for the pin in the caught error message, but that
message is the bare code (``DRT-1231``), so it found no pin, cleared
nothing and stopped the stage as its rule says. The retry had never been
exercised before. Commit ``a7c5b4b`` runs the route under ``tee``, reads
the pins from that copy (``tee`` was checked to capture the error line in
an OpenROAD session, where the session's log was not yet written), and
clears the wires of the signal nets of the pin's cell and of every cell
within 2 um of it (181 nets for this register on trial-9's routed
database) before routing again.

The run was restarted from the ECO with ``a7c5b4b`` at 02:18 UTC, after
the session's last landing point had been set. Its outcome is not
recorded here. Whether clearing the neighbours' wires lets the router find
an access point for that pin has not been seen.

Not done
--------

* No whole sign-off run on trial-9, so the clock pin rows stay in
  ``signoff/pending`` with trial-8's figure.
* No leakage recovery, final database, GDS or views, so no LEF or Liberty
  is committed and there is no ``[[rebuilt]]`` entry yet.
* Release 1.0 is not declared.
