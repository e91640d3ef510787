Trial-12: the release 1.1 build
===============================

Release 1.1 recovers the area and power that release 1.0 spent on hold
cells. Release 1.0 (trial-10) holds 9,053 hold cells and release 1.0.1
(trial-11) 9,054, 11% of the placed cells. The attribution of
``hold_attribution.rst`` put 70% of them on scan links between flops behind
different clock gates, so the first fix is in the scan stitch. The RTL
(``0e0d3e1``), the outline, the constraints and the limits are those of
release 1.0.

Causes and fixes
----------------

Every experiment started from trial-11's placement (``place.odb``
``454248ea``) or scan stitch (``stitch.odb`` ``844a8102``) and ran the tree
and global route stages at 4 threads, each in a folder of its own. The
release build at 8 threads then gave the last experiment's tree and global
route databases to the byte (``e102a15f``, ``3aa272eb``).

**Scan chains by clock gate.** The stitch cut the flops into 16 strips from
west to east and ran a serpentine over each, so a chain crossed from one
gate's flops to another's 4,252 times. The block has 43 clock domains
behind a gate or a port: ``clk`` ungated (6,491 flops), 8 loop gates of 541
or 552 flops, 16 even and odd beat gates of 256, 16 traceback walker gates
of 64, the output packer's gate (195) and ``aclk`` (376). The tree balances
these branches only coarsely, and before repair, hold at SS read -82.0 ps,
almost all of it on such links. The stitch now streams the flops gate by
gate (gates by mean x, each gate's flops by x, so that a gate larger than a
chain is cut into strips), cuts the stream into chains of 1,032 or 1,033
flops, and orders each chain's part of each gate by a serpentine of its
own. The ``aclk`` flops close chain 7, the chain whose last ``clk`` flop
lies nearest them (4.9 um), behind the lockup latch. The stitch report
counts the links between gates::

    chain  7  1033 flops  1 lockup    1 gate changes  clocks clk,aclk   ends at scan_out[7]
    total     16521 flops of 16521, 42 links between clock gates

A serpentine over a gate's flops spans that gate's whole area, which grew
the legalized HPWL at the stitch from 466,084 um to 505,134 um with the old
three-row band. Each part now takes the band height that makes its
serpentine shortest, sqrt(3 W H / N) rounded to three-row bands, which
brought it to 488,107 um (+4.7%).

**HB delay cells.** The ``*xp*`` dont-use pattern barred the kit's hold
delay cells. The tree and global route stages now free ``HB1xp67`` to
``HB4xp67`` in RVT for hold repair. Repair picks ``HB4xp67`` every time:
it gives about twice the delay of ``BUFx2`` for 1.4 times its area
(0.102 um2 against 0.073 um2). Its drive is weak, and one hold cell on the
``aresetn`` sampling path, left by legalization at the far end of an
8.8 fF wire, missed setup at global route::

     1    8.8  210.6  231.4 1411.6 ^ hold10749/Y (HB4xp67_ASAP7_75t_R)
               210.8    4.9 1416.5 ^ u_candidate_buffer.u_group_control.aresetn_sample$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                              -5.9   slack (VIOLATED)

Global route therefore repairs setup a second time after the incremental
route of its hold repair, without buffer removal, so that the hold cells
stay. That took the worst setup at SS from -5.9 ps to +1.8 ps and left
hold and the hold cells as they were. A second setup repair before the
incremental route found no miss and changed nothing (the same database to
the byte).

**Hold margin at global route.** ``scripts/hold_margin.tcl`` (``make
hold-margin``) times trial-11's global route on its own estimates and the
same block after detailed routing on extracted parasitics, and compares
every hold endpoint. Global route read hold up to 22.4 ps (SS) and 25.4 ps
(FF) better than extraction. At FF, 16,079 endpoints lay under 30 ps at
global route, with a median loss of 0.8 ps, 1% of them losing 12.3 ps or
more, and the worst on the SRAM write data inputs of ``u_c0``::

    margin that covers the 99.9th percentile at SS and FF: 23 ps (route_hold_margin is 12 ps)

The loss comes mostly from the clock tree, which extraction makes faster
on some branches than on others: on the worst FF path the launch clock
arrived 44 ps earlier and the SRAM's clock 22 ps earlier, and the ``clk``
port net was estimated at 22 fF against 13.6 fF extracted. A smaller
margin is therefore not supported, and a larger one would add hold cells at
global route that the ECO does not need for most endpoints. The margin
stays at 12 ps, and the ECO repairs the tail. The script fails on a
missing parasitics file::

    FAIL hold_margin parasitics /var/cache/naryn_spo/x_margin/missing.spef are missing

**SRAM clock feed.** Not changed: the SRAM inputs took 463 of release 1.0's
hold cells, and after the fixes above 213 at the tree stage and global
route together.

At global route
---------------

