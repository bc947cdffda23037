Hessonite-CE ECO plan
=====================

After its first sign-off the slice takes one change as an ECO. An expand tile
that looks up a size-table entry in the cycle in which the entry is written
takes the new value. Hit or miss is then decided on the whole local tile index
of the write, so a tile that shares the entry with the written one (T and T +
1536) never takes that tile's codes (review R13). The change is a bypass
beside the two size-table banks, ``u_size_table.u_bank0`` and
``u_size_table.u_bank1`` (``fakeram_256x64``). It is made once in
``ce_slice``, so all six slice instances take it, and the slice keeps its
outline, its pins and their order.

In this document the frozen release is the design of the first sign-off, with
the RTL frozen at commit ce2998f, and the ECO'd release is the frozen release
with the bypass. The frozen RTL and scripts stay as they are, so make still
rebuilds the frozen database. The RTL change is ``eco/size_table_bypass.patch``
and the test changes are further patches in ``eco/``. Make applies them to a
copy of the sources (``patch -p0`` from the root of the copy). The ECO itself
is a layout stage on the frozen routed slice database with a sign-off
configuration of its own.

Look-up and cache write
-----------------------

``tile_ctrl`` looks up the entry of each queued expand tile before the tile
starts, one look-up at a time. A look-up occupies five cycles, from its issue
to the capture of its result, so look-ups are at least five cycles apart. A
cache write is either the allocation of a compress tile, which ``tile_ctrl``
offers from the cycle after the tile's done report, or a miss fill, which it
offers four cycles after the beat of the table read. The size table holds one
write at a time in ``pending_index`` and ``pending_codes`` and writes both
banks with it in the next cycle in which no look-up claims them. It takes a
new write only when none is pending, so writes are taken at least three
cycles apart.

The size table has a single write port, and ``tile_ctrl`` gives a waiting
allocation that port ahead of every waiting fill. The port's index and codes
come from the allocation while ``alloc_write`` is set, and a fill leaves its
queue (``fill_pop``) only when ``alloc_write`` is clear. Fills wait in a queue
as deep as the table reads, four entries.

The table follows a look-up that ``tile_ctrl`` issues in cycle L0, together
with a write that the size table takes in L0 or in the cycle before. Both
releases sequence the banks in this way.

.. list-table:: A look-up that meets a write
   :header-rows: 1

   * - Cycle
     - Look-up
     - Write taken in L0 - 1
     - Write taken in L0
   * - L0
     - ``lookup_valid``, the banks are claimed for a read in L1
     - pending, loses the banks for L1
     - loaded into ``pending_index`` and ``pending_codes``
   * - L1
     - bank read, ``hit_q`` from the sector tag and the valid bit as they
       stand
     - pending
     - pending
   * - L2
     - bank output, loaded into ``codes_q`` and ``result_hit_q`` at the end
       of the cycle
     - bank write, tag and valid bits updated at the end of the cycle
     - bank write, tag and valid bits updated at the end of the cycle
   * - L3
     - ``result_valid``, ``result_hit`` and ``result_codes`` to
       ``tile_ctrl``
     - in the banks
     - in the banks

A write taken in L0 - 2 or earlier is in the banks, the tags and the valid
bits by the end of L0, and the look-up sees it. A write taken in L0 + 1 or
later comes after the look-up and is not seen. Both hold in either release.
Only a write taken in L0 - 1 or L0 meets the look-up, and at most one can,
because the size table takes no write while one is pending. The look-up holds
a write taken in L0 - 1 for one cycle, while a write taken in L0 performs in
L2 with or without the look-up. Because look-ups are five cycles apart, no
write waits for more than one of them, and a write performs two or three
cycles after it is taken.

A core reset clears ``pending``, ``ram_enable``, ``ram_write`` and every valid
bit. No bank write can then occur in the first two cycles after the reset, and
a look-up issued in those cycles misses in both releases, although
``pending_index`` and ``pending_codes`` still hold the last write from before
the reset.

Rule
----

