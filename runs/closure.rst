Closure on the frozen outline (trial-8)
=======================================

Trial-8 rebuilds the block from synthesis on the frozen outline, with the
denser M7 supply wires, the route-stage repair margins, and the two new
stages on the routed database: the timing ECO (``flow/eco.tcl``) and the
leakage recovery (``flow/recover.tcl``). It started from commit ``c88d787``
for the stages up to detailed routing, and ``7092aa4`` for the rest.

Before: trial-7 sign-off run
----------------------------

The whole sign-off run of trial-7 (commit ``a3404fa``) missed three
classes::

    hold/func/SS   -0.00466 ns (at least 0), ... field_held[23]$_DFF_P_/QN to
                   g_engine[4].u_engine.odd_beat[183]$_DFF_P_/SI; 9 of 34572 endpoints miss
    slew/func/SS   21 pins over; worst place8098/A 0.3616 ns (at most 0.32)
    slew/func/TT   65.071 ps (at most 60), g_engine[4].u_engine.u_branch_metric.
                   field_held[8]$_DFF_P_/CLK; 6 of 16522 pins over

Hold was -10.8 ps at FF on 195 endpoints (TNS -630.7 ps) and -6.5 ps at TT.
Static IR on VDD was 1.99% against 2%.

Causes
------

Hold
    Global route repaired hold with a 5 ps margin on its own wire
    estimates. Legalization, the incremental route and extraction then took
    up to 11 ps. The misses are scan shift paths, a flop's output straight
    into the next flop's scan input, and the ``clk`` to ``aclk`` counter
    copies, which carry 23 ps of hold uncertainty.

Signal slew
    The 21 pins hang on four nets whose drivers (three placement buffers and
    one scan flop) were sized on global-route estimates. A ``repair_design``
    on the extracted block finds the four nets but counts them as repaired
    without a change, because it times them again with its own wire
    estimates, which fall short of the extracted load.

Clock pin slew
    Two leaf buffers of the engines' loop clock trees (``BUFx8``) drive
    clusters whose wires the tree stage underestimated.

IR drop
    The drop map of the trial-7 IR run put the loss in the 32 nm M7 supply
    wires between the feed points: each carried a strip of 5.4 um for up
    to 10.8 um at 12.5 ohm/um. The sparse corners dropped 0.6 to 1 mV and
    the dense logic 7 to 8 mV, and the peak of 13.9 mV was at the decision
    SRAMs at the east end. The rails, vias and feed points were not the
    limit.

Fixes
-----

* The outline is fixed in the flow settings (finding 1). The floorplan
  stops when a netlist needs more than 60% of the core, and the floorplan
  check holds the die and core to the settings and is seen to fail on a
  wrong outline (``make own-checks-bad``).
* The supply wires stand every 42 M7 tracks instead of 84 (finding 5).
* Global route repairs slew and capacitance with a 15% margin and hold with
  12 ps (findings 2 and 3). Trial-8 then inserted 2,223 hold cells there,
  against 294 in trial-7.
* The ECO stage (findings 2, 3 and 4) extracts the routed block and times it
  at SS, TT and FF in each mode, with each mode's own constraints read after
  the parasitics. Its first timing of trial-7's routed database gave the
  sign-off figures: +16.5 ps setup at SS, hold -4.7, -6.5 and -10.8 ps at
  SS, TT and FF, TNS -631.0 ps at FF against sign-off's -630.7, and the
  same 21 slew pins. It resizes the drivers of clock pins over 55 ps at TT
  and of signal pins over their slew limit, repairs hold with RVT buffers to
  a 5 ps margin, legalizes only the new and resized cells, reroutes the
  changed nets, extracts again and repeats, stopping when the misses do not
  fall.
* Two faults were found on the way. A net that shares its name with an
  instance (the ``aclk`` delay chain) put that net's parasitics on the
  wrong object, and the flow's first ECO timing then read +23.8 ps setup and
  -17.1 ps hold, so the ECO renames such nets before extraction. And the
  kit's clock gate view leaves the registers behind a gate untimed when its
  test enable is held at 1, so the ECO reads a run-time copy of the flop
  views without that arc condition.

Trial-8 so far
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS SS / TT / FF (ps)
     - hold endpoints SS / TT / FF
     - slew pins, clock pins
     - cells added
   * - global route, estimates
     - +4.6
     - +16.3 / - / +5.9
     - 0 / - / 0
     - -
     - 2,223 hold cells
   * - detailed route, extracted (ECO round 0)
     - +13.7
     - -3.1 / -3.0 / -5.9
     - 3 / 10 / 33
     - 13, 13
     - -
   * - ECO round 1, extracted
     - +13.7
     - +7.6 / +7.8 / +4.5
     - 0 / 0 / 0
     - 1, 4
     - 131 hold buffers

