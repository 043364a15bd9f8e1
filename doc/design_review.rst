Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added the cases S1 to S4. Each finding below was checked
against the plan, and the plan and the specification were changed where the
case held. The last column names the bench run (``+test=NAME`` of the top
bench), unit bench or flow run that covers it. Runs under ``runs/`` are
described in the run table there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Berlekamp-Massey over 30 syndromes gives L = 15 for nearly every
       codeword with 16 or more errors, so a bench that expects the injected
       count, or bin 0 for every codeword past 15 errors, fails.
     - high
     - Uncorrectable stays defined as L over 15. The specification states the
       behaviour, the model runs the same algorithm, and every expected
       degree, bin and flag comes from the model.
     - ``errors`` (0 to 40 injected errors against the model)
   * - R2
     - A toggle handshake with one side reset: the reset returns the sender's
       toggle to 0 and the receiver sees a result that was never sent, or a
       refused register write is replayed at release.
     - high
     - Every stateful crossing is reset from both sides, each reset
       synchronized across, and a receiver loads its last-seen flop from its
       synchronizer during either reset.
     - ``core_reset``, ``rx_reset``, ``reg_reset`` (each at both toggle
       parities, with an access in the first cycle after release)
   * - R3
     - The elastic buffer started at half full by the synchronized count
       settles two to three words fuller than planned; at depth 6 words are
       overwritten as they are read.
     - high
     - Reading starts at a threshold derived from the synchronizer lag, which
       places the true fill at half depth. The writer never stalls, and
       overflow and underflow are judged against the true limits.
     - elastic-buffer unit bench (depths 6, 8 and 12, phase sweep)
   * - R4
     - Plain Gray pointers over 0 to 2D - 1 change several bits at the wrap
       for most depths from 6 to 12, so a sampled pointer gives a false fill.
     - high
     - Pointers step through indices 16 - D to 15 + D of the 5-bit reflected
       Gray code, which changes one bit per step at every depth.
     - elastic-buffer unit bench (one-bit-per-step assertion)
   * - R5
     - A stopped ``rx_clk`` with its reset high drains the buffer, restarts it
       at the wrong fill and leaves the lane reported locked with a stale flag.
     - medium
     - The buffer restarts on loss of lock or a fill out of range, and a core
       watchdog reports the lane unlocked when results stop.
     - ``rx_clk_stop``
   * - R6
     - Marker settings held as core registers return to defaults on a core
       reset alone, and every lane loses lock; a multi-bit setting can be
       sampled half-written.
     - medium
     - The settings live on ``reg_clk`` and load into ``rx_clk`` shadow
       registers by a handshake, and a core reset touches neither.
     - ``core_reset`` (non-default spacing, lanes stay locked)
   * - R7
     - SER flag with equal thresholds and a sum equal to both is undefined,
       and so is a window of 0.
     - medium
     - A clear flag is set at or above the activate threshold, a set flag is
       cleared at or below the deactivate threshold, and a window of 0 turns
       the monitor off.
     - ``ser``
   * - R8
     - Throughput counted in transmitted words is always 100 (fill words
       count), and counted from reset it never reaches 100.
     - medium
     - The figure counts data words delivered intact and in order over words
       offered, from the first data word of the last lane to start.
     - ``workload`` (``FIGURE line_rate_pct``)
   * - R9
     - With every receive register inside the partition, the top's receive
       budget counted from the bare clock edge misses hold by about 275 ps,
       and the hold buffers exceed 8% of the top's cell area.
     - high
     - The receive port registers (``rx_capture``) sit in the top's south
       strip on ``rx_clk_N`` at the partition's insertion delay.
     - runs ``top-cts-1`` (receive paths on the partition's final views, hold
       repaired at FF) and ``budgets-final-1`` (hold buffers 2.47% of the
       top's cell area)
   * - R10
     - The two long hops to and from the crossbar fail together, and one
       reserve cycle covered only one of them.
     - medium
     - The elastic-buffer read register is the ``lane_rx_*`` port register,
       so six of the eight cycles are used and two are held in reserve.
     - run ``top-place-2``, both hops for lanes 0 and 7 (``runs/placement.rst``)
   * - R11
     - The SRAM's 218 ps access becomes 240 ps with the 10% derate of a
       typical-only view; the histogram loop was sized 22 ps short.
     - medium
     - The loop is budgeted at 240 ps with an early SRAM clock of about
       80 ps; the figures are estimates on a typical-only view.
     - run ``top-place-2``, the histogram loop at SS (``runs/placement.rst``);
       the early SRAM clock is still missed (``budgets-final-1``)
   * - R12
     - The plan's outline gives 49.8% top utilization, not 53%.
     - medium
     - The upper leg's height is derived from 53% after the first synthesis.
     - the floorplan check in CI, and run ``budgets-final-1`` (53.0%)
   * - R13
     - The chosen datapaths alone exceed the partition's 26,000-cell estimate,
       so the outline would move after the pin order is fixed.
     - medium
     - The outline and pin plan follow the first synthesis count; no function
       is cut.
     - runs ``lane-synth-1`` and ``lane-synth-2``
       (``runs/first_synthesis.rst``)
   * - S1
     - A correctable link error in the status symbol: forming the change as
       new status XOR received status, and patching the parity for it, makes
       the far end decode the new status XOR the link error.
     - high
     - The sender's value of the status symbol is fixed (0x000), the change is
       the new status XOR that value, and it is XORed into both the received
       symbol and the parity, so the link error stays correctable.
     - ``status_error``
   * - S2
     - Marker settings written while a lane's receive side is in reset are
       acknowledged and then discarded, and a receive reset after programming
       returns the shadows to defaults; the lane then never locks.
     - high
     - A load stays pending until the receive side acknowledges it, and a
       receive reset makes the receive side load the held copy again.
     - ``settings``
   * - S3
     - The top's IR-drop analysis has a load only for the SRAMs, so the top
       can pass its 2% with the eight partitions' current left out.
     - high
     - Each partition's power from the sustained workload is applied at its
       M5 straps in the top's analysis, as its own run's power, and the check
       fails if it is missing.
     - run ``top-signoff-5`` (fourth pass): the ir check
       passes at 1.07% on each rail on 204.5 mW, which counts each partition
       at its own run's 16.17 mW (``lane-signoff-3``). The first full pass's
       top sign-off stopped before its ir check.
   * - S4
     - A core reset shorter than a ``reg_clk`` period drops a pending
       register read that the register side never learns of, and the port
       hangs.
     - high
     - The core side holds its ready level low from reset until its histogram
       clear ends, at least 256 cycles, so every core reset is seen on
       ``reg_clk`` and a pending request ends with ``csr_error``.
     - ``core_reset`` (one-cycle reset with a read pending)

Shared clock paths at the partition boundaries
----------------------------------------------

The clock plan was later changed so that each lane's crossbar output
registers (``tx_data``, ``tx_side``, ``tx_restart``, ``tx_status`` and the
previous map) take their clock from a ``clock_mux`` of their own,
``transmit[N].u_tx_clock_mux``, fed through delay chains from the core and
scan trunk taps that drive partition N's clock pins, and so that receive clock
mux N takes ``scan_clk`` from the same scan tap. The change was reviewed in
the same way before it was built. The cases were worked at FF unless stated,
on the partition's final timing models (``lane-route-3``), the placed and
clock-tree database of ``top-route-5c`` and the probe figures of
``top-cts-5d``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The crossing from the ``core_clock`` tree into a lane's branch moves
       one register upstream instead of going away. It now runs from a
       crossbar input register (327.4 ps on ``top-cts-5d``) through the
       8:1 select (about 60 ps with the clock-to-output) to a transmit
       register brought to partition 4's latest register (pin 259.7 ps plus
       129.7 ps). The two clocks share only the trunk to
       ``core_trunk_root`` (about 100 ps), and lane 4's input registers lie
       within 25 um of tap 4. Hold slack is then about -41 ps on placement
       estimates and -64 ps on the global router's, whose north-strip detour
       (root to tap 4, 159.3 to 208.8 ps) now sits on the capture side. The
       global route's 40 ps estimate margin is set on the partitions' clock
       pins and never reaches these endpoints. In shift mode the same hop
       shares only ``scan_trunk_north`` (about 354 ps unshared on each side,
       35 ps of derate), so it holds only while the crossbar's registers
       arrive within 12 ps of the transmit registers, in a tree that spans
       171 ps at SS.
     - high
     - The crossbar's input registers get a ``clock_mux`` of their own on
       the trunk taps of ``u_core_clock_mux``, with a delay chain on each
       input that brings them to the transmit registers' arrival in each
       mode. On placement estimates the hop then keeps about +18 ps flat, and
       the hop from the partitions into the crossbar about +15 ps. The 40 ps estimate margin
       is set on the transmit registers' clock pins. The repair that remains
       (transmit lanes 1 to 6, about 670 endpoints with a source within 80 um,
       one or two HB4xp67 each, 69 to 137 um2 or 0.9 to 1.8 points) is
       carried in the top's hold-buffer budget.
     - flat hold at FF and SS in both modes on the transmit registers and
       on the ``lane_rx_*`` hop (``scripts/flat_timing.tcl``); the
       hold-buffer report
   * - T2
     - With launch and capture on tap N or the receive port buffer, the
       boundaries into the partitions need no estimate margin, yet the
       global route still adds 40 ps on every partition clock pin (49, 51
       and 53 ps with the model derate). A transmit register 20 um from the
       pin (T4) and matched to the partition's latest register keeps +30 ps flat
       on ``lane_tx_*``, but the repair reads -12.7 ps (123.2 + 27.6 launch
       and data against 2.1 + 102.4 + 10 + 49) and buffers all 872 inputs
       (``lane_tx_*`` and ``cfg_tx_status``). ``phy_rx_data`` reads -2 ps in
       shift mode (+40 ps flat) and +2 ps in functional mode, both within
       half a chain stage (6.6 ps) of a repair on all 800 bits. At one
       HB4xp67 (35.2 ps, 0.102 um2) per endpoint that is up to 1,672 cells
       and 171 um2, 2.3 points of the top's 8%.
     - medium
     - The estimate margin on the partitions' clock pins drops to 0 and the
       model-derate term stays (9, 11 and 13 ps), because every hold arc of
       the partition's model is then launched from its own tap or port
       buffer. The 40 ps goes to the transmit registers (T1).
     - the global route's FLW-0063 lines and hold-buffer count; the
       hold-buffer report at each stage
   * - T3
     - The clock-tree stage stops. ``build_core_trunk`` finds the transmit
       muxes on the ``core_clk`` tree, neither buffer nor sink (FLW-0047),
       and ``build_scan_trunk`` finds 26 loads on ``scan_clk`` for its 18
       sinks (FLW-0049). Extended only that far, the means that size the
       clock mux chains count the 896 transmit registers while they stand
       at the tap and mux before their own chains (about 700 ps in shift
       mode). ``scan_domain_mean core_clk`` then reads 805 ps instead of
       823, the core mux gets 9 stages instead of 8, and the ``core_clock``
       tree ends 43 to 51 ps later than the partitions in shift mode,
       against the hold of ``lane_rx_*``, ``cw_*`` and ``stat_*`` into the
       top. Each partition pin also has a 22 ps chain stage after its tap
       (FLW-0043 on ``top-route-5c``), which a transmit chain sized from
       the tap alone misses.
     - medium
     - The trunk scripts connect transmit mux N's ``A1`` to core tap N, and
       its ``B1`` and receive mux N's ``B1`` to scan tap N, and the south
       strip's scan tree is removed. Registers behind the transmit muxes are
       left out of ``register_mean`` and ``scan_domain_mean``. The transmit
       chains are sized last, each against ``lane_arrival`` of its own
       partition pin with that pin's chain, and before the port chain.
     - the clock-tree log (FLW-0043, FLW-0044 and FLW-0051 for every
       transmit chain and mean) and the sign-off ``clocks`` check in both
       modes
   * - T4
     - Where the transmit registers stand is not stated. Left to the
       placer they stay with the crossbar logic, lane 0's at x = 290 um and
       lane 7's at 625 um on ``top-route-5c``, 218 and 252 um from taps 0
       and 7. About 76 and 88 ps of the 129.7 ps allowed is then
       north-strip clock wire (root to tap 4 is 159.3 ps for about 460 um),
       on a strip whose segments read up to 31 ps more per 115 um on the
       global router's estimate. Lanes 0 and 7 are exposed to the detour
       again. Their registers can land 30 to 60 ps late (about 50 to 100 ps
       at SS, against the 595 +/- 50 ps insertion), and T1's hop from
       sources 0 and 1, whose input registers lie within 40 um, loses as
       much.
     - medium
     - Transmit mux N, its two chains and lane N's 112 transmit registers
       are fenced in the north strip above partition N, within 20 um of tap
       N, and the 8:1 selects stay with the input registers. The longest
       one-cycle route is then the select hop (about 590 um from source 0's
       input registers to lane 7's transmit registers, about 340 um today).
       It is checked on placed timing, and the reserve cycle's repeater
       register goes on every lane if it misses.
     - the floorplan check in CI (fence); placed timing of the select hop
       for lane 0 to 7 and 7 to 0; the ``clocks`` check

The select hop missed on the global router's estimate (``top-route-7``,
-275 ps before repair and -76 ps after), so the reserve cycle's register
stage went onto every lane as planned, and the latency table has had seven
cycles since. That change has not been through a review of its own.

Cases that held: setup at SS on every boundary in both modes, the latency
table (six cycles, unchanged), case analysis of the new muxes in both modes
(one clock passes each, and no generated clock is needed), lockup latches at
the new branch changes (half a 10 ns period either way), chain ends (no
synchronizer among the transmit registers), the SRAM offsets (taken from the
``core_clock`` tree, whose reference mean moves by under 3 ps), the functional
receive side (its port buffer was already shared), the ``lane_rx_*``,
``cw_*`` and ``stat_*`` hops, whose launch stays later than their capture,
and the settings ports. Those have no hold arc against ``scan_clk`` in the
partition's model, which is written with the functional constraints, but in
shift mode their loaders arrive later than the partitions' registers (1,026
against 1,000 ps at SS), so the flat check alone times them.
