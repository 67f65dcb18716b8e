Morehead-BSE block selector: specification
==========================================

The block selector ``bse`` sits beside one attention engine. For every
128-token query block (a row) it scores each key block of the row by the
antidiagonal dot product of their summaries, turns the scores into base-2
softmax weights, sorts the weights and sends the indices of the fewest key
blocks whose weights reach a set fraction of the row total. It is one flat
ASAP7 block with a 1.2 GHz core clock (833 ps), about 50,000 placed cells and
eight SRAM macros. A 100 MHz register ring, asynchronous to the core, carries
its settings.

This document is the specification. The ports, handshakes and resets are
specified in *Morehead-BSE block selector: interface*, and the findings of
the reviews of the plan are in *Morehead-BSE block selector: design review*.
The bit-exact reference model is ``model/bse_model.py``. Where this text and the
model differ, the model is wrong and both are corrected.


Operation
---------

A row consists of one query summary and ``row_len`` key summaries (key
blocks). Each summary holds eight stride-8 residue classes of 128 FP8 E4M3
values. You send the query summary on the 128-bit query port (64 beats) and
the key blocks on the 512-bit key port (16 beats each). The query summary
can be sent ahead, since the block holds two of them.

For each key block the scorer forms the 1,024 products of the antidiagonal
pairing and adds them exactly. The sum is shifted right by ``out_shift`` and
saturated to a 32-bit estimate, which is written into an estimate buffer.
When the row is complete, the softmax unit finds the row maximum and turns
every estimate into a 22-bit weight, and sums the weights into the row
total. The sorter orders the (weight, index) records by descending weight,
and the threshold unit sends indices on the 48-bit index port until the
running sum of the sent weights reaches ``threshold``/65,536 of the total.
The last index of a row carries ``last``.

A row takes its settings (``row_len``, ``threshold``, ``out_shift``) from the
core's working settings at the edge that accepts its first key beat, and keeps
them to its end.


Data formats
------------

Every format below is bit-exact. The reference model implements each one and
the testbench compares every index beat against it.

FP8 E4M3
~~~~~~~~

A byte is ``{s, e[3:0], m[2:0]}`` with bias 7, subnormals and no infinity.

.. list-table::
   :header-rows: 1

   * - Field values
     - Significand ``M`` (4 bits)
     - Exponent ``E``
     - Value
   * - ``e = 0``
     - ``m``
     - 1
     - ``(-1)^s * M * 2^(E-10)``
   * - ``1 <= e <= 15``, not NaN
     - ``8 + m``
     - ``e``
     - ``(-1)^s * M * 2^(E-10)``
   * - ``e = 15``, ``m = 7`` (0x7F, 0xFF)
     - NaN
     -
     - contributes 0, no flag is kept

Corner values: 0x01 is the smallest subnormal (2^-9), 0x08 the smallest
normal (2^-6), 0x38 is 1.0 and 0x7E the largest finite value (448).

Summaries and beats
~~~~~~~~~~~~~~~~~~~

A summary is written ``x[r][e]`` with residue ``r`` = 0..7 and element
``e`` = 0..127.

* Key block: 16 beats of ``key_data[511:0]``. Beat ``b`` carries residue
  ``b/2``, elements ``64*(b%2)`` to ``64*(b%2)+63``. Element ``e`` is at
  bits ``[8*(e%64)+7 : 8*(e%64)]``, so lane ``i`` takes bits ``[8i+7:8i]``.
* Query summary: 64 beats of ``qry_data[127:0]``. Beat ``j`` is bits
  ``[128*(j%4)+127 : 128*(j%4)]`` of query word ``j/4``. Word ``w`` holds
  residue ``w/2``, elements ``64*(w%2)`` to ``64*(w%2)+63``, in the key
  beat's byte order.
* Pairing: key beat ``b`` meets query word ``2*(7 - b/2) + b%2`` lane by lane,
  so residue ``r`` of the query pairs with residue ``7 - r`` of the key.

Products and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~

The product of a query byte and a key byte is the integer

``P = (-1)^(sa^sb) * (Ma*Mb) << (Ea+Eb-2)``

with LSB 2^-18 (value ``P * 2^-18``). ``P`` is 0 when either byte is NaN.
The largest magnitude is 196 * 2^28 (0x7E times 0x7E), below 2^36, so a
product is 37 bits in two's complement.

The accumulator is the signed 48-bit sum of the 1,024 products of one key
block, ``sum over r, e of q[r][e] * k[7-r][e]``. Its magnitude is at most
1,024 * 196 * 2^28, below 2^46, so it cannot overflow.

Estimate
~~~~~~~~

``estimate = sat32(acc >>> s)`` with ``s = min(out_shift, 16)``. The shift
is arithmetic (it rounds towards minus infinity, so -1 stays -1), and
``sat32`` clamps to the range -2^31 to 2^31-1. Because the accumulator stays
below 2^46 in magnitude, an estimate can saturate only for ``s`` below 15.

Weights
~~~~~~~

The row maximum is the signed maximum of the row's estimates. For each
estimate, ``x = row_max - estimate`` is an unsigned number below 2^33, read
with 8 fraction bits. The weight is 0 from a cutoff on: when ``x >= C``.

* Releases 1.3 and 2.0: ``C = 4096`` (16 * 256), 16 binades below the
  maximum. Release 1.3 carries it as a metal-only change of the release-1.2
  layout; release 2.0 carries the same cutoff in the RTL
  (``rtl/bse_exp2.v``), with the bench, the models and the cases of
  release 1.3.
* Releases 1.0 to 1.2: ``C = 5632`` (22 * 256), 22 binades below the maximum.

