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

All eleven pass in the sign-off command's bench check (commit ``0e0d3e1``, and in the whole sign-off run at ``a3404fa``).

Coverage
--------

The sign-off command's coverage check merges line and branch coverage over
the eleven runs. Its bar is 90% of the RTL's lines and 90% of its branches.
The figures below are from commit ``0e0d3e1``, with the exclusions of the
next section in the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - measure
     - with exclusions
     - without exclusions
   * - lines
     - 753 of 753, 100%
     - 755 of 755, 100%
   * - branches
     - 320 of 320, 100%
     - 322 of 324, 99.4%

No test was added for coverage, because the two branch arms left uncovered
cannot be reached from any input.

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

The sign-off command's mutant check passes at commit ``0e0d3e1``. The runs
catch 26 of the 30 mutants drawn over all modules (the bar is 26) and 19 of
the 20 drawn in control logic (the bar is 14). One more mutant, ``s0_read``
stuck at 1 in the survivor store, adds only reads that no output uses. The
tool set it aside under its rule for RAM pins and drew another in its place.

Five mutants survive, the same five as at commit ``a1e6bcb``. For each, the
table below follows the changed signal through the RTL to the point where it
stops mattering, and no output changes, so no test was added. The sign-off
tool did not finish a proof for any of them, and no other formal tool was
run. Note that the draw over all modules has no margin left, so one more
survivor there fails the check.

To show that the runs do reach each survivor, a monitor was bound to the
unchanged RTL in a separate build, and the eleven runs were repeated with it.
The counts in the table are totals over the eleven runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - reached in the runs
     - why no output changes
   * - clock of candidate SRAM C0 inverted
     - in every cycle
     - The macro then samples the same flop outputs at the falling edge that
       it would sample at the next rising edge, so every write and read takes
       place in the same order, half a cycle early. ``rd_out`` changes only
       on a read, and C0 sees at most one read in three cycles, so the read
       register still captures the same word two edges after the request.
       Only timing analysis sees this mutant.
   * - ``loop_active`` stuck at 1 in ``slot_active`` of engine 2
     - 417 idle cycles with the loop clock running, none of them in an odd
       slot or at a last position
     - While the loop is idle, ``loop_phase`` is 0 and ``loop_position`` is
       0 or the group's length, a multiple of 8. The extra slot is therefore
       even and never a CU's last position, so it makes no decision strobe,
       no final and no group end. The first slot of the next group restarts
       the minimum, the wrap count and the continue flags. The loop clock
       gate stays open, which costs power only.
   * - ``fill_cu == 0`` stuck at 1 for the CU 15 entry of bank 1 in the
       candidate buffer's length records
     - 817 extra clears, none of a non-zero entry
     - The entry is then also cleared at the ends of CUs 1 to 14. The end of
       CU 0 has already cleared it in every group, and the end of CU 15
       writes it after all of them, so the register never takes a different
       value.
   * - ``fetch_beat[0]`` stuck at 0 in ``odd_load_next`` of engine 3
     - 8 extra beat loads, in the ``random`` and ``ties`` runs
     - When CU 7 has an odd beat count ``n`` and a shorter length than the
       group's longest CU, engine 3 also loads beat ``n`` into its odd beat
       buffer. Position ``L-1`` has left the buffer before that beat arrives,
       as for every other beat, so the cost and the final state do not
       change. Only positions at or beyond ``L`` see the extra beat, and the
       traceback does not follow their decisions and sends 0 for them.
   * - ``group_end`` stuck at 1 in the traceback's ``busy``
     - 24,997 busy cycles, none without ``traceback_active``
     - ``busy`` is then high for one cycle only, after the start. The group
       control's own ``traceback_active`` flag rises one cycle before
       ``busy`` and falls one cycle after it, so it alone holds the next
       traceback start.

To repeat the run of a mutant, you run the ``.cmd`` file beside its log in
the mutant report.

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
