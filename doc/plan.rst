Hessonite-CE plan
=================

Hessonite-CE is one of the two base-delta compressing copy engines of the GPU
memory subsystem. It is built in ASAP7 and runs at 1.35 GHz (a period of
0.740 ns) at the slow corner. The copy-engine front end sends it 128-bit
descriptors, and the engine splits each descriptor into 4 KB tiles and hands
every tile to one of six identical slices. A compress tile reads 32
uncompressed lines of 128 bytes, encodes each line with the lowest code that
fits, packs the encoded lines from byte 0 of the destination tile and writes
the tile's 32 codes to the size table in memory. An expand tile (a fill) looks
up the tile's codes, reads the packed lines and writes the 32 rebuilt lines.
Each slice moves one line every two cycles in each direction, so the engine
moves 518.4 GB/s each way.

Everything that you can see at the ports and registers, including the
descriptor, completion, ring and data formats, is given in *Hessonite-CE
interface*. This document says how the engine produces it. The reference model
(``model/ce_model.py``) is the executable form of the formats and of the
descriptor rules, and the testbench checks the design against it.

Figures that have not been measured on a layout are estimates of the plan.
They are marked as such.

Levels and units
----------------

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Kind
     - Cells (estimate)
   * - top
     - ``ce_top``
     - 1
     - flat, with six hardened slices
     - 35,000 of its own
   * - slice
     - ``ce_slice``
     - ``u_slice0`` to ``u_slice5``, one row, all R0
     - hardened partition
     - 45,000 each at ``LANES = 16``

The sizing parameter ``LANES`` is the number of 32-bit compare lanes per
slice. A slice takes 32/``LANES`` cycles per line, so only 16 (the plan) and 8
divide a line evenly. It is set once, at the first synthesis, to the value
that comes nearest 45,000 cells. Every figure below assumes 16.

.. list-table:: Slice units
   :header-rows: 1

   * - Unit
     - Function
   * - ``slice_axi``
     - AXI4 manager. One read burst and one write burst per data tile, one
       single-beat table write per compress tile and single-beat table reads
       on misses. Table accesses have outstanding slots of their own, and a
       table write goes out in a write-data cycle that no data burst needs.
   * - ``tile_ctrl``
     - Queues at least four tile commands and keeps up to six tiles in
       flight, in order. Looks up the entries of queued expand tiles ahead
       and captures each tile's 128 code bits and size sum. Orders an expand
       behind an earlier compress of the same tile. Gives write data to a
       running expand before a compress drain. Reports each tile after its
       last write response.
   * - ``line_buffer``
     - Holds each line from its arrival until the packer has gathered it,
       about eight cycles, which is about four lines of 1024 bits.
   * - ``min_search``
     - Finds the smallest 8-, 4- and 2-byte word of each beat, then of the
       line. About two tree levels per stage.
   * - ``delta_fit``
     - Tests one beat per cycle on 16 lanes for every encoding at once and
       reduces the flags per line.
   * - ``encode_select``
     - Select and place in one cycle: the priority of the fitting codes
       under the mask, the chosen size and the running tile-offset add.
   * - ``line_packer``
     - Gathers the chosen bytes, rotates them by the offset modulo 64 into
       512-bit staging words and writes each full word to the tile buffer.
   * - ``tile_buffer``
     - Wrapper of four ``fakeram7_64x256``. Tiles A and B are 64 words of
       512 bits each, built from two macros side by side (bits 0 to 255 and
       256 to 511). One assembles while the other drains.
   * - ``size_table``
     - Wrapper of two ``fakeram_256x64``, the sector tags and the valid bits
       of the size-table cache.
   * - ``fill_expander``
     - Aligns the packed stream, selects base and deltas, adds the base and
       forms the write data. Writes a zero line from its code alone.
   * - ``slice_ring``
     - Ring node with ``ERR_STATUS`` and the tile counters, and the crossing
       of ring writes to the core. Raises ``ring_wake`` while a crossing is
       pending.

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Function
   * - ``desc_queue``
     - Descriptor FIFO and decode at the spine's west end. Checks the
       rejection rules, holds a fenced descriptor until every earlier one has
       completed, and gives each descriptor its copy of ``ENABLE`` and
       ``TABLE_BASE``.
   * - ``tile_dispatch``
     - Splits a descriptor into tiles. The compressed-side index T picks the
       slice (T mod 6) and the local index (T div 6). The division is done
       once at decode, and the six address generators in the spine above
       their slices then count up. Sends the invalidate command to every
       slice ahead of a descriptor with the invalidate bit.
   * - ``cpl_order``
     - Table of up to 32 descriptors in flight. Counts the tile-done reports,
       keeps the largest status and the beat sum, and returns completions in
       descriptor order.
   * - ``top_ring``
     - Ring node with ``ENABLE``, ``TABLE_BASE``, ``STATUS`` and
       ``DESC_DONE``, the crossing that loads the core copies, and
       ``ring_in_ready``.
   * - ``spine_clock``
     - The two root clock muxes, the ungated core trunk, a slice gate and a
       spine segment gate at each tap, the reset synchronizers and the reset
       pipeline to the slices.

