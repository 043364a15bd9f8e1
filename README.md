# PCS monitor-retimer

The PCS monitor-retimer measures and retimes one direction of an eight-lane
800G Ethernet link, in ASAP7 at 1.0625 GHz. Each 106.25 Gb/s lane arrives as
100 bits per cycle of RS(544,514) codewords. A lane partition, placed eight
times, locks to the lane's alignment markers, computes the 30 syndromes and the
error-locator degree of every codeword, and crosses the data into `core_clk`
through an elastic buffer. The top remaps the lanes through an 8x8 crossbar,
keeps a degraded-SER monitor and an error histogram (eight 256x64 SRAMs) per
lane, and serves a request/acknowledge register port. Transmitted marker
codewords carry the lane's status, with their parity patched. No data is
corrected.

![the top's final layout: the L, its eight lane partitions on the south strip and eight SRAMs along the upper leg's north edge, over a grey fill of standard cells](runs/pcs_monitor_final_12.png)

*The top's final database in run `make-signoff-12` (36d26ac): lanes 0 to 7
(blue) on the south strip, the histogram SRAMs 0 to 7 (red) in pairs along
the upper leg's north edge, the top's standard cells in grey, and the notch
left for the chip's management controller. Drawn by
`scripts/layout_picture.py --plan` from the final database.*

## Targets and results

