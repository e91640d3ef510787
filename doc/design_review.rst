Naryn-SPO plan review
=====================

The plan was worked through with concrete cases before the RTL was written,
and each fault that could be shown is listed here with its fix and the run
that covers it. Bench runs are named as in the testbench (``+test=NAME``).
Flow runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Lambda changes while a group runs. A single copy at the group's start
       reaches engine 7 with seven positions of the old group left, so some
       CU positions use the new lambda.
     - serious
     - Each engine latches the active set at its own start, and the active
       set is not loaded in the 22 cycles after engine 0 starts a group.
     - bench ``commit``
   * - R2
     - A CU's final minimum waits for the next CU, so a short CU loses its
       metrics, a lone group never finishes, and a short group behind it
       waits for a third group.
     - serious
     - The slot after a CU's last position always forms its final minimum
       and state, which leave the engine for the group's header bank.
     - bench ``single``, ``random``
   * - R3
     - With ``dec_ready`` low for 3,000 cycles the cost and length table of
       an unsent group is overwritten by a later group.
     - serious
     - Three header banks used in turn, and no group start while none is
       free.
     - bench ``stall``, ``workload``
   * - R4
     - A clock gate whose enable flop starts at 0 passes no edge during
       reset, so gated flops such as the output valid keep random values.
     - serious
     - Every gate is held open while ``rst_n`` is asserted; port and reset
       control flops stay on the ungated clock.
     - bench ``reset_both``; gate-level runs of the sign-off (all pass on
       both netlists in trial-7); four-state reset simulation (passes on
       the trial-7 netlist)
   * - R5
     - A transfer completes in the first cycle of reset, when the ready flop
       was set in the cycle before.
     - serious
     - Port ready and valid outputs are ANDed with their own domain's reset,
       and the resets get input budgets.
     - bench ``reset_core``, ``reset_axi``; constraints
   * - R6
     - Setting ``ENGINES`` by cell count gives seven engines, 878 cycles per
       16 CUs, below the throughput target.
     - serious
     - ``ENGINES`` stays at 8, and the planned size follows the trial
       synthesis.
     - trial synthesis record in ``runs/``; ``FIGURE group_cycles`` of
       ``workload``
   * - R7
     - With every third M7 track taken by the chip top, no M7 supply strap
       wider than one track fits.
     - serious
     - The block's M7 supply wires are single 32 nm wires on free tracks,
       with M5 and M6 carrying the current sideways.
     - floorplan check of reserved tracks and layers
   * - R8
     - The chip grid drops 1.3 to 2.7% above the block's pins, so the total
       drop exceeds 2%.
     - serious, no change
     - The 2% is the block's own budget, measured from the feed points at
       the chip grid's M8 crossings. The chip grid's drop is the chip's
       budget, as the integration notes state.
     - IR run of trial-7: 1.99% on VDD and 1.68% on VSS from 424 feed
       points a rail
   * - R9
     - SRAM power is counted twice in the IR run.
     - minor
     - None. The IR figure is pessimistic, and the specification says so.
     -
   * - R10
     - The outline is sized before the scan swap and taps, so placement
       starts above 54%.
     - minor
     - The outline is sized from the netlist area with the scan swap and
       taps added.
     - floorplan check (utilization)
   * - R11
     - Only flops and clock buffers in RVT give 24 to 27% RVT, below 30%.
     - minor
     - Logic maps to RVT and LVT, SLVT only by repair, hold buffers RVT.
     - Vt mix script on the routed netlist: RVT 37.4%, SLVT 0.0% in
       trial-7
   * - R12
     - A registered ``dec_ready`` halves the output rate.
     - minor
     - ``dec_ready`` drives the load enable of a two-entry skid buffer.
     - bench ``workload``, ``random``
   * - R13
     - Lambda and eight rates need three AXI writes, and a group start can
       fall between them.
     - minor
     - A staging set and a ``COMMIT`` register, with ``STATUS.first_group``.
     - bench ``commit``
   * - R14
     - Mixed CU lengths in one group lower the throughput.
     - minor
     - The specification states that full rate needs equal lengths in a
       group.
     - bench ``random`` (outputs only)
   * - R15
     - A literal reading of "continuing first" picks a continuing vector over
       unmatched in the five-way minimum.
     - minor
     - Continue wins only the two-way select; the lower state wins the
       minimum and the final state.
     - bench ``ties``
   * - R16
     - A short group after a long one: group 2 starts while the traceback
       of group 0 still reads the same survivor SRAM, and overwrites
       positions 0 to 15 before they are read.
     - serious
     - Engine 0 starts a group only when its survivor SRAM has been
       released by the traceback of the group two earlier.
     - bench ``long_short``
   * - R17
     - A long output stall: the traceback of group 2 writes decision SRAM
       D0 while group 0 is still unsent, so group 0 leaves with group 2's
       decisions.
     - serious
     - A traceback starts only when the output packer has released the
       group's decision SRAM.
     - bench ``stall``
   * - R18
     - The SoC drives ``clk`` and ``aclk`` through separate branches, so
       their edges can differ by 15 ps at the ports, which the block's own
       run cannot see. Direct paths between the clocks could then fail hold.
     - serious
     - The specification and the integration notes limit the clock port
       skew to 15 ps, and the constraints add it to the setup and hold
       uncertainty of every path between the clocks, in both directions.
     - constraints; timing of the sign-off run