In the frozen release a look-up that meets a write reads the entry, the
sector tag and the valid bit as they were before the write. In the ECO'd
release it reads them as the write leaves them. The write itself reaches the
banks at the end of L2 in both releases, so only the look-up's result
changes. For a look-up of local index L that meets a write of local index W
the outcome is as follows. The entry is bits 7:0 of the local index, the
sector bits 7:3 and the tag bits 25:8.

.. list-table::
   :header-rows: 1

   * - W against L
     - ECO'd release
     - Frozen release
   * - same local index
     - hit with the write's codes
     - as the banks held the entry before the write
   * - same sector, other tag
     - miss, because the write retags the sector. This covers the same entry
       of another tile (T and T + 1536) and the other entries of the sector.
     - as the banks held the entry before the write
   * - same sector and tag, other entry
     - as the banks hold the entry, which the write does not change
     - the same
   * - other sector
     - as the banks hold the entry
     - the same

Cases
-----

The examples use slice 0, where the local index is T div 6. Tile 60 has local
index 10 (sector 1, entry 10, tag 0), tile 1596 has 266 (entry 10, tag 1),
tile 48 has 8 (sector 1, entry 8, tag 0) and tile 120 has 20 (sector 2, tag
0). "Cached" means that the tile's entry is valid before the write. In each
case that can occur the write reaches the banks at the end of L2 in both
releases.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 20 22

   * - Case
     - Can it occur
     - Frozen release
     - ECO'd release
     - Seen at the ports
   * - C1. Expand of 60 against the allocation of a compress of 60
     - no, the same-tile hold and the allocation's priority over fills
       keep the look-up at least two cycles clear of the meeting window
     - would hit or miss on the old entry, which is the fault of review R3
     - would hit with the compress's codes
     - no, assertions ``allocation_in_time`` and
       ``lookup_after_own_compress``
   * - C2. Expand of 60, cached, against the allocation of a compress of
       1596
     - yes, when the compress's done report falls in L0 - 2 or L0 - 1
     - hit with 60's codes, no table read
     - miss and a table read of 60
     - yes, the table read on AR
   * - C3. Expand of 48, cached, against the allocation of a compress of
       1596
     - yes, as C2
     - hit with 48's codes, no table read
     - miss and a table read of 48
     - yes, the table read on AR
   * - C4. Expand of 60 against the fill of an earlier expand of 60 that
       missed
     - yes, when the second look-up comes 11 or more cycles after the first
     - miss and a second table read of 60, whose fill writes the same codes
       again
     - hit with the fill's codes, one table read of 60
     - yes, the number of table reads of 60, and wrong codes in the
       expanded data
   * - C5. Expand of 60, cached, against the fill of 1596
     - yes, as C4
     - hit with 60's codes, no table read
     - miss and a table read of 60
     - yes, the table read on AR
   * - C6. Expand of 48, cached, against the fill of 1596
     - yes, as C4
     - hit with 48's codes, no table read
     - miss and a table read of 48
     - yes, the table read on AR
   * - C7. Expand of 48 against a write of 60 (same tag), or of 120 against
       a write of 1596 (other sector)
     - yes
     - as the banks hold the entry
     - the same
     - yes, and a bypass that ignored the entry or the sector shows in the
       expanded data
   * - C8. Expand whose look-up falls in the cycle of an invalidate
     - yes, no write can meet the invalidate
     - miss and a table read
     - the same
     - the miss is seen, but the releases agree, assertion
       ``invalidate_alone``
   * - C9. A write to one of the two banks alone
     - no, the banks share their enable, write enable and address
     - none
     - none
     - no check needed
   * - C10. A write of C2 to C7 taken in L0 - 1 and held by the look-up
     - yes
     - as its case, and the write performs in L2, one cycle later than
       without the look-up
     - as its case, with the same write timing
     - as its case, assertion ``write_waits_once``
   * - C11. A write taken in L0 - 2 or earlier, or in L0 + 1 or later
     - yes
     - seen, or not seen
     - the same
     - yes, the edges of each sweep of the test
   * - C12. A look-up against the fill of a table read that returned
       SLVERR or DECERR
     - no, an errored fill is never offered to the size table
     - as the banks hold the entry
     - the same
     - yes, a second table read in C4 with an error on the first

