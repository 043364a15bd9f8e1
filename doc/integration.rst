PCS monitor-retimer integration notes
=====================================

The block ``pcs_monitor`` is one direction of the retimer's PCS monitor, and
the chip holds two of them. It is delivered as a hard macro with eight copies
of the hardened lane partition ``pcs_lane`` and eight ``fakeram_256x64``
SRAMs inside. Its outline is an L of 930.096 x 267.840 um whose north-east
notch, 464.832 x 108.000 um from (465.264, 159.840), is left for the chip's
management controller. The PHY ports lie on the south edge, the register
port and the flags on the notch's edges and the test ports on the west edge.
The specification's physical plan derives these sizes.

The block is not signed off. The partition passes its sign-off
(``lane-signoff-3``, repeated with the same figures in ``lane-signoff-5``).
The top's last whole sign-off run (``top-signoff-5``, on the fourth pass's
database ``top-route-5``) fails on timing, clock slew and electrical checks,
which are listed under Open items. Run names are those of the project's run
table.

Views
-----

``make views`` builds both levels and writes each level's views under
``build/flow/LEVEL/``, where LEVEL is ``pcs_lane`` or ``pcs_monitor``. The
file names below are those that the ``views`` target writes. The integrator
reads the top's views, and the partition's where a flat run needs them.

.. list-table::
   :header-rows: 1

   * - view
     - file, as the ``views`` target writes it
     - notes
   * - layout
     - ``build/flow/LEVEL/final.gds``
     - The top's GDS holds the partition's layout and the kit's cells. The
       kit has no layout for ``fakeram_256x64``, so that cell is empty, as
       in the stock flow, and the chip must supply it.
   * - abstract
     - ``build/flow/LEVEL/views/LEVEL.lef``
     -
   * - timing models
     - ``build/flow/LEVEL/views/LEVEL_ss.lib``, ``LEVEL_tt.lib``,
       ``LEVEL_ff.lib``
     - Written from the routed database with its extracted parasitics, one
       corner per session, as the flow writes the partition's today. One
       model carries both modes, with ``scan_clk`` logically exclusive of
       the functional clocks. The SRAM has a typical view only, taken with
       a 10% derate at every corner, so every figure that passes through an
       SRAM is an estimate.
   * - netlist
     - ``build/flow/LEVEL/views/LEVEL.v``
     - after scan stitching, clock trees and repair
   * - parasitics
     - ``build/flow/LEVEL/views/LEVEL.spef``
     - from the flow's extraction of the final database
   * - constraints
     - ``build/flow/LEVEL/views/LEVEL.func.sdc``,
       ``build/flow/LEVEL/views/LEVEL.shift.sdc``
     - the two modes, below
   * - partition pin order
     - ``build/flow/pcs_lane/views/pcs_lane_pins.csv``
     - one row per pin, edge and position, below

Two reports go with the views. The scheduled SRAM clock offsets are written
by the top's clock-tree stage to ``build/flow/pcs_monitor/offsets.txt``, and
each level's hold-buffer area by ``scripts/budgets.sh final`` to
``build/budgets/final/hold_buffers.log``.

Modes and constraints
---------------------

The block has two modes, each with one constraint file per level
(``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``), which
the views hold as ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``.

.. list-table::
   :header-rows: 1

   * - mode
     - held by case analysis
     - clocks
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``scan_clk`` = 0
     - ``core_clk`` and ``rx_clk_0`` to ``rx_clk_7`` at 941 ps, ``reg_clk``
       at 10 ns
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1, ``core_clk``, ``rx_clk_*`` and
       ``reg_clk`` = 0
     - ``scan_clk`` at 10 ns

Uncertainty is 30 ps for setup and 10 ps for hold on every clock, with 5%
early and late derates. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and
every output loaded with 4 fF. ``rx_clk_N``, ``core_clk`` and ``reg_clk``
are asynchronous to each other. Paths between them end on synchronizers or
on data held by a synchronized toggle, and are bounded at one 941 ps period
with no hold check. The raw resets are bounded in the same way. In the
functional mode the scan chain ends are bounded at 2 ns, and the chains'
lockup crossings between ``core_clk`` and the receive clocks at one period,
since the scan flops' scan-input checks hold whatever ``scan_en`` is.

The constraint files take each port delay from the mean clock arrival at the
level's own registers through the sign-off command's SDC helper
(``at_mean_arrival``, sourced from ``/opt/signoff/sdc.tcl``). A chip flow
that reads them needs that helper or the delays that it resolves to.

No capture mode is constrained, since the specification defines only these
two.

Clock insertion
---------------

The port budgets count from the mean arrival of each clock at the block's
registers, so the PHY and the port manager must see their clocks at the same
insertion as the block. The block's targets at SS, from its clock port to
every register through both levels, are:

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS
     - skew target
     - measured through both levels (``budgets-final-5``)
   * - ``core_clk``
     - 595 ps
     - 100 ps
     - 530.2 to 664.1 ps, mean 594.0 ps, skew 133.9 ps
   * - ``rx_clk_N``
     - 350 ps
     - 80 ps
     - 316.9 to 413.9 ps, mean 338.6 to 340.6 ps, skew 85.9 to 96.3 ps

