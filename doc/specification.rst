Operand staging unit specification
==================================

The operand staging unit (``opstage``) sits between shared memory and the tensor core array of one
streaming multiprocessor, and the die carries 144 of them. It stages MXFP8 and MXFP4 operand tiles
from the west for the tensor array in the east, transposing B tiles on the way, and brings FP32
accumulator tiles back, rescaled and requantized to MXFP8. The unit is built in ASAP7, and every
figure is for the slow corner (SS, 0.63 V, 100 C) unless another corner is named. Its ports and
registers are defined in Operand staging unit interface.

The staging scheme keeps each operand tile in on-chip memory once and reads it out once in the order
that the multiplier array consumes it, which is the operand-reuse pattern for blocked N x N matrix
multiplication described in "Power and Energy Efficiency Evaluation for HW and SW Implementation of nxn
Matrix Multiplication on Altera FPGAs" (section III).

Structure
---------

The unit is eight identical hardened slices (``opstage_slice``, instances ``u_slice0`` to ``u_slice7``
from north to south) under a top level. Lane group s of every operand and accumulator beat belongs to
slice s, and no element crosses from one slice to another. The B transpose is split in two. Shared
memory sends B tiles in the interleaved order given in Operand staging unit interface, section Operand
beats, which brings B-transposed columns 16s to 16s+15 to slice s. Each slice then transposes its
16-column stripe.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Contents
   * - Ingress (``opstage_ingress``)
     - Input registers for the lane group and scale word, operand and format decode, beat count, Ra of
       each A row and running Rb of each B column, scale-word gathering for the scale banks
   * - Transposer (``opstage_transposer``)
     - Two planes of 16 rows x 32 nibble lanes (2,048 bits each), per-lane write and read addresses,
       an input rotator and output rotators that feed registers, and a copy of a plane's last three
       rows
   * - Element banks
     - Eight 128 x 64 macros: A slots 0 and 1 and B slots 0 and 1, two banks each (lanes 0 to 7 and
       8 to 15)
   * - Scale store (``opstage_scale_store``)
     - The row and column scale banks (128 x 64 each) and the arbiter between ingress writes, egress
       reads and reference reads of the accumulator path
   * - Egress (``opstage_egress``)
     - Bank read addressing, selection between A banks, B banks and the transposer's last group, the
       scale pipeline matched to the element pipeline, and the output register
   * - Accumulator path (``opstage_accum``)
     - Input register, reference lookups, eight exponent adders, two 64 x 256 buffers used alternately,
       the running maximum exponent of each column, eight FP32 to E4M3 converters and the output
       register
   * - BIST engine and collars
     - One March C- engine for the slice's twelve macros, and a collar on each macro with a fail flag
       and the first failing address

The top holds the west and east pipeline stations, each in eight parts that sit beside their slices,
the registers beside the handshake and control pins, the north-south scale broadcast, the BIST
controller and its relays, the register port and the reset synchronizers.

Storage
~~~~~~~

A slice receives 128 bits of each operand beat, so an A tile is 128 words of 128 bits, which is two
128 x 64 banks. Two slots of each operand let one tile leave while the next arrives. The row scale bank
holds the A egress scales (one byte a row, words 0 to 31) and the four Ra sets (eight exponents a word,
words 32 to 95). The column scale bank holds the B block scales (words 0 to 31) and the four Rb sets
(two words each, words 32 to 39). The macros have no write mask, so each word is gathered in a register
before it is written.

An accumulator strip is 32 rows of the slice's 16 columns, which is 64 beats of eight FP32 values, so
one 64 x 256 buffer holds exactly one strip. Because the strip's shared scales are known only after
its last beat, one buffer fills while the other is read out.

Operand pipeline
~~~~~~~~~~~~~~~~

An A beat passes the west station, the slice input register, the bank write register and the bank. The
tile's egress starts in the cycle after its last bank write, because the scales of its first rows were
stored long before. The read passes the bank, its read register and the slice output register, and then
the east station. Scales follow a pipeline of their own to the same output register, at equal depth.

