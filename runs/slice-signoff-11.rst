slice-signoff-11
================

The whole sign-off run of the routed slice with 14 cores and ``--record``, at commit 29f33b7, on the
slice that landing-trial-13 built on a replaced machine (slice DEF ``c02512b9...``, GDS
``b085c0aa...``, byte for byte the slice of slice-signoff-10). It ran from 06:47 to 07:07, beside
top-port-skew-1 on five other cores for its first twelve minutes. It was run again because the
replaced machine had no run folder of the slice, which the top's level check reads
(top-signoff-11).

The verdict is SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and
record had nothing to judge, in 19 minutes 38 seconds. Every check printed the same result and
notes as in slice-signoff-10, in another order and with other times, and the 22 figures that it
wrote to ``runs/signoff.csv`` are those of slice-signoff-10 to the last digit, so the file did not
change and ``signoff/reports/opstage_slice.txt`` keeps slice-signoff-10's lines.
