Trial-10: the release 1.0 build
===============================

Trial-10 is ``make signoff`` once from a fresh clone with an empty build
folder, at 8 threads (12 for detailed routing and the ECO), and then the
sign-off command's release run on that build. It ran twice from the ECO
on: the first pass, on commit ``4c24ee4``, brought out a fault in the ECO's
router report, and the second, on ``f18570b``, reran the ECO and every
stage after it with the fault fixed. The figures below are read from the
run's reports (``cts.rpt``, ``groute.rpt``, ``droute.rpt``, ``eco.rpt``,
``recover.rpt``, ``final.rpt``, ``runtimes.log``), the sign-off command's
``report.json`` and output, and the own checks' output.

What changed since trial-9
--------------------------

* ``a7c5b4b``: the ECO's retry on a pin without access (DRT-1231) reads the
  pin from the router's own output and clears the wires of its cell and
  its neighbours (trial-9 stopped there).
* ``4c24ee4``: the ECO goes on while the misses of one class fall (timing
  endpoints, signal pins or clock pins), not only while their sum falls,
  up to its three rounds. Trial-8's ECO stopped after a round that took
  four clock pins under their limit and broke hold on ten shift endpoints.
* ``ed44d88``: the ECO's detailed route wrote its marker report to a file
  named ``$stem.drc.rpt`` in the working folder, since OpenROAD's ``tee``
  runs a braced command without substitution, and the round then counted
  0 markers from a report that it never found. Seen in the first pass: the
  stray file lay empty in the clone's root. The command is now built as a
  list, and a missing report stops the stage.
* ``f18570b``: the LEF abstract and the SS and FF Liberty models are
  committed under ``views/`` and listed under ``[[rebuilt]]``, and the two
  clock pin rows leave ``signoff/pending``.

Stage times
-----------

From ``runtimes.log``. This session's machine ran about 1.8 times as fast
as trial-9's (synthesis 35 s against 78 s). Its tree and global route
gave the figures that the trial-9 record quotes from ``cts.rpt`` and
``groute.rpt``, to the last digit, but its detailed route differed: the ECO's first measurement reads
+23.3 ps of setup at SS here against +13.2 in trial-9. On one machine, at
the pinned thread counts, the ECO's second pass began from the same routed
database and measured its round 0 exactly as the first did.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synth, floorplan, scan, pdn
     - 35, 17, 13, 73
   * - place, stitch, cts
     - 271, 131, 350
   * - groute, droute
     - 952, 3,616
   * - eco (first pass)
     - 2,592
   * - recover, final, gds, views (first pass)
     - 149, 225, 21, 182
   * - sign-off command, own checks (first pass)
     - 845, about 300
   * - second pass: eco, then the sign-off command and own checks
     - 2,458, then 1,214 (3,672 for the whole ``make signoff``)
   * - release run of the sign-off command
     - 763

The whole first pass took 9,891 s (2 h 45 min) from an empty build folder
to the end of the own checks.

Clock tree and routing
----------------------

As in trial-9: 987 clock leaves, 65 split in four passes with the farthest
register 34.8 um from its buffer, 1,391 clock buffers and 6,512 hold cells
after the tree; no global-route overflow, +1.0 ps setup at SS and +4.4 ps
hold at FF after repair at global route. Detailed routing ended with no
router marker, in 60 minutes with a peak of 37.3 GB (``droute.log``).

ECO
---

``eco.rpt`` (times in ps; the last two columns are slew or capacitance
pins over their limits and clock pins over 55 ps at TT)::

    r0   func  | ss   23.3  0.0   1.4  0.0   0 | tt 125.2  0.0   0.3  0.0  0 | ff 178.1  0.0  -7.2  -64.0  28 |  25  0
    r0   shift | ss      -    -   1.4  0.0   0 | tt     -    -   0.3  0.0  0 | ff     -    -  -7.2  -64.0  28
      round 1 resized u_candidate_buffer.read_odd\[69\]$_DFFE_PP_: SDFHx1_ASAP7_75t_R to SDFHx2_ASAP7_75t_R
      round 1 resized place6598: BUFx5_ASAP7_75t_R to BUFx8_ASAP7_75t_R
      round 1 split net6598: 1 of 33 loads to buffer eco_split_1_1 (BUFx8_ASAP7_75t_R), driver 171.2 ps, worst load 367.4 ps
      round 1: +155 cells, 2 drivers resized
      round 1 rerouted 314 nets, 0 router markers
    r1   func  | ss   23.3  0.0   5.5  0.0   0 | tt 125.2  0.0   8.1  0.0  0 | ff 178.1  0.0   3.8  0.0  0 |   0  0
    r1   shift | ss      -    -   5.5  0.0   0 | tt     -    -   8.1  0.0  0 | ff     -    -   3.8  0.0  0
    met in round 1

