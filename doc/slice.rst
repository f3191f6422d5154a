Slice
=====

The slice ``vru_slice`` removes repeated indices from one batch at a time.
It takes up to four indices a cycle on its link, looks each one up in a
hashed table of ``HASH_BANKS`` banks, gives every new index the next slot of
its batch, and returns one slot code for each position on ``sret`` and the
vertex list on ``vret``. Two batches can be held at once, one in each half of
its tables. The ports and their protocol are those of the Slice ports
section of the Interface document.

The slice runs on ``clk`` alone. Its pin registers and credit counters are
clocked by ``clk`` itself, and every other register and every SRAM by one
clock gate (see Clock gate and reset).

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``vru_slice``
     - reset register, clock gate, unit instances
   * - ``vru_slice_ports``
     - pin registers, link credits, ``sret`` and ``vret`` credit counts
   * - ``vru_slice_control``
     - batch halves, batch start and release
   * - ``vru_slice_issue``
     - lane buffer, issue of replays and new lanes, hash
   * - ``vru_slice_crossbar``
     - merge, bank grant, guard against the older batch, replay queue
   * - ``vru_slice_bank``
     - one hash bank: SRAM, valid bits, compare, bypass, insert registers
   * - ``vru_slice_compare``
     - bank results by lane, slot assignment, vertex counters, codes
   * - ``vru_slice_staging``
     - slot codes by position and the slot return
   * - ``vru_slice_vertex``
     - vertex list SRAMs, write combining and the vertex return

Pipeline
--------

An index moves through seven stages. In the case that the Interface document
bounds under Slot return, a code beat has its codes on ``sret_data`` seven
cycles after the link transfer, at the pins, of its last position, against
the limit of 8.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
     - registered at its end
   * - P, port
     - t
     - link transfer at the pins
     - input register
   * - L, link
     - t+1
     - beat written into the lane buffer, batch start, link credit decision
     - lane buffer, ``link_ready``
   * - I, issue
     - t+2
     - replays, then new lanes of the same batch, position and hash of each lane
     - lane registers
   * - X, crossbar
     - t+3
     - merge, bank grant, guard, losers into the replay queue, bank read address
     - replay queue, bank lookup registers, compare lane registers
   * - C, compare
     - t+4
     - bank read data, key compare, bypass, valid bit, hit or miss
     - recent insert, write lane registers
   * - W, write
     - t+5
     - slot assignment, bank write, valid update, staging write, vertex list write
     - staging, vertex counters, older insert, write combining
   * - S, send
     - t+6
     - next slot beat from the staging once a credit is held, vertex list read
     - ``sret`` and ``vret`` output registers

Ports and credits
-----------------

Every input pin goes straight into a flop and every output pin comes straight
from one, so that a port path holds nothing but wire and buffers between the
pin and its register. No logic joins an input pin to an output pin or to the
enable of a clock gate.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - clock
     - loaded
   * - reset register
     - 1
     - ``clk``
     - from ``rst_n``, every cycle
   * - input register
     - 141
     - ``clk``
     - from ``link_valid`` and ``link_data``, every cycle
   * - credit captures
     - 2
     - ``clk``
     - from ``sret_ready`` and ``vret_ready``, every cycle
   * - ``link_ready``
     - 1
     - ``clk``
     - by the link credit decision
   * - ``sret_valid``, ``sret_data``
     - 33
     - gated
     - by the slot return
   * - ``vret_valid``, ``vret_data``
     - 161
     - gated
     - by the vertex return

A flop that holds the reset register of the previous cycle qualifies the
captured ``link_valid``, ``sret_ready`` and ``vret_ready``, so a beat or
credit that reaches the pins in a cycle in which the slice's logic is in reset
is dropped.

Link credits
~~~~~~~~~~~~

The lane buffer holds 32 lanes, eight credits of four lanes. The slice counts
its outstanding link credits, those that it has returned on ``link_ready`` and
whose beat has not yet left the input register. In every cycle it adds the
lanes that the buffer will hold at the end of the cycle and four lanes for
every credit that will then be outstanding, counting a credit on
``link_ready`` in this cycle as returned and the beat in the input register as
received. While the sum is at most 28, ``link_ready`` is set for the next
cycle. Free lanes less four for each outstanding credit are then at least
four, so the slice returns at most one credit a cycle, never has more than
eight outstanding, and gets back the unused room of a beat with fewer than
four lanes once the beat has been written.

