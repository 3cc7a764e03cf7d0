mutant-survivors
================

The first mutant runs passed both levels' bars, with seven survivors in the slice and six at the
top. Each got a better test or a reason why no sequence at the ports can show it. The RTL was not
changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors before
     - Survivors after
     - All / control caught after
   * - Slice
     - 7
     - 3
     - 93.3% / 95%
   * - Top
     - 6
     - 0
     - 100% / 100%

The macro models now take a list of planted faults (stuck at 0, stuck at 1, and a coupling fault
that only a descending March element finds), and two BIST runs plant faults in all 96 macros. The
second list uses the complement of each address, so every bit of each result address is seen at 0
and at 1, and the bench compares all 96 BIST_RESULT words with the model's March C- results. The
``bist`` run now holds every reference set busy before its refused commands, and the back-pressure
run puts a NaN in every column of both strip parities.

The three slice survivors cannot be seen at the top's ports:

* ``bank_ce`` driven high during reset in the scale store makes the banks read during reset. Reset
  drops every tile and marks every set unwritten, so each word is written again before it is read.
* ``ports_closed`` without the BIST state changes only the arming cycle and the last march cycle.
  In both, the top has held its stations closed since the command and found them empty after its
  drain, so no beat reaches the slice.
* The egress idle flag without ``stage_valid`` differs only when the slice sees a start with its last
  beat still in the read pipeline. That beat reaches the east station before the start is passed
  on, and the top then refuses the command. A sweep of 448 commands near the end of a tile, with
  and without random stalls on ``el_out_ready``, gave the same outcomes with and without each of the
  three mutants (a throwaway bench, not in the repository).

Each new check was seen to fail on a bad input: on the mutated netlists, on a missing fault list, a
short results file and a coupling line without its second word. The twelve runs simulate in 6.3 s
(slice level) and 6.6 s (top level). Gate-level simulation of the fault runs was not done, so it is
not known yet whether the netlists keep the macro instance paths that the fault lists match.

Restaged handshakes
-------------------

After the pin registers and the output ready latency of two, the bench's receivers were rewritten
(see bench-ready-latency) and both levels' mutant checks were run again on the restaged RTL.

.. list-table::
   :header-rows: 1

   * - Level
     - Survivors
     - All / control caught
   * - Slice
     - 3, the three above
     - 93.3% / 95%
   * - Top
     - 2
     - 100% / 90%

The slice's survivors are the three accepted above, unchanged. The first top survivor is accepted
for now, and the second has a directed test:

* ``acc_in_ready`` of the east part beside slice 7 stuck at 1. Only the part beside slice 4 drives
  the pin. The stuck ready of another part feeds only its own pin-register clock gate and its own
  place count. The part then also loads its data pin register in cycles without a transfer, but its
  queue is written from that register only in the cycle after a transfer, which loads the same
  value in both designs. No sequence at the ports can show it, and the proof was not decided
  within its minute.
* ``ra_word_done`` stuck at 1 as the enable of the Ra set word registers in slice 6's ingress
  (mutant 94 of the top's check). The registers then load in every cycle, so a set write request
  that is not granted in its first cycle writes the address, data and last-word flag of the cycle
  after. The ``setwait`` case below makes such requests wait and catches the mutant.

Waiting set write requests
~~~~~~~~~~~~~~~~~~~~~~~~~~

The round robin of the row bank grants the row word two cycles before each set request, which
hands the turn to the set request. A set request therefore waits only in one of two ways. Either an
egress fetch is granted in the cycle between and a reference read requests together with the set
request, or a fetch and then a reference read are granted ahead of the row word itself, which then
takes the cycle in which the set request rises. Both need an A tile coming in while another A tile
leaves east and an accumulator tile reads the row bank. The workload never does this, because its
A tiles alternate with B tiles. A probe bound into the bench (a throwaway file, not in the
repository) counted the set requests of slice 6 in the workload, back-pressure, holds, formats,
refsets, aaaa and resets runs, and the workload and holds runs again with every tile's start moved
by 0 to 63 random cycles. It found 80 to 112 requests a run and at most one of them waiting.

The ``setwait`` case is four groups of two A tiles and one B tile. Each second A tile comes in
right behind the first, while the first leaves east and the previous group's accumulator tile reads
its sets. A one-cycle gap every 32 rows of the second tile, and accumulator tiles that start 0, 2,
4 and 6 cycles after their tiles have left east, move the set requests across those reads. The
accumulator tile of each second A tile then reads the set that a wait would spoil, and a release
beat frees the set of the first tile. Every east and west beat is checked against the model, as in
the other runs.

The same probe counted 128 set requests in each slice of ``+test=setwait``. Seven of them wait one
cycle, at the same cycles in all eight slices and in the three groups that have an accumulator tile
before them. Three of the waits are of the first kind and four of the second. In three of them the
next row is in the last stage of the Ra pipeline, and in four no row is there. The mutant shows in
both cases, because the pipeline's row count has already moved to the next word whether or not a row
follows. The earlier reason, that the mutant shows only with the next row in the pipeline, was
too narrow.

The mutant was placed in a copy of the RTL outside the repository, with the condition of line 246
of the ingress stuck at 1 in slice 6 alone (a renamed copy of the ingress and of the slice module
for that one instance). The run fails on the mutant at the ports:

.. code-block:: text

   ERROR [setwait] cycle 1109: case setwait west beat 320 (tile 1 beat 64) acc_out_data slice 6: expected 6bc4e52d4ff5b5a5 got 6be4f54d57fdd5c5
   ERROR [setwait] cycle 1109: case setwait west beat 320 (tile 1 beat 64) acc_out_scale: expected 93b496aa7d8e98ad got 93b096aa7d8e98ad
   setwait: 20 errors, 1120 cycles
   BENCH FAIL

It passes on the RTL:

.. code-block:: text

   [setwait] case setwait: 1536 operand beats, 1028 accumulator records, 1024 west beats
   [setwait] case setwait complete at cycle 2132
   setwait: 0 errors, 2132 cycles
   BENCH PASS

Run to the end with ``+max_errors=100000``, the mutant spoils west tiles 1, 2 and 3, one for each
group with a wait, and only the slice 6 lanes of ``acc_out_data`` and byte 6 of ``acc_out_scale``.
With the condition stuck in every slice the run fails at the same beat.

.. list-table::
   :header-rows: 1

   * - Runs
     - RTL
     - Mutant 94 in slice 6
   * - The twelve runs before
     - All pass
     - All pass
   * - ``+test=setwait``
     - Passes, 2,132 cycles
     - Fails at west beat 320

The design check allows a bench at most twelve runs, so the case does not get a run of its own
in the sign-off bench. The ``+test=refsets`` run plays it after the refsets case and a power-on
reset, and ``+test=setwait`` still plays it alone. The case files grow the generated cases to
11.5 MB.

With the case in the refsets run, the top's mutant check (``signoff run signoff/opstage.toml
--only lock,design,bench,mutants -j 14``, 303 s for the mutants, commit 8446601) passed with
one survivor, 90, the east ready of slice 7 accepted above. Mutant 94 now fails.