Release 1.3 moved the cutoff because at thresholds near 1 (0xFF00 and
above) a row with a few heavy blocks selected every block down to 2^-21 of
the maximum: hundreds of nearly empty key blocks that the gather engine
fetches for nothing. A block 16 binades down holds under 2^-16 of the
maximum's mass, and 1,024 of them together under 1/64 of it. The smallest
nonzero weight becomes 32 (``x = 4095``). The row total, the stop limit and
the selection change only for rows with blocks in the band
``4096 <= x < 5632``, where release 1.2 gives weights 32 to 1. Release 1.3
makes the change in metal only on the release-1.2 layout (section
"Metal-only ECO").

Otherwise, with ``n = x[12:8]`` (0 to 15 in releases 1.3 and 2.0, 0 to 21 before),
``i = x[7:4]`` and ``r = x[3:0]``:

``v = T[i] - (((T[i] - T[i+1]) * r) >> 4)``

``w = v >> (n + 1)``

The table holds ``T[i] = floor(2^22 * 2^(-i/16) + 0.5)``:

.. list-table::
   :header-rows: 1

   * - ``i``
     - ``T[i]``
     - ``i``
     - ``T[i]``
     - ``i``
     - ``T[i]``
   * - 0
     - 4,194,304
     - 6
     - 3,234,251
     - 12
     - 2,493,948
   * - 1
     - 4,016,479
     - 7
     - 3,097,129
     - 13
     - 2,388,213
   * - 2
     - 3,846,194
     - 8
     - 2,965,821
     - 14
     - 2,286,960
   * - 3
     - 3,683,128
     - 9
     - 2,840,080
     - 15
     - 2,190,001
   * - 4
     - 3,526,975
     - 10
     - 2,719,670
     - 16
     - 2,097,152
   * - 5
     - 3,377,443
     - 11
     - 2,604,365
     -
     -

The weight is 22 bits wide. Values the unit tests of the model check by hand,
for each cutoff (the model in ``model/`` is release 1.3's and 2.0's; release
1.2's is the one at release 1.2's commit):

.. list-table::
   :header-rows: 1

   * - ``x``
     - 0
     - 1
     - 16
     - 255
     - 256
     - 3840
     - 4095
     - 4096
     - 5376
     - 5631
     - 5632
   * - weight, releases 1.3 and 2.0
     - 2,097,152
     - 2,091,595
     - 2,008,239
     - 1,051,478
     - 1,048,576
     - 64
     - 32
     - 0
     - 0
     - 0
     - 0
   * - weight, releases 1.0 to 1.2
     - 2,097,152
     - 2,091,595
     - 2,008,239
     - 1,051,478
     - 1,048,576
     - 64
     - 32
     - 32
     - 1
     - 0
     - 0

Worked for ``x = 4095``: ``n = 15``, ``i = 15``, ``r = 15``;
``v = 2,190,001 - ((92,849 * 15) >> 4) = 2,190,001 - 87,045 = 2,102,956``;
``w = 2,102,956 >> 16 = 32``. For ``x = 4096`` release 1.2 gives
``T[0] >> 17 = 32``, releases 1.3 and 2.0 give 0.

The row total is the unsigned 32-bit sum of the row's weights. It is at most
1,024 * 2^21 = 2^31, and at least 2^21 because the maximum has weight 2^21.

Selection and stop rule
~~~~~~~~~~~~~~~~~~~~~~~

The records (weight, key index) of a row are ordered by weight, descending,
with ties going to the lower index. The block emits them in that order.
After emitting record ``k`` it stops if

``(running_sum_k << 16) >= threshold * total``

where ``running_sum_k`` includes record ``k`` and the compare is 48 bits
wide. The stopping record carries ``last = 1``. Every row emits at least one
index, and thresholds 0 and 1 emit exactly one. The running sum reaches the
total at the last record of nonzero weight, so a record of weight 0 is never
emitted.

Index beat
~~~~~~~~~~

``idx_data[47:0] = {row_seq[14:0], last, weight[21:0], key_index[9:0]}``.
``row_seq`` is the number of rows started since the core reset ended, modulo
2^15, so the first row is 0.

Settings word
~~~~~~~~~~~~~

The settings word is 31 bits wide and is shifted into the ring LSB first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
     - Reset value
   * - ``[9:0]``
     - ``row_len``
     - key blocks in a row, 0 means 1,024
     - 0 (1,024)
   * - ``[25:10]``
     - ``threshold``
     - stop fraction, in units of 2^-16 of the row total
     - 0xE666
   * - ``[30:26]``
     - ``out_shift``
     - right shift of the accumulator, values above 16 act as 16
     - 0

The reset word is 0x03999800.


Units and pipeline
------------------

All units except the ring run on ``clk``. Module names are those of the RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Query tile buffer
     - ``bse_qbuf``
     - pairs A and B of 64x256 SRAMs, 512-bit staging register
   * - Scorer
     - ``bse_scorer``, ``bse_lane``, ``bse_cluster``, ``bse_tree_center``, ``bse_acc``
     - LANES multiply lanes, reduction tree in 8 clusters and one central stage, 48-bit accumulator
   * - Estimate store
     - ``bse_estore``
     - two 256x128 SRAMs (E0, E1), staging word, two row descriptors
   * - Softmax
     - ``bse_softmax``, ``bse_exp2``
     - row maximum, four exponent units, row total
   * - Sorter
     - ``bse_sorter``
     - sorting network for runs of 8, two-way merge over two 256x128 SRAMs (S0, S1)
   * - Threshold
     - ``bse_thresh``
     - pipelined ``threshold * total``, running sum, stop compare, skid buffer
   * - Settings
     - ``bse_ring`` (ring domain), ``bse_cfg``
     - shift register, ``latest``, holding register, request and acknowledge, working settings

Scorer cycle budget
~~~~~~~~~~~~~~~~~~~

At LANES = 64 a key beat is consumed in one cycle, so an estimate takes 16
cycles and a row of 1,024 key blocks takes 16,384 cycles. Let t0 be the
``clk`` edge that accepts the last key beat of an estimate.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register stage
   * - t0
     - last key beat accepted into the lane input registers
   * - t0+1
     - significand products and exponent sums
   * - t0+2
     - products aligned to 37-bit two's complement
   * - t0+3
     - cluster carry-save sums (8 clusters of LANES/8 lanes)
   * - t0+4
     - central carry-save stage
   * - t0+5
     - carry-propagate sum of the beat
   * - t0+6
     - 48-bit accumulator
   * - t0+7
     - shifted and saturated estimate, staging word
   * - t0+8
     - estimate SRAM write edge

