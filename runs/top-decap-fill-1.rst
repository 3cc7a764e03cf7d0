top-decap-fill-1
================

The top rebuilt with decap-first fill, at commit c4835fb, in the build folder at eight threads
(``make THREADS=8 gds-top views-slice image-top``, 03:42 to 04:07, cores 0 to 13).

Why
---

top-fill-study found that plain fillers made 981,878 of the top's 1,136,973 components and a
sign-off database (379.8 MB) on which the sign-off command runs only two of its three timing audits
at a time, so that the top's whole run could not end within a session.

What changed
------------

The finish stage takes each level's fill cells from the flow's make include. The top fills with
DECAPx10, x6, x4, x2 and x1 first and the plain fillers in what is left. The decap cells carry M1
shapes of their own and are placed after routing, so the finish stage then runs the router over the
whole top and stops on any violation left. The slice keeps plain fillers.

Before the change, a scratch session of the layout tool on the routed repair database
(``eco.odb``) did the same fill and routing: 112,824 decap cells, the router 15 s on eight
threads with no violation left, slack as below.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plain fillers (final top before)
     - Decap-first fill
   * - DEF components
     - 1,136,973
     - 338,991 (112,824 decap cells, 71,072 fillers)
   * - Flow database ``final.odb``
     - 535.6 MB
     - 349.8 MB
   * - DEF
     - 256.1 MB
     - 187.9 MB
   * - Router violations after fill
     - not run (plain fillers)
     - 0; the router solved 17 small windows over its passes (their markers are not in its log,
       so which rule the fill broke there was not read); the 24 faults among cells and supplies that
       it does not count (first a short on M6) are the same 24 as in the detailed route stage
   * - Wire length, vias
     - 1,513,319 um, 1,432,187 (routed repair)
     - 1,513,321 um, 1,432,185
   * - Extracted slack, func, flow's own timing
     - setup +8.7 ps SS, hold +24.4 ps SS, +5.1 ps FF
     - setup +8.6 ps SS, hold +24.5 ps SS, +5.0 ps FF

The stages up to the routed repair printed the same lines as before, and the slice's DEF, GDS,
netlist, parasitics, database, LEF and three timing views were rebuilt byte for byte. The new top:
DEF ``93515c1e...``, GDS ``6f3ec474...`` (294.9 MB, was 350.9 MB).

The kit's Liberty holds no decap cell, so their leakage is in no power figure, as with the
fillers. The sign-off of this top is top-signoff-11.