Compress of the looked-up tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tile_ctrl`` holds the look-up of an expand while a compress of the same
local index, ahead of it in the slice, is still in flight (review R3). The
hold (``hazard``, from ``same_tile``) compares the whole local index and ends
when the compress retires, after its last write response.

The compress reports done in cycle D, and ``alloc_write`` is set from D + 1.
At that point at most one write is pending in the size table, taken in D or
earlier, and a look-up can hold it for one cycle, so it performs in D + 3 at
the latest and the allocation is taken by D + 4. Waiting fills cannot push the
allocation further back, because they go only when ``alloc_write`` is clear.
The compress retires at the earliest in D + 6, because its table beat goes
out in D + 3 and the write response comes back at the earliest in D + 4 and
is registered twice. The expand can then look up in D + 7, while a meeting
would need the allocation taken in D + 6 or later. The hold therefore keeps
two cycles of margin, and C1 cannot occur in either release.

This also holds when table-read beats arrive back to back around the done
report (review E1). Take fills offered in D - 2, D - 1 and D, a look-up of
another tile in D - 1, and the expand of the compressed tile queued behind the
compress. The first fill is taken in D - 2 and, held by that look-up, performs
in D + 1. In D + 2 the allocation is taken ahead of the two waiting fills and
performs in D + 4, so the expand, whose look-up cannot come before D + 7,
sees the compress's codes. The two fills follow from D + 5 on.

The ECO keeps the hold. A compress's codes do not exist before its done
report, so the bypass cannot stand in for the hold in that window, and the
expand's data read must still follow the compress's last write response.

Errored and illegal fills
~~~~~~~~~~~~~~~~~~~~~~~~~

A table read that returns SLVERR or DECERR gives no fill. ``tile_ctrl`` pushes
a fill into its queue only without the beat's error (``fill_push``), so the
errored codes never reach the size table, are never pending and never
perform, and the bypass never sees them. The tile ends with the read-error
status, and a later look-up of the same tile misses and reads the table again
in both releases.

A fill whose codes are illegal (9 to 15) is written like any other. A later
look-up that hits it, or takes it through the bypass, gives the tile the
illegal-code status again, since ``tile_ctrl`` checks the codes of every
result.

Invalidate
~~~~~~~~~~

``tile_ctrl`` passes an invalidate command only when every earlier command has
retired, no look-up is in flight, no cache write is pending or waiting, and
no table read or fill is outstanding. The valid bits are cleared at the end
of the cycle after that, which is the first cycle in which the next expand can
issue its look-up. That look-up decides in L1, after the clear, so it misses
in both releases. A write needs a compress or a table read that starts after
the invalidate, so none performs in the look-up's L2 and the bypass stays
idle. The bypass therefore needs no gate for the invalidate. Note that
``pending_index`` still holds the last write, so a bypass keyed on
``same_index`` alone would turn this look-up into a hit when that write was
of the same tile.

One bank alone
~~~~~~~~~~~~~~

Both banks are driven from the same ``ram_enable``, ``ram_write`` and
``ram_address`` registers, and a write carries all 128 code bits, so the
design cannot write one bank without the other. The bypass forwards all 128
bits under one select.

Same-tile hold and code capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tile_ctrl`` captures the 128 code bits and the size sum from the look-up's
result and carries them with the tile (review S2). The bypass changes only
that result, so the captured codes are those of the cache after a meeting
write, and no later write can change them. The same-tile hold of review R3
stays in front of the bypass, so the bypass never acts on the allocation of
the looked-up tile. It acts on fills of that tile (C4) and on writes of other
tiles in the entry or sector (C2, C3, C5 and C6).

Bypass logic
------------

The bypass works in L2, the cycle in which the look-up's bank output is
loaded. In that cycle the banks perform a write only if the write met the
look-up, since a write taken in L0 - 2 or earlier has performed by L0, and one
taken in L0 + 1 performs in L3 at the earliest. The bank write of L2
(``ram_enable`` and ``ram_write``, the existing ``performing``) therefore
marks a meeting, and ``pending_index`` and ``pending_codes`` hold its index
and its codes. The compare takes only register outputs: ``look_index_q``, which
holds the look-up's index from L1 to the next look-up, and ``pending_index``.

