Design review
=============

The plan was reviewed before design work began, against the requirements and
the plan alone. Every finding below comes with a case that fails under the
plan as first written. Findings DR1 to DR11 come from that review, and SR1 to
SR3 from a second reading of the plan after the fixes. No requirement was
eased. The last column says whether the covering test or run exists and has
been run, and stays "planned" until it has. Where a model is listed, it checks
that the fix is safe (ownership, data, order and deadlock), while the bench
run checks the rate.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
     - status
   * - DR1
     - serious
     - The drain read only the slice that held the oldest batch, four slots a
       beat. A 96-index batch took 24 cycles to drain, so the unit ran at 4
       indices a cycle and each slice retired a batch every 96 cycles.
     - The spine keeps a connectivity buffer of one batch for each slice,
       filled from all four ``sret`` links at once, and sends the oldest batch
       at up to 16 codes a beat.
     - top bench ``+test=workload`` (unit indices per cycle, slice cycles per
       batch) and the model ``formal/batch_protocol.m``
     - model run, passes. Bench run, passes: 13.71 indices a cycle, 28.00
       cycles a batch on every slice.
   * - DR2
     - serious
     - The strip-ordered list (0 1 2, 2 1 3, 2 3 4 ...) repeats a key in every
       window of four lanes. With one grant per key the bank stage took at
       most 3 lookups a cycle, and a batch needed about 36 cycles (42 at 4
       banks).
     - The crossbar merges equal keys into one lookup whose result serves
       every lane, and replays share the lanes with new indices. The
       sustained workload is the strip-ordered list.
     - slice bench ``+test=workload`` (``FIGURE batch_cycles`` at most 32),
       ``+test=distinct`` and ``+test=allnew``, and the model
       ``formal/bank_pipeline.m``
     - model run, passes. Bench run, passes: 24.17 cycles a batch at 4
       banks.
   * - DR3
     - serious
     - Slots and vertices shared one list SRAM with one 64-bit write port. A
       batch needed 12 + U/2 writes at best, and 60 with no reuse, against 32
       cycles.
     - Slots are staged in flops. The vertex list is spread over both 128x64
       SRAMs by slot parity with two indices a word, and the batch selects
       the address half.
     - slice bench ``+test=allnew``, ``+test=workload``
     - run, passes: 27.67 cycles a batch with no reuse
   * - DR4
     - serious
     - Decode produces 16 indices a cycle and a link takes 4. Without storage
       between them decode stalled on each link in turn, or the batcher grew
       to about 12,000 flops.
     - Decode keeps a read pointer for each slice's open batch and decodes
       one line a cycle for one slice in turn into a link buffer of 16 to 32
       indices. Return-buffer lines are freed out of order, so fetch credits
       count released lines.
     - top bench ``+test=workload`` and ``+test=formats`` with 32-bit
       indices, and the spine's cell count at the first synthesis
     - run. Both bench runs pass. The spine synthesizes to 45,631 cells
       against the estimate of 16,000, with about 13,750 flops, of which
       4,448 are in the link buffers (open, see the README)
   * - DR5
     - serious
     - Index 27 of batch A replays behind index 27 of batch B. B misses,
       takes slot 0 and rewrites the entry while A's valid bit for it stays
       set, so A's replay hits and takes B's slot 0.
     - An insert clears the other batch's valid bit for its entry, and the
       replay queue is served oldest first. The model shows that either rule
       alone removes the case.
     - the model ``formal/bank_pipeline.m`` (run ``bank_dr5``) and the slice
       bench ``+test=reuse_conflict``
     - model run, passes. Bench run, passes.
   * - DR6
     - serious
     - At power-up a slice's clock gate stays closed because nothing is busy,
       so the synchronous resets never reach the pipeline valids, and the
       first transfer opens the gate on stale state. The return buffer's write
       pointer is never reset for the same reason.
     - Every clock gate is forced open while its domain's reset is asserted,
       and the minimum reset length covers the gate's latch.
     - four-state Icarus reset simulation and the slice bench reset runs
     - run, passes (no control output unknown 47 cycles after reset)
   * - DR7
     - serious
     - ``rst_n`` is asserted with 40 beats of a burst still owed. The L2 keeps
       them, the credits return to 64, and after reset the old beats are taken
       as the new draw's data.
     - ``rst_n`` is also the reset of the L2 interface, as AXI4 requires, and
       the integration notes say so.
     - top bench ``+test=reset_clk`` (reset with beats owed, then a draw in
       the first cycle after reset)
     - run, passes
   * - DR8
     - serious
     - The slice core was sized from the area of the netlist after scan
       (8,100 um\ :sup:`2`). Growth of 8 to 24% through the tree and repair,
       with hold buffers on 624 SRAM inputs, puts the routed utilization at 57
       to 63%.
     - The core is sized from the expected routed area, about 9,300
       um\ :sup:`2` (110 x 85 um), so the unit is about 290 x 182 um. The
       first routed slice sets the size again before the top floorplan is
       frozen.
     - CI floorplan check script (utilization within 52 to 56% on the routed
       slice)
     - run. At four banks the slice is 110.05 x 85.32 um and routes at
       55.0% (``slice-route-4``, within 52 to 56%). The spine outgrew its
       70 um, so the unit is 322.3 x 184.8 um.
   * - DR9
     - serious
     - An insertion split of 280 + 300 ps gives 580 ps and leaves 15 ps. The
       5% derate on the clock network makes it 609 ps, and the driving cell
       on ``clk`` adds about 25 ps.
     - The split is 250 ps in the slice and 270 ps to the slice clock pins,
       571 ps with the derate and the driver. The top is balanced against the
       routed slice's views.
     - flat timing across both levels (latest clock arrival at most 595 ps,
       spread at most 100 ps)
     - run (``top-eco-9f`` with ``slice-route-5``). The latest arrival is
       588.7 ps at SS, and the spread is 98.4, 90.2 and 83.2 ps at SS, TT
       and FF, each within its limit (579.6 ps and 89.2, 77.4 and 71.5 ps
       in ``top-eco-9e``). The top's eco balances the routed tree
       across both levels: two late gated branches of the vertex queues got
       stronger clock gates, and the early slices' and register files'
       clocks got buffers ahead of them. ``top-eco-9c`` had 628.4 ps and a
       spread of 159.8 ps at SS.
   * - DR10
     - minor
     - Chains 4k to 4k+3 for slice k gave NW (k = 0) the spine's chains 0 to
       3 and left ``scan_in[19:16]`` unused.
     - Slice k uses chains 4k+4 to 4k+7.
     - scan shift simulation through all 20 chains, each length checked
       against its owner's flops
     - chain numbering and lengths checked by the floorplan check on the
       placed top (spine chains over length, open). The shift simulation
       passes on the slice's four chains and first found chain 0 tied low
       by a kept tie net, since fixed in the flow.
   * - DR11
     - minor
     - The rule that every macro stands in R0 or MY fails at the top, where
       SE and SW stand in MX and R180 and carry their SRAMs with them.
     - The rule holds inside the slice and the spine. At the top the slices
       stand in R0, MY, MX and R180.
     - CI floorplan check script on both levels
     - run, passes on both placed levels, and rejects a rotated slice and a
       rotated SRAM
   * - SR1
     - serious
     - The last index D of batch k loses its bank and replays in the same
       cycle as D of batch k+1, which arrives as a new index. Merging on the
       index alone gives D of batch k+1 a slot of batch k, and a bypass on the
       index alone does the same one cycle later.
     - Merging and the bypass both require an equal index and an equal batch.
     - the model ``formal/bank_pipeline.m`` (runs
       ``bank_merge_across_batches`` and ``bank_bypass_across_batches``) and
       the slice bench ``+test=reuse_conflict``
     - model run, passes. Bench run, passes. The four lanes of a cycle carry
       one batch, so a merge never joins two batches, and the bypass
       compares the batch.
   * - SR2
     - serious
     - With one vertex drain of 4 vertices a cycle for the whole unit, each
       slice sends about 34 vertices a batch on the strip-ordered list, or 9
       beats, so four slices take 36 cycles for one batch each and the
       assembled unit holds every slice to 36 cycles a batch against 32.
     - Each slice has a ``vret`` prefetch FIFO in the spine, and a ``vtx_*``
       beat carries eight vertices.
     - top bench ``+test=workload``, which fails above 32 cycles per batch
       per slice, and the model ``formal/batch_protocol.m``
     - model run, passes. Bench run: it first failed at 36 cycles, with the
       prefetch FIFO and eight-vertex beats already built. The cause was
       decode, which split every line into two ops for a batch that starts
       part way into a link-buffer row. After the fix it passes at 28
       cycles, where the vertex launch is also at its limit.
   * - SR3
     - serious
     - Port delays given without a clock reference cannot be met once the
       clock tree adds about 520 ps of insertion delay to the registers
       behind the ports.
     - Port budgets count from the mean clock arrival at the registers
       (``at_mean_arrival`` in the SDC), and the integration notes state that
       latency as a requirement on the neighbouring registers.
     - sign-off timing checks and flat timing across both levels
     - run. On the routed unit (``top-eco-9f``) the port registers' mean
       arrival is 503.7, 376.6 and 306.8 ps at SS, TT and FF: 41.3 and 31.4
       ps early at SS and TT (open), 28.2 ps at FF. ``top-route-6`` had 516.7, 386.2 and 314.3 ps,
       each within 30 ps. Sign-off's setup misses the unit's ports no more
       (``top-eco-9f``); flat port budgets are open.

