landing-trial-8
===============

``make ci`` through ``.ci/run`` with an empty HOME in a fresh clone of commit a908f21, its build
in a folder of its own, while the grouped sign-off runs of top-signoff-4 shared the machine. The
steps ran side by side in their lanes and took 2,858 s (48 minutes) in all, against 61 minutes
for the serial steps on the same machine earlier in the day. The clone's final DEFs and top GDS
are byte for byte those of the main build (top DEF ``d0d363c2...``, slice DEF ``7afa7564...``,
top GDS ``2f067626...``).

14 of 16 steps passed. Two failed:

* ci-bench-holds: the bench's own make rule listed the macro models without the shared model
  body (``fakeram7_model``), which the models had just been given. Mended in b1e9377.
* ci-equiv: the bad routed top, with one gate changed, came out as 333 differing points with
  unpaired registers (exit 2), which the check did take as a found difference only under the
  word "differs". Mended in 9e2a28e, which also takes "points that differ".

After the two commits, both steps passed in the same clone (pulled to 9e2a28e): ci-equiv (the
routed top equivalent to the placed top, the bad one found different) and ci-bench-holds
(acc_hold 56, op_hold_a 16, op_hold_b 16 streaming rises, and the plain workload failing the
check). The longest step is the top's early run, 2,201 s at 6 cores.
