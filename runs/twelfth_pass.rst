Twelfth pass: both levels from an empty build folder, the partition's register range in the top's balance, and where the clock-tree stage spends its time
=======================================================================================================================================================

The build folder of the eleventh pass was gone at the start of this pass,
so both levels were built again from an empty build folder on a clean
checkout of 36d26ac (``make-signoff-12``): the partition by
``make -C flow NUM_CORES=12 lane-final`` from 23:57 UTC, the top's
synthesis beside it (``make -C flow NUM_CORES=4 top-synth``), and then::

    make signoff NUM_CORES=12 LANE_CORES=12 JOBS=8 LANE_JOBS=3 RECORD=--record

from 00:27:48, which found the partition built and went on with the
partition's sign-off beside the top's flow. Stage times are in
``make_signoff_12.txt``. This machine ran the partition's stages 1.4 to 2.1
times as fast as the eleventh pass's machine, and the top's global
placement, clock tree and global route 1.8 to 2.2 times as fast.

What changed before the run
---------------------------

- 70b2663: each long command of the top's stages logs its wall-clock time
  (``FLW-0094``), so that a stage's time splits among its steps.
- 36d26ac: the top's clock tree balances its registers to the middle of
  the partition's register range, which its slow model gives as its
  ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (172 to 217 ps
  from ``core_clk``, 238 to 295 ps from ``rx_clk``), instead of to the
  latest register. The partition's port budgets take the outside's clock at
  its registers' mean arrival, and balanced to the latest the top's
  boundary registers stood about 45 ps late of the partition's
  (``budgets-final-10``). ``scan_clk`` still balances to the latest.
- 36d26ac: each SRAM clock tap may take a net of the ungated core tree at
  any of its buffer pins within the 150 um reach, not only at its driver,
  since a net can be tapped anywhere along its route.

The partition (``lane-route-12``, ``lane-signoff-12``)
------------------------------------------------------

Built in 1,830 s at twelve threads (synthesis 113, global placement 91,
clock tree 145, global route 238, detailed route 968 with 0 violations,
timing models 32 to 41 s each, all three with ``FLW-0093``). Its sign-off
ran beside the top's flow at three jobs in 1,655 s: ``SIGNOFF PASS
pcs_lane: 27 passed`` (``lane_signoff_12.txt``), every figure as in
``lane-signoff-11`` (setup +49.0 ps, hold +2.2 ps, 16.48 mW, 5,801.2 um2);
``--record`` left ``runs/signoff.csv`` unchanged.

The top's clock tree (``top-cts-12``)
-------------------------------------

2,100 s. The step times (``FLW-0094``) add up to about 410 s: the tree
builder 47 s, electrical repair 21 s, setup repair 44 s, hold repair 114 s
(2,962 endpoints, 4,827 hold buffers), 15 placement estimates 116 s and
the constraints 58 s. The other 1,690 s are the level's own balancing in
Tcl (``after_clock_tree``), which the step log does not split; see Run
time.

Balance (``FLW-0044``): ``core_clk`` partition registers at 535 ps (195 ps
inside, the middle), top registers at 592 ps, so each partition's chain
ahead of its lane's clock tap took three stages; each ``rx_clk_N``
partition at 303 ps (266 ps inside), its receive capture registers at 137
to 139 ps, so the receive clock muxes took seven or eight stages (308 to
309 ps for lanes 0, 2, 3, 5, 6 and 7; 331 and 332 ps for lanes 1 and 4,
whose chains ended with an eighth stage, a whole stage past the target:
seven give 307 and 308 ps, ``top-cts-12e``).

The tree's own report at SS after repair: ``core_clk`` 562 to 706 ps, mean
609, skew 143 ps (``top-cts-11``: 570 to 682, skew 112); each ``rx_clk_N``
350 to 401 ps, skew 45 to 47 ps. ``scripts/core_clock_spread_probe.tcl`` on
the database (``core-clock-probe-12``) names the latest: 576 registers of
the crossbar over 660 ps, lane 0's stage registers at 697 to 706 ps; the
earliest, at 562 ps, are SER monitor registers of lanes 0 and 1.

