Mutant run 04: the survivor in the flit buffer's store wait
============================================================

The RTL of commit a8ba960 lets an ingress end command that stores nothing act at once, and keeps the wait
for a store command until no word of its group arrives or waits. The sign-off's mutant draw on it (``make
ci`` on a clean clone of commit 55125c1, which has that RTL) leaves four survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 274 s
   all:     96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   survivor 25 (all): rtl/common/fec_ram_256x256.sv:30: u_flitbuf.u_ram.read_data[29] stuck at 1 ...
   survivor 96 (control): rtl/fec_ingress/fec_ingress.sv:332: u_ingress.word1_valid stuck at 1 as the
     condition of 'if (word1_valid) begin', in the logic of u_ingress.ing_word_data
   survivor 97 (control): rtl/fec_flitbuf/fec_flitbuf.sv:165: '~words_of(ing_end_group_id)' stuck at 1 in
     '~end_pending & ~words_of(ing_end_group_id)', in the logic of u_flitbuf.new_apply
   survivor 98 (control): the same condition as 96, in the logic of u_ingress.ing_word_index

Survivors 25, 96 and 98 are the ones that mutant run 03 argued (``runs/mutants_02.rst``, where the last
one is numbered 97): the RTL that they touch did not change. Survivor 97 is new: the mutant lets a store
command act while a word of its own group still arrives or waits.

Survivor 97
-----------

A store command is sent only for a group that ended after its 36th beat with a zero syndrome and a good
CRC. Its last flit word is completed by column 32, and the command reaches the flit buffer later than any
word of its group can still be arriving or waiting. Counting from the cycle T in which column 32 stands in
the ingress stage ``s2`` (``word_done``):

#. ``word1_valid`` is set in T + 1 and ``ing_word_valid`` in T + 2.
#. ``hold_valid`` is set in T + 3. It stays set in T + 4 only if a drain word is written in T + 3
   (``drain_write``), and is clear from T + 5 on, because the drain writes one word every four cycles
   (its columns follow one a cycle, and a word is written at every fourth) and ``ing_word_valid`` comes
   back only with the next group's first word, at its column 4.
#. Column 35 stands in ``s2`` in T + 3 at the earliest, ``ing_end`` follows in T + 4, and retransmission
   control registers the command onto ``ing_end_command`` in T + 5.

So ``words_of(ing_end_group_id)`` is 0 whenever a store command arrives, in both designs, and
``new_apply`` is equal. A core reset clears ``end_pending``, ``hold_valid`` and the word registers in both
designs together. The wait for a store is therefore never taken in this design; it stays as the guard of
the flit buffer's own rule (a slot is full only once every word is written).

A probe backs the reading: on a copy of the RTL outside the repository, assertions that a store command
never waits and never meets a word of its group were built into the bench with Verilator's ``--assert``,
together with a control assertion that a no-store command meets one. With all three, the sixteen runs then
in design.json's list passed except ``word_cut``, ``ack_turn`` and ``directed``, which the control assertion
stopped (Verilator ends a run at an ``$error``), so the assertions were active. Those three were run again
with the store assertions alone and passed. The store assertions never fired.

What was shown, and what was not
--------------------------------

- The argument is a reading of the RTL, two-state, for any input sequence from a start that the two
  designs share. It rests on the ingress pipeline's stage count, the drain's one-column-a-cycle order and
  the one-cycle register between ingress's end and the flit buffer's command. It is not a proof by a
  tool, and scan shift is not covered.
- Survivor 97 stays counted. The control bar (70%) is met at 85%.
