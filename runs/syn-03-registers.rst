syn-03: the egress queue's last flags in the register-by-register check
=======================================================================

The ``rtl`` check of signoff-01 found the next states of ``u_egress.queue_last[0]`` to ``[7]`` different from
the RTL, and the flags went under ``[[retimed]]`` on the grounds that synthesis had simplified them with
invariants that hold from reset. We looked for that step and there is none. The flags in the netlist compute
exactly the RTL's next states, also in states that reset never reaches. The check compares them with the wrong
RTL bits, because synthesis and the check's RTL reader number the bits of a one-bit unpacked array from
opposite ends.

Cause
-----

The flags are declared as ``logic queue_last [DEPTH]``. Synthesis names the bits by element, so
``queue_last[0]`` is element 0, the head of the queue, which drives ``m_axis_tlast``. The check reads the RTL
with Yosys and its slang front end, which packs the array into one vector with element 0 at the top. There
``queue_last[7]`` is element 0 and ``queue_last[0]`` is element 7. The check pairs registers whose names agree,
so netlist element k is compared with RTL element 7 - k, and the output ``m_axis_tlast`` fails with them. Run
``rtl-base`` (final-02, configuration without the ``[[retimed]]`` entry):

::

  FAIL  rtl          4 of 6 items passed, 154 s
          fail outputs: 1 of 69 outputs differ from the RTL: m_axis_tlast
          fail registers: 8 of 4949 registers' next states differ from the RTL: u_egress.queue_last[0], ...

The same layout with nothing changed but the names of the eight flag instances, ``queue_last[k]`` renamed to
``queue_last[7-k]`` in a copy of its DEF, passes (run ``rtl-swap``):

::

  PASS  rtl          6 of 6 items passed, 78 s
          pass outputs: 69 of 69 outputs proved equal to the RTL
          pass registers: 4949 of 4949 registers' next states proved equal to the RTL

Arrays with wider elements do not collide, because their names have another form on each side
(``queue_data[0][5]`` against ``queue_data[229]``). The ingress queue's last flags are also a one-bit array with
crossed names, and yet they pass. We did not find out why. They load from the ``s_axis_tlast`` pin, so the
check's random runs may tell them apart.

Cone of one flag
----------------

We traced every flag back to registers and ports, in the synthesized netlist and in the final netlist of
final-02, and compared it with the RTL's next state for every value of its 9 or 10 inputs. None of the eight
differs anywhere. The same comparison did report differences against two wrong versions of the RTL (the target
index taken without the pop, and the push taken from ``flight_last[3]``). The last two gates of element 0 in the
synthesized netlist:

::

  u_egress._1080_ = sg13g2_a22oi_1 (A1=shift, A2=u_egress.queue_last[1], B1=m_axis_tlast, B2=hold)
  u_egress._1081_ = sg13g2_o21ai_1 (A1=!u_egress.flight_last[3], A2=!load, B1=u_egress._1080_)   -> D

  load  = u_replay.egr_pending[3] & (target == 0)
  shift = m_axis_tvalid & m_axis_tready & !load
  hold  = !(m_axis_tvalid & m_axis_tready) & !load

The RTL, where ``push`` is ``rd_data_valid``, that is ``u_replay.egr_pending[3]``:

::

  if (push && (4'(entry) == target))     queue_last[entry] <= flight_last[READ_CYCLES-1];
  else if (pop && entry < DEPTH - 1)     queue_last[entry] <= queue_last[entry+1];

The same element as the check's reader builds it, in our own run of Yosys with slang on ``fec_egress.sv``:

::

  else if (_0080_) queue_last[7] <= _0154_;        // element 0
  assign _0154_ = _0022_ ? flight_last[3] : queue_last[6];
  assign m_axis_tlast = queue_last[7];
  else if (_0006_) queue_last[0] <= flight_last[3];    // element 7, only ever loaded

Fix
---

No step can be switched off, since none rewrites the flags. What lets the check pass without the entry is the
naming. Synthesis can number the bits of every unpacked array over the whole array, as the reader does (the
setting is named in the tools folder's README, under array names). The logic stays the same, and only names change. Element 0 of the egress flags becomes
``u_egress.m_axis_tlast``, and elements 1 to 7 become ``queue_last[6]`` down to ``queue_last[0]``.
A third setting names the flags the same way but builds other logic. We synthesized all three and took the
current naming and the whole-array naming through the layout to GDS with 4 threads (layouts ``final-words`` and
``final``):

.. list-table::
   :header-rows: 1

   * - Figure
     - by element (current)
     - whole array
     - third setting
   * - cells, all
     - 32,745
     - 32,745
     - 32,925
   * - cells without buffers and ties
     - 30,567
     - 30,567
     - 30,690
   * - registers
     - 4,817
     - 4,817
     - 4,815
   * - slack by the layout estimate
     - 0.16 ns
     - 0.16 ns
     - 0.04 ns
   * - register instances renamed
     - -
     - 1,917
     - 1,823
   * - routed setup WNS, slow corner (flow)
     - +1.352 ns
     - +1.352 ns
     - not laid out
   * - routed hold WNS, fast corner (flow)
     - +0.102 ns
     - +0.061 ns
     - not laid out
   * - design area, instances in the final netlist
     - 2,502,966 um2, 40,962
     - 2,505,014 um2, 41,168
     - not laid out

Both layouts come from the same logic, so they differ only because the names change the order in which the
layout steps take the cells. The thinner hold figure is such noise, but it is real for that layout.

Checks on the layout with the whole-array naming (configuration without ``[[retimed]]``):

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - ``rtl``
     - sign-off ``rtl`` and ``equiv``
     - rtl PASS 6 of 6 (4,839 registers, 46 s, no point left unproved); equiv PASS 6 of 6 (16 s)
   * - ``crossings``
     - sign-off ``crossings``
     - FAIL: ``u_cdc.c_rdata`` and ``u_cdc.c_error`` now name nothing, because these registers take the names
       of the outputs they drive (``u_cdc.p_resp_rdata``, ``u_cdc.p_resp_error``)
   * - ``equiv/h4``
     - equivalence proof, make target as it stands
     - no answer (exit 2): the reference names array bits by element, and no register pairs
   * - ``equiv-flat``
     - the same recipe with the reference written with flat names
     - EQUIVALENT, 10.5 s
   * - ``equiv/h4-base``
     - make target on final-02 (by element), for comparison
     - EQUIVALENT, 10 s

We have not applied the change. Of the 4,817 registers, 1,917 get new names. These are every bit of an unpacked
array (issue window, fetch queue, both port queues) and every register that drives a unit's output, which takes
the port's name (``u_regs.j_q`` becomes ``u_regs.j``, ``u_rst_core.sync_n`` becomes ``u_rst_core.rst_out_n``).
The ECO scripts find their patch points by the element names (``dst_q[0][0]``, ``need1_q[k][bank]``), and the
three sign-off configurations name ``u_cdc.c_rdata`` and ``u_cdc.c_error`` in a crossing entry. Taking the new
naming means changing all of these together, with flat names on the reference of the equivalence target.

Decision
--------

The ``[[retimed]]`` entry stays, with its reason corrected: synthesis names the bits of this one-bit array by
element and the check's RTL reader numbers them from the other end, so the flags pair crosswise, and each flag
follows its RTL element (traced cone by cone above). The base is signed off on the current names, the renaming
would move the base layout (hold 41 ps thinner in the trial) and 1,917 register names that the crossing entries,
the equivalence target and the ECO scripts use, and the flags already follow the RTL's next-state functions.
The ECO steps add only registers of plain vectors (``oldest_passed``, ``inactive_overflow``), whose names are
the same on both sides. Under the entry, the flags' next states and what they feed rest on the check's random
runs.

Other points
------------

In ``rtl-base`` the check also left 19 registers of ``u_tuple.u_gray`` (``code``, ``count``, ``searching``,
``valid``) undecided. It proved them in ``rtl-swap`` and in the run on the new naming, so we take this as a
side effect of the failing flags. Nothing else was flagged. The bench, gate-level simulation and the other
sign-off checks were not run on these layouts.

Run folders are under ``build/h4``, except ``equiv/h4`` and ``equiv/h4-base``, which are under ``build``.
