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

The driver sends only legal link traffic. Valid lanes are a prefix of the
beat, every beat but a batch's last carries four indices, and ``last`` is set
on the batch's final index. The index field of a restart lane carries random
bits, because the slice must not use it. Idle cycles on the link and random
or held-low ``sret_ready`` and ``vret_ready`` are added in some runs. All
stimulus and run control change on the falling edge of ``clk`` or after the
rising edge, and the monitor samples at the rising edge.

The scoreboard keeps every batch sent since the last reset and pairs the
returns with it by order. A batch is retired when its last slot beat and, if
it has a vertex, its last vertex beat have been sent. At retirement the batch
is checked against the same rules as ``check_batch``.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - when
   * - slot codes: ``8'hFF`` on a restart, 0 to ``8'h5F`` otherwise, empty lanes of the last beat 0
     - every ``sret`` transfer
   * - a code only for a position that has arrived on the link
     - every ``sret`` transfer
   * - vertices in slot order (slot field equals the running count), at most one per non-restart position, each an index of the batch
     - every ``vret`` transfer
   * - the lanes above the one with ``last`` are 0, a batch without a vertex sends no beat
     - every ``vret`` transfer
   * - no vertex beat before the batch's last index has been taken
     - every ``vret`` transfer
   * - vertex[code[p]] equals index[p], every slot is used, a repeated vertex shares its hash entry with another distinct index
     - retirement of each batch
   * - valid held and data unchanged until the transfer, on ``sret`` and ``vret``
     - every cycle out of reset
   * - a batch's first index is taken only while fewer than two batches are held
     - every link transfer
   * - ``link_ready`` is 0 at every rising edge at which ``rst_n`` is 0
     - every cycle in reset
   * - a conflict-free index has its code on ``sret_data`` at most 8 cycles after its link transfer
     - probe batches of the ``distinct`` run
   * - with one return held low, the held batch stays held, and the next batch is answered on ``sret`` (``vret_ready`` low) or taken on the link (``sret_ready`` low) within 100 cycles
     - ``distinct`` run
   * - the last code of a batch of distinct keys sent into an idle slice leaves no more than 2 cycles after the issue rule predicts
     - sharing batches of the ``distinct`` run
   * - every batch retires, nothing is sent after the last one, no 3,000 cycles pass without a transfer while batches are held or without a retirement while the bench waits, a run stays within 40,000 cycles
     - end of run, watchdog

A batch counts as released in the cycle of its last return transfer, so the
link may take the first index of the next batch in that same cycle. Returns
seen at an edge at which ``rst_n`` is 0 are ignored, and the scoreboard is
emptied when the bench asserts reset, so any beat of a batch from before the
reset fails as a beat without a batch.

The sharing check uses the issue and grant rules of Slice, sections Issue
and Crossbar and replay queue. In each cycle the lowest lane of a bank is
granted, the losers are issued again two cycles later ahead of new indices,
and new indices fill every lane that the replays leave. From these rules the
bench finds the crossbar cycle of the batch's last grant. The first beat
reaches the crossbar two cycles after its link transfer, and a code leaves
four cycles after its grant. A slice that leaves a lane empty while indices
wait, or serves replays late, exceeds the 2-cycle margin on the fixed bank
sequence, which keeps one replay in flight in most cycles.

Runs
~~~~

Every run starts with ``rst_n`` low for 20 cycles (16 in ``reset_min``),
with the first link beat already valid during reset, so every run also
checks a transfer in the first cycle after reset. Each run below also carries
``+hash_banks=4``.

