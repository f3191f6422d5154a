Spine
=====

The spine ``vru_spine`` is everything in Itaipu-VRU outside the four slices.
It takes draw commands, reads their index buffers from the L2, unpacks the
indices, cuts them into batches for the slices and sends the slices' results
out on the two southern ports in batch order. It also holds the register file
and the reset synchronisers. The spine is instance ``u_spine`` of the top
``vru`` and is flattened into the top in the layout. Every register runs on
``clk`` except the ``cfg_clk`` side of the register port.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - command queue
     - ``vru_spine_command``
     - four draw commands, written from the ``draw_data`` pins
   * - fetch
     - ``vru_spine_fetch``
     - AXI4 read bursts for the oldest command, credited by free lines
   * - return buffer
     - ``vru_spine_return``
     - 64 lines of 512 bits in eight ``vru_sram`` #(64, 64), one 64-bit column
       each, with a read port for each column
   * - batcher
     - ``vru_spine_batcher``
     - cuts draws into batches and keeps the batch table
   * - link readers
     - ``vru_spine_reader`` (four), ``vru_spine_arbiter``
     - one open batch per slice, read a group a cycle from the return buffer
       into the slice's link register, and the column arbiter
   * - connectivity buffers
     - ``vru_spine_slots`` (four)
     - a ring of slot code rows per slice, filled from ``sret``
   * - drain
     - ``vru_spine_drain``
     - connectivity beats of the oldest batch, batch completion
   * - vertex launch
     - ``vru_spine_vertex``, ``vru_spine_vertex_entry`` (four)
     - ``vret`` beats into a shared vertex pool, packed eight vertices a beat
       onto ``vtx_data``
   * - registers
     - ``vru_spine_registers``, ``vru_spine_register_port``
     - register file on ``clk``, handshake on ``cfg_clk``

The return buffer stands at the north end of the spine next to the L2 pins.
Each link register, and the flop that captures its slice's ``link_ready``,
sits beside that slice's pins at the centre, where the four links meet. The
connectivity buffers, the vertex entries and the southern output registers
sit at the south end. The register port sits by the west channel.

Command queue
-------------

The queue holds four commands of 83 bits (``draw_data[82:0]``), since bits 127
to 83 are ignored. Each entry is written straight from the pins through its own
clock gate, so nothing but wire lies between ``draw_data`` and its flops.
``draw_ready`` is a register. It is set when ``CTRL.enable``, as it stands after
this cycle's register access, is 1 and the queue will have a free entry after
this cycle's transfer and pop. A write of ``CTRL.enable`` = 0 therefore lowers
``draw_ready`` from the next cycle, and a draw transferred in the cycle of that
write is accepted.

Fetch
-----

Fetch takes the oldest command once the previous draw has been handed to the
batcher. It clears the base's bits below the index size and, in the next three
cycles, works out the number of lines,
``ceil((base[5:0] + count * size) / 64)``, with the sum split at bit 6 of the
byte count and at bit 14 of the line count so that no carry chain is long. A
count of 0 hands the draw to the batcher and reads nothing.

Fetch then issues a burst at most every second cycle, because the burst length
and the free line count are registered. A burst starts at the current line and
has ``min(8 - line[2:0], lines left)`` beats, so it stays within its 512-byte
block. It is issued when the address register is empty, the burst length queue
has room and the return buffer has a free line for each beat. Issuing only into
an empty address register keeps ``l2_arready`` off every path but the one to
``l2_arvalid``, and eight-beat bursts every second cycle still ask for four
times the return bandwidth. Lines are allocated in order from a 7-bit
allocation pointer (six bits of line and a wrap bit). The free count is
``64 - (allocation pointer - release pointer)``.

Return buffer
-------------

The beat registers (``l2_rdata``, ``l2_rresp[1]``, ``l2_rlast``) are clocked
through a gate that opens only in a cycle with ``l2_rvalid``. In the next
cycle the beat is written to the line at the fill pointer. A beat with SLVERR
or DECERR is written as zeros and counted in ``ERROR_COUNT``. ``l2_rready`` is
a register that is 1 from the first cycle after reset.