Hold cells, their area in um2, and timing after repair, from ``cts.rpt``,
``groute.rpt`` and the attribution script on each database:

.. list-table::
   :header-rows: 1

   * - run
     - tree stage
     - global route
     - both (area)
     - setup SS
     - hold SS / FF
     - routing usage
   * - trial-11 (release 1.0.1)
     - 6,512
     - 2,387
     - 8,899 (648.7)
     - +1.0 ps
     - +8.7 / +4.4 ps
     - 12.62%
   * - HB cells only
     - 3,058
     - 1,196
     - 4,254 (434.2)
     - -6.5 ps
     - +17.1 / +3.2 ps
     - 12.57%
   * - chains by gate only (one band height)
     - 1,947
     - 933
     - 2,880 (210.0)
     - -1.7 ps
     - +22.3 / +4.8 ps
     - 13.43%
   * - chains by gate, band per part, HB cells
     - 1,076
     - 520
     - 1,596 (162.9)
     - -5.9 ps
     - +24.2 / +6.8 ps
     - 13.04%
   * - the same, setup repaired again (trial-12)
     - 1,076
     - 520
     - 1,596 (162.9)
     - +1.8 ps
     - +24.2 / +6.8 ps
     - 13.04%

Global route left no overflow in any run. By class, at the tree stage and
global route together:

.. list-table::
   :header-rows: 1

   * - class
     - trial-10 (release 1.0)
     - HB cells only
     - chains by gate only
     - trial-12
   * - scan shift, same gate or root
     - 277
     - 270
     - 323
     - 404
   * - scan shift, different gates
     - 6,253
     - 2,908
     - 8
     - 3
   * - SRAM inputs
     - 427
     - 215
     - 426
     - 213
   * - between ``clk`` and ``aclk``
     - 249
     - 140
     - 238
     - 141
   * - functional, one clock
     - 628
     - 424
     - 800
     - 535
   * - ports
     - 1,065
     - 297
     - 1,085
     - 300
   * - total
     - 8,899
     - 4,254
     - 2,880
     - 1,596

The scan links between gates are gone. The functional row grows with the
chains by gate alone. A likely reading, not traced cell by cell: release
1.0 counted 532 cells that lay on a scan link between gates and also on a
functional path in the scan class, and those functional paths still need
hold cells once the links don't.

Margins after routing
---------------------

Release 1.0's ECO repaired slews to the 320 ps limit and hold to 5 ps, and
counted an endpoint as met at 0 ps. Trial-10 ended with a worst slew of
319.5 ps and hold of +3.7 ps at FF. The ECO and the leakage recovery now
time slews against 304 ps (``set_max_transition`` on the design, 5% under
the limit), the ECO counts a hold endpoint under 5 ps as a miss and
repairs to 8 ps, and the recovery keeps 5 ps of hold at SS and FF instead
of 2 ps (``slew_target`` and ``hold_target`` in the flow settings). A
trial-11 check of the final database with the 304 ps target found 11
pins over it, the worst at 318.5 ps.

Trial-12
--------

``make signoff`` on ``246e111`` from a fresh clone with an empty build
folder, at 8 threads (12 for detailed routing and the ECO). The sign-off
run in ``make signoff`` failed only ``rebuilt``, since the clone held the
views of release 1.0.1, and every own check passed. The views and
``runs/signoff.csv`` of this build were committed (``9e7456c``) and the
release run, ``signoff run signoff/naryn_spo.toml --release`` in the
project's folder on this build with ``signoff/pending`` empty, read::

    SIGNOFF PASS naryn_spo: 30 passed; not applicable: frozen, antenna, levels, faults