SRAMs, clock gates, clock muxes and synchronizers stand behind wrappers, one
module per file.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
     - Source
   * - ``clk``
     - ``clk``
     - 0.740 ns
     - ``func``
     - GPU core clock
   * - ``ring_clk``
     - ``ring_clk``
     - 5.0 ns
     - ``func``
     - GPU configuration fabric, asynchronous to ``clk``
   * - ``scan_clk``
     - ``scan_clk`` (top only)
     - 10.0 ns
     - ``scan_shift``
     - tester

Two root muxes sit at the west end of the spine, one for the core tree and
one for the ring tree. In ``scan_shift`` mode ``test_mode`` is 1 and both
muxes select ``scan_clk``, so every flip-flop of the engine shifts on it. The
slices have no mux of their own and see the shift clock on their ``clk`` and
``ring_clk`` pins.

After its mux the core clock runs as an ungated trunk along the spine, from
west to east. At the trunk's tap above each slice there are two clock gates.
The slice gate drives that slice's ``clk`` pin, and the spine segment gate
drives the spine logic above the slice (its address generator and its tile
command and tile done stages). The enable of each gate is registered beside
the gate on the trunk clock. The descriptor and completion port stages, the
gate enable registers and the reset pipeline are on ungated branches.

The gates are there for idle power. The engine is idle most of the time, and
the chip's idle budget counts it. With every slice gate and spine segment gate
closed, only the trunk, the port stages, the ring domain and leakage remain,
which is how standard-cell power at idle stays within 15% of full-load power.
The gates sit at the taps rather than at the root because of their enable
timing (review R1). With all gates at the root, a register under slice 5's
insertion delay of about 630 ps cannot reach the enable by its deadline, and
neither can ``desc_valid``. At the tap, at most one slice tree (about 270 ps,
an estimate of the plan) lies below any gate, and the enable register sits on
the trunk beside it.

A slice gate is open while any of these holds:

- the slice reports ``slice_busy`` or has a tile command pending,
- a tile done report waits at its port,
- the slice's core reset is asserted,
- the slice raises ``ring_wake``,
- a ring reset is asserted (review S3).

A spine segment gate is open while its address generator has work or its
slice gate is open. A ready output of a gated block is 0 while its gate is
closed, so no handshake ever completes against a stopped clock.

The trunk and the six slice trees are balanced so that the AXI port registers
of every slice see the clock at one arrival time per corner (review S1).
Every budget of a clock at the top's ports counts from the reference register
of the mode and corner, the top's own register nearest the mean arrival of
the top's own registers, and no SDC sets a clock latency. The chip team must
deliver the clock of the L2 slices and of the front end with that register's
arrival. *Hessonite-CE integration notes* tables the register per corner with
its pin, and the AXI port registers' arrival for information.

The ring clock tree is ungated. It is small, runs at 200 MHz, and the ring
must answer at idle.

Scan
~~~~

The engine has 16 scan chains. Chains 0 to 14 hold core-domain flip-flops
and chain 15 holds the ring domain, so no chain mixes the two. Chain i enters
at ``scan_in[i]``, runs through chain i of slices 0 to 5 from west to east,
and then back west through the top's own flip-flops of its domain to
``scan_out[i]``. The top's segment comes last because the scan ports stand
at the spine's west end: a chain that ended in slice 5 would need a wire back
across the whole top within one shift cycle, while the top's own flip-flops
lie along the spine and bring the chain home. A chain never ends on a
synchronizer's first stage.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the top's ports. Each is synchronized in its
own domain at the west end of the spine by two flip-flops, then carried by a
registered pipeline along the spine to the slices, where it is a synchronous
reset. The minimum lengths and what each reset clears are given in
*Hessonite-CE interface*, section Clocks and resets. They follow from the
paths that each reset must clear.

.. list-table:: Core reset path (estimate of the plan)
   :header-rows: 1

   * - Step
     - ``clk`` cycles
   * - port synchronizer
     - 2
   * - reset pipeline along the spine to slice 5
     - 4
   * - slice gate enable register and gate
     - 2
   * - reset fan-out pipeline inside the slice
     - 2
   * - core reset seen by every ring node (3 ``ring_clk`` cycles, 15 ns),
       after the port synchronizer
     - 21
   * - longest path, against the minimum of 32
     - 23

.. list-table:: Ring reset path (estimate of the plan)
   :header-rows: 1

   * - Step
     - ``ring_clk`` cycles
   * - port synchronizer and ring reset pipeline to slice 5
     - 4
   * - core capture of an interrupted crossing request
     - 1
   * - acknowledge returning to idle in the core
     - 1
   * - acknowledge synchronizer back to the ring side
     - 3
   * - total, against the minimum of 16
     - 9

A ring reset alone clears only the ring side. The data registers of every
crossing are excluded from it, so a crossing that the reset interrupts
either completes with the data of its write or does not happen, and the core
never captures a changing ``TABLE_BASE``. The slice gates are held open for
the whole ring reset, so the core side of an interrupted handshake can
return to idle (review S3).

A core reset alone drops every tile, descriptor and completion in flight. The
L2 slices share it, so their outstanding transactions end too. The slice gates
are open during it. ``desc_ready`` stays low after it until the core copies
of ``ENABLE`` and ``TABLE_BASE`` have been loaded again from the ring side
(review R4).

