Pampas-RCE interface
====================

This page gives everything that is seen at the ports and registers of
``pampas_rce`` and of its partition ``rce_pipe``, fully enough to verify the
block from. The architecture behind it is in the Pampas-RCE specification.
Numbers are decimal unless written as hexadecimal (``0x``). Bit ranges are
written high to low.

Top-level ports
---------------

Pipe ``N`` (0 to 7) has its own ingress and egress ports. Every port on the
``clk`` side is sampled or driven on the rising edge of ``clk``, and every
AXI4-Lite port on the rising edge of ``axi_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 700 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - south
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low, synchronous
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - south
     - register-file reset, active low, synchronous
   * - ``ingN_valid``
     - in
     - 1
     - ``clk``
     - west
     - a descriptor is presented in this cycle
   * - ``ingN_desc``
     - in
     - 432
     - ``clk``
     - west
     - descriptor, see below
   * - ``egrN_valid``
     - out
     - 1
     - ``clk``
     - east
     - a result is presented in this cycle
   * - ``egrN_result``
     - out
     - 128
     - ``clk``
     - east
     - result, see below; zero when ``egrN_valid`` is low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     -
     - ``axi_clk``
     - south
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - south
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - south
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     -
     - ``axi_clk``
     - south
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - south
     - read data channel
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - south
     - interrupt, high while an enabled pipe has a sticky error
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable; held at 0 in functional operation
   * - ``scan_in[55:0]``
     - in
     - 56
     -
     - south
     - scan chain inputs
   * - ``scan_out[55:0]``
     - out
     - 56
     -
     - south
     - scan chain outputs

Scan chains 6N to 6N+5 belong to pipe N, chains 48 to 54 to the top's ``clk``
registers, and chain 55 to the top's ``axi_clk`` registers. The chains are
stitched after synthesis, so in the RTL every ``scan_out`` is 0 and every
``scan_in`` is unread.

Ingress
~~~~~~~

A descriptor is taken in every cycle in which ``ingN_valid`` is high. There is
no backpressure. The sender must keep to at most five descriptors in any six
consecutive ``clk`` cycles. A sixth descriptor in six consecutive cycles is
still processed, and is counted as a contract error (see Errors). While the
core is in reset, and in the four cycles after ``rst_n`` rises, descriptors
are ignored and give no result. From the fifth cycle on, every descriptor
gives exactly one result.

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
   * - 127:0
     - source address (IPv4 mapped into IPv6)
   * - 255:128
     - destination address
   * - 271:256
     - source port
   * - 287:272
     - destination port
   * - 295:288
     - protocol
   * - 319:296
     - path identifier
   * - 327:320
     - service index
   * - 359:328
     - NSH base header; the TTL is bits 27:22 of it (descriptor bits 355:350)
   * - 415:360
     - handle
   * - 431:416
     - length in bytes

The lookup key is descriptor bits 327:0.

Egress
~~~~~~

A descriptor presented in cycle c gives its result in cycle c + 10, with
``egrN_valid`` high for that one cycle. Results leave in the order in which
the descriptors arrived.

When ``rst_n`` is first sampled low, at the rising edge that ends cycle c,
the reset takes four edges to reach the egress registers, which are cleared
at the edge that ends cycle c + 4. Results due in cycles c + 1 to c + 4 still
leave, and from cycle c + 5 on ``egrN_valid`` and ``egrN_result`` are zero
until results of descriptors taken after the reset arrive.

.. list-table:: Result
   :header-rows: 1

   * - bits
     - field
     - value
   * - 55:0
     - handle
     - the descriptor's handle
   * - 79:56
     - path identifier
     - the new path identifier, or the descriptor's where the path is not rewritten
   * - 87:80
     - service index
     - the new service index, or the descriptor's
   * - 93:88
     - TTL
     - the descriptor's TTL less one (zero stays zero); the descriptor's TTL when not ready
   * - 94
     - drop
     - the packet is to be dropped
   * - 95
     - punt
     - the packet is to be sent to the host
   * - 99:96
     - status
     - see the status table
   * - 102:100
     - way
     - the winning way on a hit, else 0
   * - 111:103
     - flow
     - the flow pointer on a hit whose rule has the override enable, else 0
   * - 127:112
     - sequence
     - the sequence number given to this packet by its flow, else 0

