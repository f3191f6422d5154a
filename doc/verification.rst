Verification
============

The slice is verified by a self-checking testbench, ``vru_slice_tb``, that
drives the index link as the spine does and checks the slot and vertex
returns against the rules of the interface specification. The rules and the
slice's expected throughput are also written down once in Python, in the
reference model, whose own tests run in CI. Both are written from the
specification, not from the RTL.

Reference model
---------------

``model/vru_model.py`` uses the Python 3.11 standard library only. It holds
the following functions.

.. list-table::
   :header-rows: 1

   * - function
     - purpose
   * - ``fold``, ``hash_location``
     - the 8-bit fold of an index, and its bank and entry for ``HASH_BANKS`` of 8 or 4
   * - ``decode``, ``draw_fields``
     - the indices of a draw from the bytes of its index buffer, in each format, with primitive restart
   * - ``cut_batches``
     - batches of 96 in order, the remainder last, batch k to slice k mod 4, numbered across draws
   * - ``reference_slots``
     - one legal result for a batch, from a table of one key per hash entry
   * - ``check_batch``
     - the slot rules, returning every rule that a result breaks
   * - ``expected_banks``, ``simulate_slice``, ``estimate``
     - the throughput estimate of one slice

``check_batch`` accepts a result only when all of the following hold:

* every restart position has the code ``8'hFF``,
* every other position p has a code from 0 to U-1 and vertex[code] equals index[p],
* every slot from 0 to U-1 is used by some position, so U is at most the
  number of positions,
* an index that shares its hash entry with no other distinct index of the
  batch appears exactly once in the vertex list.

``simulate_slice`` is cycle-level. Each cycle the four lanes take the replay
queue oldest first and then new indices. Lanes that carry the same key of the
same batch merge into one lookup, each bank grants its oldest lookup, and the
losers join the replay queue. A miss takes the next slot of its batch. A
batch's vertices drain at four a cycle behind the previous batch's, and a new
batch enters only while the slice holds fewer than two. The model assumes that
a code leaves 4 cycles after its lookup and the first vertex 3 cycles after
the batch's last lookup. These latencies are not the specification's and move
only the fill between batches.

``python3 model/vru_model.py`` prints the figures below (about 2 s). The
columns marked random banks put every distinct key on a random bank, which is
the assumption of the architecture's estimates. The fold columns use the real
hash, under which consecutive indices land on consecutive banks.

.. list-table:: Distinct banks found in one cycle
   :header-rows: 1

   * - banks
     - 4 distinct keys
     - 3 distinct keys
   * - 8
     - 3.31
     - 2.64
   * - 4
     - 2.73
     - 2.31

.. list-table:: Estimated cycles per 96-index batch in steady state
   :header-rows: 1

   * - banks
     - workload
     - bank grants only
     - cycle-level, fold
     - cycle-level, random banks
   * - 8
     - random distinct
     - 29.0
     - 29.4
     - 29.7
   * - 8
     - strip-ordered list
     - 27.3
     - 24.0
     - 27.6
   * - 8
     - all new, consecutive
     -
     - 25.0
     - 29.7
   * - 4
     - random distinct
     - 35.1
     - 36.9
     - 37.0
   * - 4
     - strip-ordered list
     - 31.1
     - 24.0
     - 31.9
   * - 4
     - all new, consecutive
     -
     - 25.2
     - 37.0

The tests in ``model/test_vru_model.py`` run with ``python3 -m pytest model``
(31 tests, under a second). They cover the fold and both bank counts, the
three index formats with and without restart, an unaligned base, the batch
cut across draws, every rule of ``check_batch`` on a broken result (a wrong
code, a restart with a slot, an unused slot, a duplicate without a shared
entry, a false hit across batches), and the estimates above. A copy of the
model whose fold leaves out the top byte fails three of them.

Slice testbench
---------------

The bench is built and run by the sign-off's bench check, which adds a model
of the kit's clock gate from its Liberty and the project's register-file
models::

   signoff run signoff/vru_slice.toml --only lock,design,bench --out build/signoff/slice-bench

It runs once for each set of plusargs in the slice's design description, from
the project's root, with ``+period_ns`` last. The design stands once as
``dut`` with its own ``HASH_BANKS``, now 4. The bench cannot read that
parameter, so it takes the bank count from ``+hash_banks`` (8 when absent),
and every run of the design description carries ``+hash_banks=4``. A run ends
with ``BENCH PASS`` or stops at the first error with ``BENCH FAIL``, the test,
the cycle and what was seen.

The bench stands for the spine on all three interfaces and keeps the credit
rules of the Interface document (section Credits) as the spine does.

