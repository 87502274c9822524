Quarto-BDEC specification
=========================

Quarto-BDEC is a Brotli decompression engine (RFC 7932) for the storage and
web offload accelerator, one of eight engines that share the chip's static
dictionary. Compressed words arrive on a 128-bit AXI4-Stream, decoded bytes
leave on another, and dictionary words are fetched over a 128-bit AXI4 read
port. Software starts jobs and reads status over AXI4-Lite. The block is built
flat in ASAP7 and closes at 1.25 ns on the core clock at SS (0.63 V, 100 C).

The ports, registers and everything visible at them are in the Interface
document. The internal contract between units is in the Units document.

Scope and limits
----------------

The engine decodes any RFC 7932 stream that stays within these limits, which
the chip's own compressor respects:

* window of at most 16 KB (WBITS up to 14)
* at most 64 literal block types and 32 literal prefix codes
* at most 4 command prefix codes (NBLTYPESI) and 4 distance prefix codes
  (NTREESD)

A stream beyond them stops with an error code so that software can fall back.
Distance block types are not limited beyond the RFC.

Decoding
--------

The stream is parsed serially, one prefix-code symbol at a time. Parsing and
output overlap: the decoders push commands and literal bytes into queues, and
the copy engine writes them out at up to ``COPY_BYTES`` bytes a cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Bit unpacker
     - ``bdec_bit_unpacker``
     - ``s_axis`` port register and skid buffer, a 256-bit bit buffer and a
       32-bit window at the read position, advanced by 0 to 32 bits a
       cycle. Byte mode moves 16 bytes a cycle for uncompressed meta-blocks.
   * - Header loader
     - ``bdec_header_loader``
     - Stream and meta-block headers, block-switch codes, context modes,
       both context maps and every prefix code. Builds the canonical tables
       in the SRAMs and checks the limits.
   * - Symbol decoder
     - ``bdec_symbol_decoder``
     - The shared prefix-code datapath, the literal loop, block switches of
       all three categories and the literal context.
   * - Command decoder
     - ``bdec_command_decoder``
     - Insert-and-copy symbols, length extra bits, distances with NPOSTFIX
       and NDIRECT, the ring of four recent distances and dictionary
       references.
   * - Copy engine
     - ``bdec_copy_engine``
     - Literals, history copies, transformed dictionary words and
       uncompressed bytes into 16-byte output beats and history lines.
   * - Dictionary port
     - ``bdec_dict_port``
     - AXI4 bursts for dictionary words, split at 4 KB, with the owed-beat
       counter.
   * - Transform
     - ``bdec_transform``
     - The 121 word transforms of RFC 7932, Appendix B.
   * - Registers
     - ``bdec_regs``
     - AXI4-Lite slave on ``lite_clk``.
   * - Job control
     - ``bdec_control``
     - Start, abort, done, error, clock-gate enables and ``irq``.

Queues: commands (8 entries), literals (32 bytes), dictionary requests (4
bursts outstanding, in order, one ID) and dictionary data (four word slots,
room for the 12 beats of four bursts). Every stall is a valid/ready handshake.

``COPY_BYTES`` is 8. Trial synthesis at 8, 12 and 16 gave 70,440, 71,686 and
71,801 cells (run copy-bytes-1), so 8 came nearest the first estimate of
50,000 cells. The width does not decide the throughput on web text. The
slowest workload job runs at 0.4404 bytes a cycle at 8, 0.4428 at 12 and
0.4436 at 16, because decoding a command, not copying its bytes, sets the
pace (run throughput-1).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Contents
   * - ``u_hist0`` .. ``u_hist3``
     - ``fakeram_256x128``
     - History, 16 KB. Output line L is row (L div 4) mod 256 of bank L mod 4
   * - ``u_lsym0``, ``u_lsym1``
     - ``fakeram_256x128``
     - Literal symbol tables, 32 trees of 256 bytes
   * - ``u_cds0`` .. ``u_cds3``
     - ``fakeram_256x128``
     - Command and distance symbol tables, block-type and block-count
       tables, the distance context map and the code-length scratch
   * - ``u_lcm``
     - ``fakeram_256x128``
     - Literal context map, 64 types by 64 contexts
   * - ``u_code_limits``, ``u_code_bases``
     - ``fakeram7_64x256``
     - One row per tree: code limits and first-symbol indices per length

