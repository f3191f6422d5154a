Specification
=============

Itaipu-VRU is the index fetch and vertex reuse unit of a desktop GPU. It
reads the index buffer of each draw from the L2 over AXI4, unpacks 8-, 16-
or 32-bit indices with primitive restart, and cuts them into batches of up to
96 indices. Four slices remove repeated indices from their batches with a
hashed table, give every distinct vertex a slot and return the vertex list
and one slot code for each index. The unit sends the vertices and the
connectivity back in batch order on two southern ports.

The GPU holds four of these units, one for each geometry front end, and each
unit serves its own front end. The unit is built in the ASAP7 PDK and runs at
1.0 GHz at the slow corner.

Partitions and names
--------------------

The slice ``vru_slice`` is hardened once and placed four times. The spine
``vru_spine`` is flattened into the top ``vru``, so the top's own cells are
the spine's.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - estimate
   * - partition
     - ``vru_slice``
     - ``u_slice_nw``, ``u_slice_ne``, ``u_slice_sw``, ``u_slice_se``
     - 24,000 cells and 6 SRAMs each
   * - top
     - ``vru``
     - ``u_spine`` (module ``vru_spine``), flattened
     - 16,000 cells and 8 SRAMs
   * - unit
     -
     -
     - 112,000 cells and 32 SRAMs

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - clocks
     - ``clk`` (1.000 ns), ``cfg_clk`` (5.000 ns, asynchronous to ``clk``)
   * - resets
     - ``rst_n`` for the ``clk`` domain, ``cfg_rst_n`` for the ``cfg_clk``
       domain, both active low
   * - modes
     - ``func``, ``shift``
   * - sizing parameter
     - ``HASH_BANKS`` of ``vru_slice``
   * - slice index
     - 0 = NW, 1 = NE, 2 = SW, 3 = SE, the round-robin order of batches

``HASH_BANKS`` was planned at 8, with 4 to 8 accepted. Because the bank is
taken from bits of the hash fold, the parameter takes the values 4 and 8
only. It is set to the value whose first synthesis comes nearest the estimate
of 24,000 cells a slice, which is 4.

.. list-table::
   :header-rows: 1

   * - ``HASH_BANKS``
     - slice cells after synthesis
     - area (um2, macros included)
     - strip-ordered workload (cycles a batch)
     - random distinct indices (cycles a batch)
   * - 8
     - 29,505
     - 5,006
     - 24.08
     - 31.50
   * - 4
     - 25,434
     - 4,108
     - 24.17
     - 37.75

The cell counts come from the synthesis runs ``slice-synth-hb8`` and
``slice-synth-hb4``, the cycle counts from the slice testbench runs
``workload`` and ``distinct`` on the same RTL (run records ``hash-banks``).
At 4 banks the slice holds six SRAMs instead of ten, and the unit 32 instead
of 48. The bound on a batch is 40 cycles at 4 banks, and the strip-ordered
workload stays within the 32 cycles of the 8-bank plan because the link's
four indices a cycle, not the banks, limit it.

Memories
--------

Every SRAM is a two-port register file of the kit, with separate read and
write clocks that are both tied to ``clk``. It is instantiated only inside the
project's wrapper ``vru_sram``. The kit's behavioural models of these macros
have wrong ports, so the testbenches use the project's own models.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - power assumed
   * - return buffer, 64 lines of 512 bits, one 64-bit column a macro
     - ``fakeregfile_64x64``
     - 8 in the spine
     - 8.36 x 28.00
     - 2 mW each
   * - hash banks, 32 entries of 46 bits
     - ``fakeregfile_32x46``
     - 4 in each slice (one a bank)
     - 6.08 x 16.80
     - 1.5 mW each
   * - vertex lists, two batches ping-ponged
     - ``fakeregfile_128x64``
     - 2 in each slice
     - 8.36 x 33.60
     - 3 mW each

A hash entry holds the 32-bit index, the 7-bit slot and 7 flag bits. The
macros take 970 um2 in each slice and 1,873 um2 in the spine. Every macro
has its pins on its left edge on M4. Inside the slice and the spine a macro is
placed in R0 or MY only, so that its pins stay on a vertical edge and are
reached along M4. The slices themselves stand in all four orientations at the
top and carry their macros with them.

The Liberty of these macros is characterised at the typical corner only. It
is used at every corner with its delays derated by 10%, and every figure that
rests on it is an estimate. The read delay of the 32x46 is 218 ps in that
view, 240 ps with the derate.

Data flow
---------

