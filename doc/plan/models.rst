Protocol models
===============

Two parts of the encoder are mainly ordering and replay rules: the command crossing between ``pclk`` and ``clk``,
and the replay window with its pipeline. Each has a Murphi model in ``model/murphi/``, checked with Rumur before
the RTL, and the window has a second one for ECO 1's bound on the wait of its oldest entry. ``make model`` runs
``model/murphi/run.sh``, which builds every model in ``/var/cache/tonlesap/murphi`` (or ``$BUILD``), compiles the
verifier with ``-O2 -mcx16`` on two threads, and exits non-zero when a model does not give its expected result or
gives none within five minutes. Each model also has variants with a known fault, which must fail, so we see every
check fire.

Command crossing
----------------

``cdc_command.m`` models the APB slave's access, both ends of ``fec_cdc``, the four reset synchronizers and the
core's command decoder. Each rising edge of either clock is one step, and the two domains interleave freely, so the
model covers any ratio of the two clocks. A command is a small id (three values), so that an answer to the wrong
command is seen.

The protocol is the following.

* The APB slave registers a core access and offers it to the pclk end at the next edge (``req_valid``). The pclk
  end captures the payload, toggles ``req_toggle`` and holds both until the acknowledge toggle returns. Only then
  may the APB slave start the next core access.
* The clk end sees the toggle through two flops, sends ``c_cmd_valid`` for one edge with the payload, and waits for
  ``c_cmd_done``. It captures the result, toggles ``ack_toggle`` and holds the result. The core registers the pulse
  as ``pending`` at the next edge.
* The pclk end offers the answer (``p_resp_valid``, combinational) as soon as its synchronizer shows the
  acknowledge, and the APB slave takes it at the next edge.
* Both ends are reset by either reset, ``c_cmd_valid`` with the clk end. ``pending`` belongs to the core reset
  alone. The held payload and result registers have no reset.
* The clk end reports that it is out of reset by a level (set on every edge out of reset), synchronized into pclk.
  This level is ``p_core_up``, and no request is taken without it. An APB access waiting for the core completes
  with ``apb_pslverr`` as soon as ``p_core_up`` falls. An access cut by ``presetn`` is dropped with the APB slave.

Either reset port can fall at any time, up to four times a trace. It rises once it has cleared both ends, and falls
again once the other domain has seen it rise. A port clears the end in its own domain at once (``rst_n`` the clk
end through ``u_rst_core``, ``presetn`` the pclk end through ``u_rst_apb``), and releases it two rising edges after
it rises. Into the other domain (``u_rst_core_pclk``, ``u_rst_apb_clk``) the port passes a falling-edge flop and
then a rising-edge flop, both when it falls and when it rises, so the far end changes right after a rising edge of
its own clock. These two flops have no reset and start at any value.

How late the far end is cleared follows from revision G1's constraints, which hold every path from the reset ports
to 9.259 ns (one clk period). In revision A1 they give 9.876 ns, and the ``rst_n`` order rests on the layout
(Revisions A1 and G1, ECO 5). 9.259 ns is less than half a pclk period, so a change of ``rst_n`` reaches the falling-edge
flop in time for the first or second rising pclk edge after it. Half a clk period is only 4.63 ns, so a change of
``presetn`` can reach the flop one falling edge later, and it shows at the first, second or third rising clk edge.
The model lets each change show at any of these edges.

What matters is the order against the toggles. A reset that clears the near end returns its toggle to 0 at once,
and the far end's toggle synchronizer can show that change at the second rising edge after the change reaches its
first flop. Call *d* the time from the toggle's change reaching that flop to the port reaching the falling-edge
flop, and *w* the setup-and-hold window of the falling-edge flop.