The macros have no write mask, so every write is a whole row assembled in
registers. Read data is valid for the one cycle after the read. The kit's
``fakeram7_64x256`` model is empty and its ``fakeram_256x128`` model ORs
writes, so the project keeps its own behavioural models of both, with the
Liberty and LEF pins. The SRAM views are typical-only. We derate them by 10%
(clock-to-output 240 ps, setup 55 ps), and every figure that rests on them is
an estimate.

Literal loop
------------

Each literal's prefix code depends on the two bytes before it, so the path
from one literal byte to the next is a recurrence. It takes four cycles:

1. Symbol data out, literal byte selected, context from the last two bytes
   and the type's context mode, context-map row address.
2. Context-map row out, tree selected, limits and bases row address.
3. Limits and bases out, 15 compares against the bit-reversed window, code
   length and symbol index registered, window advanced.
4. Symbol row address, read from ``u_lsym0`` or ``u_lsym1``.

When every context of the current literal type uses one tree, stage 2 is
skipped and the loop takes three cycles.

The stage budget at SS is 1250 ps less 40 ps uncertainty, 240 ps SRAM
clock-to-output and 55 ps SRAM setup, which is 915 ps. Derates on the clock
paths below the shared root gate and local skew take it to about 780 ps for
logic and wire, which is the figure each stage is designed to. The five loop
SRAMs sit around the bit unpacker, and the loop's registers and SRAM clock
pins hang on one leaf branch of the tree.

The last two output bytes (``p1``, ``p2``) each carry a valid flag. A copy,
dictionary word or uncompressed meta-block makes both pending until the copy
engine reports them. A literal waits only when its context needs a pending
byte (UTF8 and signed need both, LSB6 and MSB6 only ``p1``, a one-tree type
neither). Where a dictionary transform's suffix is two bytes or longer, the
command decoder supplies both bytes at once, and the last one for a one-byte
suffix.

Every literal's context must use exactly the two bytes that precede it in the
output (RFC 7932, section 7.1), whatever the timing of copies and reports. A
report therefore fills a pending byte only with the byte of its own copy. The
report of a long copy that arrives after a later copy has marked both bytes
pending fills neither, and a pending byte that a one-tree literal has moved
into ``p2`` takes the report's last byte, not its second-last.

Copy path
---------

A history copy reads lines A and A+1 from two banks, keeps the second for the
next cycle, and rotates 256 bits down to the output alignment. Distances
under 64 bytes come from a 64-byte register window of recent output, which
also serves overlapping copies. Finished lines wait in a line buffer until
they are sent and written, and a read of a buffered line is bypassed. The
buffer holds four lines at ``COPY_BYTES`` 8, five at 12 and six at 16. Lines
retire to their banks in order, each in a cycle when its bank is not read. A
line that has already waited once, or has another line waiting behind it,
takes the bank from the read, and the chunk then issues a cycle later. In a
long copy the line being read and the line being retired both move one bank a
cycle, so one wait puts them in different banks for the rest of the copy. The
buffer has room for that extra line at every width, so a copy moves the full
copy width every cycle.

Dictionary
----------

A dictionary reference becomes an AXI4 burst of one to three aligned 16-byte
beats at ``DICT_BASE`` plus the word's offset, or two bursts where the range
crosses a 4 KB boundary, as AXI4 requires. With a 4 KB-aligned base, 21 words
straddle such a boundary (for example the 5-byte word 819 at offset 8191). The
command decoder issues the request as soon as the distance is decoded. The
dictionary port counts the beats it is owed and drops those that arrive after
an error, an abort or a core reset. The count and the AR request register are
reset only by ``m_axi_aresetn``, the reset of the shared memory, which is not
reset with the engine. A request on offer at a core reset is held until the
memory accepts it, and its beats are counted and dropped.

The dictionary's data path has 1250 - 685 - 40 = 525 ps from the north pins to
the first register, so the ``m_axi_r`` registers are placed at those pins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Source
   * - ``clk``
     - 1.25 ns (``func``), 10 ns (``shift``)
     - 40 / 8 ps
     - Port
   * - ``lite_clk``
     - 2.5 ns
     - 75 / 8 ps
     - ``clk`` through ``u_lite_clock_gate``, enabled by ``lite_clk_en``

