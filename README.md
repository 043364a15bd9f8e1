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

![the top's final layout: the L, its eight lane partitions on the south strip and eight SRAMs along the upper leg's north edge, over a grey fill of standard cells](runs/pcs_monitor_final_19.png)

*The top's final database on the present RTL (`top-final-19`, the files of
f764779): lanes 0 to 7 (blue) on the south strip, the histogram SRAMs 0 to
7 (red) in pairs along the upper leg's north edge, the top's standard cells
and fillers in grey, and the notch left for the chip's management
controller. Drawn by `scripts/layout_picture.py --plan` from the final
database.*

## Targets and results

Figures name their run (see `runs/README.rst`) and the commit of the files
that made it. Both levels were rebuilt from the RTL in the nineteenth pass,
at twelve threads, with the files of f764779:

- the partition to its final database (`lane-final-19`), the same
  database as the fourteenth pass's `lane-eco-14` (its routed ECO reads
  hold -9.08 ps before and +5.33 ps after the repair, setup +25.63 ps, as
  then), and its whole sign-off run on it (`lane-signoff-19`);
- the top from synthesis through its clock tree, global and detailed
  route (`make-top-19`), its routed ECO stage with the `scan_clk`
  branches set again on the extracted wires (`top-eco-19`), its
  threshold-voltage stage and final database (`top-final-19`);