A draw command enters on the 128-bit ``draw_*`` port and waits in the command
queue. Fetch turns it into AXI4 read bursts of 64-byte beats on one ID, issued
in order, each within an aligned 512-byte block. A burst is issued only while
the return buffer has a free line for each of its beats. Lines are freed out
of order, so the fetch credits count released lines.

The return buffer holds 64 lines of 512 bits in the eight 64x64 SRAMs, one
64-bit column a macro. It is written from ``l2_rdata``. The batcher cuts the
index stream into batches of up to 96 and gives batch k to slice k mod 4.
Each slice has a link reader in the spine, which reads its batch straight
from the return buffer. Every column macro has a read port of its own, so the
four readers read different columns in the same cycle. A reader reads one
aligned group a cycle (two columns for 32-bit indices, one column for 16-bit
indices, half a column for 8-bit indices, four indices in each case), keeps
the indices of its batch, marks primitive restarts and loads the slice's
link register. No index is stored in the spine between the return buffer and
the link register.

In the slice each index is hashed to a bank and an entry. The collision
crossbar merges lanes that carry the same key in one cycle into one lookup
and grants each bank to one lookup a cycle. Losers go to the replay queue,
which is served oldest first and shares the four lanes with new indices. The
bank is read, the key is compared at the bank, and the result is merged with
a bypass from the inserts that have not yet reached the SRAM. A miss takes
the next slot of its batch and inserts the index. Slots leave on
``sret_*`` in position order, and new vertices are written to the batch's
vertex list, from which they leave on ``vret_*`` in slot order.

The drain keeps a connectivity buffer for each slice, filled from all four
``sret`` links at once, and sends the oldest batch's codes on ``conn_*`` at up
to 16 a beat. It prefetches vertices from every slice's ``vret`` link into a
vertex queue for that slice and sends the oldest batch's vertices on
``vtx_*`` at up to eight a beat.

Slice boundary
--------------

Every slice port is registered on both sides, so that a slice port's budget
is a path from a flop to the pin on one side and from the pin to a flop on
the other. In the slice the five inputs (``link_valid``, ``link_data``,
``sret_ready``, ``vret_ready``, ``rst_n``) go straight into flops placed at
the pins, and the five outputs come straight from flops. In the spine the
link register of each reader, the write row of each connectivity buffer and
the first entry of each vertex queue are the flops at that slice's pins, and
``link_ready``, ``sret_valid`` and ``vret_valid`` are captured by flops there
as well. These buffers are therefore placed beside their slice's pins.

With a flop on each side, a sender learns that a beat has been taken two
cycles late at the earliest, so the three interfaces carry their flow control
by credits (see Credits in the Interface document). A receiver must hold room
for every beat that its credits allow, so its buffer covers the credit loop.

.. list-table::
   :header-rows: 1

   * - interface
     - credit loop (cycles, room freed to room filled)
     - receiver's storage
   * - link
     - 6: credit register, spine's capture, column read, link register,
       slice's capture, lane buffer write
     - lane buffer in the slice, 32 lanes (eight credits)
   * - ``sret``
     - 4: credit register, slice's capture, slice's output register, write row
     - connectivity ring of 24 rows for each slice in the spine
   * - ``vret``
     - 6: credit register, slice's capture, vertex list read, output register,
       first entry, pool entry
     - shared vertex pool of six beats in the spine

In the case that the Interface document bounds under Slot return, a code
beat has its codes on ``sret_data`` seven cycles after the link transfer of
its last position, against the limit of 8. The count starts at that position because a code beat
whose four positions come in two link beats waits for the second.

The spine sends the first beat of a batch to a slice only once the slice has
returned everything of the batch two before it on that slice, so a slice
never receives a third batch. A credit only gives room and cannot say which
batch a beat belongs to, so the slice could not hold a third batch back
itself.

The link data stage in the spine is the longest new path: the column macro's
read (240 ps with the derate), about 100 to 180 um of wire from the return
buffer at the north end to the link registers beside the slices' pins, the
group select and a shift of at most three lanes, and the register's setup,
the uncertainty and the skew, about 800 ps in all.

The port-level rules, the batch numbering and the slot codes are given in the
Interface document. The Spine and Slice documents hold the microarchitecture.

Performance
-----------

Slice rate
~~~~~~~~~~

The slice's rate is set by its bank grants. After merging, the four lanes
carry up to four lookups a cycle, and each bank grants one of them. For k
distinct keys on random banks out of B, the expected number of occupied banks
is :math:`B\,(1 - (1 - 1/B)^k)`.

