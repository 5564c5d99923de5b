---------
Testbench
---------

The top-level testbench (``tb/tonlesap_fec_tb.sv``, module ``tonlesap_fec_tb``) drives the encoder only at its
ports, as software and the neighbouring blocks would, and checks it against the interface specification. It holds
one instance of ``tonlesap_fec`` named ``dut`` with its default parameters. It reads its expected data with
``$readmemh`` and writes no files. Each run is picked by plusargs and ends with ``BENCH PASS``, or with
``BENCH FAIL`` lines and an ``$error``.

How it works
~~~~~~~~~~~~

``clk`` runs at the period given by ``+period_ns`` (9.876 ns by default). ``pclk`` runs at 20 ns, started at an odd
phase (3.217 ns plus 0.131 ns per unit of ``seed mod 13``) and off by up to 0.035% in frequency with the seed, so
the two clocks slide past each other during a run. Every run starts with both resets low for exactly 80 ns, the
specification's minimum.

Software is modelled by an APB master that issues one access at a time, with an idle cycle between accesses. It
checks the response and the wait states: 0 for ``ID``, ``TABLE_V0`` and every access the slave refuses itself, and
6 to 8 for an access that crosses to the core. A master under ``presetn`` gives up its access, as the bus master
would. The tables are loaded exactly as the specification's table-load sequence says, and every ``CONFIG`` write is
followed by ``STATUS`` polls until the solve ends.

The ingress driver sends queued slices with a seeded chance of ``tvalid`` in each cycle (100% in the workload). The
egress scoreboard pulls ``tready`` with its own chance and compares every repair word and its TLAST with the
expected queue. A word that arrives with nothing expected, a wrong word and a slice that never leaves are all
failures. The bench keeps the counts of slices sent and dropped and compares them with ``SLICE_COUNT`` and
``DROP_COUNT`` after each block. A core reset empties the expected queue, because the slices in flight are lost.

Concurrent assertions check both streams: ``tvalid`` held until the transfer, ``tdata`` and ``tlast`` stable while
waiting, no unknown valid or payload, ``s_axis_tready`` and ``m_axis_tvalid`` low while ``rst_n`` is low, and the
APB outputs at 0 while ``presetn`` is low. A watchdog ends every run after 4 ms of simulated time (6 ms for the
three runs that solve K = 255 or 256).

Vectors
~~~~~~~

``model/gen_vectors.py`` writes the vector files into ``tests/cases/``. The expected repair comes from the direct
encoder of ``model/rfc5053.py`` (Gaussian elimination of the constraint matrix, no schedule). The generator also
replays the solver model's schedule on every slice and stops if the two disagree, and it takes the op count and
the inactivated columns of each K from the solver model, which the bench compares with ``SOLVE_INFO``. Run it from
the repository root with ``python3 model/gen_vectors.py`` after any change to the models.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``rng_table.hex``
     - The 256 table words of RFC 5053, section 5.6, as {V1, V0}, from ``tests/fixtures/rfc5053_tables.txt``
   * - ``rng_table_corrupt.hex``
     - The same table with words 0 to 212 zeroed, the shortest such prefix that makes the solver model abort
       K = 64 with more than 64 inactivated columns
   * - ``aborts.hex``
     - K, J and expected result of the two aborting solves: K = 33 with J = 0 (result 3, no pivot) and K = 64
       with the corrupt table (result 1)
   * - ``slices.hex``
     - Source slices and the 64 expected repair words of each, for the blocks below

