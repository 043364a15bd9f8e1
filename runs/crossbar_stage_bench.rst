The bench on the crossbar's stage registers
===========================================

The crossbar gained a register stage on each transmit lane (3345ad0), so a
word now passes seven registers from the elastic-buffer read register to
``phy_tx_data`` instead of six, and a ``LANE_MAP`` change reaches the
crossbar output one cycle later. The testbench held the path length in
three places: the read edge behind every buffer-fill check (edge n + 5), the
bound on a lock's first word (20 cycles from ``phy_rx_data``) and the end of
the window after a ``LANE_MAP`` acknowledge in which the old source may
still show (5 cycles). All three now follow one constant of seven registers
(3a5cd48). The reference model and the bench inputs in ``tests/cases`` hold
no cycle count of the transmit path, so they are unchanged.

The buffer-fill check is the exact one. A read edge one cycle off reads the
fill one word high or low at every transmitted word, so a path of the wrong
length fails the workload and errors runs. The other two are margins and do
not fail on one cycle.

Runs
----

``bench-stage-8`` ran ``signoff run signoff/pcs_monitor.toml --only
lock,design,bench -j 2`` on the merged branch, and the same with
``--only design,bench`` on two copies: the bench before 3a5cd48 on the RTL
with the stage, and the present bench on the RTL without it.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - result
   * - before 3a5cd48 (6 registers)
     - without the stage
     - 25 of 25, first-word latency 13 to 14 cycles
   * - before 3a5cd48 (6 registers)
     - with the stage
     - 23 of 25, workload and errors fail
   * - 3a5cd48 (7 registers)
     - without the stage
     - 23 of 25, workload and errors fail
   * - 3a5cd48 (7 registers)
     - with the stage
     - 25 of 25, first-word latency 14 to 15 cycles, ``bench_line_rate_pct`` 100

The first failure of each failing pair::

    ERROR 2426.198 ns: lane 1: the elastic buffer held 4 words after reading the word at symbol 28286, sent on tx lane 1, expected 3
    ERROR 2425.257 ns: lane 1: the elastic buffer held 2 words after reading the word at symbol 28286, sent on tx lane 1, expected 3 with 7 registers from the read to phy_tx_data

The model's tests (``python3 -m unittest discover -s model -p
'test_*.py'``) pass, 21 tests. The lock check had nothing to compare in this
worktree, since the locked limits were not beside it (N/A).

Restart timing
--------------

``lane_tx_restart`` must mark the first word from the new source, now one
cycle later than before. Two copies of the RTL with the stage moved the flag
by one word (``probe-restart-8``): compared one stage early, it marks the old
source's last word, and compared one stage late, the new source's second
word. The bench at 3a5cd48 passed both, because its three ``LANE_MAP``
changes never put the switch on the old source's parity words.

The crossbar run now switches transmit lane 3 between lanes 3 and 4 32
times, each at a delay after a marker codeword one cycle longer than the
last (60671eb). The late flag then fails::

    ERROR 3001.149 ns: tx lane 3: word 0a0c03f93aba001525fa19b8c is in no recent aligned word of lane 4

The early flag still passes. It only drops the parity change from the old
source's last word, and the bench checks the parity of whole codewords
alone, while the old source's last codeword is cut by the switch. The run
grows from 3.0 to 7.4 us of simulated time (0.96 s to 2.56 s).

Mutants
-------

``bench-mutants-8`` ran ``make mutants JOBS=2`` (``signoff run
signoff/pcs_monitor.toml --only lock,design,bench,mutants -j 2``) on
da49a67, with the bench at 3a5cd48. The mutant check took 1,169 s and the
whole run 1,170 s. The draw holds one mutant in the new stage, the reset
value of bit 3 of ``stage_side`` on transmit lane 7, which the check proved
to change no output, so it was replaced.

.. list-table::
   :header-rows: 1

   * - bench
     - caught, all modules
     - caught, control logic
   * - 3a5cd48 (``bench-mutants-8``)
     - 27 of 30
     - 20 of 20
   * - 60671eb (``bench-mutants-8b``)
     - 27 of 30
     - 20 of 20

The run at 60671eb took 1,222 s for the mutant check, 53 s more with the
longer crossbar run. The three survivors in both runs are those that ``result_timing.rst`` explains: the
64-bit incrementer's top carry level stuck at 1, the register block's busy
flag held at 0, and lane 4's ``cw_valid`` without its reset.
