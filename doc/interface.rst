Hessonite-CE interface
======================

This document gives what is seen at the ports and registers of the two
levels, ``ce_top`` and ``ce_slice``, fully enough to verify the design from
them. Times are in cycles of the clock that the port belongs to. All buses are
little endian, bit 0 is the least significant bit, and addresses are byte
addresses of 40 bits.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
     - Clocks
   * - ``clk``
     - 0.740 ns
     - ``func``
     - the core: descriptors, completions, tiles, AXI
   * - ``ring_clk``
     - 5.0 ns
     - ``func``
     - the register ring
   * - ``scan_clk``
     - 10.0 ns
     - ``scan_shift``
     - every flip-flop while ``test_mode`` is 1 (top port only)

``clk`` and ``ring_clk`` are asynchronous to each other. ``rst_n`` resets the
core domain and ``ring_rst_n`` the ring domain. Both are active low and
asynchronous at the top's ports. The top synchronizes each one in its own
domain and distributes it to the slices as a synchronous reset, so the
slices' ``rst_n`` and ``ring_rst_n`` pins are synchronous to ``clk`` and
``ring_clk``.

You may stop ``clk`` only while ``STATUS`` bits 1 and 2 are 0, and you send
no descriptor and no ring write while it is stopped. Ring reads are then
answered from the copies.

.. list-table:: Reset lengths at the top's ports
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 32 ``clk`` cycles
     - the core side of every unit, outstanding AXI state, the core copies of
       ``ENABLE`` and ``TABLE_BASE``, the core side of every crossing
   * - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
     - the ring side of every node and every ring register, except the
       crossing data registers

Either reset may be asserted alone, at any time, and for any length above
its minimum. The two may also overlap in any way.

Core reset alone
~~~~~~~~~~~~~~~~

All tiles, descriptors and completions in flight are dropped, and the AXI
managers forget every outstanding transaction. The L2 slices share the core
reset, so their outstanding transactions end too. The reset reaches the top's
units through a two-stage synchronizer, in the third ``clk`` cycle after
``rst_n`` falls. A descriptor or completion that moves in the first two cycles
is dropped with the rest. Slice N enters the reset N + 1 cycles after the
top's units, in the (N + 4)th ``clk`` cycle after ``rst_n`` falls, and leaves
it N + 1 cycles after them. Its AXI VALIDs are low from the (N + 5)th cycle.
``desc_ready`` and ``cpl_valid`` are low from the third cycle of the reset
until the core copies of ``ENABLE`` and ``TABLE_BASE`` have been loaded again
from the ring side, which takes at most 64 ``clk`` cycles after ``rst_n``
rises plus 8 ``ring_clk`` cycles. If a write to ``ENABLE`` or ``TABLE_BASE``
is passing the top node then, the load waits for its byte 7, and the bound
counts from that byte. When ``ring_rst_n`` rises later than ``rst_n``, the
bound counts from 24 ``ring_clk`` cycles after ``ring_rst_n`` rises. Every
slice gate is open during the reset. Ring traffic goes on, and a write to a
core register during the reset is answered as not taken (status 2).

Ring reset alone
~~~~~~~~~~~~~~~~

Every ring register returns to its reset value and every frame on the ring is
lost. The core copies of ``ENABLE`` and ``TABLE_BASE`` keep their values,
descriptors and tiles go on, and each descriptor finishes with the copies that
it took when it was taken. A crossing that the reset interrupts either completes with
the data of the write that started it or does not happen. The data held for a
crossing is not cleared by the ring reset, so the core never captures a
changing value. Every slice gate is held open during a ring reset, so the core
side of an interrupted handshake returns to idle. ``ring_in_ready`` is low from
the third ``ring_clk`` cycle of the reset, when the synchronized reset reaches
the ring, until every node is out of reset and past its
synchronizer delay, at most 24 ``ring_clk`` cycles after ``ring_rst_n`` rises.

Top ports
---------