.. list-table::
   :header-rows: 1

   * - plusargs
     - traffic
     - figures printed
   * - ``+test=workload``
     - 14 batches of the strip-ordered triangle list (0 1 2, 2 1 3, 2 3 4, 4 3 5 and so on) from random bases, link always valid, returns always ready
     - ``batch_cycles``
   * - ``+test=distinct``
     - probe batches of conflict-free indices (each beat on four banks, no key repeated) into an idle slice, four pairs of batches with one return held low, 14 batches of 96 random distinct indices, then eight sharing batches of distinct keys into an idle slice (the fixed bank sequence and seven of random length on two to four banks)
     - ``code_latency_cycles``, ``distinct_batch_cycles``, ``sharing_excess_cycles``
   * - ``+test=allnew``
     - 14 batches of 96 consecutive indices from random bases, so U is 96, then 69 tail batches
     - ``allnew_batch_cycles``
   * - ``+test=reuse_conflict``
     - the replay sequences below, batches of distinct keys on one bank to fill the replay storage, then batches of random length from pools of a few keys on one or two banks, some sharing an entry, with stalls in two of three rounds
     -
   * - ``+test=random +seed=2``
     - three release-order sequences, then batches of 1 to 96 indices from random, pooled, strip-like, consecutive and one-bank keys, restarts mixed in, batches of restarts only, link gaps, random stalls and long holds on one return
     -
   * - ``+test=reset_mid +seed=3``
     - eight resets asserted with two batches held, returns held low and a batch half sent, then new traffic valid from the reset on
     -
   * - ``+test=reset_min +seed=4``
     - ten resets of exactly 16 cycles after random traffic for a random time, with traffic valid in the first cycle after each
     -
   * - ``+test=entries``
     - every one of the 256 fold values in both batch halves, each key twice in its batch and again two batches later in the reverse order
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
are held by ``vret_ready`` low, a batch of restart markers only, and a third
batch with vertices. The third batch uses the first batch's half of the
vertex list, so taking it before the first batch has sent its last vertex
would overwrite that batch's vertices.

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
   * - ``code_latency_cycles``
     - ``distinct``
     - largest delay from a conflict-free index's link transfer to its code's transfer
     - at most 8, a failure above
   * - ``sharing_excess_cycles``
     - ``distinct``
     - largest delay of a sharing batch's last code beyond the issue rule's cycle
     - at most 2, a failure above

The throughput goal is judged by the sign-off (``bench_batch_cycles``), not by
the bench, so a figure above it does not fail a run.

Results
~~~~~~~

The slice RTL with ``HASH_BANKS`` of 4 passes all eight runs. The sign-off
reports ``PASS`` for lock, design and bench, in 47 s for the whole command,
of which the simulation itself takes 0.1 s.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - architecture's estimate at 4 banks
   * - ``batch_cycles``
     - 24.17
     - 31 plus the fill (fold hash in the reference model: 24.0)
   * - ``distinct_batch_cycles``
     - 37.75
     - 35 plus the fill (reference model: 36.9)
   * - ``allnew_batch_cycles``
     - 27.67
     - reference model: 25.2
   * - ``code_latency_cycles``
     - 6
     - at most 8
   * - ``sharing_excess_cycles``
     - 1
     - at most 2

Mutants
~~~~~~~

``signoff run signoff/vru_slice.toml --only mutants`` catches 29 of the 30
mutants drawn over all modules (the bar is 26) and all 20 of the control
logic (the bar is 14), in 86 s. The survivor holds the test enable of the
slice's clock gate at 1, so the gate never closes. The gate closes only
while the slice holds no batch, the link is idle and ready and reset is
over, and in that state every register either keeps its value through its
own enable or is loaded from the stage before it before any valid bit uses
it. The ports then carry the same values in every cycle, and no test at the
ports can tell the two apart. With this mutant every run of the bench gives
the same trace of all link, ``sret`` and ``vret`` signals, cycle for cycle,
as the design.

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
* The 8-cycle latency is checked only in the probe batches of ``distinct``,
  with ``sret_ready`` high, not for every conflict-free index of other runs.
* The order in which the slice resolves misses is free and is not checked,
  beyond the density of the slots. For the same reason the order of bank
  grants is not visible.
* The throughput runs use only 14 batches, so a figure carries about one
  cycle of error from the fill.