On the link the bench sends a beat only while it holds a credit, counting a
credit from the cycle after the one in which ``link_ready`` was high. The
sustained runs use every credit at once. The random runs keep each credit
back for a random 0 to 4 cycles and add idle cycles. Valid lanes are a prefix
of the beat, ``last`` is set on the batch's final index, and the index field
of a restart lane carries random bits, because the slice must not use it.
In the random runs any beat of a batch may carry 1 to 4 indices. In the
``groups`` run the beats follow the aligned groups of the link readers. Every
batch of a draw starts at the draw's offset in a group of four indices, so
its first beat holds the rest of that group, each later beat one whole group,
and its last beat the start of a group. In the other runs every beat but a
batch's last carries four indices. The first beat of batch b is
sent only once batch b-2 has returned its last code and, if it has vertices,
its last vertex, at the earliest in the cycle after that return.

As receiver the bench returns ``sret`` credits for the rows of a connectivity
ring and ``vret`` credits for the entries of a vertex pool, and a row or an
entry is free again some cycles after its beat. ``vret`` credits are granted
in batch order, exactly U/4 rounded up for each batch, from the cycle after
the batch's last code beat, with U taken from its codes. Neither kind is
returned before the sixth cycle with ``rst_n`` high, since the spine opens
its first batch at least seven cycles after its own reset.

.. list-table::
   :header-rows: 1

   * - runs
     - ring rows
     - pool entries
     - a row or entry free again after
     - a free row or entry returned
   * - sustained and directed
     - 20
     - 8
     - 3 cycles
     - at once, one credit a cycle
   * - random phases
     - 1 to 20
     - 1 to 8
     - 0 to 11 cycles
     - in 30 to 100% of cycles, with holds of one kind

The spine's reset runs one cycle ahead of the slice's pin, so the bench drives
``link_valid``, ``sret_ready`` and ``vret_ready`` low in every cycle in which
``rst_n`` is low and drops what the slice sends from the cycle before the fall
until the rise. The slice registers ``rst_n``, so its logic is reset from the
second cycle of ``rst_n`` low until the first cycle of ``rst_n`` high, and its
outputs, which come straight from flops, show the reset a cycle later. Counting
the first cycle in which ``rst_n`` is high after a reset as the first cycle
after the rise, the slice may therefore drive a credit or a beat in the first
two cycles of ``rst_n`` low and never from the third cycle of ``rst_n`` low
through the second cycle after the rise. Its first link credit comes in the
third cycle after the rise, the first in which its logic can drive one. The
bench models the slice's ``sret`` and ``vret`` counts from the pins, as 0 in
every cycle in which the slice's logic is in reset.

The scoreboard keeps every batch sent since the last reset and pairs the
returns with it by order. A batch is retired when its last slot beat and, if
it has a vertex, its last vertex beat have been sent. At retirement the batch
is checked against the same rules as ``check_batch``.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - when
   * - slot codes: ``8'hFF`` on a restart, 0 to ``8'h5F`` otherwise, empty lanes of the last beat 0
     - every ``sret`` beat
   * - a code only for a position whose link transfer came in an earlier cycle
     - every ``sret`` beat
   * - vertices in slot order (slot field equals the running count), at most one per non-restart position, each an index of the batch
     - every ``vret`` beat
   * - the lanes above the one with ``last`` are 0, a batch without a vertex sends no beat
     - every ``vret`` beat
   * - no vertex beat before the batch's last index has been sent
     - every ``vret`` beat
   * - vertex[code[p]] equals index[p], every slot is used, a repeated vertex shares its hash entry with another distinct index
     - retirement of each batch
   * - an ``sret`` or ``vret`` beat only while the slice's count of that kind, as at the end of the previous cycle, is above 0
     - every cycle
   * - at most eight link credits outstanding
     - every link credit
   * - no link credit, ``sret`` beat or ``vret`` beat from the third cycle of ``rst_n`` low through the second cycle after the rise
     - every cycle
   * - a link credit in the third cycle after the rise, and eight in that cycle and the seven after it
     - every reset, and after power-up
   * - a link beat and ``sret`` and ``vret`` credits that reach the slice while its logic is in reset are dropped: the beat gets no code and leaves the eight link credits whole, and with no later credit the slice sends no return beat
     - four resets of the ``reset_idle`` run
   * - eight link credits outstanding once no batch is held and no beat has been sent for 24 cycles, so the unused room of a partial beat comes back
     - every cycle, and at the end of a run
   * - a code beat of conflict-free indices leaves at most 8 cycles after the link transfer of its last position, when the slice has held an ``sret`` credit at the end of every cycle since that transfer
     - probe batches of the ``distinct`` and ``groups`` runs
   * - with no ``vret`` credit granted, the held batch stays held and the next batch is answered on ``sret`` within 100 cycles; with no ``sret`` credit returned, the held batch stays held
     - ``distinct`` run
   * - the last code of a batch of distinct keys sent into an idle slice leaves no more than 2 cycles after the issue rule predicts
     - sharing batches of the ``distinct`` run
   * - every batch retires, nothing is sent after the last one, no 3,000 cycles pass without a transfer while batches are held or without a retirement while the bench waits, a run stays within 200,000 cycles
     - end of run, watchdog