.. list-table:: Result status, highest priority first
   :header-rows: 1

   * - code
     - name
     - when
     - path and index
     - drop
     - punt
   * - 2
     - not ready
     - the pipe has not finished initialization
     - descriptor's
     - 0
     - 1
   * - 3
     - rule parity
     - a row read by the lookup failed its parity check in any way
     - descriptor's
     - 0
     - 1
   * - 4
     - flow bad
     - the flow entry is marked bad or failed its parity check
     - descriptor's
     - rule action
     - 1
   * - 5
     - TTL expired
     - the descriptor's TTL is 0 or 1
     - as for hit or miss
     - 1
     - as for hit or miss
   * - 6
     - multiple hit
     - more than one way hit; the lowest way is used
     - as for hit
     - rule action
     - rule action
   * - 0
     - hit
     - exactly one way hit
     - pinned path of the flow, or the rule's replacement
     - rule action
     - rule action
   * - 1
     - miss
     - no way hit
     - descriptor's
     - 0
     - ``CONTROL.miss_punt``

The rule action has two bits: bit 0 drops and bit 1 punts. Action bits apply
on a hit, a multiple hit and a bad flow. The TTL check adds a drop to a hit, a
multiple hit, a bad flow and a miss, but never to a rule parity or not-ready
result. A rule parity or not-ready result carries way, flow and sequence 0.
A bad flow carries its way and flow pointer and sequence 0.

Registers
---------

The register file is reached over AXI4-Lite with 16-bit byte addresses and
32-bit data. Only aligned word accesses are decoded (``awaddr[1:0]`` and
``araddr[1:0]`` are ignored). A write to a read-write register honours
``wstrb``. Writes to command and stage registers need ``wstrb`` = ``0xF``,
else they answer SLVERR and do nothing. An address that is not in the map
answers DECERR, and a write to it does nothing. A read of a write-only
register returns 0 with OKAY. Unused bits read 0.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x52434531
     - block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - [0] ``core_ready``, [1] ``cmd_busy``, [15:8] ``pipe_ready``, one bit a pipe
   * - 0x0008
     - ``CONTROL``
     - RW
     - 0
     - [0] ``miss_punt``, [1] ``inject_rule_parity``, [2] ``inject_flow_parity``; while ``inject_rule_parity`` is set each rule write stores parity bit 373 inverted, and while ``inject_flow_parity`` is set each flow write command stores parity bit 114 inverted (lookups and aging store good parity); an operation within three slots after such a flow write takes the forwarded entry and sees no failure
   * - 0x000C
     - ``AGE_INTERVAL``
     - RW
     - 0
     - [15:0] aging interval in units of 64 ``clk`` cycles; 0 starts no sweep, and a sweep that is running goes on to flow 511
   * - 0x0010
     - ``AGE_THRESHOLD``
     - RW
     - 0
     - [7:0] age at which a flow is invalidated, taken by each sweep when it starts
   * - 0x0014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [7:0] interrupt enable, one bit a pipe
   * - 0x0018
     - ``ERR_SUMMARY``
     - RO
     - 0
     - [7:0] pipe has a sticky error flag
   * - 0x001C
     - ``ERR_CLEAR``
     - WO
     -
     - any write clears every error flag and counter
   * - 0x0020
     - ``CMD``
     - WO
     -
     - a write starts a table command, see below
   * - 0x0024
     - ``CMD_STATUS``
     - RO
     - 0
     - [0] busy, [3:1] result, [7:4] tag of the last command
   * - 0x0040 + 4k
     - ``STAGE[k]``, k = 0 to 15
     - WO
     -
     - beat k of the staged entry, sent to every pipe
   * - 0x0080 + 4k
     - ``RDATA[k]``, k = 0 to 3
     - RO
     - 0
     - read data of the last table read
   * - 0x0100 + 8p
     - ``ERR_FLAGS[p]``, p = 0 to 7
     - RO
     - 0
     - [4:0] sticky error flags of pipe p, one bit a class
   * - 0x0104 + 8p
     - ``ERR_COUNT[p]``, p = 0 to 7
     - RO
     - 0
     - [15:0] error events of pipe p, saturating at 0xFFFF