.. list-table:: Signals in L2
   :header-rows: 1

   * - Signal
     - Definition
   * - ``same_index``
     - ``look_index_q`` equals ``pending_index``, 26 bits
   * - ``same_sector``
     - bits 7:3 equal
   * - ``same_tag``
     - bits 25:8 equal
   * - ``forward``
     - ``performing`` and ``same_index``
   * - ``retag``
     - ``performing``, ``same_sector`` and not ``same_tag``

.. list-table:: Registers
   :header-rows: 1

   * - Register
     - Frozen release
     - ECO'd release
   * - ``codes_q[127:0]``
     - bank output, loaded in L2
     - ``pending_codes`` when ``forward``, otherwise the bank output, loaded
       in L2
   * - ``result_hit_q``
     - ``hit_q``, loaded in L2
     - ``forward``, or ``hit_q`` when not ``retag``, loaded in L2
   * - added
     - 
     - none

The load enables stay as they are (``data_q``), and ``hit_q``, with the valid
and tag selection in L1 behind it, is untouched. Each bank output bit passes
one select cell before its register, so the bank outputs are still registered
in the cycle in which they appear. The ECO adds no register, so no flip-flop
joins the scan chains and the clock tree keeps its sinks.

Synthesis of the patched slice with the frozen script and settings puts 171
cells of their own in front of the 129 registers: 128 ``AO32x1`` selects,
with ``forward`` folded into each, and 43 cells of compare, hit logic and
select drive (one ``INVx6`` and one ``AND2x4`` for all 128 selects). Another
163 cells of that cone also drive logic outside it, such as the 128 inverters
from ``pending_codes`` to the banks' write data, and stay as they are. The
whole slice comes to 67,141 cells against the frozen 66,611, with the same
18,218 registers. The other 359 cells are a different synthesis result in
logic that the patch does not change, mostly in ``compress_path`` and
``fill_expander``, which the ECO stage does not take.

Timing at SS
------------

The figures are estimates of the plan. The SRAM figure comes from the
typical-only view of ``fakeram_256x64`` with the slice's 10% derate on SRAM
cells, and the cell figures from the LVT tables at SS with the 5% derate on
data paths. The clock skew is taken at the slice's worst measured value
(45.7 ps, run signoff-slice-4), although the banks and ``codes_q`` sit on
neighbouring branches. The select is costed as an ``AO22x1``. Synthesis chose
an ``AO32x1``, whose figure comes from the ECO's timing sign-off.

.. list-table:: Bank output to ``codes_q``
   :header-rows: 1

   * - Item
     - ps
   * - clock-to-output of ``fakeram_256x64``, 218 ps with the 10% derate
     - 239.8
   * - wire from the bank pin to the select, a few microns
     - 5.0
   * - select cell (``AO22x1``, 10 ps input slew, 1.4 fF, with the derate)
     - 34.9
   * - wire to ``codes_q``
     - 2.0
   * - setup of the scan flip-flop (``SDFHx1``)
     - 26.4
   * - setup uncertainty
     - 22.0
   * - clock skew
     - 45.7
   * - total against the period of 740 ps
     - 375.8, slack 364.2

The frozen path has the same items without the select, a slack of 399.1 ps,
so the select costs 34.9 ps of it.

.. list-table:: Compare to the selects of ``codes_q``
   :header-rows: 1

   * - Item
     - ps
   * - clock-to-output of ``pending_index`` or ``look_index_q`` into about
       60 um of wire
     - 122.2
   * - wire from the registers to the compare
     - 15.0
   * - ``XNOR2xp5`` per bit
     - 31.5
   * - 27-input AND of the bits and ``performing``, three levels
     - 75.0
   * - fan-out to 128 selects, two buffer levels and about 60 um to each
       bank
     - 100.0
   * - select cell from its select input
     - 35.0
   * - setup, uncertainty and skew as above
     - 94.1
   * - total
     - 472.8, slack 267.2

