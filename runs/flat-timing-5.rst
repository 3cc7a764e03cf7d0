flat-timing-5
=============

Flat timing (``make flat-timing``, two sessions at a time with two threads each, 45 minutes) of
the final layouts of commit fbd343f: the restaged top with its clock at the middle of the west
edge (top DEF ``d0d363c2...``) and the slice of slice-signoff-6 (slice DEF ``7afa7564...``), both
netlists with every slice's SPEF joined to the top's. The sessions keep the clock through the
clock gates that ``scan_mode`` holds open (flat-timing-4), and every register clock pin is timed
in every session: 32,705 at the top, 106,064 in the slices and the 96 SRAMs.

The run fails on setup at SS in func and mbist: -14.9 ps on 454 ends, -2.54 ns in all. Every one
is a data pin register of a station part (``pin_data``), reached from a data pin of op_in or
acc_in, 409 of them in the east parts. The top's own sign-off timing, with the slices' views,
meets the same paths (top-signoff-4, +5.9 ps). The pin budgets count from the register at the
mean clock arrival, and flat timing takes that mean over the slices' registers too (612.7 ps at
SS against 585.6 ps for the top's own), so the reference moves about 27 ps later and the input
paths, which carry their hold delay cells, lose it. The handshake trunks, the relays and the
BIST and reset stages, which missed by up to 122 ps in flat-timing-4, all meet.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps), ends
     - Hold WNS (ps)
     - Clock pins timed
   * - func SS
     - -14.9, 454
     - +19.9
     - all
   * - func FF
     - +187.9, 0
     - +9.9
     - all
   * - mbist SS
     - -14.9, 454
     - +19.9
     - all
   * - mbist FF
     - +187.9, 0
     - +9.9
     - all
   * - shift SS and FF
     - met
     - met
     - all, 977 clock gates held open

The macro input setup margin in func is 96.4 ps at its worst (write data of slice 5's
accumulator buffer, limit 60), and SLVT cells are 5.7% of the top's, 2.9% of the slice's and 3.6%
of the unit's. Not done: a flat variant of the port budget reference that takes the top's own
registers, and any repair of these 454 ends.