``CONTROL``, ``AGE_INTERVAL``, ``AGE_THRESHOLD`` and ``IRQ_ENABLE`` are reset
by ``axi_rst_n`` only. ``STATUS`` and ``ERR_*`` show ``clk``-side state, which
``rst_n`` clears. ``RDATA`` is cleared by either reset. A write to a read-only
register answers OKAY and changes nothing. ``irq`` is high while
``ERR_SUMMARY & IRQ_ENABLE`` is non-zero, one ``axi_clk`` cycle after the
flag is seen.

Table commands
~~~~~~~~~~~~~~

.. list-table:: ``CMD`` fields
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - operation: 0 rule write, 1 rule read, 2 flow write, 3 flow read
   * - 5:3
     - pipe
   * - 8:6
     - way (rule operations)
   * - 17:9
     - row (rule operations, bits 14:9, bits 17:15 must be 0) or flow (flow operations)
   * - 21:18
     - beat (rule read)
   * - 27:22
     - field mask (flow write)

A ``CMD`` write is accepted with OKAY when the core is ready, no command is
busy, the operation is 0 to 3, the way is below ``WAYS`` for a rule operation
and the row is below 64 for a rule operation. Otherwise it answers SLVERR and
nothing starts. An accepted command sets ``busy``, takes the next tag (the tag
counts 1, 2 and so on from ``axi_rst_n``, modulo 16, and carries on across
``rst_n`` alone) and ends with one of these results. The result field keeps
the last command's result while a new command is busy. ``rst_n`` alone,
with no command busy, leaves the result and the tag as they are. This tag only numbers
commands for software. The operation on the table bus carries a tag chosen
by the sequencer from the pipe number, as the specification's table access
section describes.

.. list-table:: ``CMD_STATUS`` result
   :header-rows: 1

   * - code
     - result
   * - 0
     - no command has ended since ``axi_rst_n``
   * - 1
     - done
   * - 2
     - done, with a data error: a read command's row or entry failed its parity check or is marked bad (writes end with result 1)
   * - 3
     - timeout: no completion reached the sequencer within 1,024 ``clk`` cycles of sending the operation
   * - 4
     - aborted: ``rst_n`` was asserted while the command was busy

``STAGE[k]`` writes are accepted when the core is ready and no command is
busy, else they answer SLVERR and change nothing. Every pipe keeps the same
512-bit staged entry, and each beat write replaces its 32 bits (beat k is
bits 32k+31 to 32k). A rule write stores staged bits 372:0 and generates the
parity bits. A flow write takes the fields that its mask selects from staged
bits 113:0. ``STAGE`` is cleared to zero by either reset.

A rule read returns stored bits 32b+31 to 32b of the row (parity included)
in ``RDATA[0]`` and sets ``RDATA[1]`` to ``RDATA[3]`` to zero. A flow read returns the newest entry of the flow, with
updates still in the pipe included, in ``RDATA[0]`` (bits 31:0) to
``RDATA[3]`` (bits 127:96); its parity field holds the parity of the returned
bits and bits 127:122 are zero. ``RDATA`` changes only when a read command ends
with done or data error; writes leave it unchanged.

Rule entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 327:0
     - key (descriptor bits 327:0)
   * - 351:328
     - replacement path identifier
   * - 359:352
     - replacement service index
   * - 361:360
     - action: bit 0 drop, bit 1 punt
   * - 370:362
     - flow pointer
   * - 371
     - override enable
   * - 372
     - valid
   * - 396:373
     - parity: bit 373 + g is the even parity of bits 16g+15 to 16g, g = 0 to 23 (the last group is bits 372:368)
   * - 511:397
     - unused, stored as zero

A rule lives in way w at row ``index_w(key)``, where ``index_w`` is the 6-bit
CRC of the key taken from bit 327 down to bit 0, with initial value zero and
the polynomial of the way:

.. list-table::
   :header-rows: 1

   * - way
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - polynomial
     - x^6+x+1
     - x^6+x^5+1
     - x^6+x^5+x^2+x+1
     - x^6+x^4+x^3+x+1
     - x^6+x^5+x^3+x^2+1
     - x^6+x^5+x^4+x+1
     - x^6+x^4+x^2+x+1

