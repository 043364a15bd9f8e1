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

![the top's final layout: the L, its eight lane partitions on the south strip and eight SRAMs along the upper leg's north edge, over a grey fill of standard cells](runs/pcs_monitor_final_17.png)

*The top's final database on the present RTL (`top-vt-17`, the files of
29d3425): lanes 0 to 7 (blue) on the south strip, the histogram SRAMs 0 to
7 (red) in pairs along the upper leg's north edge, the top's standard cells
and fillers in grey, and the notch left for the chip's management
controller. Drawn by `scripts/layout_picture.py --plan` from the final
database.*

## Targets and results

Figures name their run (see `runs/README.rst`) and the commit of the files
that made it. Both levels' layouts are of the present RTL:

- the partition's fourteenth-pass layout (`lane-eco-14`, its final
  database), signed off on the present RTL and bench at aa30e40
  (`lane-signoff-16`);
- the top's layout of the sixteenth and seventeenth passes: synthesis to
  global route in `make-top-16`, detailed route, routed ECO and
  threshold-voltage stage in `top-route-17`, `top-eco-17` and
  `top-vt-17`, with the files of 29d3425;
- the project's own scripts on both final databases (`budgets-final-17`),
  and the sign-off command's checks on the top's final database, run
  group by group (`top-logic-17`, `top-function-17`, `top-timing-17`,
  `top-layout-17`, `top-decks-17`).

