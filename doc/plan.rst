mcl_lane specification
======================

The lane compresses 64-byte cache lines on their way from the host to memory and decompresses them on the way back.
It is one flat block, ``mcl_lane``, in ASAP7 at 1.0 GHz. Eight lanes serve the controller, two for each DDR5 channel,
which covers the 64 GB/s that the x16 link carries in each direction.

A line holds 32 symbols of 16 bits. Symbol ``i`` is ``data[16*i+15:16*i]``. Half 0 holds symbols 0 to 15 and half 1
holds symbols 16 to 31. A dictionary of up to 256 values gets length-limited canonical codes of 1 to 12 bits, and any
other value is sent as an escape code followed by its 16-bit literal. A line is stored compressed only when the codes of
each half fit in 128 bits, so the two decode ways can start from a fixed split. Any other line is stored raw. The
method is that of *Power Modeling and Architectural Techniques for Energy-Efficient GPUs*, chapter 6: canonical
Huffman codes with a length limit (sections 6.2.2, 6.2.8 and 6.2.9), code tables trained from sampled data (section
6.2.4), and a line split into parts that decode in parallel, sized by the memory access granularity (sections 6.2.6
and 6.2.10).

The ports, registers and every outcome that can be seen at them are given in the interface specification. This
document describes how the lane produces them.

Compressed line format
----------------------

A compressed line is 512 bits wide with a 2-bit header that travels beside it on the memory side.

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - ``data[127:0]``
     - codes of half 0, first code at bit 0
   * - ``data[255:128]``
     - codes of half 1, first code at bit 128
   * - ``data[511:256]``
     - zero
   * - ``header[0]``
     - 1 for a compressed line, 0 for a raw line
   * - ``header[1]``
     - table generation that encoded the line, 0 for a raw line

Bit position ``p`` of half ``h`` is ``data[128*h+p]``. Codes are written most significant bit first, so code bit
``l-1`` of an ``l``-bit code that starts at position ``p`` lands on position ``p`` and code bit 0 on position
``p+l-1``. An escape code is followed directly by the 16-bit literal, also most significant bit first. The 16 codes of a
half follow each other without gaps, and the positions after the last code are zero. A symbol therefore costs 1 to 12
bits, or the escape length plus 16 bits, at most 28.

A raw line carries the host's data unchanged with header ``2'b00``.

Hash
----

Every table is indexed by the 8-bit hash of a 16-bit value ``v``: the low byte XORed with the high byte rotated left by
three bits.

.. code-block:: text

   hash(v) = v[7:0] ^ {v[12:8], v[15:13]}

The sample table and the encode tables use the same hash, so every sampled value owns exactly one encode-table entry.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - word
     - content
   * - encode tables 0 to 3
     - ``fakeram_256x64``
     - 64 bits at ``hash(v)``
     - for generation ``g``, bits ``[32*g+31:32*g]`` hold tag ``[31:16]``, code ``[15:4]`` and length ``[3:0]``
   * - decode dictionaries 0 to 3
     - ``fakeram7_256x32``
     - 32 bits at the rank
     - for generation ``g``, bits ``[16*g+15:16*g]`` hold the value
   * - sample table
     - ``fakeram7_256x32``
     - 32 bits at ``hash(v)``
     - count ``[31:16]`` and value ``[15:0]``

A length of 0 marks an empty encode entry. A count of 0 marks an empty sample entry. The code field holds the code right
aligned. The four encode tables hold equal contents, as do the four dictionaries. Each macro is reached through a
wrapper (``mcl_sram_256x64``, ``mcl_sram_256x32``) whose behavioural model reads in one cycle, writes whole words,
and gives undefined read data after any cycle without a read. Every install is therefore a read-modify-write.

Code tables
-----------

For each generation ``g`` the lane holds the code description that the rebuild produced.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - meaning
   * - ``first_code[g][l]``, l = 1 to 12
     - 12
     - first canonical code of length ``l``
   * - ``code_count[g][l]``, l = 1 to 12
     - 9
     - number of codes of length ``l``, the escape included
   * - ``rank_base[g][l]``, l = 1 to 12
     - 9
     - number of codes shorter than ``l``, the escape excluded
   * - ``escape_code[g]``
     - 12
     - the escape code
   * - ``escape_length[g]``
     - 4
     - the escape length
   * - ``installed[g]``
     - 1
     - generation ``g`` holds a complete installation