.. list-table:: Compare to ``result_hit_q``
   :header-rows: 1

   * - Item
     - ps
   * - clock-to-output, wire and ``XNOR2xp5`` as above
     - 168.7
   * - the whole 27-input AND, since ``forward`` needs every bit
     - 75.0
   * - two levels of hit logic
     - 50.0
   * - setup, uncertainty and skew as above
     - 94.1
   * - total
     - 387.8, slack 352.2

The new paths from ``pending_codes`` through the selects to ``codes_q`` are
short. At FF they hold only up to about 38 ps of skew between the two
registers, less than the 45.7 ps measured, so up to 128 hold buffers may be
needed on them, which the goals below allow for.

What the ECO may change
-----------------------

.. list-table::
   :header-rows: 1

   * - Object
     - ECO
   * - ``u_size_table.codes_q[127:0]``, ``u_size_table.result_hit_q``
     - the logic in front of each D pin is replaced by that of a synthesis
       of the patched RTL, the registers being matched by name
   * - ``u_size_table._04955_`` (``INVxp33``), the only cell in front of
       ``result_hit_q`` in the frozen layout
     - removed, because the new hit logic takes its place. The D pins of
       ``codes_q`` take the bank outputs with no cell between.
   * - nets at the edge of the new logic
     - connected as before: the outputs of both banks, the nets into the
       banks' write data, ``look_index_q``, ``pending_index``, ``ram_enable``,
       ``ram_write`` and ``hit_q``
   * - new cells
     - placed beside the size-table banks, in the channel between
       ``u_bank0`` and ``u_bank1`` at the north end of the macro columns
   * - registers that drive edge nets (``look_index_q``, ``pending_index``,
       ``hit_q``, ``ram_enable`` and ``ram_write``, 55 flip-flops)
     - never resized or moved. Where a net needs more drive, a buffer is
       added on it.
   * - the 128 inverters that drive the banks' write data
     - may be resized. One that legalization moves is listed by name under
       ``except`` in the ``[frozen]`` table, with the reason.
   * - hold buffers
     - only on the new paths
   * - decap cells
     - taken out before placement and put back after legalization, before
       detailed routing
   * - fill cells
     - taken out before placement and put back after routing
   * - every other cell
     - stays in place, held while the new cells are legalized
   * - registers, clock gates, clock tree, scan chains
     - unchanged
   * - ports, pins, pin order, outline
     - unchanged

The patch also adds two assertions to ``size_table`` and two to
``tile_ctrl``. They do not reach synthesis, so the registers and the netlist
of ``tile_ctrl`` stay as they are.

ECO stage
---------

The slice's stage ``7_bypass`` starts from the frozen build and ends with the
ECO'd slice.

#. Apply the patch to a copy of the RTL and synthesize the copy with the
   frozen synthesis script and settings. This netlist is the ECO's synthesis
   netlist for sign-off.
#. Read the frozen routed database (``build/ce_slice/6_eco.odb``) with its
   parasitics.
#. Remove ``u_size_table._04955_``, insert the cells that the synthesis
   netlist has in front of the changed registers and no other logic uses, and
   connect them to the existing nets at their edge.
#. Take out the fill and decap cells and place the new cells beside the
   banks, with the unchanged cells held.
#. Route the touched nets incrementally, repair setup and hold with the
   unchanged cells held and no register sized, and legalize the new and
   resized cells.
#. Put the decap cells back in the free sites.
#. Route in detail, check antennas, repair them and route again until the
   check is clean.
#. Put the fill back, connect the supplies and check the routing.
#. Write the database, DEF, GDS and netlist, extract parasitics, and write the
   slice's LEF and its Liberty views at SS, TT and FF, one corner per
   session.

The top's stage ``7_bypass`` reads the frozen top's routed database
(``build/ce_top/6_eco.odb``) and takes the ECO'd slice's views for all six
instances. The slice's ports, pins and clock tree are unchanged and no path
from or to a slice port passes the changed logic, so the views' arcs move only
by extraction differences. The top repairs only the endpoints that those
differences make fail, with its unchanged cells held, routes the touched nets,
puts the fill back and writes its database. The GDS merge takes the ECO'd
slice GDS for all six instances.