The unit's own beat count decides where a burst ends. The burst lengths wait
in a queue of 16 in issue order, and a beat whose ``l2_rlast`` differs from
the count sets ``STATUS.rlast_error``.

Every column macro has a read port of its own, addressed by the column
arbiter of the link readers, so the eight columns can be read for different
readers and different lines in the same cycle. A read is registered in the
macro, and the data stay on its outputs until the column is read again.

Each line has two state bits.

.. list-table::
   :header-rows: 1

   * - bit
     - set
     - cleared
   * - filled
     - when its beat is written
     - when the line is released
   * - half done
     - when the first of two batches sharing the line has read its part
     - when the line is released

The release pointer advances by one line a cycle over lines that have been
filled and released. The line at the allocation pointer is therefore free only
when it has been released and every older line has been released too. Fetch
waits for that line rather than for any free line, so a line that has not been
read is never overwritten. This cannot deadlock, because the oldest unreleased
line belongs to the oldest batch with indices still to read, and that batch
can always go on. Every batch older than it has been read completely and can
leave the unit, and its reader waits for nothing else.

A line is released when every index of the draw in it has been read. A line
holds parts of at most two batches, because a batch that does not end the
draw is 96 indices long and a line holds at most 64. Each reader reports the
parts of lines that it finishes (see Link readers), so up to four parts are
reported in a cycle. A part that is not shared releases the line at once. The
first shared part sets the half done bit and the second releases the line.
Two shared parts of one line reported in the same cycle release it as well.

Batcher
-------

The batcher keeps a cursor on the current draw: the line of the next batch,
its byte offset in that line, the indices left, the index size and the restart
bit. Batch k goes to slice k mod 4 and is opened when that slice's reader is
idle and fewer than 16 batches are open. A batch is open from the
cycle in which it is opened until it has been sent on both southern ports.
Opening a batch writes its entry in the batch table, indexed by the batch
number mod 16, and moves the cursor on by 96 indices, or to the line after the
draw's last line for the draw's last batch. The batch length and the window
are registered, so an open or a new draw is followed by a cycle without either.
A batch of 96 indices takes at least 24 reads of its reader, so this costs
nothing in steady state.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - written
   * - length
     - 7
     - at open, 1 to 96
   * - draw end
     - 1
     - at open, set for the draw's last batch
   * - has vertex
     - 1
     - cleared at open, written when the reader closes the batch, set when any
       index of the batch is not a restart marker

A draw with a count of 0 waits until no batch is open and then counts as
completed, so ``DRAW_COUNT`` still counts draws in order.

Link readers
------------

Each slice has a link reader (``vru_spine_reader``), which reads its open
batch straight from the return buffer and loads the slice's link register. No
index is held in the spine between the return buffer and the link register. A
group is the 16, 8 or 4 bytes that hold four indices of 32, 16 or 8 bits, so
a group lies in two columns, in one column or in half a column, and always
within one line. A beat carries the indices of one group that belong to the
batch, moved to lanes 0 upwards, so the first beat of a batch that starts
inside a group and the beat with its last index can carry fewer than four.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - content
   * - line
     - 6
     - the return buffer line being read
   * - position
     - 6
     - the index within the line at which the next read starts, with its two
       low bits above 0 only before a batch's first read
   * - left
     - 7
     - indices of the batch not yet read
   * - size, restart, draw end
     - 4
     - as opened by the batcher
   * - shared
     - 1
     - the batch began in the current line after an earlier batch of the draw
   * - round
     - 2
     - bits 3:2 of the batch table index, whose bits 1:0 are the slice
   * - active
     - 1
     - a batch is open
   * - filled
     - 1
     - the filled bit of the line read next, registered
   * - credits, link credit
     - 5
     - link credits held, and ``link_ready`` captured at the pins
   * - held
     - 2
     - the slice's batches opened and not yet received back, this one
       included
   * - stage D
     - 11
     - valid, group, size, first lane and last lane of the read in flight
   * - vertex seen
     - 1
     - an earlier beat of the batch carried an index that is not a restart
       marker
   * - link register
     - 140
     - ``link_valid`` and ``link_data``, whose valid bit of lane 0 is a
       constant 1

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - R, request
     - The reader asks for its group's columns when its line is filled, it
       holds a link credit and its slice holds fewer than two older batches.
       A granted request reads its columns at the end of the cycle, takes a
       credit and moves the reader to the next group, which after the line's
       last group is group 0 of the next line.
   * - D, data
     - The column data are selected by the group and unpacked by the index
       size, restart markers are marked, the indices are shifted to lanes 0
       upwards and the link register is loaded. A finished part of a line is
       reported to the return buffer.
   * - link
     - ``link_valid`` and ``link_data`` are at the pins. With the batch's
       last beat the reader closes the batch and becomes idle.

