Naryn-SPO specification
=======================

Naryn-SPO is the string-prediction segmentation optimizer of an AVS3
screen-content encoder. For every coding unit (CU) that the string matcher
offers, it chooses the split of the CU's scan into matched strings and
unmatched pixels that minimizes distortion plus lambda times the estimated
rate, and it sends that split and its cost to mode decision. The block is one
flat hard macro, ``naryn_spo``, on ASAP7. It runs at 996 MHz (``clk``, 1,004 ps)
and holds eight single-port SRAM macros. Its register block runs on ``aclk``
(498 MHz, 2,008 ps), which is divided from the same source as ``clk``.

The ports and registers are specified in the Naryn-SPO interface
specification. This document gives the function, the arithmetic, the
pipeline and its schedule, the memories, clocking and resets, test, and the
floorplan.

Function
--------

A CU has ``L`` scan positions, where ``L`` is a multiple of 8 from 8 to 256
(a CU of 4x4 to 16x16 pixels). For each position ``p`` the matcher gives four
string vectors ``k`` = 0 to 3, each with a 5-bit clipped error ``err_k(p)``
and a match flag ``match_k(p)``, and the 8-bit unmatched-pixel rate
``upr(p)`` in eighth-bits.

The block runs a five-state trellis along the scan. State 0 is unmatched, and
state ``k+1`` means that position ``p`` belongs to a string of vector ``k``.
A vector state is entered either by continuing the string of the same vector
at ``p-1`` or by starting a new string from the best state at ``p-1``.

Parameters
~~~~~~~~~~

Lambda is unsigned Q4.4. ``RATE_START[k]`` and ``RATE_CONT[k]`` are the rates
of starting and continuing a string of vector ``k``, and like ``upr`` they are
8-bit values in eighth-bits. A rate term is therefore

.. code-block:: text

   rate_term(r) = floor(lambda * r / 128)        (0 to 508)

Each group of CUs uses one parameter set from start to end. The eight terms
of ``RATE_START`` and ``RATE_CONT`` are formed once, when a committed set is
loaded into the core. The unmatched term depends on ``upr(p)`` and is formed
for every position by the engine's own 8 x 8 multiplier.

Branch metrics
~~~~~~~~~~~~~~

For position ``p``:

.. list-table::
   :header-rows: 1

   * - state
     - entered from
     - branch metric
   * - 0, unmatched
     - the minimum at ``p-1``
     - ``rate_term(upr(p))``
   * - ``k+1``, start
     - the minimum at ``p-1``
     - ``err_k(p) + rate_term(RATE_START[k])``
   * - ``k+1``, continue
     - state ``k+1`` at ``p-1``
     - ``err_k(p) + rate_term(RATE_CONT[k])``

A branch metric is at most 31 + 508 = 539.

Recursion
~~~~~~~~~

Each state ``s`` at position ``p`` has a 16-bit path metric ``PM_s(p)`` and a
valid bit. State 0 is always valid. State ``k+1`` is valid exactly when
``match_k(p)`` is set. Its metric is undefined otherwise and takes no part in
any compare.

1. The minimum ``M(p-1)`` is taken over the valid states at ``p-1``, and
   ``A(p-1)`` is the state that holds it. At ``p = 0``, ``M = 0``, ``A = 0``
   and no continue is valid.
2. ``PM_0(p) = M(p-1) + bm_0(p)``.
3. For a valid vector state, ``start = M(p-1) + bm_start_k(p)``. If state
   ``k+1`` was valid at ``p-1`` (and ``p > 0``),
   ``cont = PM_{k+1}(p-1) + bm_cont_k(p)``. ``PM_{k+1}(p)`` is ``cont`` when
   ``cont`` exists and ``cont <= start``, and ``start`` otherwise. The
   continue flag ``c_k(p)`` records the choice (1 for continue).

All additions are modulo 2^16. Two metrics compare by their difference:
``a < b`` when bit 15 of ``(a - b) mod 2^16`` is 1. Every valid metric at
``p`` lies at most 539 above ``M(p-1)`` and at least at ``M(p-1)``, so the
spread of the compared values is far below 2^15 and the modulo compare gives
the same answer as a compare of the true integers.