A B tile uses one transposer plane for its whole life. As each group of 16 beats completes, its 16
transposed beats drain into the tile's banks while the next group is written into the same plane in
place. The write and read mappings therefore alternate between groups, and every nibble lane has its own
write and read address. The last group stays in the plane and is read from there at the end of egress,
so the banks are free for egress reads from the first egress beat on and the other plane serves the
next B tile.

A tile of one operand in a row of three reuses the slot of the tile two ahead of it. An A slot takes
the new tile once at most one read of the old tile is left after the read issued in that cycle, and
that read is forced in the next cycle, past the east's hold. With the east always ready, the old
tile's last read then comes one cycle before the new tile's first write.

B egress starts two cycles later than A egress after the last ingress beat, because the last
group's drain into the banks comes two cycles after the write of the last beat, and a bank is
never written and read in one cycle. A B slot therefore takes the new tile once at most three reads
of the old tile are left after the read issued in that cycle. Those are rows 13 to 15 of the old
tile's last group, which stays in the plane: the transposer copies them aside in the cycle in which
the new tile's first beat is written, and the old tile reads them from the copy, however long the
east holds it. The new tile writes row j of the plane at its beat j, and so never reaches these
rows before the copy, and it drains into the banks only from its beat 16, after every bank read of
the old tile, which ends at the old tile's beat 111. A group-0 write uses none of the plane's read
selects, so a plane may then be read and written in one cycle. Three tiles of one operand in a row,
and so any number, stage at full rate.

A slot therefore holds up to two tiles of its operand: the old tile, which may still have beats to
send while the east holds it, and the new tile, whose ingress may end first. The slot control counts
the tiles of each slot whose ingress has ended, up at a tile's last write into the slot or plane and
down when the slot's oldest tile leaves, and the tile at the head of the egress order is ready to
leave when its slot's count is above zero. Tiles of one slot end their ingress in the order in which
they were taken, so a count above zero always belongs to the slot's oldest tile.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Section
     - A (cycles)
     - B (cycles)
   * - West station and scale broadcast, pin to slice port
     - 3
     - 3
   * - Slice, last ingress beat to first egress beat
     - 7 at most
     - 9 at most
   * - East station, slice port to pin
     - 1 to 2
     - 1 to 2
   * - Total against the target of 14
     - 12 at most
     - 14 at most

The bench reports the measured latency as ``FIGURE operand_latency``, and Operand staging unit,
section Targets, lists it.

Accumulator pipeline
~~~~~~~~~~~~~~~~~~~~

An accumulator beat is registered at the slice input, waits in a few pipeline stages while its Ra and
Rb exponents are read from the scale banks, is rescaled by eight exponent adders and written to the
strip's buffer. The running maximum exponent of each of the 16 columns is kept beside the buffer. The
readout starts in the cycle after the strip's last write. In each cycle a word of eight values is read,
converted by eight requantizers against the column scales and sent west.

Handshakes at the pins and the slices
-------------------------------------

Every slice port is registered inside the slice, and every port faces a station register in the part
beside it, so no slice-to-top path crosses more than a slice edge and a station strip.

Each handshake and control input that reaches all eight slices is sampled by one register beside the
pin, at the middle of its edge, and only that register's net runs north and south to the parts. The
data pins of a lane group stand level with their slice and are captured in the part beside it.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Register
     - Samples
     - Feeds
   * - ``op_taken``
     - ``op_in_valid`` and ``op_in_ready`` together (a transfer)
     - The west parts' queue writes and the scale broadcast stages
   * - ``op_operand``, ``op_format``
     - ``op_in_operand``, ``op_in_format``
     - The west parts' queue writes
   * - ``acc_taken``
     - ``acc_in_valid`` and ``acc_in_ready``
     - The east parts' queue writes
   * - ``acc_control``
     - ``acc_in_aref``, ``acc_in_bref``, ``acc_in_afree``, ``acc_in_bfree``, ``acc_in_release``
     - The east parts' queue writes and release registers
   * - ``el_permit``
     - ``el_out_ready``
     - The east parts' output pin registers
   * - ``acc_permit``
     - ``acc_out_ready``
     - The west parts' output pin registers
   * - Data pin register of each part
     - The part's lane group of ``op_in_data`` or ``acc_in_data``, in every cycle of the part's own
       ready register
     - The part's queue, one edge later
   * - Scale pin register
     - ``op_in_scale``, in every cycle of the port's ready register
     - The scale broadcast stages, which take ``op_taken``