The spine never sends a beat or a credit into the slice's reset, since its
own reset leads and its counts are 0. The stray beat and credits of
``reset_idle`` are therefore outside what the spine does, and check only the
rule of section Credits that a receiver or sender in reset drops them. The
returns get no credit for 40 cycles after such a reset, so a credit that the
slice counted shows as a return beat without a credit.

The latency check takes a probe beat when the slice has held an ``sret``
credit at the end of every cycle since the link transfer of the beat's last
position. The bound of the Interface document, section Slot return, asks for
a usable credit in every cycle since the slice last held no index, so after a
stall of ``sret`` credits while the slice holds indices the check asks for
more than the bound, and a slice that meets the bound can fail it there. No
probe beat of the ``distinct`` and ``groups`` runs has failed it.

With no ``sret`` credit the Interface document lets a slice stall its
pipeline, so the bench does not require the next batch to be taken on the
link while the held batch waits for ``sret`` credits. The scoreboard is
emptied when the bench asserts reset, so any beat of a batch from before the
reset fails as a beat without a batch. After every reset with a batch waiting
the bench sends the first beat in the cycle after the first link credit, and
a run fails if it did not.

The sharing check uses the issue and grant rules of Slice, sections Issue
and Crossbar and replay queue. In each cycle the lowest lane of a bank is
granted, the losers are issued again two cycles later ahead of new indices,
and new indices fill every lane that the replays leave. From these rules the
bench finds the crossbar cycle of the batch's last grant. The first beat
reaches the crossbar three cycles after its link transfer, one cycle later
than before the slice's inputs were registered, so a conflict-free code
leaves seven cycles after its link transfer, and a code leaves four cycles
after its grant. A slice that leaves a lane empty while indices wait, or
serves replays late, exceeds the 2-cycle margin on the fixed bank sequence,
which keeps one replay in flight in most cycles. The bench sends the
sharing batches with credits used at once, so that the lane buffer never runs
empty.

Runs
~~~~

Every run starts with ``rst_n`` low for 20 cycles (16 in ``reset_min``).
Runs that stage batches during a reset send the first beat with the first
link credit after it, so they also check a beat in the first cycle in which
a credit allows it. Each run below also carries ``+hash_banks=4``.

.. list-table::
   :header-rows: 1

   * - plusargs
     - traffic
     - figures printed
   * - ``+test=workload``
     - 14 batches of the strip-ordered triangle list (0 1 2, 2 1 3, 2 3 4, 4 3 5 and so on) from random bases, credits used at once, returns as in the sustained row above
     - ``batch_cycles``
   * - ``+test=distinct``
     - probe batches of conflict-free indices (each four consecutive positions on four banks, no key repeated) into an idle slice, four pairs of batches with the credits of one return held, 14 batches of 96 random distinct indices, then eight sharing batches of distinct keys into an idle slice (the fixed bank sequence and seven of random length on two to four banks)
     - ``code_latency_cycles``, ``distinct_batch_cycles``, ``sharing_excess_cycles``
   * - ``+test=allnew``
     - 14 batches of 96 consecutive indices from random bases, so U is 96, then 69 tail batches
     - ``allnew_batch_cycles``
   * - ``+test=reuse_conflict``
     - the replay sequences below, batches of distinct keys on one bank to fill the replay storage, then batches of random length from pools of a few keys on one or two banks, some sharing an entry, with random returns in two of three rounds
     -
   * - ``+test=random +seed=2``
     - three release-order sequences, then batches of 1 to 96 indices from random, pooled, strip-like, consecutive and one-bank keys, restarts mixed in, batches of restarts only, beats of 1 to 4 lanes anywhere in a batch, credits used late, link gaps, random returns and long holds of one return's credits
     -
   * - ``+test=reset_mid +seed=3``
     - eight resets asserted with two batches held and a batch half sent, six of them in a cycle with a link beat and a return credit on the pins, the others with the returns' credits held, then new traffic staged during the reset, all with partial beats, credits used late and random returns
     -
   * - ``+test=reset_min +seed=4``
     - ten resets of exactly 16 cycles after random traffic for a random time, with partial beats, credits used late and random returns, and with traffic staged during each reset
     -
   * - ``+test=entries``
     - every one of the 256 fold values in both batch halves, each key twice in its batch and again two batches later in the reverse order
     -
   * - ``+test=groups +seed=6``
     - 14 strip-ordered batches starting two indices into a group, probe batches of conflict-free indices at offsets 1 to 3, then 40 draws of one to three batches at a random offset, the draw's last batch of random length, from random, pooled, strip-like and consecutive keys and restarts, with random returns and credits used late
     - ``groups_batch_cycles``, ``code_latency_cycles``
   * - ``+test=reset_idle +seed=7``
     - resets of 16, 17, 23 and 40 cycles on an idle slice, each twice, the second time with a batch staged during it, then 14 pairs of minimum-length resets with ``rst_n`` high for 1 to 14 cycles between them, which cut the slice's own reset and its first link credits short at each cycle, each followed by a batch, then four resets with a stray beat and credits in the second cycle of ``rst_n`` low and the first cycle after the rise
     -
   * - ``+test=release_order``
     - the release sequence below twice, credits used at once: a one-vertex batch, a batch of one restart marker, a batch on one bank in beats of 1, 1, 2, 3 and 3 lanes that ends on key K, and a batch of one index and five copies of an index of K's entry (another index the first time, K itself the second)
     -