The requirement is a write at most 9 cycles after the last key operand
enters, so 64 lanes leave one cycle of margin. At LANES = 32 a key beat is
consumed over two cycles and the last estimate is written at t0+9, exactly at
the bound. No stage may then be added.

Every beat carries a row tag (buffer select, first and last estimate of the
row) from t0+1 to t0+8. The shift stage, the estimate address and the running
row maximum follow the tag. The scorer latches ``out_shift`` at a row's first
key beat, so a row whose last estimates are still in the pipeline is never
shifted with the next row's setting.

Query buffer hand-off
~~~~~~~~~~~~~~~~~~~~~

Each query pair holds one summary in 16 of its 64 words (no shallower 256-bit
macro exists in the kit). Four query beats are assembled into a 512-bit word
and written in one access. One pair is current, the one that the next or the
active row reads. The other pair is loaded from the port. If the current pair
is empty, it is loaded first.

A pair's ``full`` flag is set when its word 15 is written. When the active
row's last key beat has been read, the current pair becomes free and the
other pair becomes current. A row can start only when its pair is full,
because its first key beat (residue 0) already needs query words 14 and 15.
The scorer reads only a full pair and the port writes only a pair that is not
full, so a pair is never loaded while it is read.

Estimate buffer hand-off
~~~~~~~~~~~~~~~~~~~~~~~~

Row ``n`` is written into buffer ``n mod 2``. A 128-bit staging register
holds the four estimates of the current word, and the whole word is written at
every estimate, so each estimate is in its SRAM within the budget above.
Word ``k`` holds estimates ``4k`` to ``4k+3``, estimate ``4k+j`` at bits
``[32j+31:32j]``. Slots of the last word beyond ``row_len`` hold stale data,
which the selection treats as absent.

Each buffer has a row descriptor ``{row_max[31:0], row_len[9:0],
threshold[15:0], row_seq[14:0]}``, written with the row's last estimate.
The scorer starts a row only when buffer ``n mod 2`` is free. The selection
takes the buffers in turn (0, 1, 0 and so on), and frees one as soon as the
softmax unit has read all its words. The scorer then owns it again.

Three rows can be live at once: row ``n`` in the sorter and threshold unit,
row ``n+1`` finished in the other buffer, and row ``n+2`` being scored into
the buffer that row ``n`` has just freed. Up to two earlier rows may still
have index beats waiting at the port. Row ``n+2`` rewrites the descriptor
of that buffer with its last estimate while row ``n`` may still be sorted. For
this reason the selection copies ``row_max``, ``row_len``, ``threshold`` and
``row_seq`` into registers of its own when it starts a row, and uses only that
copy until the row's last index has left.

Sorter buffer hand-off
~~~~~~~~~~~~~~~~~~~~~~

One row is in the selection at a time. The softmax unit reads one estimate
word (four estimates) a cycle, and a sorting network over two words writes
runs of 8 records into S0. Merge passes read both runs of a merge from one
SRAM, through prefetch buffers, and write the other, one record a cycle, with
a one-cycle compare of the run heads. S0 and S1 alternate, so no SRAM is read
and written in one cycle. Runs grow from 8 to 512 records in six written
passes. The last pass streams straight into the threshold unit. A row shorter
than a power-of-two multiple of 8 is padded with records of weight 0 and
index at least ``row_len``, which sort after every real record and are never
emitted. The next row enters the selection only after the previous row's last
pass has finished.

Selection cycle budget at ``row_len`` 1,024 with ``idx_ready`` high (hand
count):

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - softmax read and runs of 8
     - 256
   * - six merge passes written
     - 6,144
   * - last pass streamed
     - 1,024
   * - pipeline stages
     - about 26
   * - total, last estimate to last index
     - about 7,450 (limit 9,000)

Scoring a row of 1,024 takes 16,384 cycles, so at full rate the selection
never holds up the scorer. The testbench measures the port-visible latency,
from the last key beat of a row to its last index, against 9,009 cycles.


Settings crossing
-----------------

The ring runs on ``ring_clk`` with ``ring_rst``, the synchronized
``ring_rst_n``. It also sees ``core_rst_r``, ``rst_n`` synchronized by its own
two-flop synchronizer in the ring domain. Synchronizer flops have no reset.

.. list-table::
   :header-rows: 1

   * - Register
     - Domain
     - Reset by
     - Behaviour
   * - ``sr[30:0]``
     - ring
     - ``ring_rst``, to the reset word
     - with ``ring_shift``: ``sr <= {ring_in, sr[30:1]}``; ``ring_out = sr[0]``
   * - ``latest[30:0]``
     - ring
     - ``ring_rst``, to the reset word
     - with ``ring_update``: ``latest <= sr`` (the value before a shift at the same edge)
   * - ``fresh``
     - ring
     - ``ring_rst``, to 0
     - set by ``ring_update``, cleared when a transfer starts
   * - ``hold[30:0]``
     - ring
     - none
     - loaded from ``latest`` when a transfer starts
   * - ``req``
     - ring
     - ``core_rst_r``, to 0
     - set when a transfer starts, cleared when the synchronized acknowledge is seen
   * - working settings
     - core
     - ``rst``, to the reset word
     - loaded from ``hold`` when the synchronized request is seen
   * - ``ack``, ``loaded``
     - core
     - ``rst``, to 0
     - set with the working settings. ``ack`` falls after the request falls

