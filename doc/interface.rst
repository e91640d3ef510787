Naryn-SPO interface specification
=================================

This document gives what you see at the ports and registers of
``naryn_spo``, fully enough to build a testbench from it. The function and
the arithmetic are in the Naryn-SPO specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1,004 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset of the core, active low
   * - ``aclk``
     - in
     - 1
     -
     - register clock, 2,008 ps, rising edges aligned with ``clk``
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - synchronous reset of the register block, active low
   * - ``cand_valid``
     - in
     - 1
     - ``clk``
     - candidate beat valid
   * - ``cand_ready``
     - out
     - 1
     - ``clk``
     - candidate beat accepted when high with ``cand_valid``
   * - ``cand_data``
     - in
     - 256
     - ``clk``
     - eight positions, position ``i`` of the beat in bits ``32i+31`` to ``32i``
   * - ``cand_cu_last``
     - in
     - 1
     - ``clk``
     - last beat of a CU
   * - ``cand_group_last``
     - in
     - 1
     - ``clk``
     - with ``cand_cu_last``, closes the group after this CU
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``dec_ready``
     - in
     - 1
     - ``clk``
     - output beat taken when high with ``dec_valid``
   * - ``dec_data``
     - out
     - 64
     - ``clk``
     - header beat or position beat
   * - ``dec_last``
     - out
     - 1
     - ``clk``
     - last beat of a CU
   * - ``s_axi_awaddr``, ``s_axi_awprot``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, in, out
     - 12, 3, 1, 1
     - ``aclk``
     - AXI4-Lite write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``aclk``
     - AXI4-Lite write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``aclk``
     - AXI4-Lite write response
   * - ``s_axi_araddr``, ``s_axi_arprot``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, in, out
     - 12, 3, 1, 1
     - ``aclk``
     - AXI4-Lite read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``aclk``
     - AXI4-Lite read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, 0 in the RTL; once the chains are stitched
       they carry the chain tails, and their value in functional mode is
       not defined

Candidate input
---------------

A beat is taken at a rising edge of ``clk`` where ``cand_valid`` and
``cand_ready`` are both 1. A CU is 1 to 32 beats, so its length ``L`` is 8
times its beat count. The last beat of a CU has ``cand_cu_last`` set, and the
32nd beat ends the CU whatever ``cand_cu_last`` says. ``cand_group_last`` is
read only on a beat with ``cand_cu_last`` (or on a 32nd beat), and closes the
group after that CU. A group also closes after its (2 x ``ENGINES``)th CU,
the 16th with eight engines.

Each 32-bit position field holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``6k+4`` to ``6k`` (k = 0 to 3)
     - ``err_k``, clipped error of vector ``k``
   * - ``6k+5``
     - ``match_k``, vector ``k`` matches here
   * - 31 to 24
     - ``upr``, unmatched-pixel rate in eighth-bits

``cand_ready`` comes from a flop and is ANDed with ``rst_n``. While a new
group has no free bank, the block takes at most two of its beats and then
holds ``cand_ready`` at 0 until a bank is free. ``cand_valid`` may fall and
``cand_data`` change before a beat is taken. The block takes what is on the
candidate inputs at the edge where ``cand_valid`` and ``cand_ready`` are
both 1.

Decision output
---------------

The output carries the groups in order, and within a group the CUs in order.
For each CU there is one header beat and then ``ceil(L/16)`` position beats.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 19 to 0
     - total cost
   * - 28 to 20
     - CU length ``L`` in positions (8 to 256)
   * - 31 to 29
     - 0
   * - 35 to 32
     - CU number within the group
   * - 47 to 36
     - 0
   * - 63 to 48
     - group number, modulo 2^16

.. list-table:: Position beat ``b``
   :header-rows: 1

   * - bits
     - field
   * - ``4i+3``
     - start flag of position ``16b+i``
   * - ``4i+2`` to ``4i``
     - state of position ``16b+i``: 0 unmatched, 1 to 4 vectors 0 to 3