The replay sequences of ``reuse_conflict`` are directed. In the first, an
older batch holds key 27 at position 1 and again in a beat whose other lanes
share its bank, so that the second 27 replays while the younger batch opens
with 27. It is repeated with 27 in each lane and with a key that shares 27's
entry, and with the younger batch's 27 in each lane of its first beat, 16
pairs in all, and 40 more pairs use a random key behind a random backlog of
its bank. A false hit gives the older batch a slot of the younger batch,
which holds another index in the older batch. In the second, the last index D
of a batch is put behind three indices of its bank, and the next batch opens
with D, E and F, where F shares D's entry. D must get a slot of its own batch
in both. In the third, a key ends batch k and opens batch k+2, which uses the
half of the vertex list and the valid bits that batch k left. In the fourth,
a batch of one bank is followed by a batch whose first beat is partly on the
same bank, so that later positions of the new batch resolve before its
first. In the fifth, a one-index batch of key K is followed on the next beat
by a batch of K alone, or of a key of K's entry and then K (index 0, then 0
or 257, then random keys), so that the younger lookup meets the older
batch's pending insert.

The ``entries`` run sends each key twice in its batch, so a lookup that
misses an entry written earlier in the batch gives a duplicate vertex of an
index that shares no entry, which the rules forbid. Two batches later the
same keys come in the reverse order and get other slots, so an entry that is
still valid from batch k gives a false hit.

A release-order sequence of the ``random`` run sends a batch whose vertices
get no ``vret`` credit for a while, a batch of restart markers only, and a
third batch with vertices. The second batch retires first, but the third
uses the first batch's half of the vertex list, so the bench sends it only
once the first batch has sent its last vertex, as the spine does.

The ``release_order`` run holds the first batch's ``vret`` credit until the
marker's codes have left, so the marker's batch is ready for release first.
Its half must still wait for the older half. A slice that releases it first
marks the wrong half as the oldest when the first batch is released, and the
crossbar's guard then takes the fourth batch for the older one. The fourth
batch's index of K's entry is granted the entry while K waits in the replay
queue. K's replay then takes the entry back, the index misses again and gets
a second slot, which the retirement check reports as a repeated vertex
without a shared entry. The bench fails the run if the fourth batch's last
index was sent after the third batch's last code.

A tail batch of the ``allnew`` run opens with a beat that makes one, two or
three new vertices (keys a a a a, a a a b or a a b c), and goes on with
conflict-free new keys, so every later cycle writes its four vertices across
a word boundary of the vertex list. The batch then ends on the low half of a
word whose high half never comes, which the slice returns from its write
combining register and not from the SRAM. The batches take every word count
from 1 to 23 with each of the three alignments.

Figures
~~~~~~~

The cycles per batch are measured in steady state. A batch retires at the
later of its last slot beat and its last vertex beat. Of 14 batches sent back
to back, the first two are skipped, and the figure is the time from the
retirement of the second to that of the last, divided by 12.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
     - goal
   * - ``batch_cycles``
     - ``workload``
     - cycles per retired batch of the strip-ordered list
     - at most 32
   * - ``distinct_batch_cycles``
     - ``distinct``
     - cycles per retired batch of random distinct indices
     -
   * - ``allnew_batch_cycles``
     - ``allnew``
     - cycles per retired batch of 96 new vertices
     -
   * - ``groups_batch_cycles``
     - ``groups``
     - cycles per retired batch of the strip-ordered list, every batch starting two indices into a group
     -
   * - ``code_latency_cycles``
     - ``distinct``, ``groups``
     - largest delay from the link transfer of a conflict-free code beat's last position to the code beat's transfer
     - at most 8, a failure above
   * - ``sharing_excess_cycles``
     - ``distinct``
     - largest delay of a sharing batch's last code beyond the issue rule's cycle
     - at most 2, a failure above

The throughput goal is judged by the sign-off (``bench_batch_cycles``), not by
the bench, so a figure above it does not fail a run. With the beats of the
``groups`` run one link beat can hold the last positions of two code beats,
and the second of them leaves a cycle after the first, so a slice whose
conflict-free codes leave seven cycles after their link transfer gives 8
there.