A beat taken at edge e waits in the pin registers and is written into its part's queue at e+1,
together with the registered valid and controls. A release-only beat is not queued: each east part
loads it into a release register at e+1 and presents it to the slice in the next cycle, ahead of any
queued beat and whatever the slice's hold, so it frees its sets at e+4 in every slice. An operand
tile whose first beat is taken at e+1 or later takes its set at e+5 at the earliest, so a release
acts in the order in which it was taken relative to the tiles at ``op_in``, and never waits for
``acc_out``. The data pin registers are enabled by ready
registers, so no pin reaches a clock gate, and neither a pin nor a pin register enters a ready rule.

Ingress queues
~~~~~~~~~~~~~~

Each part sets its ingress ready from a count of places: the entries in its queue, one for the ready
of the last cycle and one for the ready of this cycle, less the entry that leaves at this edge. Ready
is high in the next cycle when the places are fewer than the queue's depth. A beat is counted for
every cycle of ready, whether valid was high or not. The beat in the pin register and the beat taken
in this cycle then always find an entry, even while a hold keeps the queue's head (Design review,
row R2-1).

An operand beat is written at e+1 and its scale word reaches the part at e+2, so at full rate the
queue holds two entries at each edge. The places are then 2 + 1 + 1 - 1 = 3, and full rate needs four
entries. An accumulator beat is written at e+1 and can leave at e+2, so the queue holds one entry at
each edge and the places are 1 + 1 + 1 - 1 = 2. Full rate needs three entries. With two, the queue
would pass only two beats in three, which is 384 cycles an accumulator tile. The bench at commit
ef941f5 measures 128 cycles a tile and 256 an accumulator tile.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Buffer
     - Entries
     - Set by
   * - Operand queue, each west part
     - 4
     - Two entries held at full rate, the pin register and the beat of this cycle
   * - Accumulator queue, each east part
     - 3
     - One entry held at full rate, the pin register and the beat of this cycle
   * - Egress buffer, each part
     - 7, hold at 2
     - One entry taken under a low hold and six beats after it

On the ingress side the slice computes ``op_hold_a`` and ``op_hold_b`` one cycle ahead. Both stay low
inside a tile. At a tile boundary the hold of an operand rises while its next slot or set is in use, and
the west part keeps the tile's first beat until the hold falls. ``acc_hold`` rises only at a strip
boundary while the next buffer is still being read out.

Egress buffers
~~~~~~~~~~~~~~

``el_permit`` and ``acc_permit`` enable the parts' output pin registers at the edge after they sample
ready, so a beat is presented in cycle t only if ready was high in cycle t-2. This is the ready
latency of two given in Operand staging unit interface, section Handshakes. Because every beat
presented is taken, the output pin register does not count as a place of the buffer.

Each buffer stops its slice with ``el_hold`` (east) or ``q_hold`` (west). Hold is set at an edge and
the slice registers it at the next, and a slice presents at most four more beats after its hold input
rises. A hold left low at edge e therefore still lets the slice present six beats: one in the cycle
after e, one in the first cycle of a hold set at e+1, and the four after that. Hold rises once two
places are taken, counting the queue and the incoming beat but no leaving beat. A low hold therefore
means that at most one entry is taken. With ready low at the pins, that entry and the six beats need
seven entries. The level of two lets one beat wait in a buffer without raising hold. The hold rule
reads neither a pin nor a permit register.

Pin-to-part budget
~~~~~~~~~~~~~~~~~~