Figures name their run (see `runs/README.rst`) and the commit of the scripts
that made it. The partition's come from the thirteenth pass, on the RTL
of f244193 (`lane-route-13`, `lane-signoff-13` at 6cbfa1d's bench). The
top's final figures come from the twelfth pass, on the RTL before
f244193, the last top built to its final database and signed off
(`make-signoff-12` at 36d26ac: `top-signoff-12`, and the project's own
scripts on both final databases with the flow's extracted parasitics,
`budgets-final-12`); that build balanced `core_clk` to the middle of the
partition's register range, which b24347b takes back, so its setup and
hold figures are worse than the tenth pass's, given beside them
(`top-signoff-10` at b5e634b on `top-route-8`). The thirteenth pass's top
reached global route (`top-grt-13`). Older rows name their own runs.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, SS, functional mode | slack >= 0 | partition +33.1 ps (`lane-signoff-13`); top -35.4 ps, missed (the crossbar's stage registers, after the balance to the partitions' middle, taken back in b24347b); flat -35.9 ps. Best top figure: +2.3 ps (`top-signoff-10`). The thirteenth pass's top: +7.52 ps after its clock tree, +6.91 ps at global route | `lane-signoff-13`; `top-signoff-12`, `budgets-final-12` at 36d26ac; `top-signoff-10` at b5e634b; `top-cts-13`, `top-grt-13` at f244193 |
| hold, functional mode | slack >= 0 at every corner | partition meets (+2.8 ps, its worst over both modes, `lane-signoff-13`); top +19.5 ps (SS), +5.4 ps (TT), -2.0 ps (FF), missed; flat +19.5 ps (SS), -4.0 ps (FF, lane 0's elastic buffer into the crossbar). Best top figure: +1.5 ps at FF (`top-signoff-10`) | `lane-signoff-13`; `top-signoff-12`; `budgets-final-12` |
| hold, shift mode | slack >= 0 at every corner | partition meets; top +16.1 ps (SS), -22.9 ps (TT), -47.7 ps (FF), missed on the crossbar's stage registers; flat +19.5 ps (SS) and -47.4 ps (FF, 7 endpoints: the crossbar's stage registers and `rx_side_held`, left by the routed ECO for lack of setup room). No flat miss into a partition's scan or settings input any more (-28.9 ps in `budgets-final-10`), since the partition's models carry those hold checks (d133752) | `lane-signoff-12`; `top-signoff-12`; `budgets-final-12` |
| flat timing across both levels | slack >= 0, SS and FF, both modes | the flat figures above, both levels' final netlists and parasitics, each copy by its path; setup at FF +176.5 ps (functional), +555.1 ps (shift); missed on functional setup and on hold at FF | `budgets-final-12` |
| `core_clk` insertion and skew | 595 ps through the hierarchy, 100 ps | flat 548.6 to 825.0 ps, mean 639.9 ps, skew 276.4 ps, missed: the crossbar's registers of lanes 0 and 7 latest, 24 ps later than before with the balance to the partitions' middle (taken back); 177.0 ps in `budgets-final-10`. At the clock tree of ec1fc31 the top's own registers span 91 ps (`top-cts-12e`, not yet routed) | own `clock_report.tcl`, `budgets-final-12`; `top-cts-12e` |
| `rx_clk_N` insertion and skew | 350 ps, 80 ps | flat skew 59.6 to 61.6 ps for lanes 0, 2, 3, 5, 6 and 7 (107.0 to 111.5 ps in `budgets-final-10`), met with the receive registers balanced to the middle of the partition's range; 86.8 and 83.6 ps for lanes 1 and 4, missed (a delay chain's last stage 28 ps past the middle; ec1fc31 gives it back, `top-cts-12e`); insertion means 327.4 to 350.9 ps, the window missed by one scan lockup latch a lane (391 ps) and by lanes 1 and 4 (from 306 ps) | own `clock_report.tcl`, `budgets-final-12` |
| partition's own insertion | what the top leaves it | `core_clk` 172 to 217 ps, `rx_clk` 238 to 295 ps, `scan_clk` up to 360 ps from its pins (final slow model's clock tree arcs) | `lane-route-12` |
| scheduled offsets | within 120 ps, none on partition ports; SRAM clocks at the target from routed slack (100 ps early) | SRAMs 48.2 to 114.5 ps early at SS, all within the limit; SRAMs 0 to 5 and 7 31 to 52 ps short of the 100 ps targets, missed; SRAMs 0 to 3 55 to 65 ps from the arrival their tree recorded (50 allowed) | own `offset_report.py`, `budgets-final-12`; `sram-targets-9` |
| hold buffers | under 8% of cell area per level, every cell that hold repair or the routed mend adds | partition 1.74% (1,377 cells, `lane-route-13`); top 7.92% (6,560 cells, 668.9 of 8,450.1 um2) by the count of the time, which left out the routed mend's 407 delay cells (`hold_mend_N`, 41.5 um2): with them 8.41%, missed. The count takes them since 2d018fa. The thirteenth pass's top: 3.93% at global route (3,168 cells), before the routed hold repair | own `hold_buffers.tcl`, `budgets-final-12`; at 2d018fa on `lane-route-13` and `top-grt-13` |
| SLVT share | at most 35% of cells | partition 0.0%, top 2.5% (1,519 of 60,887 cells, after the threshold-voltage stage) | own `slvt_share.tcl`, `budgets-final-12` |
| utilization | partition 52%, top 53% over the L | partition 52.0% at the start, 53.1% routed; top 53.2% at the start | `lane-signoff-3`; `budgets-final-12` |
| channels between partitions | at most 10 um | 8.64 um | `budgets-final-12` |
| scan shift | every chain loads and unloads | 36 of 36 chains through the top's ports on both final netlists | `budgets-final-12` |
| reset simulation | no control output unknown after reset | 11 of 11 on both final netlists | `budgets-final-12` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition passes (`lane-signoff-13`; 0.31% in `lane-signoff-3`); top 1.09% | `lane-signoff-13`; `top-signoff-12` |
| power | | partition 16.36 mW on the present bench's workload (`lane-signoff-13`); top 213.56 mW with its eight partitions, on the workload (`top-signoff-12`) | `lane-signoff-13`; `top-signoff-12` |
| routing and DRC | no violation | partition: no router violation, routing, DRC deck and LVS trace pass (`lane-signoff-13`); top: no router violation, routing (0 of 64,080 nets open), DRC (258 rules) and LVS trace pass (`top-signoff-12`) | `lane-signoff-13`; `top-signoff-12` |
| electrical | Liberty's and the SDC's limits | partition fails on this layout: slew up to 0.336 ns at SS against 0.32 ns on 20 loads of one placement buffer in the syndrome engine (0.353 ns at FF), and the clocks check's clock slew, 77.5 ps at TT against 60 ps at two clock pins of `u_tx_port`; both passed on every earlier layout. Top fails 4 of 13 items: slew up to 0.407 ns against 0.32 ns at SS on the crossbar's word selects (a hold buffer, repaired again after the hold repair since 12071e4); the clocks check fails 2 of 37 items (the flag registers' port skew, balanced in the ECO stage since d950e79) | `lane-signoff-13`; `top-signoff-12` |
| planned cells | partition 26,000, top 17,000 | partition 39,567 from synthesis (f244193); top 47,486 from synthesis (f244193; 45,570 before) | `lane-signoff-13`; `top-synth-13` |
| line rate | `bench_line_rate_pct` >= 100 | 100 | `lane-signoff-13`; `top-signoff-12` |
| elastic-buffer read to PHY transmit | at most 8 cycles | 7 cycles | specification's latency table, checked by the top bench |
| coverage | 90% of lines and branches | partition 100% and 100% (`lane-signoff-13`); top 99.87% and 99.04% (`top-signoff-5`); the top's coverage on the present bench: 99.87% and 99.05% (`ci-13b`, 54ea86b) | `lane-signoff-13`; `top-signoff-5`; `ci-13b` at 54ea86b |
| mutants | 85% of 30, 70% of 20 in control logic | partition 28 of 30 and 18 of 20 (`lane-signoff-13`); top 28 of 30 and 19 of 20 (`top-signoff-5`), 27 of 30 and 20 of 20 with the crossbar's stage (`bench-mutants-8`); the top's mutants on the present bench: 27 of 30 and 20 of 20 (`ci-13b`, 54ea86b) | `lane-signoff-13`; `top-signoff-5`; `bench-mutants-8`; `ci-13b` at 54ea86b |
| sign-off | SIGNOFF PASS at every level | partition: SIGNOFF FAIL on the thirteenth pass's layout, 25 checks pass, electrical and clocks fail (`lane-signoff-13`; SIGNOFF PASS on the twelfth pass's, `lane-signoff-12`). Top: SIGNOFF FAIL in `top-signoff-12`, 26 checks pass; slack (setup -35.4 ps, hold -2.0 ps functional and -47.7 ps shift at FF), clocks (port skew of the flag registers, 56.5 ps against 47.05 ps) and electrical (slew up to 0.407 ns against 0.32 ns) fail; no sign-off run on the mended RTL. Closest earlier: `top-signoff-10`, every check but its own stale pending row. Neither level is signed off on the present RTL | `lane-signoff-13` at 6cbfa1d; `top-signoff-12` at 36d26ac; `top-signoff-10` at b5e634b |

