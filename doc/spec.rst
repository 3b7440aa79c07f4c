Pampas-RCE specification
========================

Pampas-RCE reclassifies NSH packets that return from service functions and
rewrites their service path. It serves the eight 800GbE ports of a
service-function proxy chip with eight identical pipes. Each pipe takes one
432-bit descriptor per cycle on at most five cycles of six, looks its inner
five-tuple, path identifier and service index up in seven ways of exact-match
rules, follows the winning rule to a per-flow entry that pins the flow's new
path, and returns a 128-bit result ten cycles later. The block is built in
ASAP7 for a 1.43 GHz core clock (700 ps) and is signed off at SS, 0.63 V,
100 C with 5% OCV, with hold also checked at FF.

Ports, registers, result fields and the outcome of every collision are given
in the Pampas-RCE interface document. This page describes how the block works
and why it is built as it is.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
   * - top
     - ``pampas_rce``
     - 1
   * - partition
     - ``rce_pipe``
     - ``u_pipe0`` (south) to ``u_pipe7`` (north)

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 700 ps
     - pipes, sequencer, retiming columns, control spine, error collection
   * - ``axi_clk``
     - 1,400 ps
     - AXI4-Lite interface and register file

``axi_clk`` is ``clk`` divided by two outside the block, with rising edges
aligned. Both clocks are created on their ports at time zero and timed
together, so no synchronizer stands between them. Each ``axi_clk`` register
is seen by two ``clk`` edges, and a ``clk`` pulse can fall between two
``axi_clk`` edges. For that reason an event in either direction is sent as a
change of a toggle register, and its data is held in registers of the sending
side until the next event. The receiver keeps a copy of the toggle and takes
the event in the first cycle in which the two differ. Levels (settings,
status, counters, read data) are read directly across: the two clocks are
synchronous and timed together, so every such path is a full-cycle path
between aligned edges.

The chip's clock controller delivers ``clk`` and ``axi_clk`` on separate
branches, so their skew at the ports is outside the block's trees. The
integration notes bound it to 20 ps, and the constraints add those 20 ps to
the setup and hold uncertainty of every path between the two clocks.

Every input is taken as driven by a ``BUFx4_ASAP7_75t_L`` and every output
as loaded with 4 fF.

The modes are ``func`` and ``shift``. In ``func`` ``scan_en`` is 0. In
``shift`` both clocks run at 5 ns and ``scan_en`` is 1.

Pipeline
--------

A descriptor presented at the west pins in cycle c leaves the east pins in
cycle c + 10, whatever happens in the pipe. The requirement allows 11, so one
cycle is kept in reserve. Each stage below is one register stage, named by
the register at its end.

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - work
   * - T0
     - top, west column
     - ingress retiming
   * - S1
     - pipe
     - descriptor captured at the west edge; contract check
   * - S2
     - pipe
     - way indexes hashed; slot given to the descriptor or a table operation; row bus and index registers loaded; a flow write's staged fields or an aging slot's threshold registered to go with it to S7
   * - S3
     - pipe
     - rule macros sample the index (read, or write of the row bus); each way's key register takes the key on the same edge
   * - S4
     - pipe
     - key compare, valid and parity check beside each way; hit, payload and beat registers
   * - S5
     - pipe
     - way select (lowest hit wins); the flow pointer drives the bank read address
   * - S6
     - pipe
     - flow data registered with its parity check; forwarding selects registered
   * - S7
     - pipe
     - newest entry selected, update computed, update register
   * - S8
     - pipe
     - parity generated and the update written to the bank; NSH rewrite; result register
   * - T9
     - top, east column
     - egress retiming

Slots
~~~~~

A pipe uses each cycle in which S1 holds no descriptor for one table
operation, chosen in this order: initialization, the pending indirect
operation, aging. A descriptor always takes its slot, so no descriptor is
dropped or delayed. The ingress contract (five descriptors in any six cycles)
leaves one free slot in six, which sets the worst-case time of every table
operation. A sender that breaks the contract delays table operations only. S1
counts a descriptor that is the sixth in six consecutive cycles as a contract
error.