SRAM taps (``FLW-0046``): the taps chose nets that the stage expected to
bring SRAMs 1 to 5 to 505 to 517 ps for a target of 503 ps, SRAM 6 to 544,
SRAM 7 to 584 and SRAM 0 to 638 ps (a 156 ps stage on a far pin of
``clknet_1_0_0_core_clock_regs``). Four taps hang on that one net and two
on another. The probe measured the SRAM clocks at the end of the stage at
-83 to +14 ps from the registers' mean: SRAMs 1 to 5 63 to 106 ps later
than the choice expected. The choice is made on each net's arrival before
the taps load it, and the stage reported the expectation, not a
measurement (since b24347b it reports both).

The top's global route (``top-grt-12``)
---------------------------------------

1,658 s, no overflow, 1,252,107 um. Steps: pin access 108 s, global route
149 s, slew repair 857 s (773 violations, 105 resized, 1,287 buffers),
incremental route 80 s, setup repair 306 s (516 endpoints, 817 resized of
which 599 flavour swaps, 142 buffers). Setup after repair: -77.32 ps, TNS
-7,768 ps, on the crossbar's stage registers, launched from lane 0's
crossbar input registers at 824 ps against a capture at 585 ps. The
clock summary at global route: ``core_clk`` 603 to 831 ps, mean 655, skew
228 ps. The eleventh pass read +6.31 ps here.