``lite_clk`` is created on the gate's output with edges 1, 2 and 5 of
``clk``, and paths between the two clocks are timed as synchronous. The chip's
clock unit drives ``lite_clk_en`` high in each core cycle that ends with an
AXI4-Lite edge.

Each unit sits behind one root clock gate, which job control opens while a job
runs or the core reset is asserted. Synthesis may add gates for registers with
enables below that. With no job and no reset, only ``bdec_regs``,
``bdec_control`` and the dictionary port's owed-beat counter are clocked. The
dictionary port's own gate also stays open while beats are owed.

The flow builds and repairs in a third mode, ``flow``. It is ``func`` with
``scan_en`` left free, so that shift paths get hold repair, and without
``lite_clk``: ``u_regs`` is timed on ``clk`` as the gate passes it. Paths
inside ``u_regs`` then get one period instead of two, and crossings keep the
same setup and hold edges. The AXI4-Lite port budgets keep the same internal
1.5 ns. With ``lite_clk`` present, the tree builder built its branch apart
from ``clk``, and with both corners loaded its latency mixed them.

Clock tree
^^^^^^^^^^

The root gates sit near the clock pin, one for each unit and one for
``u_regs``. The tree builder sees one clock through every gate, with the SRAM
clock pins taken off, and builds each gated branch from ``BUFx12`` buffers.
After the tree:

* Each SRAM clock pin gets a buffer of its own at the pin, fed from the net
  above the nearest leaf of its unit's branch through a tap buffer, so that no
  leaf that clocks flops carries the SRAM's 25 fF or the wire to it.
* Balancing (``flow/scripts/clock_balance.tcl``) aligns every leaf to the
  latest branch median. Whole branches move by delay buffers ahead of their
  root gates. A leaf far from the rest of its branch is fed from an earlier
  net of the same branch through a tap buffer, and early leaves get delay
  buffers. Leaves that no earlier net can serve, such as the loop SRAMs, raise
  the target by up to 80 ps.

Skew is measured by ``scripts/targets/skew.tcl``, one corner a session, over
every flop and SRAM clock pin of both clocks.

The three resets (``core_rst_n``, ``lite_rst_n`` and the dictionary port's
``m_axi_aresetn``) are synchronous and active low, and each lasts at least two
cycles of its clock. Their effect at the ports is given in the Interface
document.

In ``shift`` mode every register shifts on ``clk`` at 10 ns through 16 chains
whose lengths differ by at most one. Every clock gate's test enable is
``scan_en``. Chains are stitched by location within a clock-gate branch where
possible.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - External budget, each direction
   * - ``s_axis_*``
     - West
     - ``clk``
     - 550 ps
   * - ``s_axil_*``, ``lite_rst_n``
     - West
     - ``lite_clk``
     - 1.0 ns
   * - ``m_axi_ar*``, ``m_axi_aresetn``
     - North
     - ``clk``
     - 625 ps
   * - ``m_axi_r*``
     - North
     - ``clk``
     - 685 ps
   * - ``m_axis_*``
     - East
     - ``clk``
     - 600 ps
   * - ``irq``
     - South
     - ``clk``
     - 560 ps
   * - ``clk``, ``core_rst_n``, ``lite_clk_en``, ``scan_*``
     - South
     - ``clk``
     - 50% of the period

Every port is registered inside the block. Budgets count from the mean clock
arrival at the port registers. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs loaded with 5 fF.

Size
----

The first estimate was about 50,000 standard cells as placed, at about
0.13 um2 a cell (6,500 um2), for the block as a whole. It was not built up
from the units. The frozen RTL has 70,807 cells of 8,639 um2 at synthesis,
41.6% and 32.9% above it, and 13 macros (run cells-1):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - Copy engine
     - 24,199
     - 2,961
     - 2,997
   * - Header loader
     - 14,321
     - 1,751
     - 1,734
   * - Command decoder
     - 9,070
     - 984
     - 1,082
   * - Symbol decoder
     - 7,403
     - 321
     - 797
   * - Dictionary port
     - 7,379
     - 1,251
     - 1,034
   * - Bit unpacker
     - 7,333
     - 819
     - 863
   * - Registers
     - 676
     - 120
     - 83
   * - Job control
     - 309
     - 55
     - 37
   * - Top level: root clock gates, shared table selects, tie cells
     - 117
     - 11
     - 12
   * - Block
     - 70,807
     - 8,273
     - 8,639