A transfer starts at a ``ring_clk`` edge where ``req``, the synchronized
acknowledge, ``ring_rst`` and ``core_rst_r`` are all 0 and either ``fresh``
is set or the synchronized ``loaded`` is 0. The ring then loads ``hold`` from
``latest``, sets ``req`` and clears ``fresh``. A ``ring_update`` at the same
edge sets ``fresh`` again, so the new word follows in a second transfer. The
core copies ``hold`` without synchronizers, because ``hold`` is stable while
the request is high. The acknowledge returns through a synchronizer, and the
ring clears ``req`` when it sees it (also during a ring reset).

The consequences are:

* The last word written to ``latest`` before a transfer starts is the one
  sent. Intermediate updates may never reach the core.
* A ring reset never cuts a transfer in half, since ``hold`` and ``req`` are
  not touched by it. A ring reset alone leaves the core's working settings
  as they are.
* A core reset clears ``loaded``. The ring drops a pending request while the
  core is in reset and, once both are running, sends ``latest`` again.
* ``key_ready`` stays low until ``loaded`` is set, so the first row after a
  core reset runs on the ring's settings.

The timing bounds of this crossing (reset lengths, the reset-to-ready time,
the first ring edge after a ring reset and the worst-case landing of an
update) are given in the interface document.


Floorplan
---------

The floorplan follows the data flow from west to east: key and query ports,
query SRAMs, lane clusters, the central tree stage and accumulator, the
estimate SRAMs, the selection logic, and the sorter SRAMs beside the index
port. The figures in this section are from a hand count and the
kit's LEF unless a run is named. They are fixed at RTL freeze from the first
placed netlist.

Outline
~~~~~~~

The RTL was frozen at commit 6bca5a5, and the outline with it. The die is
159.192 um wide and 254.880 um tall (1.601 to 1), 40,574.86 um2, with a core
inset of 2.160 um on each side (38,804.73 um2). It is sized for 48% starting
utilization. Starting utilization counts the standard cells of the netlist as
it is first placed (scan flops, clock gates and tap cells included) plus the
macros, over the core area. Synthesis maps to scan flops and inserts clock
gates from its first run, so the count is right before the outline is frozen.
The floorplan script (``flow/die_size.tcl``) derived the outline from the
frozen netlist (48.03% by its estimate), and the floorplan database of the
frozen outline reads 47.96%. The macros take 11,842 um2 of it.

An RTL change after the freeze needs a reason from a report, a review or a
failing test, named in its commit.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Instance
     - Kit macro
     - Size (um, kit LEF)
     - Place
     - Pins face
   * - QA0
     - ``u_qbuf.u_sram_a0.u_ram``
     - fakeram7_64x256
     - 33.25 x 46.8
     - west edge, top
     - east (flipped)
   * - QB0
     - ``u_qbuf.u_sram_b0.u_ram``
     - fakeram7_64x256
     - 33.25 x 46.8
     - west edge, below QA0
     - east (flipped)
   * - QB1
     - ``u_qbuf.u_sram_b1.u_ram``
     - fakeram7_64x256
     - 33.25 x 46.8
     - west edge, below the middle gap
     - east (flipped)
   * - QA1
     - ``u_qbuf.u_sram_a1.u_ram``
     - fakeram7_64x256
     - 33.25 x 46.8
     - west edge, bottom
     - east (flipped)
   * - E0
     - ``u_estore.u_sram_e0.u_ram``
     - fakeram_256x128
     - 16.72 x 84.0
     - about 0.65 of the width, top
     - east (flipped)
   * - E1
     - ``u_estore.u_sram_e1.u_ram``
     - fakeram_256x128
     - 16.72 x 84.0
     - about 0.65 of the width, bottom
     - east (flipped)
   * - S0
     - ``u_sorter.u_sram_s0.u_ram``
     - fakeram_256x128
     - 16.72 x 84.0
     - east edge, top
     - west
   * - S1
     - ``u_sorter.u_sram_s1.u_ram``
     - fakeram_256x128
     - 16.72 x 84.0
     - east edge, bottom
     - west