- the project's own scripts on both final databases (`budgets-final-19`)
  and a whole sign-off run of the top on its final database
  (`top-signoff-19`).

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, SS, functional mode | slack >= 0 | partition +26.1 ps; top +5.5 ps, met (-20.6 ps on the seventeenth pass's layout); TT +155.7 ps, FF +195.3 ps; flat across both levels +5.2 ps, met | `lane-signoff-19`; `top-signoff-19`; `budgets-final-19` |
| hold, functional mode | slack >= 0 at every corner | partition +12.0 ps; top +21.8 ps (SS), +10.5 ps (TT) and +3.6 ps (FF), met; flat +21.8 ps (SS) and +3.6 ps (FF), met | `lane-signoff-19`; `top-signoff-19`; `budgets-final-19` |
| hold, shift mode | slack >= 0 at every corner | partition met (+12.0 ps over both modes); top +3.6 ps at FF, met (-106.5 ps on the seventeenth pass's layout); -6.6 ps at TT (2 endpoints, -84.7 ps before) and -33.5 ps at SS (16 endpoints, -60.2 ps before), missed. Both misses at TT and the five worst at SS (the report lists five) are the register port's request registers from the inputs `csr_addr`, `csr_wdata` and `csr_write`: the routed ECO stage timed those inputs from the port budgets' reference register as the SDC chose it before the `scan_clk` stages moved the mean, so its hold repair did not see them. The crossbar's `stage_status` registers, the `fec_degraded` outputs and lane 7's receive capture registers meet hold at FF and TT in both modes, and flat timing meets them at SS; flat +16.4 ps (SS) and +3.6 ps (FF), met | `lane-signoff-19`; `top-signoff-19`; `budgets-final-19` |
| flat timing across both levels | slack >= 0, SS and FF, both modes | both levels' final netlists with extracted parasitics, each copy by its path: functional setup +5.2 ps (SS) and +195.2 ps (FF), hold +21.8 ps (SS) and +3.6 ps (FF); shift setup +313.6 ps and +518.4 ps, hold +16.4 ps and +3.6 ps; met | `budgets-final-19` |
| `core_clk` insertion and skew | 595 ps through the hierarchy, 100 ps | 571.5 to 752.8 ps at SS, mean 623.4 ps, skew 181.4 ps, missed: 1,307 of 11,164 registers outside 595 +/- 50 ps, the latest the crossbar's stage registers of transmit lane 0 (180.8 ps and 1,201 outside on the seventeenth pass's layout, `budgets-final-17`) | own `clock_report.tcl`, `budgets-final-19` |
| `rx_clk_N` insertion and skew | 350 ps, 80 ps | skew 58.2 to 60.1 ps for every lane, met; insertion means 348.6 to 350.8 ps, the window of 350 +/- 40 ps missed by one scan lockup latch a lane (391.1 to 394.3 ps) | own `clock_report.tcl`, `budgets-final-19` |
| partition's own insertion | what the top leaves it | mean clock arrival at SS from its pins: `core_clk` 229 ps, `rx_clk` 302 ps, `scan_clk` 364 ps; clock slew at most 34.0 ps (60 ps allowed) | `lane-signoff-19` |
| scheduled offsets | within 120 ps, none on partition ports; SRAM clocks at the target from routed slack | every SRAM within the limit, -9.1 to -99.8 ps at SS against the registers' mean (SRAM 4 -99.8 ps, -68.9 ps at FF, after the routed ECO's delay stage; its clock-tree target -117.9 ps); no offset on a partition port | own `offset_report.py`, `budgets-final-19` |
| hold buffers | under 8% of cell area per level, every cell that hold repair or the routed mend adds | partition 2.58% (2,062 cells, 150.3 of 5,818.9 um2); top 6.78% (5,649 cells, 52 of them the routed mend's, 576.4 of 8,504.8 um2), met | own `hold_buffers.tcl`, `budgets-final-19` |
| SLVT share | at most 35% of cells | partition 0.0% (2 of 41,047 cells), top 1.2% (725 of 61,305 cells, after the threshold-voltage stage) | own `slvt_share.tcl`, `budgets-final-19` |
| utilization | partition 52%, top 53% over the L | partition 52.0% at the start; top 53.3% at the start | `budgets-final-19` |
| channels between partitions | at most 10 um | 8.64 um | `budgets-final-19` |
| scan shift | every chain loads and unloads | 36 of 36 chains through the top's ports on both final netlists | `budgets-final-19` |
| reset simulation | no control output unknown after reset | 11 of 11 on both final netlists | `budgets-final-19` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.32%; top: the sign-off command's IR check was still running when the session ended (`top-signoff-19`); the log of its VDD analysis reads 1.10% (7.67 mV of 0.7 V, 0.214 W in all), and its VSS analysis and verdict were not reached; the last verdict, 1.09%, is of the RTL before f244193 (`top-signoff-12`) | `lane-signoff-19`; `top-signoff-19`; `top-signoff-12` at 36d26ac |
| power | | partition 16.52 mW on the bench's workload; top: the power check passes, 12 of 12 items (`top-signoff-19`), its figure written only at the run's end, which the session did not reach; the last figure, 213.56 mW with its eight partitions, is of the RTL before f244193 (`top-signoff-12`) | `lane-signoff-19`; `top-signoff-19`; `top-signoff-12` at 36d26ac |
| routing and DRC | no violation | partition: no router violation, routing, DRC deck and LVS trace pass; top: no router violation after the route of the change (`top-eco-19`), the DRC deck passes, 3 of 3 items, and the LVS trace, 7 of 7 (`top-signoff-19`); the routing check was still running when the session ended | `lane-signoff-19`; `top-eco-19`, `top-signoff-19` |
| electrical | Liberty's and the SDC's limits | partition passes, the clocks check too; top fails at one pin: `u_lane_crossbar/place15421/A` at 343.4 ps at SS and 327.3 ps at TT (320 ps allowed), on a 137 um net of a `BUFx4f` that carries one source bit to the word selects of transmit lanes 0 to 3, which the routed ECO's slew repair and the threshold-voltage stage's slew step left (the seventeenth pass's layout passed); capacitance passes; the clocks check had not ended when the session ended | `lane-signoff-19`; `top-signoff-19` |
| planned cells | partition 26,000, top 17,000 | partition 39,571 from synthesis; top 47,454 from synthesis (`top-logic-17`; the RTL is unchanged, and the size check passes again) | `lane-signoff-19`; `top-signoff-19` |
| line rate | `bench_line_rate_pct` >= 100 | 100 at both levels | `lane-function-18`, `function-18` at aa0c171 |
| elastic-buffer read to PHY transmit | at most 8 cycles | 7 cycles | specification's latency table, checked by the top bench |
| coverage | 90% of lines and branches | partition 100% and 100%; top 99.87% and 99.37% | `lane-function-18`, `function-18` at aa0c171 |
| mutants | 85% of 30, 70% of 20 in control logic | partition 28 of 30 and 19 of 20; top 27 of 30 and 20 of 20, the three survivors argued in `runs/surviving_mutants.rst` | `lane-function-18`, `function-18` at aa0c171 |
| one-line faults of the RTL | caught by the bench | 2 of 2 (the watchdog's expiry compare made strict, caught by `rx_clk_stop`; the histogram's stale lookup of the previous slot indexed by `bin[3:1]`, caught by `hist_race`), with the RTL as it is passing both runs; 0 of 2 with the bench of f73b9ec | own `fault_probe.sh`, `fault-probe-18` and `fault-probe-18-old` at edc50c6 |
| sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS on the present RTL and bench, 27 checks, on its rebuilt database. Top: not signed off. Its whole sign-off run on its final database (`top-signoff-19`, twelve jobs, from 09:45 UTC) was still running in its routing, IR and clocks checks when the session ended, so it gave no verdict. By then lock, size, design, structure, bench (25 of 25), coverage, equiv, gatesim, crossings, mutants (27 of 30 and 20 of 20), grid, placement, macros, rtl, LVS, the DRC deck, power, parasitics and corners passed; slack failed only hold in shift mode at SS and TT, and electrical one pin's slew; rebuilt, frozen and antenna had nothing to judge; routing, IR, clocks, sdc, constrained, exceptions, levels, goals, faults and record had not reported | `lane-signoff-19`, `top-signoff-19` at f764779 |

Open items with their figures stand in `signoff/pending`.

## Status

The partition is signed off on the present RTL. The top is not.

- Both levels were rebuilt from the RTL at twelve threads (f764779). The
  partition's database is the one signed off before, and its whole
  sign-off run on it gives SIGNOFF PASS, 27 checks (`lane-signoff-19`).
- The top's routed ECO stage now sets the `scan_clk` side of every clock
  mux again on the extracted wires before its repairs
  (`flow/pcs_monitor/routed_clocks.tcl`): each branch takes delay stages
  until its registers' shift-mode arrival stands as far after their
  functional one as the latest branch's, so paths between `core_clk`
  registers keep their functional skew in shift mode. On the routed top
  the branches stood 33 to 176 ps short at FF and took 101 stages. The
  crossbar's `stage_status` registers, at -150.2 ps in shift mode at FF
  before the repair (-58.3 ps in functional mode), were repaired with the
  rest, and the mend left no pin for lack of setup room (402 on the
  seventeenth pass, `top-eco-19`). The
  same stage holds every SRAM clock within 110 ps of the registers' mean
  (SRAM 4 took one stage, from -126.1 to -52.8 ps on the ECO's estimate;
  -99.8 ps at SS on the final database). Flat timing across both levels
  now meets setup and hold in both modes at SS and FF (`budgets-final-19`).
- The top's sign-off run on its final database (`top-signoff-19`) meets
  setup at every corner (+5.5 ps at SS, -20.6 ps on the seventeenth
  pass's layout), functional hold at every corner, and shift-mode hold at
  FF (+3.6 ps, -106.5 ps before); it misses shift-mode hold at SS
  (-33.5 ps, 16 endpoints) and TT (-6.6 ps, 2 endpoints) at the register
  port's request registers, and the slew limit at one pin (343.4 ps at SS).
  The DRC deck, the LVS trace, power, gatesim and the logic and function
  checks pass. The run was still in its routing, IR and clocks checks when
  the session ended, so it gave no verdict, and routing, IR, clocks, sdc,
  constrained, exceptions, levels, goals, faults and record did not
  report.
- The ECO stage reads the constraints before it adds the stages, so its
  hold repair times the input ports in shift mode from the reference
  register that the SDC chose before the `scan_clk` mean moved. Read
  afresh, the register port's request registers miss hold at SS in shift
  mode by up to 25.9 ps in the flow's reading (`top-final-19`) and 33.5 ps
  at sign-off. The stages must be made before
  the ECO stage reads the constraints, with their counts measured in a
  session of their own; not done yet.
- The own scripts' misses stand in `signoff/pending` with their figures
  from `budgets-final-19` (155 passed, 10 failed): the `core_clk`
  insertion and skew (181.4 ps, 180.8 ps on the seventeenth pass) and the
  `rx_clk_N` insertion window (one scan lockup latch a lane). Scan shift
  (36 of 36 chains), the reset simulation (11 of 11), flat timing, the
  SRAM offsets, the hold-buffer and SLVT shares, the floorplan and the
  channels pass.
- The layouts come from the flow's stages alone. The routed ECO
  (`flow/scripts/eco.tcl`, with the top's `routed_clocks.tcl`) and the
  threshold-voltage stage (`flow/pcs_monitor/vt_swap.tcl`) are scripted
  stages that `make` runs on each level's routed database; no separate ECO
  script or patch exists outside them.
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
- From an empty build folder the partition took 45 minutes to its views,
  and the top's stages 3 h 32 min to its GDS at twelve threads (detailed
  route 73 minutes, routed ECO 56 minutes, `make-top-19`, `top-eco-19`);
  the top's whole sign-off run had not ended 80 minutes after its start
  at twelve jobs (`top-signoff-19`), its DRC deck passing after 41 minutes.

`runs/README.rst` lists every run, and `runs/nineteenth_pass.rst` records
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
