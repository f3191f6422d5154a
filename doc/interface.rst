Interface
=========

Itaipu-VRU has five interfaces on two clocks. The L2 read port, the draw
command port and the two southern output ports run on ``clk``. The register
port runs on ``cfg_clk``. Every input is sampled at the rising edge of its
clock and every output changes only after that edge, except that
``l2_arvalid`` also falls with ``rst_n`` (Resets).

A transfer on a valid/ready port takes place in a cycle in which both valid
and ready are high. Once valid is asserted, it stays asserted and the data
stays unchanged until the transfer. Ready may rise and fall at any time.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.000 ns
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk`` domain and of the L2 interface, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 5.000 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - reset of the register port, active low
   * - ``draw_valid``, ``draw_ready``
     - in, out
     - 1, 1
     - clk
     - draw command handshake
   * - ``draw_data``
     - in
     - 128
     - clk
     - draw command
   * - ``l2_arvalid``, ``l2_arready``
     - out, in
     - 1, 1
     - clk
     - AXI4 read address handshake
   * - ``l2_araddr``
     - out
     - 48
     - clk
     - byte address, 64-byte aligned
   * - ``l2_arlen``
     - out
     - 8
     - clk
     - beats minus one, 0 to 7
   * - ``l2_arsize``
     - out
     - 3
     - clk
     - always 6 (64 bytes)
   * - ``l2_arburst``
     - out
     - 2
     - clk
     - always 1 (INCR)
   * - ``l2_rvalid``, ``l2_rready``
     - in, out
     - 1, 1
     - clk
     - AXI4 read data handshake
   * - ``l2_rdata``
     - in
     - 512
     - clk
     - read data, byte 0 in bits 7 to 0
   * - ``l2_rresp``
     - in
     - 2
     - clk
     - read response
   * - ``l2_rlast``
     - in
     - 1
     - clk
     - last beat of a burst
   * - ``vtx_valid``, ``vtx_ready``
     - out, in
     - 1, 1
     - clk
     - vertex launch handshake
   * - ``vtx_data``
     - out
     - 320
     - clk
     - up to eight vertices
   * - ``conn_valid``, ``conn_ready``
     - out, in
     - 1, 1
     - clk
     - connectivity handshake
   * - ``conn_data``
     - out
     - 160
     - clk
     - up to sixteen slot codes and the batch fields
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - cfg_clk
     - register request and acknowledge
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 4
     - cfg_clk
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``scan_enable``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, held at 1 in every test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - clk, cfg_clk
     - scan chains; chains 0 to 3 are the spine's, 4k+4 to 4k+7 slice k's

In functional operation ``scan_enable`` and ``scan_mode`` are 0. The
RTL drives ``scan_out`` low; the chains are stitched in the layout.

Draw command
------------

A draw command names an index buffer in memory. Commands are taken in order.
A command is accepted only while the unit is out of reset and ``CTRL.enable``
is 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 47:0
     - base
     - byte address of the first index
   * - 79:48
     - count
     - number of indices, 0 to 2\ :sup:`32`-1
   * - 81:80
     - format
     - 0: 8-bit indices, 1: 16-bit, 2 or 3: 32-bit
   * - 82
     - restart
     - 1 enables primitive restart
   * - 127:83
     -
     - ignored

The base must be aligned to the index size. Its low bits below the index size
are ignored. Indices are little-endian and are zero-extended to 32 bits. With
``restart`` set, an index whose value is all ones in its format (``8'hFF``,
``16'hFFFF`` or ``32'hFFFF_FFFF``) is a restart marker. A draw with a count of
0 is accepted, reads nothing, sends nothing and counts as completed in
``DRAW_COUNT``. Draws count in the order in which they were accepted, so a
draw of 0 indices is counted only after every earlier draw has completed,
and within 32 ``clk`` cycles of the later of its acceptance and the
completion of the draw before it.

Batches
-------