No whole sign-off run of the top on this database was made: the groups
ran side by side, each with its own output folder, since a whole run does
not end in the time left after the top's build within one session. Where
a group did not end, its row gives the last figure that a run measured,
names that run and says which RTL it was on.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, SS, functional mode | slack >= 0 | partition +26.1 ps; top -20.6 ps, missed (462 of 19,523 endpoints, the receive capture registers from the PHY inputs `phy_rx_data_N`); flat across both levels -24.8 ps (524 endpoints, the same registers and two crossbar `stage_status` registers), missed | `lane-signoff-16` at aa30e40; `top-timing-17`, `budgets-final-17` at fda8e6f |
| hold, functional mode | slack >= 0 at every corner | partition +12.0 ps; top +20.6 ps (SS), +9.7 ps (TT) and +3.5 ps (FF), met; flat +20.6 ps (SS) and +3.5 ps (FF), met | `lane-signoff-16`; `top-timing-17`; `budgets-final-17` |
| hold, shift mode | slack >= 0 at every corner | partition met (+12.0 ps over both modes); top -60.2 ps at SS (2 endpoints), -84.7 ps at TT (103) and -106.5 ps at FF (328), missed; flat -41.9 ps (SS, 2 endpoints) and -105.7 ps (FF, 95), missed. The misses end at the crossbar's `stage_status` registers (and, at FF, some of lane 7's receive capture registers and the `fec_degraded` outputs); the crossbar's shift clocks, balanced to the partitions' registers, arrive about 265 ps after those of the top's flag registers at FF, and the functional paths into the same pins leave no setup room for the delay that the hold repair and the routed mend would add (402 pins left) | `lane-signoff-16`; `top-timing-17`; `budgets-final-17`; `top-eco-17` |
| flat timing across both levels | slack >= 0, SS and FF, both modes | both levels' final netlists with extracted parasitics, each copy by its path: functional setup -24.8 ps at SS, shift hold -41.9 ps (SS) and -105.7 ps (FF), missed; functional hold +20.6 ps (SS) and +3.5 ps (FF), setup at FF +193.8 ps (functional) and +520.7 ps (shift), shift setup at SS +315.4 ps, met | `budgets-final-17` |
| `core_clk` insertion and skew | 595 ps through the hierarchy, 100 ps | 572.0 to 752.8 ps at SS, mean 623.2 ps, skew 180.8 ps, missed: 1,201 of 11,164 registers outside 595 +/- 50 ps, the latest the crossbar's stage registers of transmit lane 0; the partitions' registers 586.3 to 667.2 ps | own `clock_report.tcl`, `budgets-final-17` |
| `rx_clk_N` insertion and skew | 350 ps, 80 ps | skew 58.0 to 59.9 ps for every lane, met; insertion means 348.5 to 350.8 ps, the window of 350 +/- 40 ps missed by one scan lockup latch a lane (390.9 to 394.0 ps) | own `clock_report.tcl`, `budgets-final-17` |
| partition's own insertion | what the top leaves it | mean clock arrival at SS from its pins: `core_clk` 229 ps, `rx_clk` 302 ps, `scan_clk` 364 ps; clock slew at most 34.0 ps (60 ps allowed) | `lane-signoff-16` |
| scheduled offsets | within 120 ps, none on partition ports; SRAM clocks at the target from routed slack | seven SRAMs within the limit; SRAM 4 at -124.1 ps at SS (-83.0 ps at FF) against the registers' mean, for a target of -117.9 ps, missed | own `offset_report.py`, `budgets-final-17` |
| hold buffers | under 8% of cell area per level, every cell that hold repair or the routed mend adds | partition 2.58% (2,062 cells, 150.3 of 5,818.9 um2); top 6.81% (5,686 cells, 810 of them the routed mend's, 579.0 of 8,497.0 um2), met | own `hold_buffers.tcl`, `budgets-final-17` |
| SLVT share | at most 35% of cells | partition 0.0% (2 of 41,047 cells), top 1.8% (1,074 of 61,240 cells, after the threshold-voltage stage) | own `slvt_share.tcl`, `budgets-final-17` |
| utilization | partition 52%, top 53% over the L | partition 52.0% at the start; top 53.3% at the start | `budgets-final-17` |
| channels between partitions | at most 10 um | 8.64 um | `budgets-final-17` |
| scan shift | every chain loads and unloads | 36 of 36 chains through the top's ports on both final netlists | `budgets-final-17` |
| reset simulation | no control output unknown after reset | 11 of 11 on both final netlists | `budgets-final-17` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.32%; top: the sign-off command's IR check passes on the present layout, 2 of 2 items (`top-layout-17`), its figure not written since the run was stopped before its end; the last figure, 1.09%, is of the RTL before f244193 (`top-signoff-12`) | `lane-signoff-16`; `top-layout-17`; `top-signoff-12` at 36d26ac |
| power | | partition 16.52 mW on the bench's workload; top: the power check passes on the present layout, 12 of 12 items, its figure not written since the run was stopped; the last figure, 213.56 mW with its eight partitions, is of the RTL before f244193 (`top-signoff-12`) | `lane-signoff-16`; `top-layout-17`; `top-signoff-12` at 36d26ac |
| routing and DRC | no violation | partition: no router violation, routing, DRC deck and LVS trace pass; top on the present layout: no router violation after the route of the change (`top-eco-17`) and the LVS trace passes, 7 of 7 items (`top-decks-17`); the sign-off command's routing check was stopped unfinished (`top-layout-17`) and its DRC deck after 54 of its 508 windows (`top-decks-17`), both for lack of time. The last top to pass routing and DRC (258 rules) was of the RTL before f244193 (`top-signoff-12`) | `lane-signoff-16`; `top-eco-17`, `top-layout-17`, `top-decks-17`; `top-signoff-12` at 36d26ac |
| electrical | Liberty's and the SDC's limits | partition passes, the clocks check too; top passes, 13 of 13 items, after the threshold-voltage stage's slew step (7 swaps, `top-vt-17`); the clocks check did not run on the present layout (the timing run was stopped before it), and whether the `reg_clk` spread of 165.9 ps at SS over its 474 registers (own report, `budgets-final-17`) costs the port skew that it checks is open | `lane-signoff-16`; `top-timing-17`, `top-vt-17`; `budgets-final-17` |
| planned cells | partition 26,000, top 17,000 | partition 39,571 from synthesis; top 47,454 from synthesis | `lane-signoff-16`; `top-logic-17` |
| line rate | `bench_line_rate_pct` >= 100 | 100 at both levels | `lane-function-18`, `function-18` at aa0c171 |
| elastic-buffer read to PHY transmit | at most 8 cycles | 7 cycles | specification's latency table, checked by the top bench |
| coverage | 90% of lines and branches | partition 100% and 100%; top 99.87% and 99.37% | `lane-function-18`, `function-18` at aa0c171 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 28 of 30 and 19 of 20; top 27 of 30 and 20 of 20, the three survivors argued in `runs/surviving_mutants.rst` | `lane-function-18`, `function-18` at aa0c171 |
| one-line faults of the RTL | caught by the bench | 2 of 2 (the watchdog's expiry compare made strict, caught by `rx_clk_stop`; the histogram's stale lookup of the previous slot indexed by `bin[3:1]`, caught by `hist_race`), with the RTL as it is passing both runs; 0 of 2 with the bench of f73b9ec | own `fault_probe.sh`, `fault-probe-18` and `fault-probe-18-old` at edc50c6 |
| sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS on the present RTL, 27 checks, with the bench of aa30e40; on the present bench its design, bench, coverage and mutants checks pass again (`lane-function-18`). Top: not signed off. On its final database of the present RTL, the groups run side by side: logic (size, equiv, rtl, structure, crossings) and function (design, bench, coverage, mutants, gatesim) pass with the bench of fda8e6f; on the present bench design, bench, coverage and mutants pass (`function-18`), and gatesim has not run, since this build folder holds no top netlist; timing fails slack and passes electrical, parasitics and corners, its clocks, sdc, constrained and exceptions checks not reached; layout passes placement, grid, macros, power and IR, its routing check not finished; decks pass LVS, the DRC deck not finished; lock, run alone, passes. Rebuilt, levels, goals, faults and record were not run | `lane-signoff-16` at aa30e40; `top-logic-17`, `top-function-17`, `top-timing-17`, `top-layout-17`, `top-decks-17` at fda8e6f; `lane-function-18`, `function-18` at aa0c171 |

Open items with their figures stand in `signoff/pending`.

## Status

The partition is signed off on the present RTL. The top is not.

- The partition's fourteenth-pass database (`lane-eco-14`) gives SIGNOFF
  PASS, 27 checks, on the present RTL with the bench of aa30e40
  (`lane-signoff-16`), and the own scripts pass its hold-buffer and SLVT
  shares (`budgets-final-17`). Its bench runs, coverage and mutants pass
  on the present bench (`lane-function-18`).
- The bench catches two one-line faults of the RTL that passed every run
  before aa0c171: `rx_clk_stop` waits out a `WATCHDOG` of 65,535 with every
  receive clock stopped, and `hist_race` updates a skipped slot's counter
  while its clearing write is still due and lower bins' are made.
  `scripts/fault_probe.sh`, in `make test`, builds the bench on the RTL and
  on a copy with each fault: 2 of 2 caught (`fault-probe-18`), 0 of 2 with
  the bench of f73b9ec (`fault-probe-18-old`). The top's gate-level runs of
  the present bench have not run (no top netlist in this build folder);
  they passed with the bench of fda8e6f (`top-function-17`).
- The top on the present RTL is built to its final database, GDS and
  views: detailed route with no violation (`top-route-17`), routed ECO
  stage (`top-eco-17`), threshold-voltage stage (`top-vt-17`). The
  sign-off command's groups on it (`top-*-17`): logic (size, equiv, rtl,
  structure, crossings), function (design, bench, coverage, mutants,
  gatesim, with the bench of fda8e6f), layout (placement, grid, macros, power, ir) and decks (lvs) pass; timing fails slack (setup -20.6 ps at SS on
  the receive capture registers from the PHY inputs; shift-mode hold
  -60.2 ps at SS, -84.7 ps at TT and -106.5 ps at FF on the crossbar's
  `stage_status` registers), while electrical, parasitics and corners
  pass; the timing run's clocks, sdc, constrained and exceptions checks, the routing check and the DRC deck could not end within the session and were stopped unfinished. Lock, run alone, passes; the project checks (rebuilt,
  levels, goals, faults, record) and a whole run on this database were not
  run.
