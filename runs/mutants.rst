Mutant survivors
================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic at each
level, and runs the top's bench on each. The last full runs (``build/signoff/turmerica_bf/mutants``
and ``build/signoff/mode_fir/mutants``) passed both bars at both levels but left six survivors at
the top and five in the partition. We read each one at its place in the RTL. One of them skips
work that the specification asks for, and the bench now catches it with a new memory fault. The
other ten change nothing that the interface specification defines at the ports, so no test that
follows the specification can catch them. Nothing in the RTL and nothing in the draw was changed.

.. list-table::
   :header-rows: 1

   * - Level, draw, number
     - Place
     - Change
     - Verdict
   * - top, all, 4
     - ``bf_sync.sv:15`` in ``u_fifo.u_rd_running_sync``
     - ``stage`` never reset
     - equivalent for every reset the specification allows
   * - top, all, 13
     - ``bf_crossbar.sv:130``
     - ``ovf_mode`` never reset
     - equivalent for every reset the specification allows
   * - top, all, 29
     - ``bf_product_tree.sv:124`` in ``gen_mac[3].u_mac.u_tree``, last level
     - bit 34 of ``x ^ y`` stuck at 1
     - equivalent, the error cancels over the 32 products of a mode
   * - top, control, 92
     - ``bf_map.sv:68``
     - ``bin`` loaded in every cycle
     - equivalent, ``shot_count`` cannot change while ``bin`` is used
   * - top, control, 93
     - ``fir_sequencer.sv:146`` in ``u_fir1``
     - ``hist_ren`` stuck at 1
     - equivalent, the extra read lands in a slot that uses no history
   * - top, control, 94
     - ``bf_mem_bist.sv:94`` in ``u_fir1``
     - ``address == 8'd255`` inverted in ``last_op``
     - caught by the new pattern-fault BIST run
   * - partition, all, 7
     - ``mode_fir.sv:128``
     - ``sample`` never reset
     - equivalent, every read of ``sample`` follows a load
   * - partition, all, 8
     - ``bf_clock_gate.sv:10`` in ``u_coef_access.u_rdata_gate``
     - ``SCE`` inverted
     - changes ``coef_rdata`` only while ``coef_ack`` is low, where the specification leaves it free
   * - partition, all, 21
     - ``fir_sequencer.sv:159``
     - ``address_mode`` never reset
     - equivalent
   * - partition, control, 105
     - ``bf_mem_bist.sv:116``
     - ``IDLE`` case match stuck at 1 for ``element``
     - equivalent, changes only idle BIST pins of the macros
   * - partition, control, 111
     - ``bf_mem_bist.sv:102``
     - ``done`` never reset
     - equivalent for every reset the specification allows

The new test
------------

Mutant 94 ends the last element (r0) of the checkerboard pass after its first word, so
``u_fir1``'s engine skips 255 reads and finishes early. The specification asks for the whole of
March C- with both backgrounds, but none of the bench's faults needed that element. Stuck cells are
found by the first reads and the bench's coupling faults by the descending elements. The top raises
BIST_DONE when the slowest engine is done, and the bench reads BIST_FAIL during a run only just
after the start, so the early finish does not show either.

The SRAM models now take a pattern fault as well. A write that leaves one exact word in the
aggressor forces a bit of the victim to a set value. The bench's BIST test injects one into every
macro with the aggressor's checkerboard word for 0 as the trigger, a victim at a higher address, and
the victim's bit forced to the complement of its own background. The solid pass never writes that
word. In the checkerboard pass the ascending elements write the victim after the trigger or find it
already holding the forced value, and the descending ``r1, w0`` writes the victim first and the
aggressor after it, so only the closing r0 reads the forced bit. The run expects all 18 bits of
BIST_FAIL set and is followed by the clean run that was already there. It adds one BIST run (about
1.4 s) to the ``bist`` test.

On the unmutated RTL the bench passes (16 of 16 items at the top, 15 of 15 in the partition's
run). With mutant 94 on, the ``bist`` run fails on the four bits of ``u_fir1``:

::

  BENCH FAIL at 2660368.847 ns: BIST with a pattern fault in every macro: BIST_FAIL 0x0003ff0f, expected 0x0003ffff

Registers without their reset
-----------------------------

Mutants 4, 13, 7, 21 and 111 take the reset off a register and leave its clock, so in reset the
flop loads its D input at every edge. The specification's resets are at least 210 ns long with the
clocks running (Resets section), and the partition's ``rst_core_n`` is a synchronous signal that
lasts whole cycles, so every reset spans clock edges.

