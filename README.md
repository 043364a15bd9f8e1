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

![the top's final layout: the L, its eight lane partitions on the south strip and eight SRAMs along the upper leg's north edge, over a grey fill of standard cells](runs/pcs_monitor_final_15.png)

*The top's final database in run `make-signoff-15` (81a4632, the RTL
before the register port's mend of 300f3a5): lanes 0 to 7 (blue) on the south strip, the histogram SRAMs 0 to 7
(red) in pairs along the upper leg's north edge, the top's standard cells
in grey, and the notch left for the chip's management controller. Drawn by
`scripts/layout_picture.py --plan` from the final database.*

## Targets and results

Figures name their run (see `runs/README.rst`) and the commit of the scripts
that made it. The partition's come from the fourteenth pass's layout, on
the present RTL (`lane-eco-14`, its final database), signed off again at
81a4632 (`lane-signoff-15`) and at aa30e40 on the present bench
(`lane-signoff-16`). The top's final figures come from the twelfth
pass, on the RTL before f244193, the last top built to its final database
and signed off (`make-signoff-12` at 36d26ac: `top-signoff-12`, and the
project's own scripts on both final databases with the flow's extracted
parasitics, `budgets-final-12`); that build balanced `core_clk` to the
middle of the partition's register range, which b24347b takes back, so
its setup and hold figures are worse than the tenth pass's, given beside
them (`top-signoff-10` at b5e634b on `top-route-8`). The top on the
RTL of 81a4632 (`make-signoff-15`, on the fourteenth pass's clock
tree and global route) is built to its final database (`top-route-15`,
`top-eco-15`, `top-vt-15`), with the own scripts (`budgets-final-15`,
`top-own-15`) and the sign-off command's timing checks (`top-timing-15`)
on it; where a row has both, the fifteenth pass's figures stand beside the
twelfth pass's. Older rows name their own runs.