The indices of a draw are cut into batches of 96 in order, and the last batch
of a draw holds the remainder (1 to 96 indices). A batch never holds indices
of two draws. Batches are numbered from 0 after reset across all draws, and
batch k is processed by slice k mod 4 (0 = NW, 1 = NE, 2 = SW, 3 = SE).

Within a batch every index that is not a restart marker is given a slot. Each
slot holds one vertex, so the index of slot s is the batch's vertex s. Slots
are numbered densely from 0, so a batch with U vertices uses slots 0 to U-1,
in the order in which the slice resolved the misses. For every position p of
the batch that is not a restart marker, the vertex in the slot of p equals
the index at p. Two positions with the same index normally share one slot.
They can get two slots only when another index of the same batch maps to the
same hash entry (see Hash function). A restart marker gets no slot.

Slot code
~~~~~~~~~

Each position of a batch is sent as an 8-bit slot code.

.. list-table::
   :header-rows: 1

   * - code
     - meaning
   * - ``8'h00`` to ``8'h5F``
     - the position's slot, 0 to 95
   * - ``8'hFF``
     - restart marker

Hash function
~~~~~~~~~~~~~

An index ``i`` is folded to eight bits, ``h = i[7:0] ^ i[15:8] ^ i[23:16] ^
i[31:24]``. With eight banks the bank is ``h[2:0]`` and the entry within the
bank is ``h[7:3]``. With ``HASH_BANKS`` = 4 the bank is ``h[1:0]`` and the
entry is ``h[6:2]``. An index whose bank and entry no other distinct index of
its batch shares is given exactly one slot. The order and the slot numbers
are otherwise free.

Connectivity port
-----------------

``conn_data`` carries the slot codes of one batch, in position order, up to
16 a beat. Batches are sent in batch order. A beat never carries two batches,
and every beat but the last of a batch carries 16 codes.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8k+7:8k
     - code k
     - slot code of position 16b+k of the batch, in beat b; 0 where the lane is empty
   * - 143:128
     - lanes
     - one bit a code, set for codes 0 to n-1 of a beat that carries n codes
   * - 150:144
     - vertices
     - the batch's vertex count U, 0 to 96, in its last beat; 0 in other beats
   * - 151
     - batch end
     - 1 in the last beat of a batch
   * - 152
     - draw end
     - 1 in the last beat of the last batch of a draw
   * - 159:153
     - batch
     - batch number mod 128

Vertex launch port
------------------

``vtx_data`` carries the vertices of one batch, in slot order, up to eight a
beat. Batches are sent in batch order, and a batch with no vertex sends no
beat. A beat never carries two batches. Lanes are filled from lane 0.

.. list-table::
   :header-rows: 1

   * - bits of lane k (40k+39:40k)
     - field
     - meaning
   * - 31:0
     - index
     - the vertex's index
   * - 38:32
     - slot
     - the vertex's slot
   * - 39
     - valid
     - 1 where the lane carries a vertex

A vertex beat may be sent before or after the connectivity beats of its batch.
The two ports are independent, and each keeps batch order. A consumer pairs
them by batch order and finds each batch's vertex count in the last
connectivity beat.

L2 read port
------------

The unit reads index buffers with AXI4 INCR bursts of 64-byte beats on one ID
(the ID is not a port). Each burst stays within one aligned 512-byte block,
so it has 1 to 8 beats and never crosses a 4 KB boundary. A draw reads every
64-byte line that holds at least one of its indices, in address order, and
no other line. Bursts are issued in order and their beats are returned in
order.

``l2_rready`` is 1 whenever the unit is out of reset. A burst is issued only
when the return buffer has a free line for each of its beats, so a beat never
waits.

.. list-table::
   :header-rows: 1

   * - ``l2_rresp``
     - outcome
   * - OKAY (0), EXOKAY (1)
     - the beat's data is used
   * - SLVERR (2), DECERR (3)
     - the beat's data is taken as all zeros, so its indices are 0; ``ERROR_COUNT`` counts the beat

