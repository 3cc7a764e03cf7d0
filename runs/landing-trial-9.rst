landing-trial-9
===============

``make ci`` through ``.ci/run`` with an empty HOME in a fresh clone of commit 419c62a, its build in
a folder of its own, with the machine otherwise idle. All 16 steps passed in 2,561 s (43
minutes). The longest is the top's early run (2,049 s at 6 cores), which ends last; the flow lane
took 1,186 s from the slice's flow to the routed top. The clone's top DEF and GDS are byte for byte
those of the main build and of top-signoff-4 and flat-timing-5 (top DEF ``d0d363c2...``, top GDS
``2f067626...``, slice DEF ``7afa7564...``). It mends the two failures of landing-trial-8.
Two commits after 419c62a change scripts that CI runs: the budget scripts read their constraints
through one shared proc (2f9b80c, ``scripts/budget_constraints.tcl``) and the netlist
simulations take their chain counts from the netlists (6854cbe). The two CI steps that run them,
ci-slice-budgets and ci-netlist-sim, passed again in the same clone pulled to 6854cbe, and the
budget check's bad-case figures were the same byte for byte. Other later commits are records.