Open items with their figures stand in `signoff/pending`.

## What is closed and what is open

Closed:

- The partition is signed off: `signoff run signoff/pcs_lane.toml` gives
  SIGNOFF PASS (26 checks) on its third-pass database (`lane-signoff-3`),
  and again with the same figures on its rebuild from an empty build folder
  (`lane-signoff-5`).
- The top routes from scan to GDS with no global-route overflow and no
  detailed-route violation after 7 passes (`top-route-5`). Its whole
  sign-off run (`top-signoff-5`) passes 25 checks, among them the bench,
  coverage, mutants, equivalence, gate-level simulation, crossings, DRC,
  the LVS trace, routing, the power grid and IR drop.
- The project's own scripts on both final databases (`budgets-final-5`)
  pass scan shift through all 36 chains, the four-state reset simulation,
  the SLVT share, the starting utilization and the channel width.

Open:

- The top is not signed off: its last whole sign-off run (`top-signoff-10`)
  failed only on a pending row that nothing failed under, and has not been
  repeated without it. Flat shift hold across the hierarchy, the `core_clk`
  and `rx_clk` skews and one SRAM clock offset miss their targets. Each
  stands in `signoff/pending` with its figure. (`top-signoff-5`, the fourth
  pass, had failed on slack, clock slew and electrical slew; those close.)
- The seventh pass rebuilt both levels from an empty build folder
  (`runs/seventh_pass.rst`). The partition signs off on the present bench
  (`lane-signoff-7`). The top's new clock roots bring the `core_clk` mean to
  594 ps and each `rx_clk_N` to 356 or 357 ps at the tree (669 ps and 379 to
  384 ps before). Its global route has no overflow and functional hold of
  +0.6 ps at FF, but functional setup reads -76.2 ps after repair on the
  crossbar's lane-to-lane paths, which cross the die within one cycle now
  that the crossbar's registers stand over their partitions. Routed with no
  violation, it read -119.6 ps of setup and -88.2 ps of shift hold on its
  extracted wires before the ECO repair, which did not finish. A register
  stage on each transmit lane, left to the placer between the bands, now
  splits those paths at the cost of one cycle (7 of the 8 allowed from the
  elastic-buffer read to PHY transmit). It has not yet been through the
  flow, and the top has no sign-off figure on this structure yet.
- The eighth pass (`runs/eighth_pass.rst`, `top-route-8`) took the
  crossbar's stage through the flow. Setup closes to global route (+3.0 ps,
  against -76.2 ps without the stage), reads -95.0 ps on the routed and
  extracted top and +5.0 ps after the routed ECO's new setup repair. The
  ECO's hold repair left the PHY inputs of the receive capture registers at
  -17.7 ps in shift mode; the flow had also read its SDC before any
  parasitics, which chose the shift-mode reference register 38 ps early.
  Both are now handled in the ECO stage (df77092, 6c74bef), not yet run.
  The top has no final database or sign-off figure on this structure.
  `core_clk` skew is 119 ps after the top's tree (target 100 ps).