Global route had no overflow (12.6% of the resources used). Detailed
routing took 6,890 s at 12 threads and left no marker.

Grid and IR on trial-8
----------------------

The sign-off command's design, bench, gatesim, power and IR checks were run
on a final database made from trial-8's detailed route alone (no ECO, no
recovery), with the 840 feed points a rail of the new grid::

    PASS  gatesim      22 of 22 items passed, 338 s
    PASS  power        4 of 4 items passed, 500 s
    VDD  Total power 7.46e-02 W  Worstcase IR drop 9.23e-03 V  Percentage drop 1.32 %
    VSS  Worstcase IR drop 7.68e-03 V  Percentage drop 1.10 %

.. list-table::
   :header-rows: 1

   * - run
     - M7 supply pitch
     - feed points a rail
     - workload power
     - IR VDD
     - IR VSS
   * - trial-7
     - 84 tracks (5.376 um)
     - 424
     - 74.5 mW
     - 1.99% (13.9 mV)
     - 1.68%
   * - trial-8, before the ECO
     - 42 tracks (2.688 um)
     - 840
     - 74.6 mW
     - 1.32% (9.2 mV)
     - 1.10% (7.7 mV)

The drop fell by a third, which leaves 0.68 point of margin on VDD for the
cells that closure adds. The figures are estimates, since the SRAMs' power is
what Liberty and the specification give. That run used a configuration that
differs from ``signoff/naryn_spo.toml`` only in its file paths.

Own checks on the same database: clock report (``clk`` mean insertion 460.1
ps at SS and 245.7 ps at FF, ``aclk`` 471.4 and 251.1, crossings 14.3 and 4.2
ps apart, limit 30 ps) and leakage at TT (1,073.3 uW, standard cells 42.1
uW, SRAMs 1,031.2 uW).

Findings of the review
----------------------

1. Fixed outline: the flow settings, the floorplan check on trial-8
   (``PASS die 284.634 x 179.550 um``, ``PASS core 280.314 x 175.230 um``)
   and its bad case.
2. Flow timing agreeing with sign-off, and hold repaired on it: the ECO's
   first timing of trial-7 against the trial-7 sign-off run (above), and
   the ECO rounds of trial-8.
3. Slew on the routed database: the ECO's driver resizing.
4. Clock pin slew: the ECO's leaf buffer resizing.
5. Grid: the M7 pitch change, measured at 1.32% on VDD and 1.10% on VSS on
   trial-8 before the ECO (above).
6. CI time: CI on a clean clone of ``7092aa4`` passed in 1,189 s (19.8
   minutes) while the ECO ran beside it at 12 threads, against 875 s on an
   idle machine for ``cb165a8``. No check was dropped.

The first ECO round of trial-8 crashed in detailed routing: its first pass
reported 2,576,915 markers, and the router then stopped with
``checkConnectivity break, net cand_data[178]`` and a segmentation fault.
Extraction inside the ECO session had dropped the router's patches from the
database in memory, so every net looked broken. The ECO now extracts each
saved round in a session of its own (commit ``fbb972c``), and the rerun's
route of the 131 hold buffers and the resized drivers went from 573 markers
to none.

After that round the ECO's own timing, with the parasitics extracted from
the rerouted block and each mode's constraints, met hold at every corner in
both modes and kept setup at SS::

    r1   func  | ss   13.7     0.0    7.6      0.0    0 | tt  123.1     0.0    7.8      0.0    0 | ff  176.3     0.0    4.5      0.0    0 |    1    4
    r1   shift | ss      -       -    7.6      0.0    0 | tt      -       -    7.8      0.0    0 | ff      -       -    4.5      0.0    0

The round resized four drivers (two loop-clock leaf buffers from ``BUFx8``
to ``BUFx10``, one placement buffer and one scan flop, ``SDFHx1`` to
``SDFHx2``). Its report line of cells added since the start reads -127,924,
because the count at the start includes the fill cells that the round
removes; the figure is wrong and the count needs to leave fill out.

One signal pin was still over its slew limit and four clock pins over the
ECO's own 55 ps target at TT (sign-off's limit is 60 ps), so the stage went
on to a second round. That round, the recovery stage and the closing whole
sign-off run had not finished when this record was written. The block is
not signed off.
