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

The slice's survivors are the three accepted above, unchanged. Both top survivors are accepted for
now, with these reasons:

* ``acc_in_ready`` of the east part beside slice 7 stuck at 1. Only the part beside slice 4 drives
  the pin. The stuck ready of another part feeds only its own pin-register clock gate and its own
  place count. The part then also loads its data pin register in cycles without a transfer, but its
  queue is written from that register only in the cycle after a transfer, which loads the same
  value in both designs. No sequence at the ports can show it, and the proof was not decided
  within its minute.
* ``ra_word_done`` stuck at 1 as the enable of the Ra set word registers in slice 6's ingress. The
  registers then follow every later row, which shows only if the set write request waits for the
  scale bank while the next row is already in the pipeline. The round robin grants the row word two
  cycles before each set request, which hands the turn to the set request, so it waits only when an
  egress fetch is granted in the cycle between and a reference read requests with it. A probe
  bound into the bench (a throwaway file, not in the repository) counted the set requests of
  slice 6 in the workload, back-pressure, holds, formats, refsets, aaaa and resets runs, and the
  workload and holds runs again with every tile's start moved by 0 to 63 random cycles: 80 to 112
  requests a run, at most one of them waiting, and none with a row behind it. No run of the
  bench reaches that phase, so this is an open item for a directed test.