Positions at or beyond ``L`` in the last beat are 0. ``dec_last`` is 1 on
the last position beat of each CU and 0 on headers.

``dec_valid`` comes from the two-entry skid buffer at the east edge and is
ANDed with ``rst_n``. Once ``dec_valid`` is 1, ``dec_data`` and ``dec_last``
hold until the beat is taken, unless ``rst_n`` is asserted. With
``dec_ready`` held at 1 the block can send a beat in every cycle. Within a
group, ``dec_valid`` stays 1 from the first beat to the last, unless
``rst_n`` is asserted.

AXI4-Lite port
--------------

The register block is an AXI4-Lite slave on ``aclk`` with 32-bit data and
12-bit byte addresses. Only word accesses are meant: address bits 1 and 0
are ignored, and ``s_axi_wstrb`` selects the bytes that are written.
``s_axi_awprot`` and ``s_axi_arprot`` are ignored. Every response is OKAY
(0). A read of an address that holds no register returns 0, and a write to
it, or to a read-only register, has no effect.

The slave takes one write and one read at a time. Write address and write
data are taken independently, in either order or together, and the register
is written at the ``aclk`` edge at which the later of the two is taken.
``s_axi_bvalid`` rises in the next cycle and holds until ``s_axi_bready``.
A read address is taken when ``s_axi_arready`` is 1, the register is read at
that edge, and ``s_axi_rvalid`` rises in the next cycle with the data, which
holds until ``s_axi_rready``. The next write address and data are taken at
the earliest at the ``aclk`` edge after the one at which the response is
taken, and the next read address likewise after the read data. While no
write is open, ``s_axi_awready`` and ``s_axi_wready`` are 1, and while no
read is open, ``s_axi_arready`` is 1, except in the first two ``aclk``
cycles after ``aresetn``. Every ready and valid output comes from a flop and
is ANDed with ``aresetn``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5350_4F01
     - block identifier and version
   * - 0x004
     - ``CONFIG``
     - RO
     - ``ENGINES`` (8)
     - bits 3:0 ``ENGINES``
   * - 0x010
     - ``LAMBDA``
     - RW
     - 0x0000_0010
     - bits 7:0 staged lambda, Q4.4
   * - 0x014
     - ``RATE_START``
     - RW
     - 0x2020_2020
     - byte ``k`` staged ``RATE_START[k]``
   * - 0x018
     - ``RATE_CONT``
     - RW
     - 0x0808_0808
     - byte ``k`` staged ``RATE_CONT[k]``
   * - 0x01C
     - ``COMMIT``
     - WO
     - 
     - a write with bit 0 set commits the staged set; reads return 0
   * - 0x020
     - ``STATUS``
     - RO
     - 0x0000_0000
     - bits 15:0 ``first_group``, bit 16 ``pending``
   * - 0x030
     - ``CU_COUNT``
     - RO
     - 0
     - CUs whose last decision beat has been taken
   * - 0x034
     - ``GROUP_COUNT``
     - RO
     - 0
     - groups whose last decision beat has been taken
   * - 0x038
     - ``IN_STALLS``
     - RO
     - 0
     - ``clk`` cycles with ``cand_valid`` 1 and ``cand_ready`` 0
   * - 0x03C
     - ``OUT_STALLS``
     - RO
     - 0
     - ``clk`` cycles with ``dec_valid`` 1 and ``dec_ready`` 0

Bits that a row does not name read 0, and writes to them have no effect.