Synthesis flattens the copy engine, the registers and job control into the
top module, so their figures come from register names and from the
connections of each gate (run cells-1). The flip-flop column counts the
seven root clock gates with the top level.

Where the estimate went wrong:

* The copy path is 128 to 256 bits wide throughout. The copy engine and
  the dictionary port hold 31,578 cells, 44.6% of the block, and seven of
  their structures alone come to 22,020 cells, more than the excess of
  20,807: the line rotator (3,160), the chunk select ahead of it (2,701),
  the two fetched history lines (2,097), the transform's word shifter
  (2,371) and its constant table mapped to gates (1,048), the dictionary
  port's four word slots with their beat rotator and read select (6,155),
  and the line buffer (4,488).
* Data kept in flip-flops costs more than a cell a bit. The 8,266
  flip-flops are 11.7% of the cells and 27.9% of the area, and a bit stored
  in a queue costs 3.4 to 3.8 cells with its write select.
* The header loader, the one control-heavy unit, is also wide. Its 256-bit
  row assembly (1,481 cells), the read select of its nine tables (1,193),
  and its code-length counts, move-to-front list and context modes (2,350)
  are registers and wide selects.
* The transform table is built twice, in the command decoder (1,050) and in
  the copy engine (1,048).
* Buffers and inverters are 13,786 cells, 19.5% of the count but 9.7% of
  the area. The average cell is 0.122 um2 against the 0.13 um2 assumed, so
  the count is further over than the area.

Scan swap adds area but no cells, 602.6 um2 over the 8,266 flip-flops. The
copy width moves the count by 1.9% (run copy-bytes-1), so it could not
close the gap.

Planned size
^^^^^^^^^^^^

The plan is the size that the design measures:

* about 71,000 standard cells and 8,640 um2 at synthesis (70,807 on the
  frozen RTL, run cells-1), with 13 macros
* 68,000 to 74,000 cells as placed: 67,812 after detailed placement and
  74,319 after the clock tree and its hold repair on the frozen RTL (run
  cells-1), and 74,112 on the final layout of run signoff-3

The two mends of commit 6317075 add 67 cells at synthesis, all in the
dictionary port, since the copy engine's change applies only at
``COPY_BYTES`` 16. That RTL has 70,874 cells at synthesis and 75,191 as
placed on the final layout of run signoff-12, 1.6% above the plan's range.
Of the 459 cells it adds as placed to the earlier netlist's last layout,
67 come from synthesis and the rest from this layout's tree, repair and hold
buffers.

The specification's sign-off limits set ``cells`` to 100,000, twice the
first estimate, and the size check holds the synthesized netlist to 1.5
times that. It is a ceiling, which the design meets, and not the plan.

Floorplan
---------

The first estimate was 6,500 um2 of standard cells (about 0.13 um2 a cell for
50,000 cells) and 18,560 um2 of macros (11 of 16.72 x 84.0 um and 2 of
33.25 x 46.8 um). At 48% that gives a core of about 52,200 um2, or 339 by
154 um at 2.2:1. The core is recomputed from the synthesized netlist.
Utilization is the floorplan-stage figure: the area of the netlist that enters
the floorplan, scan flops included, plus the macros, over the core area.

The core is too short for two 84 um macros one above the other, so those line
the north and south edges in columns that do not share x. The 46.8 um macros
sit below the north row. Every signal pin of both macro types is on its west
edge on M4, so orientation N puts the pins to the west and FN to the east.
Each pin side has a channel of at least 10 um, and facing pairs (FN then N)
share one. From west to east:

* x 5 to 88 um: ``u_lcm``, ``u_lsym0`` and ``u_lsym1`` on the north edge,
  ``u_code_limits`` and ``u_code_bases`` on the south edge as a facing pair,
  with the bit unpacker, symbol decoder and header loader between them next
  to the ``s_axis`` pins.
* x 90 to 179 um: ``u_cds0`` .. ``u_cds3`` on the north edge as two facing
  pairs, with the command decoder below them.