Four random distinct keys at 8 banks occupy :math:`8\,(1 - (7/8)^4) = 3.31`
banks, so a batch of 96 random distinct indices takes 96 / 3.31 = 29 cycles.
The sustained workload is a strip-ordered triangle list, in which every four
consecutive indices hold about three distinct keys. Three keys occupy
:math:`8\,(1 - (7/8)^3) = 2.64` banks, and each lookup serves 4/3 indices on
average, which gives 2.64 x 4/3 = 3.5 indices a cycle and 27 cycles a batch.

.. list-table::
   :header-rows: 1

   * - workload
     - distinct keys a beat
     - 8 banks
     - 4 banks
   * - random distinct indices
     - 4
     - 3.31 banks, 29 cycles
     - 2.73 banks, 35 cycles
   * - strip-ordered triangle list
     - about 3
     - 2.64 banks, 27 cycles
     - 2.31 banks, 31 cycles
   * - required, strip-ordered list
     -
     - 32 cycles
     - 40 cycles

These figures leave out the pipeline fill and the order in which the replay
queue is served. A slice retires a 96-index batch within 32 cycles on the
sustained workload. That leaves no room for a pipeline drain between batches,
so the slice holds two batches and starts the next batch while the last one
finishes. The reference model estimates the same figures cycle by cycle, and
the slice testbench measures them.

The slice's latency bound for code beats, with its scope, is in the
Interface document under Slot return.

Unit rate
~~~~~~~~~

The four slices take 4 x 96 / T indices a cycle when each retires a batch in
T cycles. The link readers give up to 16 indices a cycle, four for each
slice, and the connectivity drain sends a batch in six beats of 16 codes, so
neither limits the rate.

A batch of the strip-ordered list holds 32 triangles and 34 vertices. Four
batches therefore bring 136 vertices in T cycles. Because a beat never carries
two batches, each batch takes five beats of eight. The drain packs eight
vertices a beat where it holds two ``vret`` beats of a batch.

Every slice port is registered on both sides, so the vertices reach the spine
by credits over a loop of six cycles, and the spine holds them in one pool
(see Scan for its size). One ``vret`` credit is granted a cycle, four vertices
a cycle for the unit, which gives nine grants for a 34-vertex batch and 36
cycles for four batches. The unit's figure is therefore 40 cycles a batch, the
one that the requirements give at ``HASH_BANKS`` = 4, and the unit takes
4 x 96 / 36 = 10.7 indices a cycle on this workload. The reason is the scan
budget in the Scan section. A batch of 96 new vertices needs 24 grants, so a
stream of such batches is limited by the drain to 4 indices a cycle. The top
testbench's sustained workload measures the unit's rate and each slice's
cycles per batch.

Return buffer and L2 latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four open batches span 384 consecutive indices. With 32-bit indices these
fill 24 lines, or 25 when unaligned, so at least 39 of the 64 lines remain for
reads in flight. At 12 indices a cycle the unit takes 48 bytes, 0.75 lines, a
cycle. The return buffer therefore covers a read latency of about 50 cycles,
from the address transfer to the last beat and including the fetch pipeline.
With 16-bit indices it covers about 130 cycles and with 8-bit indices about
300. A longer latency lowers the rate in proportion.

Bank loop timing
----------------

A lookup must see the insert of the cycle before, so the SRAM read, the key
compare at the bank and the bypass from the inserts in flight fit in one
cycle. The budget at the slow corner is as follows.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1000
   * - setup uncertainty
     - 30
   * - SRAM read, 218 ps with the 10% derate
     - 240
   * - setup of the capturing flop, allowance
     - 40
   * - skew, the limit across the unit
     - 100
   * - left for compare and bypass
     - 590

The read delay rests on the typical-only Liberty, so the 590 ps is an
estimate. Each bank's read data reaches its comparator on a short wire
because the comparators stand between the two columns of banks (see
Floorplan).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - relation
   * - ``clk``
     - 1.000 ns
     - the memory fabric clock, the LPDDR5X data rate of 8000 MT/s divided by
       eight
     - the L2 runs on it, so its returns need no synchroniser
   * - ``cfg_clk``
     - 5.000 ns
     - the register port's requester
     - asynchronous to ``clk``

``clk`` feeds every SRAM, the spine and the slices. ``cfg_clk`` clocks only
the requester's side of the register handshake.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - scan pins
   * - ``func``
     - ``clk`` at 1.000 ns, ``cfg_clk`` at 5.000 ns
     - ``scan_enable`` and ``scan_mode`` at 0
   * - ``shift``
     - both at 10.000 ns (100 MHz)
     - ``scan_enable`` and ``scan_mode`` at 1