Results
~~~~~~~

The slice RTL with registered ports and credits, at ``HASH_BANKS`` of 4,
passes all eleven runs. The sign-off reports ``PASS`` for lock, design and
bench, the bench check in 80 s, of which the simulation itself takes 0.14 s.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - architecture's estimate at 4 banks
   * - ``batch_cycles``
     - 24.00
     - 31 plus the fill (fold hash in the reference model: 24.0)
   * - ``distinct_batch_cycles``
     - 38.67
     - 35 plus the fill (reference model: 36.9)
   * - ``allnew_batch_cycles``
     - 28.67
     - reference model: 25.2
   * - ``groups_batch_cycles``
     - 25.08
     -
   * - ``code_latency_cycles``
     - 7 in ``distinct``, 8 in ``groups``
     - at most 8
   * - ``sharing_excess_cycles``
     - 1
     - at most 2

Mutants
~~~~~~~

``signoff run signoff/vru_slice.toml -j 4 --only lock,design,bench,mutants``
catches 29 of the 30 mutants drawn over all modules (the bar is 26) and all
20 of the control logic (the bar is 14), in 162 s. One more mutant of each
draw was proved equivalent by the sign-off and replaced. The first mutant
below survives this draw. The second survived an earlier draw on the slice
and survives the top's draw. No sequence at the ports can tell either of
them from the design.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it is equivalent
   * - the test enable of the slice's clock gate held at 1, so the gate never closes
     - The gate closes only when the input register holds no beat and no half is held, which is after reset or after a release. A half is released no earlier than the third cycle after its last code and vertex were written and its last list word was read, so by then at least three edges have passed with no valid lane, lookup, insert, write or read. Every register behind the gate then holds what such an edge loads again: the valid flags are 0, pointers, counts and slot bases stand, data registers reload the same lane buffer words, and no SRAM is read or written. The edges that the gate stops therefore change nothing.
   * - the flag that marks a batch half as held set in every cycle, not only at the first beat of a batch in that half
     - The flag has four readers. The clock gate sees it only as an open gate (row above). The slot return also needs a half whose codes are not all sent, and a half without a batch has either sent them or, after reset, has no ready code. The vertex return also needs a half whose vertices are not all read and whose codes are complete, which a half without a batch never is. Last, with the flag always set, a half counts as released from its last beat until its next batch starts, so the pointer to the oldest half turns every cycle while both halves are released. That happens only while no batch is held, and the pointer stands on the new batch's half from the second cycle after that batch starts, the earliest in which its first lanes reach the crossbar. The crossbar is the pointer's only reader, and uses it only together with a queued replay of the older batch.

Each of the two was also applied by hand to a copy of the slice (the flag
once for each half), and the copy was simulated in lockstep beside the
unchanged slice, both starting from zeros, over all ten runs. Every output
agreed in every cycle. The same lockstep build with a copy whose guard of
lane 1 never matches queue entry 1 finds a difference in ``reuse_conflict``.

A third survivor of the first mutant run on this RTL counted an ``sret`` credit that reached
the slice in the first cycle after the rise of ``rst_n``, while its logic was
still in reset. The stray credits of ``reset_idle`` were added for it, and
that run now catches it.

Two earlier survivors were answered with tests. The first held a bit of the
word number of the write combining register at 0, which the tail batches of
``allnew`` catch. The second, drawn from the design at 8 banks, let the issue
stage take only two new indices beside one replay, which the sharing batches
of ``distinct`` catch with a last code 17 cycles late.

Limits of the bench
~~~~~~~~~~~~~~~~~~~

* The slot rules are checked with the bank count given by ``+hash_banks``.
  A slice run with the wrong count can fail on a legal duplicate or on the
  sharing check.
* The 8-cycle latency is checked only in the probe batches of ``distinct``
  and ``groups``, not for every conflict-free index of other runs.
* The slice's rule for returning link credits (free lanes less four for each
  credit outstanding) is not visible at its ports. The bench checks it by its
  effects: at most eight credits outstanding, eight after every reset, and all
  eight back whenever the slice is idle.
* The bench uses a link credit in the cycle after it arrives and frees a ring
  row three cycles after its beat, a shorter loop than the spine's, so the
  sustained figures are the slice's own rate.
* The order in which the slice resolves misses is free and is not checked,
  beyond the density of the slots. For the same reason the order of bank
  grants is not visible.
* The throughput runs use only 14 batches, so a figure carries about one
  cycle of error from the fill.
* The scan inputs are held at 0 and ``scan_out`` is not checked, because the
  chains stitched in the layout drive it in the final netlist. Scan shift is
  covered by its own simulation.

Top-level testbench
-------------------