The low half of each query pair (bits 255:0, QA0 and QB0) feeds lanes 0 to
31 in the north half, and the high half (QA1 and QB1) feeds lanes 32 to 63
in the south half. The lane clusters stand in 2 columns by 4 rows east of the
query SRAMs, each at the height of its key pins and SRAM bits. The central
tree stage and the accumulator are at mid-height, east of the clusters, and
reach the estimate SRAMs through the gap between E0 and E1. The selection
column (softmax, sorter control, threshold and the store's read side) lies
between the estimate and the sorter SRAMs. The ring domain logic sits at the
south edge.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer and order
   * - ``key_data[255:0]``
     - west, north half
     - M6 where an SRAM lies behind the pin, ordered to match lanes 0 to 31
   * - ``key_data[511:256]``
     - west, south half
     - M6 where an SRAM lies behind the pin, ordered to match lanes 32 to 63
   * - ``key_valid``, ``key_ready``, ``qry_*``, ``clk``, ``rst_n``
     - west, middle gap
     - M4 or M6
   * - ``idx_valid``, ``idx_ready``, ``idx_data[47:0]``
     - east, between S0 and S1
     - M4 or M6
   * - ``ring_*``, ``scan_*``
     - south
     - M5

The query SRAMs block M1 to M4, so the key pins in front of them escape on
M6. The 512 key wires take about 17.5% of the M6 tracks over the 187 um of the
query SRAM column (64 nm pitch, hand count).

Ring domain
~~~~~~~~~~~

The ring domain's logic sits at the south edge, by the ring and scan pins.
From release 2.0 the floorplan holds it there with an inclusive region
(``flow/ring_region.tcl``): every register and clock gate that ``ring_clk``
reaches through the clock network (106 cells, 38.3 um2, found by walking the
clock net from its port) is kept in a box 20 um wide on the core's bottom
rows, centred on the ring pins' stretch, at 25% of the box's area
(54.918 to 74.898 um by 2.160 to 9.990 um). Other cells may stand in the
box. Without the region the placer drew the ring's registers 80 to 150 um up
the die towards their loads, and ``scan_en``, which enters at the south edge
and must reach the ring's scan flops and clock gates within the core port
budget, missed setup by 30 ps at SS at the first global route of the
release-2.0 netlist. The ring's crossings into the core are bounded by one
core period, which a path across the die meets with room.

M7 reservation
~~~~~~~~~~~~~~

M7 is vertical with a 64 nm pitch (kit technology LEF), about 2,450 tracks
across the die. Every third track of the M7 grid is reserved for the
accelerator's network bus passing overhead, about 818 tracks. The floorplan
script places a one-track routing blockage on each reserved track. The two
thirds kept must show zero global-route overflow. The abstract LEF that is
handed to the top level must obstruct the M7 tracks that the block may use and
leave the reserved tracks open, and no power strap or via pad of the block may
lie on a reserved track.

Power grid
~~~~~~~~~~

The standard cell rows have M1 and M2 rails. The mesh is on M8 (horizontal)
and M9 (vertical). M9 carries the block's supply pins. Via stacks connect the
mesh to the rails, and M5 straps over each SRAM reach its M4 supply pins.
Further straps on M5 to M7 are added only where the drop needs them, and they
keep off the reserved M7 tracks. The limit is a static drop of 2% per rail
(12.6 mV at 0.63 V) at the SS corner, with 3 mW per SRAM macro (the
specification's figure, which the sign-off adds to each SRAM's own Liberty
power; its IR check draws the current of that total power). A
hand estimate gives below 1 mV on the rails at a 10 um M9 strap pitch. It
is replaced by the figure of the sign-off IR check when that has run.

Clock structure
~~~~~~~~~~~~~~~

The ``clk`` root is at the core centre. One tree drives the registers and the
SRAM clock pins, routed on M5 and M6 with a non-default rule. Clock gates
(``bse_icg``) sit per lane cluster, central tree stage, accumulator, estimate
store, softmax, sorter and threshold unit, and on the wide registers of the
ring and the settings. Every gate is enabled while its domain's reset is
asserted, so the registers behind it take the synchronous reset. The test
enable of every gate is ``scan_en``. ``ring_clk`` has a small tree at the
south edge. There is no asynchronous flop: both resets enter two-flop
synchronizers, and every other register resets synchronously.


Scan
----

Flops are swapped to SDFH scan flops after the floorplan (QN output only, so
the chains invert) and stitched by location after a first global placement.
There are 18 core chains of at most 600 flops (``scan_in[17:0]``,
``scan_out[17:0]``) and one ring chain (``scan_ring_in``, ``scan_ring_out``).
Chains do not cross clock domains, so no lock-up latch is needed. No chain
ends on the first stage of a synchronizer. In the shift mode both ``clk`` and
``ring_clk`` run at 5 ns (200 MHz) and ``scan_en`` is timed, not held by case
analysis.


Spare cells
-----------

The block carries spare gates, spare scan flops and tie cells, placed and
tied in its base layers, so that a logic or timing fix can be made in the
metal and via layers alone. The spares add no port, no pin and no RTL. They
count in the placed cells, the SLVT share, power and IR drop like any cell.
``flow/spares.tcl`` builds them on the floorplan; ``make check-spares``
checks them in the final layout; the ECO stage (section "Metal-only ECO")
uses them.

Group contents
~~~~~~~~~~~~~~

A group holds 13 cells. All are RVT: no spare is SLVT, and RVT is the kit
flavour of 92.4% of the synthesized cells (synthesis at 800 ps, 39,223
cells), so a spare matches the cells it replaces.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
     - Inputs tied to
     - Reason
   * - ``nand2_0``, ``nand2_1``
     - NAND2x1_ASAP7_75t_R
     - 2
     - low tie
     - Any small function is built from NAND2 and NOR2. The synthesized netlist has 484 NAND2 and 410 NOR2 cells.
   * - ``nor2_0``, ``nor2_1``
     - NOR2x1_ASAP7_75t_R
     - 2
     - high tie
     - As above.
   * - ``inv_0``, ``inv_1``
     - INVx1_ASAP7_75t_R
     - 2
     - high tie
     - The most common logic cell of the synthesized netlist (7,876 inverters). Two serve the hold mux below: the inverse of the gate's enable and of the new data.
   * - ``aoi22_0``, ``aoi22_1``
     - AOI22x1_ASAP7_75t_R
     - 2
     - low tie
     - One AOI22 with two inverters is the hold mux of one register bit; the second AOI22 serves an AND-OR term. AND-OR cells (AO32, AO21 and the rest) are 24% of the synthesized cells.
   * - ``xor2_0``
     - XOR2x1_ASAP7_75t_R
     - 1
     - high tie
     - Sum and compare logic (3,037 full adders, 547 XOR2 and 266 XNOR2 in the synthesized netlist) is mended with an exclusive-or.
   * - ``buf_0``
     - BUFx4_ASAP7_75t_R
     - 1
     - high tie
     - Buffered repair of a long or loaded net. The flow's repair buffers are mostly BUFx2 and BUFx4 of RVT (5,634 and 2,061 in the final netlist of grade-1).
   * - ``flop_0``
     - SDFHx1_ASAP7_75t_R
     - 1
     - D on the low tie
     - The flow's scan flop (9,847 of the 9,962 synthesized flops are the RVT DFFHQNx1 that becomes SDFHx1_R).
   * - ``tiehi``, ``tielo``
     - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 1 each
     - (drivers)
     - Constants for the spare inputs, and for a patch that needs a constant.

Each group has two tie nets, ``spare_gNNN_hi`` and ``spare_gNNN_lo``. Every
spare gate input is on one of them; every spare gate output is left
unconnected. Both tie cells carry loads, so both tie nets are routed in the
base.

Kinds of change
~~~~~~~~~~~~~~~

A group can build:

* a small combinational change, of up to two NAND2, two NOR2, two AOI22, two
  inverters and one XOR2, with inputs taken from any net within reach;
* one register bit behind a clock gate. In grade-1, 8,984 of the 9,859 core
  registers sit behind a clock gate (``runs/grade-1.rst``). A free-running
  spare flop holds such a bit only with a hold mux on the gate's enable
  ``en``. With ``d`` the new data, the flop's ``D`` is
  ``AOI22(en, INV(d), INV(en), QN)``: it loads ``d`` where ``en`` is 1 and
  keeps its value (the inverse of ``QN``) where ``en`` is 0. The clock gate
  samples ``en`` at the same edge, so the spare bit follows the gated one;
* a buffered repair with the BUFx4, and a constant from a tie cell.

A change that needs more than one group's cells takes them from the groups
around it; each group used stops counting as complete (below).

Names and connections
~~~~~~~~~~~~~~~~~~~~~

Spares are named ``spare_gNNN_ROLE``: ``NNN`` is the group's number (three
digits) and ``ROLE`` the role of the table. The pattern ``spare_*`` marks a
spare.