Data flow
---------

Compress tile
~~~~~~~~~~~~~

``desc_queue`` decodes the descriptor and gives it its copies of ``ENABLE``
and ``TABLE_BASE``. ``tile_dispatch`` sends the tile command for tile i to
slice (D+i) mod 6, with the local index (D+i) div 6 and the table address. In
the slice, ``tile_ctrl`` queues the command and ``slice_axi`` issues the
64-beat read burst of the source tile.

Read data is registered in the south band and climbs the central channel.
Each beat is written to ``line_buffer`` and goes through ``min_search`` and
``delta_fit``. After the line's second beat ``encode_select`` chooses the code,
its size and the line's offset in the tile. ``line_packer`` gathers the
chosen bytes from ``line_buffer``, rotates them to the offset and writes each
full 512-bit word into the assembling buffer of ``tile_buffer``.

When the tile is assembled, buffers A and B swap. The full one drains to
AXI write data as one burst of ceil(L/64) beats, with the strobes past L low,
while the next tile assembles in the other. A tile of 63 beats or fewer
leaves a spare write cycle in its 64, in which the table beat goes out on
ID 1. At the same time the codes are written into the size-table cache, which
allocates the entry. ``tile_ctrl`` reports the tile done after both write
responses.

Expand tile
~~~~~~~~~~~

``tile_dispatch`` sends the tile to slice (S+i) mod 6. While the command waits
in the queue, ``tile_ctrl`` looks up its entry. On a hit the 128 code bits and
the size sum are captured with the tile. On a miss a single-beat table read
goes out on its own slot, and the fill allocates the entry and gives the same
capture. The codes travel with the tile from then on, so a later fill or
compress of another tile in the same entry (T and T + 1536) cannot change them
(review S2). An entry with a code from 9 to 15 ends the tile with status 1
before any data access.

``slice_axi`` then reads ceil(L/64) beats of the packed tile, or none when
every line is a zero line. ``fill_expander`` aligns each line from the stream
by its running offset, selects the base and deltas for its code, adds the base
to every delta and forms two write beats. Write data carries one line per two
cycles, and ``axi_rready`` is held low for an expand tile whenever the lines
already read cannot go out yet, so the latency does not grow (review R9). The
tile done follows the last write response.

Pipeline
~~~~~~~~

.. list-table:: Compress pipeline from a line's second beat (estimate)
   :header-rows: 1

   * - Stage
     - Work
   * - C0
     - read data register in the south band, the line's first beat a cycle
       earlier
   * - C1
     - ``line_buffer`` write, ``min_search`` levels 1 and 2
   * - C2
     - ``min_search`` levels 3 and 4
   * - C3
     - ``min_search`` level 5 and the combine over the line's two beats
   * - C4
     - ``delta_fit`` of beat 0 (16 lanes), read back from ``line_buffer``
   * - C5
     - ``delta_fit`` of beat 1 and the flag reduction for the line
   * - C6
     - ``encode_select``: priority, size and offset add
   * - C7
     - ``line_packer`` byte gather
   * - C8
     - ``line_packer`` rotate and merge into the staging word
   * - C9
     - ``tile_buffer`` write

The line storage depth follows from this table. A line is written at C1 and
gathered at C7, so with a line every two cycles about four lines are held at
once (review R11). At 4 lines of 1024 bits, the storage is 4,096 flip-flops,
about 1,200 um2, and it is counted in the slice's cell area.

The select-and-place loop is the one path of the slice whose result feeds
itself. The 8 fit flags of a line are masked by ``ENABLE``, the priority
encoder picks the lowest code, a 9-entry table gives its size, and a 13-bit
add produces the next line's offset in the same cycle. That is about 16 gate
levels at SS, within the cycle. The next line's offset needs this line's
size, so the loop cannot be pipelined like the stages around it.

.. list-table:: Expand pipeline per line (estimate of the plan)
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - read data register, the cycle r(j) of the line's last byte
   * - E1
     - align the line into a 128-byte window by its offset
   * - E2
     - select base and deltas for its code
   * - E3
     - add the base to every delta
   * - E4
     - write data register, first beat of the line, at most r(j) + 6

The codes were captured before the tile started, so no size-table read lies in
this path. The measure that the expander must meet, w(j) <= max(r(j) + 6,
w(j-1) + 2), is defined in *Hessonite-CE interface*, section Expand latency.

Memories
--------

Size-table cache
~~~~~~~~~~~~~~~~

Each slice caches the size-table entries of its own tiles in two
``fakeram_256x64`` banks. Bank 0 holds the codes of lines 0 to 15 and bank 1
those of lines 16 to 31, so one cycle reads a whole 128-bit entry.

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - entries
     - 256, direct mapped by bits 7:0 of the local index
   * - sectors
     - 32 of 8 entries, one tag per sector (local index bits 25:8, 18 bits)
   * - valid bits
     - one per entry, 256 in flip-flops
   * - allocation
     - by every compress tile and by every miss fill
   * - write policy
     - write-through, the table beat goes to memory as the cache is written
   * - retag
     - an allocation with another tag in a sector clears the sector's other
       valid bits
   * - port conflict
     - single-port banks, a read has priority and a colliding write waits
       one cycle
   * - write order
     - one write port, which a waiting compress allocation takes ahead of
       waiting miss fills
   * - invalidate
     - clears every valid bit, after the slice's earlier commands and before
       any later look-up