The column arbiter (``vru_spine_arbiter``) grants a reader all the columns it
asks for when no reader ahead of it in the arbitration order asks for any of
them, so a reader that needs two columns gets both or neither and each column
macro serves at most one reader a cycle. The reader in the first place
changes every cycle (cycle count mod 4, counted from reset), so each reader
is first once in four cycles. A reader ahead that is itself refused still
blocks the readers behind it on its columns, which keeps each grant free of a
chain through the other grants. The line of the granted reader addresses each
column's read port. A refused reader asks again in the next cycle.

In stage D the reader takes two columns for 32-bit indices, one column for
16-bit indices or half a column for 8-bit indices, and zero-extends the four
indices. With the batch's restart bit set, an index whose value is all ones
in its format is marked as a restart marker. The indices are then shifted
down by the batch's first position in its first group, which is 0 for every
later group, so only a four-way shift follows the column select. Lanes 0 to
n-1 are valid, and ``last`` is set on lane n-1 of the batch's last beat.
``link_valid`` is high for exactly one cycle for each beat.

A read of the last group of a line, or of the batch's last group, finishes
the batch's part of that line, and the reader reports the part in stage D.
The part is shared when the batch began in the line after an earlier batch of
the draw, or when the batch does not end the draw and its last index is not
the line's last, so that the draw's next index lies in the same line. The
release of lines is then as described under Return buffer.

In the cycle in which the link register holds the batch's last beat, the
reader closes the batch in the batch table with its vertex flag, which is set
when any index of the batch is not a restart marker. The reader counts as
idle from that cycle, so the batcher can open the slice's next batch in it,
while the fields of the closing batch have served their last stage D.

``link_ready`` is captured by a flop beside the slice's pins, and a captured
credit is added to the reader's count in the next cycle. A request may be
made when that count, as it stood at the end of the previous cycle, is above
zero or when a credit is captured in the request's own cycle. A granted
request takes one credit. A credit at the pins in cycle t can therefore carry
a request in cycle t+1, whose beat is at the pins in cycle t+3, and the count
that the Interface document defines at the pins already holds the credit at
the end of cycle t. The count is four bits wide, enough for the eight credits
of the slice's lane buffer.

Each reader counts the batches of its slice that it has opened and that the
spine has not yet received back, this one included. The vertex launch gives
one pulse for a slice when the spine has received a batch's last code row and
its last vertex beat (or its last code row, for a batch without a vertex), in
batch order. A request is made only while the count is at most two, so the
first beat of batch k waits until batch k-8 has been received and a slice
never holds a third batch.

A reader reads at most one group a cycle. Between two batches of one reader
two cycles pass without a read, the last beat's stage D and its link cycle,
in which the next batch is opened. A batch of 96 indices takes 24 reads when
it starts on a group and 25 when it does not, so a reader that is never
refused gives its slice a batch every 26 or 27 cycles, against the 32
required. Four readers on 32-bit indices at full rate would take all eight
columns in every cycle, and each refused request costs its reader a cycle.