Software places a rule in any way whose row for that key is free. A key
stored at another row never hits.

Flow entry
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - mask bit
   * - 0
     - valid
     - 0
   * - 1
     - bad
     - 5
   * - 25:2
     - pinned path identifier
     - 0
   * - 33:26
     - pinned service index
     - 0
   * - 49:34
     - sequence
     - 1
   * - 73:50
     - packet count
     - 2
   * - 81:74
     - age
     - 3
   * - 113:82
     - byte count
     - 4
   * - 121:114
     - parity: bit 114 + g is the even parity of bits 16g+15 to 16g, g = 0 to 7 (the last group is bits 113:112)
     -
   * - 127:122
     - unused, stored as zero
     -

Flow ``f`` is row ``f[6:0]`` of bank ``f[8:7]``.

Flow updates
~~~~~~~~~~~~

Every operation below reads the newest value of the entry, so each sees the
update of every earlier operation on the same flow, at any distance.

.. list-table::
   :header-rows: 1

   * - operation
     - entry as read
     - new entry
   * - lookup hit, override enabled
     - parity failed
     - bad set, other fields kept; result punts with status flow bad
   * -
     - bad
     - unchanged; result punts with status flow bad
   * -
     - not valid
     - valid, path and index from the rule, sequence 0, count 1, age 0, bytes = length
   * -
     - valid
     - sequence + 1, count + 1, age 0, bytes + length (all modulo their width)
   * - aging
     - parity failed
     - bad set, other fields kept
   * -
     - valid, not bad
     - age + 1 (saturating at 255); valid cleared when the new age is at least the threshold that the sweep took at its start
   * -
     - otherwise
     - unchanged
   * - flow write
     - any
     - each field whose mask bit is set from the staged entry, the others as read; bad as read or'ed with a parity failure unless mask bit 5 is set
   * - flow read
     - any
     - unchanged

A flow whose entry is bad keeps punting its packets until software rewrites
the bad field with a flow write. A sweep that starts with ``AGE_THRESHOLD`` at
0 invalidates every valid flow, and an age of 255 always does, so write
``AGE_THRESHOLD`` before ``AGE_INTERVAL``, also after ``axi_rst_n``.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - flag bit
     - class
     - event
   * - 0
     - rule parity
     - a lookup read a row that failed its parity check
   * - 1
     - multiple hit
     - a lookup hit in more than one way; a lookup whose row fails its parity check in any way raises only the rule parity event
   * - 2
     - flow parity
     - an operation read a flow entry that failed its parity check
   * - 3
     - contract
     - a descriptor was the sixth in six consecutive cycles
   * - 4
     - aging overrun
     - an aging interval ended before the sweep that the last one started had finished

Each event sets its flag and adds one to the pipe's count. A flag stays set,
and the count holds, until ``ERR_CLEAR`` or ``rst_n``. An event in the cycle
in which a clear takes effect is kept.

Meeting on one resource
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a lookup and a rule write on one row
     - pipeline order: every lookup that enters the pipe after the write's slot sees the new rule, every earlier one the old
   * - lookups, aging and flow reads or writes on one flow at distances 1 to 4 cycles, and beyond
     - each sees every earlier update (see Flow updates); a flow read returns the entry after every earlier operation
   * - an AXI read and write of one register in the same ``axi_clk`` cycle
     - the read returns the value from before the write
   * - a ``CMD`` write while a command is busy
     - SLVERR; the busy command goes on
   * - a ``CMD`` or ``STAGE`` write while the core is not ready
     - SLVERR; nothing changes
   * - an error event in the cycle in which a clear takes effect
     - the event is kept
   * - descriptors on six consecutive cycles with a table command pending
     - every descriptor is served; the command waits for a free cycle and ends with timeout after 1,024 cycles. The operation stays pending and is performed in the pipe's next free slot, unless a later command to the same pipe replaces it first
   * - the completion of a timed-out operation while a later command is busy
     - the completion is dropped; the later command ends with its own completion or its own timeout, and ``RDATA`` and ``CMD_STATUS`` show its result alone
   * - ``rst_n`` alone
     - the ``clk`` side (pipes, tables, retiming, sequencer, error state, staged entries) is cleared and initialized again; a busy command ends as aborted; register settings keep their values; the AXI port keeps working, and ``CMD`` and ``STAGE`` writes answer SLVERR until the core is ready
   * - ``axi_rst_n`` alone
     - the register file returns to its reset values and the AXI port accepts nothing while it is asserted; the sequencer and the staged entries are cleared and an operation already sent to a pipe finishes in the pipe, but its completion is discarded; tables, error state and traffic go on
   * - both resets
     - everything is cleared

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - window after release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - descriptors in the first 4 cycles after ``rst_n`` rises get no result; the core is ready once every pipe has initialized (at most 800 ``clk`` cycles after ``rst_n`` rises, under a full descriptor load)
   * - ``axi_rst_n``
     - 32 ``axi_clk`` cycles
     - an AXI request can be given in the first ``axi_clk`` cycle after release