In the frozen release a read that meets a write to the same entry returns the
entry as it was, and its old tag decides hit or miss. The ECO'd release, with
the bypass of section ECO, returns the entry as the write leaves it.
*Hessonite-CE interface*, section Where requests meet, gives the outcome of
each case in both releases. A fill from a table read that returned an error
is never written. The miss read of a tile follows the response of that
tile's table write, because the look-up waits until an earlier compress of
the tile has retired. Against table writes of other tiles the order is free.
The tags and valid bits are 832 flip-flops.

Tile buffer
~~~~~~~~~~~

The tile buffer holds the packed tile between the packer and AXI write data.
It holds two tiles, A and B, each 64 words of 512 bits (4 KB) in two
``fakeram7_64x256`` side by side. The packer writes one buffer while the
other is read out for the write burst, so each single-port macro is only
written or only read in any tile period. A buffer is free again after its last
write beat, so a compress tile waiting for its write response holds no
buffer. The macro outputs are registered at once.

Expand tiles do not use the tile buffer. Their lines go from the expander
straight to write data.

Floorplan
---------

Slice
~~~~~

The slice is a tall rectangle of 1:1.5, about 132 x 198 um, at 56%
utilization. It routes on M1 to M6, and its supply pins are M6 straps.

The six macros stand in two columns along the west and east edges. The west
column is mirrored (MY) and the east column is R0, so that the pin edges of
both face a central channel of about 60 um. From south to north each column
holds its half of tile A, its half of tile B and one size-table bank. The west
column holds bits 0 to 255 of both tiles and bank 0, and the east column bits
256 to 511 and bank 1. Each macro pin edge keeps a few microns clear for pin
escape and hold buffers.

The AXI port registers fill a band along the south edge, with write and read
data bits 0 to 255 under the west half and 256 to 511 under the east half, as
the south pin order gives. The compress pipeline climbs the channel from the
read data registers to the packer beside the tile-buffer pins. The expander
sits in the south of the channel, between read data and write data. Tile
control, the ring node and the north pins fill a band along the north edge,
next to the size-table banks, where the channel widens to about 99 um.

Top
~~~

The top is six slices in one row, all R0, with plain channels of at most
12 um between them. The spine runs along the slices' north edges and holds the
top logic. A band of AXI port buffers lies along the south edge, and the
``axiN_*`` ports sit under slice N in the slice's pin order. Every port except
AXI enters at the spine's west end. The top routes signals up to M7 and
carries power on M8 and M9, fed from supply points on M9 at a bump pitch of
at most 50 um per rail.

Derived sizes and margins
-------------------------

Macros and outline
~~~~~~~~~~~~~~~~~~

The macro sizes are taken from the LEF views in
``$FLOW_HOME/platforms/asap7/lef``.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Per slice
     - Area per slice (um2)
   * - ``fakeram7_64x256``
     - 33.250 x 46.800
     - 1,556.1
     - 4
     - 6,224.4
   * - ``fakeram_256x64``
     - 16.720 x 42.000
     - 702.2
     - 2
     - 1,404.5
   * - total
     -
     -
     - 6
     - 7,628.9

With about 7,000 um2 of cells after scan and repair (line storage included,
an estimate of the plan) and 7,629 um2 of macros, 56% utilization needs
14,629 / 0.56 = 26,123 um2. At 1:1.5 that is 132.0 x 197.9 um, so the outline
is 132 x 198 um. It is fixed at RTL freeze from the measured area.

.. list-table:: Slice floorplan margins
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - macro column height
     - 46.8 + 46.8 + 42.0
     - 135.6 um of 198 um
   * - channel between tile macros
     - 132 - 2 x 33.25
     - 65.5 um, about 60 um after pin-edge clearance
   * - channel between table banks
     - 132 - 2 x 16.72
     - 98.6 um
   * - AXI pins on the south edge
     - 57 + 579 + 8 + 57 + 521 (AW, W, B, AR, R)
     - 1,222
   * - south edge used at every second M5 track
     - 1,222 x 0.096 um
     - 117.3 um of 132 um
   * - pins on the north edge
     - clocks, resets, scan, tile command, tile done, ring
     - 209
   * - AXI port registers
     - 1,222 flip-flops of 0.29 um2
     - about 360 um2 in the south band
   * - SRAM power density
     - 32 mW / 26,136 um2
     - 1.22 W/mm2 before any cell current

The south edge is the tightest margin of the slice. About 15 um of it is
left once every AXI pin is placed at every second M5 track.

Top outline
~~~~~~~~~~~