Ties
~~~~

* In the two-way select of a vector state, a tie goes to continue.
* In the minimum and in the final state, a tie goes to the lower state
  number, since neither choice continues a string.

Final state and total cost
~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last position ``L-1``, the final minimum ``M(L-1)`` and its state
``A(L-1)`` are formed by the same rule. Because every branch metric is
non-negative, ``M`` never falls in true value, and from one position to the
next it rises by at most 539. Each time the 16-bit ``M(p)`` is below
``M(p-1)`` as unsigned numbers, the true value has passed a multiple of 2^16,
and a 4-bit wrap count is incremented. The total cost is the 20-bit value
``{wraps, M(L-1)}``, which equals the exact minimum path cost. The largest
possible cost is 256 x 539 = 137,984, below 2^20.

Traceback
~~~~~~~~~

The chosen path is traced from ``s(L-1) = A(L-1)`` down to position 0. At
each position the output gives the state ``s(p)`` and a start flag:

* If ``s(p) = k+1`` and ``c_k(p) = 1``, the start flag is 0 and
  ``s(p-1) = k+1``.
* If ``s(p) = k+1`` and ``c_k(p) = 0``, the start flag is 1 and
  ``s(p-1) = A(p-1)``.
* If ``s(p) = 0``, the start flag is 0 and ``s(p-1) = A(p-1)``.

A vector state at position 0 therefore always has its start flag set.

Groups
------

CUs are processed in groups of 2 x ``ENGINES`` CUs (16 at ``ENGINES`` = 8).
A group closes after its (2 x ``ENGINES``)th CU, or earlier after a CU
whose last beat has ``cand_group_last`` set. Groups are numbered from 0
after ``rst_n``, modulo 2^16, and the number of each group appears in its
header beats.

Engine 0 starts a group at the earliest ``3 L`` cycles after the group
before it, where ``L`` is the length in positions of that group's longest
CU. It starts the group after next at the earliest ``3 L + T(L)`` cycles
after it, because that group reuses the survivor SRAM that the traceback
of the first must have read. The traceback time is ``T(L) = 3 x ENGINES +
12 + (16 + 2 x ENGINES) x ceil(L / 16)`` cycles (548 for 256 positions
with eight engines). A stream of groups of one length ``L`` of 48 positions
or more (32 with six engines) therefore takes exactly three cycles per
position of the longest CU. The block reaches its full rate when the CUs
of a group have equal length. A group of sixteen 256-position CUs takes
768 cycles in the engines, which is 16 x 256 / 768 = 5.33 positions a
cycle. Mixed lengths lower the rate (a group of 2 x 256, 8 x 128 and 6 x 64
positions gives 2.5 positions a cycle), and the matcher should group CUs
of one size to avoid this.

Shorter groups wait for the traceback. In a stream of equal groups of 8,
16, 24, 32 and 40 positions, a group takes 46, 58, 86, 98 and 126 cycles on
average with eight engines. A group of fewer than 184 positions that
follows a group of 256 positions takes up to 548 cycles, and 10 more if a
parameter load holds its start.

Pipeline
--------

A group passes through four stages: the candidate buffer, the engines, the
traceback walkers and the output packer. Each stage works on a different
group.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - candidate buffer
     - ``spo_candidate_buffer``
     - input register, group control, four candidate SRAMs, read registers
   * - branch-metric unit
     - ``spo_branch_metric``
     - one per engine, with one 8 x 8 multiplier
   * - trellis engine
     - ``spo_engine``
     - two beat buffers and the three-stage recursion for two CUs
   * - survivor store
     - ``spo_survivor_store``
     - de-skew, word assembly, two survivor SRAMs
   * - traceback
     - ``spo_traceback``
     - sixteen walkers in step, transpose to CU order
   * - output packer
     - ``spo_output_packer``
     - header banks, two decision SRAMs, output skid buffer
   * - register block
     - ``spo_registers``
     - AXI4-Lite slave and register file on ``aclk``

Candidate buffer
~~~~~~~~~~~~~~~~