.. list-table:: ``ce_top``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock
   * - ``scan_clk``
     - in
     - 1
     - 
     - shift clock, selected by ``test_mode``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at the root of the core and ring trees
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - scan chain outputs
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - descriptor ready
   * - ``desc_data``
     - in
     - 128
     - ``clk``
     - descriptor, see Descriptor
   * - ``cpl_valid``
     - out
     - 1
     - ``clk``
     - completion valid
   * - ``cpl_ready``
     - in
     - 1
     - ``clk``
     - completion ready
   * - ``cpl_data``
     - out
     - 32
     - ``clk``
     - completion, see Completion
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid, taken only while ``ring_in_ready`` is 1
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - the ring can take bytes
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte
   * - ``axiN_*``
     - 
     - 
     - ``clk``
     - the AXI manager of slice N (0 to 5), the slice's ``axi_*`` ports
       renamed

Slice ports
-----------

.. list-table:: ``ce_slice``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - core clock, gated in the spine
   * - ``ring_clk``
     - in
     - 1
     - north
     - ring clock
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, synchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, synchronous to ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - north
     - shift enable, also the test enable of the slice's clock gates
   * - ``scan_in``
     - in
     - 16
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - north
     - scan chain outputs
   * - ``tcmd_valid``
     - in
     - 1
     - north
     - tile command valid
   * - ``tcmd_ready``
     - out
     - 1
     - north
     - tile command ready
   * - ``tcmd_data``
     - in
     - 133
     - north
     - tile command, see Tile command
   * - ``tdone_valid``
     - out
     - 1
     - north
     - tile done valid
   * - ``tdone_ready``
     - in
     - 1
     - north
     - tile done ready
   * - ``tdone_data``
     - out
     - 15
     - north
     - tile done report, see Tile done
   * - ``slice_busy``
     - out
     - 1
     - north
     - a tile is queued or in flight, or a crossing to the ring is pending
   * - ``ring_wake``
     - out
     - 1
     - north
     - a crossing from the ring to the core is pending
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - north
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - north
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - north
     - ring byte
   * - ``axi_*``
     - 
     - 
     - south
     - AXI4 manager, see AXI

AXI
---

Each slice has one AXI4 manager with 40-bit addresses, 512-bit data and 4-bit
IDs. ``AxBURST`` is absent, and every burst is INCR. Data bursts use ID 0 and
table accesses ID 1.

.. list-table:: AXI ports of ``ce_slice``
   :header-rows: 1

   * - Channel
     - Ports
   * - write address
     - ``axi_awvalid``, ``axi_awready``, ``axi_awid[3:0]``, ``axi_awaddr[39:0]``,
       ``axi_awlen[7:0]``, ``axi_awsize[2:0]``
   * - write data
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[511:0]``, ``axi_wstrb[63:0]``,
       ``axi_wlast``
   * - write response
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid[3:0]``, ``axi_bresp[1:0]``
   * - read address
     - ``axi_arvalid``, ``axi_arready``, ``axi_arid[3:0]``, ``axi_araddr[39:0]``,
       ``axi_arlen[7:0]``, ``axi_arsize[2:0]``
   * - read data
     - ``axi_rvalid``, ``axi_rready``, ``axi_rid[3:0]``, ``axi_rdata[511:0]``,
       ``axi_rresp[1:0]``, ``axi_rlast``

.. list-table:: Transactions
   :header-rows: 1

   * - Transaction
     - ID
     - Address
     - Length
     - Size
   * - compress data read
     - 0
     - source tile
     - 64 beats
     - 64 bytes
   * - compress data write
     - 0
     - destination tile
     - packed beats, none for an all-zero tile
     - 64 bytes, bytes past the packed length have their strobes low
   * - compress table write
     - 1
     - ``TABLE_BASE + 16*T``
     - 1 beat
     - 16 bytes, on the strobes of bytes ``16*k`` to ``16*k+15`` where
       k is bits 5:4 of the address
   * - table read on a miss
     - 1
     - ``TABLE_BASE + 16*T``
     - 1 beat
     - 16 bytes
   * - expand data read
     - 0
     - source tile
     - packed beats, none for an all-zero tile
     - 64 bytes
   * - expand data write
     - 0
     - destination tile
     - 64 beats
     - 64 bytes, every strobe high

A slice issues its data reads in tile order. Its compress drains go out in
tile order and its expand writes in tile order, but a compress drain and an
expand write burst may go out in either order.