.. list-table:: Top floorplan
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - width
     - 6 x 132 + 5 x 12 + 2 x 4 (edge margin)
     - 860 um
   * - height
     - 198 + 30 (spine) + 8 (south band) + 2 x 2 (edge margin)
     - 240 um
   * - spine cell density (estimate)
     - 35,000 cells x 0.156 um2 / (860 x 30 um)
     - about 21%
   * - AXI ports
     - 6 x 1,222
     - 7,332
   * - supply points per rail at 50 um pitch
     - 18 columns x 5 rows over 860 x 240 um
     - at least 90

The spine is kept at about 30 um, well above its cell area, because it also
carries the trunk, the gates at each tap and the tile command and tile done
buses of six slices on M7.

Cycle
~~~~~

.. list-table:: Core cycle at SS, 0.63 V, 100 C
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 740
   * - setup uncertainty
     - -22
   * - 5% derate on the data path
     - -37
   * - flip-flop clock-to-output and setup (estimate)
     - -80
   * - left for logic and wire
     - about 600, some 20 gates

A macro read takes 218 ps typical, about 240 ps at SS with 10%, which leaves
too little of a cycle for logic after it. Every SRAM output is therefore
registered at once. Hold is closed at FF with 8 ps of uncertainty.

Port budgets
~~~~~~~~~~~~

The top's ports have the external delays of the specification: 300 ps for
AXI, 400 ps for the descriptor and completion streams, and 2.0 ns of the
5 ns ring period. Each of these ports is registered next to its pin. The
slice's budgets below are what its SDC gives as input and output delay. They
count from the slice's register nearest the mean clock arrival of the slice's
registers, and flat timing with extracted parasitics must close across both
levels with them.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Reason
   * - ``axi_*``
     - ``clk``
     - 380 ps, and -50 ps for hold on the inputs other than read data
     - 340 ps
     - the top's 300 ps, 30 ps for the south band of port buffers and 10 ps
       for the offset between the top's and the slice's mean clock arrival.
       Inputs take 40 ps more late, and those that feed logic ahead of their
       registers 50 ps early, for the top's registers clocked about 60 ps
       ahead of the slice's and the 5% derate on clock paths of about 800 ps
   * - ``tcmd_*``, ``tdone_ready``, ``rst_n``
     - ``clk``
     - 150 ps
     - 
     - a spine register right above the pin and at most 40 um of wire
   * - ``tcmd_ready``, ``tdone_data``
     - ``clk``
     - 
     - 250 ps
     - room for the spine's logic behind the pin
   * - ``tdone_valid``, ``slice_busy``
     - ``clk``
     - 
     - 400 ps
     - the gate-enable registers on the trunk see the clock one gate and one
       slice tree ahead of the slice's registers
   * - ``ring_wake``
     - ``clk``
     - 
     - 540 ps
     - leaves the slice 200 ps of the 740 ps crossing bound
   * - ``scan_in``, ``scan_out`` of chains 0 to 14
     - ``clk``
     - 400 ps
     - 400 ps
     - slice to slice, half the period each with room for the spine wire
   * - ``ring_*``, ``scan_in``, ``scan_out`` of chain 15
     - ``ring_clk``
     - 2600 ps
     - 2600 ps
     - slice to slice on the ring clock
   * - ``ring_rst_n``
     - ``ring_clk``
     - 300 ps
     - 
     - from the top's ring reset synchronizer; it also crosses to the core
   * - ``scan_en``
     - ``clk``
     - 300 ps
     - 
     - timed like a north input in the layout flow; held constant in
       ``func`` and timed on the shift clock in ``scan_shift``

Every minimum delay is 0, except -20 ps on the inputs that come from the
neighbouring slice, for the offset of the two slice trees.


Throughput
~~~~~~~~~~

A slice moves 128 bytes per two cycles each way, 64 bytes x 1.35 GHz =
86.4 GB/s, and six slices move 518.4 GB/s. Compress keeps AXI read data busy
for 64 beats in 64 cycles, and expand keeps write data busy the same way.

Every line of an incompressible tile takes code 8, so it packs to 64 beats and
needs a 65th write cycle for its table beat. A run of such tiles compresses at
64/65 of full rate, 510.4 GB/s (review R8), and an expand that misses on them
reads 65 beats. A 512-bit port cannot carry more, and *Hessonite-CE interface*
states this rate. From the code sizes, a tile packs to 63 beats or fewer
exactly when its length is at most 4,008 bytes. That is the case when at least
one line takes a code from 0 to 4, or at least two lines take codes from 5 to
7. No tile packs to a length from 4,009 to 4,032 bytes.

Full rate must hold with read latency and write-response latency of up to 100
cycles each (review S4). A compress tile lives from its read address to its
tile done for about 100 (read latency) + 64 (read beats) + 10 (pipeline) + 65
(drain and table beat) + 100 (write response) = 339 cycles. At one tile per 64
cycles that is 5.3 tiles at once, so ``tile_ctrl`` keeps up to six tiles in
flight, with ten tile contexts so that at least four commands queue behind
them. Only two of the tiles hold a tile buffer. The change from a compress
run to an expand run in one slice costs one tile drain (review R12).

Power and IR drop
~~~~~~~~~~~~~~~~~

At idle every slice gate and spine segment gate is closed. Standard-cell power
then comes from the trunk, the port stages, the ring domain and leakage, and
must be at most 15% of full-load standard-cell power under the sustained
workload.