- ``u_fifo.u_rd_running_sync.stage`` loads ``rd_running``. While ``wr_reset_n`` is low,
  ``wr_reset_back_n`` and so ``rd_reset_n`` are low at once (``bf_acq_fifo.sv:56``), which holds
  ``rd_running`` at 0. ``wr_reset_n`` is released two ``clk_acq`` edges after its inputs, so both
  stages hold 0 by then. In test mode the synchronizer is bypassed, and the stages could keep a 1
  only through a reset with fewer than two ``clk_acq`` edges, which the 210 ns minimum excludes.
- ``ovf_mode`` loads ``pass_done && |mode_saturated``, and ``pass_done`` comes from the crossbar's
  control pipeline, which is in reset, so the flag is 0 after the first edge. ``FLAGS`` is in the
  same domain and is still held in reset at that edge, so it never takes the old bit.
- ``sample`` is loaded whenever ``smp_valid`` is high, at the same edge that sets ``start``, and a
  frame begins only from ``start`` (``fir_sequencer.sv:91``). Both of its reads, the history write
  data at step 0 and the step-0 operand, come after a load. Between frames the step-0 operand does
  reach the lane registers, but every mode's accumulator restarts at ``product_step0`` before
  ``sum_load``, so nothing of it reaches ``flt_*``.
- ``address_mode`` loads ``mode``, which is 0 in reset. Without an edge its old value would still
  reach only the operand and sum mode pipeline ahead of the first frame, where ``address_last`` and
  ``sum_load`` are 0.
- ``done`` is 0 unless the state is ``SETTLE``, and the state is ``IDLE`` in reset. ``bist_done``
  is held in reset at the edge that clears ``done``.

Crossbar product tree
---------------------

The third row of the tree's last level is the constant row, which has bit 34 set, so bit 34 of the
registered sum is ``~(x ^ y)[34]``. Bit 34 of ``x ^ y`` is 0 for every operand pair. A Verilator
run of the RTL tree on 4,000,000 pairs (65,536 of them a sweep of ``a``) found it set for none, and
an exhaustive evaluation of all 2^32 pairs with a C model of the same rows, checked against
``a * b`` for every pair, found the same (15 minutes on one core). Neither harness is kept in the
repository.

The mutant therefore clears a bit that is always set, so each product's sum and carry add up to the
product minus 2^34. A mode sums 32 products in a pass, so the error is 32 times 2^34 = 2^39, which
is 0 modulo 2^36, the width in which the carry-save accumulator works. ``total``, ``sample`` and
``saturated`` are therefore unchanged at ``pass_done``, the only cycle in which the partition sample
register and ``ovf_mode`` take them.

Map bin
-------

With the mutant, ``bin`` follows ``shot_count >> bin_shift`` in every cycle instead of being taken
at the instant's last slot. It is read only as the address of that instant's update read and write
(``bf_map.sv:85``). ``bin_shift`` is the shot's own copy, loaded at ``shot_start``. ``shot_count``
changes only at ``shot_start``, which waits until ``shot_busy`` falls after the shot's last
instant, and at ``instant_done``, which is registered from the condition of the same instant's write
and so comes one cycle after it. Another instant's ``instant_done`` inside that window would make
the unmutated design update the wrong bin as well, and the bench checks every bin of back-to-back
shots at ``BIN_SHIFT`` 0.

History read at step 0
----------------------

With ``hist_ren`` stuck at 1 in ``u_fir1``, the macros see ``A_REN`` high outside frames too, where
``hist_men`` is 00 and the macro does nothing. In a frame each step-0 write gets a read as well,
which the kit's macro answers with the written word (write-through). That word reaches the column
register in the one slot in which ``operand_step0`` is high. There the operands are the row
registers and the new sample (``fir_history.sv:84``), and no row captures, since rows capture at
step 63. This is sign-off's class of reads that no output uses, which it did not decide on the top
in its time.

BIST element at a start during a run
------------------------------------

The ``RUN`` arm keeps its priority in the mux of ``element``, so mutant 105 acts only when
``start`` is high in ``ENTER``, ``DRAIN``, ``LEAVE`` or ``SETTLE``, where it loads ``element`` with
0. In ``ENTER`` it is 0 already. In the other three states the last read has been issued,
``bist_men`` is low from the second ``DRAIN`` cycle, and ``element`` reaches only ``bist_wen``,
``bist_ren`` and ``data_word``, which no compare uses after the last read. The next start loads
``element`` with 0 in both designs. What remains is the macros' ``A_BIST_WEN`` and ``A_BIST_REN``
while ``A_BIST_MEN`` is low.

Coefficient read data
---------------------

Mutant 8 inverts ``SCE`` of the read data clock gate, so with ``scan_en`` low the register loads
``lane_coef[slot]`` in every cycle, not only at the edge that raises ``coef_ack``. At that edge both
designs load the same value, so ``coef_rdata`` differs only while ``coef_ack`` is low. The port
table defines ``coef_rdata`` only with ``coef_ack`` (Partition ``mode_fir`` section) and the top
takes it only then, so a check that ``coef_rdata`` holds between accesses would test behaviour that
the specification leaves free. It stays a survivor. If a hold is wanted, the port table has to say
so first.