The cause (``grt-clock-probe-12``: the path with its clock expanded on the
placement estimate and on a global route of the same database, and the
chains of ``top-cts-12`` against ``top-cts-12b``): the partitions' delay
chains stand ahead of each lane's clock tap, and the crossbar's registers
of a lane take their clock from that tap through the lane's crossbar
clock mux and its own tree. For lanes 0 and 7 that path alone is too slow
(lane 0's crossbar mux takes 132 ps), so their crossbar registers stand
late of the partition's however the chains are set, with no stage in
their own chain. Balanced to the middle, every partition's chain took a
third stage, and lanes 0 and 7's crossbar registers moved 24 ps later with
their taps (671 and 668 ps at the tree, against 647 and 644 ps in
``top-cts-12b``), while the other lanes' crossbar chains took a stage less
and arrive as before. On the global router's estimate the core trunk's
halves add another 60 to 120 ps against placement, on both ends of these
paths.

A second clock tree and global route on the same detailed-placement
database, two threads, in a scratch build folder, with ``core_clk`` and the
crossbar balanced to the partition's latest register again and ``rx_clk_N``
to the middle (``top-cts-12b``, ``top-grt-12b``): the tree's ``core_clk``
562 to 682 ps, skew 119 ps, 4,825 hold buffers; at global route setup
-25.64 ps, TNS -49 ps on five endpoints, ``core_clk`` 588 to 786 ps. This
is the balance that the flow keeps from b24347b: the middle for
``rx_clk_N`` alone.

Detailed route, ECO and threshold-voltage stage
-----------------------------------------------

Detailed route 3,627 s at twelve threads, 27.9 GB: 18,880 markers after
the initial route, 2,790 after the first optimization pass, 0 at the end. ECO 2,301 s (34.7
GB): on the extracted wires setup read -140.4 ps and hold -130.2 ps before
the repair; slew repair 52 buffers; setup repair to +5.0 ps (452 resized,
74 buffers); hold repair 3 buffers and 40 resized with -49.9 ps left, the
delay-cell mend 407 pins, 181 pins left for lack of setup room (the
crossbar's stage registers); 2,267 cells added, 5,256 nets routed again,
0 violations (its detailed route 1,553 s of the stage). Threshold-voltage
stage 438 s, 944 swaps: setup -35.70 ps, hold -47.67 ps. Final 87 s, GDS
38 s (906,503 vias of 906,503). The top was built 11,458 s after the start
of ``make signoff``, 13,290 s after the partition's start.

The own scripts (``budgets-final-12``)
--------------------------------------

``NUM_CORES=3 scripts/budgets.sh final`` beside the top's sign-off run:
146 passed, 17 failed. Passing: scan shift 36 of 36 chains, reset
simulation 11 of 11, SLVT top 2.5% and partition 0.0%, hold buffers top
7.92% (6,560 cells, 668.9 of 8,450.1 um2) and partition 2.14%, the
floorplan and channels; shift hold at SS +19.5 ps; setup at FF.

- ``rx_clk_N`` through the hierarchy: skew 59.6 to 61.6 ps for lanes 0, 2,
  3, 5, 6 and 7 (107.0 to 111.5 ps in ``budgets-final-10``), within the
  80 ps; 86.8 and 83.6 ps for lanes 1 and 4, whose receive capture
  registers stood 28 ps past the middle (an eighth stage of 24 ps). The
  insertion window fails on one scan lockup latch a lane at 391 ps (41
  over) and on lanes 1 and 4 (306 ps at the earliest).
- ``core_clk``: 548.6 to 825.0 ps, skew 276.4 ps, the crossbar's registers
  latest (up to 230 ps over the window).
- Flat timing: functional setup at SS -35.9 ps (297 endpoints); functional
  hold at FF -4.0 ps (4 endpoints, lane 0's elastic buffer into the
  crossbar's ``rx_data_held``); shift hold at FF -47.4 ps on 7 endpoints,
  the crossbar's stage registers and ``rx_side_held``. No flat shift-hold
  miss is on a partition's scan or settings input: the tenth pass's
  -28.9 ps into the partitions' ``scan_in`` (``budgets-final-10``) is gone
  with the models' hold checks (d133752).
- SRAM clocks at SS, from the registers' mean: -48.2, -49.1, -65.0, -64.2,
  -68.2, -69.2, -114.5 and -65.9 ps for SRAMs 0 to 7, all within the
  120 ps limit; SRAMs 0 to 3 fail the own report's 50 ps from the arrival
  that the tree recorded for them.

The top's sign-off (``top-signoff-12``)
---------------------------------------

``SIGNOFF FAIL pcs_monitor (not signed off): 26 passed; failed: slack,
clocks, electrical`` (``top_signoff_12.txt``), 03:38:46 to 05:19, eight
jobs, 6,028 s to its last check (routing).

- slack: setup -35.4 ps at SS (274 of 19,191 endpoints, the crossbar's
  stage registers, the worst from lane 0's input registers); hold
  -2.0 ps at FF in functional mode (2 endpoints, a settings load register
  of the register port), -22.9 ps at TT and -47.7 ps at FF in shift mode
  (106 endpoints at FF, the crossbar's stage registers).
- clocks: the port skew of the flag port registers, ``fec_degraded[1]`` at
  571 ps against a mean of 628 ps at SS (56.5 ps, 47.05 allowed; 48.1 ps at
  TT).
- electrical: slew at 8 pins at SS up to 0.407 ns against 0.32 ns, on the
  crossbar's word selects of lane 2 (one of them a hold buffer's output),
  and one pin at TT at 0.324 ns.
- Passing among others: DRC (258 rules), the LVS trace, routing (0
  violations, 0 opens of 64,080 nets), the grid, static IR drop 1.09%,
  power 213.56 mW with the partitions, equivalence, gate-level simulation,
  bench, coverage and mutants. Cell area 8,450.1 um2, wire 1,147,900 um.

Every failing item follows from this build's ``core_clk`` balance, which
b24347b takes back, or from the routed ECO's hold left for lack of setup
room on the same paths, except the flag register's port skew, whose cause
was not probed, and the slew on the crossbar's word selects of lane 2,
whose cause was not probed either.

The clock tree again (``top-cts-12c``, ``top-cts-12e``)
------------------------------------------------------

Both on ``top-cts-12``'s detailed-placement database in scratch folders,
two threads, beside the top's sign-off run.

``top-cts-12c`` (b24347b: ``core_clk`` to the latest, ``rx_clk_N`` to the
middle, and each mean of the tree's balance updating the timer once
instead of at every pin): 870 s against ``top-cts-12b``'s 2,079 s, with
every balance, chain, tap and repair line of its log the same as
``top-cts-12b``'s and the same offsets file; the tree's report differs
only in ``scan_clk``'s earliest register at SS (984 against 985 ps). The
SRAM taps now report the arrival measured once all hang on the tree:
629, 628, 603, 604, 576, 574, 528 and 589 ps for SRAMs 0 to 7 against a
target of 501 ps, where the choice expected 638, 523, 510, 510, 505, 505,
544 and 584 ps. The taps on a shared upper net load it, and the choice
does not see that; the 100 ps targets stay missed (in ``top-cts-12e``
SRAM 4 reaches 492 ps for 498, the others 528 to 640 ps).

``top-cts-12e`` (ec1fc31: as ``top-cts-12c``, and a chain that ends more
than half a stage past its target gives its last stage back where that
comes nearer, ``FLW-0096``): 21 chains gave a stage back, among them the
receive clock muxes of lanes 1 and 4 (307 and 308 ps for 303, against 331
and 332), the partitions' ``core_clk`` chains of lanes 0, 1 and 7 (581 to
585 ps for 592, against 605 to 609) and the ``scan_clk`` chains of the
receive and crossbar muxes, which now end 9 ps short to 3 ps past their
targets instead of 15 to 26 ps past. The tree's report after repair:
``core_clk`` 573 to 664 ps, mean 609, skew 91 ps (119 in ``top-cts-12b``);
``rx_clk_N`` 350 to 399 ps, skew 45 to 47 ps; ``scan_clk`` 960 to
1,182 ps. Hold repair: 2,715 endpoints and 3,793 hold buffers, against
2,962 and 4,827 in ``top-cts-12``. The stage took 1,283 s, on a machine
loaded by the top's sign-off run and a CI run.

Its global route (``top-grt-12e``, two threads, 2,991 s on the loaded
machine): no overflow, 1,248,254 um; slew repair 1,307 buffers; setup
repair on 521 endpoints (1,256 resized, 764 of them flavour swaps, 169
buffers) to -31.60 ps, TNS -34.1 ps on two endpoints (lane 0's crossbar
stage registers); ``core_clk`` 602 to 780 ps at SS, skew 178 ps (198 in
``top-grt-12b``, 228 in ``top-grt-12``); each ``rx_clk_N`` skew 46 to
48 ps. The flow's detailed route and routed ECO have not run on it.

Run time
--------

Wall-clock time from an empty build folder on this machine: the
partition 1,830 s to its views; the top 11,458 s from the start of ``make
signoff`` to its GDS (scan to grid 298 s, global placement 832 s, of which
the placer 797 s, detailed placement 45 s, clock tree 2,101 s, global route
1,658 s, detailed route 3,627 s, ECO 2,301 s, threshold-voltage stage 438
s, final 87 s, GDS 38 s); the top's sign-off run 6,037 s, with the own
scripts and the top's views beside it (``make signoff``: 17,495 s). In all
19,325 s, 5 h 22 min, over the five hours.

Where the top's time goes, from the step log and the profiles
(``cts_profile_12.txt``):

- Clock tree: of its 2,100 s, the level's balancing took about 1,690 s.
  One thread on the same database (``cts-profile-12``): 12,208 clock
  arrivals read one at a time, each after a full update of the timer
  (12,274 updates, 1,434 s), 1,144 s of it in 48 means over the crossbar's
  and the receive registers. b24347b updates the timer once for each mean:
  the stage then took 870 s against 2,079 s at two threads with the same
  result (``top-cts-12c``), and ``cts-profile-12d`` shows 179 updates
  (425 s) and 561 s in the level's balancing in all.
- Global route: slew repair on the global router's estimate took 857 s of
  its 1,658 s, setup repair 306 s, pin access 108 s.
- Detailed route 3,627 s, and the ECO's route of the change 1,553 s of its
  2,301 s.
- The top's sign-off run: slack and electrical at 2,416 s, DRC at 3,489 s,
  clocks at 4,397 s, IR drop at 5,351 s and routing, the last, at 6,028 s.

With the clock tree's saving alone (about 1,200 s) the same run would
take about 18,100 s, still just over five hours.

Still open
----------

- The top is not signed off: ``top-signoff-12`` fails on slack,
  electrical and clocks on a database whose ``core_clk`` balance has been
  taken back. The next build of the top (b24347b and ec1fc31 on it) has
  been judged at the clock tree and at global route only (``top-cts-12e``,
  ``top-grt-12e``).
- ``core_clk`` insertion and skew: the crossbar's registers of lanes 0 and
  7 stand late of their partitions however the chains are set; their
  crossbar clock mux and tree are the cause.
- ``rx_clk_N`` skew of lanes 1 and 4 and the insertion window's scan
  lockup latches.
- The SRAM taps against the 100 ps targets: the choice does not see the
  load that the taps put on a shared net.
- Flat hold at FF in both modes on the crossbar's stage registers, which
  the routed ECO leaves for lack of setup room.
- One ``make signoff`` within five hours, and release 1.0.
