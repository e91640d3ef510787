Naryn-SPO verification notes
============================

The reference model (``model/spo_model_pkg.sv``) is an untimed
SystemVerilog package written from the Naryn-SPO specification. It works
in 16-bit modulo arithmetic as specified and asserts, for every metric and
every total cost, that an exact integer computation gives the same answer.
The testbench (``tb/naryn_spo_tb.sv``) was written from the specification
and the interface specification, without the RTL, and uses the model as
its scoreboard: every output beat of every group is predicted in order with
the parameter set that applies to its group.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - sustained groups of sixteen 256-position CUs, prints ``FIGURE
       group_cycles``
   * - ``random +seed=1``
     - random CU lengths, groups closed early, random gaps and ``dec_ready``
   * - ``reset_core``
     - ``rst_n`` alone for 8 cycles in mid-traffic, with a beat offered in
       the first cycle after it
   * - ``reset_axi``
     - ``aresetn`` alone for 4 ``aclk`` cycles during each kind of AXI
       transfer
   * - ``reset_both +seed=3``
     - both resets from a random start, placed on each cycle of a
       ``COMMIT`` and a register refresh
   * - ``commit``
     - parameter commits while groups run (R1, R13)
   * - ``single``
     - one group then idle, and a partial group closed early (R2)
   * - ``stall``
     - ``dec_ready`` low over three groups for more than 3,000 cycles (R3,
       R17)
   * - ``ties``
     - directed ties, metric wrap past 2^16, lambda 0 (R15)
   * - ``axi``
     - register map, reset values, strobes, channel order, collisions
   * - ``long_short``
     - a long group followed by short groups (R16)
   * - ``load``
     - two commits in the latching window of a group start, a commit in
       the window and two more around its load, ``aresetn`` for exactly 4
       ``aclk`` cycles after two loaded commits (alone, and 5 to 8 ``clk``
       cycles after ``rst_n``), and 301 ``COMMIT`` writes back to back while
       full groups wait

All twelve pass in the sign-off command's bench check (commit
``d7950bb``). Each part of ``load`` is also a run of its own by name
(``load_window``, ``load_during``, ``load_reset``, ``load_burst``), and
each of the four fails on the RTL before the parameter load handshake of
``6b47207``.

Coverage
--------

The sign-off command's coverage check merges line and branch coverage over
the twelve runs. Its bar is 90% of the RTL's lines and 90% of its branches.
The figures below are from commit ``d7950bb``, with the exclusions of the
next section in the sign-off configuration, which take two lines and four
branch arms out of the count. Two of those arms cannot be reached from any
input, and no test was added for coverage.

.. list-table::
   :header-rows: 1

   * - measure
     - with exclusions
   * - lines
     - 755 of 755, 100%
   * - branches
     - 319 of 319, 100%

Exclusions
~~~~~~~~~~

The output packer clamps a header bank index of 3 to bank 0, once for the
bank that the traceback reads (``view_index``) and once for the bank that
the send starts from (``start_index``). The two pointers behind them, the
trace header and the send header of the group control, are cleared by
``rst_n`` and step 0, 1, 2, 0, so the clamp's else arm is never taken.
Each line has a ``[[coverage.exclude]]`` entry with this reason in the
sign-off configuration. The two entries take both lines and all four arms of
their conditional operators out of the count.

Mutants
-------

The sign-off command's mutant check draws 30 mutants over all modules (the
bar is 26 caught) and 20 more in control logic (the bar is 14). It runs the
bench on a flattened netlist of each mutant, in which only the ports, the
clock gate cells and the SRAM macros keep their names. A bench check can
therefore see a mutant only at the ports or at the pins of a macro model,
and the bench may not reach inside ``dut`` in any case. White-box assertions
on internal RTL signals cannot run there. The engine probes below hold two
such assertions in a run of their own.