A response of SLVERR or DECERR on any beat of a read marks the tile with
status 2, and on a write response with status 3. The tile completes every
beat of the bursts that it has issued. An expand tile whose table read fails
issues no data burst. The data written by a tile that failed a read is
undefined.

The slice holds read data back with ``axi_rready`` for an expand tile, whose
read data is accepted no faster than its lines can go out as write data. It
holds back a compress tile's read data only while the tile buffer that the
tile needs is still draining, which happens when ``axi_wready`` has held back
write data or when tiles of 64 packed beats need 65 write cycles, and while an
expand tile of the same slice is writing, because write data goes to a
running expand tile ahead of a compress tile's drain.

South pin order
~~~~~~~~~~~~~~~

The L2 slice's pins face the slice's south edge in this order, from west to
east. Byte lane k is ``axi_wdata[8k+7:8k]``, ``axi_wstrb[k]`` and
``axi_rdata[8k+7:8k]``, with its bits from the least significant.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins, west to east
   * - lanes 0 to 31
     - byte lanes in ascending order
   * - control
     - ``axi_aw*``, ``axi_w`` valid, ready and last, ``axi_b*``, ``axi_ar*``,
       ``axi_r`` valid, ready, last, ID and response, each in the order of the
       AXI table above
   * - lanes 32 to 63
     - byte lanes in ascending order

Descriptor
----------

A descriptor is taken in each cycle in which ``desc_valid`` and ``desc_ready``
are both 1.

.. list-table:: ``desc_data``
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - opcode
     - 0 compress, 1 expand, 2 and 3 rejected
   * - 2
     - fence
     - 1 makes no memory access until every earlier descriptor has had the
       last write response of its tiles
   * - 3
     - invalidate
     - 1 empties the size-table cache of every slice first
   * - 7:4
     - reserved
     - must be 0
   * - 15:8
     - tag
     - returned in the completion
   * - 28:16
     - tile count N
     - 1 to 4096
   * - 31:29
     - reserved
     - must be 0
   * - 59:32
     - source tile index S
     - address bits 39:12 of the first source tile
   * - 63:60
     - reserved
     - must be 0
   * - 91:64
     - destination tile index D
     - address bits 39:12 of the first destination tile
   * - 127:92
     - reserved
     - must be 0

Tile i of the descriptor (0 to N-1) reads tile S+i and writes tile D+i. Its
compressed-side index T is D+i for compress and S+i for expand. T selects the
slice, T mod 6, and the local index, T div 6, which indexes the slice's
size-table cache.

A descriptor is rejected, with no memory access and a completion of status 5,
when its opcode is 2 or 3, a reserved bit is 1, N is 0 or above 4096, or S+N
or D+N is above 2^28. It is rejected with status 4 when its source and
destination ranges overlap, that is when S < D+N and D < S+N, except for a
compress with S = D, which compresses each tile in place. A descriptor with a
format error is rejected with status 5 even when its ranges overlap. The
invalidate bit of a rejected descriptor has no effect.

Completion
----------

Each descriptor returns exactly one completion, in descriptor order, after
the last write response of its tiles. A completion is held in ``cpl_data``
while ``cpl_valid`` is 1 and ``cpl_ready`` is 0.

.. list-table:: ``cpl_data``
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 7:0
     - tag
     - the descriptor's tag
   * - 11:8
     - status
     - the largest status of its tiles, or the descriptor's own rejection
   * - 30:12
     - packed beats
     - the sum over its tiles of the tiles' packed beats
   * - 31
     - opcode bit 0
     - 0 compress, 1 expand

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done
   * - 1
     - an expand tile's entry holds a code from 9 to 15; the tile made no
       memory access
   * - 2
     - a read response was SLVERR or DECERR
   * - 3
     - a write response was SLVERR or DECERR
   * - 4
     - source and destination ranges overlap; no memory access
   * - 5
     - descriptor format error; no memory access

A tile with both a read error and a write error reports status 3.

A tile's packed beats are ceil(L/64) for a packed length of L bytes, the
write burst of a compress tile or the read burst of an expand tile. A tile
whose status is not 0 counts 0 beats.

Tile command
------------

The top sends each slice its tiles in descriptor order. A command is taken in
each cycle in which ``tcmd_valid`` and ``tcmd_ready`` are both 1.