* x 194 to 303 um: ``u_hist0`` .. ``u_hist3`` on the south edge as two facing
  pairs, with the copy engine, dictionary port and transform above them and
  the dictionary pins on the north edge above those.
* East of 303 um: the output packer and the ``m_axis`` registers, with no
  macro.

North and south pins stay in the western 78% of the width, so that they clear
the narrowed outline's eastmost tenth. The clock enters at the south edge near
the middle of the sinks. Flop-driven SRAM inputs need about 63 ps of hold at
FF (50 ps, plus the 10% derate, plus 8 ps uncertainty), so room for hold
buffers is kept beside each macro's pin channel.

Floorplan as built
^^^^^^^^^^^^^^^^^^

The synthesized netlist with its scan flops (``COPY_BYTES`` 8, run place-4) is
9,026 um2 of standard cells. With the 18,561 um2 of macros at 48% and a
height-to-width ratio of 0.4545, the core is 355.5 by 161.5 um, and a 2 um
margin snapped to the row grid gives a die of 359.6 by 165.6 um. The narrowed
outline's cut line then falls at 8/9 of the core width.

This outline is now fixed in the flow settings (``DIE_AREA`` and
``CORE_AREA``), because a core recomputed from each netlist moves the M9
straps, the pins and the bump sources with every change of the netlist's
area. The netlist after the state-encoding change is 0.07% smaller and
fills it to 48.03%.

* North, west group: ``u_lcm`` (N) at x = 10 um with its own channel to the
  core edge, then ``u_lsym0`` (FN) and ``u_lsym1`` (N) as a facing pair that
  shares a 20 um channel, ending at 80.2 um.
* South, west group: ``u_code_limits`` (FN) at x = 5 um and ``u_code_bases``
  (N) as a pair with a 15 um channel, ending at 86.5 um. They are 46.8 um tall, which leaves about
  31 um between them and the north row.
* North, centre: ``u_cds0`` .. ``u_cds3`` as two facing pairs, from a quarter
  of the width or 10 um past the west group, whichever is further east.
* South, east of centre: ``u_hist0`` .. ``u_hist3`` as two facing pairs from
  0.546 of the width. No two 84 um macros share x.
* A channel on one pin side is 10 um. A shared channel takes the 390 signal
  pins of each of two macros, which leave it on the vertical layers, and at
  10 um those of the symbol and history pairs overflowed in global routing
  (run grt-1). They are 20 um, and the limits and bases channel 15 um. The
  shared channels carry soft placement blockages, which keep room for wires
  and for the hold buffers at the SRAM inputs. Every macro row ends at least
  15 um west of the cut line.

Pins are placed by edge: 254 on M4 over 5 to 95% of the west edge, 180 on M5
between 56 and 77% of the width on the north edge, 147 on M4 on the east edge,
and 37 on M5 between 27 and 52% of the width on the south edge, with ``clk``
at 44%.

Power grid
----------

M1 and M2 carry the rails. M5 straps run over the macros to their M4 supply
pins and down to the rails. M8 (horizontal) and M9 (vertical) carry the main
mesh, and the block's supply pins are its M9 straps. Signals use M2 to M7.
Static drop is held to 2% of the supply on each rail with 2.5 mW for each
SRAM, measured from feed points at the chip's bump pitch (50 um for each
rail). The bumps land on the block's own M9, so no other level's drop adds to
the block's. The M8 and M9 strap pitch is chosen so that the narrowed
outline's cut line falls between straps.

The M8 and M9 straps run in VDD and VSS pairs 4.0 um apart, each pair
repeated every 8 um, so that a 16 um bump always covers two straps of its
own rail. M8 straps are 2.0 um wide, the most the ASAP7 rules allow, and
M9 straps 1.8 um, because at 2.0 um two columns of VDD bumps would reach
onto a third strap. The M9 offset is computed from the core width so that
the cut line sits in the middle of the 2.2 um gap after a VSS strap. The
M8 offset puts a VSS strap under the first row of VSS bumps (y = 50 um).

