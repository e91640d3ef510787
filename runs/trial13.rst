Trial-13: the release 1.2 build, parameter load mended
======================================================

Release 1.2 is the first layout of the RTL since its freeze at
``0e0d3e1``. It carries one RTL change, the parameter load handshake of
``6b47207``, and is otherwise built by the flow of release 1.1 with the
outline, constraints and limits unchanged.

Cause
-----

The core loaded a committed parameter set when the register block's
commit toggle differed from the toggle it had last loaded. A toggle
carries only the parity of the commit count. Two commits that landed
before a load began, for example both inside the 22 cycles in which the
engines latch their copies at a group's start, left the two levels equal,
so no load followed and ``STATUS.pending`` (their XOR) read 0. A load also
read lambda in its first cycle and each rate operand from the committed
registers in the next eight, so a commit during a load gave a set that no
commit had made.

After ``aresetn`` alone the core set its reload flag from a ``clk`` flop
on the ``aresetn`` port and cleared it at the end of any load. The
register block returns its committed set to the defaults one ``aclk``
edge after its own registered reset, so with ``aresetn`` at its minimum
of four ``aclk`` cycles the reload began before that edge, took lambda and
the first rate of the old set, cleared the flag, and nothing loaded
again. After an odd number of commits the toggles happened to differ and
hid the fault.

Fix
---