The top-level testbench, ``vru_tb``, checks the assembled unit from the draw
command port and the register port to the two southern ports. It holds its
own models of the L2 (AXI4 reads with random latency, stalls, error
responses and a wrong ``l2_rlast`` on request), of the index buffers in
memory, and of the register file. Each draw is decoded and cut into batches
by the rules of the Interface document, and every ``conn`` and ``vtx`` beat
is checked against the batch that must leave next, with the same slot rules
as the slice bench. Its bank count is 4. Every run starts with both resets at
their minimum length and ends with ``BENCH PASS`` after all traffic has
drained and every register has been read, or with ``BENCH FAIL`` and the
errors seen. It is run with::

   signoff run signoff/vru.toml --only lock,design,bench --out build/signoff/top-bench

.. list-table::
   :header-rows: 1

   * - plusargs
     - traffic
   * - ``+test=workload``
     - one draw of 24,000 strip-ordered 32-bit indices, L2 without stalls, both southern ready inputs high
   * - ``+test=formats``
     - eight draws of one to four indices, so each slice's first two batches have at most four vertices, each index format with and without restart, draws of 0, 1, 97 and random lengths from random, pooled, colliding, strip, distinct and marker values, a batch of restart markers followed by four batches with vertices while ``conn_ready`` is low, a guard draw, random draws, then for each index format four batches in a row whose only index that is not a restart marker is in lane 1 of its link beat, and a second guard draw whose batches end on a run of one bank
   * - ``+test=errors``
     - error responses and wrong ``l2_rlast``, the error count and status read during traffic, and a clear of the error count against one error beat moved a cycle at a time
   * - ``+test=backpressure``
     - random stalls on both southern ports, then ``conn_ready`` and ``vtx_ready`` each held low for 600 cycles while the other runs
   * - ``+test=reset_clk``
     - ten resets of ``rst_n`` alone on an idle unit, each with a draw offered from the rise and a register read raised 1 to 10 ``clk`` cycles after it, ``rst_n`` with 40 and with 16 L2 beats owed and a draw and register accesses right after, three minimum-length resets in random traffic, each followed by a draw and a register read, and a register write raised during ``rst_n``
   * - ``+test=reset_cfg``
     - four resets of ``cfg_rst_n`` alone on an idle unit, each followed by a register read raised at the first ``cfg_clk`` edge after it and a draw offered from the next ``clk`` edge, ``cfg_rst_n`` alone in mid-traffic, and 12 times during an access followed by an access in the first ``cfg_clk`` cycle after it
   * - ``+test=reset_cross``
     - one ``CTRL`` write with a reset of either or both domains asserted at each ``clk`` cycle of the transfer (285 trials)
   * - ``+test=registers``
     - reset values, reserved addresses, the counters after traffic, a draw of no index behind a draw of 3,000 indices with ``DRAW_COUNT`` read until the long draw completes, and a ``CTRL`` write of 0 against a draw offered one ``clk`` cycle later at each step
   * - ``+test=random +seed=5``
     - six phases of random draws, L2 behaviour and southern stalls, with random resets of either domain and background register accesses, of which a reset of the register port may drop the one in flight
   * - ``+test=scan_reset``
     - ``scan_mode`` at 1 and ``scan_enable`` at 0 from power-up, so both reset pins bypass their synchronisers: ``rst_n`` with 40 L2 beats owed, minimum-length resets in traffic, ``cfg_rst_n`` during register accesses and both together, each followed by an access, with the port outputs held off from the second edge of each reset
   * - ``+test=arvalid_reset``
     - four minimum-length resets of ``rst_n`` while a burst waits with ``l2_arready`` held at 0, the first 0.2 ns after a ``clk`` edge and the others at random points of the cycle, each followed by a draw
   * - ``+test=register_reset_drop``
     - a read of ``ID`` dropped by ``cfg_rst_n`` 50 to 2,100 ps after the edge that registers ``reg_req`` (12 trials at drifting clock phases) while the requester leaves a write of 0 to ``CTRL`` on its pins, and four writes of 1 to ``CTRL`` raised before ``rst_n`` and ``cfg_rst_n`` 10 ns apart, with ``reg_req`` lowered and a write of 0 left on the pins 7 ns into ``cfg_rst_n``, after ``rst_n`` has ended, each followed by a read of ``CTRL`` and a draw

Each reset is tested alone and in mid-traffic, and each is followed by a
draw and a register request in the first cycle after it ends. In every run
the bench fails on ``l2_arvalid`` high at a ``clk`` edge with ``rst_n`` low
or just after ``rst_n`` rises, and each access away from resets must see
``reg_ack`` rise and fall within the bounds of the Interface (Register port).
The ``clk`` domain leaves reset in the third ``clk`` cycle after ``rst_n`` rises
(Interface, Resets), and a draw offered from the rise is valid in every cycle
from then on. A register request is raised only at a ``cfg_clk`` edge, so the
idle resets of ``reset_clk`` start one ``clk`` cycle later against
``cfg_clk`` each time, which moves the request from 1 to 10 ``clk`` cycles
after the rise and lets the synchronised request reach the ``clk`` domain in
each cycle around the end of its reset.