* Spare gates and tie cells are dont_touch, and so are the tie nets: repair
  neither removes, resizes nor buffers them.
* The spare flop is left free of dont_touch, since a dont_touch flop stops
  the tree builder. Its ``CLK`` is on ``clk`` ahead of the clock gates, so it
  is a sink of the core clock tree. Its ``SE`` is on ``scan_en`` and its
  ``D`` on the group's low tie. The scan stitcher chains it with every other
  core flop after the first global placement (section "Scan"), so full scan
  needs no exemption and manufacturing test covers it.
* All spares are placed FIXED on the floorplan, before any placement; the
  placers and legalizers do not move them.

Placement
~~~~~~~~~

A group stands in two adjacent rows, 50 sites (2.70 um) wide: the flop, the
XOR2, the buffer and the ties in the lower row, the eight simple gates in the
upper one. Its farthest member lies 1.4 um from its centre, in Manhattan
distance.

The bar: every placed standard cell has every cell of some complete group
within 25 um Manhattan distance (to the group's farthest member). A group is
complete while none of its spares is used. Group centres stand on a square
grid of 22 um over the core (8 by 12 points). With Manhattan distance, every
point of a square grid's cell lies within one pitch of at least two grid
points. On the bare grid every cell would have two groups within
22 + 1.4 = 23.4 um, so the bar holds after an ECO has used any one group. A
grid point on an SRAM,
its halo, a blockage or a tap moves to the nearest free place within 12 um,
or is dropped if there is none (on the SRAMs). A check over the rows, every
fourth row and every 1 um along it, then adds a group at each sampled site
with fewer than two groups within 23.96 um (the bar less the largest
distance from a site to its nearest sample). No group enters an SRAM halo, a
blockage or the query stacks' capped-density windows (section "Floorplan").

Moved and added groups stand off the grid, so the check over the rows, not
the grid, is what guarantees two groups within the bar. Figures of run
base-1 (``runs/base-1.rst``): 72 groups from the grid, 21 added by the check,
93 groups and 1,209 spare cells. ``make check-spares`` on its final layout:
spare share 2.42% (1,209 of 50,058 standard cells), largest distance to the
nearest complete group 23.08 um, to the second-nearest 24.46 um, and no cell
with fewer than two complete groups within 25 um.


Metal-only ECO
--------------

A change that the spares can build is made in the metal and via layers
alone, as a scripted stage on the routed base: ``make eco ECO=eco/NAME.tcl``
writes ``build/eco/NAME/``, and ``make eco-checks ECO=eco/NAME.tcl`` runs
the own checks on its result. ``eco/README.rst`` gives the patch commands
and the steps; in short:

* The patch names the spares that it uses (``eco_use``) and the nets that
  pins join and leave (``eco_net``, ``eco_connect``, ``eco_disconnect``).
  A spare must be unused in the base. Every net that gains or loses a pin is
  touched, the group's tie nets too. No clock net may be touched.
* Only the touched nets are routed. The router of the place-and-route tool
  also moves untouched neighbours and the clock trunks when it routes
  incrementally on a routed database, and a metal-only change cannot add a
  hold cell to win back the arrival that a moved trunk costs. So a scratch
  session reads the patched DEF, makes every untouched net special with its
  wires as special wires, routes the touched nets, and their wiring is
  spliced into the patched DEF.
* The stage compares the result with the base's final DEF and fails on any
  difference outside the touched nets' wiring: components, fill, pins,
  blockages, supply wiring and every untouched net. It prints the nets
  rerouted and the shapes removed and added on each layer.
* It writes the DEF, the netlists, the SPEF and the GDS into its own folder,
  and reports the worst setup at SS and hold at FF through each touched net,
  in the patched layout and, in a session of the same kind, in the base.
* ``signoff/bse_1250_eco.toml`` signs a patched layout off against the base:
  its frozen check keeps the base layers (the same cells in the same places,
  fill included), pins, outline and ports, and the layers above M7.
  ``make eco-checks`` runs the scan flush, the spare check with the patch's
  used spares, and the reserved-track check.

The rehearsal of the stage on the release-1.2 base is recorded in
``runs/eco-rehearsal-1.rst``.

An ECO that changes function keeps the frozen design's RTL, bench, models,
cases and scripts as they are, so that make rebuilds the base byte for byte.
Its RTL, model, bench and case changes are one patch in ``eco/`` that
``make eco-src`` applies to a copy under ``build/eco_src/``; the copy is
synthesized (``make eco-synth``), and the patched layout is proved against
that synthesis and the copy's RTL. The patched RTL makes the change at the
same registers as the layout patch, so that the proof matches registers one
to one. Each level has an ECO configuration with the level's limits, a
``[frozen]`` table that starts from the rebuilt base's final DEF (base
layers, pins, outline, ports and the supply layers V7, M8, V8 and M9 kept),
goals of 0 cells added, removed and moved, and faults aimed at the patched
files. A new case is seen to fail on the frozen RTL with the patched bench
(``make eco-case-on-base``). The GDS of the patched layout is compared with
the base's layer by layer (``make eco-masks``): the layers whose geometry
differs are the masks that the revision needs, and a difference on a
front-end layer or on V7 to M9 fails. Touched paths keep at least 50 ps of
setup at SS at 800 ps and 30 ps of hold at FF, and one spare group serves a
patch unless timing needs a second.

