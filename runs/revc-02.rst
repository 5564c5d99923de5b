revc-02: the set-and-clear test at every core cycle, the wait bound with both streams, revision C recorded
==========================================================================================================

The set-and-clear test
----------------------

revc-01 failed the bench's ``solve_abort`` run at revision C's clock. Its log reads::

  run solve_abort, seed 1, clk 9.259 ns, pclk 19.9944 ns
  BENCH FAIL 2129994.159 ns solve_abort: no pclk edge places a command 3974 cycles after CONFIG

The cause is the test's method. It launched both the ``CONFIG`` write and the placed ``STATUS`` access from
``pclk`` edges, so the two toggles were c whole ``pclk`` periods apart, and the core cycles between their crossings
were floor(x + c p / T) for a start phase x. With the simulator's 1 ps steps the bench runs p = 19.994 ns and
T = 9.260 ns, so c p / T steps by 2.159 and some counts are never met. ``eco/placement_reach.py`` repeats the
test's arithmetic on the simulator's rounded edge times (``make placement-reach``):

.. list-table::
   :header-rows: 1

   * - Core period (simulated)
     - Counts 1 to 5,000 out of reach, any start phase (seed 1)
     - Missed by release 1.0's search (seed 1)
     - Missed by the stretched placement (every seed)
   * - 9.260 ns
     - 368 (7.4%), 3,961, 3,974 and 3,987 among them
     - 382 (7.6%), 3,974 among them
     - 0
   * - 9.258 ns
     - -
     - 395 (7.9%), 3,977 among them but not 3,974
     - -
   * - 9.876 ns
     - 60 (1.2%)
     - 125 (2.5%)
     - 0
   * - 8.0 / 8.6 ns
     - 998 (20.0%) / 698 (14.0%)
     - 1,857 (37.1%) / 749 (15.0%)
     - 0
   * - 10.5 / 11.2 / 12.0 ns
     - 0 (p / T below 2)
     - 0
     - 0

Release 1.0's search also misses counts that some start phase would reach, because it tries only 100 start edges
and the phase advances slowly when p / T is near 2. Revision C passed at 9.258 ns only because 3,974 happens to be
reachable there. A period of whole even picoseconds would not help, since the gaps come from the ratio.

The fix is in the bench hunks of ``eco/eco2.patch`` alone. The ``pclk`` generator can stretch one low phase by a
given time, once, and the test asks for a stretch of less than one ``pclk`` period between the two accesses. It
takes the ``pclk`` edge before its aim and puts the ``STATUS`` toggle in the middle of the core period that ends
on the chosen edge, as a free-running ``pclk`` would drift against ``clk``. The test keeps every check: the bracket
from back-to-back polls, the bisection, the reads on both sides of ``solve_done`` and the three clears, one cycle
before the set, in its cycle and one cycle after. It still checks on every placed access that the crossing took
the predicted ``clk`` edge, and it stops if the ``CONFIG`` transfer is still busy at the launch edge. The RTL hunk
of the patch is byte-identical, and no other test changes. With seven core periods and the eleven ``pclk``
periods that the seeds give, the stretched placement reaches every count from 1 to 5,000, and the launch-edge
search of release 1.0 misses 3,974 at 9.260 ns (``make placement-reach`` passes only if both hold).

The test itself, through the sign-off command's bench on revision C's sources (``make clear-wins-negative``, and
a one-off run of eight seeds and periods):

* seed 1 at 9.259 ns, and seeds 2, 3 and 7 at 9.259 ns, seed 1 at 8.6 ns, seed 4 at 9.876 ns, seed 5 at 11.2 ns
  and seed 6 at 12.0 ns: ``BENCH PASS``, each with ``solve_done of the zero table 3974 cycles after CONFIG``;
* seed 9 at 8.0 ns: the run stops before the ECO 2 tests, on the base testbench's wait-state window for core
  register reads (5 wait states, 6 to 8 expected), which is written for the specification's clocks. It is not a
  fault of the placement, and it is not a clock that the block runs at;
* copies of eco2 and revc in which a clearing write wins in the cycle of the set: ``solve_abort`` fails with
  ``clear in the cycle of the set: STATUS 00000014 after the solve, the set must win`` on both.

The wait of the oldest entry with both streams
----------------------------------------------

