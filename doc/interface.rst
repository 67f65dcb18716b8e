Morehead-BSE block selector: interface
======================================

The block selector has three streaming ports on the core clock ``clk`` (key
summaries in, query summaries in, selected indices out) and a settings ring
on ``ring_clk``, which is asynchronous to ``clk``. This document gives what
you see at every port and at the registers of the ring, with the timing and
the reset behaviour that you need to drive the block and to verify it. Data
formats (FP8, beats, the index beat and the settings word) are defined in the
specification, *Morehead-BSE block selector: specification*, section "Data
formats".

In this document an edge is a rising edge of the clock named with it. A beat
is transferred on a port at a ``clk`` edge where its valid and ready are both
1.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``key_valid``
     - in
     - 1
     - ``clk``
     - key beat offered
   * - ``key_ready``
     - out
     - 1
     - ``clk``
     - key beat can be accepted, from a register
   * - ``key_data``
     - in
     - 512
     - ``clk``
     - key beat
   * - ``qry_valid``
     - in
     - 1
     - ``clk``
     - query beat offered
   * - ``qry_ready``
     - out
     - 1
     - ``clk``
     - query beat can be accepted, from a register
   * - ``qry_data``
     - in
     - 128
     - ``clk``
     - query beat
   * - ``idx_valid``
     - out
     - 1
     - ``clk``
     - index beat offered, from a register
   * - ``idx_ready``
     - in
     - 1
     - ``clk``
     - index beat can be taken
   * - ``idx_data``
     - out
     - 48
     - ``clk``
     - ``{row_seq[14:0], last, weight[21:0], key_index[9:0]}``, from a register
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - shift the ring by one bit
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - copy the shift register into ``latest``
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - serial settings in
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - serial settings out, bit 0 of the shift register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 18
     - ``clk``
     - core scan chain inputs
   * - ``scan_out``
     - out
     - 18
     - ``clk``
     - core scan chain outputs
   * - ``scan_ring_in``
     - in
     - 1
     - ``ring_clk``
     - ring scan chain input
   * - ``scan_ring_out``
     - out
     - 1
     - ``ring_clk``
     - ring scan chain output

``scan_en`` must be 0 in functional operation. The scan chains are stitched
in the layout flow, and in the RTL ``scan_out`` and ``scan_ring_out`` are 0.

Every output is driven straight from a register, so no input reaches an
output through logic alone. Inputs on the key and query ports have 333 ps of
the 833 ps cycle outside the block, and ``key_ready`` and ``qry_ready`` have the
same 333 ps outside. The index port has 417 ps outside in both directions.
The ring ports have 5 ns outside on ``ring_clk``.


Handshakes
----------

All three streaming ports use valid and ready. A beat is transferred at an
edge where both are 1.

* ``key_valid`` and ``qry_valid`` may rise and fall at any edge. The block
  does not require an offered beat to be held, and it does not look at the
  data while valid is 0.
* ``key_ready`` and ``qry_ready`` are registers. They may be 1 while valid is
  0, and they may fall without a transfer.
* Once ``idx_valid`` is 1, it stays 1 and ``idx_data`` stays unchanged until
  the beat is transferred. Only a core reset ends an offered index beat
  without a transfer.
* ``idx_ready`` may rise and fall at any edge, whether ``idx_valid`` is 1 or not.

Back-pressure and stalls
~~~~~~~~~~~~~~~~~~~~~~~~

A pause on ``key_valid`` or ``qry_valid`` only delays the block. There is no
time-out.

At LANES = 64 the block accepts one key beat every cycle within a row, so an
estimate takes 16 cycles. At LANES = 32 ``key_ready`` is 0 in the cycle
after each accepted key beat, whether or not the sender paused before it, so
an estimate takes at least 32 cycles. Once a row has started, ``key_ready``
is 0 only in those cycles at LANES = 32 and never at LANES = 64, until the
row's last key beat has been accepted. Between rows ``key_ready`` stays 0
until the next row can start (see "Row protocol").

``qry_ready`` is 0 while both query pairs hold a summary and 1 otherwise,
except during a core reset and the 6 edges after it. A pair holds a summary
from the edge that accepts its 64th beat to the edge that accepts the last
key beat of its row, so ``qry_ready`` is 1 from the edge that accepts the
last key beat of the row that frees a pair.

``idx_ready`` at 0 holds the threshold unit, and with it the selection, once
two index beats wait at the port (the offered beat and one behind it). A row
has been emitted once its last index is among them. The rows that follow are
still scored while an estimate buffer is free. Row ``n`` frees its estimate
buffer once the softmax unit has read it, so while row ``n`` waits in the
threshold unit, the block accepts the key beats of at most rows ``n+1`` and
``n+2``. ``key_ready`` then stays 0 at the start of row ``n+3`` until row
``n`` has been emitted and row ``n+1`` has been read. Nothing is lost or
reordered while a port is held.


Row protocol
------------

A row is one query summary (64 query beats) and ``row_len`` key blocks (16
key beats each, block index 0 to ``row_len``-1, in order). ``row_len`` of 0
means 1,024.