``G`` is the current generation. Lines are encoded with ``G``, and a line is decoded with the generation that its
header names.

A code ``c`` of length ``l`` other than the escape has rank ``c - first_code[l] + rank_base[l]``. The rebuild stores
a value in the dictionaries at its rank and the decoder reads it from there, by this one definition.

Write path
----------

The ingress register takes a line when ``host_wr_ready`` is high. The encoder then looks up four symbols each cycle for
eight cycles. In lookup cycle ``k`` (0 to 7), encode table 0 looks up symbol ``2k``, table 1 symbol ``2k+1``, table 2
symbol ``16+2k`` and table 3 symbol ``17+2k``. The line's generation ``g`` is taken from ``G`` when its first lookup
issues and is kept for the whole line.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - ingress register loads the line and tag
   * - 1 to 8
     - hash registers load the table addresses of lookup cycles 0 to 7
   * - 2 to 9
     - encode tables read
   * - 3 to 10
     - tag compare, code and length registered
   * - 4 to 11
     - bit packers append two codes to each half
   * - 12
     - fit decision, compressed image or raw copy selected
   * - 13
     - output register (``mem_wr_valid``)

A symbol ``s`` whose entry holds tag ``s`` with a nonzero length in generation ``g`` is sent as that entry's code. Any
other symbol is sent as ``escape_code[g]`` of ``escape_length[g]`` bits followed by ``s``. Each of the two bit packers
keeps a 9-bit count of the bits of its half, and bits beyond position 127 are dropped. After the last pair, the line
leaves compressed when ``installed[g]`` is set and both counts are at most 128. Any other line leaves raw from a copy
held in the encoder. The write latency is 13 cycles from the ingress register to the output register, and the ingress
register accepts a new line every 8 cycles at full rate.

The sampler takes its own copy of a line when it is accepted, if the line is chosen for sampling (see below).

Read path
---------

The input register takes a line, tag and header when ``mem_rd_ready`` is high. Each half is decoded by its own way.
``LOOKAHEAD`` is the number of bit positions of each half that the lookahead covers per cycle. It is 16 in this
revision, so the lookahead takes ``ceil(128/LOOKAHEAD)`` = 8 cycles.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - input register loads the line, tag and header
   * - 1 to 8
     - lookahead, 16 positions of each half per cycle
   * - 9 to 16
     - decode loop, two codes of each way per cycle
   * - 10 to 17
     - code window, rank and dictionary address
   * - 11 to 18
     - dictionary read
   * - 12 to 19
     - symbols and literals written into the assembly register
   * - 20
     - output register (``host_rd_valid``)

For every bit position ``p`` from 0 to 127 of a half, the lookahead takes the 12-bit window ``w`` made of positions
``p`` to ``p+11``, with position ``p`` as its most significant bit and positions past 127 read as zero. Length ``l``
matches when ``first_code[g][l] <= w[11:12-l] < first_code[g][l] + code_count[g][l]``, with the sum taken in 13 bits. At most one length matches, since the
code is prefix-free. When no length matches, position ``p`` is flagged invalid. When the match is the escape, 16 is
added to the length. The lookahead stores the next position ``p + l`` (plus 16 for an escape), or 129 when that sum is
above 128. A next position of exactly 128 means that the code ends on the last bit of the half.

The decode loop of each way holds a bit offset, 0 at the start of a half. Each cycle it resolves two codes by two
chained selections, the next position of the offset and then the next position of that, and loads the second result as
the new offset. There is no adder inside the loop. The loop cannot be pipelined, since the line rate needs two codes of
each way per cycle. The offset registers are replicated by select group to keep the select fan-out low.

One cycle behind the loop, each resolved position selects a 28-bit window of its half. For a value code the window
gives the rank and the dictionary address. For an escape it gives the literal, and the dictionary stays idle that
cycle. Way 0 reads dictionaries 0 and 1 (symbols ``2k`` and ``2k+1``) and way 1 reads dictionaries 2 and 3 (symbols
``16+2k`` and ``17+2k``). SRAM read data is always captured on the cycle after a read, frozen or not.

A compressed line (``header[0]`` set) leaves with ``host_rd_error`` set and an all-zero payload when any of these holds.

