Naryn-SPO integration notes
===========================

These notes give what the chip top must provide around ``naryn_spo`` and
what the block assumes of it. The ports and registers are in the Naryn-SPO
interface specification.

Clocks
------

``clk`` (1,004 ps) and ``aclk`` (2,008 ps) must come from one source with
aligned rising edges. Paths between them are single-cycle paths at
1,004 ps inside the block, with no synchronizer. The skew between the two
clock ports at the block's edge must stay within 15 ps at every corner. The
block's constraints add these 15 ps to the setup and hold uncertainty of
every path between the clocks, so a larger skew is not covered by its
sign-off and can fail hold on the counter and commit paths, which nothing
outside the block can repair.

Resets
------

Both resets are synchronous and active low. The SoC must drive ``rst_n``
within 200 ps of the ``clk`` edge and ``aresetn`` within 500 ps of the
``aclk`` edge, because each reset is ANDed into the ready and valid outputs
of its ports. Hold each reset for at least its minimum length: 8 ``clk``
cycles for ``rst_n`` and 4 ``aclk`` cycles for ``aresetn``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside budget
   * - ``cand_*``
     - west
     - ``clk``
     - 400 ps in and out
   * - ``dec_*``
     - east
     - ``clk``
     - 500 ps in and out
   * - ``s_axi_*``
     - south
     - ``aclk``
     - 1,100 ps in and out
   * - ``rst_n``
     - south
     - ``clk``
     - 200 ps in
   * - ``aresetn``
     - south
     - ``aclk``
     - 500 ps in
   * - ``scan_*``
     - south
     - ``clk``
     - 400 ps in and out

Budgets count from the mean clock arrival at the block's registers. Inputs
are assumed to be driven by ``BUFx2_ASAP7_75t_R`` and outputs to see 4 fF.

Routing and supplies
--------------------

The block routes signals on M1 to M7 and leaves every third M7 track free
over its whole area for the top's frame-store buses. M8 and M9 belong to the
chip grid. The block's supply pins are single 32 nm M7 wires on the other
tracks. Connect them from the chip grid's M8 straps, whose crossings with
these wires are the feed points of the block's IR analysis. That analysis
assumes east-west M8 straps at a pitch of 21.6 um, VDD from 5.4 um and VSS
from 16.2 um above the block's south edge. A sparser chip grid leaves longer
M7 runs between feeds and a larger drop inside the block.

The block's static IR limit of 2% per rail is measured from those feed
points. The drop in the chip grid above them is the chip's budget, so plan
the chip grid so that both together stay within the chip's own limit.