The guard draw has 32 batches of 32-bit indices. Each batch holds its key X
twice, at position 4 and at its end behind three indices of X's bank, so the
last X replays. The batch four later goes to the same slice and brings X
(first half of the draw) or a key of X's entry (second half) in lane 0, 1, 2
or 3 of its first beat, whose other lanes avoid that bank. No other index of
a batch is on X's entry, so a younger lookup that evicts X while it replays
gives X two slots, which the slot rules forbid. On the unit with registered
slice ports, a run of ``formats`` with a monitor on the four crossbars,
outside the bench, saw this draw bring a younger key to the guard only once,
since the batch four later mostly reaches the crossbar after the last X has
replayed.

The second guard draw makes the meeting certain. It also has 32 batches of
32-bit indices, each with its key X at position 4 and as its last index.
Positions 8 to 93 are 12 keys of X's bank on 12 other entries, taken in
turn, and position 94 is on another bank. Lookups on one bank resolve one a
cycle, so the lane buffer fills and the batch four later is waiting in it
when the batch ends. The run drains in the same order whatever came before
it, and the last X is then the replay in queue entry 1 (Slice, section
Crossbar and replay queue) when the next batch of the slice reaches the
crossbar. That batch carries X (first half of the draw) or a key of X's
entry (second half) in position 0, 1, 2 or 3, and its other three first
positions on the other three banks. Since the 12 keys repeat only 12
positions apart, a key never meets itself in a crossbar cycle, and a batch has
about 20 vertices, so the vertex launch keeps up and the batch four later is
sent in time. The monitor saw the younger lane guarded against queue entry 1
in every slice and in each of the four lanes. The guard against queue entries
2 and 3 is reached by ``reuse_conflict`` of the slice bench, not by the top
bench.

A batch records whether it has a vertex from the lanes of the link beats that
carry it. The lone-vertex batches of ``formats`` have restart enabled, 3 to
96 indices and one index that is not a marker, placed from the draw's offset
in its group of four so that it lands in lane 1 of its beat. Four in a row in
each format give every slice one, and its last connectivity beat must count
one vertex.

``DRAW_COUNT`` is checked against a window. It is at least the count of
draws completed some cycles before the request, and at most the draws
completed when the read returns, where a draw of no index counts only once
every draw accepted before it has completed (Spine, section Batcher).

The sustained workload prints the unit's rate and each slice's cycles per
batch over the steady state (batches 16 to 233), and fails when a slice
takes more than 40 cycles a batch, the specification's figure at four banks,
because 32 would need more spine storage than four scan chains hold (Spine,
section Storage sizes). All twelve runs pass in the sign-off
(``signoff run signoff/vru.toml -j 4 --only lock,design,bench``, 529 s),
which gave the figures below.
With ``scan_reset`` the top reaches 100% of lines and branches in the
coverage check, against 99.3% of branches without it. The two reset
bypasses of the slices are reached by that run but not observed at a port,
since the first link beat comes an L2 latency after the slices leave reset,
so a mutant there would survive.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``unit_indices_per_cycle``
     - 10.67
   * - ``slice_batch_cycles`` (worst slice)
     - 36.00
   * - ``slice_nw_batch_cycles``, ``slice_ne_batch_cycles``, ``slice_sw_batch_cycles``, ``slice_se_batch_cycles``
     - 36.00 each
   * - ``cycles`` (draw to last beat)
     - 2312
   * - ``workload_start_ns``, ``workload_end_ns`` (window for power)
     - 257.0, 2210.0

Mutants of the top
~~~~~~~~~~~~~~~~~~

``signoff run signoff/vru.toml -j 4 --only lock,design,bench,mutants``
catches 29 of the 30 mutants drawn over all modules (the bar is 26) and 19
of the 20 of the control logic (the bar is 14), in 1,060 s. It set aside
27 mutants of RAM idle pins, unused reads, word order or scan mode by its own
rule and drew others in their place. The run before the
lone-vertex batches and the second guard draw were added left five
survivors, of which three are now answered. One of them was proved
equivalent by the sign-off and replaced by another mutant of the draw.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - the NE slice's link reader never counts lane 1 of a beat as a vertex
     - caught by the lone-vertex batches of ``formats``, which get a vertex count of 0
   * - the SE slice's guard for lane 1 never matches a replay in queue entry 1
     - caught by the second guard draw of ``formats``, where the younger lookup evicts X and the older batch gives X a second slot
   * - the reset value of lane 1's slot maximum in the NE connectivity buffer has bit 2 set
     - proved equivalent by the sign-off. The first row of every batch starts the maximum from 0 and not from the register, so the reset value is never read.

