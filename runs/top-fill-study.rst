top-fill-study
==============

Why the top's whole sign-off run cannot end within a working session, and what would shorten it.
Measured beside top-signoff-10, at commit 71e1c9b, on the final top.

Cause
-----

The sign-off command (version 1.6d, as its source reads) runs its large steps side by side only while its estimate of
their memory fits the machine: 22 bytes for each byte of the sign-off database for each step, and
60 for the command itself, against 80% of the machine's 50.7 GB. The top's sign-off database
(``build/signoff/opstage/layout/final.odb``, read from the final DEF) is 379.8 MB, so two steps
fit at a time (three need a database under about 321 MB, four under 274 MB). In top-signoff-10
the func and shift timing audits at SS therefore ran together from 22:55 to 01:44, one thread
each, while the mbist audit and the VSS IR drop run waited; these started only when both audits
had ended. The three audits, each about 2 to 3 hours here, take two turns, which makes the whole
run longer than the six hours that a session leaves for it.

86% of the top's 1,136,973 DEF components are filler cells: 981,878, of which 860,930 are the
two-site ``FILLER_ASAP7_75t_R``. The finish stage fills every gap of the station strips and
channels, whose cells use about 38% of the top's area outside the slices, with the kit's two
filler sizes.

Measurement
-----------

A scratch session of the layout tool read the top's routed repair database (``eco.odb``, the finish stage's
input) and ran ``filler_placement`` in two ways, writing a database and a DEF each:

.. list-table::
   :header-rows: 1

   * - Fill
     - Components
     - Flow database
     - DEF
   * - The finish stage's fillers (FILLER and FILLERxp5, three Vt)
     - 1,136,973 (the final DEF's count)
     - 535.6 MB (the final ``final.odb``'s size to the byte)
     - 256.1 MB
   * - Decap cells first (DECAPx10, x6, x4, x2, x1), fillers in what is left
     - 338,991
     - 349.8 MB
     - 187.9 MB

Decap fill takes 70% of the components and 35% of the flow database away. Scaled by the same
ratio, the sign-off database would be about 248 MB, under the 274 MB at which four steps fit
at once, so that the three audits could run together.

The decap cells were placed here after routing, which the finish stage avoids since they can break
spacing to routed wires; neither database was routed again, checked by the router or signed off.
A layout that uses this needs the decap cells placed before detailed routing, its leakage counted
in the power check, and both levels' flat timing, the top's sign-off and CI run again. Not done.