The clock uncertainty is 30 ps for setup and 8 ps for hold in every mode.
Setup is signed off at the slow corner (SS, 0.63 V, 100 C) with maximum RC,
and hold at that corner and at the fast corner (FF) with minimum RC. Cells and
nets are derated by 5% early and late, and the SRAMs by 10%.

Only the register handshake crosses between the clocks. The request is
synchronised into ``clk`` and the acknowledge into ``cfg_clk``, each by two
stages behind ``vru_sync``. The write flag, address and write data are
registered on ``cfg_clk`` at the edge that raises the request, and the read
data is held in ``clk`` registers while the acknowledge is high, so they stay
steady while the synchronised handshake settles and cross without a
synchroniser. Their paths are bounded by a maximum delay of one ``clk``
period and have no hold check.

Clock tree
----------

The insertion delay from the ``clk`` pin to any register or SRAM clock pin is
at most 595 ps, and the skew is at most 100 ps across both levels. Both hold
at the slow corner with the 5% derate and with the SDC's driving cell on
``clk``. The budget is split between the levels as follows.

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - inside the slice, from its clock pin to its registers and SRAMs
     - 300
   * - top, from the ``clk`` pin to the slice clock pins
     - 220
   * - total
     - 520
   * - with the 5% derate
     - 546
   * - with the driving cell on ``clk`` (about 25 ps)
     - 571
   * - limit
     - 595

The slice's port registers run on the free clock beside its gated
pipeline, so its tree divides ahead of the slice's clock gate, and the routed
slice with boundary registers takes 292 ps (``slice-trial-6``) where the
slice before it took 230. The slice therefore has 300 ps and the top 220. The
top's depth is set by its own leaves rather than by the slices: in
``top-eco-9f`` the spine's registers were reached at up to 513.2 ps, and the
slice, 229.6 ps deep, was clocked so that its registers came within that
tree's spread.

The spine's registers and SRAMs are balanced to the slices' registers, so
that one mean arrival serves both levels. The registers on port paths are
balanced to within 30 ps of that mean at every corner. The top's tree is
balanced against the routed slice's timing views, never an earlier abstract.

The tree builder balances the spine against the slices' views on its own
delay estimates and overshoots by chains of delay buffers. After it, the top's
tree stage therefore takes buffers out of each chain while the latest register
below it is after 525 ps at SS and its earliest stays after 445 ps, which
brackets the slices' registers (about 434 to 505 ps). A clock gate whose
branch has no more than twelve leaf buffers drives them itself, so that its
enable is checked close to the registers that launch it. Late branches left
after that get a stronger gate or a higher tap (run record Registered
boundary).

The L2 data inputs need hold delay in front of their beat registers, because
those registers are clocked after the mean and the write clocks of the
return buffer's register files do not allow them to move earlier. The delay
is the port buffer, a hold cell (HB4xp67), and a second hold cell (HB3xp67)
behind it on every input, about 70 ps at FF, and hold repair adds nothing
more on those nets. Hold buffers placed by repair there filled the register
files' pin channels and stopped the detailed router.

Port budgets
------------

A port budget is the share of the cycle given to the logic outside the unit.
It is the input or output delay of the SDC and is counted from the mean clock
arrival at the unit's registers, in every mode and at every corner. A budget
counted from the edge at the ``clk`` pin could not be met, because the tree
delays the registers behind the ports by about 520 ps. The Integration
document turns the mean arrival into a requirement on the clock latency of
the neighbouring registers. The minimum delay is 0 at every port.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock and mode
     - budget
     - left inside the unit
   * - L2 read
     - ``l2_*``
     - ``clk``, ``func``
     - 550 ps
     - 420 ps
   * - draw command
     - ``draw_*``
     - ``clk``, ``func``
     - 400 ps
     - 570 ps
   * - vertex launch and connectivity, outputs and the ready inputs
     - ``vtx_*``, ``conn_*``
     - ``clk``, ``func``
     - 450 ps
     - 520 ps
   * - register port
     - ``reg_*``
     - ``cfg_clk``, ``func``
     - 2.0 ns
     - 2.97 ns
   * - scan
     - ``scan_in``, ``scan_out``
     - both clocks, ``shift``
     - 2.5 ns
     - 7.47 ns

The share left inside is the period less the budget and the 30 ps setup
uncertainty. The capturing flop's setup comes out of it.

The mean arrival of ``clk`` is expected as follows until the routed unit is
measured.