``l2_rlast`` is compared with the unit's own beat count. A beat whose
``l2_rlast`` differs sets ``STATUS.rlast_error``. The unit's count decides
where a burst ends, and the beat's data is used.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``. The requester
drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``,
and holds all four until ``reg_ack`` is high. The unit performs the access in
the ``clk`` domain, then raises ``reg_ack`` with ``reg_rdata`` (0 after a
write). The requester then lowers ``reg_req``, the unit lowers ``reg_ack``,
and only then may the next request be raised. ``reg_ack`` rises three
``cfg_clk`` cycles after the edge that first samples ``reg_req`` high and
falls three cycles after the edge that first samples it low, or four when a
synchroniser resolves late.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0
     - ``ID``
     - read
     - ``32'h5652_5501``
     - block identifier
   * - 1
     - ``CTRL``
     - read, write
     - ``32'h0000_0001``
     - bit 0 enable: accept draw commands; bits 31:1 read as 0
   * - 2
     - ``STATUS``
     - read
     - 0
     - bit 0 busy: a draw is accepted and not yet completed; bit 1 error_seen: ``ERROR_COUNT`` is not 0; bit 2 rlast_error, cleared by a write to ``ERROR_COUNT``
   * - 3
     - ``DRAW_COUNT``
     - read
     - 0
     - draws completed, wrapping
   * - 4
     - ``BATCH_COUNT``
     - read
     - 0
     - batches whose last connectivity beat has been sent, wrapping
   * - 5
     - ``ERROR_COUNT``
     - read, write
     - 0
     - beats with an error response, saturating at ``32'hFFFF_FFFF``; any write clears it and ``STATUS.rlast_error``
   * - 6
     - ``VERTEX_COUNT``
     - read
     - 0
     - vertices sent on ``vtx_data``, wrapping

Reads of addresses 7 to 15 return 0 and writes to them and to read-only
registers are ignored. A draw is completed when its last connectivity beat has been sent and, if
it has any vertex, its last vertex beat. Clearing ``CTRL.enable`` stops
the acceptance of new draws and lets draws already accepted complete.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* A write that clears ``ERROR_COUNT`` in the same ``clk`` cycle as an error
  beat leaves the count at 1.
* A read of a counter in the cycle in which it increments returns the old
  value.
* A write of ``CTRL.enable`` = 0 in the cycle in which a draw command is
  transferred lets that draw be accepted.

Resets
------

Both resets are asserted asynchronously at the pins and released
synchronously inside the unit. Each must be held low for at least its minimum
length. Asserting both together, or in either order, is allowed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - every ``clk`` register of the spine and the slices, the registers, the return buffer's pointers, outstanding L2 reads
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - the ``cfg_clk`` side of the register handshake

The pins are sampled by reset synchronisers, so the logic is in reset from
the third ``clk`` cycle after ``rst_n`` falls until the second ``clk`` cycle
after it rises. Over that span ``draw_ready``, ``l2_rready``, ``vtx_valid``
and ``conn_valid`` are 0, and in the first two cycles after the fall they
keep their values of before. ``rst_n`` is also the L2 interface's reset, so
``l2_arvalid`` is 0 whenever ``rst_n`` is low, as AXI4 requires of a master
(ARM IHI 0022, A3.1.2), and stays 0 until the logic has left reset. The L2
must drop every burst that is outstanding when ``rst_n`` falls. A register
request that is outstanding during ``rst_n`` alone is still completed. Where
the ``clk`` domain had already performed the access when its reset began, the
request is acknowledged with that access's read data and is not performed
again, so the reset undoes a write taken this way. Otherwise the access is
performed once the reset has ended.

From the third ``cfg_clk`` cycle after ``cfg_rst_n`` falls until it has
risen, ``reg_ack`` is 0 and a request is not taken. A request that is
outstanding when ``cfg_rst_n`` falls is dropped. The unit keeps the request's
fields from the edge that took it, so the ``clk`` domain either does not
perform it or performs it as it was raised, and a write performed this way
has taken effect. The requester lowers ``reg_req`` during ``cfg_rst_n`` and
may then change the other pins.