The input register at the west edge takes one beat a cycle. The candidate
SRAMs form two banks, and each bank holds one group: bank 0 is C0 (even CUs)
and C1 (odd CUs), bank 1 is C2 and C3. Beat ``b`` of CU ``c`` is written at
address ``(c / 2) x 32 + b`` of the bank's even or odd SRAM. The buffer fills
one bank while the engines read the other, and ``cand_ready`` falls while
neither bank is free. A bank is free again once the last engine has issued
its last read of that group. The 32nd beat of a CU ends the CU whatever
``cand_cu_last`` says.

With each bank the buffer keeps the group's CU count and the length of each
CU, and the group's length ``Lmax`` (its longest CU).

Engines and their schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

Engine ``e`` owns CUs ``2e`` (slot 0) and ``2e+1`` (slot 1) of every group.
Its loop has three register stages: the minimum, the add and the select.
Slot 0 and slot 1 follow each other through the loop, and the third slot is
empty, so each CU advances one position every three cycles.

Engine ``e`` starts each group exactly ``3e`` cycles after engine 0. Let
``S`` be an engine's start cycle for a group of length ``Lmax``:

* At ``S`` the engine takes its CU lengths (0 for a CU that the group lacks),
  ``Lmax``, the group's candidate bank and header bank, and its own copy of
  the active parameter set.
* It requests beat ``j`` of both its CUs at cycle ``S + 24j``, for ``j`` = 0
  to ``Lmax/8 - 1``. The request addresses ``e x 32 + j`` in both SRAMs of
  the bank. Because every engine keeps this schedule, each candidate SRAM
  sees at most one read in three cycles, and reads of two groups never meet
  in one SRAM.
* The data of a request made at cycle ``t`` is on the engines' read bus at
  ``t + 3``: the SRAM reads at ``t + 1``, the read register beside the
  macros holds it at ``t + 2``, and the broadcast register feeds all engines
  at ``t + 3``.
* The engine emits the decisions of position ``p`` of both slots together,
  with a strobe at ``S + D + 3p`` for ``p`` = 0 to ``Lmax - 1``. ``D`` is
  the same in every engine.
* The slot after a CU's last position forms its final minimum and state,
  whether or not another CU follows, and the final state and cost leave the
  engine for the group's header bank. When the next group follows at once,
  that slot is also the next CU's position 0, which needs no minimum, so a
  group boundary costs no cycle.
* An engine can start its next group at ``S + 3 Lmax``.

A decision is 8 bits: ``A(p-1)`` in bits 2:0, the continue flags ``c_k(p)``
in bits 6:3 and a spare bit 7, which is 0.

Group control
~~~~~~~~~~~~~

Engine 0 starts group ``g`` when all of these hold:

* group ``g`` is complete in its candidate bank,
* the survivor SRAM ``g mod 2`` has been released by the traceback of group
  ``g - 2``,
* the header bank ``g mod 3`` has been released by the output packer, which
  sent group ``g - 3``,
* no parameter load is in progress.

The traceback of group ``g`` starts when the last engine has finished group
``g`` and the decision SRAM ``g mod 2`` has been released by the output
packer, which sent group ``g - 2``. The output packer sends group ``g`` once
its traceback has ended. So a short group after a long one never writes
survivors that the traceback has not read, and a long stall of ``dec_ready``
stops the engines instead of overwriting decisions or headers that have not
been sent.

Survivor store
~~~~~~~~~~~~~~

A survivor word is 128 bits and holds the decisions of one position of all
sixteen CUs, CU ``c`` in bits ``8c+7`` to ``8c``. Engine ``e`` runs ``3e``
cycles behind engine 0, so the store delays engine ``e``'s decision pairs by
``7 - e`` steps of three cycles (28 steps of 16 bits, 448 flops) and writes
the word for position ``p`` at engine 7's strobe. The survivor SRAMs S0 and
S1 alternate by group parity, at address ``p``.

Traceback
~~~~~~~~~