Below the mesh, M7 straps of 0.544 um lie under the M9 straps of their own
net, with one more VSS strap west of the first M9 pair, and M6 straps of
0.288 um and M5 straps of 0.12 um run at a 5.4 um pitch. Over each SRAM
the M5 straps run at 2.7 um and join the M6 straps, and the core grid
keeps 1.8 um clear of the macro. Each layer joins the next, with a cut
pitch of 0.078 um from M6 to M7 and 0.114 um from M8 to M9, which the
ASAP7 spacing rules need. The feed points for the drop analysis sit on a
50 um lattice for each rail (VDD from 25 um, VSS from 50 um), about 45
points a rail under 21 bumps.

The south-west corner of the core is 68 um from the nearest VSS bump,
further than any other corner from a bump of its rail, and it holds the
limits and bases SRAMs. Its current enters at the two feed points of the
bump at (50, 50) um, which is why a VSS M8 strap runs through them. With
the workload's power and 2.5 mW for each SRAM, the flow's drop analysis of
this grid on the routed layout of run signoff-3 gives 1.16% on VSS and
1.51% on VDD. Both rails peak at the row ends on the west edge of the
``u_hist0`` and ``u_hist1`` channel (run ir-1).

Narrowed outline
----------------

After base sign-off the chip top takes a full-height strip off the east edge,
so that the frozen netlist stands at 54% utilization in what is left. The
narrowed block is closed again from the base's signed-off netlist, not from a
new synthesis, and must stay equivalent to it. North, south and west pins keep
their exact places, and east pins follow the new edge in the same order and
spacing. The flow is ``flow/narrow.mk``, run by ``make narrow_floorplan`` and
the later ``narrow_*`` stages under ``build/narrow``.

Core width
^^^^^^^^^^

Utilization keeps the floorplan-stage definition above. The core keeps its
height (161.46 um) and its west edge, so its width is the frozen netlist's
area over 54% of the height. The strip step prints the figures from the base
floorplan database; those below are the frozen netlist of commit 6317075, as
the strip step printed them in run signoff-12. The outline follows the
netlist, so it moved with each netlist that was signed off (320.296 um on
signoff-3's, 321.916 um on the RTL before commit 6317075).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - Netlist at the base floorplan, macros included
     - 27,698.9 um2
     - base ``2_1_floorplan.odb`` (48.25% of 355.536 x 161.46 um)
   * - Core width at 54%
     - 27,698.9 / (0.54 x 161.46) = 317.69 um
     -
   * - Core width on the site grid
     - 317.682 um, 54.00%
     - the strip step
   * - Strip
     - 355.536 - 317.682 = 37.854 um
     -
   * - Core
     - (2.052, 2.160) to (319.734, 163.620) um
     - west, south and north margins of the base
   * - Die
     - 321.754 x 165.624 um, 53,290.2 um2
     - the base's 2.02 um east margin

The plan's one ninth would be 8/9 of 355.536 um, 316.032 um; the frozen
netlist's core is 1.65 um wider, so the new core edge lies that far east of
the line that the grid and the macro rows were first laid out for. The
narrowed macro rows and straps are derived again for the real core (see
below).

The stripped netlist enters the narrowed floorplan at 27,194.9 um2, which the
strip step reports as 53.02% (run signoff-12). The difference, 504.0 um2, is
mostly the synthesis buffers that the base floorplan netlist still held and
that the base's global placement removed (6,736 cells, 506 um2, on
signoff-3's netlist in run narrow-1). The 54% is taken on the base
figure, so that it measures the same netlist that the 48% did.

Netlist
^^^^^^^

The strip step (``flow/scripts/narrow_strip.tcl``) reads the routed base
database and removes what the flow will add again:

* fillers, decaps and taps
* every buffer: clock tree, balancing and SRAM clock taps, port, repair and
  hold buffers (the routed netlist holds no synthesis buffer)
* the tree builder's dummy loads, which drive nothing once the tree is gone

Sizes, clones and pin swaps of the base's repair stay. The SRAM clock pins
fall back onto their unit's gated clock, from which ``pre_cts.tcl`` takes
them off again before the tree.
The step checks that no buffer is left, that all 13 SRAM clock pins are on a
net, and that each of the 16 chains still runs from its ``scan_in`` to its
``scan_out``. Its netlist is written flat, and the escaped slashes that the
Verilog reader keeps in flat names are put back (``narrow_names.tcl``), so
that every cell keeps its base name.

Scan chains
^^^^^^^^^^^

The chains are kept as the base stitched them, and the narrowed flow does
not stitch again. Sign-off's frozen check allows only sizes, buffers,
inverter pairs, clones and swaps of like pins against the base's signed-off
netlist, and restitching would rewire every scan input. Sign-off's
equivalence and rtl checks compare scan in functional mode only, with
``scan_en`` at 0, so they would accept either. The chains were stitched for
the base places, and the narrowed placer sees them as ordinary nets. Scan
inputs get hold repair as in the base.

Pins, macros and grid
^^^^^^^^^^^^^^^^^^^^^

* Pins are copied from the base database with their layers and boxes
  (``narrow_pins.tcl``). East pins move west by the strip, 39.312 um. The
  script stops if a north or south pin lies in the eastmost tenth of the
  narrowed die (east of 288.27 um); the nearest ends at 276.9 um (run
  narrow-1).
* Macros are placed by ``macro_place.tcl`` with the base core width, so the
  west and centre rows keep their base places. The history row is derived
  again for the narrowed core (``narrow_macro_place.tcl``, run narrow-3):
  every read-data sink of the four banks stands in the column east of the
  row, so the easternmost bank faces east with its pins beside them, its
  neighbour keeps a 10 um pin channel of its own, and the row starts one
  channel east of the centre row (189.1 um). DR-8 then holds on the real
  core: the row ends at 286.0 um, 33.9 um west of the narrowed core edge,
  and the tree stage's global route has no overflow (492 with the base's
  row, run narrow-2).