``slices.hex`` starts with the number of blocks and the word offset of each. A block is six header words (K, J(K),
slice count, group, op count, inactivated columns) followed, for every slice, by its K source words and then its 64
repair words. The group is 0 for ordinary blocks, 1 for the workload and 2 for the replay hazards. Source words
come from xorshift32 (shifts 13, 17 and 5), seeded with 0x9E3779B9 xor (K << 12) xor the slice number, and are
written out in full.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Blocks
     - Slices
     - Use
   * - K = 256
     - 10
     - workload
   * - K = 5, 7, 8
     - 4 each
     - small blocks
   * - K = 4, 11, 17, 24, 33, 40
     - 4 each
     - random streams, register and reset runs
   * - K = 255
     - 4
     - the longest schedule (4,664 ops, 50 inactivated columns) and the fullest peeling memory
   * - K printed by ``model/find_cases.py``
     - 2 each
     - replay hazards (at present all five cases fall at K = 4)

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Plusargs
     - What it checks
     - Covers
   * - ``+test=workload``
     - K = 256, NR = 64, ten slices with ingress always valid and egress always ready, every repair word, and
       ``SOLVE_INFO``. Prints ``FIGURE slice_cycles N``, the largest count of ``clk`` cycles between the last
       repair words of consecutive slices. Its activity is the one used for power.
     - O2, O5, B2
   * - ``+test=small_blocks``
     - K = 5, 7 and 8, each with two slices of different data back to back at a small NR, then NR raised to 64 and
       lowered to 1 with no new solve
     - O1, O4
   * - ``+test=large_blocks``
     - K = 255, two slices at full rate with NR = 64, then three with NR = 37 and both streams stalling, with a
       late and an early TLAST between them
     - O3, B1, B5
   * - ``+test=stream +seed=1``, ``+seed=2``
     - Six blocks of random K and NR (1 to 64), random ``tvalid`` and ``tready`` duty, and one slice in five with
       TLAST early or late. Dropped slices must give no output and count in ``DROP_COUNT``, the next slice must be
       right.
     -
   * - ``+test=config_errors``
     - Register map, refusals at once (unmapped address, read-only register, read of ``TABLE_V1``), range checks
       of K and NR, ``CONFIG`` before the tables, writes of every kind during a K = 256 solve and in mid-stream,
       with the stream undisturbed
     - L2, L4
   * - ``+test=solve_abort``
     - Wrong J and corrupt table: each solve ends with no valid schedule and its abort cause in ``STATUS``, an
       offered slice waits at the port, and the block runs right after a correct ``CONFIG``
     - L4
   * - ``+test=core_reset``
     - ``rst_n`` at 80 ns in mid-slice, a STATUS read and an ingress transfer offered in the first cycle after
       the release, all reset values, the rebuild of the specification, and a reset during a K = 256 solve
     - L3
   * - ``+test=apb_reset``
     - ``presetn`` at 80 ns twice in mid-traffic while a core read waits in the crossing, with the first access
       after the release to ``ID`` and then to ``REPAIR``. The streams must carry on undisturbed.
     - L1
   * - ``+test=reset_crossing +seed=1``, ``+seed=2``
     - Each of five commands (``REPAIR``, ``TABLE_INDEX`` and ``TABLE_V1`` writes, ``STATUS`` and ``REPAIR``
       reads) meets each of four resets (``presetn``, ``rst_n``, both at once, both staggered) at 60 offsets
       4.1 ns apart from the setup phase on, 1,200 cases in all. A completed write must have taken effect, a
       refused one must not, a cut one may or may not, and none may be repeated or made up. Then a block must
       encode right.
     - L1
   * - ``+test=replay_hazards``
     - The blocks that ``model/find_cases.py`` prints for forwarding at each distance, a refused bank slot and
       the O2 ordering case, first at full rate and then with both streams stalling
     - O2, O5

How to run
~~~~~~~~~~

The bench is built with Verilator from the repository root, with the SRAM models and the clock gate cell of the
PDK taken from the kit by path:

.. code-block:: sh

   KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
   verilator --binary --timing -Wno-fatal -j 2 -DFUNCTIONAL --top tonlesap_fec_tb -Mdir $BUILD \
     $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
     $KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
     $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
     $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
     $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v \
     $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
     $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
     rtl/*.sv tb/tonlesap_fec_tb.sv
   $BUILD/Vtonlesap_fec_tb +test=stream +seed=2 +period_ns=9.876

The build takes about 30 s on two threads. ``+verbose`` prints every APB access, and ``+watchdog_ns=N`` moves the
watchdog. The same file list runs in the four-state simulator, whose command line stands with the other tool
commands under ``tools/``.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each kind of check was run once on a bad input, in a scratch copy outside the repository:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Bad input
     - Seen
   * - One bit of one expected repair word of K = 7 flipped in ``slices.hex``
     - ``small_blocks`` fails on exactly that word
   * - Expected result of the wrong-J solve changed from 3 to 1 in ``aborts.hex``
     - ``solve_abort`` fails on the ``STATUS`` of that solve
   * - Top level with the clk end of the crossing not reset by ``presetn``
     - ``reset_crossing`` fails: after ``presetn`` a ``TABLE_V1`` write is repeated and the index moves by two
   * - Top level with the clk end not reset by ``presetn`` and the pclk end not reset by ``rst_n``
     - ``reset_crossing`` fails: accesses complete without ``apb_pslverr`` long after the core reset fell
   * - Top level with egress seeing ``m_axis_tready`` always high
     - ``stream`` fails on the assertion that the egress payload is held while ``m_axis_tready`` is low

Results
~~~~~~~

Run with Verilator 5.046 on the RTL as it stands, one run at a time on a shared machine. The wall times include
no build.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Run
     - Result
     - Wall time
     - Notes
   * - ``test=workload``
     - pass
     - 1.7 s
     - ``FIGURE slice_cycles 2294``, K = 256 solve about 300,000 cycles
   * - ``test=small_blocks``
     - pass
     - 0.3 s
     -
   * - ``test=large_blocks``
     - pass
     - 1.9 s
     - K = 255 solve about 330,000 cycles
   * - ``test=stream,seed=1``
     - pass
     - 1.0 s
     -
   * - ``test=stream,seed=2``
     - pass
     - 0.7 s
     -
   * - ``test=config_errors``
     - fail
     - 1.9 s
     - Writes to the read-only core registers and reads of ``TABLE_V1`` end with ``apb_pslverr`` after
       6 wait states instead of at once
   * - ``test=solve_abort``
     - pass
     - 0.6 s
     -
   * - ``test=core_reset``
     - pass
     - 0.7 s
     -
   * - ``test=apb_reset``
     - pass
     - 0.3 s
     -
   * - ``test=reset_crossing,seed=1``
     - pass
     - 0.9 s
     -
   * - ``test=reset_crossing,seed=2``
     - pass
     - 0.9 s
     -
   * - ``test=replay_hazards``
     - pass
     - 0.1 s
     -

All twelve runs take about 12 s together, and about 14 s in the four-state simulator, which gives the same result
for each run. From a random start state (every register and memory bit random at time 0) the bench's own checks
pass. The assertion on commands in ``fec_core_regs`` used to fail at the first clock edge from such a start, while
both resets were still low; it is now checked at the clock edge under reset.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The whole run signoff-01 (commit 64b1514) gave 97.98% of lines and 96.20% of branches, and caught 27 of 30
mutants over all modules and 18 of 20 in control logic. Two of its five survivors are now caught by the bench, and
the other three are proved to change no output. Run alone on the bench as it stands (``--only coverage`` and
``--only mutants`` of the sign-off command), coverage is unchanged at 97.98% of lines and 96.20% of branches, and
29 of 30 and 18 of 20 mutants are caught. The three left are the proved ones.

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - Mutant
     - Outcome
     - Effect
   * - ``u_rst_core_pclk.meta_n`` never reset (``fec_reset_sync``, line 11)
     - caught by ``core_reset``
     - pclk end of the crossing up one ``pclk`` edge early
   * - ``wb_ahead[3]`` stuck at 1 in the ingress grant (``fec_replay``, line 135)
     - caught by ``workload``
     - slice interval off the cycle model's figure
   * - ``u_replay.port_busy`` never reset (``fec_replay``, line 152)
     - survives, proved
     - none at any output
   * - ``men && !wen`` stuck at 1 at the read enable of ``u_rng`` (``fec_sram_1p_256x64``, line 18)
     - survives, proved
     - none at any output
   * - ``solve_start`` stuck at 1 in the cone of ``solve_result`` (``fec_solver``, line 532)
     - survives, proved
     - none at any output

Without the reset of its first stage, the ``rst_n`` synchronizer in the ``pclk`` domain releases at the first
``pclk`` edge after ``rst_n`` rises instead of the second, so the pclk end of the crossing sees the clk end up one
edge sooner. At the end of ``core_reset`` the bench releases ``rst_n`` 5 ns after a ``pclk`` edge, which brings the
clk end up before the second edge, and reads ``STATUS`` with its setup phase ending at the fourth edge. The design
leaves reset at the second edge and needs two more to see the clk end, so it refuses that read at once with
``apb_pslverr``. The mutant serves it after 6 wait states and the run fails. Note that the interface specification
gives the two-edge release and an upper bound of 120 ns, but not the first edge at which a core register answers,
so this check holds the RTL to its own timing. The unmutated design serves a read at the fifth edge. In revisions
A1 and G1 the ``rst_n`` synchronizer into ``pclk`` releases through a falling and a rising edge, at the first rising
edge after ``rst_n`` rises, so their bench copy reads ``STATUS`` with its setup phase ending at the third edge.

The write-back mutant only costs cycles. ``workload`` now compares the slice interval with the cycle model exactly,
and the mutant gives 2,297 cycles against 2,296 at K = 256 and 2,799 against 2,807 at K = 255.

We proved the three survivors with Yosys 0.69 and its ABC, each on the original RTL against a mutated copy with
shared inputs. As in the sign-off command's own proofs, the registers start at zero and the resets are free inputs.
The scripts are in ``tb/proofs/``, and ``make mutant-proofs`` reruns every proof and its negative check, with the
miters and logs written to ``build/proofs/``.

* ``port_busy`` without its reset keeps its last value from the moment ``core_rst_n`` falls to the next ``clk``
  edge, and at that edge loads ``port_next`` as before. Its only loads are the issue registers ``iss_read_sel``,
  ``iss_src_port`` and ``iss_dst_port``, which ``core_rst_n`` clears asynchronously, so the stale value reaches
  nothing. A SAT check on the flattened RTL with every register free shows that ``port_next`` is 0 whenever
  ``core_rst_n`` is low, and the synchronizer keeps ``core_rst_n`` low over at least one ``clk`` edge. Both designs
  therefore leave reset with ``port_busy`` at 0. The same check with ``core_rst_n`` high finds a counterexample.
* With ``A_REN`` always high the table macro writes through, so after a table write its output shows the written
  word where the original keeps the last read. The row generator uses table data only in its capture stage, three
  solver cycles after its own read. The proof covers the core registers, the solver, the tuple generator and the
  table, with the table's contents and the other memories' read data free, the solver clock modelled as an enable
  on ``clk``, and the command spacing that the crossing gives ``fec_core_regs`` assumed. ABC's ``pdr`` first proves
  (119 s) that a table write never meets a row read, since the row generator is then out of its read state with no
  read issued or in flight. Given that, k-induction over two frames (45 s) shows that the pair never differs at an
  output, with the invariant that every register is equal except the macro's output register, which may differ
  only while no row read is in flight, and the table's read register, which may differ only while the capture
  stage is empty. Without the first exception the miter fails in 4 frames, at the first table write.
* The mutant clears ``solve_result`` in every cycle the solver spends idle, where the original keeps the last abort
  cause until the next ``solve_start``. ``fec_core_regs`` reads ``solve_result`` only in the cycle of
  ``solve_done``, the first idle cycle, before the clear takes effect. ABC's ``pdr`` proves (31 s) that the solver
  and its mutant give the same outputs in every cycle, ``solve_result`` counting only while ``solve_done`` is high.
  The invariant is that every other register is equal and ``solve_result`` differs only in ``S_IDLE`` with
  ``solve_done`` low. It is inductive over two frames on its own, so it holds from any start in which both copies
  agree. The same miter with an added claim that the solver never leaves ``S_IDLE`` fails in 1 frame, which shows
  that the invariant reads the solvers' own registers.

Not checked: ``DROP_COUNT`` saturation and ``SLICE_COUNT`` wrapping, which need 65,536 slices, a ``CONFIG`` write
landing in exactly the cycle of an ingress transfer, and the throughput target, which the bench only reports.