- ``installed[header[1]]`` is clear when the line is loaded into the input register.
- Any of the 16 codes of a half starts at position 128 or later.
- Any code of a half starts at a position flagged invalid.
- Any code of a half, with its literal, ends past position 128.

Positions after the 16th code are not checked. A raw line is never checked and leaves unchanged, whatever
``header[1]`` holds. Raw and error lines travel through the same stage registers as good ones, so every line leaves 20
cycles after it enters. The target allows 23. In the ECO revision a line that is in the decoder during a forced
install cycle leaves after 21 cycles (see `ECO revision`_).

Back-pressure and freeze
------------------------

Each direction has one skid line behind its output register. A line that reaches the output stage while the output
register is held goes into the skid line. The pipeline is frozen, by a registered freeze signal, in every cycle in which
the skid line is full. The decode pipeline is also frozen while the rebuild holds the dictionaries, and the encode
pipeline while it holds the encode tables. A frozen pipeline holds every stage register and issues no SRAM read, and
the data of a read issued in the cycle before the freeze is still captured. No line is lost or reordered by a freeze.

Sampler
-------

The sampler counts the values of one line of every 64 accepted lines. A line is chosen when it is accepted on
``host_wr`` with its index since the core reset a multiple of 64 (the first line has index 0), while sampling is
enabled, initialization is done, no rebuild is busy and the sampling limit has not been reached. Lines accepted at any
other time, including during a rebuild, are not sampled, and their index still counts.

For each of the 32 symbols ``s`` in order, the sampler reads the entry at ``hash(s)`` and writes it back on the next
cycle. An entry that is empty or holds ``s`` gets value ``s`` and its count plus one. Any other entry keeps its value
and gets its count minus one, so a count that reaches zero empties the entry. A line takes 64 cycles.

The 16-bit counter ``S`` counts sampled symbols, 32 for each sampled line. When it reaches 65,504 (2,047 lines),
sampling stops and the status bit ``SAMPLE_FULL`` is set. No count can then exceed 65,504, so no count saturates and
the escape weight below is exact.

Rebuild
-------

Software starts a rebuild by writing ``CONTROL.REBUILD``. A start is ignored while initialization runs or a rebuild is
busy. The sequencer first lets a sampled line in progress finish, clears ``installed[!G]`` and then works in these
steps.

1. The first pass reads all 256 sample entries and sums their counts into ``T``. The escape weight is
   ``E = max(S - T, 1)`` and ``N = T + E``.
2. The second pass gives each nonempty entry with count ``c``, and the escape with weight ``E``, the shortest length
   ``l`` of 1 to 12 for which ``c * 2^(l+3) >= 9 * N``, or 12 if there is none. It counts the codes of each length into
   ``code_count[l]``.
3. Twelve steps compute ``first_code[1] = 0`` and ``first_code[l+1] = 2 * (first_code[l] + code_count[l])``, and
   ``rank_base[l]`` as the number of codes shorter than ``l`` less one when the escape is shorter than ``l``. The
   escape is the last code of its length, ``first_code[le] + code_count[le] - 1``.
4. The third pass freezes the encoder. For every entry ``i`` from 0 to 255 in order it recomputes the length, gives
   each nonempty entry the next unused code of its length, and writes generation ``!G`` of encode entry ``i`` in all
   four encode tables with the value as tag, the code and the length. An empty sample entry gives an all-zero
   generation ``!G`` half. Generation ``G`` of each entry is kept by the read-modify-write. It takes about 520 cycles.
5. The fourth pass walks the entries in the same order and writes each nonempty entry's value into generation ``!G``
   of all four dictionaries at the value's rank. Empty entries cause no access. The pass freezes the decoder in the
   base revision. In the ECO revision the decoder keeps running, and the installs take the cycles in which the
   dictionaries are idle (see `ECO revision`_).
6. The code-table registers of ``!G`` are written. ``G`` then flips, ``installed[G]`` is set, the sample table is
   cleared over 256 cycles, ``S`` and ``SAMPLE_FULL`` are cleared, and sampling resumes.

Lengths chosen this way satisfy the Kraft inequality with room to spare. Entries that meet the bound contribute at most
8/9 of the code space, and at most 257 codes of 12 bits add under 0.063, so every length gets its codes and some
12-bit windows are left as invalid codes. A rebuild with no sampled values installs a generation with only an escape
of one bit, and every line then stays raw.