Goals
-----

These goals were set before any ECO run. The slice's go into its ECO
sign-off configuration (``signoff/ce_slice_eco.toml``) with the figures of
its ``[frozen]`` table. Sign-off cannot read the router's database, so the
start of that table is the frozen routed DEF (``build/ce_slice/6_eco.def``).
The table keeps ports, pins, pin order, outline, clock tree and placement.
Its ``except`` list names the cells that the stage may take out or move,
each with its reason:

* ``u_size_table._04955_``, removed because the new hit logic replaces it,
* ``FILLER_*``, the fill and decap cells, which the stage takes out and puts
  back,
* each resized write-data inverter that legalization moves, by name once the
  stage has run.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 66

   * - Figure
     - Level
     - At most
     - Reasoning
   * - ``cells_added``
     - slice
     - 350
     - Synthesis gives 171 cells for the bypass. Up to 128 hold buffers may
       follow on the paths from ``pending_codes`` to ``codes_q``, about 20
       buffers will spread the select over the 128 cells, and the rest is
       left for repair and for buffers on register-driven edge nets.
   * - ``cells_removed``
     - slice
     - 1
     - ``u_size_table._04955_`` alone.
   * - ``cells_resized``
     - slice
     - 50
     - Only the 128 write-data inverters may be resized. Each gains one
       select input, so few will need it.
   * - ``cells_moved``
     - slice
     - 0
     - Unchanged cells are held, and a resized inverter that moves is named
       under ``except``.
   * - ``nets_rerouted``
     - slice
     - 1,000
     - About 630 nets change their pins: 128 bank outputs, 128 new nets into
       ``codes_q``, 128 write-data nets, 52 index nets, about 65 nets of
       the compare and the select, and up to 128 hold-buffer nets. The rest
       is room for neighbours that the router moves to reach the new pins.
   * - ``cells_added``
     - top
     - 6
     - One buffer for each slice instance, for a port arc that extraction
       moves past the top's margin.
   * - ``cells_moved``
     - top
     - 0
     - Unchanged cells are held.
   * - ``nets_rerouted``
     - top
     - 12
     - Two nets for each added buffer.

The limits of the specification stay as they are at both levels. The ECO'd
release must also meet the flat timing and idle power targets again.

The top's three goals bounded a repair that turned out not to be needed.
With the ECO'd slice views the top's stage found no failing endpoint and
wrote the frozen top's layout and netlist unchanged, which ``make
eco-top-unchanged`` asserts by comparing the DEF and the netlist with the
frozen ones. The ECO'd top is therefore judged as the frozen top's layout
with the ECO'd slice's LEF, Liberty and GDS. Its configuration
(``signoff/ce_top_eco.toml``) has no ``[frozen]`` table and no goals, since
a frozen check of a layout against itself cannot fail, and it runs every
other check of the top. The slice's ``[frozen]`` table holds the outline,
pins and pin order on which the top's wiring rests. Should a later slice
change make the top need repair, its stage writes a new layout, and the
configuration then takes a ``[frozen]`` table against the frozen top and
these goals.

Verification
------------

Directed test
~~~~~~~~~~~~~

The testbench run ``+test=table_bypass`` makes each case meet in one cycle and
checks the outcome at the ports. A case is set up in all six slices at once,
with tiles T to T + 5 on a base that is a multiple of 1536, so each slice sees
the local indices of the examples above. The test places the write by the
timing of its port events, which is the same in both releases. These relations
hold when nothing else holds the miss, the fill or the allocation.

.. list-table:: Port timing that places a case
   :header-rows: 1

   * - Port event
     - Event in the slice
   * - ``axi_arvalid`` rises for the table read of a miss in cycle a
     - the miss's look-up was issued in a - 6
   * - the beat of a table read is taken on R in cycle r
     - the size table takes its fill in r + 4
   * - the last read beat of a compress tile is taken on R in cycle b
     - the tile's done report comes in b + 12, and the size table takes
       its allocation in b + 13