Operations travel down the pipeline in slot order, so two operations on the
same rule row or flow entry always act in the order in which they took their
slots.

Hash
~~~~

Way w indexes its 64 rows with the 6-bit CRC of the key, from key bit 327
down to bit 0, with initial value zero and a polynomial of its own. The seven
polynomials are the irreducible polynomials of degree six listed in the
interface document, so two keys collide in every way only if their
difference is a multiple of the product of all of them. The hash is a fixed
XOR network, about 160 inputs deep for each index bit, and fits S2 beside the
row-bus multiplexer.

Rule ways
~~~~~~~~~

Each way holds 64 rules in two ``fakeram7_64x256`` macros, A for entry bits
255:0 and B for bits 511:256, always read and written together as one
512-bit row. The 512-bit row bus is loaded in S2 with the key (bits 327:0,
the rest zero) for a lookup, or with the staged entry and its generated
parity for a rule write, and feeds the macros' write data and every way's key
register. Because the row bus is reloaded on the edge where the macros sample
it, the comparators take the key from the way's own 328-bit key register,
which is loaded from the row bus on that same edge. This costs 2,296
registers a pipe at seven ways.

The compare, the valid check and the parity check (24 groups of 16 bits)
stand beside each way's macros, so only a hit bit, a parity-error bit and the
44-bit payload (replacement path and index, action, flow pointer, override
enable) travel from each way to the way select. A 32-bit beat multiplexer
beside each way serves rule reads.

The macros are enabled only by the slot that uses them: a lookup from a ready
pipe reads every way, a rule write or read uses one way, and initialization
writes every way.

Way select
~~~~~~~~~~

S5 picks the lowest way that hits. More than one hit is counted as an error
and the lowest way is still used. A parity error in the row of any way turns
the lookup into a punt with status rule parity, and the flow is not touched.

Flow bank
~~~~~~~~~

The bank holds 512 flows of 128 bits in four banks of 128 rows, each two
``fakeregfile_128x64`` macros wide. Flow f is row f[6:0] of bank f[8:7]. The
winning rule's pointer is the read address in S5 when the rule's override
enable is set. Aging and flow reads and writes take the flow from the
operation. Only the addressed bank is read and written.

Forwarding and the update loop
..............................

An update must be visible to the next operation on the same flow in the next
cycle. The loop closes in S7. The bank is read at the end of S5 and written
at the end of S8, so an operation that is one, two or three slots behind an
earlier operation on the same flow reads the bank before that write has
landed. Three registers cover these distances:

.. list-table::
   :header-rows: 1

   * - distance
     - earlier operation, when the later one is in S7
     - source of the newest entry
   * - 1
     - in S8
     - update register
   * - 2
     - written one cycle ago
     - first write-back register
   * - 3
     - written on the edge where the later one read
     - second write-back register
   * - 4 or more
     - written before the later one read
     - the bank

The nearest match wins. The forwarding selects are computed in S6 by
comparing the flow of the operation in S6 with those in S7, S8 and the first
write-back register, and are registered, so the loop holds only the
four-way multiplexer, the increments and the byte-count adder. The parity of
the entry is generated after the update register, in S8, and checked on the
bank data in S6, so neither is in the loop. Initialization writes no
forwarding register, because no other flow operation runs before the pipe is
ready: the last clear passes S8 before ready rises, so the first flow access
is always at least four slots behind it. An aging operation that leaves its
entry unchanged writes nothing and is not forwarded, so a later operation
still reads the bank and sees a parity fault there.

A lookup or an aging operation writes an entry that fails its parity check
back with its bad bit set, and a flow write does so unless its mask bit 5 is
set. A flow read leaves the entry as stored and ends with a data error. The
bit is covered by the fresh parity, so the fault stays visible, and every
packet of the flow punts until software rewrites the bit. Forwarded entries
carry the bit with them.

NSH rewrite
~~~~~~~~~~~

