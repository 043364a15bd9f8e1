First synthesis and the elastic-buffer depth
============================================

Runs ``lane-synth-1``, ``top-synth-1`` and ``lane-synth-2``: the flow's
synthesis (ORFS, Yosys, ASAP7 at the WC corner, LVT, RVT and SLVT, flops
kept to DFFHQN for the scan swap) of each level, counted by unit with
``scripts/unit_counts.py`` from the flow's ``synth_stat.txt``. Counts are
leaf cells of each unit with all its submodules. The Yosys summary line of the
same report gives 39,929 for the partition at depth 8, 484 below the sum by
unit; the difference was not traced, and the figures below are the sums.

Partition, ``EB_DEPTH`` 8 (``lane-synth-1``) and 6 (``lane-synth-2``):

.. list-table::
   :header-rows: 1

   * - unit
     - depth 8
     - depth 6
   * - ``syndrome_engine``
     - 17,273
     - 17,273
   * - ``key_solver``
     - 15,281
     - 15,281
   * - ``marker_lock``
     - 2,128
     - 2,149
   * - ``elastic_buffer``
     - 2,019
     - 1,665
   * - ``symbol_align``
     - 1,671
     - 1,671
   * - ``tx_status_insert``
     - 1,046
     - 1,046
   * - ``tx_port``, ``rx_port``, crossings, wrappers, glue
     - 995
     - 995
   * - total
     - 40,413
     - 40,080

The plan estimates 26,000 cells for the partition. The syndrome engine and
the key solver alone hold 32,554 cells, as the design review expected (R13):
300 constant multipliers in the syndrome update and 58 general GF(2^10)
multipliers in the solver. Every accepted depth leaves the partition above
the estimate, so ``EB_DEPTH`` is set to 6, the depth nearest the plan, and
the partition's outline follows the count (52% starting utilization gives
106.3 x 108.0 um). No function was cut. The locked ``cells`` setting of
52,000 allows up to 78,000 cells in synthesis.

Top, partition as a black box (``top-synth-1``):

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
   * - ``histogram_engine`` (with its SRAM wrapper)
     - 8
     - 14,592
   * - ``lane_crossbar``
     - 1
     - 12,220
   * - ``ser_monitor``
     - 8
     - 7,152
   * - ``csr_block``
     - 1
     - 5,075
   * - ``csr_port``
     - 1
     - 1,715
   * - ``rx_capture``
     - 8
     - 1,600
   * - ``lane_watchdog``
     - 8
     - 1,112
   * - clock muxes, reset synchronizers, glue
     -
     - 388
   * - total
     -
     - 43,854

The top's own logic is 2.6 times the plan's 17,000 cells, within the 51,000
that the locked setting of 34,000 allows in synthesis. The crossbar holds
1,696 data flops and eight 106-bit 8:1 selects, and the histogram engines
hold the 64-bit update loops, queues and slot state.

Together the block synthesizes to about 364,000 cells (eight partitions and
the top), against the plan's 225,000.