The net of each pin register runs from the middle of its edge up to 450 um north or south, on M6 and
M7 along the station strip and over the slices, to the clock gates and queue writes of the farthest
part, and it has one cycle. The estimate below leaves about 520 ps for the repeated wire and the
fan-out. The last column is the worst pin register path of the routed top, from ``el_permit`` to the
element output clock gate of slice 0 in functional mode at SS (run top-signoff-5). Its cell and wire
delays carry the derates. The part's clock gate is clocked well ahead of the pin register, so the
gate costs far more than estimated, and a wire shorter than estimated makes up for it.

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Item
     - Estimate (ps)
     - Routed top (ps)
   * - Clock period
     - 740.7
     - 740.7
   * - Setup uncertainty
     - 25
     - 25
   * - Derates, 5% on cells and nets
     - about 65
     - within the figures below
   * - Clock-to-output of the pin register
     - about 50
     - 51.1
   * - Setup of the part's clock gate and its earlier clock
     - about 80
     - 227.1 (setup 55.6, the gate's clock 198.4 earlier, less 26.9 of common clock path)
   * - Repeated wire and the fan-out
     - about 520
     - 413.5
   * - Slack
     - 0
     - +24.0

The worst path of each handshake and control pin register on the same layout, in func at SS, is
listed below (run top-signoff-5).

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Pin register
     - Worst end
     - Slack (ps)
   * - ``el_permit``
     - Element output clock gate, slice 0
     - +24.0
   * - ``op_taken``
     - BIST start register, slice 0
     - +25.1
   * - ``acc_taken``
     - Accumulator queue entry clock gate, slice 1
     - +55.1
   * - ``op_format``
     - Operand queue entry, slice 7
     - +72.0
   * - ``op_operand``
     - Operand queue entry, slice 0
     - +103.3
   * - ``acc_permit``
     - Result output clock gate, slice 0
     - +108.3

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - ``func``, ``mbist``
     - ``shift``
     - Use
   * - ``clk``
     - 740.7 ps
     - 10 ns
     - Core, stations, slices, BIST
   * - ``reg_clk``
     - 5 ns
     - 10 ns
     - Register port, asynchronous to ``clk``

Setup uncertainty is 25 ps and hold uncertainty 8 ps, with 5% early and late derates on cells and
nets and 10% on the macros, whose views are typical only. Setup figures that rest on those views are
estimates.

The clock enters at the middle of the west edge, among the handshake pins, while ``scan_en`` and
``scan_mode`` stay at the middle of the north edge beside the scan pins. Each slice has its clock pin at
the middle of its north edge. The top's tree balances the station registers against the slices' port
registers, using the clock latency in the slice views. Every port register must be clocked within 5% of
the period (37.0 ps) of the mean arrival of all of them, which sign-off's clock check judges. A scripted
stage on the routed top (taps) moves a leaf buffer whose port registers are clocked more than 30 ps after
that mean onto an earlier net of its own tree nearby. The project aims tighter, at 30 ps from each
interface's own mean at both corners, which ``make port-skew`` checks on the routed top; registers behind
a clock gate are outside the stage's reach, and the final top misses that aim (see the README). The
choice of entry is derived in Clock entry and hold below.

Inside a slice the banks are clocked about 100 ps ahead of their input registers. A macro input needs
50 ps of hold (55 ps with the derate, 63 ps with the hold uncertainty), which a register and a collar
multiplexer alone do not give at the fast corner. The early bank clock adds the hold margin without
buffers, and the read path gains the same amount. The address, data-in and enable paths into every
macro then keep at least 60 ps of setup margin in ``func``. A register's clock-to-output (about 50 ps),
the collar multiplexer (about 25 ps), up to 60 ps of wire, the 55 ps setup time and 25 ps of
uncertainty leave about 525 ps of the 740.7 ps period, and the 100 ps offset leaves 425 ps of that.

All flops use synchronous reset or none, because the kit's scan flops have no asynchronous reset. Each
reset pin passes through a two-stage synchronizer into its own domain and then a pipelined tree. The
register port's request and acknowledge cross between ``clk`` and ``reg_clk`` through two-stage
synchronizers, and its address and data are held stable while they cross.

Clock entry and hold
~~~~~~~~~~~~~~~~~~~~

The entry sets the earliest insertion delay that the top can have. A slice's port registers sit the
latency of its views behind its clock pin (229 ps at SS and 129 ps at FF), and a chain of LVT repeaters
60 um apart reaches a slice pin at a distance D about 50 ps + 0.45 ps/um x D after the net that it
starts from. The earliest such net is the clock pin's own, so the top's registers can be no earlier than
about 50 + 0.45 D + 229 ps at SS, where D is the distance from the entry to the farthest slice pin. The
register tree itself runs a trunk from the entry to the middle of the die before it splits.

.. list-table::
   :header-rows: 1

   * - Entry
     - Farthest slice pin
     - Farthest register
     - Earliest registers (SS)
     - Register mean, routed (SS / FF)
     - Slice port registers behind the mean (SS)
   * - Middle of the north edge
     - 863 um
     - 1,105 um
     - 670 ps
     - 601 / 368 ps
     - 3 to 77 ps
   * - Middle of the west edge
     - 584 um
     - 740 um
     - 540 ps
     - 516 / 301 ps
     - 0 to 29 ps

With the north entry the register tree came out earlier than the southmost slices could follow, and
u_slice7 stayed 77 ps late. The routed figures are those of run clock-entry-study.

An input's budget counts from the reference register, the register nearest the mean clock arrival. Its
hold check launches at the reference register's early arrival and captures at its own register's late
arrival, so an input bit needs a path of at least

   h = A(register, late) - A(reference, early) + 8 ps + the register's hold time (about 3 ps)

and the layout aims 10 ps above that. The timer gives an input delay no credit for the part of the tree
that the reference and the port register share, so the 5% derates act on the whole insertion delay L.
With the early and late slews the gap between a register's late and early arrival is about 0.15 L at
both corners (92 ps of 601 ps at SS and 55 ps of 368 ps at FF with the north entry). An output, a scan
hop and a path from a slice into a station register are launched and captured on the tree, and these do
get the credit on the shared part S, so their need is 0.15 (L - S) plus their skew, less the launching
register's clock-to-output (about 40 ps at FF). Every hold need therefore falls with the insertion delay.

The fast corner sets the padding, because a delay cell is about 2.1 times faster there while the tree is
only 1.6 times shorter. A path takes about (h + 10 ps - its own delay) / d cells, where d is 12 to 25 ps
for an HB1xp67 and 46 ps for an HB4xp67 at FF. The west entry shortens L by 14% at SS and 18% at FF,
and the unshared part of a hop at least as much, so the west entry is used. In run clock-entry-study
the mean need of the data inputs at FF fell from 64 to 55 ps (``op_in``) and from 56 to 53 ps
(``acc_in``), and the hold cells of the final netlist fell as the table shows.

.. list-table::
   :header-rows: 1

   * - Paths
     - Hold cells, north entry
     - Hold cells, west entry
   * - Inputs to their port registers
     - 9,989
     - 10,644
   * - Scan hops from register to register
     - 13,912
     - 6,640
   * - Slice outputs into the top
     - 5,715
     - 3,866
   * - Registers to outputs
     - 3,143
     - 2,035
   * - Others (scan pins, paths through logic)
     - 1,722
     - 1,373
   * - All
     - 34,481
     - 24,558

The inputs gain least. Without credit for the shared tree only 0.15 of the shorter latency reaches
their need, and their padding stays well above it in both builds (40 ps of mean hold slack at FF). A
tree that splits late towards the station parts would therefore help only the registered paths.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Setting
   * - ``func``
     - ``scan_mode`` and ``scan_en`` low. Normal traffic
   * - ``mbist``
     - ``scan_mode`` and ``scan_en`` low, a BIST run in progress. The collars drive the macros at the
       full core clock
   * - ``shift``
     - ``scan_mode`` and ``scan_en`` high. Both clocks at 100 MHz, clock gates held open

Floorplan
---------

The top outline is about four times as tall as wide, with the slices stacked north to south. Data
flows west to east for elements and east to west for accumulators, and each slice's data pins face the
station part beside it, so no element bus runs north or south.

The slice outline is derived from the synthesized cell area at 62% utilization and a 2:1 aspect
ratio. The twelve macros cover 6,724 um2 (ten of 16.72 x 21.6 um and two of 33.25 x 46.8 um). The
first synthesis gave 6,946 um2 of cells, and the swap to scan flops adds 967 um2, so the slice needs
(6,946 + 967 + 6,724) / 0.62 = 23,608 um2. At 2:1 in whole rows of 0.27 um that is 217.62 x
108.81 um (61.8% utilization). The outline is fixed with the RTL (see RTL freeze), and the Makefile gives its height, since the
cells of the RTL as it stands (7,357 um2, with 995 um2 more as scan flops) would give a larger one;
they fill it to 63.7% at the floorplan.

Macros stand in columns of at most four, and every pin edge faces a channel of logic that uses it.
The columns keep the plan's order, and the three logic columns share the width left by the macros
in the plan's proportions (57.7, 26.5 and 41.5 um).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Slice contents
   * - West logic
     - West pins, ingress, transposer
   * - A banks
     - Four macros in a column, mirrored so their pins face east
   * - Middle logic
     - Bank registers, collars, egress selection, scale alignment, BIST engine
   * - B banks
     - Four macros, pins facing west
   * - Scale channel (7 um)
     - Scale bank registers and collars
   * - Scale banks
     - The two scale banks, pins facing west
   * - Accumulator buffers
     - The two buffers stacked, pins facing east
   * - East logic
     - Rescale, maximum tracking, requantize, east pins

The top is 16 + 217.62 + 16 = 249.64 um wide and 30 + 8 x 108.81 + 8 x 10 = 980.64 um tall, 3.93
times as tall as wide. A 30 um band on the north edge holds the register port with its own
synchronizers, the BIST controller and the scan pins. The clock enters at the middle of the west
edge (see Clock entry and hold). Below the band the slices stand in one column with 10 um channels
between them, inside the 12 um that the plan allows, and the core reset synchronizer stands in the
channel at the middle of the height. The placed origins are snapped to the placement grid, so the
slice pitch is 118.848 um (118.656 um between ``u_slice3`` and ``u_slice4``) and the west strip
16.032 um. The integration notes list the eight origins. The west and east stations
each fill a 16 um strip, wide enough for tap cells in every row.

The pins that reach every slice sit at the middle of their edges, each with its register beside it.
These are the valid and ready pins, the other control bits and ``op_in_scale``, which the scale
broadcast takes north and south from there. The registers' nets reach the parts of all eight slices
within one cycle (see Pin-to-part budget). Each slice's share of a data bus stands level with that
slice, in the order of the slice pins it serves.

Slices route on M1 to M6 and bring their power up as M6 straps. The top routes signals on M1 to M7,
with M7 running north and south over the slices, and carries power on M7 to M9.

Relays across the height
------------------------

The core reset, the BIST wires and the station flags cross the height of the top in hops of about
two slices (about 240 um at the slice pitch of 118.81 um), each ending in a relay register. The
synchronizer and the relays stand at the middle of the width in the channels listed below, and they
are fixed there for global placement.

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - Stage
     - Place
     - Carries
   * - Core reset synchronizer
     - Channel between slices 3 and 4
     - ``rst_n``, two stages
   * - Middle relay
     - Channel between slices 3 and 4
     - The BIST wires out, the results and flags of both halves back
   * - North relay
     - Channel between slices 1 and 2
     - The reset to the north band, the BIST wires between the controller and the middle relay
   * - Half relay, north
     - Channel between slices 1 and 2
     - The reset and BIST wires of slices 0 to 3, their results and flags back
   * - Half relay, south
     - Channel between slices 5 and 6
     - The reset and BIST wires of slices 4 to 7, their results and flags back
   * - BIST stage (``opstage_bist_local``)
     - Beside each slice
     - The slice's start and macro select, its results back

The reset tree keeps the depth of the first revision. The synchronizer's two stages, one relay (the
north relay for the north band, a half relay for each half), a leaf register in the north band or
beside each slice, and the last register in each part, slice or north band block make five edges
from the pin to the reset of every core register. The ports' ready and valid registers clear at the
sixth edge, which is the bound of 6 cycles from ``rst_n`` falling to closed ports that Operand
staging unit interface, section Resets, sets.

