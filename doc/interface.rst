Ports and registers
===================

Tonlesap-FEC takes the source slices of a block on one AXI4-Stream port and sends the repair slices on
another. Software sets it up over APB3: it loads the random-number tables of RFC 5053 (section 5.6), writes K
with its systematic index J(K) (section 5.7) and the repair count NR, and then leaves the encoder to run. This
page describes what can be seen at the ports and in the registers. It is the reference for the testbench.

Revision B carries two functional changes on top of the base. ECO 1 changes only the order in which the replay
engine issues its ops, so it is seen at the ports as a slightly different slice interval and nowhere else. ECO 2
adds the inactive-overflow bit to ``STATUS`` and lets software write ``STATUS``. Where revision B behaves
differently, this page says so next to the base behaviour.

Revision C runs the core clock at 9.259 ns (108 MHz) and otherwise behaves at its ports and in its registers
exactly as revision B, cycle for cycle, with the ECO 1 limit at 4. Everything this page says of revision B holds
for revision C, counted in cycles of its own clock. The APB clock and every port budget in ns are unchanged.

Revision D is revision C on a new base-layer stepping and differs from it at the ports and registers only in
``ID``. Revision D1 is revision D with ECO 3, which lets software clear ``DROP_COUNT`` by writing it. Where
revision D1 behaves differently, this page says so as it does for revision B.

Revision E is revision D1's function, ECO 3 included, in RTL, on a base-layer stepping of its own and in a
smaller layout. It behaves at its ports and in its registers exactly as revision D1, with the same register map,
and only ``ID`` differs. Everything this page says of revision D1 holds for revision E.

Revision E1 is revision E with ECO 4, which records in ``STATUS[8:7]`` whether a dropped slice had its TLAST early
or late. Where revision E1 behaves differently, this page says so as it does for revision B.

Revision F is revision E1's function, ECO 4 included, in RTL, with wider clock gating, on a base-layer stepping of
its own and in revision E's outline. Every port behaves as revision E1's, cycle for cycle, with the same register
map, and only ``ID`` differs. Everything this page says of revision E1 holds for revision F.