Where the two resets overlap, a request in flight is dropped, and its write
may or may not have taken effect when both have ended.

Slice ports
-----------

The slice ``vru_slice`` has the parameter ``HASH_BANKS``, a power of two
(8, or 4 for the smaller slice), and the ports below. Every port is on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the spine's reset synchroniser,
       held low for at least 16 cycles, as the spine gives it
   * - ``link_valid``, ``link_ready``
     - in, out
     - 1, 1
     - link beat valid, credit return (see Credits)
   * - ``link_data``
     - in
     - 140
     - four index lanes
   * - ``sret_valid``, ``sret_ready``
     - out, in
     - 1, 1
     - slot beat valid, credit return
   * - ``sret_data``
     - out
     - 32
     - four slot codes
   * - ``vret_valid``, ``vret_ready``
     - out, in
     - 1, 1
     - vertex beat valid, credit return
   * - ``vret_data``
     - out
     - 160
     - four vertices
   * - ``scan_enable``, ``scan_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the slice's four chains

Every slice port is registered at both ends. In the slice, ``link_valid``,
``link_data``, ``sret_ready``, ``vret_ready`` and ``rst_n`` go straight into
flops, and ``link_ready``, ``sret_valid``, ``sret_data``, ``vret_valid`` and
``vret_data`` come straight from flops. The spine launches and captures each
slice's ports in a register stage beside that slice's pins. No path through
logic joins a slice input to a slice output or to a clock gate's enable.

The slice's reset comes from the spine's synchroniser through one register,
and the slice registers it once more at its pin. The slice's logic is
therefore in reset from the second cycle after the spine's and leaves it two
cycles after the spine does. The spine and the slices are always reset
together, and a reset ends every batch on both sides.

Index link
~~~~~~~~~~

Each beat carries up to four indices of one batch, in position order, in
lanes 0 upwards. Lane k occupies bits 35k+34 to 35k.

.. list-table::
   :header-rows: 1

   * - bits of lane k
     - field
     - meaning
   * - 31:0
     - index
     - the index, zero-extended
   * - 32
     - restart
     - 1 for a restart marker, whose index field is not used
   * - 33
     - valid
     - 1 where the lane carries an index
   * - 34
     - last
     - 1 on the last index of the batch

The valid lanes of a beat are lanes 0 to n-1, with n from 1 to 4. A beat
never carries two batches, and ``last`` is set only on the batch's last index,
in the highest valid lane of its beat. Any beat may carry fewer than four
indices. The spine sends the indices of one aligned 16-byte group of the
index buffer in a beat (four indices of 32 bits, or of 16 or 8 bits from an
8- or 4-byte group), so the first and last beats of a batch are often
partial. The slice counts batches itself.

Slot return
~~~~~~~~~~~

``sret_data`` carries four slot codes a beat in position order, code k in bits
8k+7 to 8k, and the last beat of a batch carries the remainder with the empty
lanes 0. Batches follow in link order. The spine knows each batch's length, so
the beat has no lane or end field. A bank conflict is two different indices
on one bank in the same crossbar cycle, or an index that the guard against
the older batch turns away (Slice, Crossbar and replay queue). A key conflict
is two lanes with the same index in that cycle, which share one lookup. When
no index has met a bank conflict since the slice last held no index, a code
beat's codes are on ``sret_data`` within 8 cycles of the link transfer, at
the pin, of its last position, provided that in every cycle since the slice
last held no index it has held an ``sret`` credit that it can use (Credits).
Key conflicts do not change the bound. The slice issues four lanes a cycle, as
many as the link brings, so the cycles that a bank conflict or a missing
credit costs are made up only once the slice runs empty, and every later beat
is late until then.

Vertex return
~~~~~~~~~~~~~