.. list-table::
   :header-rows: 1

   * - corner
     - expected mean arrival
     - derivation
   * - SS
     - 545 ps
     - the tree's 520 ps (300 + 220) and 25 ps for the driving cell on
       ``clk``, midway between the early and late derates
   * - TT
     - 408 ps, estimate
     - the cells (five sixths of the tree, and the driver) scaled by 0.70,
       the kit's buffer delay (``BUFx12f`` at 12 fF) against SS, and the
       wire's sixth kept, 390 + 18
   * - FF
     - 335 ps, estimate
     - as TT with 0.54, 321 + 14

Every input is driven by ``BUFx4_ASAP7_75t_R``, ``clk`` and ``cfg_clk``
included. Every output carries a load of 4 fF, a port register's input behind
about 20 um of wire.

Slice constraint set
--------------------

One constraint set serves all four slice instances. It gives the slice its
clock latency, port delays, drivers and loads as a budget, and the one slice
layout must meet it in all four contexts. The first budget is as follows.

.. list-table::
   :header-rows: 1

   * - item
     - first budget
     - rebudgeted from
   * - ``clk``
     - 1.000 ns, 30 ps setup and 8 ps hold uncertainty
     - fixed
   * - clock latency at the slice's clock pin
     - 220 ps, the top's share of the tree
     - latest arrival at the four clock pins
   * - input delay
     - 400 ps maximum, 20 ps minimum
     - worst arrival at each pin over the four contexts
   * - output delay
     - 400 ps maximum, 0 ps minimum
     - worst required time at each pin over the four contexts
   * - input driver
     - ``BUFx4_ASAP7_75t_R``
     - worst transition at each pin over the four contexts
   * - output load
     - 3 fF
     - largest load at each pin over the four contexts

The port delays count from the mean clock arrival at the slice's registers,
like the top's. The spine's registers are balanced to the same mean, so a
path between a spine register and a slice register sees the two shares and
nothing else.

The four contexts differ beyond mirroring. The south pair's buses detour
around the keep-out, and the north pair's pass the north end of the spine,
which the return buffer and the 512-bit return crowd. Once the slice and the
top have closed on the first budget, flat timing across both levels with the
extracted parasitics of both gives, for every slice port in each of the four
contexts and at every corner, the actual delay outside the slice and the
limit that the slice's side of the pin can take. The budget of each port, or
bus, is then set once midway between its worst actual and its worst limit,
latest and earliest alike, rounded down to 5 ps, so that each side keeps half
the room. The slice and the top are then closed again. The budget record
lists for every port its old budget, the worst actual outside, the worst
limit inside, the new budget and the margin to each side. No port is over its
budget.

Resets
------

Each domain has its own reset synchroniser of two stages, ``vru_reset_sync``
in the spine. Every register of the domain is reset synchronously from its
second stage, because the kit's scan flops have no asynchronous reset. The
reset of each slice passes one more register in the spine, which keeps the
long wire to the slice off the synchroniser. Whenever ``scan_mode`` is 1, as
in ``shift`` mode, the synchroniser is bypassed and the pin reaches the
registers directly.

Every clock gate is forced open while its domain's reset is asserted, so that
the synchronous reset reaches the flops behind it. The reset is ORed into the
gate's enable ahead of its latch.

The handshake outputs (``draw_ready``, ``l2_rready``, ``vtx_valid``,
``conn_valid`` and ``reg_ack``) are registers with a synchronous reset, so
they fall at the third edge of their clock after the pin is asserted, as the
Resets section of the Spine document gives in detail. ``l2_arvalid`` is its
register ANDed with the ``rst_n`` pin, because AXI4 wants ARVALID low
throughout ARESETn (ARM IHI 0022, A3.1.2), and this gate is the only path
from a reset pin to an output. The register is 0 whenever the pin rises, so
the gate can only lower the output. The bound of one ``clk`` period on
``rst_n`` in the constraints covers this path as well.

The register port takes ``reg_write``, ``reg_addr`` and ``reg_wdata[0]``
into ``cfg_clk`` registers at the edge that raises the request, and the
``clk`` domain reads only those registers. They are not reset, so that
``cfg_rst_n`` cannot change them while the ``clk`` domain takes them. A
request that ``cfg_rst_n`` drops is therefore performed, if at all, with its
own fields, whatever the pins do after it.

The slice takes its reset from one register in the spine and registers it
once more at its pin, so its logic is in reset from the third ``clk`` cycle of
``rst_n`` low at the unit's pin until two cycles after the spine leaves reset.
In the first two cycles of ``rst_n`` low at the slice's pin the slice's
outputs can still carry credits and beats, which the spine, already in
reset, drops.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``cfg_clk``
cycles for ``cfg_rst_n`` (Interface, Resets). They cover the following
cycles, counted from the assertion of the pin.