Every install access waits for a grant from the port arbiter of its macro. From the access, the first two passes and
the twelve steps take about 540 cycles, the third and fourth passes 514 each and the clear of the sample table 256,
so ``REBUILD_BUSY`` clears about 1,850 cycles after the access in the base revision. Under full read load the ECO
revision takes 64 n cycles more (see `ECO revision`_). Software must rewrite or discard every stored line of
generation ``!G`` before it starts a rebuild, because the rebuild overwrites that generation.

Initialization
--------------

After a core reset, an initialization sequence of 256 cycles writes zero into every encode-table word and every
sample-table word. No generation is installed, ``G`` is 0, and every line is stored raw until the first rebuild.
``STATUS.INIT_DONE`` is set at the end. The dictionaries are not initialized, since no rank is read before an
installation.

Clocks, resets and modes
------------------------

``clk`` is the core clock, with a period of 1.0 ns in functional mode. ``reg_clk`` runs the register port at 10 ns and
is asynchronous to ``clk``. In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns. Uncertainty is 30 ps
for setup and 8 ps for hold on both clocks in both modes. Timing is signed off at SS (0.63 V, 100 C) for setup and at
SS, TT and FF for hold, with 5% OCV on cells and nets and 10% on the typical-only SRAM views.

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each passes through a three-flop
synchronizer of its own domain (``mcl_reset_sync``), which synchronizes assertion as well as release, so no flop and
no output sees a reset change between clock edges. Each clock must run during its reset. The second stage clears the
stream readies of the core one cycle before the domain's reset, which is the second stage or the third, reaches the
other flops, so no transfer is taken while the logic behind it is in reset. Both leave reset on the same edge. ASAP7
has no scan flop with an asynchronous reset, and no flop uses one. Data registers that only carry line content have
no reset. Every output is driven straight from a register.

The register handshake crosses between the two domains as level signals. The request level crosses into ``clk``
through ``mcl_sync``, and the core takes address, direction and write data from held ``reg_clk`` flops only after
that. The core performs the access, holds its read data, and raises its acknowledge level, which crosses back through
``mcl_sync``. ``reg_rdata`` loads from the held read data when the synchronized acknowledge rises.

The core's request synchronizer and one flag run through a core reset. The flag is set whenever the request is seen
low and cleared on the edge that performs an access. After a core reset, a high request whose flag is set is
performed, because the core never performed it, and one whose flag is clear is acknowledged without a second access.
A request raised during a core reset is thus performed once the reset ends. After a register-domain reset,
``reg_ack`` stays low and no request is passed on until the core's acknowledge has been seen low, and a request
that was high when the reset began is never passed on, so a reset of the register domain cannot repeat an access.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``mcl_clock_gate``, with the test enable on ``scan_en``. Before the
clock tree is built, each gate is copied once for every group of at most 16 registers that it clocks, grouped by
location and halved again until the group's registers span at most 30 um (half perimeter), and each copy stands amid
its group and drives it without buffers (``ICGx8DC_ASAP7_75t_R`` for more than 8 registers, else
``ICGx4_ASAP7_75t_R``). The tree is built on the root nets, so the gates are its sinks beside the ungated registers. A gate is then clocked one stage ahead of its registers, and its enable loses only
the gate's own delay, where a gate of 530 registers with its own subtree lost 200 ps. Each SRAM's clock pin is driven
by a copy of the nearest ungated leaf's buffer, fed from that leaf's input so that it stands at the leaf's depth,
beside the SRAM and driving it alone. ``scan_en`` reaches about 15,400 pins, and its tree is built by location like a clock tree,
with shorter branches to the gates and to the ``reg_clk`` registers.

Every flop is a scan flop, the reset synchronizers included, since none has an asynchronous reset. There are 15 core
chains of balanced length and one register-domain chain, and each synchronizer's stages stay in order in a chain.
``scan_out`` is gated by ``scan_en``, so it is constant in functional mode. The RTL carries the scan ports with
``scan_out`` tied low, and the chains are stitched after placement.

Pass-through
------------

``pass_in`` is registered twice on ``clk`` and leaves as ``pass_out`` exactly two cycles later, unchanged. These
1,152 flops have no reset and keep running through a core reset. The stage-one flops stand in a band under the north
edge and the stage-two flops in a band above the south edge, in the same x span as the pins, and the bus runs straight
down on M5 and M7 between them.