Traceback reads one survivor word a cycle from position ``16 x ceil(Lmax/16)
- 1`` down to 0, and all sixteen walkers step together. Walker ``c`` starts
from its CU's final state at position ``L_c - 1`` and gives 0 at positions at
or beyond ``L_c``. Each walker shifts its 4-bit result into a 64-bit
register, so that after 16 positions the register holds one output beat,
position ``16b + i`` in bits ``4i+3`` to ``4i``. The sixteen registers are
then written to the decision SRAM at address ``c x 16 + b``, and the walkers
pause for those 16 writes. A group of 256-position CUs takes 256 reads and
256 writes, about 530 cycles with the handover. The decision SRAMs D0 and D1
alternate by group parity.

Output packer
~~~~~~~~~~~~~

For each CU of a group in order, the packer sends a header beat from the
header bank and then ``ceil(L/16)`` position beats read from the decision
SRAM. A full group is 16 x 17 = 272 beats. The output register is a
two-entry skid buffer whose load enable takes ``dec_ready``, so a beat can
leave in every cycle.

Header banks
~~~~~~~~~~~~

Final states, costs, CU lengths and the CU count travel in three header
banks, used in turn by group and tagged with the group number. A bank is
taken when engine 0 starts its group and is released when the last beat of
the group has been sent. With ``dec_ready`` held low, three groups can be
held: one waiting to be sent, one traced and one in the engines.

Parameter sets and commit
~~~~~~~~~~~~~~~~~~~~~~~~~

Software writes lambda and the rates into a staging set over AXI and then
writes ``COMMIT``, which copies the staging set into the committed set of the
register file and toggles a commit flag. The core keeps an active set
(lambda and the eight rate terms) and loads the committed set into it.