.. list-table::
   :header-rows: 1

   * - step
     - ``rst_n`` (``clk`` cycles)
     - ``cfg_rst_n`` (``cfg_clk`` cycles)
   * - the pin is asserted asynchronously and the first stage can miss it
     - 1
     - 1
   * - two synchroniser stages
     - 2
     - 2
   * - the register of each slice's reset
     - 1
     -
   * - the clock gate's latch passes the forced enable
     - 1
     -
   * - the reset edge at the flops
     - 1
     - 1
   * - the request falls in ``clk`` and the acknowledge returns through two
       stages
     -
     - 3
   * - total
     - 6
     - 7
   * - minimum length
     - 16
     - 8

The margin of ``rst_n`` also lets the L2, which shares the reset, drop the
bursts that are outstanding. The ``cfg_rst_n`` count ends with the handshake
idle on both sides, so that a stale acknowledge is never taken as the answer
to the next request.

Scan
----

The unit has 20 scan chains, four in the spine and four in each slice. Chains
0 to 3 are the spine's, and chains 4k+4 to 4k+7 belong to slice k.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
   * - 0 to 3
     - spine
   * - 4 to 7
     - ``u_slice_nw``
   * - 8 to 11
     - ``u_slice_ne``
   * - 12 to 15
     - ``u_slice_sw``
   * - 16 to 19
     - ``u_slice_se``

Every chain holds under 2,000 flops, so each level holds at most 7,996 scan
flops. In ``shift`` mode ``scan_enable`` and ``scan_mode`` are 1, both clocks
run at 100 MHz and ``scan_enable`` opens every clock gate through its test
enable. The ``cfg_clk`` flops stand together inside one spine chain,
with a lockup latch at each change of clock, and no other chain mixes the two
clocks. No chain ends
on a synchroniser's first stage, because the wire to ``scan_out`` would then
load the node that has to resolve. The RTL drives ``scan_out`` low and the
chains are stitched in the layout.

Most of the spine's flops are storage, so its budget is counted here. The
first synthesis of the spine, with decode unpacking whole lines into link
buffers of 32 indices, held 13,750 flops (45,631 cells), and its four chains
3,410 to 3,448 flops. The link readers take the indices straight from the
return buffer, and the other buffers are sized from the occupancy measured in
the top testbench's sustained run, so that every spine flop fits in four
chains of under 2,000 with room to balance them.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - link readers and column arbiter (link registers of 141 bits)
     - 750
   * - connectivity rings, 24 rows of four 7-bit codes for each slice, with
       their credits and running maxima
     - 3,168
   * - drain with the ``conn_data`` register
     - 221
   * - first vertex entries, 142 bits for each slice
     - 568
   * - vertex pool of six beats, credits and the ``vtx_data`` register
     - 1,169
   * - command queue, fetch, return buffer (L2 beat register, line state),
       batcher, registers and resets
     - 1,770
   * - spine
     - 7,646

The figures come from a synthesis of the spine alone with the SRAMs as black
boxes and are estimates until the placed netlist gives the chain lengths.
7,646 flops make four chains of 1,912, under 2,000.

The rings and the pool are sized against the rate. With four slices, each
batch must leave both southern ports within eight cycles for 32 cycles a
batch. The drain starts a batch only when the one before it is complete, and
a ring of 20 rows made each batch wait about 11 cycles for its last rows (44
cycles a batch in the top testbench), so a ring holds a whole batch of 24
rows. A pool entry comes back for its next grant six cycles after it was
granted, so six entries allow a ``vret`` grant in every cycle. One grant a
cycle brings four vertices a cycle, and a strip-ordered batch of 34 vertices
needs nine beats, so four batches take 36 cycles. Two grants a cycle would
need a pool of twelve, and the spine would hold about 8,400 flops, more than
four chains of under 2,000 can take without storage in macros or out of scan.
Each slice therefore retires a batch within 40 cycles in the unit, the figure
that the requirements give at ``HASH_BANKS`` = 4, and the top testbench's
sustained run measures 36.00. The slice alone still retires a batch within
32 cycles.


Power
-----

The static IR drop is at most 3% on each rail. Because the drops of the two
levels add, the slice is given 1% and the top 2%, from the top's supply pins
on M8 and M9 to the slice supply pins and the spine's cells. The SRAM power is
taken as 1.5 mW for each 32x46, 3 mW for each 128x64 and 2 mW for each 64x64.
That is 12 mW of SRAM in each slice, 16 mW in the spine and 64 mW in the unit.
The standard cells' power comes from the activity of the top testbench's
sustained workload.