``vret_data`` carries the vertices of one batch in slot order, four a beat,
lane k in bits 40k+39 to 40k. Batches follow in link order. A batch with no
vertex sends no beat, and a beat never carries two batches.

.. list-table::
   :header-rows: 1

   * - bits of lane k
     - field
     - meaning
   * - 31:0
     - index
     - the vertex's index
   * - 38:32
     - slot
     - the vertex's slot
   * - 39
     - last
     - 1 on the batch's last vertex

Every beat of a batch but its last carries four vertices. In the last beat,
the lanes above the one with ``last`` set are 0.

Credits
~~~~~~~

Each of the three slice interfaces carries its flow control by credits. The
receiver (the slice on the link, the spine on ``sret`` and ``vret``) drives
``ready`` high for one cycle for every credit that it returns, and a credit is
room for one beat. The sender counts the credits it has received less the
beats it has sent. It may drive ``valid`` high in a cycle only while that
count, as it stood at the end of the previous cycle, is above zero. The
slice counts a returned ``sret`` or ``vret`` credit from the second cycle
after its return, one cycle later than this rule allows. Every cycle with
``valid`` high is a transfer and takes one credit. ``ready`` never
stalls a beat, and ``valid`` is never held waiting for ``ready``.

.. list-table::
   :header-rows: 1

   * - interface
     - receiver
     - a credit is
     - initial credits
   * - link
     - slice
     - room for four lanes in the lane buffer
     - eight (32 lanes), returned one a cycle after reset
   * - ``sret``
     - spine
     - one row of four codes in the slice's connectivity ring
     - 24 (the ring's rows), returned once the spine has opened its first
       batch after reset
   * - ``vret``
     - spine
     - one entry of the spine's vertex pool, for a beat of the batch that the
       credit was granted for
     - none, credits are granted for each batch once its codes are complete

Both counts are 0 in reset, and a receiver returns no credit while its own
logic is in reset. At the slice's pins, with g the first cycle in which
``rst_n`` is high again, the slice is silent from the third cycle of ``rst_n``
low through g+1 and returns its first link credit in g+2. In the first two
cycles of ``rst_n`` low, ``link_ready``, ``sret_valid`` and ``vret_valid`` can
still be high, and the spine, which is in reset by then, drops them. The spine returns
no ``sret`` or ``vret`` credit before it has opened its first batch after
reset, at least seven cycles after the spine's reset ends, so the slice is out
of reset by then. A beat that arrives at a receiver in reset
is dropped, and so is a credit that arrives at a sender in reset. Since both
sides are reset together, no count is left unequal after a reset.

Batch flow control
~~~~~~~~~~~~~~~~~~

The slice returns a link credit whenever its free lanes, less four for each
credit that it has returned and that has not yet come back as a beat, are at
least four. A beat of fewer than four lanes therefore gives its unused room
back. The link reader in the spine captures each credit and can use it for a
request in the next cycle, so a beat reaches the pins three cycles after the
credit did.

A slice holds at most two batches. The spine sends the first beat of batch k
to its slice only after it has received batch k-8's last code and its last
vertex (or knows that batch k-8 has no vertex), so a slice never receives the
lanes of a third batch. The beat may be on the pins as early as the cycle
after the last of those beats was, and the slice must take it then.
A slice may stall while it holds no ``sret`` credit, and then need not take
the next batch's lanes until the held batch's codes have left. A batch is held from its first link transfer until its last
code has been sent on ``sret_data`` and its last vertex on ``vret_data``. The
vertices of a batch are sent once all its positions have their codes. A slice
releases its batches in link order, so a later batch with no vertices does
not give up its list half ahead of an earlier one.

The spine returns ``sret`` credits for the free rows of the slice's
connectivity ring. It grants ``vret`` credits in batch order, exactly one for
each beat of a batch (the batch's vertex count over four, rounded up), so a
slice always uses a ``vret`` credit for a beat of its oldest batch that still
has vertices to send. A slice whose credits run out holds its codes and vertices, which
stalls its pipeline but loses nothing.