``6b47207`` replaces the level compare with a load request in the group
control. A change of the commit toggle, seen by a ``clk`` flop, sets it,
and so does every cycle of ``rst_n`` and every cycle in which the register
block's registered reset is 0. A load clears it when it begins, unless a
commit lands in that cycle, and takes lambda and both rate words into
registers of its own at its first edge, so a commit during a load sets the
request again and is loaded next, whole. A group start that waits when a
load ends goes before the next load, so commits written back to back hold
a start for 10 cycles at most. ``STATUS.pending`` is the request or the
load, or a commit that the core has not yet seen. The ``aresetn`` port no
longer reaches a ``clk`` flop, and no ``aclk`` flop feeds the start
decision in the same cycle. The change adds 64 registers (16,585 scan
flops against 16,521) and 204 cells at synthesis (66,201 against 65,997 in
the sign-off run's count).

The bench's new ``load`` run (``d7950bb``) fails on the RTL before the
fix and passes after it:

.. list-table::
   :header-rows: 1

   * - part of ``load``
     - RTL of ``700acfb``
     - RTL of ``6b47207``
   * - ``load_window``, two commits in a latching window
     - ``STATUS=00000000 after two commits at the start of group 0,
       expected pending 1``
     - pass
   * - ``load_during``, three commits around a load
     - ``STATUS=00000005 after the third commit, expected pending 1``
     - pass
   * - ``load_reset``, ``aresetn`` for four ``aclk`` cycles
     - ``STATUS=00000000 in the first read after aresetn, expected
       pending 1``
     - pass
   * - ``load_burst``, 301 ``COMMIT`` writes back to back
     - ``STATUS=00000000 during the COMMIT burst, expected pending 1``
     - pass, groups sent at most 199 cycles apart (limit 202)

With its ``pending`` checks left out, a scratch build of the bench still
failed the first three parts on the old RTL, on the first group number
(``load_window``) and on header costs, for example ``got
00050000008000a8, expected 0005000000800169`` (``load_during``). The
other eleven runs pass on both.

Trial-13
--------

``make signoff`` on ``6b47207`` from a fresh clone with an empty build
folder, at 8 threads (12 for detailed routing and the ECO), ran from 09:33
to 13:17. Its sign-off run failed only ``rebuilt``, since the clone held
the views of release 1.1, and of the own checks only the clock report
failed::

    crossing ss  clk  221 registers mean  449.3 ps, aclk  221 registers mean  483.1 ps, clk minus aclk  -33.8 ps
    crossing ff  clk  221 registers mean  243.0 ps, aclk  221 registers mean  258.8 ps, clk minus aclk  -15.8 ps
    FAIL clock_report clk and aclk differ by -33.8 ps at their crossings at ss, above 30 ps

The trim of the next section was added (``34b92e9``), and the trim, final,
GDS and views stages were run on the same build, and every own check
passed on it (clock report: -0.9 ps at SS, -6.8 ps at FF). A recording
sign-off run in the project's folder gave the figures of
``runs/signoff.csv`` and failed only ``lock``, on the traceback harness
that ``6b47207`` had edited; the harness was restored (``730007d``). The
views and figures were committed (``8bac256``), and the release run on
that commit, ``signoff run signoff/naryn_spo.toml --release`` with
``signoff/pending`` empty, read::

    SIGNOFF PASS naryn_spo: 30 passed; not applicable: frozen, antenna, levels, faults

with ``lock``, ``rebuilt`` and ``record`` passing, in about 17 minutes. The
run record, README and notes of the next commit were uncommitted edits
while it ran (documents only). The layout is ``runs/trial13_final.png``.

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - result md5
   * - synth, floorplan, scan, pdn
     - 25, 12, 7, 60
     - ``d9335893``, ``8a705fb0``, ``2736c7b3``, ``06f16f62``
   * - place, stitch
     - 240, 135
     - ``2ba23075``, ``1b96d732``
   * - cts, groute
     - 235, 393
     - ``d1a2b41a``, ``46ff4fde``
   * - droute (127,422 fill cells, 0 router markers)
     - 2,816
     - ``704b250b``
   * - eco, recover
     - 7,809, 137
     - ``88e6fc8f``, ``d1769438``
   * - trim, final, gds, views (after ``34b92e9``)
     - 102, 179, 21, 239
     - ``c63fcb33`` (trim and final), ``18d3941e``, ``ded2bfdb`` (the LEF,
       equal to release 1.1's)

The tree stage added 1,051 hold cells (trial-12: 1,076) and met setup at
SS by +3.3 ps. Global route added 661 (trial-12: 520), had no overflow,
and after its second setup repair met setup at SS by +0.6 ps, on the path
from ``spacing`` through the start decision to ``next_group[15]``, with
hold at FF at -1.3 ps on one endpoint, which the ECO repaired. The
detailed route read 31,244, 4,009, 2,826, 108 and 0 violations.

The ECO met in round 2 with 135 more hold cells::

    r0   func  | ss    6.2     0.0    6.7      0.0    0 | tt  125.6     0.0    4.6      0.0    2 | ff  173.9     0.0   -7.0    -38.3   57 |    4    0
      round 1: +124 cells, 2 drivers resized
      round 1 rerouted 257 nets, 573 router markers
    r1   func  | ss    6.2     0.0    9.1      0.0    0 | tt  125.6     0.0   10.8      0.0    0 | ff  173.9     0.0    2.3      0.0    1 |    1    0
      round 2: +11 cells, 1 drivers resized
      round 2 rerouted 27 nets, 0 router markers
    r2   func  | ss    6.2     0.0   13.4      0.0    0 | tt  125.6     0.0   12.5      0.0    0 | ff  173.9     0.0    8.0      0.0    0 |    0    0

Round 1's route stopped twice with DRT-1231, each time in the router's
second optimization iteration, on the scan pins of registers that the ECO
had not touched (``group_lengths[141]`` SI, then ``g_engine[6]``'s
``min_paths[17]`` SE). The retry cleared the nets within 2 um of each
(175, then 161 nets), and the third attempt routed but stalled at 573
markers for 62 iterations, Metal Spacing on M1 and M2 between rerouted
clock nets and the rails, as in trial-12. Round 2's route, started from
that state, cleared them in four iterations. The three attempts took
about 75 minutes of the ECO's 7,809 s (trial-12: 5,612 s). A route
attempt that clears every signal wire after the first stop, as the
sign-off tool's notes on closing advise, was written while the ECO ran
but not needed, and is not in the flow.

The aclk delay trim
-------------------

The tree stage sizes the chain of ``BUFx4`` buffers between the ``aclk``
port and its tree on placement estimates, and stopped at nine buffers with
``clk`` 2.8 ps behind ``aclk`` at the crossings at SS. Extraction of the
routed block made the ``clk`` tree 57 ps faster on average (515.3 to
458.1 ps) and the ``aclk`` tree only 37 ps (520.5 to 483.4 ps), because
most of the ``aclk`` delay is in the chain's cells. Trial-12 ended 10.8 ps
apart; this build, whose crossings have the 72 new snapshot registers on
the ``clk`` side, ended 33.8 ps apart.

The new stage, ``flow/trim.tcl``, reads the recovered block with the
ECO's parasitics (a swap keeps footprint, pins and wires), finds the 221
and 221 registers at the crossings as the clock report does, and swaps the
chain's buffers to their SLVT twins from the port end while the larger of
the SS and FF differences falls. It stops with an error if setup at SS,
hold under the hold target, or a difference over 30 ps remains::

    before: clk minus aclk at the crossings -33.8 ps at SS, -15.8 ps at FF, 221 and 221 registers, 9 chain buffers
    swapped aclk_delay_0 to BUFx4_ASAP7_75t_SL: -22.9 ps at SS, -12.9 ps at FF
    swapped aclk_delay_1 to BUFx4_ASAP7_75t_SL: -11.9 ps at SS, -9.8 ps at FF
    swapped aclk_delay_2 to BUFx4_ASAP7_75t_SL: -0.9 ps at SS, -6.7 ps at FF
    setup at SS 6.2 ps, hold at SS 13.8 ps and at FF 7.8 ps (before 6.2, 13.8 and 7.8)

The paths between the clocks had margin on both sides. In a trial on the
untrimmed final database with two chain buffers swapped, hold at FF from
``clk`` to ``aclk`` went from +9.0 to +15.4 ps and from ``aclk`` to
``clk`` from +47.8 to +42.2 ps.

When the stage was added, ``make gds views`` began to rebuild from
synthesis, although no input of the earlier stages had changed and no
stage reported changed inputs. It was stopped in the power grid stage,
after synthesis, floorplan and scan had come out equal to the byte
(``d9335893``, ``8a705fb0``, ``2736c7b3``), and the trim, final, GDS and
views stages were run by their own commands with the Makefile's settings.
The cause was not found.

Results
-------

Release 1.1 against 1.2, from the sign-off run's ``report.json``, the own
checks and the attribution script:

.. list-table::
   :header-rows: 1

   * - figure
     - trial-12 (1.1)
     - trial-13 (1.2)
   * - hold cells in the final database
     - 1,692 (169.9 um2)
     - 1,847 (184.5 um2)
   * - placed cells
     - 73,544
     - 73,920
   * - cell area
     - 11,781 um2
     - 11,828 um2
   * - workload power at TT
     - 74.0 mW
     - 74.1 mW
   * - leakage at TT, standard cells before recovery (ECO's database)
     - not measured in trial-12
     - 41.7 uW (1,072.9 uW in all)
   * - leakage at TT, standard cells after recovery and trim
     - 11.7 uW
     - 11.6 uW (1,042.8 uW in all)
   * - setup at SS
     - +9.5 ps
     - +6.2 ps (``aresetn`` to ``s_axi_arready``), +13.3 ps between
       registers
   * - hold at SS / TT / FF
     - +18.7 / +17.3 / +8.0 ps
     - +13.8 / +13.4 / +7.8 ps
   * - worst signal slew at SS (limit 320 ps)
     - 303.2 ps
     - 291.6 ps
   * - clock pin slew at TT
     - 52.8 ps
     - 46.5 ps
   * - register skew at the ``clk`` ports (SS, limit 50.2 ps)
     - 38.3 ps
     - 47.8 ps
   * - ``clk`` minus ``aclk`` at the crossings, SS / FF
     - -10.8 / -1.8 ps
     - -0.9 / -6.8 ps (-33.8 / -15.8 ps before the trim)
   * - IR drop, VDD / VSS
     - 1.32% / 1.10%
     - 1.32% / 1.10%
   * - Vt mix after recovery
     - RVT 96.4%, LVT 3.5%
     - RVT 96.4%, LVT 3.6%, 6 SLVT cells
   * - routed wire length
     - 586,693 um
     - 583,551 um

Hold cells by class in the final database (attribution script):

.. list-table::
   :header-rows: 1

   * - class
     - trial-12 (1.1)
     - trial-13 (1.2)
   * - scan shift, same gate or root
     - 411
     - 388
   * - scan shift, different gates
     - 3
     - 5
   * - SRAM inputs
     - 265
     - 352
   * - between ``clk`` and ``aclk``
     - 141
     - 216
   * - functional, one clock
     - 570
     - 606
   * - ports
     - 302
     - 280
   * - total
     - 1,692
     - 1,847

The 1,847 cells are 1,051 from the tree stage, 661 from global route and
135 from the ECO. The growth between ``clk`` and ``aclk`` (141 to 216)
and at the SRAM inputs (265 to 352) was not traced path by path.

Not done
--------

* No stage after global route was run twice, and the build was not
  repeated on a second machine.
* The cause of the ECO route's DRT-1231 stops and of the marker stall is
  not known. Both trials cleared the markers only in the ECO's next round.
* Setup at SS fell from +9.5 ps to +6.2 ps, now on the port path from
  ``aresetn`` to ``s_axi_arready`` (a buffer with ten loads on the
  ``aresetn`` net). Between registers it is +13.3 ps. Not traced further.
* The register skew at the ``clk`` ports rose from 38.3 to 47.8 ps
  against its limit of 50.2 ps. Not traced.
* The locked traceback harness of the equivalence proofs connects the
  group control ports that ``6b47207`` replaced, so ``make
  formal-mutants`` fails its two traceback cases on the mended RTL.