* ``pdn.tcl`` also takes the base core width, so every M5, M7 and M9 strap
  west of the new edge lies where it did in the base. The M6 and M8 straps
  end at the new edge. The narrowed grid (``narrow_pdn.tcl``) adds an M5
  pair halfway between the base's, so the core's M5 straps repeat every
  2.7 um: at 5.4 um a column of clock buffers at a row end beside a history
  bank dropped 2.27% (run ir-narrow-1). The feed points for the drop analysis are printed
  again by ``make narrow_power_sources`` for ``signoff/bdec_narrow.toml``.
* From the clock tree on, the narrowed flow uses the base's hooks
  (``flow/backend.mk``), so the same ECO stage can close it.

``make kept_pins`` (``scripts/kept_pins.tcl``) compares the pins of the base
and narrowed databases. It reads both ``.odb`` files in OpenROAD, where each
pin is a named port with one layer and one box, so a pin is matched by name
and compared to the database unit, with no label matching as a GDS would
need. The GDS is written from the same database. North, south and west pins
must have the base's layer and box, east pins must lie on the narrowed edge
in the base's order with the base's size and spacing, and no north or south
pin may lie in the eastmost tenth of the narrowed edges. It names the first
pin that differs and fails on a missing layout or pin.

Targets that the project measures
---------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - How it is measured
   * - Throughput
     - at least 0.5 bytes a cycle
     - ``test=workload``: decoded bytes over cycles from the first input
       beat to the last output beat, header loading included, with
       ``m_axis_tready`` and ``s_axis_tvalid`` high and a 16-cycle
       dictionary, on HTML pages of installed packages compressed with
       under 20% literal bytes; the figure is the slowest job's, and the
       throughput script runs every page at qualities 5 and 11
   * - Cells as placed
     - the planned size under Size
     - Sign-off's placed_cells on the final layout, and its synth_cells on
       the synthesized netlist
   * - Idle power
     - at most 15% of workload power
     - Standard-cell power with clocks running and no job, against the
       workload window, at the typical corner from the final netlist and
       parasitics
   * - Skew
     - 80 ps
     - Spread of clock arrival over every flip-flop and SRAM clock pin on
       ``clk`` and ``lite_clk``, at every corner
   * - Vt mix
     - SLVT at most 35%
     - Share of placed standard cells, physical-only cells excluded
   * - Utilization
     - 48% base, 54% narrowed
     - Floorplan-stage figure as defined above, with the as-placed figure
       beside it; for the narrowed outline, the base floorplan netlist over
       the narrowed core (``make narrow_target_utilization``)
   * - Kept pins
     - exact
     - ``make kept_pins`` on the base and narrowed databases