The BIST controller stays in the north band. Its word (block, macro select and the eight starts)
goes out through four stages, which are the north relay, the middle relay, the half relay and the
stage beside the slice. Each slice's busy, refused, done, fail flag and first failing address come
back through the same four. Each half relay also combines the idle and error flags of its four
slices' station parts, and the middle relay joins the two halves into the unit's idle flag and the
flag that sets ``ref_error``.

The relays set two counts of the BIST controller:

* Settle is 14 cycles for each macro selected while the results are collected. It is six cycles,
  and eight more for the four stages of the select going out and the four of the result coming back.
* Drain is 16 cycles from closing the ports to the decision to start. Ready falls five edges after the
  controller closes the ports (four relay stages and the part's ready register). A beat taken at
  that edge waits one edge in the pin registers and takes five more to reach the slices. The idle
  flags take four edges to come back (the part's flag, the half relay, the middle relay and the
  north relay), and the controller decides at the next edge.

Power
-----

Power is fed from a bump array on M9. The static IR drop limit of 3% of the supply is shared between
the levels because their drops add, so a slice may drop 1% and the top 2%. For IR analysis each
64 x 256 macro is taken at 3 mW and each 128 x 64 macro at 1.5 mW (estimates).

The bumps stand 43.2 um apart for each net in both directions, in columns of VDD and VSS bumps that
alternate 21.6 um apart across the width, each a 16 um pad centred over a VDD/VSS strap pair of the
top's grid. The top's M8 and M9 straps, which carry no signals, are 1.7 um wide and 1.0 um apart,
a VDD/VSS pair every 5.4 um, eight pairs to a bump pitch. The M7 straps are 0.544 um wide, a pair
every 8.64 um, and join the slices' M6 supply straps.

On the final layout the top draws 895 mW at the activity of the gate-level runs, 832 mW of it
in the eight slices at the 104 mW of their own run, which is 3.7 W/mm2 (top-signoff-5). The grid
above drops 1.62% on VDD and 1.32% on VSS there. The sparser M8 and M9 straps of run
top-signoff-2 (1.6 um every 21.6 um) dropped 3.89% on VDD and 4.23% on VSS at 0.88 W.

Scan and BIST
-------------

Every flop is a scan flop, on chains of at most 300 flops that are stitched by location inside each
slice and at the top. A slice holds 13,650 flops, so it needs at least 46 chains and has 52.
The top's 32,753 flops (see Size) need at least 110 chains, and the top has 116, about 282 flops a
chain. The north edge therefore carries 116 + 8 x 52 = 532 scan inputs and as many outputs.
Register-port flops form their own chains on ``reg_clk``, and no chain ends on a synchronizer's first
stage.

The March C- run takes ten operations on each of 128 addresses, 1,280 cycles a background, so two
backgrounds and the collection of 96 results stay well inside the 20,000-cycle target. The bench at
commit ef941f5 measures 2,764 cycles for a run on all 96 macros, with the settle and drain counts
of the relays (see Relays across the height).

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Planned flops
     - Synthesized cells
     - Synthesized flops
   * - Slice
     - 32,000
     - 7,400
     - 48,164
     - 13,650
   * - Top
     - 30,000
     - 15,000
     - 62,004
     - 32,753

The slice's extra flops are in the accumulator path and in the transposer's pipeline registers and
its copy of a plane's last three rows.
The accumulator path holds about 4,000, because rows wait seven stages for their first Ra word and a
12-entry output queue takes the reads that were committed before ``q_hold`` was seen. The top's
extra flops are in the station parts' pin registers, queues and egress buffers, which Handshakes at
the pins and the slices derives. The figures are those of commit b262562, whose RTL adds the transposer's row copy
to the slice (392 flops) and the east parts' release registers and the BIST controller's run count
to the top (48 flops). The restaging of the top (commit ef941f5) had added 7,287 flops to the 25,418
of the first synthesis. Both levels stay inside the size
limit, which is 1.5 times the cell count that each level's limits set (96,000 cells a slice and
90,000 at the top).

The element lane count per slice (``LANES``) is 16, the top of its range and the only value that
meets the 128-cycle tile time. The slice lies above its planned cells at 16, so fewer lanes would
come nearer to the plan, but 8 lanes would halve the throughput. The RTL is written for 16 lanes
only, and no build at 8 lanes was made. The planned size is corrected to the measured one instead,
and the synthesized counts in the table are the size of each level from here on.

RTL freeze
----------

The RTL is frozen as of commit 1d46e2f, after the first full layout pass of both levels (clock
trees, routing, GDS and a whole sign-off run of each level) called for no RTL change. The two
outlines derived in Floorplan are fixed with it. From here an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Both outlines are kept: the RTL changes made since the freeze fit them, and each names its reason
in its commit.