The credit loop is six cycles: the credit register, the spine's capture, its
column read, its link register, the input register and the lane buffer write.
Eight credits in a loop of six cycles let the link carry a beat in every
cycle, full or partial, while the issue stage keeps up.

Return credits
~~~~~~~~~~~~~~

The slice keeps a count for ``sret`` and one for ``vret``: the credits
captured from ``sret_ready`` or ``vret_ready`` less the beats sent. A beat is
loaded into its output register only while the count, as it will stand at the
end of the cycle, is above zero. So ``sret_valid`` or ``vret_valid`` is high
only while the count as of the end of the previous cycle is above zero, every
cycle with it high is a transfer, and a credit returned at the pins in cycle c
allows a beat from cycle c+2. Without a credit the beat waits in the staging
or the vertex list and the pipeline behind it stalls, as for any full buffer.
Each count has six bits, enough for more credits than any connectivity ring
or vertex pool of the spine can grant.

Issue
-----

The lane buffer is a ring of 32 lanes (``LANES``) in four columns of eight
rows, lane e in column e mod 4. It is written from the input register in the
cycle after the link transfer, with the valid lanes of the beat packed at the
tail. A beat carries one to four lanes of one batch, and any beat of a batch
can be partial. The four lanes of a beat and the four lanes that the issue
stage reads at the head fall in four different columns, so each column has
one write row chosen by the tail and one read row chosen by the head, and
the issue stage turns the four column outputs by the head's low two bits.

Each cycle the issue stage fills four lanes. Replays come first, in the order
in which they lost, and new lanes follow in position order. A cycle never
carries lanes of two batches. When the replay queue holds lanes of the older
batch, the new lanes of the next batch wait, and the issue of a batch's new
lanes stops at its last index. This rule keeps one batch half in each of the
crossbar, compare and write stages, which is what makes the slot counter, the
merge and the vertex list write single-batch operations. It costs cycles only
when replays of one batch hold back the first lanes of the next.

Each lane carries its index, restart flag, position (0 to 95), bank and
entry, and a one-hot copy of the bank for the crossbar and compare. The
issue stage reads the next four buffered lanes by the head pointer alone and
hashes them with the hash function of the Interface document before the
replay count picks their lanes. Replays keep the bank and entry that they
were issued with.

Crossbar and replay queue
-------------------------

A lane that is not a restart requests the bank of its index. The lowest
requesting lane of a bank is granted it. A higher lane with the same index
as the granted lane of its bank becomes its follower and takes the granted
lane's result. Every other requesting lane loses and enters the replay
queue. Restart lanes need no bank and always proceed with code ``8'hFF``.
Merging is only done within one batch, as the issue rule guarantees.

The granted entry addresses go straight to the bank read ports. The read
port of a bank is driven from the requests alone, so a lane that the guard
below turns away still reads its entry, but its bank does no lookup. The
bank lookup registers (key and entry) are loaded with the granted lane's
values so that the compare is done at the bank.

The losers of one crossbar cycle are all issued in the next cycle, so the
replay queue is a register stage of four entries that never backs up. An
entry stays in its own lane: the queue holds the valid bit, bank and entry,
while the key and position are taken from the compare stage registers, which
were loaded from the same lanes. The issue stage packs the entries in lane
order.

Guard against the older batch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane of the younger batch loses when the replay queue holds a lane of the
older batch for the same bank and entry. Once a younger lane has been granted
an entry, no lookup of the older batch can reach that entry again, because
the older batch's remaining lookups are exactly those in the queue. An insert
of one batch therefore never evicts an entry that the other batch still
looks up. Without the guard an insert of the younger batch could evict the
older batch's entry for an index that the older batch replays, and the
older batch would give that index a second slot, which the Interface
document forbids for an index that is alone on its entry. The same guard
removes the false hit of design review finding DR5, where batch A replays key
27 behind batch B's key 27.

Hash banks
----------

Each bank is a ``vru_sram`` of 32 words of 46 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - index
   * - 38:32
     - slot
   * - 39
     - batch half of the insert
   * - 45:40
     - 0

