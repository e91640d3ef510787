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

All eleven pass in the sign-off command's bench check (commit ``a1e6bcb``).

Mutants
-------

The sign-off command's mutant check passed at commit ``a1e6bcb``. Five
mutants survived. Each was considered from its line in the mutant report
and the RTL around it, without tracing the design in full, and for none was
an input found that changes an output. No test was added yet, and each
stays listed here as a possible weakness of the bench until a test or a
proof settles it.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output changes
   * - clock of candidate SRAM C0 inverted
     - In a simulation without delays the macro then writes and reads half a
       cycle early from inputs that are already stable, and the read
       register samples the same data. Only timing analysis sees it.
   * - ``loop_active`` stuck at 1 in an engine's ``slot_active``
     - The engine then computes in idle cycles, but its strobes, requests
       and finals follow the group schedule, so nothing leaves it.
   * - ``fill_cu == 0`` stuck at 1 in one CU entry of the bank records
     - A CU entry is cleared at later CU ends only if the mutated copy
       belongs to a CU that no later CU follows in its group.
       This reading depends on which unrolled copy was drawn, which the
       report does not name.
   * - ``fetch_beat[0]`` stuck at 0 in an engine's odd-beat load enable
     - The engine then loads beats beyond the odd CU's length, whose
       decisions are never traced.
   * - ``group_end`` stuck at 1 in the traceback's ``busy``
     - The group control also keeps its own traceback flag, which holds the
       next start until ``done``.

Not run yet
-----------

Coverage, gate-level simulation, the four-state reset simulation and the
scan shift simulation come with the first full pass.
