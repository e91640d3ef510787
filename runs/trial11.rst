Trial-11: the release 1.0.1 build
=================================

Release 1.0.1 rebuilds release 1.0 with two changes. The flow mirrors cells
in a session of its own at the placement and tree stages, so that every
stage repeats to the byte, and the views stage writes a late and an early
timing model of each corner that agree with sign-off's derated timing of
the block. The RTL, the outline, the constraints and the limits are those
of release 1.0.

Why a clean build of release 1.0 failed on another machine
----------------------------------------------------------

A clean build of ``b38f82d`` on a second machine failed only the sign-off
run's ``rebuilt`` check: 580 entries of the FF model and 501 of the SS
model differed from the committed views. Its tree and global route gave
trial-10's figures to the last digit, but the detailed route differed from
its first iteration (31,621 violations against trial-10's 31,692), and
every figure after it moved a little.

The detailed route was tested first. Each test routed trial-10's global
route (``groute.odb``, md5 ``9f86d322``) at 12 threads, in a folder of its
own, through the first iteration only (``-droute_end_iter 0``, about 19
minutes a run), and compared the md5 sums of the written databases.

.. list-table::
   :header-rows: 1

   * - run
     - what differs
     - violations after iteration 0
     - ``droute.odb`` md5
   * - all
     - ``taskset -c 0-14`` (every CPU)
     - 31,692
     - ``bfe249f5``
   * - c12
     - ``taskset -c 0-11`` (12 CPUs, so OpenMP's default thread count is 12)
     - 31,692
     - ``bfe249f5``
   * - nofma
     - every CPU, ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``, so that
       the C library's maths functions take their baseline code
     - 31,692
     - ``bfe249f5``

So the router depends neither on the CPUs it sees nor on the FMA and AVX2
code of the maths library, and the first suspects (a part of the router
that takes its thread count from OpenMP's default, CPU-dependent maths) are
rejected. A third run with 12 threads on 6 CPUs, to change the threads'
timing, was stopped before its first iteration ended, once the cause below
had been found; it gave no result. Earlier, the whole stage run alone on
trial-10's global route had given a ``droute.odb`` equal to the release's
to the byte (``b38f82d``).

The cause lay upstream. The Makefile now notes the md5 sum of each stage's
result in ``results.md5``, and a fresh clone of ``fd983ef`` on this machine,
built to global route, matched trial-10 to the byte from synthesis to the
scan stitch, but not from the tree stage on (``cts.odb`` ``62550466``
against ``02f213a4``). The two tree logs differ in one line, after legal
placement with equal figures::

    [INFO DPL-0020] Mirrored 29461 instances      (trial-10)
    [INFO DPL-0020] Mirrored 29462 instances      (the clone)

Two more runs of the tree stage on trial-10's ``stitch.odb``, with the
database written after each step, were equal to the byte up to legal
placement and differed after ``optimize_mirroring``, though both mirrored
29,461 cells. The legalized database of one of them, mirrored in a fresh
session, gave the same result four times (29,460 cells, at 1 and at 8
threads). So ``optimize_mirroring`` depends on the state of the session
that built the tree and repaired the timing, not only on the database, and
a global route that reads the same figures can still hold a cell turned
the other way, which the detailed route then routes differently. The
figures of ``cts.rpt`` do not show it.

The fix
-------

The placement and tree stages now write their legalized database, mirror
it in a child session that reads it afresh (``flow/mirror.tcl``), and turn
the same cells by name, each keeping its corner (``28b8d71``, the
``mirror_cells`` procedure of ``flow/common.tcl``). The stage stops if a
listed cell is missing or would move. The Makefile notes each stage's md5
sum in ``results.md5``.

Each stage of the 1.0.1 build was then run a second time on the build's
own input, at the same 8 threads but on CPUs 0 to 7 only, while the build
itself ran on all 15:

.. list-table::
   :header-rows: 1

   * - stage
     - build (all CPUs)
     - second run (CPUs 0 to 7)
     - trial-10
   * - place
     - ``454248ea``
     - ``454248ea``
     - ``454248ea``
   * - cts
     - ``29166732``
     - ``29166732``
     - ``02f213a4``
   * - groute
     - ``a8f57df9``
     - ``a8f57df9``
     - ``9f86d322``

Before the fix, four runs of the tree stage on trial-10's ``stitch.odb``
(trial-10's, the clone's and the two step-by-step runs) gave four
different databases. After it, two runs on all 15 CPUs and on CPUs 7 to 14
gave ``29166732``, and so did the build, with 29,460 cells mirrored. The
placement stage mirrored the same 23,212 cells in its own session as in a
child one, so its database is trial-10's. The figures of ``cts.rpt`` and
``groute.rpt`` equal trial-10's to the last digit, though the databases
differ from the tree stage on.

The 1.0.1 build also routed exactly as the second machine's build of
``b38f82d`` did: its detailed route read 31,621, 4,209, 2,851, 98, 2, 2 and
0 violations and placed 128,121 fill cells, and its ECO's round 0 read the
same +22.3 ps of setup at SS, -5.5 ps of hold at FF on 30 endpoints and 5
slew pins. So that machine's tree stage had mirrored the cells as a fresh
session does, and trial-10's had not.

The detailed route itself was not rerun in full after the fix: at about
37 GB a run, two cannot go side by side on this machine, and a second full
run did not fit the session. Its repeats stand on the three first-iteration
runs above and on ``b38f82d``'s full run on trial-10's global route.

Trial-11
--------

``make signoff`` on ``28b8d71`` from a fresh clone with an empty build
folder, at 8 threads (12 for detailed routing and the ECO), with every own
check passing. The sign-off run in ``make signoff`` failed only
``rebuilt``, since the clone still held release 1.0's two models; the
views and ``runs/signoff.csv`` of this build were then committed
(``0798f2d``) and the release run, ``signoff run signoff/naryn_spo.toml --release`` in the project's folder on this build with ``signoff/pending`` empty, read::

    SIGNOFF PASS naryn_spo: 30 passed; not applicable: frozen, antenna, levels, faults

with ``lock``, ``rebuilt`` and ``record`` passing, in about 15 minutes.
The documents of the following commit were edited but not yet committed
when it ran. The layout is ``runs/trial11_final.png``. Continuous
integration (``.ci/run`` on a clean clone of ``1c2f457`` with an empty
HOME) passed in 557 s, beside the build's last stages.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - result md5
   * - synth, floorplan, scan, pdn
     - 42, 17, 12, 86
     - ``8a4ef661``, ``222a89d3``, ``fd40c107``, ``4e44ab75`` (all trial-10's)
   * - place, stitch
     - 374, 167
     - ``454248ea``, ``844a8102`` (trial-10's)
   * - cts, groute
     - 454, 1,151
     - ``29166732``, ``a8f57df9``
   * - droute (128,121 fill cells, 0 router markers)
     - 3,572
     - ``dd8539ba``
   * - eco, recover, final
     - 2,362, 126, 193
     - ``ec166e35``, ``8c04bbb1``, ``8c04bbb1``
   * - gds, views
     - 21, 270
     - ``d3ce29cc``, ``ded2bfdb`` (the LEF, equal to release 1.0's)

The second runs of the placement, tree and global route stages ran beside
the build, so its stage times are those of a shared machine.

The ECO met in round 1: 154 hold buffers, one flop resized and one net
split, +156 cells::

    r0   func  | ss   22.3     0.0    1.6      0.0    0 | tt  126.8     0.0    0.5      0.0    0 | ff  179.5     0.0   -5.5    -56.4   30 |    5    0
    r1   func  | ss   22.4     0.0    6.3      0.0    0 | tt  126.8     0.0    8.3      0.0    0 | ff  179.5     0.0    4.1      0.0    0 |    0    0

Results against trial-10, from the sign-off run's ``report.json`` and the
own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - trial-10 (1.0)
     - trial-11 (1.0.1)
   * - setup at SS
     - +23.3 ps
     - +22.4 ps
   * - hold at SS / TT / FF
     - +4.9 / +7.6 / +3.7 ps
     - +5.7 / +7.9 / +4.1 ps
   * - worst signal slew at SS (limit 320 ps)
     - 319.5 ps
     - 318.5 ps (``_090553_/A1``)
   * - clock pin slew at TT
     - 52.9 ps
     - 53.4 ps
   * - register skew at the ``clk`` ports
     - 46.0 ps
     - 46.0 ps
   * - IR drop, VDD / VSS
     - 1.32% / 1.10%
     - 1.32% / 1.10%
   * - workload power at TT
     - 74.3 mW
     - 74.3 mW
   * - placed cells, cell area
     - 80,841, 12,263 um2
     - 80,842, 12,263 um2
   * - hold cells in the final database
     - 9,053
     - 9,054
   * - Vt mix after recovery
     - RVT 97.2%, LVT 2.8%, SLVT 0%
     - RVT 96.4%, LVT 3.6%, SLVT 0%
   * - leakage at TT, standard cells
     - 11.9 uW
     - 12.4 uW

Timing models
-------------

The views stage wrote the late and early models of both corners, timed
1,876 arcs a corner on the block with the derates, and timed the models in
the wrapper alone and together (``naryn_spo_models.rpt``). Every judged
arc agreed to 0.0 ps at both corners; the early model's clock-to-output
reads up to 96.3 ps (SS) and 53.9 ps (FF) below the late one's, which is
the spread that release 1.0's single table hid. Excerpt::

    corner figure       port        related derated   late   diff  early   diff   both   diff
    ss     setup        cand_data[0] clk     -170.5 -170.5   0.0* -170.5   0.0  -170.5   0.0*
    ss     output_max   dec_valid    clk      698.4  698.4  -0.0*  603.0 -95.3   698.4  -0.0*
    ss     output_min   dec_valid    clk      601.3  697.2  95.9   601.3  -0.0*  601.3  -0.0*
    ff     hold         cand_data[0] clk      181.6  181.6  -0.0   181.6  -0.0*  181.6  -0.0*

Before the build, the arc measurement was checked against
``write_timing_model`` itself: with the derates removed, the block's
figures for all 1,876 arcs of each corner of trial-10's final database
equalled the nominal model's setup, hold and latencies to 0.0 ps, and its
clock-to-output at the port load to within 2.0 ps (the model's own load
approximation). ``tests/models_test.py`` (in ``make ci``) and two bad
inputs in ``make own-checks-bad`` test ``flow/models.py``.

Not done
--------

* A second full detailed route after the fix, and second runs of the ECO,
  recovery and final stages of this build, were not made.
* The build was not repeated on a second machine.
* The third planned test of the router, with 12 threads on 6 CPUs, was
  stopped before it gave a result.