Query summaries are taken in order, one for each row. The block holds two,
so you can send the summary of the next row while the current row is scored.

A row starts when its first key beat is accepted. ``key_ready`` rises for
that beat only when all of these hold:

* the query summary of the row is complete in its pair (from the edge after
  its 64th beat),
* the estimate buffer of the row (row number modulo 2) is free,
* the core's working settings are loaded.

These are checked for the next row with the state before the edge that
accepts the current row's last key beat (at LANES = 32, the state before the
edge after it). When they already hold then, the next row's first beat is
accepted in the cycle after the last beat of the row before at LANES = 64
(``key_ready`` stays 1), and two cycles after it at LANES = 32. When the
conditions come to hold later, ``key_ready`` rises at the next edge. At
LANES = 64, rows sent back to back at full rate then have no idle cycle
between them, and a full row takes 16,384 cycles from its first key beat to
the first key beat of the next. At LANES = 32 a full row takes 32,768
cycles.

The row uses the working settings present before the edge that accepts its
first key beat (``row_len``, ``threshold``, ``out_shift``), and keeps them
to its end, whatever lands later. The block counts ``16 * row_len`` key beats
for the row. The next key beat is the first beat of the next row.

The indices of a row leave in the order of the selection, with ``row_seq``
of the row and ``last`` on the final beat. Rows leave in the order they
started. The first index of row ``n+1`` never leaves before the last index
of row ``n``. The last index of a row leaves at most 9,009 cycles after the
row's last key beat is accepted while ``idx_ready`` is 1.

Every row emits at least one index. Because the user chooses ``row_len``,
you must know which settings a row will use before you send its key beats.
The next section gives the bound that tells you.


Settings ring
-------------

Loading a word
~~~~~~~~~~~~~~

The ring holds a 31-bit shift register ``sr`` and a register ``latest``. At a
``ring_clk`` edge:

* with ``ring_shift`` = 1, ``sr <= {ring_in, sr[30:1]}``,
* with ``ring_update`` = 1, ``latest <= sr``. If ``ring_shift`` is also 1,
  ``latest`` takes the value before the shift.

``ring_out`` is ``sr[0]`` and changes only after an edge with
``ring_shift`` = 1, or in a ring reset.

To load a word, drive ``ring_in`` with bit 0 of the word at the first shifting
edge, bit 1 at the second and so on to bit 30 at the 31st. The word is then
in ``sr``. Give one more edge with ``ring_update`` = 1 and ``ring_shift`` = 0.
In a chain of blocks, ``ring_out`` of one block drives ``ring_in`` of the
next. Shift the word of the block farthest from the chain's input first, for
31 bits per block, then update every block at one edge.

Transfer to the core
~~~~~~~~~~~~~~~~~~~~

An update sets a flag in the ring. When no transfer is pending, the ring
copies ``latest`` into a holding register and starts a four-phase
request and acknowledge transfer to the core. The core copies the holding
register into its working settings. Only whole words are transferred. If
several updates happen while a transfer is pending, only the last one is sent
after it.

The new settings are in the core's working registers at most 10 ``ring_clk``
periods plus 8 ``clk`` cycles (106.7 ns) after the ``ring_clk`` edge that
samples ``ring_update``, unless a ring reset comes before the update's
transfer has started. This bound includes a transfer that was pending at the
update. A row whose first key beat is accepted after that time uses the new
word. A row that starts earlier may use the old or the new word.

When you change ``row_len``, you must withhold the first key beat of the next
row (keep ``key_valid`` at 0 for it) until the bound has passed. Otherwise
you cannot tell which length the block applies, and a wrong guess misaligns
every row after it. The same wait applies when you need a new
``threshold`` or ``out_shift`` to take effect at a known row. Rows that have
started keep their settings, so you may update the ring at any time during a
row.


Requests that meet
------------------

This section gives the outcome wherever two requests can meet on one
register, memory or handshake.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A query pair is loaded while a row reads query words
     - Cannot meet. The scorer reads only the current pair, and only when it is full. The port writes only a pair that is not full.
   * - The scorer writes an estimate buffer that the selection reads
     - Cannot meet. The scorer writes buffer (row mod 2) only after the selection has freed it. The selection reads only the buffer that holds a finished row.
   * - A new row rewrites the descriptor of a buffer whose row is still sorted
     - Allowed. The selection works from its own copy of the row's descriptor, taken when it started the row.
   * - Merge passes read and write the sorter SRAMs
     - Each pass reads one of S0 and S1 and writes the other. One row is in the selection at a time, and the next row's runs are written only after the previous row's last pass has finished.
   * - A transfer lands at the edge that accepts a row's first key beat
     - The row takes the settings from before that edge. The new settings apply from the next row.
   * - ``ring_update`` while a transfer is pending
     - ``latest`` takes the word. The pending transfer completes with the word it holds, and a second transfer then carries the latest word, unless a ring reset comes before that transfer starts.
   * - ``ring_update`` at the edge where a transfer starts
     - The transfer carries the previous ``latest``. The update is sent in the next transfer.
   * - ``ring_shift`` and ``ring_update`` at one edge
     - ``latest`` takes ``sr`` from before the shift.
   * - Several updates before a transfer starts
     - Only the last word is sent. The core never holds a mix of two words.
   * - Core reset during a transfer
     - The ring drops the pending request while it sees the core in reset. When both domains run, the ring sends ``latest`` again and ``key_ready`` waits for it.
   * - Ring reset during a transfer
     - The transfer completes with the word it holds. A ring reset never clears the holding register or the request.
   * - Core reset during a row, a query load or an offered index beat
     - Every beat accepted before the reset is discarded, including partly loaded summaries and rows. An offered index beat is withdrawn.
   * - Ring reset while a word is being shifted
     - The partly shifted word is lost. ``sr`` and ``latest`` return to the reset word, and the core keeps its working settings.