.. list-table:: ``tcmd_data``
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 1:0
     - kind
     - 0 compress, 1 expand, 2 invalidate, 3 never sent
   * - 6:2
     - slot
     - the descriptor's entry in the completion table, returned in Tile done
   * - 14:7
     - encoding mask
     - the descriptor's copy of ``ENABLE``
   * - 42:15
     - source tile index
     - address bits 39:12
   * - 70:43
     - destination tile index
     - address bits 39:12
   * - 96:71
     - local index
     - T div 6
   * - 132:97
     - table address
     - bits 39:4 of ``TABLE_BASE + 16*T``

An invalidate command carries only its kind. The slice applies it after
every earlier command has finished, and before any later command looks up an
entry, and it returns no tile done. The top sends an invalidate to every
slice ahead of the first tile of a descriptor with the invalidate bit.

Tile done
---------

.. list-table:: ``tdone_data``
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 4:0
     - slot
     - from the tile command
   * - 7:5
     - status
     - 0, 1, 2 or 3, as in the completion
   * - 14:8
     - packed beats
     - 0 to 64

A slice reports its tiles in the order it received them, each after the
tile's last write response.

Register ring
-------------

The ring carries 8-byte frames on ``ring_clk``. It runs from ``ring_in``
through the top's node, then through slices 0 to 5, and back along the spine
to ``ring_out``. Every node delays every byte by the same number of cycles,
so a frame leaves ``ring_out`` with its gaps as it entered, a constant 15
cycles or fewer later. The ring has no flow control once a byte has been
taken. The front end sends whole frames, and may leave idle cycles between
bytes. After a ring reset the first byte taken is byte 0 of a frame.

.. list-table:: Frame
   :header-rows: 1

   * - Byte
     - Field
     - Values
   * - 0
     - hops
     - the number of nodes to pass before the addressed one: 0 the top, 1
       to 6 slices 0 to 5
   * - 1
     - register
     - the register's address in the node
   * - 2
     - command
     - bits 1:0 kind, bits 3:2 status, bits 7:4 zero
   * - 3 to 7
     - data
     - 40 bits, least significant byte first

.. list-table:: Command byte
   :header-rows: 1

   * - Field
     - Value
     - Meaning
   * - kind
     - 0
     - write request
   * - kind
     - 1
     - read request
   * - kind
     - 2
     - write response
   * - kind
     - 3
     - read response
   * - status
     - 0
     - request, not answered
   * - status
     - 1
     - done
   * - status
     - 2
     - not taken: the core logic behind the register is in reset, or an
       earlier write to the node is still crossing to the core
   * - status
     - 3
     - no such register, or a write to a read-only register

The front end sends requests only: kind 0 or 1, status 0, bits 7:4 zero.

A node takes a frame whose hops byte is 0. It forwards the frame with hops
255, changes the command to the response with its status, and on a read
replaces the data bytes with the register's value. A read takes the register's
value when its command byte passes the node. A frame with hops 255 is
forwarded unchanged, and any other frame is forwarded with hops decreased by
one. A frame that reaches ``ring_out`` with a request kind was not taken by
any node. A write takes effect after byte 7 has passed the node, and only when
its status is 1. Data bits that a register does not hold are ignored on a
write and read as 0. A read answered with status 3 returns zero data.

Core registers are read from their ring-side copy, which follows the core
value within 16 ``ring_clk`` cycles while the core clock runs. During a core
reset the copies keep their last values, and they take the cleared values
within 16 ``ring_clk`` cycles after ``rst_n`` rises. A write to a core
register crosses to the core by a handshake, and ``ring_wake`` keeps the
slice's clock gate open until it is done. A write's crossing completes within
16 ``ring_clk`` cycles after its byte 7 while the core is out of reset and
``clk`` runs. A second write to the same node while a crossing is pending is
answered with status 2 and has no effect.