For IR drop each ``fakeram_256x64`` draws 4 mW and each ``fakeram7_64x256``
6 mW, 32 mW per slice and 192 mW for the engine. The static drop limit of 3%
per rail is shared between the levels because their drops add. At the
typical 0.70 V supply the shares are:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop at 0.70 V
   * - slice, M1 to M6 from its M6 pins
     - 0.5%
     - 3.5 mV
   * - top, M7 to M9 from its supply points
     - 2.5%
     - 17.5 mV
   * - sum
     - 3.0%
     - 21.0 mV

A grid up to M9 fed at one point per bump at 50 um pitch measured about 2.2%
at the slices' SRAM density alone (review R10), so the top feeds M9 at bumps
of at most 50 um pitch for each rail, each over its pad area.

The drop analysis takes each slice's current in at the middle of each of its
M6 supply pins, which concentrates 100 mW on one line down the slice. The
top's M7 straps therefore cross the slices' pins every 2.7 um per rail, and
its M8 and M9 straps are 2 um wide, the widest that the rules allow. Each
pad covers three M9 straps.

Threshold voltage
~~~~~~~~~~~~~~~~~

At most 25% of cells may be SLVT, for the GPU's leakage budget. LVT is free.
The min-search result fans out across 512 bits of delta testers, and the
packer collapses them again into the tile buffer, so the channel is where
SLVT is spent first.

Formats
-------

The line encodings (codes 0 to 8), the encoded byte layout, tile packing and
the size-table entry are given in *Hessonite-CE interface*, section Data
formats. The descriptor, completion, tile command and tile done fields are in
the sections of those names. Two points follow from them and matter for the
design.

- Every base is the unsigned minimum of the line's words, so every delta is
  unsigned and the fit test is a test of the delta's upper bits for zero.
