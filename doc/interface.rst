PCS monitor-retimer interface
=============================

This document gives what is seen at the ports and registers of
``pcs_monitor``, and of the lane partition ``pcs_lane`` where it meets the
top. Behaviour behind the ports is in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 941 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_clk_0`` to ``rx_clk_7``
     - in
     - 1
     -
     - receive clock of lane N, 941 ps
   * - ``rx_rst_n_0`` to ``rx_rst_n_7``
     - in
     - 1
     - async
     - receive reset of lane N, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 10 ns
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``phy_rx_data_0`` to ``phy_rx_data_7``
     - in
     - 100
     - ``rx_clk_N``
     - receive words, valid 50 ps to 376 ps after the clock
   * - ``phy_tx_data_0`` to ``phy_tx_data_7``
     - out
     - 100
     - ``core_clk``
     - transmit words, due 376 ps before the clock, held 30 ps
   * - ``fec_degraded``
     - out
     - 8
     - ``core_clk``
     - degraded-SER flag of receive lane N in bit N, 518 ps output delay
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``csr_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 12
     - ``reg_clk``
     - register address (one address per 32-bit register)
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is 1 after a read
   * - ``csr_error``
     - out
     - 1
     - ``reg_clk``
     - the request was refused, valid while ``csr_ack`` is 1
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` on every clock root and holds resets inactive
   * - ``scan_in``
     - in
     - 36
     - ``scan_clk``
     - chain inputs: bits 4N to 4N+3 partition N, 32 to 35 the top
   * - ``scan_out``
     - out
     - 36
     - ``scan_clk``
     - chain outputs, in the same order

Register protocol
~~~~~~~~~~~~~~~~~

A transfer is a four-phase handshake on ``reg_clk``:

#. The requester sets ``csr_write``, ``csr_addr`` and, for a write,
   ``csr_wdata``, and raises ``csr_req``. They stay stable until ``csr_ack``
   rises.
#. The block raises ``csr_ack`` with ``csr_error`` and, for a read,
   ``csr_rdata`` valid.
#. The requester drops ``csr_req``.
#. The block drops ``csr_ack``. The next request may be raised in the cycle
   after ``csr_ack`` is seen low.

``csr_rdata`` is 0 on a write or a refused request. A refused request
(``csr_error`` = 1) has no effect. A request is refused when its address is
not in the register map, or when the core side is in reset or clearing its
histograms. A request raised while ``reg_rst_n`` is low, or in the first
cycles after it rises, is held off until the register side leaves reset and
is then served.

Registers
---------

Addresses are in units of one 32-bit register. Unused bits read 0 and are
ignored on write. A write to a read-only register is acknowledged without
error and has no effect. RW registers read back what was written. Domain
``reg`` registers are reset by ``reg_rst_n`` and domain ``core`` registers by
``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - bits and reset value
   * - 0x000
     - ``ID``
     - RO
     - core
     - 0x50434D31
   * - 0x001
     - ``LANE_MAP``
     - RW
     - core
     - [3t+2:3t] source lane of transmit lane t; reset 0xFAC688 (lane t from
       lane t)
   * - 0x002
     - ``LANE_STATUS``
     - RO
     - core
     - [7:0] lane N locked, [15:8] lane N degraded (as ``fec_degraded``),
       [23:16] lane N elastic buffer reading
   * - 0x003
     - ``WATCHDOG``
     - RW
     - core
     - [15:0] cycles without a result before a lane is reported unlocked, 0
       disables; reset 1024
   * - 0x004
     - ``HIST_SLOT_LENGTH``
     - RW
     - core
     - [23:0] codewords per histogram slot, 0 holds the slot; reset 0
   * - 0x005
     - ``HIST_HIGH``
     - RO
     - core
     - high word of the counter whose low word was read last; reset 0
   * - 0x006
     - ``HIST_SLOT``
     - RO
     - core
     - [4N+3:4N] current slot of lane N; reset 0
   * - 0x007
     - ``EB_FLAGS``
     - RW1C
     - core
     - [7:0] overflow seen on lane N, [15:8] underflow seen on lane N;
       sticky, cleared by writing 1
   * - 0x100 + 16N
     - ``MARKER_SPACING``
     - RW
     - reg
     - [15:0] codewords from one marker codeword to the next, 0 holds the lane
       in search; reset 1024
   * - 0x101 + 16N
     - ``LOCK_MISSES``
     - RW
     - reg
     - [3:0] consecutive missed markers that lose lock, 0 acts as 1; reset 3
   * - 0x102 + 16N
     - ``SER_WINDOW``
     - RW
     - core
     - [23:0] codewords per window, 0 turns the monitor off; reset 0
   * - 0x103 + 16N
     - ``SER_ACTIVATE``
     - RW
     - core
     - [23:0] sum at or above which a clear flag is set; reset 0
   * - 0x104 + 16N
     - ``SER_DEACTIVATE``
     - RW
     - core
     - [23:0] sum at or below which a set flag is cleared; reset 0
   * - 0x105 + 16N
     - ``SER_UNCORR_WEIGHT``
     - RW
     - core
     - [7:0] errors counted for an uncorrectable codeword; reset 16
   * - 0x106 + 16N
     - ``SER_LAST_SUM``
     - RO
     - core
     - [23:0] sum of the last completed window; reset 0
   * - 0x107 + 16N
     - ``CW_COUNT``
     - RO
     - core
     - [31:0] codewords measured on lane N, wrapping; reset 0
   * - 0x800 + 256N + 16S + B
     - ``HIST``
     - RO
     - core
     - low word of lane N's counter for slot S, bin B; loads ``HIST_HIGH``

N is the lane (0 to 7). Addresses 0x108 to 0x10F + 16N and every address not
listed are unmapped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a counter read and an update of the same counter
     - A read is served only in a cycle with no update in the pipeline. It
       returns the counter with every update that entered the pipeline before
       it, and without results still waiting in the queue. Low and high words
       come from the same SRAM read, so the 64-bit value is consistent.
   * - a counter read during a slot advance
     - The counters of the new slot read 0 from the advance on, whether or
       not their clearing write has happened. The order between a read and a
       result that arrives at the same time is free.
   * - a register request during or just after a core reset
     - Answered with ``csr_error`` while the register side sees the core in
       reset or clearing. The first request after that is served normally.
   * - a register request during or just after a register reset
     - Held off while ``reg_rst_n`` is low and for seven ``reg_clk`` cycles
       after it rises (the synchronizer's two, the register port's reset
       stage and the port's four after its reset), then served.
   * - a register request during a lane's receive reset
     - Served. A marker setting written then is loaded when the lane leaves
       reset.
   * - a ``LANE_MAP`` write under traffic
     - Takes effect at the crossbar output in the second cycle after the
       write. The affected transmit lanes drop their pending parity change
       and pass the new source's words unchanged until its next marker
       codeword.
   * - two transmit lanes on one source
     - Both send the same words, each with the status of that source.
   * - a ``SER_WINDOW`` write
     - Restarts the lane's window with a sum of 0; the flag keeps its value
       unless the window is 0.
   * - ``EB_FLAGS`` clear and a new event in the same cycle
     - The new event wins and the bit stays set.
   * - a ``HIST_SLOT_LENGTH`` write
     - Counts already made in the current slot stay; the slot advances when
       the count reaches the new length (or at once if it is already past).

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``core_clk``, ``rx_clk``, ``scan_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``rx_rst_n``
     - in
     - 1
     - async
     - resets, synchronized inside
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 4
     -
     - test controls and chain inputs
   * - ``scan_out``
     - out
     - 4
     - ``scan_clk``
     - chain outputs
   * - ``phy_rx_data``
     - in
     - 100
     - ``rx_clk``
     - from the top's ``rx_capture`` register
   * - ``phy_tx_data``
     - out
     - 100
     - ``core_clk``
     - transmit words, from the ``tx_port`` register
   * - ``lane_rx_data``, ``lane_rx_side``
     - out
     - 100, 6
     - ``core_clk``
     - elastic-buffer read register; the top does not read
       ``lane_rx_side[2]`` (``cw_start``)
   * - ``lane_tx_data``, ``lane_tx_side``, ``lane_tx_restart``
     - in
     - 100, 6, 1
     - ``core_clk``
     - from the crossbar output register; ``lane_tx_side[2]`` is reserved and
       0
   * - ``cw_valid``, ``cw_degree``, ``cw_uncorrectable``, ``cw_marker``
     - out
     - 1, 5, 1, 1
     - ``core_clk``
     - one codeword result, for one cycle; ``cw_marker`` is unconnected at the
       top
   * - ``cfg_marker_spacing``, ``cfg_lock_misses``
     - in
     - 16, 4
     - ``reg_clk``
     - held copy of the marker settings
   * - ``cfg_load_req``
     - in
     - 1
     - ``reg_clk``
     - settings load toggle
   * - ``cfg_load_ack``
     - out
     - 1
     - ``rx_clk``
     - settings load acknowledge toggle
   * - ``cfg_tx_status``
     - in
     - 2
     - ``core_clk``
     - status for the transmit lane: bit 0 degraded, bit 1 locked
   * - ``stat_locked``
     - out
     - 1
     - ``core_clk``
     - receive side locked, synchronized
   * - ``stat_eb_overflow``, ``stat_eb_underflow``, ``stat_eb_reading``
     - out
     - 1
     - ``core_clk``
     - elastic-buffer events (one cycle each) and reading state