The test first runs each set-up with the write held late and the expand's tile
left uncached, so that the expand misses and its table read gives the look-up
cycle L0. Each slice's L0 is taken from that slice's own AR port. The look-up
issues when the expand's command arrives, so L0 does not depend on the write
or on the tile being cached. The test then repeats the set-up from the same
idle state with the write taken in each cycle from L0 - 4 to L0 + 3, holding
the R beat of the table read (fills) or the last read beat of the compress
(allocations) to the cycle that gives it. At each point it checks the table
reads on AR (their number and addresses), the completions, and the expanded
data against the reference. The two releases differ at L0 - 1 and L0, and
agree at the other six points, which check the edges of the window.

.. list-table:: Set-ups
   :header-rows: 1

   * - Case
     - Before the sweep
     - Write
     - Expand that looks up
   * - C2
     - 60 cached, with codes 7 and 8 alternating
     - allocation of a compress of 1596, codes 8 and 7 alternating
     - 60
   * - C3
     - 48 cached
     - allocation of a compress of 1596
     - 48
   * - C4
     - 1596 cached, so that the banks hold other codes in entry 10 (8 and 7
       alternating)
     - fill of a first expand of 60 (7 and 8 alternating), once with an OKAY
       table read and once with SLVERR
     - a second expand of 60
   * - C5
     - 60 cached
     - fill of an expand of 1596
     - 60
   * - C6
     - 48 cached
     - fill of an expand of 1596
     - 48
   * - C7
     - 48 and 120 cached
     - fill of an expand of 60, then of 1596
     - 48, then 120
   * - compare bits
     - local index 10 cached in each slice
     - for each bit k from 0 to 25, a fill of local index 10 XOR 2^k (tile
       6 (10 XOR 2^k) + s in slice s) with codes that differ from the cached
       ones in every bit, at L0 - 1 and L0 only
     - local index 10
   * - C1
     - 60 cached with other codes
     - compress of 60 (an all-zero tile), then an unfenced expand of 60, with
       the write response delay swept from 0 to 8 cycles, and again with
       three table-read beats of other expands taken on R in D - 6, D - 5 and
       D - 4 and a look-up of another expand in D - 1
     - 60, checked against the compress's data
   * - C8
     - 60 uncached
     - an expand of 60 that misses, whose fill is the last cache write, then
       right behind it a descriptor with the invalidate bit whose first tile
       is an expand of 60
     - 60, which must miss although the banks still hold its entry
   * - reset
     - 60 cached by the fill of an expand, which is the last cache write
     - a core reset, then an expand of 60 whose look-up issues in the first
       cycle that the reset allows
     - 60, which must miss

In C2 and C4 the write's codes and the entry that the banks hold differ in
all 128 bits, so a select that picks the wrong source shows in every bit. The
compare-bit set-ups spread the 26 bits over the six slices. For k = 25 the
largest tile is 201,326,652, which is within the 28-bit tile index.