The slice is routed and powered on M1 to M6, with its supply pins on M6
straps. The top routes signals up to M7 and builds its grid on M7, M8 and M9,
joining the slices from M7.

SLVT cells are at most 35% of the cells, counted in the slice and in the top
separately.

Floorplan
---------

The unit is 309.496 x 193.44 um (59,869 um2, 1.60 to 1). The spine, 76 um
wide, runs vertically through its centre, with two slices on each side. Each
slice is 115.668 x 89.64 um and has all its pins on its spine edge, grouped
towards the corner nearest the unit's centre. The slices are placed NE in
R0, NW in MY, SE in MX and SW in R180, so that the four links meet near the
middle of the spine. The channel between the north and south slice on each
side is 11.69 um high.

Every register on a slice port stands within 10 um of its pin in the slice,
and within 20 um of the slice's pin at the top, so that the port budgets hold
in all four contexts. The distance is taken in x plus y from the register's
centre. A register counts as on the port when the port reaches it directly
or through buffers and inverters, and a port that reaches more than four
registers (a connectivity ring) is left to the placer.

The return buffer stands at the north end of the spine, next to the L2 pins,
so that the 512-bit return does not cross the keep-out. Its eight SRAMs stand
in two rows of four, in R0 and MY, each MY column facing an R0 column across
a pin channel. The buffers that hold the spine's side of each slice port
(Slice boundary) stand beside that slice's pins, near the middle of the
spine. The drain and the southern staging sit at the south end, and
the register block sits by the west channel.