Top registers (hops 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0
     - ``ENABLE``
     - read, write
     - 7:0
     - 0xFF
     - bit k allows code k; code 8 is always allowed
   * - 1
     - ``TABLE_BASE``
     - read, write
     - 39:4
     - 0
     - base address of the size table in memory; bits 3:0 are 0
   * - 2
     - ``STATUS``
     - read
     - 2:0
     - 
     - bit 0 the core is in reset or its copies are not loaded, bit 1 a
       descriptor is in flight, bit 2 a crossing to the core is pending
   * - 3
     - ``DESC_DONE``
     - read
     - 31:0
     - 0
     - completions returned since the last core reset, wrapping

Each descriptor takes the core copies of ``ENABLE`` and ``TABLE_BASE`` in the
cycle after it is taken, and all its tiles use that copy. A write to ``ENABLE`` or
``TABLE_BASE`` therefore applies to the descriptors taken after its crossing
has completed. The front end sets the invalidate bit on the first descriptor
that is not rejected after a change of ``TABLE_BASE``. A write to ``ENABLE``
or ``TABLE_BASE`` is answered with status 2 while ``STATUS`` bit 0 is 1.

Slice registers (hops 1 to 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0
     - ``ERR_STATUS``
     - read, write 1 to clear
     - 2:0
     - 0
     - sticky: bit 0 illegal code, bit 1 read error, bit 2 write error
   * - 1
     - ``TILES_COMPRESSED``
     - read
     - 31:0
     - 0
     - compress tiles finished since the last core reset, whatever their
       status, wrapping
   * - 2
     - ``TILES_EXPANDED``
     - read
     - 31:0
     - 0
     - expand tiles finished since the last core reset, whatever their
       status, wrapping

The counters and ``ERR_STATUS`` are core registers, cleared by the core reset.

Data formats
------------

A tile is 32 lines of 128 bytes, 4 KB aligned. A line is encoded with the
lowest code that fits and that the descriptor's ``ENABLE`` copy allows. Code 8
is always allowed.

.. list-table:: Encodings
   :header-rows: 1

   * - Code
     - Encoding
     - Bytes
     - Fits when
   * - 0
     - zero line
     - 0
     - every byte is zero
   * - 1
     - repeated value
     - 8
     - all sixteen 8-byte words are equal
   * - 2
     - base 8, 1-byte deltas
     - 24
     - every 8-byte word minus the smallest is below 2^8
   * - 3
     - base 4, 1-byte deltas
     - 36
     - every 4-byte word minus the smallest is below 2^8
   * - 4
     - base 8, 2-byte deltas
     - 40
     - every 8-byte word minus the smallest is below 2^16
   * - 5
     - base 2, 1-byte deltas
     - 66
     - every 2-byte word minus the smallest is below 2^8
   * - 6
     - base 4, 2-byte deltas
     - 68
     - every 4-byte word minus the smallest is below 2^16
   * - 7
     - base 8, 4-byte deltas
     - 72
     - every 8-byte word minus the smallest is below 2^32
   * - 8
     - uncompressed
     - 128
     - always

Words and their minimum are unsigned. An encoded line is the base (the
smallest word, in its word size) followed by one delta per word in word
order, each the word minus the base in the delta size. Code 1 stores the
repeated 8-byte word, and code 8 the line as it is.

Line i of a packed tile starts at the sum of the sizes of lines 0 to i-1,
counted from byte 0 of the destination tile. The packed length L is at most
4096 bytes, and it is written as one burst of ceil(L/64) beats.

The size table in memory holds 16 bytes per tile at ``TABLE_BASE + 16*T``,
with line i's code in bits 4i+3 to 4i. Codes 9 to 15 are illegal. An expand
tile whose entry holds one makes no memory access and ends with status 1.

Throughput
----------

Each slice moves one line per two ``clk`` cycles in each direction, so the
engine moves 6 x 64 bytes x 1.35 GHz = 518.4 GB/s each way. This holds for a
run of tiles of one kind that pack to 63 beats or fewer, with read latency and
write-response latency each up to 100 cycles, and ``axi_wready`` and
``axi_rvalid`` not held back otherwise. A compress tile needs its packed beats
and one table beat, so a tile that packs to 64 beats needs 65 write cycles, and
a run of such tiles moves 64/65 of full rate (510 GB/s). The change from a
compress run to an expand run in one slice costs one tile drain.

Expand latency
--------------

For an expand line j whose code is not 0, r(j) is the cycle in which the read
beat that holds the line's last byte is taken on ``axi_r``, and w(j) the first
cycle in which ``axi_wvalid`` is 1 with the line's first beat. With
``axi_awready`` and ``axi_wready`` held at 1, every line meets

    w(j) <= max(r(j) + 6, w(j-1) + 2)

where w(j-1) is the previous line's first write cycle in the same tile, or
minus infinity for line 0. Several lines that end in one read beat are
therefore written one per two cycles after the first. A zero line has no read
beat and meets w(j) <= w(j-1) + 2. A tile whose lines are all zero reads
nothing and writes its 64 beats of zeros.

Where requests meet
-------------------

The rows on the size-table cache give the outcome of the ECO'd release first
and that of the frozen release after it. The frozen release is the design of
the first sign-off, and the ECO'd release adds the size-table bypass of
*Hessonite-CE ECO plan*. A cache write is a compress tile's allocation or the
fill of a miss. It meets the look-up of an expand tile when the size table
takes it in the look-up's cycle or in the cycle before, and at most one write
can meet a look-up. In both releases such a write reaches the cache at the end
of the second cycle after the look-up, and a write taken in the cycle before
the look-up waits one cycle for the look-up's read. A write taken earlier is
seen by the look-up and a write taken later is not, in both releases. The
entry is bits 7:0 of the local index T div 6, the sector bits 7:3 and the tag
bits 25:8. *Hessonite-CE ECO plan*, section Verification, gives the port
timing that makes a look-up and a write meet.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - look-up of tile T and the allocation of a compress of T
     - cannot meet in either release, because the look-up of T waits until
       the compress of T has finished, as the row on a compress of T and an
       expand of T states, and the allocation is written by then
   * - the allocation of a compress tile and waiting miss fills
     - the allocation is written first. The size table takes it at the
       latest in the fourth cycle after the tile's done report, and the
       fills follow in their order.
   * - look-up of tile T and the fill of an earlier miss of T
     - ECO'd: hit with the codes of the fill, and no second table read.
       Frozen: miss, a second table read of T, and its fill writes the same
       codes again.
   * - look-up of tile T and a write of another tile with the same entry,
       such as T + 1536
     - ECO'd: miss and a table read of T, because the write takes the entry.
       Frozen: the entry as it was decides, so T hits with its own codes if
       it was cached.
   * - look-up of tile T and a write to another entry of T's sector with
       another tag
     - ECO'd: miss and a table read of T, because the new tag clears the
       sector's other valid bits. Frozen: the entry as it was decides.
   * - look-up of tile T and a write to another entry with T's tag, or to
       another sector
     - both: the entry as it was decides, since the write does not change it
   * - look-up in the cycle of an invalidate
     - both: miss. No cache write is offered or pending in the cycle of an
       invalidate.
   * - look-up in the first cycles after a core reset
     - both: miss. The reset clears every valid bit and any pending cache
       write, and no cache write reaches the banks in the first two cycles
       after it.
   * - the fill of a table read that returned SLVERR or DECERR
     - never written to the cache, in both releases. The tile ends with the
       read-error status, and a later look-up of T misses and reads the
       table again.
   * - a write to one of the two size-table banks alone
     - cannot happen: every write carries the whole 128-bit entry to both
       banks
   * - compress of tile T, then expand of T in the same slice
     - the expand looks up T only after the compress has written the cache
       and reads its data only after the compress's last write response, so
       it expands what the compress wrote
   * - a table write and a miss read
     - the miss read of a tile follows the response of that tile's table
       write, as the row on a compress of T and an expand of T gives.
       Against table writes of other tiles the order is free.
   * - the invalidate bit
     - applied in every slice after the slice's earlier commands have
       finished, before any later tile looks up an entry
   * - codes looked up for an expand tile
     - captured with the tile at the look-up, so a later fill or compress of
       another tile in the same entry cannot change them
   * - a descriptor, a tile command, a tile done or a ring access that meets
       a closed clock gate
     - cannot happen: the gate opens for a pending command, a waiting tile
       done or a pending crossing, and a ready output of a gated block is 0
       while its gate is closed
   * - two descriptors whose tiles touch the same memory
     - unordered unless the later one has the fence bit
   * - expand with overlapping source and destination
     - rejected with status 4, see Descriptor