The committed set (lambda and eight rates) is not readable. It starts at the
reset values of the staging registers. A write to ``COMMIT`` copies the
staging registers into it at the same edge, and sets ``STATUS.pending``
(a read taken at that edge returns the value from before it). The core
then loads the committed set, taking all of it at the first edge
of the load. ``pending`` clears when the load of the set committed last has
ended, and ``first_group`` then gives the number of the first group that
uses that set. A commit made before the load of an earlier one has begun
replaces it, and only the set committed last is loaded, once. A commit made
during a load leaves that load as it is, and its own load follows. With the
engines idle and no load running when the ``COMMIT`` is written, a read of
``STATUS`` whose address is taken at the 7th ``aclk`` edge after the write,
or later, returns ``pending`` 0, and from the 11th edge if a load is
running. A load waits while the engines latch their copies at a group's
start and while another load runs, so ``pending`` clears at the latest for
a read taken at the 23rd ``aclk`` edge after the write (the 20th with six
engines), if no further commit follows.

While ``rst_n`` is asserted, and until the load that follows it has ended,
``pending`` reads 1. ``STATUS`` then reads the reset value of the table.
``aresetn`` does not clear ``STATUS``. After ``aresetn`` alone, ``pending``
is 1 until the load that follows the reset has ended, and ``first_group``
then gives the first group that starts after it.

The counters count on ``clk``, wrap at 2^32 and are cleared by ``rst_n``.
The register block refreshes an ``aclk`` copy of each counter in every
``aclk`` cycle, and a read returns that copy, so a value read is at most
four ``clk`` cycles old. ``STATUS`` is also an ``aclk`` copy of ``clk``
state and follows it as closely, except that ``pending`` is set from the
edge of the ``COMMIT`` write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one register taken at the same ``aclk`` edge
     - the read returns the value from before the write
   * - write of a staging register at the edge of a ``COMMIT`` write
     - cannot happen, the slave takes one write at a time
   * - write to a counter while it counts
     - the write has no effect, the counter counts on
   * - ``COMMIT`` while groups run
     - groups that have started keep their set, the first group started
       after the load uses the new set (``STATUS.first_group``)
   * - ``COMMIT`` twice before a load
     - the second set is loaded, once
   * - ``COMMIT`` during a load
     - the load ends with the set that it took at its start, the new set
       is loaded after it, and ``pending`` stays 1 until that load ends
   * - ``aresetn`` during a load
     - the load ends with the set that it took, a load of the defaults
       follows once ``aresetn`` has ended, and ``pending`` stays 1 until it
       ends
   * - ``aresetn`` while a commit waits for its load
     - a load that begins before the register block has returned the
       committed set to the defaults still takes the waiting set, and
       groups that start before the next load use it. The core then loads
       the defaults, and ``pending`` stays 1 until that load ends
   * - ``rst_n`` during a candidate beat
     - no beat is taken in any cycle in which ``rst_n`` is 0, and the
       partly received group is discarded
   * - ``rst_n`` during an output beat
     - ``dec_valid`` is 0 from the first cycle in which ``rst_n`` is 0,
       and the groups not yet sent are lost
   * - ``aresetn`` during an AXI transfer
     - every ready and valid is 0 from the first cycle in which
       ``aresetn`` is 0, the transfer is lost and the register file returns
       to its reset values
   * - ``aresetn`` alone, groups running
     - the core keeps running, the groups started keep their sets, and the
       core loads the defaults at the first load that begins after the
       register block's reset has ended, and ``STATUS.first_group`` then
       gives the first group that starts after that load
   * - ``rst_n`` alone, AXI traffic
     - the register block keeps its registers and transfers, the counters
       read 0 after the reset, and ``STATUS`` reads 0 once the core has
       loaded the committed set
   * - first ``clk`` cycle after ``rst_n`` ends
     - ``cand_ready`` and ``dec_valid`` are 0, and ``cand_ready`` is 0 in
       the first two ``clk`` cycles in which ``rst_n`` is 1 and 1 from the
       third
   * - first ``aclk`` cycle after ``aresetn`` ends
     - every AXI ready and valid is 0, and ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` are 0 in the first two
       ``aclk`` cycles in which ``aresetn`` is 1 and 1 from the third
