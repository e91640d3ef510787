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
   * - ECO round 1
     - see the closing run
     - 
     - 
     - 
     - 131 hold buffers

Global route had no overflow (12.6% of the resources used). Detailed
routing took 6,890 s at 12 threads and left no marker.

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
5. Grid: the M7 pitch change. Its drop is measured by the closing
   sign-off run.
6. CI time: CI on a clean clone of ``7092aa4``.

Not yet run at this record: the closing whole sign-off run of trial-8, and
with it the IR figure of the new grid.