Counts
------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Last full run (``build/signoff/NAME/mutants``)
     - With the pattern fault
   * - ``turmerica_bf``, all modules
     - 27 of 30 (1 proved equivalent)
     - 27 of 30 (1 proved equivalent)
   * - ``turmerica_bf``, control
     - 17 of 20 (1 proved equivalent, 1 set aside)
     - 18 of 20 (1 proved equivalent, 1 set aside)
   * - ``mode_fir``, all modules
     - 27 of 30 (3 set aside)
     - 27 of 30 (3 set aside)
   * - ``mode_fir``, control
     - 18 of 20 (2 proved equivalent)
     - 18 of 20 (2 proved equivalent)

The runs with the new test are ``signoff run signoff/turmerica_bf.toml --only
lock,design,bench,mutants -j 4`` (903 s for mutants) and the same for ``signoff/mode_fir.toml``
(1,604 s), each with its own ``--out`` folder (``/var/cache/turmerica/h_mut/top`` and
``/var/cache/turmerica/h_mut/fir``). Both draws are the same mutants as before, since the draw
follows the RTL's text, and every verdict is as before except mutant 94 at the top, now caught by
the ``bist`` run. The partition keeps its five survivors. The top's run printed:

::

  PASS  mutants      2 of 2 items passed, 903 s
  note: survivor 4 (all): rtl/lib/bf_sync.sv:15: u_fifo.u_rd_running_sync.stage is never reset
  note: survivor 13 (all): rtl/top/bf_crossbar.sv:130: u_engine.u_crossbar.ovf_mode is never reset
  note: survivor 29 (all): bit 34 of 'x ^ y' stuck at 1 in 'not', in the logic of ...
  note: survivor 92 (control): rtl/top/bf_map.sv:68: u_engine.u_envelope.last_slot_start stuck at 1 ...
  note: survivor 93 (control): rtl/fir/fir_sequencer.sv:146: 'active && (step != 6'd0)' stuck at 1 ...

What was not checked
--------------------

The verdicts on the ten survivors rest on reading the RTL, except the product tree's constant bit,
which rests on the two runs above. Coverage was not run again, and a test added to the bench can
only raise it. Gatesim ran again with the new test at both levels (``--only gatesim -j 4``, each
with its own ``--out``) and passed 24 of 24 at each, in 350 s at the top and 549 s in the
partition. The top's run was given ``-D fir_handoff=build/mode_fir`` (the partition's flow views),
because the partition's hand-off views that its configuration names had not been built at the time.

The new run adds about 1.4 s to the ``bist`` test. The bench's runs took 44 s in all in the top's
run and 53 s in the partition's (46 s and 40 s in the last full runs), on a machine loaded with
other runs, so they stay over the 40 s that sign-off advises, as they were before.

After the reset crossing repair
-------------------------------

The repair of the FIFO's reset crossings and the response valids changed the RTL that the draw
reads, so two of the top's 30 mutants are new. Mutant 4 (the running flag's synchronizer never
reset) has no place left, since that synchronizer has no reset now, and its redraw in the
register file is caught by ``test=bist``. Mutant 28 is a new survivor:

::

  PASS  mutants      2 of 2 items passed, 1132 s
  note: survivor 13 (all): rtl/top/bf_crossbar.sv:130: u_engine.u_crossbar.ovf_mode is never reset
  note: survivor 28 (all): rtl/lib/bf_reset_sync.sv:21: u_axi.u_response_reset.test_mode stuck at 0 as
        the condition of 'test_mode ? rst_n : stage[1]', in the logic of u_fifo.u_wr_reset.rst_sync_n
  note: survivor 29 (all): bit 34 of 'x ^ y' stuck at 1 in 'not', in the logic of ...
  note: survivor 93 (control): rtl/top/bf_map.sv:68: ... (92 before the repair)
  note: survivor 94 (control): rtl/fir/fir_sequencer.sv:146: ... (93 before the repair)

The run was ``signoff run signoff/turmerica_bf.toml --only lock,design,bench,coverage,mutants -j 3``
on commit ``27d9894`` and gave 27 of 30 and 18 of 20, as before. The control draw moved by one
number, and its two survivors are the two of before. Mutant 28 makes the write side's
reset synchronizer keep its two release stages in test mode. Only ``acq_ready`` takes that reset,
and in test mode either reset port also resets the FIFO's read side, whose running flag must then
cross to ``clk_acq`` and back before ``acq_ready`` can rise. That handshake takes at least two
``clk_acq`` edges after the port rises, so the two extra stages never show at the ports. The
locked bench does not pulse a reset in test mode in any case. This verdict rests on reading the
RTL, not on a proof.