S8 builds the result from the update register and the descriptor fields
carried down the pipe. The path and index are the flow's pinned values when
the rule has the override enable and the flow is good, the rule's replacement
values on any other hit, and the descriptor's own otherwise. The TTL is
decremented, and a TTL of 0 or 1 drops the packet. The status and the drop
and punt flags follow the priority table in the interface document.

Table access
~~~~~~~~~~~~

Software reaches the tables through the register file. The staged entry is
written as sixteen 32-bit beats, each sent to every pipe's 512-bit staging
register over the table bus. A command then names the operation, pipe, way,
row or flow, beat and field mask. The sequencer on ``clk`` sends it to the
pipe with a 4-bit tag and waits for the pipe's completion beats with that
tag. The pipe keeps one pending operation and performs it in its next free
slot, reading the staging register and the parity injection setting in S2,
so a write is atomic. The three slots that follow a flow read's slot take
no operation, so that its completion cannot meet the read's beats 1 to 3
(aging can use them). A rule read
returns one 32-bit beat per operation through the way's beat multiplexer,
which serves because no other agent writes rules. A flow read captures the
newest entry in S7 and returns it in four beats.

No AXI response waits on a table operation. Software polls ``CMD_STATUS``. A
command that gets no completion within 1,024 ``clk`` cycles ends with a
timeout. This happens while the sender breaks the ingress contract and
keeps the pipe full, or when a late completion of such a pipe meets the
awaited beat of a command to a farther pipe, whose traffic is legal (see
Tags). An operation timed out behind a full pipe stays pending there and is
performed in its next free slot, however late, unless a later operation to
the same pipe replaces it first. A late completion never ends a later
command.

Tags
....

The tag on the table bus is chosen by the sequencer, not taken from the
register file. It holds the pipe number in bits 3:1 and the pipe's phase bit
in bit 0. The sequencer keeps one phase bit for each pipe, flips it when an
operation to that pipe times out, and clears all eight with either reset.
Only a completion beat with the tag of the awaited operation is taken, and
every other beat is dropped. The register file's tag, which counts commands,
is kept for ``CMD_STATUS`` and is never sent.

A late completion carries the tag of its timed-out operation, and no later
command waits for that tag:

- A command to another pipe waits for another pipe number.
- A later command to the same pipe carries the other phase, because the
  timeout flipped it.
- The phase comes back only when a later operation to that pipe times out in
  turn. That operation reached the pipe at most ten cycles after it was
  sent, where it either replaced the older one or found it already in a
  slot. A slot's completion reaches the sequencer at most 23 cycles later,
  so the older operation has gone almost 1,000 cycles before the second
  timeout.
- ``rst_n`` clears the pipes and the spine together with the sequencer, and
  while ``axi_rst_n`` is asserted every completion is discarded and
  ``tbl_clear`` drops pending operations (see Minimum lengths), so no
  operation sent before a reset completes after it.

A late completion can still meet a beat of the awaited operation in the
spine, where the nearer pipe's beat wins. The awaited command then misses
that beat and ends with timeout, never with the data of another operation.