No clock pin was over 55 ps at TT before the ECO, so the tree stage's leaf
split alone cleared the clock pin slew class. The round's hold repair put
154 buffers on 150 endpoints (with its 5 ps margin), and the route of its
314 changed nets passed with no pin without access. In the first pass the
round's "0 router markers" was read from a missing file (see ``ed44d88``
above); the sign-off run's routing and DRC checks found none.

Leakage recovery
----------------

``recover.rpt``::

    swapped to RVT                                 46967
    undone twice, kept LVT                         1331
                       setup WNS   setup TNS    hold WNS    hold TNS (ps)
    ss before               23.3         0.0         5.5         0.0
    ss after                23.3         0.0         4.9         0.0
    ff before              178.1         0.0         3.8         0.0
    ff after               178.1         0.0         3.7         0.0
    RVT          31573    39.1%      78540    97.2%
    LVT          49263    60.9%       2296     2.8%
    SLVT             5     0.0%          5     0.0%

First pass: sign-off on ``4c24ee4``
-----------------------------------

From the clone, so the lock check had no locked copy to compare (N/A)::

    FAIL  clocks       16 of 18 items passed, 645 s
            fail pending/slew/func/TT: nothing fails under the pending row naryn_spo:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row naryn_spo:clocks:slew/shift/TT: remove the row
    SIGNOFF FAIL naryn_spo (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The clock pin slew item itself read 52.9 ps at
the worst of 16,522 pins against 60 ps at TT
(``g_engine[7].u_engine.u_branch_metric.field_held[23]$_DFF_P_/CLK``). The
only failures were the two pending rows of trial-8, under which nothing
failed any more; ``f18570b`` removes them. All own checks passed on that
database.

Second pass: ``f18570b``
------------------------

The clone was brought to ``f18570b`` and ``make signoff`` run again in the
same build folder. Only the ECO's inputs had changed (``eco inputs
changed``). It took 2,458 s, measured round 0 and round 1 with the same
figures as the first pass, and this time wrote its marker report under
its own name (``eco.drc.rpt``, empty: no marker). Its database equalled
the first pass's to the byte (the same md5 sum for ``eco.odb``), so the
recovery, final database, GDS and views, whose inputs are compared by
content, were not run again. The sign-off command's run::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 184 s
    PASS  slack        36 of 36 items passed, 188 s
    PASS  clocks       16 of 16 items passed, 615 s
    PASS  drc          3 of 3 items passed, 700 s
    PASS  ir           2 of 2 items passed, 830 s
    SIGNOFF PASS naryn_spo: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock is not applicable in the clone, which has no locked copy beside
it; the release run below compares it. ``runs/signoff.csv`` is this run's
``--record`` (``e2e3cab``).

Figures of the sign-off run, from ``report.json``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS / TT / FF
     - +23.3 / +125.2 / +178.1 ps
   * - hold WNS, func and shift, SS / TT / FF
     - +4.9 / +7.6 / +3.7 ps
   * - worst signal slew, SS
     - 319.5 ps at ``place6178/A`` against 320 ps
   * - worst clock pin slew, TT
     - 52.9 ps against 60 ps, 0 of 16,522 pins over
   * - register skew at the ``clk`` ports, SS
     - 46.0 ps against 50.2 ps
   * - static IR drop, VDD / VSS
     - 1.32% (9.23 mV) / 1.10% (7.68 mV), at the SRAM
       ``u_output_packer.u_d0.u_macro``
   * - workload power at TT
     - 74.3 mW (41.1 mW in the SRAMs, 8.4 mW in the clock network)
   * - cells
     - 65,997 at synthesis, 80,841 placed, 56.7% utilization
   * - wire
     - 567,474 um, 853,073 vias, no router marker, no DRC violation

The worst signal slew stands 0.5 ps under its limit. It passes, but a
change that loads ``place6178`` any further will break it.

Own checks
----------

On the same database, from ``make signoff``::

    PASS scan flush: 16 of 16 chains shift their pattern
    PASS reset sim: every control output known and at its reset value
    PASS vt_mix SLVT 0.0% (at most 28%), RVT 97.2% (at least 30%), LVT 2.8%
    PASS leakage 1043.111 uW at TT, standard cells 11.911 uW, SRAM macros 1031.200 uW
    PASS utilization core 1.600 to 1, starting 53.8%, final 56.7%
    PASS clock_report insertion and skew reported, crossing difference within 30.0 ps
    PASS check_lef 1483 reserved M7 tracks free, supply pins VDD and VSS on M7, every signal pin on an edge