The bound of 24 edges took one ingress or egress slot at most every other edge. ``make stream-proofs``
(``model/streams/``, SymbiYosys with ABC's PDR) proves on the RTL that egress grants to one bank are at least four
edges apart, that ingress can grant one bank at up to six edges in a row (after a dropped slice it starts again at
word 0, and its four-entry queue empties at one grant an edge), that the two streams never grant in one cycle or
in neighbouring cycles while the fetch unit is active, and that the window holds an op only while the fetch unit
is active in that cycle and the one before. Each limit is reached by a cover, and each check fails on its bad
input (a run limit of 5, a gap of 5, a send slot ready before its replay is done, a replay that ends before the
window is empty). The whole target took 73 s alone and 2 minutes 16 seconds beside the release runs, and
revision C's sources pass it too (87 s). With S = 6 the longest run of edges with nothing issued is
R = 3 + S = 9, and the bound is L (R + 1) + R = 49 edges at L = 4. The specification's section Wait of the oldest
entry has the derivation.

``make model`` (``model/murphi/run.sh``, two threads for each check, 7 minutes 38 seconds in all):

.. list-table::
   :header-rows: 1

   * - Check
     - Expected
     - Result
   * - ``issue_wait``, ``WAIT_BOUND`` 49
     - pass
     - passes, 1,142,384 states, 85 s
   * - ``issue_wait_exact``, ``WAIT_BOUND`` 36
     - fail
     - fails at a wait of 37 edges, the model's exact longest (1,102,119 states, 30 s)
   * - ``issue_wait_base``, ``PASSED_LIMIT`` 0
     - fail
     - fails, no bound (399,300 states, 12 s)
   * - ``issue_wait_reads_only``, mask on read banks alone
     - fail
     - fails, no bound (884,341 states, 25 s)
   * - crossing and replay-pipeline models and their faults
     - as before
     - as expected

The model has one bank of two ports with three symbols and one read-only symbol elsewhere; it leaves out the
other banks, two ops fetched in one edge and the window's 15 entries, and it lets the streams do more than the
design does. Its 37 edges are the model's figure, and the design's longest wait lies at or below 49.

Revision C's ``WAIT_BOUND`` is now 49 (the simulation-only lines of ``eco/revc.patch``). ``make
revc-wait-negative`` still stops the workload on ``oldest_wait_bound`` at a bound of 6, below the bench's longest
wait of 7 (``FIGURE oldest_wait_rtl 7``). The three survivors of the sign-off mutant draw lie in files that
revision C does not change, and ``make mutant-proofs`` with revision C's sources (``PROOF_RTL`` from its design
file) proves them again: ``mutant proofs passed`` in 6 minutes.

Revision C recorded: revc-rec
-----------------------------

``signoff run signoff/tonlesap_fec_revc.toml --record --out build/signoff/revc-rec`` on the layout of d0ad08f
(the same final DEF as revc-01) with the sources of 4e0e4dc and an empty ``tb/pending``::

  PASS  bench        16 of 16 items passed, 31 s
  PASS  coverage     3 of 3 items passed, 218 s
  PASS  gatesim      24 of 24 items passed, 554 s
  PASS  mutants      2 of 2 items passed, 904 s
  PASS  drc          3 of 3 items passed, 2646 s
  SIGNOFF PASS tonlesap_fec-revc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.292 ns at the slow corner, hold +0.034 ns at the fast corner, 22.27 mW, the same as revc-01. Coverage is
98.25% of lines and 96.55% of branches; mutants 29 of 30 and 18 of 20, the survivors being the base's three. The
record check wrote revision C's 16 figures to ``runs/signoff.csv``. The wait-bound change came after this run; it
changes only simulation-only lines, and the bench of the committed sources (``--only lock,design,bench``) passes
16 of 16 with the same figures.

``make revc-equiv`` on the final sources (revc-equiv-2, sources of 2c2d8cc) proves revision C equal to revision B
again: the top without the issue window, 12,471 points proved and 0 unproven in 20 s, and the issue window by
k-induction from reset, PASS in 513 s.

Before the recorded run, ``--only bench,coverage,mutants,gatesim`` on revision C (revc-func-early) passed every
item, and its verdict was SIGNOFF FAIL only because the ``tb/pending`` rows of those items no longer failed; the
rows were removed one by one as each item was seen to pass. Revision B's function checks with the fixed test
(eco2-func-early, ``--only lock,design,bench,mutants,coverage``) passed with coverage 98.23% / 96.52% and mutants
29 of 30 and 18 of 20, as in release 1.0.

