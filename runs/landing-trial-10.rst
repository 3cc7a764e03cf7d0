landing-trial-10
================

``make ci`` through ``.ci/run`` with an empty HOME in a fresh clone of commit c687511, its build in
a folder of its own, on thirteen pinned cores beside the top's whole run top-signoff-8 (whose two
timing audits held two other cores), from 07:01 to 07:30. All 16 steps passed in 1,722 s (29
minutes); the top's early run (1,355 s at 6 cores) ended last, and the flow lane took 806 s from
the placed top to its GDS, the taps stage included.

Every layout stage ran eight threads (the build before ran three, on three pinned cores), and the
clone's layouts are byte for byte those of the main build that top-signoff-8 and
signoff-scripts-2 read: slice DEF ``2ea907cd...`` and GDS ``510db870...``, top DEF ``bb6b7e4d...``
and GDS ``e109e4b7...``. The clone's taps stage printed the same moves and figures as
top-clock-taps-study. Later commits change records and documents only.