with ``lock``, ``rebuilt`` and ``record`` passing, in about 17 minutes. The
record, README and notes of the next commit were being written and not yet
committed when it ran. The timing models agree with the block's derated
timing to 0.0 ps at every judged arc. The layout is
``runs/trial12_final.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - result md5
   * - synth, floorplan, scan, pdn
     - 39, 18, 11, 77
     - ``8a4ef661``, ``222a89d3``, ``fd40c107``, ``4e44ab75`` (all trial-11's)
   * - place, stitch
     - 319, 178
     - ``454248ea`` (trial-11's), ``cc9ed41c``
   * - cts, groute
     - 377, 445
     - ``e102a15f``, ``3aa272eb`` (both equal to the 4-thread experiment)
   * - droute (127,763 fill cells, 0 router markers)
     - 3,227
     - ``706dba2c``
   * - eco, recover, final
     - 5,612, 141, 224
     - ``96bb8fbe``, ``2fbe761f``, ``2fbe761f``
   * - gds, views
     - 20, 268
     - ``c3c93ab8``, ``ded2bfdb`` (the LEF, equal to release 1.0.1's)

The detailed route read 32,434, 4,399, 3,056, 102, 2 and 0 violations.
The ECO met in round 2, with 96 hold cells in all::

    r0   func  | ss    9.0     0.0   10.0      0.0    0 | tt  139.8     0.0    7.1      0.0    0 | ff  190.6     0.0   -4.8    -20.3   45 |   30    0
      round 1: +93 cells, 4 drivers resized
      round 1 rerouted 204 nets, 547 router markers
    r1   func  | ss    9.0     0.0    9.7      0.0    0 | tt  139.8     0.0   12.1      0.0    0 | ff  190.6     0.0    7.6      0.0    0 |    4    0
      round 2 rerouted 13 nets, 0 router markers
    r2   func  | ss    9.5     0.0    9.5      0.0    0 | tt  139.8     0.0   12.0      0.0    0 | ff  190.6     0.0    8.1      0.0    0 |    0    0

Round 1 took the ECO's DRT-1231 retry for the first time: the router
stopped on ``g_engine[6].u_engine.odd_beat[160]$_DFF_P_/SE`` without an
access point, 176 more nets lost their wires, and the second attempt
routed but stalled at 547 markers (Metal Spacing on M1 and M2, shorts on
M2 and M3) for 64 iterations. Round 2's route, started from that state
for 13 more nets, ended with none, so round 2 was handed on clean. The
stall cost about 40 minutes, and the ECO took 5,612 s against trial-11's
2,362 s. A stage that clears the wires around any marker left by the ECO
and routes them again was written while the ECO ran, and tried on
trial-11's ECO output, where it found no marker and only copied the
database. It was not needed here and is not in the flow.

Results against the earlier releases, from the sign-off run's
``report.json``, the own checks and the attribution script:

.. list-table::
   :header-rows: 1

   * - figure
     - trial-10 (1.0)
     - trial-11 (1.0.1)
     - trial-12 (1.1)
   * - hold cells in the final database
     - 9,053 (660.0 um2)
     - 9,054
     - 1,692 (169.9 um2)
   * - placed cells
     - 80,841
     - 80,842
     - 73,544
   * - cell area
     - 12,263 um2
     - 12,263 um2
     - 11,781 um2
   * - workload power at TT
     - 74.3 mW
     - 74.3 mW
     - 74.0 mW
   * - leakage at TT, standard cells after recovery
     - 11.9 uW
     - 12.4 uW
     - 11.7 uW
   * - setup at SS
     - +23.3 ps
     - +22.4 ps
     - +9.5 ps
   * - hold at SS / TT / FF
     - +4.9 / +7.6 / +3.7 ps
     - +5.7 / +7.9 / +4.1 ps
     - +18.7 / +17.3 / +8.0 ps
   * - worst signal slew at SS (limit 320 ps)
     - 319.5 ps
     - 318.5 ps
     - 303.2 ps
   * - clock pin slew at TT
     - 52.9 ps
     - 53.4 ps
     - 52.8 ps
   * - register skew at the ``clk`` ports (SS)
     - 46.0 ps
     - 46.0 ps
     - 38.3 ps
   * - IR drop, VDD / VSS
     - 1.32% / 1.10%
     - 1.32% / 1.10%
     - 1.32% / 1.10%
   * - Vt mix after recovery
     - RVT 97.2%, LVT 2.8%
     - RVT 96.4%, LVT 3.6%
     - RVT 96.4%, LVT 3.5%
   * - routed wire length
     - not recorded here
     - not recorded here
     - 586,693 um

The worst setup path at SS now runs from ``u_registers.commit_toggle`` to
``u_candidate_buffer.u_group_control.next_group[14]``. Its loss from
trial-11's +22.4 ps was not traced.

Hold cells by class in the final database, release 1.0 against 1.1:

.. list-table::
   :header-rows: 1

   * - class
     - trial-10 (1.0)
     - trial-12 (1.1)
   * - scan shift, same clock leaf
     - 0
     - 0
   * - scan shift, same gate or root
     - 278
     - 411
   * - scan shift, different gates
     - 6,341
     - 3
   * - SRAM inputs
     - 463
     - 265
   * - between ``clk`` and ``aclk``
     - 271
     - 141
   * - functional, one clock
     - 635
     - 570
   * - ports
     - 1,065
     - 302
   * - total
     - 9,053
     - 1,692

Of trial-12's 1,692 cells, 1,076 come from the tree stage, 520 from global
route and 96 from the ECO (52 of those at SRAM inputs). The tree and
global route cells are 1,595 ``HB4xp67`` and one ``BUFx4``, which the
second setup repair made of a hold cell; the ECO's are ``BUFx2``.

Not done
--------

* No stage after global route was run twice, and the build was not
  repeated on a second machine.
* The ECO's markers stall is not explained; the repair stage for it is
  not in the flow.
* The SRAM clock feed, the last candidate for hold cells, was not changed.
* The drop in setup at SS, to +9.5 ps, was not traced.