Review of the registered boundary and the spine's storage
----------------------------------------------------------

The revision that registers every slice port and reads the links straight
from the return buffer was reviewed in the same way, against the requirements
and the revised plan alone, before its RTL. The reviewer worked the credit
loops, the column arbitration, resets and the flop budget through a cycle
model of its own. The findings and their fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - id
     - severity
     - failing case
     - fix or reason
     - covered by
     - status
   * - RV1
     - serious
     - A vertex queue of two or three beats for each slice, refilled by credits over a five-cycle loop, lets a 34-vertex batch leave in 14 to 20 cycles, so each slice retires a batch every 56 to 80 cycles.
     - One vertex pool of eight beats shared by the slices, filled in batch order with credits granted for exactly the beats of each batch, and the rate figure of 40 cycles a batch in the unit.
     - top bench ``+test=workload`` (slice cycles per batch)
     - bench run, passes at the figure of 40: 36.00 cycles a batch on every slice, 10.67 indices a cycle (fn-top).
   * - RV2
     - serious
     - A ring of 19 rows makes the oldest batch's last connectivity beat wait for five rows fetched over the credit loop, 9 cycles a batch, 36 to 40 cycles for each slice.
     - Rings of 20 rows, with the drain sending rows as they are present, inside the 40-cycle figure.
     - top bench ``+test=workload``
     - bench run, passes: a ring of 20 rows gave 44 cycles a batch, 24 rows give 36.00.
   * - RV3
     - serious
     - The storage budget left out control and the vertex counts. Rings and queues that keep 32 cycles a batch need about 9,400 to 10,800 flops, more than four chains of under 2,000 hold.
     - Codes stored in 7 bits, one shared vertex pool, vertex counts in the batch table, and the unit's figure set at 40 cycles a batch, the requirements' figure at four banks.
     - spine flop count after synthesis; the top's chain lengths after placement
     - spine synthesis 7,645 flops (top-trial-10); placed chains of 1,902, 1,902, 1,940 and 1,901 flops (top-route-10, floorplan check).
   * - RV4
     - serious
     - With every slice flop behind one gate that closes when no batch is held, the initial ``sret`` and ``vret`` credits reach a stopped slice and are lost, and the first batch never drains.
     - The port capture flops and credit counters run on a clock that is open whenever a beat or a credit can arrive or a credit is owed; the root gate opens on captured beats and credits.
     - slice bench reset tests and sustained workload; top bench ``+test=workload``
     - slice bench reset runs and sustained workload pass; unit workload passes.
   * - RV5
     - serious
     - The slice cannot tell a third batch's beats from room, so five credits already in the spine let the third batch's first lanes in while both halves are held.
     - The spine sends batch k's first beat only after it has received batch k-8's last code and last vertex.
     - top bench ``+test=random`` and ``+test=workload``; slice bench check that the bench never sends a third batch
     - unit random and workload runs pass; model variant batch_link_takes_third fails as required.
   * - RV6
     - serious
     - The slice's issue rules still raised ``link_ready`` as a level, which under credits is a credit every cycle, and an idle slice banked 20 credits against a 12-lane buffer.
     - Lane buffer of 32 lanes and a credit rule on free lanes less outstanding credits.
     - slice bench check of outstanding link credits (at most eight)
     - slice bench check of outstanding link credits passes in every run.
   * - RV7
     - minor
     - Six link credits cover the six-cycle loop with no slack, and unaligned bases lose column arbitrations at every batch change (32.7 cycles a batch in the reviewer's model).
     - Eight credits, and a reader may use a credit in the cycle after it is captured.
     - slice bench ``+test=workload``; top bench ``+test=workload``
     - slice bench: 24.00 cycles a batch (workload), 25.08 (groups).
   * - RV8
     - minor
     - With a base 4 bytes into a group, a code beat takes its positions from two link beats, and its first position's code leaves 8 or 9 cycles after its own transfer.
     - The latency rule counts from the transfer of the last position of the code beat.
     - slice bench FIGURE ``code_latency_cycles``
     - slice bench: code_latency_cycles 7 (distinct), 8 (groups), limit 8.
   * - RV9
     - minor
     - A credit returned for every four lanes issued leaks one credit for each partial beat, and the link stops after six unaligned batches.
     - Credits follow free lanes less four for each outstanding credit.
     - slice bench random partial beats
     - slice bench random partial beats and the idle check that all eight credits come back pass.
   * - RV10
     - minor
     - Writing the ring row at the fill pointer every cycle overwrites the oldest row when the ring is full.
     - The write is qualified by a registered row-free flag, and the first vertex entry likewise.
     - top bench ``+test=backpressure``
     - unit backpressure run passes.
   * - RV11
     - minor
     - Short draws leave several finished batches of one slice in its ring, each needing its vertex count.
     - The vertex count is kept for each of the 16 batch table entries.
     - top bench ``+test=formats`` (short draws)
     - unit formats run passes.
   * - RV12
     - minor
     - A batch that ends on a line's last index with the draw going on is marked shared, the line is never released and fetch stops.
     - A part is shared only when the draw's next index lies in the same line.
     - top bench ``+test=formats`` with aligned 32-bit draws
     - unit formats and workload runs pass.
   * - RV13
     - minor
     - Forcing the slice's outputs low from the ``rst_n`` pin is a path from an input to an output.
     - The forcing is removed; the outputs reset from the registered reset.
     - structure of the slice netlist (no input-to-output path); slice bench reset tests
     - slice bench reset runs pass; the floorplan check finds every slice output driven by a register on slice-trial-6.
   * - RV14
     - minor
     - The plan put only the write row of each ring at the slice's pins, but every row of a ring is written from the pins in turn, and it did not budget the link data path from the north end.
     - Whole rings and first vertex entries stand beside their slice's pins, and the plan gives the link data stage about 800 ps.
     - top placement and flat timing
     - boundary registers within 10 um of their pins in the slice and within 20 um at the top, floorplan check on the final databases (slice-route-8, top-eco-20a); flat timing open (port rebudget).

Protocol models
---------------

The batch and drain protocol and the slice's bank pipeline were checked with
two Murphi models before their RTL, described in Formal models. Both pass. Their fault variants show the failing
cases of SR1 and DR5 as false hits, and found five rules that the plan left
open. The slice must release its batches in link order, because a batch with
no vertices could otherwise give up its list half ahead of the older batch
and the third batch would take a half that is still being drained. The
vertex drain of a batch must wait until all its codes are in the spine,
because a batch with no vertex sends no ``vret`` beat and the FIFO head can
already hold the vertices of that slice's next batch. The connectivity buffer
must belong to its batch until the batch has left on both southern ports,
since the vertex drain reads the vertex count from it, and freeing it after
the last ``conn_*`` beat deadlocks. The prefetch FIFO must hold at least two
``vret`` beats, or the wait for a full eight-vertex beat deadlocks. The
pending insert of a bank must decide every lookup of its entry, hit or miss,
because the valid bits change a cycle before the SRAM word does. To build the
models, the following were also settled: grants go to the oldest lookup of a
bank, replays take lanes ahead of new indices with a queue of one entry less
than the lanes, ``link_ready`` comes from registered counts, and every
``sret`` beat but a batch's last carries four codes. The models leave out
fetch, decode, resets, restart markers and latency, and check batches of two
beats only with two lanes.