The expected outcome comes from the reference model with the rule
selectable. The model's size cache gets one method for a look-up that meets a
write, which applies the write before the look-up (the ECO'd rule) or after
it (the frozen rule), and the testbench's reference package gets the same. The
ECO'd rule is the default, and ``+rule=frozen`` selects the other.

The test prints a verdict for every case and every point of its sweep. ``make
eco-rules`` runs it in the four combinations of release and rule and requires
the following.

.. list-table::
   :header-rows: 1

   * - RTL
     - Rule
     - Required result
   * - frozen
     - frozen
     - every case and point passes
   * - frozen
     - ECO'd
     - C2 to C6 fail at exactly L0 - 1 and L0 and pass at the other points
       of their sweeps. The compare-bit set-ups fail for bits 8 to 25 with
       index 10 cached and pass for the others, since a write to another
       entry of the sector with the same tag, or to another sector, changes
       nothing that the look-up reads. Every other case passes.
   * - patched
     - ECO'd
     - every case and point passes
   * - patched
     - frozen
     - the same failures as the frozen RTL under the ECO'd rule

The second and fourth rows also show that each sweep reached its window.

The sign-off tool takes at most twelve runs, and the frozen bench has twelve.
The ECO's design file therefore runs ``+test=latency,encodings`` as one run,
which the test patch allows by taking a list of tests, and adds
``+test=table_bypass``.

Assertions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Assertion
     - Module
     - Fails when
     - Covers
   * - ``allocation_in_time``
     - ``tile_ctrl``
     - ``alloc_write`` stays set for five cycles, so an allocation is not
       taken by D + 4
     - C1, the allocation's priority over fills
   * - ``lookup_after_own_compress``
     - ``tile_ctrl``
     - a look-up issues while an allocation of the same local index waits,
       or when the size table takes one in the look-up's cycle or took one in
       the cycle before
     - C1
   * - ``invalidate_alone``
     - ``size_table``
     - ``invalidate`` is asserted with a write offered or pending
     - C8
   * - ``write_waits_once``
     - ``size_table``
     - ``pending`` stays set for four cycles, so a write has waited for more
       than one look-up
     - C10, and the claim that one look-up at most meets a write

Each assertion must be seen to fail once. ``make eco-assertions`` applies one
broken copy of the patched RTL for each and runs the named run on it, which
must fail with that assertion. The copies are patches in ``eco/broken/`` on
top of ``eco/size_table_bypass.patch``.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Broken copy
     - Run that must fail
   * - ``allocation_in_time``
     - fills go ahead of a waiting allocation
     - ``+test=table_bypass``, the C1 set-up with bunched table-read beats
   * - ``lookup_after_own_compress``
     - the same-tile hold ends at the compress's done report
     - ``+test=ordering``
   * - ``invalidate_alone``
     - the invalidate waits for table reads and the fill pipeline only, not
       for earlier commands or cache writes
     - ``+test=table_bypass``, the C8 set-up
   * - ``write_waits_once``
     - every look-up is issued twice, in consecutive cycles
     - ``+test=encodings``

An invalidate passed with no wait at all does not trip ``invalidate_alone``,
because it leaves before the fill exists, so no write is offered or pending in
its cycle. Only the C8 check at the ports fails on that copy, so the broken
copy keeps the wait for table reads and the fill pipeline (run eco-bench-2).

Look-ups two cycles apart do not trip ``write_waits_once``, because the write
that the first one holds performs in the cycle between them. Only look-ups in
consecutive cycles can hold a write twice.

Mutants
~~~~~~~

Each of these mutants of the patched RTL must make ``+test=table_bypass``
fail. ``make eco-mutants`` applies each of them to the patched RTL in turn and
prints a verdict per mutant. The sign-off's mutants are drawn on the patched
RTL as well.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - ``forward`` compares bits 7:0 only, the bypass of review R13
     - C2 and C5 at L0 - 1 and L0, wrong codes in the expanded data
   * - ``codes_q`` always takes the bank output
     - C4, the bank's other codes in the expanded data
   * - ``retag`` never asserted
     - C2, C3, C5 and C6, a missing table read
   * - the bypass keyed on ``pending`` instead of the bank write
     - C4 at L0 + 1, a missing table read
   * - ``forward`` without the entry bits 2:0
     - C7, 60's codes used for 48
   * - ``result_hit_q`` takes ``hit_q`` when ``forward``
     - C4, a second table read
   * - ``forward`` is ``same_index`` alone, without ``performing``
     - C8 and the reset set-up, a hit with the codes of the last write
   * - bit k of the index left out of the compare, one mutant for each k
       from 0 to 25
     - the compare-bit set-up of bit k

Sign-off of the ECO'd release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off runs again on the ECO'd release at both levels, with the
same limits as the frozen configurations. That is the bench, coverage and
mutants on the patched RTL, gate simulation, equivalence, crossings, timing in
``func`` and ``scan_shift`` at SS and FF, the layout, power grid and IR
checks, DRC and LVS, and the ``[frozen]`` check against the frozen routed
DEF. At the slice, gate simulation runs on the ECO's synthesis netlist and on
the ECO'd layout's netlist, and equivalence is proved between those two
netlists and with the patched RTL. The project's scripts then rerun scan shift
through all 16 chains, the four-state reset check, flat timing across both
levels and the idle power ratio on the ECO'd release.