* Returns during reset are not checked. The specification does not say what
  the slice drives on ``sret`` and ``vret`` while ``rst_n`` is low.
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
     - eight draws of one to four indices, so each slice's first two batches have at most four vertices, each index format with and without restart, draws of 0, 1, 97 and random lengths from random, pooled, colliding, strip, distinct and marker values, a batch of restart markers followed by four batches with vertices while ``conn_ready`` is low, a guard draw, then random draws
   * - ``+test=errors``
     - error responses and wrong ``l2_rlast``, the error count and status read during traffic, and a clear of the error count against one error beat moved a cycle at a time
   * - ``+test=backpressure``
     - random stalls on both southern ports, then ``conn_ready`` and ``vtx_ready`` each held low for 600 cycles while the other runs
   * - ``+test=reset_clk``
     - ``rst_n`` with 40 and with 16 L2 beats owed and a draw and register accesses right after, three minimum-length resets in random traffic, and a register write raised during ``rst_n``
   * - ``+test=reset_cfg``
     - ``cfg_rst_n`` alone in mid-traffic, and 12 times during an access followed by an access in the first ``cfg_clk`` cycle after it
   * - ``+test=reset_cross``
     - one ``CTRL`` write with a reset of either or both domains asserted at each ``clk`` cycle of the transfer (285 trials)
   * - ``+test=registers``
     - reset values, reserved addresses, the counters after traffic, a draw of no index behind a draw of 3,000 indices with ``DRAW_COUNT`` read until the long draw completes, and a ``CTRL`` write of 0 against a draw offered one ``clk`` cycle later at each step
   * - ``+test=random +seed=5``
     - six phases of random draws, L2 behaviour and southern stalls, with random resets of either domain and background register accesses, of which a reset of the register port may drop the one in flight
   * - ``+test=scan_reset``
     - ``scan_mode`` at 1 and ``scan_enable`` at 0 from power-up, so both reset pins bypass their synchronisers: ``rst_n`` with 40 L2 beats owed, minimum-length resets in traffic, ``cfg_rst_n`` during register accesses and both together, each followed by an access, with the port outputs held off from the second edge of each reset

The guard draw has 32 batches of 32-bit indices. Each batch holds its key X
twice, at position 4 and at its end behind three indices of X's bank, so the
last X replays. The batch four later goes to the same slice and brings X
(first half of the draw) or a key of X's entry (second half) in lane 0, 1, 2
or 3 of its first beat, whose other lanes avoid that bank. No other index of
a batch is on X's entry, so a younger lookup that evicts X while it replays
gives X two slots, which the slot rules forbid.

``DRAW_COUNT`` is checked against a window. It is at least the count of
draws completed some cycles before the request, and at most the draws
completed when the read returns, where a draw of no index counts only once
every draw accepted before it has completed (Spine, section Batcher).

The sustained workload prints the unit's rate and each slice's cycles per
batch over the steady state (batches 16 to 233), and fails when a slice
takes more than 32 cycles a batch. On the current RTL all ten runs pass.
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
     - 13.71
   * - ``slice_batch_cycles`` (worst slice)
     - 28.00
   * - ``slice_nw_batch_cycles``, ``slice_ne_batch_cycles``, ``slice_sw_batch_cycles``, ``slice_se_batch_cycles``
     - 28.00 each
   * - ``cycles`` (draw to last beat)
     - 1810
   * - ``workload_start_ns``, ``workload_end_ns`` (window for power)
     - 221.0, 1740.0

Mutants of the top
~~~~~~~~~~~~~~~~~~

``signoff run signoff/vru.toml --only mutants`` catches 27 of the 30
mutants drawn over all modules (the bar is 26) and all 20 of the control
logic (the bar is 14), in 343 s. Two of these were survivors before the
tests above were added: a wrong reset value of a slot maximum in the
connectivity buffer of the NE slice, caught by the short batches of
``formats``, and a draw of no index counted before the earlier draws had
completed, caught by the ``DRAW_COUNT`` reads of ``registers``. Three
survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - why it stays
   * - the SE slice's guard for lane 1 never sees a replay in queue entry 1
     - logic of the hardened slice. The top bench does not reach that lane and entry pairing, but the slice bench does: a copy of the slice with this guard term removed fails ``reuse_conflict`` with a false hit on index 27.
   * - the clock input of one link buffer entry's gate is inverted, so the entry is written half a cycle early
     - an entry is written only after its row has left on the link and before the row is valid again, so no port can see the earlier write
   * - the head pointer of the NW slice's lane buffer wraps to 12 to 15 instead of 0 to 3
     - every use of the head adds to it and wraps, so 12 to 15 select the same entries as 0 to 3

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
