landing-trial-12
================

``make ci`` through ``.ci/run`` with an empty HOME in a fresh clone of commit 71e1c9b (the layout
scripts as flow-rewrite-1 rewrote them), its build in a folder of its own, on twelve pinned cores
beside the whole sign-off run top-signoff-10, whose two timing audits were pinned to two other
cores, from 23:53 to 00:36. All 16 steps passed in 2,543 s (42 minutes); the top's early run
(1,921 s at 6 cores) ended last, and the routed top with the taps stage took 1,457 s.

Every layout stage ran eight threads, and the clone's layouts are byte for byte the final ones:
slice DEF ``c02512b9...`` and GDS ``b085c0aa...``, top DEF ``67e4d62c...`` and GDS ``cb8d728e...``,
those that top-signoff-10 reads.