Revisions A1 and G1 are revisions A and G with ECO 5. ``SLICE_COUNT`` counts a slice when its TLAST word leaves
the egress port, and each reset port reaches the other clock's domain at an edge of that clock. This page
describes A1 and G1, and says where the earlier revisions, A to G, behave otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 101.25 MHz (period 9.876 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - Ingress data, one 32-bit slice of one source symbol per transfer
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Ingress valid
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Ingress last, marks word K-1 of a slice
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - Ingress ready
   * - ``m_axis_tdata``
     - out
     - 32
     - clk
     - Egress data, one 32-bit slice of one repair symbol per transfer
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Egress valid
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Egress last, marks word NR-1 of a slice
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - Egress ready
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address, bits 1:0 ignored
   * - ``apb_psel``
     - in
     - 1
     - pclk
     - Select
   * - ``apb_penable``
     - in
     - 1
     - pclk
     - Enable, high in the access phase
   * - ``apb_pwrite``
     - in
     - 1
     - pclk
     - Write when high
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data, valid in the cycle where ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - Ready, ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - Error response, valid in the cycle where ``apb_pready`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk, pclk
     - Scan chain inputs (chains 0 to 6 on ``clk``, chain 7 on ``pclk``)
   * - ``scan_out``
     - out
     - 8
     - clk, pclk
     - Scan chain outputs, constant 0 in the RTL until the chains are stitched

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Each reset port is synchronized into both domains by two flops. In its own
domain (``rst_n`` in ``clk``, ``presetn`` in ``pclk``) it asserts at once and is released two rising edges after the
port rises. Into the other domain it passes a falling-edge and then a rising-edge flop of that clock both when it
falls and when it rises, so it takes effect at a rising edge, half a period to one and a half periods after the port
moves (one period more when the first flop resolves late). In revisions A to G it also asserts at once there. The
register map lives on both sides of a command crossing. ``pclk`` holds the APB slave, the ID register and the
``TABLE_V0`` staging register. Every other register is a core register in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - The whole ``clk`` domain: K, J, NR, the schedule valid flag, the tables-loaded flag, the last solve result,
       the inactive-overflow bit of revision B, the drop-cause bits of revision E1, both counters, ingress, replay
       and egress with every slice in flight, and both ends of the command crossing
     - ``TABLE_V0`` and the APB slave, which goes on answering
   * - ``presetn`` alone
     - The APB slave, ``TABLE_V0`` and both ends of the command crossing
     - Every core register, the schedule, the tables and the traffic on both streams
   * - both
     - Everything, as at power-up
     -

The random-number table and the schedule sit in SRAMs and are not cleared. After ``rst_n`` the core still counts
the tables as not loaded and the schedule as invalid, because a reset that lands while the table memory is read
or written can corrupt the word being accessed.

Minimum length
^^^^^^^^^^^^^^

Each reset must be held low for at least 80 ns (four ``pclk`` periods) while both clocks run. At power-up both
resets are asserted together.

Within the port's own domain every register clears asynchronously, so the clearing there needs only the flops'
minimum reset pulse width. What must not happen is a pulse that clears one end of the command crossing and not the
other, because a request toggle left set on one end would be taken as a new command. A reset that spans two
periods of the slower clock (``pclk``, 2 x 20 ns = 40 ns) is seen low by both flops of every synchronizer it drives,
in both domains, so both ends are certainly cleared. Doubling that covers clock jitter, the skew of the reset nets
and a first flop that resolves late.

Ports during and after reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - While the reset is low
     - After it rises
   * - ``s_axis_tready``
     - 0 under ``rst_n``. Unchanged under ``presetn`` alone.
     - 0 after ``rst_n`` until the tables are reloaded and a solve has ended with a valid schedule
   * - ``m_axis_tvalid``
     - 0 under ``rst_n``. Unchanged under ``presetn`` alone.
     - 0 after ``rst_n`` until a new slice has been encoded
   * - ``apb_pready``, ``apb_pslverr``, ``apb_prdata``
     - 0 under ``presetn``. Under ``rst_n`` alone the slave keeps running, and a core register access ends with
       ``apb_pslverr`` (see `Requests that meet`_).
     - The slave starts two ``pclk`` edges after ``presetn`` rises. Core registers answer again once both ends of
       the crossing are out of reset, at most six ``pclk`` periods (120 ns) after the later reset port rises.
   * - ``scan_out``
     - 0 in the RTL. Once the chains are stitched, the last flop of its chain, which can be unknown until written
       and changes in function.
     - 0 in the RTL. Once the chains are stitched, the last flop of its chain, which can be unknown until written
       and changes in function.

An APB access whose setup phase falls while the slave is still held in reset is not lost. The slave waits with
``apb_pready`` low, takes the access when it leaves reset and serves it like any other. A core register access at
that time gets ``apb_pslverr``, because the crossing is not yet up. An ingress transfer offered in the first cycle
after ``rst_n`` rises is not accepted, since ``s_axis_tready`` stays low until a schedule is valid.

Register map
------------

Registers are 32 bits wide at byte addresses in ``apb_paddr[11:0]``. Bits that a field does not cover read 0 and
are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 9 15 8 9 59

   * - Address
     - Name
     - Side
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - pclk
     - RO
     - Constant, one value for each revision (see `ID values`_)
   * - 0x004
     - ``CONFIG``
     - core
     - RW
     - [8:0] K (4 to 256), [25:16] J, the systematic index J(K). Reset 0.
   * - 0x008
     - ``REPAIR``
     - core
     - RW
     - [6:0] NR, repair symbols sent per slice (1 to 64). Reset 64.
   * - 0x00C
     - ``STATUS``
     - core
     - RO (bit 6 W1C in revision B, bits 8:7 W1C in revision E1)
     - [0] schedule valid, [1] solve busy, [2] tables loaded, [3] engine busy (a slice in flight), [5:4] result
       of the last solve, [6] inactive overflow (revision B only, 0 in the base), [7] early TLAST seen, [8] late
       TLAST seen (revision E1, 0 in earlier revisions). Reset 0.
   * - 0x010
     - ``SOLVE_INFO``
     - core
     - RO
     - [12:0] op count of the last solve (END included), [22:16] inactivated columns of the last solve. Reset 0.
   * - 0x014
     - ``DROP_COUNT``
     - core
     - RO (write clears in revision D1)
     - [15:0] slices dropped for a misplaced TLAST, saturating at 0xFFFF. Reset 0.
   * - 0x018
     - ``SLICE_COUNT``
     - core
     - RO
     - [15:0] slices sent: a slice counts once its TLAST word has been transferred at the egress port. Wrapping.
       Reset 0. Revisions A to G count a slice once its last repair word is in the egress queue, up to eight words
       before it leaves.
   * - 0x020
     - ``TABLE_INDEX``
     - core
     - RW
     - [7:0] index of the next table word. A write also clears the tables-loaded flag. Reset 0.
   * - 0x024
     - ``TABLE_V0``
     - pclk
     - RW
     - V0 of the next table word, held here until ``TABLE_V1`` is written. Reset 0.
   * - 0x028
     - ``TABLE_V1``
     - core
     - WO
     - A write stores V1 (the written value) and V0 (``TABLE_V0``) as table word ``TABLE_INDEX``, then
       increments ``TABLE_INDEX``, wrapping from 255 to 0. The write to word 255 sets the tables-loaded flag.
   * - other
     -
     -
     -
     - No register. Reads return 0 with ``apb_pslverr``, writes are ignored with ``apb_pslverr``.

.. list-table:: Solve results in ``STATUS[5:4]``
   :header-rows: 1
   :widths: 10 90

   * - Value
     - Meaning
   * - 0
     - Schedule built, schedule valid set
   * - 1
     - Aborted, more than 64 inactivated columns, or the LT rows of K overflow the solver's row store (then
       ``SOLVE_INFO`` shows 0 inactivated columns)
   * - 2
     - Aborted, more than 6,144 ops
   * - 3
     - Aborted, dense core without a pivot (wrong J or a corrupt table)

The result and ``SOLVE_INFO`` are updated when a solve ends and keep their values until the next one ends.

ID values
^^^^^^^^^

``ID`` reads "RF" (0x52, 0x46) in its upper two bytes. Byte 1 is the base-layer stepping and byte 0 the metal
revision, so a change on the metal masks alone raises byte 0. Revision E is the third base-layer stepping and has
no metal change, so it reads 0x03 in byte 1 and 0x00 in byte 0. Revision E1 is its first metal change and reads
0x01 in byte 0. Revision F is the fourth base-layer stepping. Revision G, the fifth, puts the symbol banks on
256-row memories and behaves at every port as revision F, cycle for cycle, with only ``ID`` different.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Revision
     - ``ID``
   * - A, B and C
     - 0x5246_0100
   * - D
     - 0x5246_0200
   * - D1
     - 0x5246_0201
   * - E
     - 0x5246_0300
   * - E1
     - 0x5246_0301
   * - F
     - 0x5246_0400
   * - G
     - 0x5246_0500

Inactive overflow (revision B)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``STATUS[6]`` keeps a record of a solve that needed more inactivated columns than the dense core holds, so that
software which missed the result of that solve still sees it. The bit is set when a solve ends with result 1 and
64 inactivated columns in ``SOLVE_INFO``. A row-store overflow also ends with result 1, but with 0 inactivated
columns, and leaves the bit as it is. Later solves, good or not, leave it set.

Software clears the bit by writing ``STATUS`` with bit 6 set. A write with bit 6 clear leaves it, and the other
bits of a ``STATUS`` write are ignored. Only ``rst_n`` clears the bit otherwise, and ``presetn`` alone keeps it.

Drop count clear (revision D1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A write of any value to ``DROP_COUNT`` clears it. The write is accepted in every state, a solve or a slice in
flight included, and completes without ``apb_pslverr``.

The count is cleared in the ``clk`` cycle in which the core decides the write. A slice dropped in that same cycle
is counted after the clear, so ``DROP_COUNT`` then reads 1. A slice dropped one cycle earlier is cleared with the
count. The saturated count behaves alike, so a clear at 0xFFFF gives 0, or 1 with a drop in the cycle of the
clear.

Drop cause (revision E1)
^^^^^^^^^^^^^^^^^^^^^^^^

``DROP_COUNT`` counts a truncated slice and a run-on one alike, and the two point at different faults upstream.
``STATUS[7]`` (early TLAST seen) is set by a slice dropped because TLAST came on a word before K-1, and
``STATUS[8]`` (late TLAST seen) by a slice dropped because word K-1 came without TLAST. A late drop is counted
when its TLAST arrives. Each bit is set in the ``clk`` cycle in which ``DROP_COUNT`` counts the drop, also when the
count is saturated at 0xFFFF.

Software clears bit 7 by writing ``STATUS`` with bit 7 set, and bit 8 by writing it with bit 8 set. Each bit is
cleared alone, so a write with only one of them set leaves the other. A ``DROP_COUNT`` write leaves both bits. Only
``rst_n`` clears them otherwise, and ``presetn`` alone keeps them.

Register access
---------------

``ID`` and ``TABLE_V0`` are answered by the APB slave itself with no wait state. Every other defined address is
a core register, reached by a command that crosses into the ``clk`` domain and back. The access phase then holds
``apb_pready`` low until the core has answered, and completes with the core's read data and error flag. At the
nominal clocks this takes 6 wait states. A synchronizer that resolves one edge late adds a wait state, so 8 is
the most that can be seen.

The core answers ``apb_pslverr`` with read data 0 for a refused write (see below), a write to a read-only register
(``STATUS``, ``SOLVE_INFO``, ``DROP_COUNT``, ``SLICE_COUNT``) and a read of ``TABLE_V1``. None of these changes
anything. In revision B a ``STATUS`` write is not refused, nor a ``DROP_COUNT`` write in revision D1 (see the
acceptance rules). The APB slave answers ``apb_pslverr`` at once, with no wait state and read data 0, in these
cases:

* an address with no register, or a write to ``ID``,
* a core register access that starts while the core or the ``clk`` end of the crossing is in reset,
* a core register access that is waiting for the core when the core goes into reset.

In the last case the command may already have reached the core, but a core reset clears its effect anyway.

Acceptance rules
----------------

Reads of core registers are always answered, whatever the encoder is doing. So are a ``STATUS`` write in revision
B and a ``DROP_COUNT`` write in revision D1, which are accepted in any state. A write to ``CONFIG``, ``REPAIR``,
``TABLE_INDEX`` or ``TABLE_V1`` is accepted only while the encoder is idle, which means no solve is running and no
slice is in flight (ingress holds no partial slice and no slot is being filled, replayed or sent). A slice counts
as in flight until its last repair word has been transferred, and for at most one ``clk`` cycle after it. A refused
write completes with ``apb_pslverr`` and changes nothing.

The core decides every command one ``clk`` cycle after it arrives, and holds ``s_axis_tready`` low in that cycle
so that no slice can start while a write is decided. A transfer accepted in the arrival cycle itself counts as a
slice in flight, so a write arriving in that cycle is refused. The TLAST word of a dropped slice is the exception:
it ends that slice, and the write is decided by the idle rule alone.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Register
     - Refused when (besides the idle rule)
     - When accepted
   * - ``CONFIG``
     - the tables are not loaded, or K is outside 4 to 256 (J is not checked)
     - K and J are stored, schedule valid clears and a solve starts. ``s_axis_tready`` stays low until the solve
       ends with a valid schedule.
   * - ``REPAIR``
     - NR is outside 1 to 64
     - NR is stored and used from the next slice on
   * - ``TABLE_INDEX``
     -
     - the index is stored and the tables-loaded flag clears
   * - ``TABLE_V1``
     -
     - the word is written, the index increments, schedule valid clears. ``CONFIG`` must be written again before
       traffic can resume.
   * - ``STATUS`` (revision B)
     - never, not even while the encoder is busy
     - bit 6 of the written value set clears the inactive-overflow bit, nothing else changes
   * - ``STATUS`` (revision E1)
     - never, not even while the encoder is busy
     - bits 7 and 8 of the written value each clear their own drop-cause bit when set, as bit 6 does. Nothing
       else changes.
   * - ``DROP_COUNT`` (revision D1)
     - never, not even while the encoder is busy
     - the count clears, and a slice dropped in the cycle of the decision counts as 1. Nothing else changes.

Solve busy already reads 1 when an accepted ``CONFIG`` write completes. A solve ends with schedule valid set and
result 0, or with schedule valid clear and the abort cause in ``STATUS[5:4]``. Software polls ``STATUS`` until
solve busy is 0.

Table load
^^^^^^^^^^

The tables must be loaded after power-up and after every core reset, and before the first ``CONFIG`` write.

#. Write ``TABLE_INDEX`` = 0.
#. For each word w from 0 to 255, write ``TABLE_V0`` = V0[w], then ``TABLE_V1`` = V1[w].
#. Read ``STATUS`` and check that tables loaded (bit 2) is set. ``TABLE_INDEX`` is 0 again.

A refused ``TABLE_V1`` write does not move the index, so software simply repeats it. ``TABLE_V0`` keeps its value
until it is written again or ``presetn`` is asserted.

Rebuilding after a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A core reset alone leaves K = J = 0, NR = 64, no tables and no schedule, while ``TABLE_V0`` and the APB slave carry
on. Software finds the core up again when a ``STATUS`` read completes without ``apb_pslverr``. It then loads the
tables, writes ``REPAIR`` if NR is not 64, writes ``CONFIG`` with K and J(K), and polls ``STATUS`` until solve busy
is 0 and schedule valid is 1. Ingress opens by itself once the schedule is valid. A slice that was partly sent
before the reset is lost, and the source must restart at a slice boundary.

Streams
-------

A slice of a K-symbol block is K words on the ingress port. Word i is the 32-bit slice of source symbol i, and
TLAST is set on word K-1. ``s_axis_tready`` is high only while the schedule is valid, a slot is free and no
command is being decided.

For each good slice the egress port sends NR words, the slices of repair symbols with ESI K, K+1, up to K+NR-1,
with TLAST on the last. Slices leave in the order they arrived. Both ports follow the AXI4-Stream rules, so
``m_axis_tvalid`` never falls without a transfer, and ``m_axis_tdata`` and ``m_axis_tlast`` are stable while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low. A slot is freed once all its repair words are in the
eight-word egress queue, so with egress held the block takes in 2 + floor(8 / NR) slices.

A slice whose TLAST is not on word K-1, early or late, is dropped up to and including the word that carries TLAST.
``DROP_COUNT`` increments, no repair words are sent for it, and the next word starts a new slice. In revision E1,
``STATUS[7]`` records an early TLAST and ``STATUS[8]`` a late one.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register or resource.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - ``CONFIG`` write while a solve runs or a slice is in flight
     - ``apb_pslverr``, nothing changes, the solve or the slice goes on undisturbed
   * - ``CONFIG`` write before the tables are loaded
     - ``apb_pslverr``, nothing changes
   * - ``CONFIG`` write in the same cycle as an ingress transfer
     - The transfer starts a slice, so the write is refused with ``apb_pslverr``, unless that transfer is the TLAST
       word of a dropped slice
   * - ``TABLE_V1`` or ``TABLE_INDEX`` write during a solve or with a slice in flight
     - ``apb_pslverr``, the table and the index are unchanged
   * - ``REPAIR`` write between blocks
     - Accepted while idle and used from the next slice on, so every slice of a block has one NR. The schedule
       always holds 64 repair symbols, so no new solve is needed.
   * - ``REPAIR`` write while a slice is in flight
     - ``apb_pslverr``, the slice leaves with the old NR
   * - Core register read during a solve or during traffic
     - Answered, with the state of the cycle in which the core decides it. A read in the cycle where a solve ends
       may show either the old or the new state.
   * - ``STATUS`` write while a solve runs or a slice is in flight (revision B)
     - Accepted. Bit 6 of the written value clears the inactive-overflow bit at once (bits 7 and 8 the drop-cause
       bits in revision E1), and the solve or the slice goes on undisturbed.
   * - Solve that sets the inactive-overflow bit ends in the cycle in which a ``STATUS`` write with bit 6 set is
       decided (revision B)
     - The set wins and the bit reads 1 afterwards. A clear decided one cycle later clears it.
   * - ``DROP_COUNT`` write while a solve runs or a slice is in flight (revision D1)
     - Accepted. The count clears at once, and the solve or the slice goes on undisturbed.
   * - Slice dropped in the cycle in which a ``DROP_COUNT`` write is decided (revision D1)
     - The drop counts after the clear, so ``DROP_COUNT`` reads 1, also after a clear at 0xFFFF. In revision E1 the
       drop also sets its cause bit, which the write leaves.
   * - Slice dropped in the cycle in which a ``STATUS`` write with its cause bit set is decided (revision E1)
     - The set wins and the bit reads 1 afterwards, as for bit 6. A clear decided one cycle later clears it. A
       write that clears only the other cause bit clears that bit, and the drop sets its own.
   * - ``STATUS`` write with bit 6 set in the first cycle after ``presetn`` rises (revision B), or with bit 7 or 8
       set (revision E1)
     - Refused with ``apb_pslverr`` while the crossing is down, so the inactive-overflow and drop-cause bits stay
       set
   * - Ingress write, egress read and replay access on one bank port in one cycle
     - The replay engine's write-backs have priority. Ingress and egress wait for a free port slot, and the order
       of their words is kept.
   * - Two schedule ops on one symbol
     - Executed in schedule order, so the result equals that of running the schedule one op at a time
   * - TLAST early or late in a slice
     - The slice is dropped through its TLAST and counted in ``DROP_COUNT``. Later slices are not affected. In
       revision E1 the drop sets ``STATUS[7]`` if TLAST came early and ``STATUS[8]`` if word K-1 came without it.
   * - Slice dropped and slice sent in one cycle
     - Both counters increment
   * - ``rst_n`` while a core register access is in flight
     - ``apb_pready`` rises with ``apb_pslverr`` at the second rising ``pclk`` edge after ``rst_n`` falls, or the
       third when ``rst_n`` falls while ``pclk`` is low, and one edge later when the first flop of the synchronizer
       resolves late (revisions A to G: the first edge). An answer that the core sent before the reset can still
       end the access before that edge, without ``apb_pslverr``. An access whose ``apb_pready`` is already high
       completes with the answer it has. A command that had reached the core may or may not have taken effect,
       but the reset clears its effect anyway.
   * - ``presetn`` while a core register access is in flight
     - ``apb_pready`` stays low during the reset. If the master still holds the access when the slave leaves
       reset, the access completes with ``apb_pslverr``. A command that had reached the core may or may not have
       taken effect, so software re-reads the register. No command is repeated or made up by either reset.
   * - APB access in the first cycle after ``presetn`` rises
     - Held with ``apb_pready`` low until the slave leaves reset, then served. Core registers answer
       ``apb_pslverr`` until the crossing is up.
   * - APB access in the first cycle after ``rst_n`` rises
     - ``ID`` and ``TABLE_V0`` are served normally. Core registers answer ``apb_pslverr`` until the crossing is up.
   * - ``ID`` or ``TABLE_V0`` access held through ``presetn``
     - An ``ID`` or ``TABLE_V0`` access that the master still holds when the slave leaves reset is served normally.
   * - Ingress transfer in the first cycle after either reset
     - After ``rst_n`` not accepted (``s_axis_tready`` is 0). After ``presetn`` alone the stream is not affected.
