Closure on the frozen outline (trial-8)
=======================================

Trial-8 rebuilds the block from synthesis on the frozen outline, with the
denser M7 supply wires, the route-stage repair margins, and the two new
stages on the routed database: the timing ECO (``flow/eco.tcl``) and the
leakage recovery (``flow/recover.tcl``). It started from commit ``c88d787``
for the stages up to detailed routing. The closing run made the ECO and
everything after it at commit ``2552351``.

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

ECO rounds
----------

The ECO runs each round in an OpenROAD session of its own. State *k* reads
round *k*'s database and parasitics, times it and, while misses remain,
repairs it into round *k* + 1, routes and extracts it. It stops when the
misses do not fall, and hands on the round with the fewest. An earlier run
made its second round in the session of the first and stopped there::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_094611_/Y'
    and net '_042195_' at grid (241395, 42465): found route to 1 pins, expected 2

because the incremental global route that round 1 left in the session no
longer matched the routed nets. A fresh session estimates new nets as
round 1 does.

That earlier round 1 left four clock pins at 63 to 66 ps at TT and one
signal pin at 334 ps at SS, and both sat behind long wires rather than weak
drivers::

    clkbuf_leaf_27_g_engine[5].u_engine.loop_clk/Y ^ 32.75:35.71    (BUFx10, TT)
    g_engine[5].u_engine.u_branch_metric.field_held[0]$_DFF_P_/CLK ^ 61.27:65.70
    place6598/Y ^ 125.79:141.60                                      (BUFx6f, SS)
    place6597/A ^ 297.55:333.99

The leaf buffer stands at x = 59.6 um, and its 20 registers spread from 38
to 114 um, with the four failing ones 50 um east of it. ``place6598`` drives
33 loads, one of them 95 um away. The ECO now resizes drivers in steps, timed
again with the extracted parasitics after each, and treats a net whose wire
adds more than a fifth of its worst load's slew as wire-bound. After hold
repair, the far loads of such a net (further from the driver than half the
farthest) get a new buffer of the driver's cell. On a clock net it is a
copy of the leaf buffer on the same input net, at the centre of the far
registers. On a signal net it is a buffer half-way to the far loads.

The closing run, from trial-8's detailed route:

.. list-table::
   :header-rows: 1

   * - state
     - setup WNS at SS (ps)
     - hold WNS SS / TT / FF (ps)
     - hold endpoints SS / TT / FF
     - slew pins, clock pins over 55 ps
     - cells added
   * - global route, estimates
     - +4.6
     - +16.3 / - / +5.9
     - 0 / - / 0
     - -
     - 2,223 hold cells
   * - round 0, detailed route extracted
     - +13.7
     - -3.1 / -3.0 / -5.9
     - 3 / 10 / 33
     - 13, 13
     - -
   * - round 1
     - +13.7
     - +7.6 / +7.8 / +4.0
     - 0 / 0 / 0
     - 0, 4
     - +132 (131 hold buffers, one split buffer), 4 drivers resized
   * - round 2
     - +13.8
     - +0.5 / -3.8 / -9.2
     - 0 / 2 / 3
     - 0, 0
     - +3 (a copy of the leaf buffer, two hold buffers)

Hold was the same in both modes in every round. Round 1 resized the leaf
buffers of engines 4 and 5 (``BUFx8`` to ``BUFx10`` and to ``BUFx12``), the
placement buffer ``place6598`` (``BUFx5`` to ``BUFx6f``) and one scan flop
(``SDFHx1`` to ``SDFHx2``), and split off ``place6597``. Its route of 274
nets ended with no router marker. The engine 5 leaf was not wire-bound at
``BUFx8`` by the rule above (the driver's own slew is larger there) and was
resized to ``BUFx12`` instead, which left its four far registers over 55 ps.
Round 2 then split them off::

    round 2 split clknet_leaf_27_g_engine[5].u_engine.loop_clk: 4 of 20 loads
      to copy eco_split_2_1 (BUFx12_ASAP7_75t_R), driver 49.0 ps, worst load 73.9 ps
    stopped after state 2 (stopped, no fewer misses than the 4 before):
      round 1 handed on with 4 misses left

This took every clock pin under 55 ps but broke hold on five endpoints in each mode (two
at TT, three at FF), so the stage handed round 1 on. The copy sits among
the far registers, so their clock lost most of the 50 um of wire, and at FF
it now reaches them at 208.7 ps. Their scan shift paths into the engine's
odd beat buffer, which is clocked 264.7 ps late through its own gate, lost
the margin that they had::

    Startpoint: g_engine[5].u_engine.u_branch_metric.field_held[13]$_DFF_P_
    Endpoint: g_engine[5].u_engine.odd_beat[236]$_DFF_P_ (SI)
      208.13 ^ eco_split_2_1/Y (BUFx12_ASAP7_75t_R)
      -9.16   slack (VIOLATED)                                  (FF, hold)

Hold repair ran before the split, as the ECO intends, and so could not see
this. The repair that the design needs is a third round that times the
split on its extracted parasitics and buffers those shift paths, but the
stop rule counts misses over all classes, and ten hold endpoints (five a
mode) are more than four clock pins. That rule, and a copy placed so that
the moved registers keep their insertion delay, are the next changes.

Each round's route took about 65 minutes at 12 threads (iterations 0 and 1
over the whole block, although only 274 and 7 nets changed), and each state
about 15 minutes of reading, extraction and timing.