- The ninth pass (`runs/ninth_pass.rst`) finished the top on this
  structure. The ECO stage now routes its change to no marker in 36 minutes
  (the clock nets' non-default rule taken off, placement estimates under the
  extraction), and a new threshold-voltage stage recovers the setup that the
  route of the change costs without touching a wire (-68.66 to +3.74 ps,
  668 swaps, hold kept). The top's sign-off (`top-signoff-9`) leaves one
  open item, shift hold -4.4 ps at FF on 75 PHY inputs of the receive
  capture registers, and fails on bookkeeping: two stale pending rows
  (clocks and electrical, now cut), the partition's report, which predates
  the crossbar's RTL change and must be run again, and the recorded
  figures, which need `--record`. The own scripts pass the hold-buffer
  share (6.63%), the SLVT share, scan shift and the reset simulation, and
  miss the clock skews (`core_clk` 176.4 ps, `rx_clk_N` up to 111.1 ps),
  flat shift hold (-28.8 ps, 4 endpoints) and one SRAM's offset against
  its tree arrival.
- The tenth pass (`runs/tenth_pass.rst`) found why the routed stages read
  hold 4.7 ps better than sign-off: they read the SPEF into one scene only,
  and the SDC's port budgets took a reference register for both corners
  where sign-off, one corner a session, takes another. Both are handled in
  the ECO and threshold-voltage stages (df4c3dc), and the threshold-voltage
  stage now reaches registers too (b5e634b). On the same routed database
  the top's sign-off (`top-signoff-10`) passes every check but slack, which
  fails only on its own pending row (nothing failed under it; cut): setup
  +2.3 ps, hold +1.5 ps. A whole run without that row is still to be made.
  The own scripts (`budgets-final-10`) still miss the clock skews, one
  SRAM's offset and flat shift hold into the partitions' scan inputs, which
  the partition's timing models carry no hold check for (the views script
  keeps the functional SDC's hold exception on `scan_in`; the fix waits for
  the next rebuild of the top).
- The eleventh pass (`runs/eleventh_pass.rst`) rebuilt both levels from
  an empty build folder by `make signoff` at d133752, with the partition's
  models holding hold checks on its scan and settings inputs against
  `scan_clk` (FLW-0093; FLW-0092 fails a model without them) and the SRAM
  clocks built to their 100 ps targets. The partition signs off again with
  every figure unchanged (`lane-signoff-11`). The top's clock tree
  (`top-cts-11`, setup +3.62 ps, hold +5.0 ps after 4,763 hold buffers)
  and global route (`top-grt-11`, no overflow, setup +6.31 ps, hold left
  to the routed ECO) finished; the SRAM taps do not reach 100 ps early for
  four SRAMs. The run was still in the top's detailed route when the
  session landed: the top's stages ran 1.9 to 2.8 times as long as on the
  machine of the eighth pass. The top has no routed database, sign-off or
  own-script figures on this build.
- The twelfth pass (`runs/twelfth_pass.rst`) rebuilt both levels from an
  empty build folder (`make-signoff-12` at 36d26ac) and ran every stage
  and both sign-off runs in one session. The partition signs off again with
  every figure unchanged (`lane-signoff-12`). The top balanced its
  registers to the middle of the partition's register range: for
  `rx_clk_N` that brought the flat skew to about 60 ps for six lanes (107
  to 111 ps before), but for `core_clk` it took the crossbar's registers
  of lanes 0 and 7 24 ps later, and the top's setup failed from global
  route on (-77.3 ps there, -35.4 ps at sign-off); `core_clk` is
  balanced to the partitions' latest register again from b24347b
  (`top-grt-12b`: -25.6 ps at global route, TNS -49 ps). The flat
  shift-hold misses into the partitions' scan inputs are gone with the
  models' hold checks. The top's sign-off: SIGNOFF FAIL on slack, clocks (the flag registers' port skew) and electrical (slew on the crossbar's word selects), 26 checks pass, DRC, LVS trace, routing and IR drop among them.
  After the run, on the same placement: the clock tree's balancing reads
  the timer once for each mean (its stage 870 s against 2,079 s, with the
  same balance, taps and repair, `top-cts-12c`), and a delay chain that ends more than half
  a stage past its target gives its last stage back (`top-cts-12e`:
  `core_clk` skew 91 ps at the tree, 3,793 hold buffers against 4,827;
  setup -31.6 ps at its global route, `top-grt-12e`). Neither has been
  through detailed route.