- The expander adds base and delta modulo the word size. Data written by the
  engine never carries out, but a table entry that does not match its data
  (another agent's table, or a stale entry without the invalidate bit) can.
  The reference model does the same.

Ordering
--------

Each slice issues its tiles' data reads and reports its tiles in the order it
received them, and *Hessonite-CE interface*, section AXI, gives the order of
its write bursts. Tiles of one descriptor run in several slices at once, and
tiles of different descriptors overlap, so their memory accesses are not
ordered against each other. If you need two descriptors that touch the same
memory to run in order, set the fence bit on the later one. Every access to a
compressed tile goes to the slice that its T picks, so within that slice
``tile_ctrl`` orders an expand behind an earlier compress of the same tile
(review R3). The cases in which requests meet on one address or resource, and
their outcomes, are listed in *Hessonite-CE interface*, section Where requests
meet.

A descriptor whose source and destination ranges overlap is rejected with
status 4 before any memory access, because an expand in place would overwrite
packed data that it has not read yet (review S5). A compress with S = D is
allowed, since each tile is read whole into the pipeline before its packed
form is written.

Verification
------------

The reference model and its tests run with ``python3 -m pytest -q model``.
``tests/gen_cases.py`` writes ``tests/cases/tiles.memh`` from a fixed seed, 64
tile cases for the slice's own tests. They take every code alone, both sides
of every delta limit, masks that disable codes, the all-zero and the
incompressible tile, packed lengths at beat boundaries (4,008 bytes in 63
beats and 4,034 bytes in 64), and lines that straddle a beat at every even
offset. The file is a ``$readmemh`` file of 512-bit words, 128 hex digits a
line with the most significant first, after one comment line. Word 0 holds
the number of cases in bits 15:0, and each case then takes 130 words. The
model's tests regenerate the file and compare it with the committed one, so
you change the cases in the generator and never in the file.

.. list-table:: Case layout
   :header-rows: 1

   * - Word
     - Contents
   * - 0 to 63
     - source tile, word b holding bytes 64b to 64b+63 with byte 0 in bits 7:0
   * - 64
     - bits 7:0 the encoding mask, bits 28:16 the packed length L, bits 38:32
       the packed beats
   * - 65
     - the 32 codes in bits 127:0, laid out as the size-table entry
   * - 66 to 129
     - the expected packed image, zero past L

The top-level testbench runs are named by ``+test=``: ``workload``,
``incompressible``, ``ordering``, ``expand_miss``, ``latency``, ``errors``,
``reset_core``, ``reset_ring``, ``reset_both``, ``ring``, ``random`` and
``encodings``. *Hessonite-CE design review* lists which of them covers each
fault of the review.

Sign-off
--------

Each level has its sign-off configuration over its locked limits, ``ce_slice``
first (run whole) and then ``ce_top``. Both time ``func`` and ``scan_shift``
at SS and FF. The project's own scripts measure what the sign-off command does
not: flat timing across both levels with extracted parasitics, idle power
against full-load power, the SLVT share, utilization, channel width,
port-register skew and insertion delay across the boundary, scan shift
through every chain, and a four-state reset check.

ECO
---

After first sign-off one change is taken as an ECO. A size-table read that
meets a write to the same entry in the same cycle returns the new entry, and
hit or miss is decided on the whole local tile index being written, so a tile
that shares the entry (T and T + 1536) never takes another tile's codes
(review R13). It is a bypass beside the banks, applied to the slice once, so
all six instances get it with the outline and pins unchanged. The frozen RTL
and scripts stay as they are, the change is a patch in ``eco/``, and the ECO
runs as a script on the routed slice database with its own sign-off
configuration.

*Hessonite-CE ECO plan* (the ECO plan) gives the change in full: its cases,
logic, timing, layout stage, goals and tests. A write meets a look-up when the
size table takes it in the look-up's cycle or in the cycle before, and it then
reaches the banks in the look-up's data cycle. In that cycle the bypass
compares the look-up's local index with the index of the write. On a full
match the look-up hits and ``codes_q`` takes the write's 128 code bits instead
of the bank output. A write to the look-up's sector with another tag makes it
miss. The ECO changes the input logic of 129 existing registers
(``codes_q[127:0]`` and ``result_hit_q`` in ``size_table``) and adds none, so
the scan chains and the clock tree stay as they are. A compress allocation
still cannot meet a look-up of its own tile, because the allocation goes ahead
of waiting fills and is written by the fourth cycle after the done report,
while the look-up waits for the compress to retire. The slack figures below
are estimates of the plan.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - logic added to the 66,611 synthesized cells of the slice
     - 171 cells in the synthesis of the patched slice, with one select
       between each bank output bit and its register
   * - slack of the bank output path at SS, 218 ps clock-to-output with the
       10% derate
     - 364.2 ps, against 399.1 ps without the select
   * - slack of the compare path to the selects at SS
     - 267.2 ps
   * - slack of the compare path to ``result_hit_q`` at SS
     - 352.2 ps
   * - slice goals of the ECO's sign-off
     - at most 350 cells added, one removed (the inverter in front of
       ``result_hit_q``), 50 resized, none moved and 1,000 nets rerouted,
       with no register resized
   * - top goals of the ECO's sign-off
     - at most 6 cells added, none moved and 12 nets rerouted
   * - directed test
     - ``+test=table_bypass``, which fails on the frozen RTL at exactly the
       two meeting cycles and passes on the patched RTL

The whole sign-off runs again on the ECO'd release at both levels, with the
limits of the frozen release: function, equivalence, crossings, timing in
both modes at SS and FF, layout, DRC and LVS, and the ``[frozen]`` check
against the frozen routed DEF. The project's own scripts then repeat their
measurements on it.

1.45 GHz speed grade
--------------------

The grade is the same part at a core period of 0.690 ns (1.45 GHz), a
drop-in for release 1.0.1 in the same chip floorplan. It has release
1.0.1's function, the size-table bypass included, built from the patched RTL
rather than as an ECO. Its SRAMs, slice outline, pins and pin order, top
outline, slice places, channels, spine and port positions are release
1.0.1's, and so is every target but the core period. Six slices at one line
per two cycles then move 6 x 64 B / 0.690 ns = 556.5 GB/s each way. The
levels are ``ce_slice_1450`` and ``ce_top_1450``.

The grade is a new implementation. Its constraints are release 1.0.1's read
with ``core_period`` at 690 ps, so every port budget keeps its picoseconds.
Only the bounds of one core period follow it: the crossings between ``clk``
and ``ring_clk``, the top's port resets, and the slice's ``ring_wake``,
whose output delay of the period less 200 ps leaves the slice its 200 ps and
gives the top's synchronizer the rest. Incompressible tiles move at 64/65 of
full rate, 548.0 GB/s. What may change is synthesis, the clock trees,
placement, repair and the choice of Vt. The RTL, its cycle counts, the
constraints' budgets and the floorplans' fixed parts may not. Both outlines
are release 1.0.1's, set in the grade's settings rather than sized from its
synthesis, and ``scripts/dropin_check.py`` compares each level's outline,
pins, pin order and slice or SRAM places with release 1.0.1's layout.

Two things do change for chip integration. The reference register of each
mode and corner and its arrival are the grade's own, so the chip's clock to
the L2 slices and the front end must be built to the grade's reference in
*Hessonite-CE integration notes*, not release 1.0.1's.
The scan chains keep their number and lengths, but their order is the
grade's own, so the grade's test patterns come from its own chain lists.

Cycle at 0.690 ns
~~~~~~~~~~~~~~~~~

.. list-table:: Core cycle at SS, 0.63 V, 100 C, 0.690 ns
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 690
   * - setup uncertainty
     - -22
   * - 5% derate on the data path
     - -34
   * - 5% derate on the clock paths below their common point, up to
     - -27
   * - flip-flop clock-to-output and setup (estimate)
     - -80
   * - left for logic and wire
     - about 530, some 17 gates

The slice's register paths had 15 ps to spare at 0.740 ns, so the 50 ps that
the grade takes must come from the implementation. Run grade-1 timed release
1.0.1's layouts at 0.690 ns and found three kinds of failing path:

- Port paths at the top, which count from the top's register nearest the
  mean clock arrival of its registers and get no common-path credit. About
  780 ps of clock insertion at SS puts 60 ps of derate on each AXI path and
  73 ps on each descriptor and completion path. The descriptor inputs' window between
  setup at SS and hold at FF is then below zero, so no data-path change can
  close them.
- Port paths in the slice, above all ``axi_wready``, which arrives 380 ps
  into the cycle and drives the enables of 166 clock gates in the AXI port
  logic.
- Register paths at both levels that miss by 3 to 40 ps, with logic of about
  600 ps and, on some, hold buffers that hold at FF does not need.

Top clock tree
~~~~~~~~~~~~~~

Every picosecond of insertion delay costs a tenth of itself on every port
path at SS, because the timer takes no credit between the reference register
and the port register. The grade's top therefore builds its core tree for
the least insertion at the slices' AXI registers, with every other sink
balanced to that arrival.

- The trunk runs from the root mux at the west end along the spine's
  centre line on M6 and M7, 0.16 um wide with double spacing, in
  ``BUFx16f`` stretches of at most 165 um. It branches: three stretches
  to the middle of the six taps, two to the centre tap of each half, and a
  branch buffer for each tap, so that every tap lies at about the same wire
  length from the root and the taps keep their balance from SS to FF. A
  plain chain with delay cells at the near taps balanced SS, but spread the
  slice pins by 29 ps at FF, because delay cells speed up more than wire.
- Each slice gate hangs on its tap net. The top's other sinks move to a tree
  at the nearest tap, built after the trees behind the inferred and segment
  gates, as in release 1.0.1, so that it balances against them.
- Delay buffers bring every slice's clock pin to the latest one, so that
  every slice's AXI registers see one arrival at each corner (review S1).
  Each tap's registers are then brought to its slice's pin arrival plus the
  slice's insertion, read from the view at the pin's slew. The top's own
  registers, the descriptor and completion port stages and the gate-enable
  registers among them, thus sit near the slices' registers, and the one
  nearest their mean is the reference of the port budgets.
- Trunk nets are named apart from their buffers, so that the internal nodes
  of a SPEF file resolve, and they are held from the repairs.

The slice's pin sits at least a trunk, a gate and the trunk's own wire from
the root, and the slice's own tree of about 290 ps at SS lies behind it, so
the arrival at the slices' AXI registers cannot come near 550 ps with this
floorplan. On the flow's parasitics the trunk put the top's registers at
671 ps at SS, against 769 ps with release 1.0.1's tree on the same
placement. That gives back about 10 ps of derate on each port path at SS.
The rest of the port paths' margin comes from the hold repair below. The
windows of the descriptor and completion inputs between setup at SS and
hold at FF are measured on each layout, with the top's registers balanced
at both corners.

The gate-enable registers are no longer clocked beside their gates but
with the top's other registers, about 280 ps after the gate at SS. An
enable that a register changes at one edge still reaches its gate before
the next, so the gates open and close in the same cycles as in release
1.0.1, and the clock-gating checks time it. The slice's budgets for
``tdone_valid`` and ``slice_busy`` (400 ps) keep their picoseconds, now
with room to spare.

Hold repair with setup room
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold at FF does not depend on the period, and release 1.0.1 met it everywhere
by 8 ps or more (run grade-1). Its hold repair put buffers on many AXI
inputs whose hold at FF had 30 ps or more to spare, because the last repair
took buffers off only paths that missed setup. The grade's last repair takes
hold buffers off every path within its setup margin and puts back only what
hold at FF needs, in SLVT where the window is narrow, since an SLVT delay
cell grows less from FF to SS. Hold that the repair leaves, where a short
path shares its nets with a long one, gets a delay cell in front of the
input pin on the hold path with the most setup slack, kept only if that
pin's setup still meets. Each port keeps a buffer of its own: a repair that
rebuffers a port net puts the port buffer back behind it.

SLVT hold cells count against the 25% cap, which the top's first layout
broke at 33.3%. The share is measured on each level's last layout and fails
above 25%.

Slice
~~~~~

The slice keeps its floorplan, its SRAM places and its pins.

- Its tree starts from a ``BUFx24`` root with ``BUFx16f`` buffers and
  clusters of 30 registers, for less insertion than release 1.0.1's
  ``BUFx12`` tree with clusters of 20.
- ``axi_wready`` and the other AXI handshake inputs keep their 380 ps
  budget, and the registers that they enable keep their clock gates. A gate
  needs about 52 ps of setup on its enable at SS against 21 ps for a
  flip-flop, but a try that took every gate of the AXI port logic away left
  1,170 skid-buffer registers 37 ps short of hold at the layout's own
  timing, because ``axi_wready`` then reached their multiplexers directly
  and the hold repair could not delay one branch of its net. These paths
  close on the shallower tree, on the repairs' setup margin and on SLVT.
- The select-and-place loop (``encode_select``) feeds itself in one cycle
  and cannot be pipelined. It is placed by timing like the rest, and the
  grade's run records give its worst slack, so that its margin is measured
  rather than assumed.
- SLVT stays under the 25% cap at each level. The repairs choose SLVT where
  a path needs it, and the flow swaps SLVT back to LVT by slack above 23%.

If a class of paths still misses after three well-founded attempts, an RTL
change that its report calls for may be applied to a copy for the grade, as
the ECO was, keeping the specification's cycle counts and the locked bench,
with a row in the review table. ``rtl/`` does not change.