Closing sign-off run
--------------------

After the ECO (round 1 handed on), the leakage recovery swapped 46,056 LVT
cells to RVT and kept setup at SS::

    ss before   13.7 setup WNS   7.6 hold WNS
    ss after    13.7             8.8
    ff after   176.3             3.6
    RVT  31432 38.9%  ->  77488 96.0%      LVT  49265 61.0%  ->  3209 4.0%

The whole sign-off run on the final database (commit ``2552351``, both
modes, run by ``make signoff``)::

    FAIL  electrical   13 of 15 items passed
            fail pending/slew/func/SS: nothing fails under the pending row ...: remove the row
    FAIL  slack        36 of 42 items passed
            fail pending/hold/func/FF: nothing fails under the pending row ...: remove the row
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 63.763 ps (at most 60), g_engine[5].u_engine.u_branch_metric.
            field_held[0]$_DFF_P_/CLK; 4 of 16522 pins over
    SIGNOFF FAIL naryn_spo (not signed off): 25 passed; failed: slack, electrical; open: clocks

Hold and signal slew now pass in both modes at every corner, and the two
checks failed only on the trial-7 pending rows, which are removed. The run
was not repeated with the new pending list, so no run has yet shown the
verdict that it gives (``SIGNOFF OPEN`` is expected, on the clock pins). The
sign-off figures equal the ECO's and the recovery's own timing to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - trial-7 sign-off run
     - trial-8 closing run
   * - setup WNS at SS
     - +16.5 ps
     - +13.7 ps
   * - hold WNS SS / TT / FF
     - -4.7 / -6.5 / -10.8 ps
     - +8.8 / +7.6 / +3.6 ps
   * - hold endpoints over, TNS at FF
     - 9 / 23 / 195, -630.7 ps
     - 0, 0
   * - signal pins over their slew limit
     - 21 (worst 362 ps at SS)
     - 0
   * - clock pins over 60 ps at TT
     - 6 (65.1 ps)
     - 4 (63.8 ps)
   * - cells placed
     - 78,618
     - 80,701 (2,223 hold cells at global route, 132 in the ECO)
   * - IR drop VDD, workload power
     - 1.99%, 74.5 mW
     - 1.32% (9.2 mV), 74.1 mW
   * - RVT share, standard-cell leakage at TT
     - 37.4%, 42.0 uW
     - 96.0%, 12.6 uW (42.1 uW before recovery)
   * - DRC, LVS, router markers
     - clean, 0
     - clean, 0

.. image:: closure_final.png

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
   the closing run, whose hold and setup figures equal the recovery's own.
3. Slew on the routed database: the ECO's driver resizing and the split of
   ``place6597``, passed in the closing run.
4. Clock pin slew: the ECO's leaf buffer resizing and split. Still 4 pins
   over in the closing run, open in the sign-off pending list.
5. Grid: the M7 pitch change, measured at 1.32% on VDD and 1.10% on VSS on
   trial-8 before the ECO (above).
6. CI time: CI on a clean clone of ``7092aa4`` passed in 1,189 s (19.8
   minutes) while the ECO ran beside it at 12 threads, against 875 s on an
   idle machine for ``cb165a8``. No check was dropped.