The read path runs from a column macro at the north end to the link
registers beside the slice pins, about 100 to 180 um away, through the column
select, the unpacking, the restart compare and the four-way shift. The
request path runs from a reader's registers through the arbiter to the read
address of each column. On an unplaced synthesis of the spine (Yosys with the
flow's ABC script, no wires, the SRAMs derated by 10%) the read path takes
about 620 ps from the macro's clock, 240 ps of it the SRAM read, and the
request path about 500 ps before the macro's setup of 50 ps. Both figures
rest on the typical-only SRAM Liberty and leave out the wires and the clock
tree, so they are estimates. The stage D registers carry their own copy of
the group and the size, because the data select fans out to every lane bit
and would otherwise load the request path.

Connectivity buffers
--------------------

Each slice has a connectivity buffer of R = 24 rows of four slot codes, used
as a ring, so that it holds a whole batch. A code is kept in seven bits. Bit 7
of ``sret_data`` is 0 for every slot, since slots end at 95, so it is not
stored, and the restart code ``8'hFF`` is kept as ``7'h7F`` and sent as
``8'hFF`` again by the drain.

Every row has a clock gate of its own and is written straight from
``sret_data``. ``sret_valid`` is captured by a flop beside the rows. The row
written in a cycle is the fill pointer plus the captured ``sret_valid``, which
is that of the previous cycle, and the fill pointer then takes that value, so
a beat always lands on the row after the last beat. The gate of that row opens while the
ring has room, which is decided from the held row count and the captured
``sret_valid`` alone. Nothing but wire therefore lies between a pin and a
row, and no pin reaches a gate enable. In a cycle without a beat the free row
at the fill pointer is written and is written again by the next beat. The
rows that the drain took in the previous cycle still count as held for the
room. Their credits cannot have come back, so a beat never finds its row
closed. A batch's rows follow the previous batch's rows without a gap, and a
batch of n indices takes ceil(n/4) rows.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - function
   * - rows
     - 24 x 28
     - the ring, row 4g+m in bank m
   * - copy
     - 28
     - the codes of the last beat, for the vertex count
   * - captured valid
     - 1
     - ``sret_valid`` of the previous cycle
   * - fill pointer
     - 5
     - row of the next beat, less the captured valid
   * - held rows
     - 5
     - rows written and not yet taken by the drain, each counted a cycle late
   * - read pointer
     - 5
     - next row for the drain
   * - credits owed
     - 5
     - rows freed and not yet returned as credits, R after reset
   * - fill round, fill row
     - 5, 5
     - batch being filled (its number over four) and its next row
   * - lane maxima
     - 4 x 7
     - highest slot of the batch in each code lane
   * - vertex counts
     - 4 x 7
     - U of the slice's batches, by bits 3 and 2 of the batch number
   * - complete round
     - 5
     - the slice's next batch whose U is not yet written

The spine returns one ``sret`` credit for each row that the drain has taken,
at most one a cycle, from a register at the pins (``sret_ready``). The first
R credits are returned once the batcher has opened its first batch after
reset, so the slice's count fills to R over the first R cycles after that.

The last row of a batch is row ``(length - 1) / 4`` of it, with the length
from the batch table. The vertex count U is the highest slot plus one. A
maximum is kept for each code lane, restart markers excluded, and a batch's
first row starts it again. Empty lanes of the last row are 0, which does no
harm, because a batch with any vertex has slot 0. The cycle after the last
row has been captured, the four maxima are reduced, and U, or 0 when the
batch table shows no vertex, is written to the slice's entry of the batch.
The batch is complete from then on. The four slices' entries make a table
of 16 counts of 7 bits, indexed by the batch number mod 16. An entry is kept
until its batch has been sent on both ports, since the batcher opens batch
k+16 only after batch k has completed.

Drain
-----

The drain sends the oldest open batch on ``conn_data``, 16 codes a beat from
four rows of its slice's ring. Row 4g+m of a ring stands in bank m, so any
four consecutive rows are one row of each bank. Each ring offers the bank
rows at its read pointer, and the drain selects the oldest batch's slice and
turns the four rows by the two low bits of that ring's read pointer. A beat
other than the batch's last is loaded once the ring holds four rows, which
then belong to the batch, because a ring is drained in batch order. The last
beat, with 1 to 4 rows, is loaded once the batch is complete. The empty code
lanes are 0, and the fields are as in "Connectivity port" of the interface
specification, with U from the count table in the last beat.

The fields of the oldest batch and of the next one are registered, so that
batches follow without a gap. A registered field can only be late in showing
a batch as open. The rows taken from each ring are registered as well, and
the ring moves its read pointer, held count and credits by them in the next
cycle, so ``conn_ready`` reaches only registers of the drain. The output
register is clocked through a gate that opens when a beat is loaded, and
``conn_valid`` stays high until ``conn_ready``.

A batch completes when it has been sent on both ports. A completion pointer
follows both ports in batch order. It counts ``DRAW_COUNT`` on a batch with
draw end and frees the batch's table entry.

Vertex launch
-------------

Each slice has a first vertex entry beside its pins, which takes the four
indices and the four last flags of ``vret_data`` straight from the pins
through a clock gate, while ``vret_valid`` is captured by a flop beside it.
The slot fields are not kept, because a batch's vertices leave in slot order
from slot 0 and the launch numbers them again. The gate opens while the slice
has an assigned pool entry that no arrived beat has claimed, which is known
from pool registers.

Behind the four first entries is one vertex pool of P = 6 entries of 131
bits, in batch order.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - indices of lanes 0 to 3, lane k in bits 32k+31 to 32k
     - 127:0
   * - valid lanes less one
     - 129:128
   * - last beat of the batch
     - 130

Each entry also records the slice that it is assigned to, and whether it is
waiting for its beat or holds it. ``vret`` credits are granted by a grant
pointer in batch order. Once a batch's U is written, it is granted exactly
ceil(U/4) credits, at most one a cycle and each only while the pool has a
free entry. A grant assigns the next pool entry to the batch's slice and sets
that slice's ``vret_ready`` register for one cycle. A batch with U = 0 gets no
credit and is passed in one cycle. The flags of the grant pointer's batch (U
written, credits needed) are registered, and can only be late in showing the
batch as known.