The batch half is written for reference. A hit is decided by the valid bits,
so the flag field is not read.

Every index stored in an entry folds to the entry's bank and entry bits, so
its top byte follows from the other three bytes. The compare therefore covers
bits 23 to 0, and at four banks also bit 31, whose fold bit lies above the
entry field.

Bank loop and bypass
~~~~~~~~~~~~~~~~~~~~

A lookup in compare in cycle T was read from the SRAM at the end of T-1.
A miss in compare is registered as the bank's recent insert and written to
the SRAM in the next cycle. Two inserts are therefore not yet returned by
the read:

* the insert decided in T-1, which is written at the end of T,
* the insert decided in T-2, which is written at the end of T-1, the same
  edge as the read, so the read returns the old word.

The insert decided in T-3 is returned by the read. The bypass is therefore
two deep, one entry for each of these inserts, and is kept in each bank.
The newest insert to the lookup's entry decides the result, and the SRAM word
and valid bit are used only when neither bypass entry is for the same entry.
A bypass entry hits only when its key and batch half both equal the
lookup's.

The slot of a miss is assigned in the write stage, a cycle after the compare,
so the one-cycle loop holds only the hit decision. The recent insert takes its
slot from the write stage while it is written to the SRAM, and a lookup that
hits the recent insert takes the same slot.

The loop from the SRAM clock to the registered miss of a lane has the budget
below. The SRAM figure rests on the typical-only Liberty with its 10% derate,
so the whole budget is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - SRAM read, 218 ps derated by 10%
     - 240
   * - wire from the macro pins to the compare
     - 20
   * - 24-bit compare and valid bit
     - 160
   * - bypass select and hit
     - 40
   * - bank result to lane, 8 to 1
     - 70
   * - wire to the central lane registers
     - 40
   * - setup of the capturing flop
     - 30
   * - clock uncertainty
     - 30
   * - skew inside the slice
     - 50
   * - total
     - 680
   * - margin in the 1000 ps cycle
     - 320

Valid bits
~~~~~~~~~~

Each bank keeps 64 valid bits in flops, one for each batch half and entry.
An insert sets the bit of its own half and clears the bit of the other half
for the same entry. All bits of a half are cleared at the first link transfer
of a batch in that half. With the guard above, the other half never looks up
an entry after such a clear, so the clear is a second defence against a false
hit and has no effect in normal operation.

Slot assignment
---------------

Misses take the next slots of their batch in lane order: the slot of a miss
is the batch's vertex counter plus the number of misses in lower lanes of the
same cycle. The counter of the next cycle's batch and its next three values
are registered a cycle ahead, so the write stage only selects among them. A
follower takes its granted lane's code, and a hit takes the slot read from
the bank. Codes are kept in seven bits inside the slice, with
``7'h7F`` standing for the restart code ``8'hFF``, which cannot be confused
with a slot because slots end at 95.

Slot staging and slot return
----------------------------

Each half has 96 code registers of seven bits and 96 ready bits, written by
position in the write stage. The slot return sends the oldest batch's codes
four a beat in position order. A beat is loaded into the ``sret`` output
register as soon as all its positions are ready and the ``sret`` count allows
it, and ``sret_valid`` is high for that one cycle. The last beat of a batch is
known from the batch length, which the issue stage records when it issues
the batch's last index, and its empty lanes are 0.

Vertex list
-----------

The vertex list of a batch is spread over two ``vru_sram`` of 128 words of
64 bits. Slot s is held in SRAM s[0], word {0, half, s[6:2]}, bits
32*s[1]+31 to 32*s[1]. Words 0 to 23 hold half 0 and words 32 to 55 hold
half 1, and the upper 64 words are not used. Each batch has two write ports
and two read ports.

.. list-table::
   :header-rows: 1

   * - ``vret`` lane
     - slot
     - source
   * - 0
     - 4b
     - SRAM 0, bits 31:0
   * - 1
     - 4b+1
     - SRAM 1, bits 31:0
   * - 2
     - 4b+2
     - SRAM 0, bits 63:32
   * - 3
     - 4b+3
     - SRAM 1, bits 63:32

