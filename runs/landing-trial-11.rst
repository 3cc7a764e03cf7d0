landing-trial-11
================

``make ci`` through ``.ci/run`` with an empty HOME in a fresh clone of commit e658d43, its build in
a folder of its own, on twelve pinned cores beside top-taps-trial, the flat timing of
signoff-scripts-3 and top-signoff-9 (stopped at 18:19), from 18:20 to 19:08. All 16 steps passed
in 2,893 s (48 minutes); the top's early run (2,250 s at 6 cores) ended last, and the routed top
with the taps stage took 1,600 s.

Every layout stage ran eight threads, and the clone's layouts are byte for byte the final ones:
slice DEF ``c02512b9...`` and GDS ``b085c0aa...``, top DEF ``67e4d62c...`` and GDS ``cb8d728e...``
(those that top-taps-trial and signoff-scripts-3 read). Its taps stage printed the same moves and
taps as top-taps-trial. The early runs' lines are in ``signoff/reports/``: the slice's exception,
constraint and SDC audits passed (3, 26 and 29 items), and the top's (3, 26 and 30). Later commits
change records and documents only.