The entries that are assigned to a slice and still waiting form that slice's
queue in pool order. A beat that arrives is written in the next cycle to the
oldest of them, found by a search from the launch entry, and the entry's lane
count and last flag are formed from the four last flags. Every credit has its
entry before it leaves the spine, so a beat always has a place, and the first
entry is free again in the cycle after a beat arrives.

The launch follows its own batch pointer in batch order, with the flags of
its batch registered as for the grants. It takes the pool's oldest entry once
the beat is in, together with the next entry when that beat is in too and
the first is not the batch's last. The two fill lanes 0 to 3 and 4 to 7 of
one ``vtx_data`` beat, and the slot of a vertex is four times the number of
beats of its batch launched before, plus its lane within the beat. Empty
lanes are 0. A batch with U = 0 is passed over when the output register is
empty, so that it is counted after the batch before it. ``VERTEX_COUNT`` adds
the valid lanes of every beat sent.

The spine has received slice s's oldest batch once its U is written and,
when U is not 0, the beat with its last flag has arrived. The vertex launch
then pulses ``batch_returned[s]`` for one cycle, in batch order for each
slice, and the slice's link reader uses it for the rule on the third batch.

Storage sizes
-------------

R and P were measured in the top testbench's sustained run (24,000 32-bit
indices of the strip-ordered list, both southern ready inputs held high), in
Verilator. The flop counts are from a Yosys synthesis of ``vru_spine`` with
the SRAMs as black boxes, before mapping, and are estimates.

.. list-table::
   :header-rows: 1

   * - R
     - P
     - cycles per batch, each slice
     - indices a cycle, unit
     - spine flops
   * - 20
     - 8
     - 44.00
     - 8.73
     - 7,468
   * - 24
     - 8
     - 36.00
     - 10.67
     - 7,916
   * - 24
     - 6
     - 36.00
     - 10.67
     - 7,646
   * - 24
     - 5
     - 43.21
     - 8.89
     - 7,511
   * - 24
     - 4
     - 54.00
     - 7.11
     - 7,376