- The shift-mode hold misses come from the top's shift clock tree: the
  crossbar's shift clocks are balanced to the partitions' registers and
  arrive about 265 ps after those of the top's flag registers at FF
  (`top-eco-17`); the hold repair and the routed mend left 402 pins for
  lack of functional setup room at the same D pins. c119a40 brought the
  crossbar lanes' shift clocks within 24 ps of each other at FF on the
  clock-tree database (`shift-clock-probe-16b`), which did not shorten
  this gap. Not mended.
- Each miss of the own scripts stands in `signoff/pending` with its figure
  from `budgets-final-17` (151 passed, 14 failed): the `core_clk`
  insertion and skew (180.8 ps), the `rx_clk_N` insertion window (one
  scan lockup latch a lane), SRAM 4's clock offset (-124.1 ps) and flat
  timing across the hierarchy. Scan shift (36 of 36 chains), the reset
  simulation (11 of 11), the hold-buffer and SLVT shares, the floorplan
  and the channels pass.
- The layouts come from the flow's stages alone. The routed ECO
  (`flow/scripts/eco.tcl`) and the threshold-voltage stage
  (`flow/pcs_monitor/vt_swap.tcl`) are scripted stages that `make` runs on
  each level's routed database; no separate ECO script or patch exists
  outside them.
