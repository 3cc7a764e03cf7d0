landing-trial-13
================

``make ci`` through ``.ci/run`` with an empty HOME in a fresh clone of commit 29f33b7 (the finish
stage that fills the top with decap cells first, commit c4835fb), on a replaced machine whose build
cache was empty, from 06:21 to 06:45, with nothing else running. All 16 steps passed in 1,448 s
(24 minutes): the slice's flow took 140 s, the top's backend with the taps stage, the routed
repair and the decap fill 783 s, and the top's early run (1,146 s at 6 cores) ended last.

Every layout stage ran eight threads, and the clone's layouts are byte for byte those of
top-decap-fill-1 and the final slice: slice DEF ``c02512b9...`` and GDS ``b085c0aa...``, top DEF
``93515c1e...`` and GDS ``6f3ec474...``. The whole sign-off runs slice-signoff-11 and
top-signoff-11 read this build folder.