The PHY transmit clock and the port manager's clock must be built to the
595 ps of ``core_clk``, and each lane's CDR clock at the PHY's receive
registers to the 350 ps of ``rx_clk_N``. Both skews are over their targets.
``reg_clk`` has no insertion target, since the register port has 5 ns each
way. In the shift mode ``scan_clk`` reaches the top's registers at 1,036 ps
in the mean at SS (975 to 1,146 ps, ``top-route-5`` after its clock tree),
and the tester's 5 ns each way count from that arrival.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional mode
     - shift mode
   * - ``phy_rx_data_N``
     - ``rx_clk_N``
     - input valid 50 ps to 376 ps after the clock
     - input, 0 to 5 ns
   * - ``phy_tx_data_N``
     - ``core_clk``
     - output due 376 ps before the clock, held 30 ps
     - output due 5 ns before the clock, held 30 ps
   * - ``fec_degraded``
     - ``core_clk``
     - output, 518 ps, hold 0
     - output, 0 to 5 ns
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - ``reg_clk``
     - input, 0 to 5 ns
     - input, 0 to 5 ns
   * - ``csr_ack``, ``csr_rdata``, ``csr_error``
     - ``reg_clk``
     - output, 0 to 5 ns
     - output, 0 to 5 ns
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - bounded at 2 ns, no hold check
     - 0 to 5 ns each way
   * - ``core_rst_n``, ``rx_rst_n_N``, ``reg_rst_n``
     - none
     - bounded at 941 ps, no hold check
     - bounded at 941 ps, no hold check

The PHY and flag budgets are the specification's limits. The partition's
own budgets are derived from them in the specification's physical plan, and
are met inside the block.

Resets
------

Each clock domain has an active-low reset port, ``core_rst_n``,
``rx_rst_n_N`` (one per lane) and ``reg_rst_n``. Each is asynchronous at the
port and enters a two-flop synchronizer of its own domain, which
``test_mode`` holds inactive. A reset takes effect for certain when held low
for at least four cycles of its running clock. From power-up the outputs
are undefined until each domain's reset has acted. Each domain may be reset
alone at any time, and the specification's section Resets states what that
does.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``test_mode``
     - static, 1 in test: ``scan_clk`` on every clock root, resets held
       inactive, SRAM chip enables held low
   * - ``scan_en``
     - 1 to shift, also the clock gates' test enable
   * - ``scan_clk``
     - 10 ns shift clock from the tester
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - 36 chains. Bits 4N to 4N+3 are partition N's four chains of 751 or
       752 flip-flops, bits 32 to 35 the top's four chains of 1,825
       (first full pass, ``lane-route-1`` and ``top-cts-1``).

Lockup latches stand wherever a chain changes clock-tree branch, nine in
each partition and 145 in the top. Every chain loads and unloads through the
top's ports on both levels' final netlists (``budgets-final-5``, 36 of 36).

Supply
------

The block has one supply, VDD and VSS, always on. Its supply pins are the
top's M9 straps, 1.6 um wide at a 21.6 um pitch, running north and south
over the whole L. The partitions' own supply pins are M5 straps inside the
block, which the top's grid reaches.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - power on the sustained workload, whole block
     - 204.5 mW
     - ``top-signoff-5``
   * - of which each partition
     - 16.17 mW
     - ``lane-signoff-3``
   * - static IR drop, top (2% allowed)
     - 1.07% on VDD and on VSS
     - ``top-signoff-5``
   * - static IR drop, partition (1% allowed)
     - 0.31%
     - ``lane-signoff-3``

The workload runs all eight lanes at line rate. Each SRAM is counted at the
specification's 3 mW. The chip's two blocks draw twice the block's figure,
409 mW. The top's drop is computed with the supply held at its M9 pins, so
the drop in the chip's own grid down to those pins comes on top of the
block's 1.38% and is not part of the block's 3%.

Partition pin order
-------------------

The partition's pin order is given by its abstract and its pin-order file
(see Views). Every copy is placed in R0, so all eight have the same order.
Pins stand on the south and north edges only, alternating between M3 and
M5, 2 um clear of the corners. On the south edge ``phy_rx_data[0]`` to
``[99]``, ``rx_clk``, ``rx_rst_n`` and ``phy_tx_data[0]`` to ``[99]`` run
west to east. The north edge carries the scan ports, ``core_rst_n``, the
marker settings, the status and result ports, the elastic-buffer read port,
``core_clk``, the crossbar's transmit port and ``cfg_tx_status``, in that
order. The specification's physical plan gives the groups and pitches.

Open items
----------

These stand in ``signoff/pending`` with their figures.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - top timing
     - setup -29.75 ps at SS on one endpoint. Hold at FF -39.1 ps
       (functional, 153 endpoints, crossbar to the partitions'
       ``lane_tx_data``) and -54.0 ps (shift, 708 endpoints, receive capture
       to the partitions' ``phy_rx_data``).
     - ``top-signoff-5``
   * - top clock slew
     - 140.4 ps at TT on 40 register clock pins, 60 ps allowed
     - ``top-signoff-5``
   * - top slew
     - over 0.32 ns at 244 pins at SS, worst 0.497 ns in the crossbar
     - ``top-signoff-5``
   * - flat timing across both levels
     - functional setup -29.7 ps at SS, hold -46.5 ps at FF; shift hold
       -65.5 ps at FF
     - ``budgets-final-5``
   * - ``core_clk`` insertion and skew
     - 211 registers outside 595 +/- 50 ps, skew 133.9 ps
     - ``budgets-final-5``
   * - ``rx_clk_N`` insertion and skew
     - one lockup latch per lane outside 350 +/- 40 ps, skew 85.9 to
       96.3 ps
     - ``budgets-final-5``
   * - SRAM clock offsets
     - SRAMs 4 to 7 121 to 170 ps over the 120 ps limit
     - ``budgets-final-5``
   * - hold buffers
     - 8.46% of the top's cell area, 8% allowed
     - ``budgets-final-5``

Besides these, ``make signoff`` has not yet run to its end in one session,
the SRAM's layout is not part of the delivery, and the SRAM timing rests on
a typical-only view.
