landing-trial-14
================

``make ci`` through ``.ci/run`` with an empty HOME in a fresh clone of commit 5e8b3bd (the records
and documents of top-signoff-11 on top of landing-trial-13's commit), its build in an empty folder
of its own, from 10:44 to 11:10 with nothing else running. All 16 steps passed in 1,549 s
(26 minutes); the top's early run (1,183 s at 6 cores) ended last. The clone's layouts are byte
for byte those of landing-trial-13: slice DEF ``c02512b9...`` and GDS ``b085c0aa...``, top DEF
``93515c1e...`` and GDS ``6f3ec474...``.