Sizing
------

``LOOKAHEAD`` may be 16 to 24. The lookahead of a line takes ``ceil(128/LOOKAHEAD)`` cycles, so the read latency is
``12 + ceil(128/LOOKAHEAD)`` cycles, 20 at 16 and 18 at 24, and the line rate stays 8 cycles, set by the decode loop.
The value is set from the first synthesis to come nearest 50,000 placed cells, and the figures of that synthesis are
kept with the run records.

At 16, the smallest value, the frozen RTL synthesizes to 66,864 cells, 14,578 of them flops, and run 10 placed 78,090
cells. The estimate of about 50,000 placed cells held about 14,000 flops, so it left about 36,000 cells for the
combinational logic, buffers and repair. Synthesis gave 52,286 cells other than flops, and placement, the clock gate
copies, the ``scan_en`` tree and hold repair added 11,226 more (5,265 of them hold buffers). The estimate missed
by about 16,000 cells in the synthesized logic and by the hold buffers, which it did not count. The netlist is flat,
so the excess is not split by unit. No function was cut and no logic was added to reach a size.

Floorplan
---------

The write path runs west to east in the upper half of the core and the read path east to west in the lower half. The
sample table and the four encode tables stand along the north edge in the western two thirds, and the four
dictionaries along the south edge in the western half. Every macro is flush with the core edge, because rows under
14 um beside a macro get no tap. Macro pins are all on one side edge, so tables stand in facing pairs (MY then R0)
around a channel of at least 14 um, and any other gap between macros is either closed or at least 14 um wide. The hash
registers and tag comparators sit in the channels between encode tables, and the rank and assembly logic in the
channels between the dictionaries. The lookahead and decode loops sit in the lower half east of the dictionaries.

Each stream's registers stand in a band along its pins: the host streams on the west edge between the macro rows, the
memory streams on the east edge between the pass-through bands. A band is sized for two flops a pin at 30% density,
which leaves room for the hold, scan-enable and clock buffers that join it. A stream's pins face its own band only,
on the M4 tracks and the M6 tracks clear of the straps, taken in turn by height. In run 09 the host write pins ran
along the whole upper half of the west edge, beside the encode table at the corner, and the bands were at 50%; the
nets of the pins beside the macro came down at the band's corner, and most of the detailed router's violations lay
there and in the full bands.

The cell area was estimated at 7,800 um2 and the macros take 4,565 um2 (four of 16.72 by 42.0 um and five of 8.36 by
42.0 um). At 46% utilization that gives a core of about 26,900 um2, near 188 by 144 um at 1.3 to 1. The north row of
macros then needs 4 x 16.72 + 8.36 um plus three channels of 14 um, one for each encode pair and one in front of the
sample table, which is 117 um of the 125 um of the western two thirds. The south row needs 4 x 8.36 um plus two
channels of 14 um, 61 um of the 94 um of the western half. The outline is recomputed from each synthesis, and the
die area is held to the 33,210 um2 that the outline of RTL freeze set.

Utilization is the standard-cell and macro area over the core area, with filler cells left out.
``scripts/check_floorplan.py`` holds each figure at its own stage:

.. list-table::
   :header-rows: 1

   * - stage
     - window
     - reason
   * - floorplan (scan flops in, taps placed)
     - 45 to 47%
     - the requirements' 46% starting utilization, with the core edges rounded to the 2.16 um macro grid
   * - global placement
     - 44 to 50%
     - placement buffering adds a few percent, and above 50% the decode regions and port bands leave too little
       room for the clock tree, hold repair and routing
   * - final database
     - none, reported as a figure
     - clock tree, hold repair and timing repair follow from timing, not from the floorplan

Power enters from the chip's bump array above the block, with VDD and VSS bumps alternating on a 40 um pitch. Each
bump is a 20 um pad that feeds every M9 strap of its rail under it, along the middle 16 um of the pad. The grid has
M1 and M2 rails, M5 and M6 straps that also cover the macros' M4 pins, M7 straps, and M8 and M9 straps. Signal
routing uses M1 to M7, and M8 and M9 carry only power. The static drop must stay within 3% of each rail, and the
block is flat, so it has the whole 3%.