The top's RTL changed after the fifteenth pass: 300f3a5 mends the register
port's answer after a one-edge register reset. The partition's RTL did not
change, so its figures stand on the present RTL. Every top figure of the
fifteenth pass below (`make-signoff-15`, `budgets-final-15`, `top-own-15`,
`top-timing-15`) is of 81a4632's RTL, the RTL before that mend. The
sixteenth pass started the top again from its synthesis on the present RTL
with a new `scan_clk` trunk (c119a40); its figures in the table are named
`top-*-16`.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, SS, functional mode | slack >= 0 | partition +26.1 ps (`lane-signoff-16`); top -35.4 ps, missed (the crossbar's stage registers, after the balance to the partitions' middle, taken back in b24347b); flat -35.9 ps. Best top figure: +2.3 ps (`top-signoff-10`). The top on 81a4632's RTL: +10.66 ps after its clock tree, +1.13 ps at global route, -71.95 ps after the routed ECO on its own extraction, -20.09 ps after the threshold-voltage stage; sign-off's timing checks -19.8 ps (401 endpoints, the receive capture registers from `phy_rx_data_N`, `top-timing-15`); flat -24.2 ps (`budgets-final-15`), missed. The top on the present RTL (sixteenth pass): +7.23 ps after its clock tree; at global route repaired to +20.1 ps, then -79.9 ps in the stage's report after its last incremental route, and +84.2 ps on the same path on a fresh global route of its database (`top-grt-16-probe`) | `lane-signoff-16`; `top-signoff-12`, `budgets-final-12` at 36d26ac; `top-signoff-10` at b5e634b; `top-cts-14`, `top-grt-14` at 58ccbdc; `top-eco-15`, `top-vt-15`, `top-timing-15`, `budgets-final-15` at 81a4632; `top-cts-16`, `top-grt-16`, `top-grt-16-probe` at 300f3a5 |
| hold, functional mode | slack >= 0 at every corner | partition meets (+13.4 ps at FF, `lane-signoff-15`, +12.0 ps over both modes in `lane-signoff-16`); top +19.5 ps (SS), +5.4 ps (TT), -2.0 ps (FF), missed; flat +19.5 ps (SS), -4.0 ps (FF, lane 0's elastic buffer into the crossbar). Best top figure: +1.5 ps at FF (`top-signoff-10`). The top on 81a4632's RTL: flat +21.1 ps (SS) and +3.8 ps (FF), met (`budgets-final-15`). Sign-off's timing checks on it: +21.1 ps (SS), +10.9 ps (TT), +3.8 ps (FF), met | `lane-signoff-15`; `top-signoff-12`; `budgets-final-12`; `budgets-final-15`; `top-timing-15` |
| hold, shift mode | slack >= 0 at every corner | partition meets (+12.0 ps at FF, +13.5 ps at SS, after the routed ECO; -2.3 ps at SS before it, `lane-signoff-14`); top +16.1 ps (SS), -22.9 ps (TT), -47.7 ps (FF), missed on the crossbar's stage registers; flat +19.5 ps (SS) and -47.4 ps (FF, 7 endpoints: the crossbar's stage registers and `rx_side_held`, left by the routed ECO for lack of setup room). No flat miss into a partition's scan or settings input any more (-28.9 ps in `budgets-final-10`), since the partition's models carry those hold checks (d133752). The top on 81a4632's RTL: -196.17 ps at FF before the routed ECO and -106.46 ps after it (its own extraction); sign-off's timing checks -1.6 ps (SS, 1 endpoint), -59.9 ps (TT, 24) and -106.5 ps (FF, 486 endpoints, `top-timing-15`); flat -106.4 ps at FF on 10 endpoints and +21.9 ps at SS (`budgets-final-15`), missed on the stage registers of crossbar transmit lanes 0 to 3, whose shift clocks came through the scan trunk's west half (`shift-clock-probe-15`). The top on the present RTL, with the trunk from a centre buffer (c119a40): crossbar lanes' shift clocks within 21 ps of each other at SS on its clock-tree database (`shift-clock-probe-16b`; 983 to 1,038 ps on the fifteenth pass's tree); at global route -97.3 ps at FF in the stage's report and -25.8 ps on the same path on a fresh global route, not yet routed | `lane-signoff-15`, `lane-signoff-14`; `top-signoff-12`; `budgets-final-12`; `top-eco-15`, `shift-clock-probe-15`; `shift-clock-probe-16b`, `top-grt-16`, `top-grt-16-probe` |
| flat timing across both levels | slack >= 0, SS and FF, both modes | on 81a4632's RTL, both levels' final netlists and extracted parasitics, each copy by its path: functional setup -24.2 ps at SS (401 endpoints, the receive capture registers from the PHY inputs), missed; shift hold -106.4 ps at FF (10 endpoints, the stage registers of crossbar transmit lanes 0 to 3), missed; functional hold +21.1 ps (SS) and +3.8 ps (FF), shift hold +21.9 ps (SS), setup at FF +192.3 ps (functional) and +539.6 ps (shift), met. The twelfth pass read -35.9 ps and -47.4 ps | `budgets-final-15` at 81a4632; `budgets-final-12` |
| `core_clk` insertion and skew | 595 ps through the hierarchy, 100 ps | flat 571.7 to 707.4 ps at SS, mean 619.0 ps, skew 135.7 ps, missed: 1,018 of 11,164 registers outside 595 +/- 50 ps, the latest the crossbar's stage registers of transmit lane 1 (707.4 ps); the partitions' registers 578.2 to 673.0 ps. The twelfth pass read 276.4 ps of skew, the tenth 177.0 ps | own `clock_report.tcl`, `budgets-final-15`; `budgets-final-12` |
| `rx_clk_N` insertion and skew | 350 ps, 80 ps | flat skew 57.2 to 61.1 ps for every lane, met; insertion means 348.3 to 350.8 ps, the window of 350 +/- 40 ps missed by one scan lockup latch a lane (390.0 to 395.7 ps). The twelfth pass read 86.8 and 83.6 ps of skew for lanes 1 and 4 | own `clock_report.tcl`, `budgets-final-15`; `budgets-final-12` |
| partition's own insertion | what the top leaves it | mean clock arrival at SS from its pins: `core_clk` 229 ps, `rx_clk` 302 ps, `scan_clk` 364 ps; clock slew at most 34.0 ps (60 ps allowed) | `lane-signoff-16` |
| scheduled offsets | within 120 ps, none on partition ports; SRAM clocks at the target from routed slack | SRAMs 0 to 3 and 5 to 7 from -11.4 to -82.4 ps at SS against the registers' mean, within the limit; SRAM 4 at -123.6 ps at SS (-82.0 ps at FF), missed, for a target of -117.7 ps | own `offset_report.py`, `budgets-final-15` |
| hold buffers | under 8% of cell area per level, every cell that hold repair or the routed mend adds | partition 2.58% (2,062 cells, 150.3 of 5,818.9 um2, the routed ECO's hold buffers among them); top 5.54% on its final database of 81a4632's RTL (4,547 cells, 409 of them the routed mend's, 462.7 of 8,344.8 um2), while that database still misses shift-mode hold by 106 ps, which the hold repair and the mend left for lack of setup room. The twelfth pass's top read 8.41% (6,560 cells and the mend's 407, 710.4 of 8,450.1 um2), which the count of that time gave as 7.92% without the mend's cells; the count takes them since 2d018fa | own `hold_buffers.tcl`: `top-own-15` at 81a4632 on `make-signoff-15`'s final databases; `budgets-final-12` |
| SLVT share | at most 35% of cells | partition 0.0% (2 of 41,047 cells), top 1.1% (683 of 59,906 cells, after the threshold-voltage stage) on 81a4632's RTL | own `slvt_share.tcl`, `top-own-15` |
| utilization | partition 52%, top 53% over the L | partition 52.0% at the start, 53.2% on its final database; top 53.3% at the start | `lane-signoff-3`, `lane-signoff-15`; `budgets-final-15` |
| channels between partitions | at most 10 um | 8.64 um | `budgets-final-15` |
| scan shift | every chain loads and unloads | 36 of 36 chains through the top's ports on both final netlists | `budgets-final-15` |
| reset simulation | no control output unknown after reset | 11 of 11 on both final netlists | `budgets-final-15` |
| static IR drop | 3% per rail (1% partition, 2% top) | partition 0.32%; top 1.09% | `lane-signoff-16`; `top-signoff-12` |
| power | | partition 16.52 mW on the present bench's workload (`lane-signoff-16`); top 213.56 mW with its eight partitions, on the workload (`top-signoff-12`) | `lane-signoff-16`; `top-signoff-12` |
| routing and DRC | no violation | partition: no router violation, routing, DRC deck and LVS trace pass (`lane-signoff-16`); top: no router violation, routing (0 of 64,080 nets open), DRC (258 rules) and LVS trace pass (`top-signoff-12`) | `lane-signoff-16`; `top-signoff-12` |
| electrical | Liberty's and the SDC's limits | partition passes, the clocks check too (`lane-signoff-16`); the thirteenth pass's layout failed both (0.336 ns of slew against 0.32 ns, 77.5 ps of clock slew against 60 ps, `lane-signoff-13`), mended by leaf clock clusters of 8 and a slew margin at global route (e5f96e3). Top fails 4 of 13 items: slew up to 0.407 ns against 0.32 ns at SS on the crossbar's word selects (a hold buffer, repaired again after the hold repair since 12071e4); the clocks check fails 2 of 37 items (the flag registers' port skew, balanced in the ECO stage since d950e79). On 81a4632's RTL (`top-timing-15`): slew 0.333 ns at 3 pins at SS (`place15422/Y`, `input852/Y`), missed; the clocks check passes, 37 of 37 items (the flag registers' port skew 36.6 ps against 47.05 ps, clock slew at most 33.1 ps). Since 8074d2c the top's threshold-voltage stage swaps the drivers of pins over 95% of their slew limit to a faster flavour: run on the fifteenth pass's ECO database it left none of the three pins over (`vt-swap-test-16b`) | `lane-signoff-16`, `lane-signoff-13`; `top-signoff-12`; `top-timing-15`; `vt-swap-test-16b` |
| planned cells | partition 26,000, top 17,000 | partition 39,571 from synthesis (54ea86b); top 47,486 from synthesis (f244193; 45,570 before) | `lane-signoff-15`; `top-synth-13` |
| line rate | `bench_line_rate_pct` >= 100 | 100 | `lane-signoff-16`; `top-signoff-12`; `port-test-16` |
| elastic-buffer read to PHY transmit | at most 8 cycles | 7 cycles | specification's latency table, checked by the top bench |
| coverage | 90% of lines and branches | partition 100% and 100% (`lane-signoff-16`); top 99.87% and 99.06% on the present bench and RTL (`port-test-16`) | `lane-signoff-16` at aa30e40; `port-test-16` at 62aa1ca |
| mutants | 85% of 30, 70% of 20 in control logic | partition 28 of 30 and 19 of 20 (`lane-signoff-16`); top 27 of 30 and 20 of 20 on the present bench and RTL (`port-test-16`), the three survivors argued in `runs/surviving_mutants.rst` | `lane-signoff-16` at aa30e40; `port-test-16` at 62aa1ca |
| sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS on the present RTL and bench, 27 checks (`lane-signoff-16`). Top on 81a4632's RTL: the whole run could not end within the session; its timing checks alone (`top-timing-15`) give SIGNOFF FAIL on slack (setup -19.8 ps, shift hold -106.5 ps at FF) and electrical (slew 0.333 ns at 3 pins), with clocks, corners, parasitics, SDC, constrained and exceptions passing; lock, size, design, structure and bench passed in the stopped whole run. The last whole top run, `top-signoff-12` on the RTL before f244193: SIGNOFF FAIL, 26 checks pass. The top is not signed off, and the present RTL's top is not yet routed | `lane-signoff-16` at aa30e40; `top-timing-15` at 81a4632; `top-signoff-12` at 36d26ac |

Open items with their figures stand in `signoff/pending`.

## Status

The partition is signed off on the present RTL. The top is not.

- The partition's fourteenth-pass database (`lane-eco-14`, its routed
  database after the routed ECO stage) gives SIGNOFF PASS, 27 checks, at
  81a4632 (`lane-signoff-15`) and again at aa30e40 on the present bench
  (`lane-signoff-16`), and the own scripts pass its hold-buffer and
  SLVT shares.
- The top was last built to its final database and signed off in the
  twelfth pass (`top-signoff-12`), on the RTL before the mends of f244193
  and 54ea86b and with the partition of that pass: SIGNOFF FAIL on slack,
  clocks and electrical, 26 checks pass. Its figures in the table are that
  pass's.
- On 81a4632's RTL and the present partition (`make-signoff-15`), the top had its
  clock tree (`top-cts-14`), global route (`top-grt-14`), detailed route
  (`top-route-15`, no violation) and routed ECO stage (`top-eco-15`). After
  the ECO, on its own extraction, setup reads -71.95 ps, shift-mode hold
  -106.46 ps at FF and slew 0.333 ns at three pins: the top misses slack
  and slew on this layout before its sign-off run. Flat across both
  levels (`budgets-final-15`) shift-mode hold fails at FF on 10 endpoints
  (-106.4 ps), the stage registers of crossbar transmit lanes 0 to 3, fed
  mostly from the flag registers (`fec_degraded`, the watchdogs' `locked`);
  those lanes' shift clocks come through the scan trunk's west half, whose
  repeater took 114.7 ps at FF against 34.5 ps on the east half
  (`shift-clock-probe-15`), and the hold repair and the delay-cell mend
  left them for lack of functional setup room. The cause was in the top's
  shift-mode clock tree (`scan-trunk-probe-15`). Functional setup fails
  flat at SS by 24.2 ps (401 endpoints, the receive capture registers from
  the PHY inputs).
- The top's threshold-voltage stage took setup to -20.09 ps (195 swaps)
  and left hold at -106.46 ps; its final database holds 5.54% of cell area
  in hold buffers, the mend's cells counted (`top-own-15`), and 1.1% SLVT.
  The top's whole sign-off run on it could not end within the session and
  was stopped after its first five checks passed (lock, size, design,
  structure, bench); its timing checks, run alone (`top-timing-15`), fail
  slack (setup -19.8 ps at SS on 401 endpoints, shift hold -106.5 ps at FF
  on 486) and electrical (slew 0.333 ns at 3 pins), and pass clocks (37 of
  37: the flag registers' port skew is within its limit on this layout),
  corners, parasitics, SDC, constrained and exceptions.
- The sixteenth pass builds the top's `scan_clk` strip tree from a centre
  buffer, so that both halves have the same stages and wires, and gives
  each lane's receive and crossbar mux a buffer of its own (c119a40). On
  the clock-tree database the eight partitions' `scan_clk` pins arrive
  within 0.9 ps of each other at SS (46.7 ps apart on the tree that the
  fifteenth pass routed) and the crossbar lanes' shift clocks within 21 ps at SS
  (`shift-clock-probe-16b`). The top on the present RTL was built from its
  synthesis to its global route with it (`make-top-16`); its detailed
  route could not end within the session and was stopped (`top-route-16`): at global route no
  overflow, and on a fresh global route of its database the worst paths of
  the stage's report read +84.2 ps of setup and -25.8 ps of shift-mode hold
  at FF (`top-grt-16-probe`), against -79.9 ps and -97.3 ps in the stage's
  own report after its last incremental route.
- Each miss of the own scripts stands in `signoff/pending` with its
  figure from the fifteenth pass's final databases (`budgets-final-15`,
  152 passed, 13 failed): the `core_clk` insertion and skew (135.7 ps),
  the `rx_clk_N` insertion window (one scan lockup latch a lane), SRAM 4's
  clock offset (-123.6 ps) and flat timing across the hierarchy. Scan
  shift (36 of 36 chains), the reset simulation (11 of 11), the hold-buffer
  and SLVT shares, the floorplan and the channels pass.
- Not checked: the histogram's bound of two slots with clearing writes due
  (the bench reads only the ports), and the elastic buffer's last read
  after a receive reset alone (the specification's restart table), which no
  bench run pins. The top bench's runs take 52 to 63 s together on the
  present bench (`bench-16`, `port-test-16`), over the 40 s that the
  sign-off command asks for.
- Three mutants of the top's draw survive the bench (27 of 30 caught, the
  bar is 85%), and no run of the bench can catch them
  (`runs/surviving_mutants.rst`). Numbers 7 (`csr_block`, the `busy` flag
  held at 0) and 27 (`result_sync`, lane 4's `dst_valid` without its
  reset) change no output at the top's ports under any legal input in
  simulation; the record gives the case in which 27 could show in silicon.
  Number 5 (`prefix_level`, the carry into bit 39 of lane 4's histogram
  incrementer) shows only after 4,294,901,761 results in one counter.
- After a register reset of one `reg_clk` edge that met a request raised
  in the cycle after `reg_rst_n` rose, the register port answered each
  later request from the previous request's response, as long as the
  requester raised each request in the cycle after `csr_ack` fell
  (`port-probe`), so a histogram read could return the data of the read
  before it. 300f3a5 holds the port idle for four `reg_clk` edges after its
  own reset, and the bench's `reg_reset` run checks the case: it fails on
  the RTL before the mend and passes on it (`port-test-16`). The mend is
  not laid out yet (the top's layout of the sixteenth pass reached
  its global route).
- The partitions' Liberty models give their input pins no slew limit, and
  the top's constraints set none, so no check of the flow or of sign-off
  bounds the transition at them. A scratch run of the threshold-voltage
  stage on the fifteenth pass's ECO database with a limit set on the whole
  design (`vt-swap-test-16`) left 84 partition input pins over 320 ps after
  its swaps, up to 1.7 ns on lane 7's `scan_in` and 2.1 ns on the tie net
  that drives `lane_tx_side[2]` across all eight partitions. The models'
  input checks are scalar, so the top's timing does not see the slew
  either; flat timing across both levels sees it in the delays of the
  partitions' first cells.
- `make signoff` from an empty build folder took 5 h 22 min
  (`make-signoff-12`), over the five hours. On the machine of the
  thirteenth to fifteenth passes the top's detailed route alone took
  2 h 35 min and its routed ECO 2 h 4 min (`top-route-15`, `top-eco-15`),
  and the whole run does not fit in one session.

`runs/README.rst` lists every run, and `runs/sixteenth_pass.rst` records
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
| `tests/` | elastic-buffer unit bench, bench inputs (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes of each level |
| `flow/` | synthesis, scan, floorplan, grid, placement, clock tree, routing and final-stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