Initialization and aging
~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` every rule row and flow entry is cleared, all ways and banks
in parallel: operation r (0 to 127) writes zero to row r of every bank, and,
for r below 64, to row r of every way. A pipe is ready once its last clear
has been written in S8. A descriptor that takes its slot while the pipe is not
ready leaves the macros alone, raises no error, updates nothing and returns
with punt set and status not ready. ``STATUS.core_ready`` is high when every
pipe is ready and the ``clk`` side is out of reset.

Aging advances the age of each flow once per interval. An interval of
``AGE_INTERVAL`` x 64 cycles starts a sweep of 512 aging operations (flows 0
to 511, one per free slot at the lowest priority). An aging operation raises
the age of a valid, good flow by one and invalidates the flow when the new
age reaches the threshold of its sweep. A sweep takes ``AGE_THRESHOLD`` when
it starts and keeps it up to flow 511, also when ``AGE_INTERVAL`` or
``AGE_THRESHOLD`` changes meanwhile (``axi_rst_n`` alone sets both to 0). A
lookup sets the age to zero. An interval
that ends while a sweep is still running is counted as an aging overrun and
starts no sweep. At a full descriptor load a sweep takes 3,072 cycles, so an
interval of 48 units or less always overruns.

Top level
---------

The top holds, from south to north, a control strip and the eight pipes, with
a retiming column on the west and the east edges.

- The west column registers each pipe's descriptors (T0), and the east column
  its results (T9). These registers have no enable beyond the valid bit, so
  the latency is fixed.
- The control spine runs north in the east column with one register stage per
  partition row. It carries the table bus and the settings north, and the
  completions, the ready bits and the error events south. A row's stage
  decodes the pipe number, so each pipe sees only its own operations.
  Completions travel with priority to the nearer pipe; at most one command is
  in flight, so they meet only after a timeout, and the tags then sort them
  out.
- The register file, the AXI4-Lite interface and the ``irq`` register run on
  ``axi_clk``. ``irq`` is registered on ``axi_clk`` so that its output budget
  counts from an ``axi_clk`` edge.
- The sequencer and error collection run on ``clk`` in the south strip. Error
  collection keeps five sticky flags and a 16-bit saturating count of events
  for each pipe.

Resets
------

Both resets are active low and synchronous, because ASAP7's scan flops have no
reset pin. ``rst_n`` resets the ``clk`` side and ``axi_rst_n`` the
``axi_clk`` side.

``rst_n`` reaches every ``clk`` register through four register stages: one
in the south strip beside the pin, one half way up the west column, one in
each partition row, and the fourth beside the logic that it resets (inside
the pipe, its registered ``rst_n`` input). The south strip's own logic takes
its reset through four stages inside the strip. Every ``clk`` register
therefore leaves reset on the same edge. The middle stage is there because
the north row lies about 1 mm from the pin, more than the 700 ps period
allows for a repeated wire. A descriptor presented in the four cycles after
``rst_n`` rises is captured by T0 while T0 is still reset, and gets no
result. Each descriptor from the fifth cycle on gets its result.

``axi_rst_n`` is registered once on ``axi_clk``. While it is asserted the
AXI ready outputs are low. The ``clk`` side sees its registered value as a
level, holds the sequencer idle, discards completions and drives
``tbl_clear`` down the spine, which drops each pipe's pending operation and
clears its staging register.

Toggles across a reset of one side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one side returns that side's toggles and copies to zero while the
other side keeps its own. If the receiver compared them afterwards, a reset
could create an event (a command that nobody issued, a clear that wipes a
logged error) or lose one. So while either side is in reset every receiver
copies the incoming toggle into its last-seen register and takes no event.
Each side sees the other's reset as a registered level, and both levels stay
asserted until the resets are released.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 16 ``clk`` cycles. Four are needed to
pass the reset pipeline, one more to clear every register behind it, and two
``axi_clk`` cycles (four ``clk`` cycles) for the register file to see the
core leave ready and abort a busy command. The rest is margin.

``axi_rst_n`` must be low for at least 32 ``axi_clk`` cycles (64 ``clk``
cycles). An operation that has already left the sequencer must drain before
the sequencer may take a new command: nine cycles down the spine, one in the
pipe's input register, at most 1,024 cycles waiting for a slot, ten cycles
through the pipe and four beats, and nine cycles back up the spine. The wait
for a slot is cut by ``tbl_clear``, which drops a pending operation within
ten cycles, so at most 43 ``clk`` cycles pass before the last completion of
the old command reaches the sequencer, where it is discarded.

Scan
----

Every flip-flop is a scan flip-flop and no chain mixes ``clk`` and
``axi_clk`` registers. Each pipe has six chains, brought straight to their
own top pins, and the top has seven ``clk`` chains and one ``axi_clk`` chain:
56 chains in all, of about 1,000 flip-flops each. ``scan_en`` is never
registered: it is a buffered net from its south pin to every scan flip-flop
and clock gate. Clock gates are a wrapper around the kit's integrated clock
gate, with its test enable on ``scan_en``. In ``shift`` ``scan_en`` is timed
as a port on the 5 ns shift clocks.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - rate per pipe
     - 1.19 G descriptors/s
     - 5/6 of 1.43 GHz
   * - ways
     - 7
     - ``WAYS``, the count whose synthesized partition comes nearest the planned 36,000 cells (see the runs)
   * - rule capacity
     - 448 a pipe
     - 64 rows x seven ways
   * - rule macros a pipe
     - 14
     - two 64x256 macros a way
   * - flow macros a pipe
     - 8
     - four banks, two 128x64 macros wide
   * - macro area a pipe
     - 24,033 um2
     - 14 x 33.25 x 46.8 + 8 x 8.36 x 33.6
   * - macros in all
     - 176
     - 8 x (14 + 8)
   * - key registers a pipe
     - 2,296
     - 7 x 328
   * - partition outline
     - 335.664 x 147.96 um, narrow 335.664 x 142.29 um
     - width from the way columns, the flow bank and an east margin, height from the macros and synthesized cells at 56% (narrow the rows that fit in the narrow top, 58.2%), see Floorplan, clock and power
   * - top outline
     - 362.16 x 1,280.352 um, narrow 362.16 x 1,229.136 um
     - eight partitions, seven channels of 8.04 um (narrow 7.038 um), a 36 um south strip, 12.096 um and 10.08 um columns and 2.16 um margins, narrow at 0.96 of the base height
   * - latency
     - 10 cycles
     - T0, S1 to S8, T9
   * - aging sweep at full load
     - 3,072 cycles
     - 512 operations, one slot in six

Floorplan, clock and power
--------------------------

The top is about 3.5 times as tall as it is wide, as the requirements ask.
The target is a height over width within 5% of 3.5 (3.325 to 3.675), and the
floorplan check holds the base top to 3.33 to 3.68. Descriptors enter on the
west edge and results leave on the east edge. Clocks, resets, scan and
AXI4-Lite are on the south edge, and no pin is on the north edge.

The eight partitions are stacked from pipe 0 at the south to pipe 7 at the
north inside a fixed frame: a 2.16 um margin, a 12.096 um retiming column on
the west, a 10.08 um column on the east and a 36 um control strip at the
south. The channels between partitions are at least 8 um (7 um in the narrow
outline) and at most 10 um. The partition's area is set by its macros and
3,765.7 um2 of synthesized cells at the starting utilization of 56% (58%
narrow). At that area a top of 3.5 to 1 needs partitions about 336 um wide
and 148 um tall, so the width is built up from the partition's columns and
the height follows from the utilization.

.. list-table::
   :header-rows: 1

   * - part of the partition width
     - um
   * - seven way columns at a 42.336 um pitch
     - 296.352
   * - gap before the flow bank
     - 8.154
   * - two flow columns at a 14.256 um pitch, 8.36 um macros
     - 22.616
   * - east margin for the east pins' wires
     - 8.424
   * - sum
     - 335.546
   * - partition width, rounded up to the 0.432 um block grid
     - 335.664

The base partition is 147.96 um tall, the fewest 0.27 um rows that hold its
cells and macros at 56%. Each partition origin is kept on the 0.048 um track
grid of M4 and M5, which makes the channels 8.04 um and the top
362.16 x 1,280.352 um (3.54 to 1). The partition takes 49,665 um2 of its
50,300 um2 limit and the top 463,692 um2 of 471,000 um2. The narrow top keeps
the width and gives up the north 4% of the base height, which leaves
1,229.136 um (3.39 to 1). Its partitions take the rows that fit below that
line with channels of at least 7 um. They are 142.29 um tall with 7.038 um
channels and start at 58.2%, against 56.0% in the base.

Two other way pitches were weighed. At the earlier pitch of 44.064 um the
narrow core at 58% is 136.9 um tall, under the 137.82 um that the stack of
four flow macros needs with its clearance. A 43.2 um pitch gives a top of
3.40 to 1 and 12 ps less setup slack at global routing. The comparison is
recorded in "Base floorplan at about 3.5 to 1", in the runs.

Inside a partition the data flows west to east. Each way column holds a
9.072 um compare channel and then the way's two rule macros, A in the north
row and B in the south row, with pins facing west onto the channel. The way
pitch is a whole number of eight sites, so every rule macro keeps the pin
phase of the first. Row B is at 0 and row A at 92.88 um in both outlines.
The rows are placed for the narrow core, so the band between them is
46.08 um tall in both, and the base outline has a 7.2 um strip of plain rows
north of the A row. The band carries the capture registers, the hash, the
row bus and the index registers from the west, and the way select at its
east end.

The flow bank stands east of the ways in two columns of four macros, pins
facing west. Bank b is in row b from the south, and the rows lie at 0,
34.56, 69.12 and 103.68 um on the 2.16 um macro grid, a stack 137.28 um
tall. The low half of each bank is in the west column and the high half in
the east column, so the two halves of a bank share one height. The gap
before the bank keeps each column's pins at least 0.9 um from the M5 strap
pairs. The update and rewrite logic and the result registers take the east
end of the band, beside the bank. Taps are placed by script in every row
segment shorter than 14 um, so every cell lies within 30 um of a tap.

West and east top pins are placed once, for both outlines. The ``ing`` and
``egr`` pins of pipe N lie within the span that its partition covers in
both. The narrowest span is that of pipe 7, 94.5 um, and it sets the pitch
of the 433 ingress pins of a pipe, and of its egress pins, at 0.192 um.

The middle reset stage (``u_reset_middle``), from which the partition rows
take their reset, is held half way up the west column by a placement region
10 um tall. The region spans 630.856 to 640.856 um in the base outline and
605.416 to 615.416 um in the narrow one. Without it one placement moved the
stage into the south strip, and the rows' reset missed setup by 95 ps.

The core clock enters at the south and climbs a balanced trunk in the west
column, with one tap per partition row in the channel below it. Each tap
drives its partition's clock pin, ahead by that partition's own insertion
delay, and the row's retiming and spine registers through leaf trees. The
south strip's ``clk`` registers hang on a tap of the trunk itself, and the
``axi_clk`` tree is built to the same arrival.

The partition's tree is built of SLVT buffers and routed on M5 and M6, the
partition's layers with the least resistance. In the clock report of the
base layout of this revision (``make clocks-rce_pipe-base``) the partition's
registers sit 218.3 to 245.7 ps after its clock pin at SS (mean 229.1 ps)
and 144.1 to 169.7 ps at FF (mean 154.2 ps). At the top
(``make clocks-pampas_rce-base``) the partition clock pins are reached
431.4 ps after the ``clk`` pin on mean at SS, and the partitions' registers
sit 10.0 ps ahead of the top's own registers on mean.

Inside a partition the rule macros are clocked ahead of the registers. An
offset of d takes d from the S3 paths into a macro and gives it to the S4
compare paths out of it, and adds d to the hold margin at the macro inputs.
Each macro's wanted offset is half the difference of its worst S3 and S4
setup slack after the tree is built, at most 40 ps. The tree gives each macro
a leaf buffer of its own; the offset is made by feeding that buffer from a
net up to three levels higher, the one nearest the wanted offset, where that
slows no other branch of the net by more than 6 ps, so the register skew
stays bounded. A macro whose S3 and S4 slack are near each other keeps its
place in the tree.

Partitions route signals on M1 to M6 and expose their supply on M6 straps
over M5 straps and the M1 and M2 rails. The top routes signals up to M7 and
carries power on M7 straps, one pair over the partitions' middle line, with
M8 and M9 as a mesh of the kit's widest straps, 2 um every 6.48 um. The 3% static drop
allowed per rail is shared as 1.0% inside a partition and 2.0% at the top.

Sign-off figures that rest on the SRAM macros are estimates, because the
macros have only a typical timing view (derated by 10%) and no simulation
model from the kit. The project's own models stand behind the memory
wrappers.