.. list-table::
   :header-rows: 1

   * - run of the mutant check
     - over all modules
     - in control logic
     - bench check
     - mutant check
   * - commit ``cb165a8``, before the SRAM pin check
     - 26 of 30
     - 19 of 20
     - 208 s
     - 818 s
   * - commit ``cb165a8`` with the SRAM pin check
     - 27 of 30
     - 19 of 20
     - 254 s
     - 820 s
   * - commit ``d7950bb``, with the ``load`` run
     - 27 of 30
     - 19 of 20
     - 83 s
     - 326 s

The runs shared the machine with a detailed route, so the times vary with
its load. The twelve bench runs take about one second together, and the
rest of the bench check is the Verilator build. The draw and its four
survivors are the same in all three runs, and two mutants in the parameter
load (the rule that lets a waiting start go first, and its ``load_ended``
register) are caught only by the ``load`` run. In both
runs one more mutant, ``s0_read`` stuck at 1 in the survivor store, adds only
reads that no output uses, and the tool set it aside under its rule for RAM
pins and drew another in its place.

SRAM pin check
~~~~~~~~~~~~~~

Each SRAM macro model (``tb/macros``) fails the run with ``$error`` when one
of its pins (``ce_in``, ``we_in``, ``addr_in``, ``wd_in``) changes while its
``clk`` is low. Every macro pin is driven by a register on the rising edge of
``clk``, so with zero delays it changes only while ``clk`` is high. The check
holds in all twelve runs, and it also runs in the gate
simulations, which use the same models.

Survivors
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - clock of candidate SRAM C0 inverted
     - Caught by the SRAM pin check in the ``axi`` run, which is the first.
       The macro samples at the falling edge, so its pins change while its
       clock is low.
   * - ``fill_cu == 4'd0`` stuck at 1 for the CU 15 entry of bank 1 in the
       candidate buffer's length records
     - Proved equivalent (``length_record_clear`` below). The entry is then
       also cleared at the ends of CUs 1 to 14, but the end of CU 0 has
       already cleared it, so the register never takes another value.
   * - ``group_end`` stuck at 1 in the traceback's ``busy``
     - Proved equivalent (``traceback_busy`` below). ``busy`` is then high
       for one cycle after the start only. The group control's own
       ``traceback_active`` flag rises one cycle before ``busy`` and falls one
       cycle after it, so it alone holds the next traceback start.
   * - ``loop_active`` stuck at 1 in ``slot_active`` of engine 2
     - Survives the sign-off command, and caught by the engine probes below
       in every bench run. From the first cycle after reset the loop clock
       gate of engine 2 stays open with no group in the engine, and its loop
       registers take values that the first slot of the next group
       discards. The gate's enable is the only place where the change can
       be seen, so no check of the sign-off bench can reach it. The proof
       ``slot_active_idle`` below was undecided after 900 s.
   * - ``fetch_beat[0]`` stuck at 0 in ``odd_load_next`` of engine 3
     - Survives the sign-off command, and caught by the engine probes below
       in the ``random +seed=1`` and ``ties`` runs. When CU 7 has an odd
       beat count ``n`` and is shorter than the group's longest CU, engine 3
       also loads beat ``n`` into its odd beat buffer. This changes the odd
       decisions at positions at or beyond the CU's length, which the
       specification leaves open, and the traceback does not follow them and
       sends 0 for those positions, so no port shows the change. No proof
       was tried. It would have to carry the decisions through the survivor
       SRAMs, because the engine's own outputs do change.

The draw over all modules now has one mutant of margin.

To repeat the run of a mutant, you run the ``.cmd`` file beside its log in
the mutant report.

Engine probes
~~~~~~~~~~~~~

The two engine survivors show only inside the engine, so a checker bound
into every ``spo_engine`` of the RTL (``tb/probes/spo_engine_probes.sv``)
watches for them. It holds two rules of the engine's design:

* With no group in the engine, its loop clock gate is shut. A group is in
  the engine from its ``start`` to its ``group_done``. The gate opens in the
  cycle after ``start``, which is why the group inputs sit on the
  free-running clock.
* Each slot's beat buffer loads the beats of its own CU and no others, that
  is ``L/8`` loads a group for a CU of ``L`` positions and none for a CU
  that the group lacks. The count is checked at every load and again at the
  engine's next ``start``.

Both rules read internal signals, which the flattened netlists of the mutant
check and the gate-level runs lack, and the sign-off bench may not reach
inside ``dut``. The checker is therefore not among the bench's files in the
design description and does not count in the sign-off command. It runs in a
Verilator build of its own, with the project's clock gate and SRAM models,
over the twelve bench runs. You run it from the project's root::

   make bench-probes          # the RTL as it stands
   make bench-probes-bad      # each engine survivor on a copy of the RTL

Both call ``tb/probes/run_probes.sh``, which takes the names of its cases
like the proof script, keeps its results in ``$BUILD/probes`` and exits with
an error unless every case ends as expected. A survivor case passes only
when a run fails with the probe's message. ``PROBE_THREADS`` sets Verilator's
threads (2 by default).

.. list-table::
   :header-rows: 1

   * - case
     - RTL
     - outcome
     - build
   * - ``clean``
     - as it stands
     - all twelve runs pass, with 217,516 idle engine cycles and 24,237
       beat loads judged
     - 285 s
   * - ``slot_active_idle``
     - ``loop_active`` stuck at 1 in ``slot_active`` of engine 2
     - caught in all twelve runs, each at its first idle cycle after reset
     - 294 s
   * - ``odd_load_beat``
     - ``fetch_beat[0]`` stuck at 0 in ``odd_load_next`` of engine 3
     - caught in ``random +seed=1`` (beat 3 of a CU of 3 beats), ``ties``
       (beat 5 of a CU of 5 beats) and ``load`` (beat 1 of a CU of 1 beat),
       and the other nine runs pass
     - 290 s

The three cases ran on commit ``d7950bb`` on two cores of a machine shared
with a physical-design run, so the build times vary with its load. A run
that the probes stop ends at its first ``$error``, so it does not show
whether the bench's own checks would also have failed.

Equivalence proofs
~~~~~~~~~~~~~~~~~~

``tb/formal/prove_mutants.sh`` proves with Yosys and ABC that a mutant
changes no output of a part of the block, and shows that the same harness
finds a difference for a mutant that the bench catches. You run it from the
project's root, optionally with the names of the cases to run::

   BUILD=/path/to/build tb/formal/prove_mutants.sh [NAME ...]

Its results go to ``$BUILD/formal``, one folder per case, and it exits with
an error unless every case gives its expected verdict. ``PROOF_SECONDS``
sets the time limit of each proof (900 s by default).

For each case the script copies the harness's RTL, applies the mutant to one
copy by a text replacement, and builds a miter of the two copies with all
inputs free and every register starting from 0, as the sign-off command's
own proof does. A difference is sought first, over 200 cycles or for one
minute, and the outputs are then proved equal by signal correspondence and property directed
reachability. Two steps keep the problem small:

* Each clock gate becomes an enable on its registers. Every gate enable is
  a register on ``clk``, so a gated register takes its input at exactly the
  rising edges at which the enable or ``scan_en`` is high.
* The candidate SRAMs are cut out. Their read data are shared inputs of the
  two copies, and their pins are compared like outputs.

The traceback harness (``tb/formal/spo_trace_pair.sv``) joins the group
control and the traceback as in the block. It states a lemma, that
``busy`` is never high without ``traceback_active``. The lemma is proved on
each copy on its own, and is then assumed while the outputs are compared.