.. list-table::
   :header-rows: 1

   * - port
     - far end must be cleared no later than
     - holds for
     - left for *w* at *d* = 9.259 ns
   * - ``rst_n`` into pclk
     - the edge at which ``p_ack_sync`` shows the change
     - *d* < 10 ns - *w* (half a pclk period)
     - 0.74 ns
   * - ``presetn`` into clk
     - the edge after the one at which ``c_req_sync`` shows the change
     - *d* < 13.89 ns - *w* (one and a half clk periods)
     - 4.63 ns

The pclk end must be cleared at that edge, because ``p_resp_valid`` is combinational and the APB slave takes an
answer at the next one. The clk end may take the change as a request at the next edge, because ``c_cmd_valid`` is
cleared with it right after that edge, and the core only samples the pulse one edge later. A clear at the edge at
which ``c_req_sync`` shows the change would need *d* < 4.63 ns - *w*, which the constraints do not give. The
toggle's change comes from the near end's asynchronous clear, which the same port drives, so *d* is at most
9.259 ns. In the model a toggle changes as the port falls and a data synchronizer never misses an edge, so the
change shows at the second edge after the fall, and the edge counts above keep both orders. A toggle seen an edge
later only widens the gap.

The model's core answers after any number of clk edges, so the clk end waits on a flag (``core_busy``) for the
answer before it takes the next request. The flag is set when the core takes a command and cleared by its
answer, and of the two resets only the core reset clears it. The RTL has no such flag. Its core answers two edges
after a command, and ``fec_core_regs`` asserts (``command_spacing``) that no command arrives before then.

The model checks that the core executes only commands that APB sent after the clk end last left reset, each at
most once. It also checks that a completed access gets the answer of its own command, that an access ends with an
error only when a reset came during it, and that every access ends and the crossing comes up again (Rumur
liveness, and no state without a move). A message that a state does not expect is an assertion: an acknowledge
with no request open, a request while the last one is open, a command while the core decides another, and an
answer with no command at the core. The RTL ignores the first two, so they are allowed at an edge after which a
reset clears that end. Three covers must be hit: an access answered, a stale answer discarded, and a request
taken at the edge at which a reset clears the clk end, so that its pulse never reaches the core.

The variants each break one rule of the RTL.

* Variant 1 resets each end by its own reset only, without the up handshake, and with a reset on the payload.
* Variant 2 also clears ``core_busy`` on ``presetn``, so that the clk end may send a command while the core is
  still deciding the last one.
* Variant 3 brings each port into the other domain through two rising-edge flops, the first of which may miss an
  edge, so the far end is cleared at the second or third rising edge after the port falls.

.. list-table::
   :header-rows: 1

   * - check (``run.sh`` name)
     - expected
     - result
   * - design (``cdc_command``)
     - pass
     - passes, 79,150 states, 2 s on two threads
   * - variant 1 (``cdc_own_reset_only``)
     - fail
     - fails, a command of reset values (1,728 states, under a second)
   * - variant 2 (``cdc_busy_cleared_by_apb``)
     - fail
     - fails, an answer with no command at the core (5,859 states, under a second)
   * - variant 3 (``cdc_two_rising_flops``)
     - fail
     - fails, an answer of another command (5,801 states, under a second)

The failing checks stop at the first trace found, so their state counts change a little from run to run. In
variant 1, ``presetn`` alone clears the request toggle and the payload, and the clk end takes the toggle's change
as a request and sends the core a command of zeros. In variant 2, ``presetn`` clears the clk end and
``core_busy`` while the core decides a command, and the core's answer then arrives with the flag clear. In
variant 3, ``rst_n`` returns ``ack_toggle`` to 0 while an access waits for the core after an odd number of
commands (in the trace the access starts after the fall, before ``p_core_up`` falls). The pclk end's synchronizer
shows the change at the second pclk edge, the pclk end is cleared only after the third, and at that edge the
access takes the previous command's result without an error.

