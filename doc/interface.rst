Charoite-JPS interface
======================

The block has two AXI4-Stream ports on the core clock, one for candidates in and one for jets out, an AHB-Lite slave on the fabric clock for configuration and the inverse-pT table, and the 640-bit broadcast that passes through. This page gives what is seen at the ports and registers. The function behind them is in the specification (Charoite-JPS specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - use
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 880 MHz from release 1.4, 800 MHz before
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 200 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset and the streams' ARESETn, active low
   * - ``hresetn``
     - in
     - 1
     - async
     - south
     - fabric reset, active low
   * - ``s_cand_tdata``
     - in
     - 64
     - clk
     - west
     - candidate beat
   * - ``s_cand_tvalid``
     - in
     - 1
     - clk
     - west
     -
   * - ``s_cand_tlast``
     - in
     - 1
     - clk
     - west
     - last beat of a region-event
   * - ``s_cand_tready``
     - out
     - 1
     - clk
     - west
     -
   * - ``bcast_in``
     - in
     - 640
     - clk
     - west
     - regionizer broadcast
   * - ``bcast_out``
     - out
     - 640
     - clk
     - east
     - ``bcast_in`` two cycles later
   * - ``m_jet_tdata``
     - out
     - 64
     - clk
     - north
     - jet beat
   * - ``m_jet_tvalid``
     - out
     - 1
     - clk
     - north
     -
   * - ``m_jet_tlast``
     - out
     - 1
     - clk
     - north
     - last jet of a region-event
   * - ``m_jet_tready``
     - in
     - 1
     - clk
     - north
     -
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``
     - in
     -
     - hclk
     - south
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - hclk
     - south
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, held at 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - 8
     - clk, hclk
     - south
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - clk, hclk
     - south
     - chain outputs

An input port that meets logic is received by a buffer of its own, and an output port is driven by a cell of its own,
a buffer where logic drives it or its value is also used inside the block, and otherwise the inverter that follows
its register, so that each port presents one known load or drive to the parent. The broadcast inputs meet only buffers and the pipeline's registers, and are left
without. From release 2.1 on, every
output port's net connects its driving cell and the port alone. A register or gate whose value is also used inside
the block drives the port through its buffer, and the logic inside reads the net ahead of that buffer. No path inside
the block therefore depends on the load that the parent puts on an output port, and the timing models give every
internal constraint independently of that load. In release 2.0 and earlier, ``s_cand_tready``, ``m_jet_tlast``,
``hrdata[31:0]`` and ``m_jet_tdata[63:0]`` were also read inside the block from their port nets.

Candidate stream
----------------

A beat transfers when ``s_cand_tvalid`` and ``s_cand_tready`` are both high at a rising edge of ``clk``. The beat format is in the specification under Number formats. An event ends with the beat that has ``s_cand_tlast``. An event may have any number of beats from one upward. Beats after the 32nd are accepted, dropped and counted in DROPPED.

``s_cand_tready`` is low only in these cases, and the source holds its beat:

- while ``rst_n`` is low and until the core reset has released,
- at the first beat of an event while CTRL.ENABLE is 0 or all eight store slots are held,
- while ingress holds two beats, which happens when a beat's table lookup loses to the merge controller or a last beat waits for the median unit to finish with the previous event's sums. ``s_cand_tready`` is registered behind a two-entry skid buffer, so it falls one cycle after such a stall begins.

Clearing CTRL.ENABLE in the middle of an event lets that event finish. Its remaining beats are accepted.

Jet stream
----------

A jet beat transfers when ``m_jet_tvalid`` and ``m_jet_tready`` are both high at a rising edge of ``clk``. Each event gives one packet of one or more jets, in the order in which they were declared, and the last jet has ``m_jet_tlast``. Packets leave in the order of their events. ``m_jet_tvalid`` stays high until the beat transfers, and ``m_jet_tdata`` and ``m_jet_tlast`` hold meanwhile. A sorter that holds ``m_jet_tready`` low fills the jet FIFO and then stalls the merge loop, which loses no jet. The fields of a jet beat are given in the specification. In the base revision bits 63:42 are zero, and in the final revision they carry the constituent count and the leading-constituent pT.

``m_jet_tvalid`` falls as ``rst_n`` falls. A packet cut by the reset is not continued afterwards.

Broadcast
---------

In functional mode ``bcast_out[n]`` equals ``bcast_in[n]`` as sampled two rising edges of ``clk`` earlier. The broadcast flops have no reset, so this holds through a core reset. In shift mode the broadcast flops are in the scan chains.

AHB-Lite slave
--------------

A transfer starts in an address phase with ``hsel``, ``hready`` and ``htrans[1]`` high at a rising edge of ``hclk``. Its write data is taken in the data phase. The data phase ends with ``hreadyout`` high. Every OKAY access crosses to the core domain, so it has wait states (four to six ``hclk`` cycles). Size, alignment, map and core-reset errors are answered on ``hclk`` without crossing. An access refused at its address phase, for its size, alignment or offset or because the core-reset flag is already set, gets its two ERROR cycles at once, with no wait state. A table access refused for CTRL.ENABLE or STATUS.IDLE crosses like an OKAY access, and its two ERROR cycles follow four to six wait states. IDLE and BUSY transfers, and cycles without ``hsel``, get a zero-wait OKAY.

An ERROR response takes two cycles: ``hresp`` high with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high. ``hrdata`` is zero on an ERROR and on every write. An access gets ERROR when:

- ``hsize`` is not 3'b010 (only 32-bit accesses are supported),
- ``haddr[1:0]`` is not zero,
- the offset is not mapped: 0x018 to 0x0FC, 0x140 to 0x3FC and 0x800 to 0xFFC in every revision, 0x014 in the base revision and release 1.0, and 0x100 to 0x13C in the base revision,
- it addresses the table while CTRL.ENABLE is 1 or STATUS.IDLE is 0,
- the bridge's core-reset flag is set when the access starts, or sets before the access's last data-phase cycle. An access whose last cycle, with ``hreadyout`` high, has begun ends OKAY.

A write that gets ERROR because of the core-reset flag may or may not have taken effect. When ``rst_n`` is low for less than one ``hclk`` period, the core can perform such a write after its own reset has released, so the register can then hold the written value in place of its reset value. A read that gets ERROR has no effect. Every other ERROR leaves the registers and the table unchanged. Once the flag has cleared, the first access is performed with four to six wait states like any other and returns its own data, never that of an access cut by the reset.

The bridge takes its first address phase at the third rising edge of ``hclk`` after ``hresetn`` rises, or at the fourth when the pin rises within the recovery time of the reset synchronizer's first stage. A simulation without metastability always gives the third. A transfer sampled while ``hresetn`` is low, or before the bridge takes its first address phase, is not taken. It ends in one cycle with OKAY and ``hrdata`` zero, and has no effect. The fabric's masters must therefore drive no address phase that is sampled before the fourth rising edge of ``hclk`` after ``hresetn`` rises, which a reset synchronizer of three stages on ``hclk`` ensures. Two synchronizers of two stages are not enough, because two of them can resolve the same rising edge one cycle apart.

The bridge raises its request to the core at the first rising edge of ``hclk`` after the address phase, or later while the previous handshake returns to idle (the request edge), and samples ``hwdata`` at that edge. From release 1.2 on, it raises no request while it is in fabric reset, so data driven during a fabric reset does not reach a register or the table. The table gives the outcome of ``hresetn`` alone falling during an access, by the time of the fall at the pin against the request edge at the ``hclk`` pin. It holds for a master whose ``hwdata`` changes only after rising edges of ``hclk``, also when ``hresetn`` falls. When the core-reset flag sets during the access, or is set when it starts, the core-reset rules above apply instead.

.. list-table:: ``hresetn`` alone during an access (release 1.2)
   :header-rows: 1

   * - ``hresetn`` falls
     - outcome
   * - in the data phase, 0.5 ns or more before the request edge
     - No request is raised. The access is not performed, so a write leaves its register or table entry unchanged and a read has no effect.
   * - less than 0.5 ns from the request edge
     - The request register alone decides. Either the request is raised at that edge and the access completes in the core as issued, with the write data that ``hwdata`` carries at that edge, or the access is not performed. It is performed whole, at its own offset, or not at all.
   * - 0.5 ns or more after the request edge, with the request raised
     - The request completes its handshake, and the core performs the access as issued. The bridge drops the response, so a read has no effect.

The window of 0.5 ns holds the delay from the ``hresetn`` pin through the reset synchronizer's asynchronous set to the request register, with its setup time, and the clock's delay from the ``hclk`` pin to that register, at every corner. On release 2.2's layout they are at most 276.2 ps and 198.8 ps, both at SS, and a fall can go either way only from 105.7 ps before the request edge to 27.6 ps after it over the three corners. A simulation without delays gives the first outcome for any fall before the request edge and the third for any fall after it. A master whose ``hwdata`` changes as ``hresetn`` falls can have a write whose fall lies within the window performed with the data that ``hwdata`` carries at the request edge, bit by bit.

The offset, direction and write data held for the core are not reset, and a raised request is cleared only by its acknowledgement or by the core-reset flag. A handshake returns to idle within ten rising edges of ``hclk`` from the edge that raised its request. The first access after a fabric reset waits with ``hreadyout`` low until a request raised before the reset has returned to idle, and then takes its own four to six wait states. With no request raised before the reset, it takes four to six wait states like any other.

The base revision and releases 1.0 and 1.1 raise a request that has not been raised when ``hresetn`` falls at the first rising edge of ``hclk`` after the fall, if the previous handshake is idle at that edge, and sample ``hwdata`` there. In those revisions a write cut by the reset before its request edge is therefore either not performed or performed with the value that ``hwdata`` carries at that first edge.

Register map
------------

Offsets are in bytes from the slave's base. Reset values are those after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - read-write
     - 0
     - bit 0 ENABLE: accept new events. Bits 31:1 read 0 and ignore writes.
   * - 0x004
     - STATUS
     - read-only
     - 0x3 (idle and ready)
     - bit 0 IDLE: no event in ingress, store, fill, merge loop, subtraction and multiplier stages or jet FIFO, a jet waiting on the jet stream included. Bit 1 READY: the core is out of reset. Bits 11:8 STORED: store slots held (0 to 8). Other bits read 0.
   * - 0x008
     - EVENTS
     - read-only
     - 0
     - events whose last jet has been declared, modulo 2^32
   * - 0x00C
     - DROPPED
     - read-only
     - 0
     - candidates dropped past the 32nd of an event, modulo 2^32
   * - 0x010
     - OVERRUN
     - read-only
     - 0
     - events that passed the cycle deadline, modulo 2^32
   * - 0x014
     - SATURATED (release 1.1)
     - read-only
     - 0
     - jets whose calibrated pT was clipped to 0xFFFF, modulo 2^32. In the base revision and release 1.0 this offset is not mapped and gets ERROR.
   * - 0x100 + 4k, k = 0 to 15
     - RESPk (final)
     - read-write
     - 0x400
     - bits 11:0 FACTOR: the response factor of eta bin k, unsigned with ten fraction bits (0x400 is unity). Bits 31:12 read 0 and ignore writes. In the base revision these offsets are not mapped and get ERROR.
   * - 0x400 to 0x7FC
     - TABLE
     - read-write
     - not reset
     - entry ``(offset - 0x400) / 4``: bits 15:0 beam code, 31:16 pair scale

Writes to read-only registers are ignored and get OKAY. Table entries are not reset by either reset. A table read returns the entry as last written.

At the ports, a read of EVENTS, DROPPED or OVERRUN that ends OKAY returns its count since the last core reset, modulo 2^32, where

- every event whose last jet was presented on the jet stream before the read's address phase started is included, with the beats dropped from it in DROPPED and, if it passed the deadline, in OVERRUN,
- no event whose last candidate beat is accepted after the read's data phase has ended is counted in EVENTS or OVERRUN, and no beat accepted after then is counted in DROPPED,
- any other event or dropped beat may or may not be included.

These bounds apply to a read that the bridge takes.

Response factors (final)
------------------------

The response factors can be written and read at any time, with the engine enabled and running. An OKAY write is performed in one core cycle, after its request has crossed from ``hclk``, and a read returns the value at the core cycle that performs it, so a read that follows a write to the same register returns the written bits 11:0.

A jet takes the factor of its eta bin in the cycle that it enters the multiplier, two cycles ahead of the jet FIFO. A write that meets jets in flight on the same bin resolves as follows:

- a jet that entered the multiplier before the core cycle that performs the write, and every jet already presented on the jet stream when the write's address phase starts, is scaled by the old factor,
- a jet that enters the multiplier in or after the cycle that follows the write, and every jet of an event whose last candidate beat is accepted after the write's data phase has ended with OKAY, is scaled by the new factor,
- any other jet is scaled by the old factor or the new one, each jet by one whole value, and the jets of one event may differ.

Jets enter the multiplier in the order in which they leave on the jet stream, so within one bin the factors seen on the stream follow the order of the writes. Once a jet of a bin leaves scaled by a written value, no later jet of that bin leaves scaled by a value written before it.

To have every jet of an event scaled alike, software clears CTRL.ENABLE, waits for STATUS.IDLE to read 1, writes the factors and sets CTRL.ENABLE again. IDLE alone is not enough with the engine enabled, because an event can arrive in the next cycle.

.. list-table:: Factors and resets
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - Every factor returns to 0x400. A factor write whose last data-phase cycle has begun when the core-reset flag sets ends OKAY, and one in flight before that ends with ERROR. Either may or may not take effect, so that factor then holds 0x400 or the written value. A write that starts while the flag is set gets ERROR without crossing and has no effect. The first access after the core reset has released gets ERROR until the core's ready indication has crossed, and then OKAY with the values above.
   * - ``hresetn`` alone
     - The factors keep their values, and jets keep being scaled by them. A factor write in flight when ``hresetn`` asserts takes effect as issued or not at all, as given under AHB-Lite slave, so that factor holds its old value or the written value. In releases 1.0 and 1.1 it can also hold the value on ``hwdata`` at the first rising edge of ``hclk`` after the fall. The first access after the fabric reset has released waits, with ``hreadyout`` low, until the previous handshake has returned to idle, and is then performed as usual.

Saturation count (release 1.1)
------------------------------

SATURATED counts the jets whose rounded product exceeds 0xFFFF, as defined in the specification (Charoite-JPS specification, Clustering, Saturation count). A jet whose rounded product is exactly 0xFFFF leaves with the same pT as a clipped jet but is not counted, so the count cannot be derived from the jet beats. The reference model gives the clip flag of every jet of its cases under each factor set of the case (Reference model, Use).

A read of SATURATED is performed in one core cycle after its request has crossed from ``hclk`` and returns the count in that cycle, so a read performed in the cycle that ends with an increment returns the value before it. A clipped jet is counted no later than the rising edge of ``clk`` at which ``m_jet_tvalid`` first presents it. At the ports, a read that ends OKAY returns the number of clipped jets since the last core reset, modulo 2^32, where

- every clipped jet presented on the jet stream (``m_jet_tvalid`` high with that jet) before the read's address phase starts is included,
- no jet of an event whose last candidate beat is accepted after the read's data phase has ended is included,
- any other clipped jet may or may not be included.

These bounds apply to a read that the bridge takes. A transfer sampled before the bridge takes its first address phase after ``hresetn`` is not a read of SATURATED, whatever ``hrdata`` shows.

A jet that meets a write to the factor of its bin can be scaled by either value, as given under Response factors, and it is counted when the value that scaled it clips it. Where the two values give different beats, the beat shows which value was taken. Where they give the same beat but only one of them clips the jet, the ports cannot show which value was taken, and the jet may or may not be counted, even after it has been presented. For example, a jet of bin 8 with ``s`` = 0xFFFF leaves as 0xFFFF under both 0x400 (rounded product 0xFFFF, not clipped) and 0x401 (65,599, clipped). A read after such a jet can therefore return either of two values for it. The reference model has no timing, so it cannot say which value such a jet took. It gives the jet's flag under each factor set, and a testbench counts the jet in the lower bound only when both flags are set and in the upper bound when either is.

A sorter that holds ``m_jet_tready`` low does not delay the count, because a jet is counted one edge after its write into the jet FIFO whether or not it can be presented.

.. list-table:: SATURATED and resets
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - SATURATED returns to 0. Jets in the subtraction and multiplier stages are abandoned and not counted. A read whose last data-phase cycle has begun when the core-reset flag sets ends OKAY with the count from before the reset, because ``hrdata`` is held on ``hclk`` and the core reset does not reach it. A read in flight before that ends with ERROR. A read of 0x014 whose address phase is sampled at the first rising edge of ``hclk`` after ``rst_n`` rises gets ERROR without crossing, and so does every access until the core's ready indication has crossed. Once it has crossed, a read of 0x014 is performed with four to six wait states, ends OKAY and returns 0 unless a clipped jet of an event accepted after the reset has been counted. It never returns the data of an access cut by the reset.
   * - ``hresetn`` alone
     - SATURATED keeps its value and keeps counting. A read of 0x014 sampled while ``hresetn`` is low, or before the bridge takes its first address phase (at the first or second rising edge of ``hclk`` after the pin rises), is not taken, and ends in one cycle with OKAY and ``hrdata`` zero. A read whose address phase is sampled at the third rising edge, the first that the bridge takes, waits with ``hreadyout`` low until the previous handshake has returned to idle, and is then performed as usual. It ends OKAY with a count within the bounds above.