The group control samples the commit flag on every ``clk`` edge, and each
change sets its load request. Every ``clk`` cycle of ``rst_n`` sets the
request too, and so does every cycle in which the register block is held
in reset (its registered copy of ``aresetn`` is 0). The request holds until
a load begins. A load
begins when the request is set, no load runs, and the engines are not
latching their copies (the 22 cycles from engine 0's start of a group). At
its first edge the load takes lambda and both rate words of the committed
set into registers of its own, and then forms one rate term per cycle. It
writes the active set at its last step and ends 10 cycles after it began.
A commit that lands during a load changes nothing in it and sets the
request again, so each load takes the set committed last, whole, and no
commit is left unloaded.

Engine 0 does not start a group while a load runs. A load that can begin in
the same cycle as a group start goes first, except in the cycle right after
a load ends, in which a waiting start goes first. A load can hold a waiting
group start for up to 10 cycles. With no commit there is no load, so the
throughput figure holds.

Each engine latches the active set at its own start, so all CUs of a group
use one set. ``STATUS.first_group`` gives the number of the first group
that uses the set of the latest load, and ``STATUS.pending`` is 1 from a
commit until the load that takes it ends.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - holds
     - address
     - power for IR
   * - C0, C1, C2, C3
     - ``fakeram7_256x256``
     - 33.25 x 84.0
     - two candidate banks, even and odd CUs
     - ``(c/2) x 32 + beat``
     - 3.0 mW
   * - S0, S1
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - survivors, by group parity
     - position
     - 2.0 mW
   * - D0, D1
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - decisions, by group parity
     - ``c x 16 + block``
     - 1.2 mW

Each macro sits behind a wrapper (``spo_sram_256x256``, ``spo_sram_256x128``,
``spo_sram_256x64``) that holds its behavioural model for simulation, because
the kit's models OR a write into the old word. The macros are single-port:
one read or one write a cycle, with the read data at the macro's output in
the cycle after the address. Their views are typical only, so they are timed
with a 10% derate, and every SRAM figure is an estimate. Clock-to-output is
218 ps and setup 50 ps.

The IR run counts the power of the table for each macro on top of the
macro's own Liberty power (about 2.8 mW with its clock running), so the SRAM
current is counted twice and the IR figure is pessimistic.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - registers
   * - ``clk``
     - 1,004 ps
     - everything but the register block
   * - ``aclk``
     - 2,008 ps
     - the register block and its AXI4-Lite port

Both clocks come from one source in the SoC and their rising edges are
aligned, so every path between them is timed at 1,004 ps. There is no
asynchronous input and no synchronizer. The SoC must keep the skew between
the two clock ports at the block's edge within 15 ps. This allowance is
added to the setup and hold uncertainty of every path between the two
clocks, in both directions.

Inside the block, the mean insertion delay of the two clocks at the
registers on paths between them must differ by at most 30 ps at SS and at
FF. The ``aclk`` tree is much smaller than the ``clk`` tree, so the flow
puts a chain of buffers between the ``aclk`` port and its tree to meet this.

Clock gates are library cells (``ICGx*_ASAP7_75t_R``) behind
``spo_clock_gate``, with registered enables. They cover each engine, each
beat buffer, the traceback shift registers and the output packer's reads.
Their test enable is ``scan_en``. While ``rst_n`` is asserted every gate is
held open, so the synchronous reset reaches the gated flops. Port flops and
the flops that hold reset control state stay on the ungated clock.

Resets
------

Both resets are synchronous and active low. ``rst_n`` is sampled on ``clk``
and ``aresetn`` on ``aclk``, and the SoC releases each on its own clock's
edge. Scan flops on ASAP7 have no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves
   * - ``rst_n``
     - 8 ``clk`` cycles
     - engines, buffers, banks, group numbers, counters
     - the register file
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - the register file (to its defaults) and the AXI4-Lite port
     - the core, which finishes its groups on its own copies

``cand_ready``, ``dec_valid`` and every AXI ready and valid are ANDed with
their domain's reset at the port, so no transfer completes in a cycle in
which that reset is asserted. The reset then passes straight to an output,
so the resets have tighter input budgets than the data ports: the SoC must
drive ``rst_n`` within 200 ps of the ``clk`` edge and ``aresetn`` within
500 ps of the ``aclk`` edge. Inside the block each reset is registered once before it fans
out, and a clock gate opens in the cycle after that, so the gated flops are
cleared from the third cycle of the reset. Eight cycles of ``rst_n`` leave
five cycles of margin, and the same length also covers the output skid
buffer and the parameter load handshake. Four ``aclk`` cycles of
``aresetn`` cover its register stage and the AXI channels. The load
request is set in every cycle of the register block's reset, so a reset of
any length leaves the request set after the committed set has returned to
the defaults.

After ``aresetn`` alone the core loads the default parameters at its next
load, which begins after the register block's reset has ended, and the
groups already started finish with the sets that they latched. A load that
began before then takes the set that it found and is followed by that one.
After ``rst_n`` alone the core loads the committed set before its first
group. The counter copies on ``aclk`` follow the cleared counters within
two ``aclk`` cycles.

Test
----

Scan is full, in 16 chains balanced within one flop and stitched by
placement, the flops behind each clock gate one after another. The ``aclk`` flops close one chain behind a lockup latch. In the
``shift`` mode both clocks run at 100 MHz, ``scan_en`` is held at 1 and
every clock gate is open. The scan ports stand in the RTL, with
``scan_out`` tied low, and the flow connects them.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - outside
     - inside
   * - ``cand_*`` in and out
     - 400 ps
     - 604 ps, register at the west edge
   * - ``dec_*`` in and out
     - 500 ps
     - 504 ps, register at the east edge
   * - ``s_axi_*`` in and out
     - 1,100 ps
     - 908 ps of 2,008 ps
   * - ``rst_n``
     - 200 ps
     - 804 ps to the reset register, or with ``dec_*`` 274 ps through the
       port gates
   * - ``aresetn``
     - 500 ps
     - 1,508 ps to the reset register, or with ``s_axi_*`` 378 ps through
       the port gates
   * - engine loop stage
     - 
     - one 16-bit add or compare and a select, about half a cycle at SS
   * - SRAM read
     - 
     - 218 ps x 1.1, then a register beside the macro
   * - read broadcast
     - 
     - one cycle from the read register to all eight engines

Uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV on cells and
nets and 10% on the SRAMs. Between ``clk`` and ``aclk`` the clock port skew
adds 15 ps to both. Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded
with 4 fF. Port budgets count from the mean clock arrival at the registers.

Flops, clock buffers and hold buffers are RVT. Logic maps to RVT and LVT,
and SLVT is used only by timing repair. The final netlist must keep SLVT at
28% of cells or less and RVT at 30% or more.

Floorplan
---------

The outline was sized from the cell area of the full-scan netlist with taps,
plus 15,385 um2 of macros, at 54% utilization and 1.6 wide to 1 tall, and is
fixed at RTL freeze. The scan swap adds 0.073 um2 a flop. The flow settings
hold the frozen figures: a core of 280.314 x 175.23 um (5,191 sites of 54 nm
by 649 rows of 270 nm) inside a margin of 2.16 um, which gives the die of
284.634 x 179.55 um (51,106 um2). The floorplan stops when a netlist needs
more than 60% of that core, and the floorplan check holds the die and the
core to the settings.

All macros stand in one row along the north edge, in data order from west to
east: C0|C1, C2|C3, S0|S1, and D0 above D1. Every macro pin lies on one
vertical edge (M4), so the two macros of a pair face each other across a
channel of about 12 um, which also takes their hold buffers. The pins are
24 nm squares on M4 that the router reaches only along an M4 track through
them, so every macro's lower edge lies on a 2.16 um grid from the core
origin, the common multiple of the 270 nm row height and the 48 nm M4 pitch.
The logic band
below the macros holds the input register at the west edge, the read
registers at the channel mouths, the engines in two rows of four, the
survivor store and traceback below S0|S1, the output packer at the east edge
and the register block at the south edge beside the AXI4-Lite pins.

Sizes
~~~~~

A group of sixteen 256-position CUs takes 3 x 256 = 768 cycles in the
engines, which is the throughput target, so ``ENGINES`` is 8. Traceback
needs about 530 cycles and the output 272 beats a group, so neither limits
the rate. The synthesis of run trial-3 gave 9,653 um2 of cells with 16,509 flops.
With 0.073 um2 a flop for the scan swap (1,205 um2), 184 um2 of taps and
15,385 um2 of macros, the core is (9,653 + 1,205 + 184 + 15,385) / 0.54 =
48,940 um2, which at 1.6 to 1 gives a core of about 280 x 175 um. The
macro row is 84 um tall, which leaves a logic band of about 90 um below it.

Pins: ``cand_*`` on the west edge, ``dec_*`` on the east edge, and
``s_axi_*``, the clocks, the resets and the scan ports on the south edge.

Routing and supplies
~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7. The chip top owns every third M7 track over the whole
block for its frame-store buses, so the flow blocks those tracks and the LEF
abstract leaves them free. M8 and M9 carry the chip grid.

The grid has M1 and M2 rails and M5 and M6 straps over logic and macros,
which carry the current sideways. M7 has no legal width between 32 and 160
nm, so the block's M7 supply wires are single 32 nm wires on free tracks,
counted against the block's two thirds of M7. They are the block's supply
pins. The chip grid's M8 straps cross them, and those crossings are the feed
points for the IR analysis. The analysis assumes M8 straps that run east to
west at a pitch of 21.6 um, VDD from 5.4 um and VSS from 16.2 um above the
block's south edge.

The static IR drop limit of 2% per rail is the block's own, measured from
those feed points. The drop in the chip grid above them is the chip's
budget.

The supply wires stand every 42 M7 tracks (2.688 um) for each rail, which
gives 105 wires a rail and 840 feed points. The first grid had them every
84 tracks, and its drop was 1.99% on VDD (trial-7). The drop map of that run
put the loss in the M7 wires themselves. A 32 nm wire has 12.5 ohm/um, and
each wire carried the current of a strip 5.4 um wide for up to 10.8 um from
its feed point, which alone accounts for about 8 mV in the dense logic
(2.1 uA/um2) and 12 to 14 mV beside the decision SRAMs at the east end,
against 0.6 to 1 mV in the sparse corners. Halving the wire pitch halves
that part of the drop, and costs the block one more M7 track in 42 for each
rail. The aim is 1.9% or less on both rails, so that the cells which
closure adds leave at least 0.1 point of margin.