A patch finds its targets by query, from the RTL's names of registers and
wrapper instances and from the pins and nets that join them
(``eco_register``, ``eco_net_of``, ``eco_loads``, ``eco_logic_loads``,
``eco_distance`` in ``eco/README.rst``), never from the numbers that
synthesis gives to other cells and nets: a new synthesis renumbers those,
and an old number would name another cell. The rehearsals R-A and R-B are
written so from release 2.0 on, and their spare group is chosen again on
each new placement by the bar above (``runs/eco-rehearsal-2.rst``).

Release 1.3 is such an ECO, ``eco/cutoff16``: the weight cutoff of section
"Weights" moves from 5632 to 4096. Its patch names cells by synthesis
number and applies to release 1.2's base alone, which commit c81a826
builds; every make target of it refuses another base. Release 2.0 carries
the same function in ``rtl/``. Each exponent unit's new zero flag is
``base_zero | base_shift[4]`` into ``final_zero``, a NAND2 of the two
registers' QN nets, all four built from spare group 034. Its runs are in
``runs/eco-cutoff16-1.rst`` and ``runs/release-1.3.rst``.


Routing and repair stages
-------------------------

The stages after routing (``shift-hold``, ``hold-fast``, ``final``) hand
each extraction to the timer at once (``extract_parasitics -for_timing``);
the final stage writes the hand-off SPEF from a full extraction and reads it
back before its closing report. Up to release 1.3 the first report of each
of those stages read the design with no wires (the tool's message
LPN-0014), hold -15.7 ps at FF in base-1. The ``hold-fast`` stage loads the
fast corner alone, as the sign-off reads hold, and therefore cannot see
setup at SS: it mends only the ends that miss the hold margin
(``-hold_missed_only``), and the stages with both corners loaded pad the
ends that meet hold narrowly. Each port keeps its own buffer: the net
between a port and its buffer is held from placement on, so that setup
repair cannot take the buffer out. After its hold repair the clock tree
stage buffers every wire longer than 60 um (``repair_design
-max_wire_length``), since hold repair on placement estimates groups loads
by delay and can leave one buffer driving loads 100 um apart.

The GDS holds only layers of the kit's layer map: placement blockages and
regions are not streamed, and ``scripts/check_gds_layers.py`` lists the
layers of each GDS that the flow writes and fails on any outside the map.

Derivative outline
------------------

Level ``bse_u60`` is the same block on a denser outline, for chips that
carry many instances. It has level ``bse``'s function, RTL, bench, clocks,
modes, 833 ps period, port budgets, layers, M7 reservation and limits, and a
die of 142.776 x 228.420 um (1.6 to 1, 32,612.9 um2, 19.6% less than
40,574.9 um2). ``flow/die_size.tcl`` gives that outline at 60% starting
utilization on the base's synthesis netlist (59.96% by its estimate, spares
not counted). The derivative is laid out from that netlist (39,082 cells), with
no synthesis of its own, into a layout folder of its own.

Layouts
~~~~~~~

Each layout has its own folder, flow variables and settings file, and its
build stamps hold all three.

.. list-table::
   :header-rows: 1

   * - Layout
     - Levels
     - Folder
     - Flow variables
     - Settings
   * - base
     - ``bse``, ``bse_1250``
     - ``build/pnr``
     - level ``bse_1250``'s (800 ps)
     - ``flow/settings.tcl``
   * - derivative
     - ``bse_u60``
     - ``build/u60/pnr``
     - level ``bse_u60``'s (833 ps)
     - ``flow/settings_u60.tcl``

Every flow script reads the settings file named by ``LAYOUT_SETTINGS``,
which make sets from ``GRADE``. Synthesis always takes the base's
variables, so both layouts start from one netlist. The floorplan check
reads the settings file of the layout that it checks: the base is held to
159.192 x 254.880 um, 48% starting utilization and at most 56% placed, the
derivative to 142.776 x 228.420 um, 60% and at most 68% placed. Each
ceiling is eight points over the start, room for the clock tree, hold
buffers and repair. ``make check-floorplan-swapped`` runs each layout's
check on the other's settings, and both must fail on the outline. A
change to a flow script that both layouts share may not change the base:
``make check-base-2`` compares the base's final DEF and netlist with release
2.0's MD5 sums (``flow/base-2.md5``).

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scripts place the macros, pins, crossing windows, ring region and spare
groups by the same rules as on the base, so the topology is unchanged. The
core is 138.456 x 224.100 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Derivative
   * - Query stack middle gap
     - 63.0 um
     - 36.6 um
   * - Lane region between the query and estimate SRAMs
     - 59.1 um
     - 48.4 um
   * - Estimate column (centre at 0.65 of the core width)
     - 94.467 to 111.187 um
     - 83.796 to 100.516 um
   * - Channel between the estimate and sorter SRAMs
     - 29.1 um
     - 23.4 um
   * - Sorter SRAMs (east edge)
     - 140.312 to 157.032 um
     - 123.896 to 140.616 um
   * - Crossing windows (x; north and south stack)
     - 38.556 to 47.410 um; y 193.488 to 218.232 and 36.672 to 61.416 um
     - 38.556 to 47.410 um; y 166.992 to 191.736 and 36.672 to 61.416 um
   * - Ring region
     - 54.918 to 74.898 um
     - 49.626 to 69.606 um
   * - Spare groups
     - 93 (1,209 cells)
     - 76 (988 cells)

