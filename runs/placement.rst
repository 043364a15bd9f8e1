Placement of both levels
========================

Runs ``lane-place-2``, ``top-place-1`` and ``top-place-2``. The partition
was placed at ``EB_DEPTH`` 6, and the top on the partition's views written
from that placement (an abstract and a timing model for each corner, each in
a session of its own). Figures come from ``scripts/critical_paths.tcl`` on
the detailed-placement databases, at SS in functional mode with ideal clocks
and parasitics estimated from placement, 5% derates and 30 ps of
uncertainty. The SRAM carries the 10% derate of its typical-only view.

Results
-------

.. list-table::
   :header-rows: 1

   * - path
     - level
     - slack (ps)
   * - worst path of the partition (``stat_eb_reading`` output budget)
     - partition
     - +61.9
   * - solver iteration (``gamma`` to ``delta``, 46 broadcast loads)
     - partition
     - +93.7
   * - syndrome update
     - partition
     - +171.9
   * - ``lane_rx_data`` output budget
     - partition
     - +105.3
   * - ``lane_tx_data`` input budget
     - partition
     - +159.0
   * - worst path of the top (``LANE_MAP`` register to a crossbar output)
     - top
     - +46.2
   * - hop to the crossbar, lane 0 / lane 7
     - top
     - +541.1 / +303.9
   * - hop from the crossbar, lane 0 / lane 7
     - top
     - +522.5 / +277.0
   * - histogram loop, lane 0 / lane 7
     - top
     - +161.6 / +166.2
   * - PHY receive into ``rx_capture``, all lanes
     - top
     - +478.4 to +483.0

Both levels are within the 5% of the period asked of placement (WNS no worse
than -47 ps) with margin. The histogram loop of lane 7 reads:

.. code-block:: text

   239.8  239.8 ^ monitor[7].u_histogram_engine/u_ram/u_ram/rd_out[0] (fakeram_256x64)
    36.1  275.9 ^ monitor[7].u_histogram_engine/_1693_/Y (AND3x1_ASAP7_75t_R)
    59.9  335.7 ^ monitor[7].u_histogram_engine/_1694_/Y (AO21x1_ASAP7_75t_R)
    80.6  416.3 ^ .../u_increment/u_level_four/_02_/Y (AND4x2_ASAP7_75t_L)
   125.9  542.2 ^ .../u_increment/u_level_sixteen/_15_/Y (AND4x2_ASAP7_75t_L)
    64.1  606.2 ^ .../u_increment/u_level_sixty_four/place14111/Y (BUFx3_ASAP7_75t_L)
    42.2  648.4 ^ .../u_increment/u_level_sixty_four/_22_/Y (AND2x2_ASAP7_75t_R)
    24.6  672.9 ^ .../u_increment/_28_/Y (XOR2x1_ASAP7_75t_L)
    41.7  714.6 ^ monitor[7].u_histogram_engine/_2092_/Y (AND3x1_ASAP7_75t_R)
          714.7   data arrival time
          880.9   data required time
          166.2   slack (MET)

The SRAM's access is the 240 ps that the design review budgeted (R11). The
bypass select comes from registers, so one AND-OR follows the read data, then
three AND4 levels of the radix-4 incrementer and its XOR. With 166 ps left
before any clock offset, the loop may not need the planned early SRAM clock;
that is decided once the tree is built and the SRAM's hold at its inputs is
known. The solver iteration has 94 ps with ideal clocks, most of it lost to
the broadcast of the discrepancy's partial products to 29 elements through a
chain of four buffers.

The long hops of lane 7, the farthest from the crossbar, keep about 280 ps;
the two reserve cycles of the latency table are not needed at placement.

The failed first top placement
------------------------------

``top-place-1`` ended with 848 failing endpoints, WNS -681.9 ps and TNS
-529,213 ps. The flow's repair log gave:

.. code-block:: text

   [INFO RSZ-0094] Found 848 endpoints with setup violations.
   0* | ... | -683.344 | -570611.9 | -530611.8 | 848 | u_lane7/phy_rx_data[99]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   u_lane7/lane_tx_data[93] (pcs_lane)   409.71  593.52 -183.81 (VIOLATED)

800 of the 848 endpoints were the partitions' ``phy_rx_data`` pins and most
of the rest their ``lane_tx_data`` pins, every lane alike, so the cause lay in
the boundary between the levels and not in any one route. Repair could only
swap threshold voltages on them. The flow's views and constraints were changed
before ``top-place-2``, which has no failing endpoint, but the log of
``top-place-1`` was overwritten by the next run before its worst path was
read in full, so which change removed the fault is not recorded. The
partition's input budgets in ``top-place-2`` are those stated in its sign-off
configuration (``phy_rx_data`` 300 ps, north-edge inputs 700 ps, from the mean
clock arrival).

What was not run
----------------

No clock tree, routing, hold repair, DRC or extraction has been run. Hold at
the FF corner (-12.2 ps on the SRAM write data before hold repair, from the
flat timing script on these databases) and every figure that needs a clock
tree are open. The scan chains are stitched by ``flow/scripts/scan_stitch.tcl``
in trial runs only; the flow's placed databases have unstitched chains.