An event that crosses between ``axi_clk`` and ``clk`` (a command, a stage
beat, a clear, a completion) is sent as a change of a toggle. While either
side is in reset the receiver copies the toggle and takes no event, so a reset
of one side alone never makes or loses an event.

Partition ports
---------------

``rce_pipe`` registers every input and output next to its pin, except
``clk``, ``scan_en`` and the scan chains. Its outputs change on the rising
edge of ``clk`` and its inputs are taken on the next one.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - reset from the top's reset pipeline, active low
   * - ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, in, out
     -
     - south
     - scan
   * - ``in_valid``, ``in_desc[431:0]``
     - in
     -
     - west
     - descriptor from the top's west retiming column
   * - ``out_valid``, ``out_result[127:0]``
     - out
     -
     - east
     - result to the top's east retiming column
   * - ``tbl_clear``
     - in
     - 1
     - east
     - drop the pending table operation and clear the staged entry; an operation presented in the clear's cycle or the cycle before is dropped and one presented in the cycle after is kept; beats presented up to the clear's cycle are cleared; an operation that has taken its slot finishes with the staged entry of its slot
   * - ``tbl_beat_valid``, ``tbl_beat_index[3:0]``, ``tbl_beat_data[31:0]``
     - in
     -
     - east
     - write one beat of the staged entry
   * - ``tbl_op_valid``, ``tbl_op_code[2:0]``, ``tbl_op_way[2:0]``, ``tbl_op_index[8:0]``, ``tbl_op_beat[3:0]``, ``tbl_op_mask[5:0]``, ``tbl_op_tag[3:0]``
     - in
     -
     - east
     - a table operation for this pipe; a new one replaces one still pending; it takes the next free slot, but none of the three slots after a flow read's slot
   * - ``tbl_rsp_valid``, ``tbl_rsp_tag[3:0]``, ``tbl_rsp_beat[1:0]``, ``tbl_rsp_last``, ``tbl_rsp_error``, ``tbl_rsp_data[31:0]``
     - out
     -
     - east
     - completion beats: one for a rule write, rule read or flow write, four for a flow read (beats 0 to 3); ``tbl_rsp_last`` marks the last beat, so it is set on the only beat of a single-beat completion and on beat 3 of a flow read; ``tbl_rsp_error`` of a read that found a parity error is set on every beat of its completion
   * - ``tbl_ready``
     - out
     - 1
     - east
     - initialization has finished
   * - ``cfg_miss_punt``, ``cfg_inject_rule_parity``, ``cfg_inject_flow_parity``, ``cfg_age_interval[15:0]``, ``cfg_age_threshold[7:0]``
     - in
     -
     - east
     - settings
   * - ``err_event[4:0]``
     - out
     - 5
     - east
     - one-cycle error events, one bit a class

With ``rst_n`` first sampled low at the edge that ends cycle c, ``out_valid``,
``out_result``, ``tbl_rsp_valid``, ``tbl_ready`` and ``err_event`` are
cleared at the edge that ends cycle c + 1, so results due in c + 1 still
leave. With ``rst_n`` first sampled high at the edge that ends cycle r, the
descriptor of cycle r gets no result and each one from cycle r + 1 does.