- Not checked: the histogram's bound of two slots with clearing writes due
  (the bench reads only the ports), and the elastic buffer's last read
  after a receive reset alone (the specification's restart table), which no
  bench run pins. The top bench's runs take 33.6 s together
  (`function-18`), within the 40 s that the sign-off command asks for.
- Three mutants of the top's draw survive the bench (27 of 30 caught, the
  bar is 85%), and no run of the bench can catch them
  (`runs/surviving_mutants.rst`). Numbers 7 (`csr_block`, the `busy` flag
  held at 0) and 27 (`result_sync`, lane 4's `dst_valid` without its
  reset) change no output at the top's ports under any legal input in
  simulation; the record gives the case in which 27 could show in silicon.
  Number 5 (`prefix_level`, the carry into bit 39 of lane 4's histogram
  incrementer) shows only after 4,294,901,761 results in one counter.
- The partitions' Liberty models give their input pins no slew limit, and
  the top's constraints set none, so no check of the flow or of sign-off
  bounds the transition at them. A scratch run on the fifteenth pass's ECO
  database with a limit set on the whole design (`vt-swap-test-16`) left
  84 partition input pins over 320 ps, up to 1.7 ns on lane 7's `scan_in`
  and 2.1 ns on the tie net that drives `lane_tx_side[2]` across all eight
  partitions. The models' input checks are scalar, so the top's timing
  does not see the slew either; flat timing across both levels sees it in
  the delays of the partitions' first cells. Not measured on the present
  layout.
- The top's detailed route took 1 h 47 min and its routed ECO 1 h 33 min
  at fifteen threads (`top-route-17`, `top-eco-17`); `make signoff` from an
  empty build folder took 5 h 22 min in `make-signoff-12` and does not fit
  in one session with the top's whole sign-off run.

`runs/README.rst` lists every run, and `runs/seventeenth_pass.rst` records
the last pass; the earlier passes have records of their own in `runs/`.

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
fault probe of the top bench (`scripts/fault_probe.sh`), the model's own
tests, the partition's flow through global placement with the
floorplan and scan check, and the early sign-off checks of both levels. The
last five run two at a time after the sign-off checks. On an empty build
folder with two cores (`make -k test NUM_CORES=2 JOBS=2`) it takes 1,624 s,
of which the mutants take 1,284 s (`test-time-7`, `runs/result_timing.rst`). CI with eight cores, the fault probe
included, took 1,292 s on edc50c6 (`ci-18`).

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

One `make signoff` from an empty build folder, with `NUM_CORES=12
LANE_CORES=12 JOBS=8 LANE_JOBS=3 RECORD=--record`, took 5 h 22 min
(19,325 s) in `make-signoff-12`: the partition 1,830 s, the top's build
11,458 s (clock tree 2,100 s, global route 1,658 s, detailed route
3,627 s, ECO 2,301 s) and the top's sign-off 6,037 s with the own scripts
and the top's views beside it. The machine of the thirteenth and
fourteenth passes takes about 1.8 times as long for each stage (the
partition 3,248 s alone in `lane-route-14`). `runs/make_signoff_12.txt`
has every stage time.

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
| `tests/` | elastic-buffer unit bench, bench inputs (`tests/cases/`), the fault probe's models (`tests/faults/`) |
| `constraints/` | SDC for the `func` and `shift` modes of each level |
| `flow/` | synthesis, scan, floorplan, grid, placement, clock tree, routing and final-stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