Leakage before the recovery, by the same script on ``eco.odb``
(``make leakage OWN_ODB=build/naryn_spo/eco.odb``)::

    PASS leakage 1073.354 uW at TT, standard cells 42.154 uW, SRAM macros 1031.200 uW

The clock report (extracted, ``final.spef``)::

    clk  ss  16146 sinks  insertion min  406.9 mean  460.8 max  522.1 ps  skew 115.2 ps
    clk  ff  16146 sinks  insertion min  211.8 mean  246.0 max  288.8 ps  skew  76.9 ps
    aclk ss    376 sinks  insertion min  468.3 mean  471.2 max  474.8 ps  skew   6.4 ps
    aclk ff    376 sinks  insertion min  248.4 mean  251.0 max  253.7 ps  skew   5.2 ps
    crossing ss  clk  350 registers mean  456.8 ps, aclk  219 registers mean  471.4 ps, clk minus aclk  -14.6 ps
    crossing ff  clk  350 registers mean  246.7 ps, aclk  219 registers mean  251.0 ps, clk minus aclk   -4.4 ps

.. image:: trial10_final.png

The final layout: the eight SRAMs along the north edge, the engines below
them, signal pins on the west, east and south edges.

Release run
-----------

On ``e2e3cab`` (``f18570b`` with this build's ``runs/signoff.csv``), in the
project's own folder with ``build`` linked to the trial-10 build, ``signoff
run signoff/naryn_spo.toml --release --out build/signoff/release`` took
763 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PASS naryn_spo: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` was empty, and the release bars leave nothing open.
This build is release 1.0.

Before and after, by class
--------------------------

Before is the ECO's round 0 on the extracted detailed route (trial-8's
closing run for the clock pins and IR, which trial-10's tree stage
changed); after is the trial-10 sign-off run.

.. list-table::
   :header-rows: 1

   * - class
     - before
     - after
     - fix and cells
   * - hold, FF, both modes
     - 28 endpoints, WNS -7.2 ps, TNS -64.0 ps
     - 0 endpoints, WNS +3.7 ps
     - ECO round 1's hold repair on extracted parasitics: 154 buffers
   * - signal slew and capacitance
     - 25 pins over
     - 0 pins, worst 319.5 ps against 320 ps
     - ECO round 1: 2 drivers resized, 1 far load split off; with the hold
       buffers, +155 cells (80,694 to 80,849 without fill and taps)
   * - clock pin slew, TT
     - 4 pins at 63.8 ps (trial-8 sign-off run)
     - 0 pins, worst 52.9 ps
     - tree stage's leaf split, 65 buffers
   * - setup, SS
     - WNS +23.3 ps
     - WNS +23.3 ps
     - none needed
   * - static IR, VDD
     - 1.32% (trial-8 sign-off run)
     - 1.32%
     - none: the grid is trial-8's

After the release: the detailed route's marker report
-----------------------------------------------------

``flow/droute.tcl`` counted 0 markers when its report was missing, as the
ECO did before ``ed44d88``. It now deletes the report before the route and
stops when the router has written none. The changed stage was run alone,
at 12 threads, on this build's ``groute.odb`` in a folder of its own: it
took 3,006 s, wrote an empty report (``router markers 0``), and its
``droute.odb`` has the same md5 sum as the release build's. The ECO and
the stages after it were not run on it.

The review findings of the closure issue
----------------------------------------

1. Fixed outline: the floorplan check and the sign-off run's die and core
   (``die_area_um2`` 51,106 um2, within its goal), on this build.
2. Flow timing agreeing with sign-off: the ECO's round 1 and the recovery
   read setup +23.3 ps and hold +4.9 / +3.7 ps at SS / FF, the sign-off run
   the same figures.
3. Signal slew on the routed database: the ECO's round 0 found 25 slew or
   capacitance pins, round 1 none, and the sign-off run none (worst 319.5
   ps against 320 ps).
4. Clock pin slew: none over 55 ps at TT before the ECO, 52.9 ps at the
   worst in the sign-off run, after the tree stage's leaf split.
5. Grid: 1.32% on VDD and 1.10% on VSS in the sign-off run.
6. CI time: ``.ci/run`` on a clean clone of ``cf25d5d`` with an empty HOME
   passed in 525 s on this machine, with a detailed route running beside it
   at 12 threads. No check was dropped.