The misses of one cycle have consecutive slots, so each SRAM receives at most
one vertex for each word half. When the low half of a word arrives in a later
cycle than the high half of the word before it, it waits in a combining
register of its SRAM and half until its partner arrives, and both are written
together with the write mask. A low half that is still waiting when its batch
has all its codes is never written. The vertex return takes it from the
combining register instead, which is stable until the next batch starts in
that half.

The vertex return starts when every position of the oldest batch has its
code. It reads one word from each SRAM a cycle. The SRAM output holds while
idle and acts as the first of two output stages, so a beat can be sent every
cycle while the ``vret`` count allows it. A batch without vertices sends no
beat, and its vertices count as sent once all its positions have their
codes.

Batch flow control
------------------

Batches use the two halves in turn. A half is held from the cycle in which
the first beat of its batch leaves the input register until the batch's last
code beat and last vertex beat have been sent. Only the oldest held half is
released, in the cycle after the later of the two. A younger batch without
vertices can have sent its codes while the older batch still waits for its
vertex beats, and its half is then released one cycle after the older half.

The slice has no flow control of its own for batches. The spine sends the
first beat of a batch only after it has received the last code beat and the
last vertex beat of the same slice's batch two before it, or knows from its
codes that that batch has no vertex, so a slice never receives a third batch.
The margin is two cycles. A last beat sent in cycle u releases its half at
the end of u+1. The spine captures the beat at the end of u and asks for the
next batch's first group in u+1 at the earliest, so that beat reaches the pins
in u+3 and leaves the input register in u+4. A batch without vertices has its
vertices marked sent as soon as its codes are complete, which is before its
last code beat is sent, so it gives the same margin.

In steady state the next batch starts soon after the older batch's vertices
have drained, while the younger batch is still in the lookup pipeline. A batch
of 96 new vertices needs 24 cycles of vertex return, which sets the pace for
batches with few repeated indices.

Clock gate and reset
--------------------

The reset register, the pin registers, the credit counts and ``link_ready``
run on ``clk`` itself. A beat can arrive in any cycle, because after reset the
spine may hold eight link credits while the slice has no batch, and ``sret``
credits reach an idle slice whenever the spine drains its connectivity ring.
A gate in front of these 162 flops would therefore be open almost always.

One ``vru_clock_gate`` clocks everything else, the SRAMs included. Its enable
is high while the input register holds a beat, while a batch is held, and
while the reset register is low, so that the synchronous reset reaches every
flop behind it. The enable comes from flops only, and its test enable is
``scan_enable``. The credit logic is outside the gate, so the enable needs
neither captured credits nor credits still to be returned. An idle slice holds
no batch, and its lane buffer is then empty, so its lookup pipeline, tables
and returns are all stopped.

``sret_valid`` and ``vret_valid`` are behind the gate. They are high only
while a batch is held, and a half is released one cycle after its last beat,
so the edge that lowers them always passes the gate.

``rst_n`` goes straight into the reset register, and every register of the
slice is reset synchronously from it. The register is scanned like any other,
so ``scan_mode`` is not used. The slice's logic is in reset from the cycle
after ``rst_n`` falls through the cycle in which it rises again. The outputs
are registers reset from the reset register, so ``link_ready``,
``sret_valid`` and ``vret_valid`` are 0 from the second cycle of the logic's
reset until it ends. In its first cycle they still show what was loaded
before, which the spine, already in reset, drops. ``link_ready`` is first
high in the second cycle after the logic's reset ends, two cycles after
``rst_n`` rises, and the first eight credits follow in consecutive cycles.
``scan_out`` is driven 0, as the chains are stitched in the layout.

Measured performance
--------------------

The figures below were measured with the slice testbench on the earlier
design of the slice, whose ports used a valid/ready handshake without
registers at the pins, with the link always valid and both returns always
ready. They are cycles between consecutive retired batches of 96 indices in
steady state, and have not yet been measured on the current design.

.. list-table::
   :header-rows: 1

   * - workload
     - 8 banks
     - 4 banks
   * - strip-ordered triangle list
     - 24.1
     - 24.1
   * - random distinct indices
     - 30.9
     - 37.0
   * - all new vertices, no bank conflict
     - 27.6
     - 27.6

The strip-ordered list was limited by the link at four indices a cycle,
because consecutive indices fall in different banks. The specification's
targets are 32 cycles at 8 banks and 40 at 4 banks.