The model leaves out the width of the payload and result (an id stands for them) and metastability in the toggle
and up synchronizers. A toggle change caught an edge late is the same as a later change, which the free
interleaving covers, and for a change caused by a reset it only delays what the far end sees. The APB slave goes
back to idle at the edge that ends an access, one edge earlier than the RTL, and never starts a core access that
would be refused at once. A port that falls again before the other domain has seen it rise is left out. It can
release the far end for an edge while the near end stays held, and the far end then sees both toggles at 0.

What the RTL must do (these go into the specification):

* Either reset must clear both ends, and no request may be taken before the clk end has reported that it is up
  (variant 1).
* The held payload and result registers must have no reset. Otherwise a reset of one end changes the data that
  the other end samples, and the clk end can send the core a command of zeros.
* ``c_cmd_valid`` must be cleared with the clk end by either reset, so that a request taken at the edge at which the
  ``presetn`` clear arrives never reaches the core. ``pending`` belongs to the core reset alone. ``presetn`` does
  not touch the core, so the core still executes a command that it had already received, and the clk end, cleared
  by ``presetn``, drops the answer. In variant 2 ``presetn`` also ends the clk end's wait for that answer, which
  then arrives with no command at the core. Software that pulses ``presetn`` during a write must read the register
  back.
* Each reset port must reach the far end through a falling-edge flop and then a rising-edge flop of that end's
  clock, and every path from the reset ports must stay within 9.259 ns, so that the far end is cleared in the
  order of the table above (variant 3).

Replay window and pipeline
--------------------------

``replay_pipeline.m`` models the issue window, the picker and the IS, RA, RD, EX and WB stages cycle by cycle,
with the in-flight table and the bank ports. One rule is one edge. The sizes are the smallest at which
requests collide:

======================  ==============================================================
item                    model
======================  ==============================================================
window                  3 entries, oldest first
symbols, banks          3 symbols in 2 banks of 2 ports (bank = symbol mod 2)
ops                     XOR and COPY, any destination and source (12 kinds)
issue                   2 lanes, oldest ready pair that fits, else oldest ready op
fetch                   0 or 1 op an edge into a free entry
ingress and egress      0 or 1 request an edge, for either bank
schedule                4 ops a slice, the next slice once the pipeline is empty
values                  1 bit a symbol, any start value
======================  ==============================================================

An op issued at edge *t* reads its words at *t*\ +1 and writes back at *t*\ +4. Its operands are forwarded
from the nearest in-flight result of the ops issued one, two and three edges earlier (EX, WB and WB+1),
otherwise taken from the bank, where a read and a write of one word in the same edge give an undefined word.
Ingress and egress are granted a slot at the edge after next only where the write-backs due there leave one
free, and the picker gets what remains. (The model grants one edge ahead, which is the order that matters; the RTL
grants two edges ahead so that the picker reads the granted ports from registers.)

Every op's result is compared with in-order execution when it is computed (data), and the words are compared
with in-order execution whenever the pipeline is empty. Writes reach each symbol in program order because the
pipeline has a fixed length and the readiness rule keeps conflicting ops in order, and a wrong order shows as a
wrong value (order). An assertion counts the accesses of every bank at every edge (ownership), and Rumur's
liveness check shows that the window can always drain (deadlock). Because the start values are free and the
ops are linear, a wrong operand shows as a wrong value for some start value.

The design passes with 951,059 states in about three minutes on two threads, two thirds of it in the liveness
check. A slice of four ops keeps the state count within the five minutes: a stream without an end had not
finished after 3.6 million states and four and a half minutes, even when cut to eight edges deep. The model therefore leaves out
states with more than four ops between the window and the write-back, two ops fetched in one edge, ingress
and egress in the same edge, and schedules that cross a slice boundary without draining. It has no ECO 1
counter (``issue_wait.m`` below has it), and it does not model schedule words or the prefetch FIFO.

What it found, and the decisions the RTL must follow:

* The plan's first readiness rule (``O2_FAULT``, read-after-write only) fails at the fifth edge. An XOR
  0 ^= 2 waits because ingress holds one port of bank 0 and it needs two. The younger COPY 0 = 1 is
  ready under that rule and issues first, and the XOR then gets its result forwarded as its own operand.
  With the full rule (no older entry reads or writes the destination or writes the source) the model passes.
* With that rule every in-flight op that writes an operand of the op being issued is older than it, so the
  age match on the forward selects never changes a choice. The RTL may keep it as a cheap guard.
* Forwarding needs all three sources. With EX and WB only (``FORWARD_DEPTH`` 2), an op issued three edges
  after the writer of its operand reads the word in the edge that writes it.
* Ingress and egress must see the write-backs due at the edge they ask for. A grant that ignores them
  (``O5_FAULT``) puts three accesses on one bank.
* Ingress and egress are served before the picker, so an op that needs both ports of a bank waits for as
  long as they keep asking for that bank. This ends because a slice has K words in and NR words out.

Counterexamples as bench cases
------------------------------

``model/find_cases.py`` runs the cycle model on the solver's schedule for each K and reports the first K that
contains each pattern, with the cycle and the ops (positions in the schedule). The faulty readiness of O2 is
checked with the cycle model's readiness replaced by read-after-write only. With the solver as it stands and
16 entries (the script's default), K = 4 contains every pattern but the refused grant, which first appears at
K = 5. K = 256 contains them all as well:

==========================================  =====================================  ==============================
pattern                                     K = 4 or 5                             K = 256
==========================================  =====================================  ==============================
forward from EX, issued 1 cycle after       #1 XOR 13 <- 12 gets #0                #4 XOR 279 <- 273 gets #3
forward from WB, issued 2 cycles after      #5 COPY 1 <- 13 gets #1                #12 XOR 111 <- 44 gets #11
forward from WB+1, issued 3 cycles after    #7 COPY 14 <- 13 gets #1               #26 XOR 289 <- 219 gets #25
ingress or egress refused by 2 write-backs  K = 5, writers #33 and #36, cycle 246  writers #30 and #38, cycle 290
O2, younger result forwarded                #11 XOR 6 <- 14 gets #15               #741 XOR 32 <- 296 gets #747
==========================================  =====================================  ==============================

The top-level bench runs these K with its usual checks. Its reset test (``reset_crossing``: each reset alone, both
at once and both staggered, at 60 offsets across each command) covers the crossing's protocol findings, but it runs
without delays, so a reset reaches the synchronizers of both domains at the same instant. The order in which a
reset clears the far end against that end's toggle synchronizer rests on the crossing model and on the 9.259 ns
bound on every path from the reset ports, which sign-off timing checks.

Wait of the oldest entry
------------------------

The picker prefers a pair to a single op, so younger entries can issue while the oldest one waits for a port,
and their write-backs can keep its banks full. ECO 1 bounds that wait with a 3-bit counter,
``oldest_passed``, which belongs to window position 0. It is registered, and its next value follows the pick of
the cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``oldest_passed`` after the edge
   * - the oldest entry issues (``sel0[0]``)
     - 0
   * - a younger entry issues and the oldest does not (``pick_valid[0]`` without ``sel0[0]``)
     - one more, saturating at ``PASSED_LIMIT`` (4)
   * - nothing issues
     - unchanged
   * - reset
     - 0

While the registered counter equals the limit, an entry at position 1 or above is not ready if its bank set meets
the oldest entry's. The bank set of an entry is its read banks (``need1``) together with its destination bank,
so a COPY also counts the bank it writes. Position 0 is never masked, and ingress and egress keep their port
slots.

Each bank has two ports. At an edge a port serves a read of the group issued at the edge before, a write-back
of an op picked three edges earlier, an ingress write or an egress read. The picker sees the write-backs and
stream ports of its read edge through ``bank_full`` and ``bank_half``, which are registered from the same port
vector that the ingress and egress grants use (``port_next`` in ``fec_replay``). An op that reads one word of a
bank (``need1``) is held only where both ports of that bank are taken, by two write-backs or by a write-back and
a stream. An XOR whose two operands lie in one bank (``need2``) needs both ports and is held by any single access.

Ingress writes word *i* of a slice to symbol ``source_base`` + *i*, and egress reads symbols 320 + *j*, so both
step to the next bank with every grant. Egress therefore comes back to a bank four edges later at the earliest.
Ingress starts again at word 0 after a dropped slice, so a source that ends every slice with TLAST on word 1 (K
above 2) has ingress write the bank of word 0 at every other cycle. The four-entry queue fills with such words
while write-backs refuse its head, and then empties at one grant an edge while a new word arrives every other
cycle, which gives at most six grants in a row to one bank. The two streams never run together while the window
holds an op. The slot being replayed is one of the two, and the other is being sent, waiting or being filled, so
``ing_slot_free`` and ``egr_slot_ready`` are never high together during a replay. The slot is also freed only after
the last egress read has returned, so ingress cannot follow egress at the next edge. While the window holds an op,
a stream port therefore stays on one bank for at most S = 6 edges in a row, and at most one stream port is taken at
an edge.

``make stream-proofs`` (``model/streams/streams.mk``) proves these facts on the RTL with SymbiYosys and ABC's
PDR, and reaches each limit with a cover. Ingress grants to one bank come at most six edges in a row and egress
grants to one bank are at least four edges apart, for any stream, sink and refusal of the bank ports and for any
K. The checks of both streams together connect ingress, egress and ``fec_replay`` as the top level does, with
``fec_lanes`` as a black box whose outputs are free. With ``fec_issue`` a black box as well, no two grants of
different streams fall in two neighbouring cycles in which the fetch unit is active. With the real ``fec_issue``,
the window holds an op only in a cycle in which the fetch unit is active and was active in the cycle before, which
is the step from the window to the fetch unit that the argument above takes. K, NR and ``source_base`` are held
from reset, since their registers change only while the engine is idle, and the engine's flip-flops load with the
enable of its clock gate. Each check fails as it must on a bad input: a run limit of five, a gap of five, a send
slot that is ready before its replay is done, and a replay that ends before the window is empty. The proofs also
show that the late release of the send slot is not the only thing that keeps ingress off the edge after an egress
grant. Ingress takes words only for a free slot, so its queue is empty when the slot is released, and a variant
fails only with both changed. The run takes about a minute, and revision C's sources pass it too. The harness of the two streams wires the units by hand as
``tonlesap_fec`` does and is not checked against it.

The oldest entry is always ready, so it waits only where its banks are taken at its read edge, or where the
picker prefers a younger pair. Take a run of edges at which nothing issues. From its fourth edge on no write-back
is due, so a ``need1`` op fits, and a ``need2`` op is held only by a stream on its bank, for at most S edges. A
run of edges in which nothing issues is therefore at most R = 3 + S = 9 edges long. Before the counter reaches
L = ``PASSED_LIMIT`` = 4, at most L edges issue a younger op, each after at most R empty edges, so the limit is
reached within L (R + 1) edges. From then on no younger op that touches the oldest entry's banks issues, and a
younger op on other banks does not take its place, because the oldest entry pairs with it. The write-backs
already picked are done within three edges, and a stream leaves the bank within S more, so the oldest entry
issues within another R edges. The wait is at most

   ``WAIT_BOUND`` = L (R + 1) + R = 4 (9 + 1) + 9 = 49 edges.

Revision C asserts this bound in simulation (``oldest_wait_bound``, with ``IDLE_RUN`` = R). With egress alone S
would be 1, which gives R = 4 and 24 edges. Ingress after dropped slices is what makes S = 6.

``issue_wait.m`` checks the rule on a stream without end. It keeps the window, the readiness rule and the picker of
``replay_pipeline.m`` and drops the values, so its state holds only what decides the ports: the write-backs of the
groups in flight, the stream ports and the counter. A second counter, ``wait``, counts the edges at which the entry
at position 0 does not issue, and an invariant holds it to ``WAIT_BOUND``. The model has the oldest entry's bank
with its two ports and three symbols, so that a younger op can write the bank while the oldest entry reads or
writes the other two. A fourth symbol lies in another bank and is only read. It gives the ops that read another
bank and write this one, which the mask must hold back by their destination (Design review, item E5). A bank that
is only read never fills, so the ports of that bank are left out.

======================  ==============================================================
item                    model
======================  ==============================================================
window                  3 entries, oldest first
symbols, banks          3 symbols in one bank of 2 ports, 1 read-only symbol elsewhere
ops                     XOR and COPY (18 kinds, the read-only symbol as a source only)
issue                   2 lanes, oldest ready pair that fits, else oldest ready op
fetch                   0 or 1 op an edge, without end
ingress                 the bank at any edge, at most 6 edges in a row
egress                  the bank at most every fourth edge
both streams            one port an edge, none at the edge after the other's grant
======================  ==============================================================

We model one bank of two ports rather than two banks of one port. A bank of one port is held by a single stream
access, so a stream at every edge, which the design has, would hold any XOR that reads two banks for ever. Two
banks of two ports with enough symbols to write them are beyond five minutes: a trial with four symbols in two
banks had not finished its search after 2.8 million states and four minutes. The three symbols of the bank are a
scalarset, so Rumur merges states that differ only in the names of the symbols.

.. list-table::
   :header-rows: 1

   * - check (``run.sh`` name)
     - expected
     - result
   * - ECO 1 rule, ``WAIT_BOUND`` 49 (``issue_wait``)
     - pass
     - passes, 1,142,384 states, 82 s
   * - base rule, ``PASSED_LIMIT`` 0 (``issue_wait_base``)
     - fail
     - fails, the wait has no bound (453,578 states, 14 s)
   * - mask by read banks alone, ``MASK_READS_ONLY`` (``issue_wait_reads_only``)
     - fail
     - fails, the wait has no bound (1,422,961 states, 40 s)
   * - ECO 1 rule, ``WAIT_BOUND`` 36 (``issue_wait_exact``)
     - fail
     - fails at a wait of 37 edges (1,059,992 states, 29 s)

The failing checks stop at the first trace found, so their state counts change a little from run to run. The
longest wait with the rule is exactly 37 edges. In the worst case the oldest entry is XOR 2 ^= 0, which needs
both ports, with a COPY 2 = 0 behind it that depends on it. Ingress holds the bank for six edges in a row and
leaves the seventh free. At the fourth edge of each run a younger COPY 1 = 0 issues past the oldest entry (it
needs one port, and ingress leaves one), and its write-back lands on the free edge three edges later. Four such
passes take 28 edges, and the last write-back and one more run of ingress add nine. The runs of empty edges are
six edges long rather than R, because three write-back edges in a row would need three passes in a row.

With the base rule the oldest entry can wait for ever. In the counterexample it is XOR 1 ^= 2 with a COPY 2 = 1
behind it, and an XOR 0 ^= (read-only symbol) fetched at every other edge issues past it at the next edge. Its
write-backs take every other edge, and ingress and egress take the edges between. With the mask on read banks alone
the same happens after the limit with COPY 1 = (read-only symbol), which reads only the other bank.

Rumur's liveness check shows that the window can always drain, and its deadlock check (on by default) finds no
state whose every move leaves it unchanged, so the rule brings no deadlock. The invariant says more: on every path
the oldest entry issues within 49 edges. The model leaves out the values (the rule only withholds readiness, so
the order of conflicting ops is kept, and the cycle model checks the data under the rule), the other banks but
for the read-only symbol (younger ops that write other banks, and an oldest entry held on two banks by turns),
two ops fetched in one edge and the window's 15 entries. It also lets the streams do more than the design does.
Ingress may hold the bank for six edges again after a single free edge, where the design's queue needs new
refusals first, and ingress and egress may take turns with one free edge between them. The 37 edges are
therefore the model's figure and not the design's, which lies at or below the bound of 49.

Slice interval in the cycle model and the bench
-----------------------------------------------

``model/replay_model.py`` follows ``fec_replay``, ``fec_sched_fetch``, ``fec_issue`` and ``fec_lanes`` register
for register, and follows ``fec_ingress`` and ``fec_egress`` for streams that are always valid and always ready.
Ingress writes one word a cycle from the cycle after the fill slot is free, and pulses ``ing_fill_done`` the
cycle after its last grant. Egress reads one repair word a cycle from the cycle after the send slot is done. A
word returns four cycles after its grant into the egress queue and leaves on ``m_axis`` at the next edge. After
the last grant egress waits until no read is in flight, which it sees the cycle after the last word returns, and
pulses ``egr_send_done`` a cycle later, so the slot is freed two cycles after the last word returns. (An earlier
version of the model freed it a cycle sooner. The next slice's ingress writes then met the replay a cycle
earlier, and the model gave 2,299 cycles at K = 256 against the bench's 2,296.) ``--passed-limit`` applies ECO
1's rule, and the model reports the longest wait of any oldest entry, from the cycle in which it reaches
position 0 to the cycle in which it issues.

The slice interval is the number of ``clk`` cycles between the TLAST transfers of two consecutive slices on
``m_axis`` (``m_axis_tvalid``, ``m_axis_tready`` and ``m_axis_tlast`` high at a rising edge). A case sends its
slices back to back, and the figure is the largest of the intervals between them. The bench counts rising edges
of ``clk``, and the model counts the cycle of its own stream transfer, so both measure the same thing.

``model/gen_vectors.py`` writes the cases into ``tests/cases/slice_cycles.hex`` with the solver model's schedule
(bit-exact with the RTL solver, whose op count the bench checks in ``SOLVE_INFO``) at the RTL's window depth, 15.
Each case has 64 repair symbols.

.. list-table::
   :header-rows: 1

   * - K
     - slices
     - interval, base
     - interval, ECO 1
     - longest wait, base
     - longest wait, ECO 1
   * - 256
     - 10
     - 2,296
     - 2,308
     - 18
     - 7
   * - 10
     - 4
     - 263
     - 264
     - 10
     - 7
   * - 255
     - 4
     - 2,807
     - 2,806
     - 18
     - 7

The bench's workload run takes the three cases in turn and fails on any difference from the base figure. ``+eco1``
takes the ECO 1 figure instead, and ``+k=N`` runs one case alone. The bench cannot see the window, so it prints the
model's wait without checking it. In a trial run with the TLAST cycles printed, every one matched the model, not
only the largest interval. At K = 256 the replay takes 2,295 cycles from start to done and the next one starts a
cycle later, so each slice takes 2,296 cycles. In a trial run on the RTL with ECO 1's patch and ``+eco1``, the
three cases gave 2,308, 264 and 2,806 cycles as the model, and a probe on the window measured a longest wait at K =
256 of 18 cycles without the patch and 7 with it, again as the model. The check also catches the mutant that holds
the ingress grant's port B flag of bank 1 at 1, which costs cycles and no data (2,297 cycles at K = 256 and 2,799
at K = 255).

Over every K at 15 entries with three slices (``replay_model.py --every-k --depths 15 --slices 3``, and
``--passed-limit`` for ECO 1), the longest interval is 2,807 cycles at K = 255 with the base rule, as
``check_all_k.py --replay`` also gives, and 2,808 at K = 250 with ECO 1's. The longest wait of an oldest entry is
27 cycles with the base rule (K = 237) and 11 with ECO 1's (K = 200).