The other two survive, and no sequence at the ports can tell either of them
from the design.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it is equivalent
   * - the clock gate of the NE slice's first vertex entry held open
     - The gate only saves power. The entry's indices and last flags are read only in the cycle after a ``vret`` beat was captured, because the pool write and the count of last beats are both qualified by the captured valid. In a cycle with a beat on the pins the gate is open anyway, since a slice sends a beat only against a credit whose pool entry was assigned at the grant and is still waiting for it (Spine, section Vertex launch). The open gate loads the same values in every cycle in which they are read.
   * - the SE slice's flag that marks a batch half as held set in every cycle
     - the same change in the hardened slice, equivalent for the reasons given under Slice testbench, section Mutants

The two survivors and the proved mutant were each applied by hand to a copy
of the RTL, which was simulated in lockstep beside the unchanged unit, both
starting from zeros, over all ten runs. Every output agreed in every cycle.
The same lockstep build with the guard mutant finds a difference in
``formats``.

Reset simulation
----------------

``tests/xreset/run.sh`` simulates the whole unit in Icarus Verilog with four
states, with the kit's cell models as libraries and the project's
register-file models. Every register and memory starts unknown. Both resets
are held for their minimum length (16 ``clk`` and 8 ``cfg_clk`` cycles), and
from the ninth ``clk`` cycle on no control output (``draw_ready``,
``l2_arvalid``, ``l2_rready``, ``vtx_valid``, ``conn_valid``, and
``reg_ack`` from the sixth ``cfg_clk`` cycle) may be unknown, nor the data of
a valid output. A draw of three 32-bit indices (5, 6, 5) is offered in the
first cycle after reset and must come back with two vertices and matching
codes. The run prints ``XRESET PASS`` and takes about 3 s.

``tests/xreset/run.sh --self-test`` runs the same simulation on a copy of
the RTL in which the reset of the command queue's count is deleted. That copy
leaves ``draw_ready`` unknown after reset, and the script passes only when
the simulation fails. Icarus 13 reports every concatenation as unknown in
``$isunknown``, so the bench finds unknown bits with a reduction XOR.

Scan shift simulation
---------------------

``tests/scan/run.sh`` shifts a pattern through every scan chain of a level's
netlist in Icarus Verilog. ``make signoff`` runs it on the final database of
each level (``8_final.odb``), after the tree, the route, hold repair and the
eco have put their buffers on the scan paths. CI runs it on the placed slice.
``SCAN_STAGE`` names the database, ``5_place`` by default.

The netlist is written from the database without its tap, fill and decap
cells, which have no model, and is simulated with the kit's cell models and
the project's register-file models. The kit models only the regular threshold
flavour, so a cell of another flavour instantiates its regular twin. The
models have no delay, and where a flop's clock passes more tree buffers than
that of the flop before it, the simulator's event order would decide which
value it takes. Each flop therefore drives its output 1 ns after the clock
edge. Hold on the shift paths is left to the sign-off timing of the shift
mode.

``scan_enable`` and ``scan_mode`` are held at 1 and both clocks run at
100 MHz in phase. Each chain carries 0 except for a burst of 128
pseudo-random bits of its own. The burst must come out after exactly the
chain's length in the stitching report (``reports/5_scan_chains.txt``),
inverted when the length is odd, and the output must be known from that
clock on. At the top, chain 4k+4+j is chain j of slice k, and the 20 chains
run through the top's netlist and the slice's netlist of the same stage.

``tests/scan/run.sh --self-test`` writes the slice's netlist once more with
the second flop of chain 1 on the scan input of the first, past any buffers
between them, so that chain 1 is one flop short. It passes only when chain 1
fails with the pattern one clock early and the other chains read as on the
clean netlist.

.. list-table::
   :header-rows: 1

   * - database
     - result
   * - slice, ``5_place.odb`` (CI)
     - 4 of 4 chains (1,168 to 1,170 flops), self-test rejects chain 1
   * - slice, ``8_final.odb`` (``slice-route-8``)
     - 4 of 4 chains, self-test rejects chain 1 (its first link passes a
       hold buffer)
   * - top, ``8_final.odb`` (``top-eco-20a``)
     - 20 of 20 chains (spine 1,901 to 1,946 flops)

A simulation of the slice takes 10 to 35 s.

Formal models
-------------

The batch and drain protocol and the slice's bank pipeline are checked by two
Murphi models, each run and its fault variants within 300 s. Formal models
gives their configurations, what they leave out and their run times, and
Model counterexamples gives each shortest failing trace and the bench test
that repeats it.

Not run
-------

Coverage, gate-level simulation and the other sign-off checks that need a
netlist or layout have not been run at either level. The crossing entries of
the top were tried once on the synthesized netlist of the spine linked with
an abstract of an older routed slice, where they pass. The final netlist has
not been checked.