A ring of 24 rows holds a whole batch, so a slice can return all the codes of
a batch before the drain reaches it. With 20 rows the last four rows of a
batch can enter only after the drain has taken its first rows, which it does
only after the batch before is complete. Each batch then waits in turn for
four credits, the slice's response and its vertex count, 11 cycles, which
gives 44 cycles a batch for each slice. The loop from a grant to the next
grant of the same pool entry is six cycles (the ``vret_ready`` register, the
slice's capture, the slice's count and ``vret`` register, the first entry, the
pool write and the launch), so six entries let a credit be granted in every
cycle.

The chosen sizes are R = 24 and P = 6, with 7,646 flops in the spine. Every
slice then retires a batch in 36 cycles, set by the vertex credits. One grant
a cycle brings four vertices a cycle into the spine, and a batch of the
strip-ordered list has 34 vertices, nine ``vret`` beats, so four batches need
36 cycles of grants. The target of 32 cycles would need more than one grant a
cycle, so the fallback of 40 cycles applies.

Registers and the clock-domain crossing
---------------------------------------

The register file of "Register port" in the interface specification lives in
the ``clk`` domain. Only the handshake runs on ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - step
     - domain
     - action
   * - 1
     - ``cfg_clk``
     - ``reg_req`` is registered (0 while ``cfg_rst_n`` is asserted), and at the edge that raises it ``reg_write``, ``reg_addr`` and ``reg_wdata[0]`` are registered beside it
   * - 2
     - ``clk``
     - the request passes a ``vru_sync``
   * - 3
     - ``clk``
     - on the synchronised request, the registered fields are taken
   * - 4
     - ``clk``
     - the access is made, the read data (0 after a write) is registered and the acknowledge is set
   * - 5
     - ``cfg_clk``
     - the acknowledge passes a ``vru_sync``, ``reg_rdata`` takes the read data as it rises, and ``reg_ack`` follows a cycle later than the synchroniser
   * - 6
     - ``clk``
     - the acknowledge is cleared once the synchronised request has fallen

The field registers change only at the edge that raises the request and are
not reset, so the ``clk`` domain takes the fields of that request alone, even
when ``cfg_rst_n`` drops it or the requester changes its pins during the
reset. The read data is held in the ``clk`` domain while the acknowledge is
high. Both are qualified crossings of the two synchronisers. A write of
``CTRL`` takes effect in the cycle of the access. Counters increment after a read of the same cycle, and a clear of
``ERROR_COUNT`` in the cycle of an error beat leaves the count at 1 and
``STATUS.rlast_error`` set by a mismatch in that cycle. ``STATUS.busy`` is
kept by a count of draws accepted and not yet completed. Every event is
registered once before it reaches its counter, so a counter moves one cycle
after its event and no port input reaches a 32-bit carry chain.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - synchroniser
     - drives
   * - ``rst_n``
     - ``vru_reset_sync`` on ``clk``
     - every ``clk`` register of the spine, and through one register per slice the slices' ``rst_n``
   * - ``cfg_rst_n``
     - ``vru_reset_sync`` on ``cfg_clk``
     - the ``cfg_clk`` side of the register port

In test mode both synchronisers and the slice reset registers pass the pins
through. Every clock gate is forced open while its domain's reset is asserted.
The port outputs ``draw_ready``, ``l2_rready``, ``vtx_valid`` and
``conn_valid`` are registers with a synchronous reset, so they are 0 from
the third ``clk`` edge after ``rst_n`` falls until the third edge after it
rises. In the first two cycles of ``rst_n`` they still follow the logic, and a
draw transferred then is cleared with the queue. The output data registers are
reset to 0 as well. The fetch unit ANDs its address valid register with the
``rst_n`` pin to give ``l2_arvalid``, which is therefore 0 whenever the pin
is low. The register is 0 by the time the pin rises, so the gate never raises
the output.