- The thirteenth pass (`runs/thirteenth_pass.rst`) mended four defects of
  the RTL at their cause, and the same cause in the result crossing
  (f244193): the histogram's clearing after two slot advances a few cycles
  apart, a marker pattern taken from words received during a receive reset,
  the settings after a receive reset, and a request invented by a one-cycle
  register reset. The bench checks each through the ports and fails on the
  RTL before the mend (6cbfa1d); its new run `rx_reset_short` found the same
  cause once more in the elastic buffer (a one-edge receive reset), mended
  in 54ea86b, which has not been through layout. Both levels were
  built again on f244193 (`make-signoff-13`). The partition's sign-off
  (`lane-signoff-13`) passes 25 checks and fails two that passed before,
  electrical (0.336 ns of slew against 0.32 ns on one net's 20 loads) and
  clocks (77.5 ps of clock slew at TT against 60 ps at two pins), both
  listed in `signoff/pending`. The top's clock tree and global route read
  setup +7.5 and +6.9 ps with no overflow (`top-cts-13`, `top-grt-13`),
  the best global route of any pass; its first detailed route was stopped
  by the kernel for lack of memory, and the second was in its second optimization pass (2,630 markers at 30% of it, 01:08 UTC) when the
  session landed. The top has no final database, sign-off or own-script
  figures on the mended RTL: its figures below are the twelfth pass's.
- One `make signoff` from an empty build folder took 5 h 22 min (19,325 s) on this
  machine, over the five hours (see below); the thirteenth pass's did not
  finish (above).

`runs/thirteenth_pass.rst` records the last pass, and `runs/twelfth_pass.rst`, `runs/eleventh_pass.rst`, `runs/tenth_pass.rst`, `runs/ninth_pass.rst`, `runs/eighth_pass.rst`, `runs/seventh_pass.rst`, `runs/sixth_pass.rst`,
`runs/fifth_pass.rst`, `runs/fourth_pass.rst`,
`runs/third_pass.rst`, `runs/second_pass.rst` and
`runs/first_full_pass.rst` the earlier ones.

## Planned size

The plan estimated 26,000 cells per partition and 17,000 for the top's own
logic, about 225,000 in all. The first synthesis counted 40,080 per
partition at `EB_DEPTH` 6 (`lane-synth-2`) and 43,854 in the top
(`top-synth-1`), so the planned size is corrected to about 40,000 per
partition and 44,000 in the top, about 364,000 in all. The specification's
physical plan derives the outlines from these counts. The partition is
106.272 x 108.000 um at 52% starting utilization, and the top is an L with
a bounding box of 930.096 x 267.840 um and its notch at (465.264, 159.840) um
at 53%. Both outlines are now fixed, so a later change in cell count moves
the utilization, not the outline.

## Tools

| tool | used for |
|---|---|
| `signoff` (required) | the project's sign-off: every check at each level, in `make test`, `make signoff` and CI |
| OpenROAD (`openroad`) | every flow stage after synthesis, the views, the project's layout checks and probes |
| OpenSTA (`sta`) | the project's flat timing and clock reports (`scripts/budgets.sh`) |
| OpenROAD-flow-scripts with the asap7 platform | synthesis, and the kit's LEF, Liberty and GDS (`FLOW_HOME`, by default `/opt/orfs/flow`) |
| Yosys | synthesis through the flow scripts; the sign-off command reads the RTL with its slang frontend (`read_slang`) |
| Icarus Verilog | the four-state reset simulation, and the scan shift simulation with `SIMULATOR=icarus` |
| Verilator | the elastic-buffer unit bench, the scan shift simulation, and the sign-off command's bench runs |
| KLayout | streaming GDS, and through its Python module (`PYTHON_EXE`) the GDS check and the layout pictures |
| Python 3 | the reference model and its tests, and the project's scripts |
| GNU make, bash and GNU time | the Makefiles and the stage timing |

## Building the views and signing off

The test command, which CI runs:

    make test

It runs the testbench, its coverage and its mutants through `signoff` (lock,
design, bench, coverage and mutants), the elastic-buffer unit bench, the
model's own tests, the partition's flow through global placement with the
floorplan and scan check, and the early sign-off checks of both levels. The
last four run two at a time after the sign-off checks. On an empty build
folder with two cores (`make -k test NUM_CORES=2 JOBS=2`) it takes 1,624 s,
of which the mutants take 1,284 s (`test-time-7`, `runs/result_timing.rst`).

`make views` builds both levels from the RTL and writes each level's
hand-off views under `build/flow/LEVEL/views/`: LEF, a Liberty model for
each corner, netlist, SPEF, the constraints of both modes and, for the
partition, its pin order. Each level's GDS is `build/flow/LEVEL/final.gds`.
The integration notes list the files. `make layout` builds both levels to
GDS with the partition's views only.

`make signoff` builds both levels and runs the sign-off command on the
partition and the top and the project's own scripts (`scripts/budgets.sh
final`) on the same databases: the partition's sign-off run goes beside
the top's flow, the own scripts beside the top's sign-off run, with their
logs in `build/logs/`; the top's views follow the own scripts beside the
sign-off run. `LANE_CORES` sets the partition's threads (a run
repeats exactly only at the same count), `LANE_JOBS` the cores of its
sign-off and of the own scripts, and `RECORD=--record` writes the sign-off
figures to `runs/signoff.csv`.

Before the twelfth pass `make signoff` had not finished in one go. The fifth pass started it
on a clean checkout with an empty build folder (`make signoff
NUM_CORES=12 LANE_CORES=8 JOBS=11 LANE_JOBS=3`): the partition took 66
minutes to its views (3,949 s) and its sign-off 39 minutes beside the
top's flow, with the same result as the third pass; the top took 3.3 hours
from synthesis through its global route (11,948 s of stages, 8,964 s of
them the global route, whose hold repair reroutes on every buffer), and
the run was stopped five minutes into the top's detailed route, which with
the top's sign-off run after it could not finish within the session. The
fourth pass's figures for what follows: detailed route 4,722 s at twelve
threads, final stage and GDS 3 minutes, the top's sign-off run 95 minutes
at eleven cores (5,685 s), the own scripts beside it. `runs/fifth_pass.rst`
has the stage times. The eleventh pass ran it again from an empty build
folder (`make-signoff-11`, `make signoff NUM_CORES=12 LANE_CORES=12 JOBS=8
LANE_JOBS=3 RECORD=--record` at d133752): the partition took 3,051 s to its
views and its sign-off 45 minutes beside the top's flow (SIGNOFF PASS); the
top took 3 h 33 min from the start to its detailed route (global placement
1,808 s, clock tree 4,375 s, global route 2,927 s), and the detailed route
was still running when the session landed (second pass, 18,577 markers
after the first, at 23:22). `runs/make_signoff_11.txt` has
every stage time.

The twelfth pass ran both levels and both sign-off runs from an empty
build folder in one session (`make-signoff-12` at 36d26ac): the partition
(`make -C flow NUM_CORES=12 lane-final`) in 1,830 s, then `make signoff
NUM_CORES=12 LANE_CORES=12 JOBS=8 LANE_JOBS=3 RECORD=--record`, which found
the partition built, ran its sign-off beside the top's flow (1,655 s), built
the top in 11,458 s (clock tree 2,100 s, global route 1,658 s, detailed
route 3,627 s, ECO 2,301 s) and ran the top's sign-off in 6,037 s, with
the own scripts and the top's views beside it: 5 h 22 min (19,325 s) in all, over the
five hours. The clock tree's balancing since b24347b takes about 1,200 s
less (`top-cts-12c`), which would bring the same run to about 18,100 s (5 h 2 min), still
just over the five hours.
`runs/make_signoff_12.txt` has every stage time and
`runs/cts_profile_12.txt` the clock tree's profile.

`scripts/layout_picture.py` and `scripts/gds_picture.py` draw the layout
pictures in `runs/`.

## RTL freeze

The RTL is frozen at commit 8370c2f, after the first full pass, with line
and branch coverage in CI (top 99.9% and 99.0%, partition 100% and 100%).
A later RTL change needs a reason from a report, a review or a failing test,
named in its commit. The top leaves the partition's `cw_marker` output
and `lane_rx_side[2]` (`cw_start`) unread and ties its `lane_tx_side[2]`
input to 0, since the specification gives them no use at the other level;
removing them needs a change to the partition.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model |
| `tests/` | elastic-buffer unit bench, bench inputs (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes of each level |
| `flow/` | synthesis, scan, floorplan, grid, placement, clock tree, routing and final-stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