.. list-table:: Power grid straps (pair pitch: one VDD and one VSS strap)
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pair pitch (um)
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 2.0
     - 8.0
   * - M9
     - vertical
     - 2.0
     - 8.0

M7 stays at 0.544 um, its widest allowed width, and keeps its pitch, so that the 576 pass-through pins keep their M5
tracks. M8 and M9 are 2.0 um wide, the widest allowed. At 0.4 ohm a square they carry most of the drop between the
bumps, so their pitch was derived from the sign-off drop analysis of run 10's routed layout with the grid rebuilt
(run 11's record). At a pair pitch of 16 um the drop was 2.3% on VDD and 4.2% on VSS, and at 8 um 1.3% and 1.9%.
The pitch is 8 um, which leaves 1.1% of margin on VSS, the worse rail, and puts two straps of each rail under every
pad wherever the lane lands under the bump array. Eight lanes of about 205 um do not repeat on the 40 um bump pitch,
and with the bumps shifted by half their pitch the drop was 1.3% and 1.4%. The worst points are the dictionary and
encode-table macros in the west corners, furthest from the bumps. Doubling the M5 straps over the macros, and with
them the via cuts to the macros' M4 pins and to M6, changed the drop by less than 0.05%, so the drop there is in the
grid above the macros and not in the cuts.

Timing budgets
--------------

The decode loop has 1,000 ps less 30 ps of uncertainty, about 45 ps of OCV and about 130 ps of scan-flop
clock-to-output and setup at SS. That leaves about 795 ps for the two selections with their select fan-out. In RVT the
two take about 810 ps, so the selection trees and select buffers of the loops are expected in SLVT, where they take
about 510 ps.

A host-side input has 1,000 - 450 - 30 = 520 ps less the register's setup and OCV, about 470 ps from the pin to the
register, and an output about 500 ps from the clock to the pin. The memory side has 50 ps more and the pass-through
50 ps less. SRAM paths have about 240 ps of clock-to-output after the 10% derate of the typical view. The register port
is timed on ``reg_clk`` against its 4 ns budgets, which leaves about 6 ns inside the block. Only the flop-to-flop
crossings between ``reg_clk`` and ``clk`` and the two reset inputs are bounded by ``set_max_delay`` of at most 1.0 ns.
``scan_en`` is timed on ``clk`` alone, with 400 ps of its 1,000 ps in ``func``. Its path to a gate's test enable has
1,000 - 400 - 30 ps, less about 110 ps by which the gate is clocked ahead of the mean and about 80 ps of setup, so
about 380 ps for the port buffer and a tree of three levels. The 58 ``reg_clk`` flops and gates see it across the
1 ns between the nearest edges of the two clocks, which leaves about 150 ps after the port, so they have a branch of
one level of their own. An RVT ``ICGx8DC`` asks 111 ps of setup on that pin at SS, which left
the read-data gates of ``u_reg_port`` at +3.0 ps in one build and -0.6 ps in its ECO revision. The base's last
threshold-voltage swaps therefore put any clock gate whose enable check keeps under 5 ps at SS into SLVT (+46.7 ps
there). The ECO revision's clock tree is frozen, so its closure moves such a gate's enable pin one buffer earlier in
the scan-enable tree instead (-4.9 to +20.1 ps in run 19). ``scan_out[15]``, which ``scan_en`` reaches through the chain's output gate, is timed on
``clk`` in ``func`` for the same reason, and ``scan_in[15]`` on ``reg_clk``.

The flow ends each revision's layout with a check of its own on its extraction, inside sign-off's limits by a margin
that covers the spread between builds, since detailed routing does not repeat from one build to the next: every clock
pin of a register, clock gate or SRAM at most 55 ps at TT (sign-off: 60 ps on register clock pins), every port
register within 25 ps of the mean arrival of ``clk`` at SS, TT and FF (30 ps in the project's clock report), and no
negative setup at SS or hold at FF. Hold is repaired to 15 ps after routing in the base: with 10 ps, one build
signed off at +5.4 ps and a second build of the same flow inputs at +5.2 ps for the base revision and +1.4 ps for the
ECO revision, so routing and the later threshold-voltage swaps took up to 9 ps of it. The ECO layout repairs the
changed logic's hold to 15 ps on estimated wires before routing, and its closure on the routed database puts a delay
cell in front of each register or macro pin still under 6 ps. The swaps of launch flops that
follow are undone where hold would fall below 5 ps. A miss of the check stops the flow with an error that names it.
The check reads each corner in a session of its own and the extraction before the constraints, as sign-off's timing
does, since the port budgets count from the register that the constraints find nearest the mean arrival when they
are read; read before the extraction, that register stood far enough from sign-off's to put a clean build's check at
-2.1 ps of setup and -0.7 ps of hold where sign-off's order reads +4.9 and +2.8 ps (run record 17).

Port registers are balanced at the tree and again after routing. After the tree, on estimated wires at SS, each one
more than 20 ps after the mean moves to a lighter branch and each one more than 20 ps before it gets a delay buffer.
Routing moves them: in a clean build the earliest port register went from -14.6 ps on that estimate to -27.9 ps on
the routed extraction (``pass_in``), and the latest from +17.7 to +25.2 ps (``pass_out``). Early registers sit on
leaves with fewer buffers than the mean and read earliest at SS (``pass_in``: -28.1 ps at SS, -20.3 ps at TT and
-16.2 ps at FF in one build). The timing ECO therefore reads the extraction at SS and puts each port register more
than 16 ps before the mean behind a delay buffer, an SLVT BUFx3 for at most eight registers (about 20.5 ps at SS),
routed with the ECO's other changes and followed by its hold repair; after routing, a port register more than 18 ps
after the mean at TT gets an SLVT driver on its leaf, which keeps the wires.
The check names any register that is left outside 25 ps and stops the flow. Tighter limits at the tree did not
settle: with 12 ps on the early side the rounds ran to +33.1 ps, and with a second round after legalization to
+34 ps, and the delay buffers of the early limit of 12 ps, on 810 registers, took setup after the tree from -40 to
-90 ps.

Where detailed routing of an ECO, in either revision, stops on a pin without an access point (DRT-1231), the nets of
the pins it named lose their wires too and the changed nets are routed again, twice at most; then every net is routed
again from its guide, which took 1 h 16 min in a clean build.

Some of the kit's cells draw V1 cuts of their own, on pins that carry M2 and in obstructions: the clock pin of the
ICGx*DC clock gates, the scan flops and others. The router keeps the technology LEF's 18 nm from them, but the rule
deck holds V1 corners to 23 nm where both cuts have an M2 end-cap (V1.S.2). In one build the router's access vias
on four clock-gate clock pins sat 18.4 to 20.6 nm from the pin's own cut, and one of them failed sign-off's drc.
After each ECO's detailed routing and fill, in either revision, a stage of its own (``flow/cut_repair.tcl`` with
``flow/cut_spacing.tcl``) reads every router V1 cut against the cells' cuts. A pair closer than 25 nm corner to
corner, or 18 nm face to face, has its net routed again from its guide with a V1 obstruction over the cell's cut,
grown by 7 nm so that the router's 18 nm keep 25 nm; a pair left after that stops the flow. The 25 nm stand above
the deck's 23 nm; the router's own diagonal pairs beside the flops' cuts, at 25.5 nm, drew no marker. This
routing, too, can stop on DRT-1231 at a scan-enable pin that it did not touch (it did on the first try on that
build's final database), and is then run again as the ECO's routing is.

ECO revision
------------

The ECO revision bounds the read latency while a rebuild installs a generation into the dictionaries. It differs from
the base revision only in how the four dictionaries are shared between decode lookups and the install accesses of
the fourth pass. The third pass with its encoder freeze, the line formats and every line outcome are unchanged.

Decode lookups win the dictionary ports. An install access, the read or the write of one entry's read-modify-write,
is performed in all four dictionaries together, in a cycle in which none of them has a lookup. A dictionary has no
lookup in a cycle in which the decode pipeline is frozen or holds no compressed line in its dictionary read stage, or
in which its symbol of the pair is an escape. A cycle in which an install access is requested but not performed is a
waiting cycle.

A 5-bit counter, shared by the four arbiters, counts the waiting cycles of the current access. A core reset clears it,
and so does every cycle that is not a waiting cycle, so each access starts from 0. In the 32nd waiting cycle of an
access the arbiters raise their registered freeze, and the next cycle is a forced cycle. In a forced cycle the decode
pipeline is frozen as by a full skid line, so every stage register holds and no lookup issues, and the install
access is performed. The counter wraps from 31 to 0 at the end of the 32nd waiting cycle and stays at 0 through the
forced cycle. An access thus takes 1 to 33 cycles, and forced cycles are at least 33 cycles apart.

With ``host_rd_ready`` high a line takes 20 cycles from its input register to its output register, or 21 when a
forced cycle falls while it is in the decoder. Forced cycles are at least 33 cycles apart, so no line meets two.

Under full read load, with a compressed line taken every 8 cycles and ``host_rd_ready`` high, some dictionary has a
lookup in every cycle that is not frozen, unless the four symbols of a pair are all escapes. Every install access
then waits 32 cycles and is performed in the forced 33rd. The decode pipeline moves in 32 cycles of 33, so reads run
at 4 lines in 33 cycles during the fourth pass.

The fourth pass spends 2 cycles fetching the first sample entry, 2 cycles on each empty entry, and one read and one
write access on each of the ``n`` nonempty entries. In the base revision each access takes one cycle, so the pass
takes 2 + 2 x 256 = 514 cycles whatever ``n`` is, and the decoder is frozen for 514 cycles. In the ECO revision under
full read load each access takes 33 cycles, so the pass takes 2 + 2 (256 - n) + 66 n = 514 + 64 n cycles. A full
table of 256 entries takes 2 + 512 x 33 = 16,898 cycles. Under full read load the rebuild grows by the same 64 n
cycles, at most 16,384, from about 1,850 to about 18,200 cycles. At lighter read load the installs take idle
cycles, and the pass lies between 514 and 514 + 64 n cycles.

The testbench holds a rebuild under load to 5,000 cycles in the base revision. The ECO revision adds at most 64
cycles for each of the 256 entries, so its bound is 5,000 + 64 x 256 = 21,384 cycles, and the bench's limit for
polling ``REBUILD_BUSY`` moves by the same 16,384 cycles, from 20,000 to 36,384.

Lines of generation ``G`` decode correctly throughout the fourth pass. An install writes only the ``!G`` half of a
word and carries the ``G`` half over from its own read, and nothing else writes the dictionaries between that read and
the write. A lookup and an install never use one dictionary in the same cycle. While a full skid line freezes the
decode pipeline no dictionary has a lookup, so the installs proceed at one access a cycle and none is forced. A
forced cycle that falls in a skid-line freeze costs no extra cycle.

A core reset clears the counter and the freeze with the rest of the core, and the rebuild ends there as in the base
revision. A register-domain reset alone reaches neither, and the fourth pass goes on with its forced cycles.

The base revision already has an arbiter beside each dictionary, with the address and enable multiplexers and the
registered freeze output. The ECO changes the grant and the freeze input of ``mcl_dict_arbiter`` and adds the counter
in ``mcl_decoder``. The rebuild still drives its dictionary hold, which the ECO revision leaves unused. The sizes
below come from Yosys and ABC mapping to the RVT cells at SS, with the decoder's other units as black boxes. The four
freeze flops share one input, so synthesis merges them into one flop in both revisions, as in the base netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - base revision
     - ECO revision
     - difference
   * - ``mcl_dict_arbiter``, one instance
     - 21 gates, 1 flop
     - 22 gates, 1 flop
     - 1 gate
   * - ``mcl_decoder`` with the four arbiters and the counter
     - 2,123 gates, 3 flops
     - 2,143 gates, 8 flops
     - 20 gates, 5 flops

The grant of an install now depends on the lookups of all four dictionaries, which stand side by side along the south
edge. The freeze decision now comes from the counter beside the dictionaries, and it reaches the ``mem_rd_ready`` flop
at the east edge as the rebuild's hold did in the base revision.

The frozen RTL and scripts stay as they are, so ``make`` still builds the base revision. The RTL change is the patch
``eco/rtl.patch``, and ``make eco-rtl`` applies it to a fresh copy of ``rtl/`` in ``build/eco/rtl``, failing when a
hunk does not apply exactly. The five counter flops use the synchronous reset of the freeze flop. They hang on that
flop's free-running clock leaf, found from the leaf's driver, and join the nearest scan chain. A gated leaf would stop
the counter, and a leaf of macros or port registers would move their clock arrival.
