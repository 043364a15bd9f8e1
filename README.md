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

![placed top, partitions and SRAMs in grey](runs/pcs_monitor_placed.png)

The block is not signed off. Both levels are synthesized at full size and
placed on the planned floorplan; clock trees, routing, GDS and the sign-off
runs come next. The placed partition is in `runs/pcs_lane_placed.png`.

## Targets and results

Figures name their run (see `runs/README.rst`) and the commit of its RTL and
scripts. Placed slack is at SS with ideal clocks and estimated parasitics, so
it is no sign-off figure.

| target | specification | measured | run, commit |
|---|---|---|---|
| period, `core_clk` and `rx_clk`, SS setup | 941 ps, slack >= 0 | partition +61.9 ps, top +46.2 ps (placed, ideal clocks) | `lane-place-2`, `top-place-2`, 819b48f |
| hold, FF | slack >= 0 | -12.2 ps before hold repair (flat, placed) | own flat-timing script on the placed databases, c4255a6 |
| insertion delay | `rx_clk` 350 ps, `core_clk` 595 ps | no clock tree yet | |
| skew | 80 ps per `rx_clk`, 100 ps `core_clk` | no clock tree yet | |
| scheduled offsets | within 120 ps, none on partition ports | none placed yet | |
| hold buffers | under 8% of cell area per level | no hold repair yet | |
| SLVT share | at most 35% of cells | 0.0% at both levels | `scripts/check_floorplan.tcl` on the placed databases, caf8d72 |
| starting utilization | partition 52%, top 53% (over the L) | 52.0%, 53.0% | same |
| channels between partitions | at most 10 um | 8.64 um | same |
| static IR drop | 3% per rail (1% partition, 2% top) | not run | |
| planned cells | partition 26,000, top 17,000 | 40,080 and 43,854 | `lane-synth-2`, `top-synth-1` |
| line rate | `bench_line_rate_pct` >= 100 | 100.000 | `bench-2`, 55fdd9d |
| elastic-buffer read to PHY transmit | at most 8 cycles | 6 cycles | specification's latency table, checked by the top bench |
| elastic buffer, depths 6, 8, 12 | no loss, fill at half depth | 300 of 300 cases | `tests/run_eb_unit.sh`, 8336192 |
| testbench | every run passes | 24 of 24 bench items (11 runs) | `bench-2`, 55fdd9d |
| mutants | 26 of 30, 14 of 20 in control logic | passed: 4 survivors of 30, 4 of 20 in control logic | `make test` on a clean clone of 005ad37 |
| sign-off | SIGNOFF PASS at every level | not run beyond lock, design, bench, mutants and early checks | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model |
| `tests/` | elastic-buffer unit bench, bench inputs (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes of each level |
| `flow/` | synthesis, scan, floorplan, grid and placement scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

## Use

Required tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the asap7 platform, Yosys, Verilator, Icarus
Verilog, OpenSTA and Python 3.

The test command, which CI runs:

    make test

It runs the testbench and its mutants through `signoff` (lock, design, bench
and mutants), the elastic-buffer unit bench, the model's own tests, the
partition's flow through global placement with the floorplan and scan check,
and the early sign-off checks of both levels. `make place` places both
levels.
