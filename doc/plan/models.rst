Protocol models
===============

Two parts of the encoder are mainly ordering and replay rules: the command crossing between ``pclk`` and
``clk``, and the replay window with its pipeline. Each has a Murphi model in ``model/murphi/``, checked with
Rumur before the RTL. ``make model`` runs ``model/murphi/run.sh``, which builds every model in
``/var/cache/tonlesap/murphi`` (or ``$BUILD``), compiles the verifier with ``-O2 -mcx16`` on two threads, and
exits non-zero when a model does not give its expected result or gives none within five minutes. Each model
also has variants with a known fault, which must fail, so we see every check fire.

Command crossing
----------------

``cdc_command.m`` models the APB slave's access, both ends of ``fec_cdc`` and the core's command decoder.
Each clock edge of either domain is one step, and the two domains interleave freely. Either reset can assert
at any time, up to four times a trace, and release at any time after it has reached both domains. Its
assertion reaches the second domain a little after the first, which may take one more edge in between. The
release goes through the two-flop reset synchronizers of each domain. A command is a small id (three values),
so that an answer to the wrong command is seen.

The protocol that passes is the following.

* The pclk end captures the payload, toggles ``req_toggle`` and holds both until the acknowledge toggle
  returns. Only then may the APB slave start the next core access.
* The clk end sees the toggle through two flops, sends ``c_cmd_valid`` with the payload, and waits for
  ``c_cmd_done``. It captures the result, toggles ``ack_toggle`` and holds the result.
* Both ends are reset by either reset. The clk end reports that it is out of reset by a level (set on every
  edge out of reset), synchronized into pclk. This level is ``p_core_up``, and no request is taken without it.
* An APB access waiting for the core completes with ``apb_pslverr`` as soon as ``p_core_up`` falls. An access
  cut by ``presetn`` is dropped with the APB slave.

The model checks that the core executes only commands that APB sent since the clk end was last cleared, each
at most once, that a completed access gets the answer of its own command, and that every access ends and the
crossing comes up again (Rumur liveness, and no state without a move). A message that a state does not expect
is an assertion: an acknowledge with no request open, an answer with no access waiting, a request while the
last one is open, a command while the core decides another, and an answer with no command at the core.

The design passes with 22,465 states in about one second. The model leaves out the width of the payload and
result (an id stands for them), metastable settling beyond the two-flop delay, and the clock ratio, so it
covers any ratio of the two clocks.

What it found, and what the RTL must do (these go into the specification):

* The plan before its L1 fix (variant 1: each end reset by its own reset, no up handshake) fails after a
  ``presetn`` alone clears the request toggle. The clk end sees a toggle and sends the core a command of
  reset values.
* The held payload and result registers must have no reset. Otherwise a reset of one end changes the data
  that the other end samples in the same edge. With a reset payload, an edge of the clk end between the two
  asynchronous clears sends a command of zeros to the core.
* The flag that the core is deciding a command (``core_busy``) and the ``c_cmd_valid`` register belong to the
  core reset alone. ``presetn`` does not touch the core, so the core still answers a command that it had
  already received. The clk end, cleared by ``presetn``, must discard that answer and send no new command
  until it has come. Variant 2, which clears ``core_busy`` on ``presetn`` too, fails on an answer with no
  command. Clearing ``c_cmd_valid`` on ``presetn`` deadlocks instead, because ``core_busy`` stays set for a
  command that the core never received.
* A command that reached the core before ``presetn`` is executed, and its answer is dropped. Software that
  pulses ``presetn`` during a write must read the register back.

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
counter, and it does not model schedule words or the prefetch FIFO.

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
checked with the cycle model's readiness replaced by read-after-write only. With the solver as it stands,
K = 4 contains every pattern, and K = 256 contains them all as well:

=========================================  ===========================================================
pattern                                    K = 4 (K = 256)
=========================================  ===========================================================
forward from EX, issued 1 cycle after      #1 XOR 13 <- 12 gets #0 (#5 XOR 48 <- 279 gets #4)
forward from WB, issued 2 cycles after     #5 COPY 1 <- 13 gets #1 (#4 XOR 279 <- 273 gets #3)
forward from WB+1, issued 3 cycles after   #7 COPY 14 <- 13 gets #1 (#32 XOR 189 <- 48 gets #31)
ingress or egress refused by 2 write-backs writers #52 and #54, cycle 257 (writers #2 and #3, cycle 268)
O2, younger result forwarded               #11 XOR 6 <- 14 gets #15 (#741 XOR 32 <- 296 gets #747)
=========================================  ===========================================================

The top-level bench runs these K with its usual checks, and the crossing's findings are covered by its
reset tests (each reset alone and both together in every cycle of a command transfer).
