Naryn-SPO integration notes
===========================

These notes give what the chip top needs to place, power, clock and time
``naryn_spo``, and what the block assumes of the top. The ports and
registers are in the Naryn-SPO interface specification. The power, IR and
clock figures come from the release 1.2 build, trial-13 (commits
``6b47207`` and ``34b92e9``, ``runs/trial13.rst``): its sign-off run and
its own clock report and leakage script on the final database.

Outline and pins
----------------

The block is a rectangle of 284.634 x 179.55 um with its origin at the
south-west corner. Every signal pin is a 24 nm wide pin on a routing track at
the die edge, 84 nm deep.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``cand_valid``, ``cand_ready``, ``cand_cu_last``,
       ``cand_group_last``, ``cand_data[255:0]`` (260)
   * - east
     - M4
     - ``dec_valid``, ``dec_ready``, ``dec_last``, ``dec_data[63:0]`` (67)
   * - south
     - M5
     - ``s_axi_*`` (115), ``clk``, ``aclk``, ``rst_n``, ``aresetn``,
       ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (149)

The west and east pins sit below the macro row, which fills the north part
of the block. The north edge has no pins. The LEF abstract gives the pins,
the supply pins on M7 and obstructions on M1 to M7 that leave the chip top's
M7 tracks free (see Routing and supplies).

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

The ``aclk`` port drives a chain of nine ``BUFx4`` buffers ahead of its
tree, the first three in SLVT, so that both trees reach the crossing
registers at about the same time.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion min / mean / max (ps)
     - sinks
   * - ``clk``
     - SS
     - 410.3 / 458.1 / 519.6
     - 16,209
   * - ``clk``
     - FF
     - 214.7 / 244.7 / 286.0
     - 16,209
   * - ``aclk``
     - SS
     - 447.7 / 450.5 / 453.8
     - 377
   * - ``aclk``
     - FF
     - 247.0 / 249.9 / 252.6
     - 377

At the crossing registers the mean ``clk`` insertion is 0.9 ps below the
mean ``aclk`` insertion at SS and 6.8 ps below it at FF, against a limit of
30 ps, with extracted parasitics. The
top's clock tree should balance the two ports to the block's mean
insertion, since the Liberty models carry these latencies.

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

Timing models
-------------

The block comes with a late and an early Liberty model at each corner, all
of one cell ``naryn_spo``:

.. list-table::
   :header-rows: 1

   * - file
     - read with
     - serves
   * - ``views/naryn_spo_ss_max.lib``
     - ``read_liberty -corner ss -max``
     - setup at SS: input setup, the longest clock-to-output and
       through delays, the late clock latency
   * - ``views/naryn_spo_ss_min.lib``
     - ``read_liberty -corner ss -min``
     - hold at SS: input hold, the shortest clock-to-output and through
       delays, the early clock latency
   * - ``views/naryn_spo_ff_max.lib``
     - ``read_liberty -corner ff -max``
     - setup at FF
   * - ``views/naryn_spo_ff_min.lib``
     - ``read_liberty -corner ff -min``
     - hold at FF

Read both models of a corner into that corner, and check setup and hold at
both corners, as the block's own sign-off does. Each model also carries the
setup and hold checks and both clock latencies, so a tool that reads only
one of them still times the checks correctly, but only the early model
gives the shortest paths out of the block.

The models are derived from the block's derated timing: 5% of on-chip
variation on every cell and net, 10% on the SRAMs, extracted parasitics and
propagated clocks, with the inputs undriven and the outputs loaded with
4 fF. The views stage times every arc of both models in a wrapper and
stops if any differs from the block by more than 2 ps. In trial-13 every
judged arc of each corner agreed to 0.0 ps. The top must not
derate the block's arcs again. In OpenSTA a cell derate of 1.0 on the
models' cell (``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0``
on ``[get_lib_cells naryn_spo_*/naryn_spo]``) takes precedence over a global
derate; this was not tried at a top. The models carry no clock
uncertainty, which the top sets on its clocks as usual.

Routing and supplies
--------------------

The block routes signals on M1 to M7 and leaves every third M7 track free
over its whole area for the top's frame-store buses. The top may route any
net on those tracks, at the minimum M7 width. M8 and M9 belong to the chip
grid.

The block's supply pins are single 32 nm M7 wires on the other tracks, one
VDD and one VSS wire every 2.688 um (105 a rail). Connect them from the chip
grid's M8 straps, whose crossings with these wires are the feed points of
the block's IR analysis. That analysis assumes east-west M8 straps at a
pitch of 21.6 um, VDD from 5.4 um and VSS from 16.2 um above the block's
south edge (840 feed points a rail). A sparser chip grid leaves longer M7
runs between feeds and a larger drop inside the block.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - workload power at TT (trial-13 sign-off run)
     - 74.1 mW (estimate)
   * - static IR drop inside the block, VDD (trial-13 sign-off run)
     - 1.32% (9.2 mV)
   * - static IR drop inside the block, VSS (trial-13 sign-off run)
     - 1.10% (7.7 mV)
   * - leakage at TT (0.7 V, 25 C), final database (trial-13)
     - 1,043 uW, of which 1,031 uW in the SRAMs and 11.6 uW in standard
       cells

The block's static IR limit of 2% per rail is measured from those feed
points. The drop in the chip grid above them is the chip's budget, so plan
the chip grid so that both together stay within the chip's own limit.

Scan
----

Scan is full. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``,
with 1,036 or 1,037 flops each (16,585 in all), stitched by placement,
clock gate by clock gate, so that 42 links cross from one gate's flops to
another's. The ``aclk`` flops close chain 8 behind one lockup latch.
``scan_out`` is undefined in functional mode. During shift, ``scan_en`` is held at 1, both
clocks run at 100 MHz from the tester, and every clock gate is open. The
shift mode's constraints are among the views.

Estimates and what was not checked
----------------------------------

* The SRAMs have typical views only, which the constraints derate by 10%
  at every corner, and their power in the IR analysis is the figure of the
  specification. Every timing figure through an SRAM, the power and the IR
  drop are therefore estimates.
* There is no scan capture mode in the constraints. Capture runs at the
  shift clocks of the tester and was not timed, nor was at-speed test.
* The LEF abstract has not been through a chip-level router or grid
  generator.
* Flat timing of the block inside the chip top was not run. Hold inside a
  block read a few ps worse at a top than alone. The ECO and the leakage
  recovery keep at least 5 ps of hold inside the block at every corner
  for this (trial-13: +13.8, +13.4 and +7.8 ps at SS, TT and FF).