The process and thermal monitor keep-out is 25 um wide and 30 um high,
centred on the spine's axis with its centre 51.1 um above the unit's south
edge (50 um above the core's). It holds no cells and no metal from M1 to M6,
and M7 crosses it.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layers
     - count
   * - L2 read, ``clk``, ``rst_n``
     - north, within the spine's width
     - M5, M7
     - 582
   * - draw command, register port, ``cfg_clk``, ``cfg_rst_n``
     - west, within the NW to SW channel
     - M4, M6
     - 203
   * - vertex launch, connectivity, scan
     - south, within the spine's width
     - M5, M7
     - 526

The Floorplan document holds the placement of every macro and block.

Slice size
~~~~~~~~~~

The slice is sized from its routed area. Synthesized at 4 banks with its
boundary registers, it takes 4,519 um2, of which 970 um2 are its six SRAMs.
Scan, the clock tree, repair and hold buffers bring the routed slice to
5,578 um2 (run ``slice-route-6``), 23% more. A core that holds this at 54 to
56% lies between

.. math::

   \frac{5578}{0.56} \approx 9\,960\ \mathrm{um^2}
   \quad\mathrm{and}\quad
   \frac{5578}{0.54} \approx 10\,330\ \mathrm{um^2}

The core is 114.588 x 87.48 um (2,122 sites by 324 rows, 10,024 um2). With
margins of 0.54 um on the east and west and 1.08 um on the north and south,
the die is 115.668 x 89.64 um, 10,368.5 um2 and 1.29 to 1. The die must not
exceed 10,400 um2, which allows a core of at most about 10,060 um2 at this
aspect, so this routed area cannot stand below about 55.5%. The routed slice
stands at 55.65% (5,578.4 of 10,024.2 um2), which leaves about 35 um2 of
cells before 56%.

Utilization is the area of standard cells (fill, decap and taps excluded)
and macros over the core area, measured on the routed database, and must
land within 2 points of 54%.

The slice was 110.052 x 85.32 um before its ports were registered. The
141-bit link input register, the credit logic and the 32-lane buffer raised
its synthesized area from 4,120 to 4,519 um2, and the outline grew with it.

Unit size
~~~~~~~~~

The unit is two slices high with a channel of at most 12 um between them.
The core is 2 x 89.64 + 12 = 191.28 um high, 191.16 um in whole rows, and the
die 193.44 um with a margin of 1.08 um on each side. Each slice stands where
its pins fall on the top's tracks, which leaves a channel of 11.69 um. At 1.6
times the height the die is 309.5 um wide, and the spine takes what the
slices and the margins leave:

.. math::

   309.5 - 2 \times 1.08 - 2 \times 115.668 \approx 76\ \mathrm{um}

The die is then 309.496 x 193.44 um, 59,869 um2 and 1.60 to 1. It must not
exceed 60,000 um2.

The spine fits in that width. The flow's synthesis (run ``top-trial-10``)
gives it 43,412 cells with 7,645 flops, against the estimate of 16,000 cells,
and 7,419 um2 with its eight SRAMs. Placed on the views of the trial slice
(``top-trial-10``), its standard cells take 6,461 um2, 53.6% of the
12,052 um2 of rows that the spine and the two channels offer once the
slices, the return buffer and the keep-out are taken off. Each um of spine
width adds about 191 um2 of rows.

The spine was earlier 100 um wide. It held 13,678 flops, and its cells took
about 8,800 um2 after scan and repair, which made the unit 322.264 x 184.8 um
and 1.74 to 1. The link readers, which read the return buffer in place of
link buffers, and buffers sized to the scan budget brought it down.

The aspect of "about 1:1.3" can also be read as slices taller than wide,
89.64 x 115.668 um. At 1.6 to 1 the unit would then be about 393 x 245 um,
about 96,000 um2, and its spine about 211 um wide, which its cells and SRAMs
would fill to only about 16%. That reading exceeds the area limit and leaves
the spine's wires long, so it is not used.

West pins
~~~~~~~~~

ASAP7 has no horizontal signal layer above M6. M7 is vertical and M8 carries
power, and the slices use M1 to M6, so a west pin reaches the spine only
through the channel between NW and SW. Its 11.69 um, less 0.5 um at each
end, hold 223 tracks on M4 at 48 nm and 168 on M6 at 64 nm, 391 in all, for
the 203 west pins. The north and south pins have the spine's 76 um on M5 and
M7, less 0.5 um at each end, 1,562 and 1,172 tracks, 2,734 in all, for 582
and 526 pins. The 512 ``l2_rdata`` pins stand over the return buffer's two
pin channels, 256 over each, which hold 619 and 622 tracks. The track
counts are taken on the floorplan of ``top-trial-10``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - checked by
   * - batch time, strip-ordered list
     - at most 32 cycles a batch at 8 banks, 40 at 4
     - ``signoff`` goals (``bench_batch_cycles`` of the slice testbench)
   * - slice latency without bank conflicts
     - code beat on ``sret_data`` within 8 cycles of the link transfer of its
       last position, in the case and with the credits that Interface, Slot
       return gives
     - ``signoff`` bench (slice testbench)
   * - unit rate
     - recorded, about 12 indices a cycle derived
     - ``signoff`` goals (``bench_unit_indices_per_cycle`` of the top
       testbench)
   * - clock period
     - ``clk`` 1.000 ns, ``cfg_clk`` 5.000 ns, shift 10.000 ns
     - ``signoff`` sdc and slack, both levels
   * - setup and hold, every mode
     - no negative slack at SS and FF
     - ``signoff`` slack, both levels, and the project's flat timing across
       both levels
   * - I/O delays
     - L2 550 ps, draw 400 ps, south 450 ps, register port 2.0 ns, scan
       2.5 ns
     - ``signoff`` sdc and slack (top)
   * - clock arrival at the port registers
     - within 30 ps of the arrival that the Integration document states for
       each corner
     - the project's flat timing across both levels, not yet built
   * - slice port budgets
     - no port over budget in any of the four contexts
     - the project's budget check against the four contexts
   * - insertion delay
     - at most 595 ps from the ``clk`` pin
     - the project's skew and insertion check on flat timing
   * - skew
     - at most 100 ps across both levels
     - the project's skew and insertion check on flat timing
   * - SLVT share
     - at most 35% of cells, slice and top separately
     - the project's SLVT share check
   * - static IR drop
     - 3% a rail, 1% in the slice and 2% at the top
     - ``signoff`` ir, both levels
   * - scan chains
     - 4 per slice and 4 in the spine, under 2,000 flops each, numbered as
       above
     - the project's chain check and scan shift simulation
   * - reset
     - no control output unknown after a reset of minimum length
     - the project's four-state reset simulation
   * - utilization
     - 54% within 2 points, routed slice
     - the project's utilization check
   * - channels
     - at most 12 um between slices
     - the project's floorplan check
   * - keep-out
     - 25 x 30 um, no cells, no M1 to M6
     - the project's floorplan check
   * - pin sides and macro orientation
     - as under Floorplan above
     - the project's floorplan check
   * - layers
     - slice M1 to M6, top signals to M7, M8 and M9 for power
     - ``signoff`` routing and the project's floorplan check
   * - DRC and LVS
     - no class of error beyond a stock block's
     - ``signoff`` drc and lvs, both levels
   * - antennas
     - no violation
     - ``signoff`` antenna, both levels