The diff of ``eco/eco2.patch`` against release 1.0 (commit e0be5c0)::

  diff --git a/eco/eco2.patch b/eco/eco2.patch
  index 41b2d38..f550514 100644
  --- a/eco/eco2.patch
  +++ b/eco/eco2.patch
  @@ -57,7 +57,7 @@ ECO 2: sticky inactive-overflow bit in STATUS, write 1 to clear, with its testbe
      always_ff @(posedge clk or negedge rst_n) begin
   --- /dev/null
   +++ b/tb/eco2_tests.svh
  -@@ -0,0 +1,332 @@
  +@@ -0,0 +1,350 @@
   +  // Revision eco2: sticky inactive-overflow bit in STATUS
   +  localparam int          STATUS_OVERFLOW = 6;
   +  localparam logic [31:0] OVERFLOW_BIT    = 32'h40;
  @@ -150,6 +150,18 @@ ECO 2: sticky inactive-overflow bit in STATUS, write 1 to clear, with its testbe
   +    data = apb_result_rdata;
   +  endtask
   +
  ++  // Whole pclk periods alone step by more than two clk periods, so they miss some cycles. The placed access is
  ++  // therefore launched from the pclk edge before its aim, with one low phase of pclk stretched by less than a
  ++  // pclk period, as a free-running pclk drifts against clk. Its toggle then flips in the middle of the clk
  ++  // period that ends on the target edge.
  ++  function automatic void placement(input realtime start, input realtime config_first, input int target,
  ++                                    output int edges, output realtime stretch);
  ++    realtime aim;
  ++    aim = config_first + (target - 0.5) * clk_period_ns;
  ++    edges = $rtoi($floor((aim - start) / pclk_period_ns)) - 3;
  ++    stretch = aim - start - (edges + 3.0) * pclk_period_ns;
  ++  endfunction
  ++
   +  // One solve of the zero table with one STATUS access placed `target' core cycles after the CONFIG write.
   +  // Returns STATUS as the access read it, or as read after the solve for a write.
   +  task automatic placed_access(input logic write, input int target, output logic [31:0] status);
  @@ -158,31 +170,29 @@ ECO 2: sticky inactive-overflow bit in STATUS, write 1 to clear, with its testbe
   +    realtime access_first;
   +    realtime expected_first;
   +    realtime seen_first;
  ++    realtime stretch;
  ++    realtime launch;
   +    int      edges;
   +    logic    found;
   +    logic [31:0] data;
   +
  -+    // A start edge from which some later pclk edge meets the target
  ++    // A start edge whose CONFIG toggle is clear of the clk edges
   +    found = 1'b0;
   +    for (int retry = 0; retry < COINCIDE_RETRIES && !found; retry++) begin
   +      @(posedge pclk);
   +      start = $realtime;
  -+      if (crossing_clear(start + 3.0 * pclk_period_ns)) begin
  -+        config_first = first_clk_after(start + 3.0 * pclk_period_ns);
  -+        for (int count = $rtoi(target * clk_period_ns / pclk_period_ns) - 3;
  -+             count <= $rtoi(target * clk_period_ns / pclk_period_ns) + 3 && !found; count++) begin
  -+          if (crossing_clear(start + (count + 3.0) * pclk_period_ns)) begin
  -+            expected_first = first_clk_after(start + (count + 3.0) * pclk_period_ns);
  -+            if ($rtoi((expected_first - config_first) / clk_period_ns + 0.5) == target) begin
  -+              edges = count;
  -+              found = 1'b1;
  -+            end
  -+          end
  -+        end
  -+      end
  ++      found = crossing_clear(start + 3.0 * pclk_period_ns);
   +    end
   +    if (!found) begin
  -+      abort_run($sformatf("no pclk edge places a command %0d cycles after CONFIG", target));
  ++      abort_run("no pclk edge gives a CONFIG toggle clear of the clk edges");
  ++    end
  ++    config_first = first_clk_after(start + 3.0 * pclk_period_ns);
  ++    placement(start, config_first, target, edges, stretch);
  ++    launch = start + edges * pclk_period_ns + stretch;
  ++    expected_first = first_clk_after(start + (edges + 3.0) * pclk_period_ns + stretch);
  ++    if (!crossing_clear(start + (edges + 3.0) * pclk_period_ns + stretch)
  ++        || $rtoi((expected_first - config_first) / clk_period_ns + 0.5) != target) begin
  ++      abort_run($sformatf("no placement of a command %0d cycles after CONFIG", target));
   +    end
   +
   +    crossing_access(1'b1, ADDR_CONFIG, config_value(ZERO_TABLE_K, ZERO_TABLE_J), "CONFIG, zero table", data,
  @@ -190,10 +200,18 @@ ECO 2: sticky inactive-overflow bit in STATUS, write 1 to clear, with its testbe
   +    if (seen_first > config_first + 0.01 || seen_first < config_first - 0.01) begin
   +      fail($sformatf("CONFIG met the clk edge at %0.3f ns, %0.3f ns predicted", seen_first, config_first));
   +    end
  -+    while ($realtime < start + (edges - 0.5) * pclk_period_ns) begin
  ++
  ++    // The stretch goes into the low phase after the next pclk edge, which must come before the launch edge
  ++    @(posedge pclk);
  ++    #1;
  ++    if ($realtime > start + (edges - 1.0) * pclk_period_ns + 0.01) begin
  ++      abort_run($sformatf("CONFIG transfer still busy at the launch edge of cycle %0d", target));
  ++    end
  ++    pclk_stretch_ns = stretch;
  ++    while ($realtime < launch - 0.5 * pclk_period_ns) begin
   +      @(posedge pclk);
   +    end
  -+    if ($realtime > start + edges * pclk_period_ns + 0.01 || $realtime < start + edges * pclk_period_ns - 0.01) begin
  ++    if ($realtime > launch + 0.01 || $realtime < launch - 0.01) begin
   +      abort_run("placed access missed its pclk edge");
   +    end
   +    if (write) begin
  @@ -392,7 +410,28 @@ ECO 2: sticky inactive-overflow bit in STATUS, write 1 to clear, with its testbe
   +  endtask
   --- a/tb/tonlesap_fec_tb.sv
   +++ b/tb/tonlesap_fec_tb.sv
  -@@ -901,7 +901,7 @@
  +@@ -99,6 +99,7 @@
  +   real         clk_half_ns;
  +   real         pclk_half_ns;
  +   real         pclk_offset_ns;
  ++  real         pclk_stretch_ns = 0.0;
  +   real         watchdog_ns;
  + 
  +   // Vectors
  +@@ -223,6 +224,12 @@
  +         forever begin
  +           #(pclk_half_ns);
  +           pclk = ~pclk;
  ++
  ++          // One low phase longer by the stretch asked for, once
  ++          if (!pclk && pclk_stretch_ns > 0.0) begin
  ++            #(pclk_stretch_ns);
  ++            pclk_stretch_ns = 0.0;
  ++          end
  +         end
  +       end
  +     join_none
  +@@ -901,7 +908,7 @@
        reg_read(12'hFFC, data, 1'b1, "unmapped FFC");
        reg_write(12'h100, 32'hFFFF_FFFF, 1'b1, "unmapped 100");
        reg_write(ADDR_ID, 32'd0, 1'b1, "write to ID");
  @@ -401,7 +440,7 @@ ECO 2: sticky inactive-overflow bit in STATUS, write 1 to clear, with its testbe
        reg_write(ADDR_SOLVE_INFO, 32'hFFFF_FFFF, 1'b1, "write to SOLVE_INFO");
        reg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF, 1'b1, "write to DROP_COUNT");
        reg_write(ADDR_SLICE_COUNT, 32'hFFFF_FFFF, 1'b1, "write to SLICE_COUNT");
  -@@ -1525,6 +1525,7 @@
  +@@ -1527,6 +1534,7 @@
      end

      `include "eco1_tests.svh"
  @@ -409,7 +448,7 @@ ECO 2: sticky inactive-overflow bit in STATUS, write 1 to clear, with its testbe

      // Main sequence
      initial begin
  -@@ -1621,6 +1622,7 @@
  +@@ -1623,6 +1631,7 @@
        -> test_start;
        @(test_done);
        eco1_checks();