Resets
------

Both resets are asynchronous at the port and active low. Each enters a
two-flop synchronizer in its own clock domain, and every register behind it
resets synchronously. Clock gates are enabled while their domain's reset is
asserted, so gated registers reset too. Both clocks must run during a reset.
Outside a reset either clock may stop. The other domain then waits without a
time-out, also with a row, a summary, an offered index beat or a transfer in
progress, and nothing is lost. A word updated before or during the stop lands
within the landing bound ("Transfer to the core") counted from the restart.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 5 ``ring_clk`` periods and 16 ``clk`` cycles, whichever is longer (50 ns)
     - the ring's own synchronizer of the core reset, the clearing of the request and its return through the core's request synchronizer, the clock-gate enable stage and the pipelines
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods (40 ns)
     - two synchronizer stages, one stage for a late resolution, and one edge with the reset applied

A shorter pulse may leave the block in a state that this document does not
cover.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` clears the whole core domain: the query pairs and their flags, the
scorer pipeline and accumulator, both estimate buffers' flags and
descriptors, the selection and its copy of the descriptor, the threshold unit,
the index skid buffer, ``row_seq``, and the working settings with their
``loaded`` flag and acknowledge. SRAM contents are not cleared, because they
are never read before they are written again. In the ring domain the core reset
clears only the transfer request. ``sr`` and ``latest`` keep their values.

``key_ready``, ``qry_ready`` and ``idx_valid`` are 0 from the 4th ``clk``
edge after ``rst_n`` falls until the reset ends. Beats transferred at the
first four edges are discarded with the rest of the core state.

After ``rst_n`` rises, ``qry_ready`` rises within 6 ``clk`` edges. The ring
sees that the core is not loaded and sends ``latest``. ``key_ready`` rises once
the word has landed, about 4 ``ring_clk`` periods and 6 ``clk`` cycles after
``rst_n`` rises, and never later than 10 ``ring_clk`` periods plus 8 ``clk``
cycles after ``rst_n`` rises. The first row after the reset is therefore
row 0 and runs on ``latest``, which is the last word updated into the ring,
or the reset word after a ring reset.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` returns ``sr`` and ``latest`` to the reset word
(0x03999800) and clears the update flag, so an update whose transfer has not
started is lost. ``ring_out`` is 0 from the 4th ``ring_clk`` edge after
``ring_rst_n`` falls until the first shift after the reset. A ring reset
alone sends nothing to the core: the core keeps its working settings and its
rows go on. A transfer pending at the reset completes.

While ``ring_rst_n`` is low, ``ring_shift`` and ``ring_update`` may have any
value. A shift or update at the first two ``ring_clk`` edges after
``ring_rst_n`` falls (three with a late resolution) may still be taken, and
an update taken there may be sent to the core. From the rise of
``ring_rst_n`` they must be 0 until the 4th ``ring_clk`` edge after it. That
edge is the first at which they are sampled, and a bit shifted at that edge
is kept. If they are 1 earlier, a shift or update at one of the three edges
before it may be lost or taken.

Both resets
~~~~~~~~~~~

The resets may be applied and released in any order and at any time relative
to each other. The core waits with ``key_ready`` at 0 until both domains run
and a word has landed, at most 10 ``ring_clk`` periods plus 8 ``clk`` cycles
after the later of the two rises. After both resets the word is the reset
word, unless you update the ring once the ring reset has ended. In that case
the new word follows as a second transfer, within the landing bound from your
update.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - After a core reset
     - After a ring reset
   * - key, query
     - ``key_valid`` and ``qry_valid`` may be 1 during and right after the reset. The first beat transfers at the first edge with ready 1
     - not affected
   * - index
     - ``idx_ready`` may have any value; ``idx_valid`` stays 0 until row 0 has been selected
     - not affected
   * - ring
     - not affected
     - ``ring_shift`` and ``ring_update`` first at the 4th ``ring_clk`` edge after ``ring_rst_n`` rises

No port accepts a transfer while the logic behind it is in reset.
``key_ready``, ``qry_ready`` and ``idx_valid`` are 0 while the core reset is
applied, and ``ring_shift`` and ``ring_update`` are ignored while the ring
reset is applied.