The estimate column stays at 0.65 of the core width. At the first global
route of the derivative the guides fill 46.8% of the M3 tracks in the lane
region and 46.4% in the channel east of the estimate SRAMs (base 42.9% and
43.5%), so neither side of the column asks for the other's width. At SS the
worst register paths of the final stage run from a lane cluster to the tree
centre (+40.8 ps), in the lane region, and from E1's read port to the
softmax (+40.9 ps), in the channel. Both regions are equally tight, and a
move of the column would narrow one of them. The crossing windows are
measured again by ``flow/crossings.tcl`` from the SRAMs' read pins;
inside them the guides fill 64% of M3 and at most 53% of M5 and M7 in the
north window, against 57% and 45% on the base, and no gcell of M7 in either
window reaches 90% of its kept tracks (run u60-1).

Pins keep their names, edges, layers and order; ``flow/pins.tcl`` spreads
them over the derivative's shorter edges from the SRAMs' places, as on the
base. On the south edge the ring pins follow the pins of five scan chains on
both outlines (setting ``scan_chains_west_of_ring``). The share of the edge,
which the script used before, gave five chains on the base and four on the
derivative, an order that release 2.0's pins do not have. The M7 reservation counts from the die's first track (744 of 2,231
tracks reserved).

Supply bumps of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bump rule is the base's: each rail's bumps stand on a 50 um grid, VSS
offset from VDD by half a pitch in both directions, a 16 um pad over M9
straps of its net, and no bump whose pad would leave the block. Across
142.776 um the pads of six columns fit, alternating VDD and VSS 25 um apart,
and nine rows fit up 228.420 um. The sorter SRAMs are 16.72 um wide, so one
rail's column can stand over them. VSS takes it, as on the base, with five
rows; VDD's east column stands 25 um to the west over the channel between the
estimate and sorter SRAMs, as the base's stands over its channel.

.. list-table::
   :header-rows: 1

   * - Rail
     - First bump (um)
     - Columns x (um)
     - Rows y (um)
     - Feed points
   * - ``VDD``
     - (8.9, 39.2)
     - 8.9, 58.9, 108.9
     - 39.2, 89.2, 139.2, 189.2
     - 64
   * - ``VSS``
     - (33.9, 14.2)
     - 33.9, 83.9, 133.9
     - 14.2, 64.2, 114.2, 164.2, 214.2
     - 100

With the base's origin (17, 15) the derivative keeps 8 of 15 VSS bumps and
loses the column over the sorter SRAMs. The flow's grid analysis of the
floorplan (``make GRADE=u60 grid-ir``, SRAMs at 6.4 mW each, cells not yet
placed) gave 4.65 mV on VDD and 9.51 mV on VSS with the base's origin, and
8.36 mV and 5.91 mV with the origin above. The origins stand in each layout's
settings file, and the sign-off's supply points of each layout are written
from the final stage's feed points (``signoff/bse_supply.toml``,
``signoff/bse_u60_supply.toml``, ``make supply-points``; ``make
check-supply-points`` fails when they differ).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Measured by
   * - Cells
     - about 50,000 placed at LANES = 64, including about 1,000 to 1,700 hold delay cells on the 1,608 SRAM input pins. The specification's ceiling is 100,000 cells.
     - first synthesis, then placement
   * - Setup at SS, 0.63 V, 100 C
     - 0 ps after routing; within 42 ps (5% of 833 ps) at placement, with scan flops, clock gates, 5% derates and 25 ps uncertainty
     - sign-off timing, placement report
   * - Hold
     - met at SS and FF with 8 ps uncertainty
     - sign-off timing
   * - SLVT
     - at most 32% of standard cells by count (fill, tap and decap excluded)
     - own script on the final netlist
   * - Static IR drop
     - 2% per rail at SS, 3 mW per SRAM
     - sign-off IR
   * - M7
     - zero global-route overflow on the kept tracks
     - own script on the global router's report
   * - Estimate latency
     - written at most 9 cycles after its last key beat
     - final-netlist simulation at the estimate SRAM write pins
   * - Selection latency
     - last index at most 9,000 cycles after the row's last estimate, ``idx_ready`` high
     - testbench, 9,009 cycles after the last key beat (FIGURE ``row_latency_cycles``)
   * - Throughput
     - one estimate per 1,024/LANES cycles with ``key_valid`` high
     - testbench FIGURE ``cycles_per_estimate``

The hold cells come from the SRAM input hold at FF: 55 ps of derated macro
hold plus 8 ps of uncertainty, against 34 to 42 ps of flop clock-to-output
(hand count).


Trial synthesis and lane count
------------------------------

The lane count was set from a trial synthesis of the whole design at both
allowed values, at the slow corner with LVT and RVT cells, flops mapped to
DFFHQNx1 ahead of the scan swap (runs ``trial-64`` and ``trial-32``, commit
6bca5a5, records in ``runs/``).

.. list-table::
   :header-rows: 1

   * - LANES
     - Standard cells
     - Standard cell area (um2)
     - Flops
     - Cycles per estimate
   * - 64
     - 38,867
     - 5,908.5
     - 9,962
     - 16
   * - 32
     - 29,470
     - 4,598.4
     - 8,280
     - 32

The first placement (run ``place-1``) of the 64-lane netlist held 41,087
standard cells and 4,572 tap and end cells, 45,659 in all, before the clock
tree and hold repair. At 32 lanes the same additions give about 35,000.
LANES is therefore 64, the value nearest the planned 50,000 placed cells,
and it also gives the higher throughput.


Verification
------------

The reference model (``model/bse_model.py``) is bit-exact at the ports. Its
unit tests (``python3 -m unittest`` in ``model/``) check the corner values
worked by hand. ``model/gen_cases.py`` writes the test cases in
``tests/cases/`` and, with ``--check``, fails when the committed cases differ
from a fresh run. The self-checking testbench drives the ports with random
valid and ready patterns, compares every index beat with the cases or with
its own scoreboard for full rows of 1,024 key blocks, and measures the
latencies and the throughput.


Review findings
---------------

The findings of the design review of the plan and of a second review of the
plan, their fixes and the tests that cover them are listed in
*Morehead-BSE block selector: design review*, beside this document.