A reset of ``rst_n`` alone clears the return buffer's pointers and line state,
so an L2 beat of a burst issued before it is never expected. A register
request that is outstanding during ``rst_n`` alone is served when the reset
ends, because the ``cfg_clk`` side still holds it. A reset of ``cfg_rst_n``
alone clears the registered request, which drops an outstanding request, and
the ``clk`` side then clears its acknowledge. A write that was already taken in
the ``clk`` domain has taken effect.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - gate
     - count
     - opens when
   * - command queue entry
     - 4
     - the entry is written
   * - return buffer beat registers
     - 1
     - ``l2_rvalid``
   * - link register
     - 4
     - a read is in stage D
   * - connectivity buffer rows, vertex entries and vertex pool
     - as set under Connectivity buffers and Vertex launch
     - ``sret`` or ``vret`` writes the row or entry
   * - ``conn_data`` and ``vtx_data`` registers
     - 2
     - a beat is loaded

Every gate is a ``vru_clock_gate`` with ``scan_enable`` as its test enable.

Pipeline and latency
--------------------

Latencies are in ``clk`` cycles, counted from the cycle of the input transfer
to the first cycle in which the output is valid, with no stall.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - draw transfer
     - ``l2_arvalid`` of its first burst
     - 7
   * - ``l2_rvalid``
     - ``link_valid`` of an index from its beat
     - 5, when the slice's reader waits for the line, holds a credit and is
       granted
   * - ``sret`` transfer completing 16 codes
     - ``conn_valid``
     - 2 (earlier design)
   * - ``sret`` transfer of a batch's last row
     - ``conn_valid`` of its last beat
     - 4 (earlier design)
   * - ``vret`` transfer
     - ``vtx_valid``
     - 2 (earlier design)
   * - ``cfg_clk`` edge that first samples ``reg_req`` high
     - ``reg_ack`` rising
     - 3 ``cfg_clk``, or 4 when a synchroniser resolves late (Interface, Register port)

The link readers supply up to 16 indices a cycle, four for each slice, and
each link takes four a cycle, so all four links can run at once. A reader
that is never refused gives its slice a batch of 96 indices every 26 cycles,
or 27 when the batch does not start on a group (see Link readers), against
the 32 required and the slice's own 24. The top testbench's sustained run
measures each slice's cycles per batch and the unit's rate in the assembled
unit (see Storage sizes).

Size
----

The table gives a synthesis of the present link path and of the units it
leaves unchanged (Yosys with ``read_slang`` and the flow's ABC script, both
threshold flavours at the slow corner, hierarchy kept, SRAMs as black boxes).
These are estimates from unplaced netlists, before scan. The rows marked as
the earlier design are the first synthesis of the design with decode and link
buffers (RVT library only), kept until their units are synthesized again.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - clock gates
   * - command queue
     - 940
     - 340
     - 4
   * - fetch
     - 1,609
     - 268
     - 0
   * - return buffer (without SRAMs)
     - 3,570
     - 723
     - 1
   * - batcher
     - 1,296
     - 211
     - 0
   * - link readers (four)
     - 14,068
     - 748
     - 4
   * - column arbiter
     - 281
     - 2
     - 0
   * - registers (``clk`` side)
     - 918
     - 185
     - 0
   * - connectivity buffers (four), earlier design
     - 7,272
     - 3,496
     - 96
   * - drain, earlier design
     - 1,351
     - 205
     - 1
   * - vertex launch with its queues, earlier design
     - 6,355
     - 2,944
     - 17

The link readers hold no index besides their link registers, four of 140
flops, and each reader keeps 47 more for its batch, its credits and stage D.
Decode and the link buffers they replace held 5,317 flops (869 and 4,448).
The return buffer's beat registers hold 515 bits and its line state 128. The
SRAM timing used for the stage budgets rests on the typical-only Liberty
derated by 10%, so it is an estimate as well.