.. list-table::
   :header-rows: 1

   * - case
     - harness
     - mutant
     - verdict
   * - ``slot_active_idle``
     - engine 2
     - survivor, ``loop_active`` stuck at 1 in ``slot_active``
     - undecided after 900 s (a miss)
   * - ``odd_load_tick``
     - engine 3
     - caught, ``fetch_active && fetch_tick == 5'd2`` stuck at 1 in
       ``odd_load_next``
     - differs in cycle 12
   * - ``length_record_clear``
     - candidate buffer
     - survivor, the CU 15 clear of bank 1
     - proved, 0.1 s after the sweep
   * - ``length_record_cu5``
     - candidate buffer
     - caught, ``fill_cu[3]`` stuck at 0 in the CU 5 clear of bank 0
     - differs in cycle 12
   * - ``traceback_busy``
     - group control and traceback
     - survivor, ``group_end`` stuck at 1 in ``busy``
     - no difference found before the search's 150 s time-out, lemma
       proved in 131 s, outputs proved in 0.0 s; 292 s in all
   * - ``traceback_phase``
     - group control and traceback
     - caught, ``phase[0]`` inverted in ``phase + 1``
     - differs in cycle 11; 4 s in all

The verdicts and times are those of ``make formal-mutants`` on the RTL of
``6b47207`` (unchanged since), with nothing else running: all five cases
pass, in 5 min 32 s. ``slot_active_idle`` is not in that target; its
verdict is from an earlier run and was not repeated.

A proved mutant still counts as a survivor in the sign-off command, whose
own proof gives up after about a minute. The replacements are a reading of
the changes that the sign-off command reports, checked against its mutated
netlist for the two length-record cases. A harness with free inputs is a
wider setting than the block, so a proof there holds in the block too.

Own sign-off scripts
--------------------

The sign-off command covers function, timing, layout and the decks. The
scripts below cover the targets that it leaves to the project, and
``make own-checks`` runs them on the final database and netlist. Each was
seen to fail on a bad input of its own (``make own-checks-bad``, inputs in
``tests/cases``). A miss stands in ``signoff/pending`` under a key without a
colon.

.. list-table::
   :header-rows: 1

   * - script
     - what it holds
   * - ``scan_flush``
     - every one of the 16 chains of the final netlist shifts a random
       pattern from ``scan_in`` to ``scan_out`` in Icarus at 100 MHz, with
       the chain's length and inversion parity taken from a walk of the
       netlist
   * - ``reset_sim``
     - a four-state run of the synthesized netlist from X in every flop and
       SRAM word, through resets of the minimum lengths, after which the
       handshake outputs (``cand_ready``, ``dec_valid`` and the AXI4-Lite
       readies and valids) are known and at their reset values (R4)
   * - ``vt_mix.tcl``
     - SLVT at most 28% and RVT at least 30% of the standard cells of the
       final database, taps, fill and decap cells left out
   * - ``utilization.tcl``
     - a rectangular outline, a core 1.6 wide to 1 tall, and 54% starting
       utilization after the scan swap
   * - ``clock_report.tcl``
     - insertion delay and skew of both clocks at SS and FF, and at most
       30 ps between the two clocks' mean insertion at their crossing
       registers

The RTL does not compile in Icarus 13, which rejects variable array
indexes in three units, so the four-state run is made on the netlist only.

The block is flat, with one level, so flat timing across a hierarchy does
not apply to it.

On the trial-7 database every own script passes: all 16 chains shift
their pattern, every control output is known after reset, SLVT is 0.0% and
RVT 37.4% of cells, the core is 1.600 to 1 with 53.8% starting utilization,
and the two clocks' mean insertion at their crossings differs by 14.7 ps at
SS and 4.5 ps at FF (the run record of the first detailed route has the
figures).

Gate-level simulation
---------------------

The sign-off command's gatesim check runs every bench run on the
synthesized and the final netlist, from three random starts and from all
ones. In the whole sign-off run of trial-7 all runs passed on the
synthesized netlist and all failed on the final one, at the bench's check
that ``scan_out`` is 0, which only the RTL promises. With that check
removed, all 22 items pass.
