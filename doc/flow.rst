Flow
====

Each hardened level is taken from its RTL to a placed database by the
project's own Yosys and OpenROAD scripts, driven by make. There is one script
for each stage. A stage reads the previous stage's output from the level's
build folder and saves its own, so any stage can be rerun alone. The slice is
built first, and the top reads the slice's abstract and timing models.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - reads
     - writes
   * - synthesis
     - ``flow/synth.tcl`` (Yosys)
     - the RTL sources
     - ``1_synth.v``
   * - constraint check
     - ``flow/constraints.tcl``, once for each mode
     - ``1_synth.v``
     - ``logs/1_constraints_MODE.log``
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``1_synth.v``
     - ``2_floorplan.odb``, and ``pin_order.txt`` for the slice
   * - power grid
     - ``flow/pdn.tcl``
     - ``2_floorplan.odb``
     - ``3_pdn.odb``
   * - scan
     - ``flow/scan.tcl``
     - ``3_pdn.odb``
     - ``4_scan.odb``
   * - placement
     - ``flow/place.tcl``
     - ``4_scan.odb``
     - ``5_place.odb``
   * - clock tree
     - ``flow/cts.tcl``
     - ``5_place.odb``
     - ``6_cts.odb``
   * - route
     - ``flow/route.tcl``
     - ``6_cts.odb``
     - ``7_route.odb`` (with ``7_1_grt.odb`` and ``7_2_droute.odb`` on the way)
   * - eco
     - ``flow/eco.tcl``
     - ``7_route.odb``
     - ``7_eco.odb``
   * - final
     - ``flow/final.tcl``
     - ``7_eco.odb``
     - ``8_final.odb``, ``8_final.def``, ``8_final.v``, ``8_final_CORNER.spef``, ``8_final.gds``
   * - views
     - ``flow/abstract.tcl`` on a placed database, ``flow/views.tcl`` on ``8_final.odb``
     - the latest database
     - ``LEVEL.lef``, ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``

Outputs go to ``build/LEVEL/``, reports to ``build/LEVEL/reports/`` and logs
to ``build/LEVEL/logs/``. Each stage also leaves ``logs/STAGE.time`` with its
run time and peak memory, and ``make times`` lists them. Every OpenROAD
session reads ``flow/setup.tcl``, which loads the technology, the cell and
macro LEFs, the slow (``SS``) and fast (``FF``) Liberty sets and the level's
constraints. At the top it also loads the slice's LEF and Liberty views. A
constraint that names nothing only warns in the timer, so any timer warning
while the constraints are read stops the stage.

The clock tree stage takes the register files off the clock net, builds the
tree, and hangs each register file clock pin on a BUFx12 of its own, fed
beside the leaf buffer of the nearest flop and placed under a vertical M5
strap. Hardened slices stay on the tree, which reads their insertion delay
from the clock tree path of their timing views. In the slice
(``clock_root_at_port``) the root buffer of the clock port's net is then moved
beside the pin, since the tree builder puts it at the middle of its sinks,
which in the slice is the one clock gate at the centre, and left the pin's
driver alone on 97 um of wire (``slice-route-7``). At the top three more steps
follow the tree. For ``cfg_clk`` (``clock_nearest_leaf``) each sink moves to
the nearest leaf buffer of its depth, since the tree builder shares sinks out
among the leaves by count and one leaf took registers 145 um apart
(``top-eco-17a``). The tree builder puts some branch points over the register
files, and legalisation can then move a buffer to the far side of a file from
its sinks, so a tree buffer more than ``clock_buffer_reach`` (10 um) from the
middle of its sinks is moved there, the deepest first. The return buffer's
register files are fed from the highest tree net that arrives at most
``macro_clock_advance`` (100 ps at SS) ahead of the leaf's input, which meets
their 50 ps of write hold without buffers. Buffers that share a net then hang
on one driver of their own (``macro_clock_driver_cell``, a BUFx24 at the top)
placed at their centre, since all 16 took one level-2 net of the register
tree and slowed it (``top-route-16``).

At the top the tree stage then trims the tree to an arrival window across
both levels (``flow/clock_trim.tcl``). A clock gate whose branch has more
than one level and at most ``clock_gate_leaves`` (12) leaf buffers drives its
leaves directly and becomes the last of ``clock_balance_gate_cells``
(ICGx5), which gives its enable the time that the buffer levels took. The
gate's registers are then shared out again among its leaves. Each register
goes to the nearest leaf with room for it (``clock_gate_leaf_sinks``, 16),
and each leaf moves to the middle of its registers, until no register moves.
A command queue entry's registers stand in three groups up to 160 um apart,
and the tree builder's clusters let a leaf take registers from two of them,
whose clock pins then slew close to the 60 ps limit at TT (Run records,
Clock pin slew at TT). Delay
chains ahead of the window are then shortened, and the gates, late and early
steps of the clock balance (below) run once on the placement estimate.

The route stage repairs on
global-route wires, routes, checks antennas and fills. Where a level names
``hold_cells`` (the top names the kit's ``HB*xp67`` hold buffers, which the
fractional-drive pattern bars elsewhere), the tree and route stages free those
cells for their hold repair alone. The eco stage extracts the routed level,
repairs slew by buffering, setup by sizing and threshold swaps and, unless the
level sets ``eco_hold_repair`` to 0, hold by buffers, and reroutes only the
nets on cells that were added, resized or moved. The detailed router can
stop in its first round on a pin without access point (DRT-1231), also on a
cell that the eco left alone (``u_staging.code[528]`` in ``slice-route-8``).
The eco then takes the wires off that pin's cell, and off its neighbours'
within 2 um when the same pin stops it again, and routes again, at most eight
times. Where the route has a session of its own (repair by difference, below)
each new attempt starts a new session, since a second route in the same
session kept the stopped route's markers and stood at 93 violations for 28
rounds (``slice-route-8``).
At the top (``eco_constraints_again``) the eco reads the constraints again
once the extracted parasitics are in, since the register that the port delays
count from (``at_mean_arrival``) is picked when the constraints are read.
Picked on the netlist without wires, it gave the eco 19 ps more setup slack at
``l2_rdata[455]`` than the sign-off command found (``top-eco-9a``). The slice's
signed-off eco (``slice-route-5``) ran without it, and the slice has not been
rerun with it.

Both levels repair by difference (``eco_by_difference``,
``flow/eco_difference.tcl``). The repairs' trial moves, kept or undone, take
the wires off the nets of every cell that they try (1,242 nets in
``top-route-9``, and 481 in ``slice-route-8``, 33 of them clock nets), so
the repairs run on the session's copy of the routed
database, legalisation moves only new and changed cells (the others are
locked while it runs), and the result is compared cell by cell with the
database as read. The differences (new cells and nets, new masters, moves and
pin connections) are then made on a fresh copy of the routed database. The
stage stops unless both copies then hold the same cells at the same places
and the same pins on every net, writes the copy as ``7_eco_placed.odb``, and
routes it in a session of its own (``flow/eco_route.tcl``), since the router
works on the session's database. On the fresh copy only the nets of new,
moved or resized cells and the nets whose pins changed lose their wires, but
the detailed route that started from the other nets' wires stayed at 782
violations for sixty rounds (``top-eco-9a``) and went from 16,052 to 7,294
in ten (``top-eco-13b``), so the top routes every signal net again
(``eco_reroute_all``), which converged in ``top-eco-11b``. On the present
machine the route stage's 21 rounds take 63 minutes at 14 threads
(``top-route-13``). Routing every net again moves the slack
that the repair left (setup from -2.9 ps on the eco's estimate to -13.0 ps
at sign-off in ``top-eco-9b``), so the
level sets wider repair margins (``eco_setup_margin`` 20 ps,
``eco_hold_margin`` 10 ps and ``eco_slew_margin`` 10%; 5 each by default). At
15 ps of hold margin the repair took in 1,292 hold endpoints on
``top-route-11``, against 229 below 0 ps, and put 775 of its 856 hold buffers
on the scan paths between the return buffer's beat registers, whose reroute
was still at 2,057 violations after eleven rounds (``top-eco-11a``). The eco's
detailed router stops after ``route_iterations`` rounds (64 at the top), and
the markers left are routed again in up to ``marker_rounds`` rounds (two of
ten at the top)
(``flow/eco_tail.tcl``): the wires of each marker's nets and of the nets of
every cell within ``marker_reach`` (0.5 um at the top) of it are taken off,
and the router runs again for ``marker_iterations`` rounds. With a reach of
2 um the first round on 20 markers took 1,519 nets off and stood at 536
violations after nine rounds (``top-eco-13c``). The report's lines are
parsed one by one, and a line that the parser does not know stops the stage.

A level may set ``eco_threshold_only``, which makes threshold swaps alone on
the fresh copy: the kit's threshold flavours of a cell differ only in their
implant layers, so every wire stands and nothing is placed or routed again.
The top used it for ``top-route-9``, which left hold and slew misses that
need new cells. A level that sets ``eco_rounds`` to 2 repairs the first
round's routed result once more (``7_eco_1.odb`` in, ``7_eco.odb`` out).
The top does, with threshold swaps alone in the second round, so that a setup
miss that the full reroute leaves costs no second detailed route; a second
round that finds nothing to repair writes the database unchanged.

The top's route stage stops its detailed router after 20 rounds
(``flow/vru/route.tcl``), and the markers that it leaves are cleared by the
eco, which routes every net again. In ``top-route-11`` the router was at 20
violations after 20 rounds and took 25 more to reach none, most of them on
five markers among the beat registers. Since the cells at the top's ports
are drawn to 20 um with room between them, the route stage reaches none in
eight rounds and the eco's route in nine (``top-route-15``, ``top-eco-15a``).

``flow/clock_balance.tcl`` balances the ``clk`` arrivals across both levels
on a routed tree, ahead of the repairs. The step reads late arrivals at SS
from the extracted parasitics, counts a slice's registers as its clock pin's
arrival plus the least and most insertion inside the slice, and brings every
sink into a window (``clock_balance_low`` to ``clock_balance_high``). A clock
gate whose branch is late gets the weakest of the kit's LVT gates that brings
it under (ICGx2 to ICGx5, for the synthesised ICGx1 in RVT), which also gives
its enable more setup time. A late branch that holds no gate may move up its
chain of buffers, onto a net at most 30 um away. A branch or sink that arrives
early gets buffers ahead of it, as many as fit under the window's top. A
gate's own clock is never taken earlier, since its enable would lose as much
setup time. Arrivals on the nets that the step changes are read without their
wires. A level names the steps that it runs in ``clock_balance_steps``.

The drivers step gives ``BUFx24`` to every tree buffer whose output slews
over ``clock_balance_slew`` (50 ps at the top) at SS. The tree stage hangs the
register files' 16 clock buffers on one level-2 net of the register tree,
which then slews at 58.8 ps on the placement estimate and 65.9 ps routed, and
both level-3 buffers behind it took 85.7 ps (``top-route-13``). The top's eco
runs the drivers step on the extracted parasitics, followed by the early step with
a window of 445 to 545 ps. The late step is not run at the top, since on
``top-route-11`` it moved 25 leaf buffers of the return buffer's registers 40
to 88 ps earlier and put 26 more shift paths under 0 ps of hold (worst
-47.9 ps).

Each timing view is written in a session with one corner loaded and
without a driving cell on the clock, and a view whose clock pin has no tree
path is refused.

The top has its own route settings in ``flow/vru/route.tcl``: both routers
run through remaining overflow with fewer rounds, and violations left by the
detailed router are reported rather than stopping the stage (Run records, Top
routing).

Make targets
------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make LEVEL=vru_slice place``
     - every stage of the level up to placement
   * - ``synth``, ``floorplan``, ``pdn``, ``scan``, ``place``
     - the level up to that stage
   * - ``make abstract LEVEL=vru_slice``
     - the abstract LEF and a Liberty timing model for each corner, from the
       latest database
   * - ``make slice``, ``make top``
     - ``place`` for ``vru_slice`` and for ``vru``, each in its own build
       folder
   * - ``make check-floorplan``
     - the floorplan and scan check on the placed database, or on the stage
       that ``CHECK_STAGE`` names
   * - ``make test-floorplan``
     - the same check on copies of that database with one fault each, every
       one of which it must reject
   * - ``make early``
     - ``signoff run --early`` on the placed slice, or on the top's netlist
   * - ``make picture``
     - a small picture of the placed level for the run records
   * - ``make flow-ci``
     - the slice through placement with its views and its check, then the
       top through its power grid with its check
   * - ``make ci``
     - what CI runs, two tracks side by side: the function track (the
       reference model's tests, ``signoff`` lock, design, bench and mutants
       at both levels, the four-state reset simulation and its self-test)
       and the flow track (``flow-ci``, the slice's ``test-floorplan``, its
       scan shift simulation with the self-test on the placed database, and
       ``early`` at both levels)
   * - ``make function-LEVEL``
     - ``signoff run --only lock,design,bench,mutants`` for the level
   * - ``make xreset``
     - the four-state reset simulation and its self-test
   * - ``make model``
     - the protocol models, outside CI
   * - ``make times``
     - the run time of each stage
   * - ``cts``, ``route``, ``eco``, ``final``
     - the level up to that stage, ``final`` with its GDS
   * - ``make check-routed``
     - utilization, SLVT share, insertion delay and skew of the routed level
   * - ``make scan-sim``, ``make scan-sim-test``
     - the scan shift simulation of every chain of the level, and its
       self-test on the slice, on the placed databases or on the stage that
       ``SCAN_STAGE`` names
   * - ``make handoff``, ``make handoff-test``
     - GDS, LEF, Liberty and SPEF of each corner, netlist, the SDC of each
       mode, the routed database and the slice's pin table of a routed level
       in ``build/handoff/LEVEL/``, read back by ``scripts/handoff_check.tcl``;
       the check's self-test on damaged copies
   * - ``make flat-timing``, ``make flat-timing-test``
     - flat timing across both levels (Flat timing), and its self-test
   * - ``make signoff``
     - every level from its sources to GDS with its hand-off views, the
       sign-off command on each, the routed-level checks, the floorplan and
       scan check, the scan shift simulations and the slice's self-test of
       them on the final databases, flat timing and the four-state reset
       simulation; a
       failing step does not stop the others, and the target fails at the
       end if any did

``THREADS`` (default 8) is passed to every OpenROAD session. A run repeats
exactly only at the same thread count. The slice runs from ``slice-route-5``
on use 8, and each top run names its count in its record. ``make signoff``
builds the slice at ``SLICE_THREADS`` (default 8) and the top at
``TOP_THREADS`` (default 14, placement at 8), the counts of the recorded runs. ``CORNERS``
(default ``SS TT FF``) lists the corners of the timing models. ``BUILD``
defaults to ``build/$(LEVEL)``. ``RTL_LIST`` names a file that replaces the
level's source list, for bring-up on other sources. ``SLICE_VIEWS`` names a
folder that replaces ``build/vru_slice`` as the source of the slice's views
at the top.

A stage is rerun when the content of its inputs changes, never because of a
file's date. Make keeps a stamp for each stage in ``build/LEVEL/stamps/``,
which holds the SHA-256 sums of the stage's scripts, the level's settings, the
constraints, the slice's views at the top and, for synthesis, every source
file. The stamp is rewritten only when the sums differ, so a fresh checkout,
which gives every file a new date, rebuilds nothing while ``build/`` is kept.
A stage also reruns when the stage before it has produced a new output.

The run-time copies of the kit's Liberty (gunzipped) are made in
``build/LEVEL/lib/``. Nothing from the kit is kept in the repository.

Run time
~~~~~~~~

Seconds for each stage with 4 threads, from the runs ``slice-place-1`` and
``top-place-1``.

.. list-table::
   :header-rows: 1

   * - stage
     - ``vru_slice``
     - ``vru``
   * - synthesis
     - 53
     - 66
   * - floorplan
     - 9
     - 11
   * - power grid
     - 20
     - 31
   * - scan
     - 8
     - 8
   * - placement
     - 115
     - 211
   * - views
     - 30 to 35
     - not built

Level settings
--------------

The generic scripts take everything that belongs to a level from
``flow/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - file
     - sourced by
     - contents
   * - ``config.tcl``
     - every stage
     - top module, black boxes for synthesis, fallback source list, macros,
       die and core, routing layers, clock ports and period, the flow's SDC
       list, scan ports, placement density
   * - ``floorplan.tcl``
     - floorplan, after ``initialize_floorplan``
     - macro placement, pin placement and blockages
   * - ``pdn.tcl``
     - power grid
     - the supply connections and the ``pdngen`` grid definition
   * - ``pins.tcl`` (top only)
     - floorplan, and placement after the scan stitching
     - the pin regions of each edge and the pin placer, and the slices' reset
       cone
   * - ``route.tcl`` (top only)
     - route and eco
     - global-route rounds, and whether violations left by the detailed
       router stop the stage
   * - ``eco.tcl`` (top only)
     - eco
     - the kind of repair that the eco makes at this level, its margins, and
       the window of the clock balance

The top's ``config.tcl`` reads the slice's size from its LEF and sets the
core to two slices and the spine (76 um) wide and two slices and the channel
(12 um) high, with a margin of 1.08 um on every side. The top therefore has
no die until the slice's abstract exists.

The sources are read from ``designs/LEVEL.json`` (keys ``top`` and
``files``, which may hold glob patterns) when it exists, else from
``rtl_files`` in ``config.tcl``. ``flow/filelist.tcl`` expands them into
``build/LEVEL/sources.txt``, and a pattern that matches nothing stops the
build. Modules named in ``blackboxes`` are read for their ports only, so that
the top is synthesized with ``vru_slice`` as a black box.

Settings by stage
-----------------

Synthesis
~~~~~~~~~

The design is read with ``read_slang``, flattened and mapped by ABC with the
platform's speed script against the slow corner's Liberty at the clock
period. Cells are taken from the LVT and RVT sets. Every register is mapped
to ``DFFHQNx1``, because ``DFFHQx4`` and the other flops have no scan twin.
``DFFHQx4``, the scan flops, the clock gates and the platform's small
``*xp*`` and ``*x1p*`` cells are not used. Registers keep the names of the
signals that they drive. Clock gates are the ``ICGx1`` instances of
``vru_clock_gate``, and SRAMs the macros of ``vru_sram``, both kept as
instantiated.

Constraint check
~~~~~~~~~~~~~~~~

Each mode's constraints are read alone on the synthesized netlist, so that a
constraint that names nothing in either mode stops the build. The floorplan
then checks the functional mode for unconstrained endpoints, unclocked
registers and combinational loops, with the test ports held at 0. The shift
mode is not checked for unconstrained endpoints, because the timer passes no
edge through a clock gate whose test enable is held at 1.

Floorplan
~~~~~~~~~

The die and core are set from ``config.tcl``, the platform's tracks are made,
and the buffers left by synthesis are removed before the level's
``floorplan.tcl`` places macros and pins. Tap cells
(``TAPCELL_ASAP7_75t_R``) are then inserted every 25 um in each row, which
puts every cell within 12.5 um of a tap, and rows are cut 2 um around each
macro. At the top the slices are macros, so the rows are cut around them too.

Power grid
~~~~~~~~~~

The level's ``pdn.tcl`` defines the grid, which ``pdngen`` builds and
``check_power_grid`` checks on both nets. The stage also fails on any
instance whose supply pin is on no net.

Scan
~~~~

Each ``DFFHQNx1`` is replaced by ``SDFHx1`` of the same threshold flavour,
under the same name and on the same ``D``, ``CLK`` and ``QN`` nets, with
``SE`` on ``scan_enable``. ``SDFHx1`` has only ``QN``, so every chain inverts
at each stage. The stage fails if any register is left without a scan twin.
The chains are stitched in placement.

Placement
~~~~~~~~~

Global placement is timing and routability driven, at a target density of
0.62 at both levels. The scan flops are then stitched by
location. The ``clk`` flops are dealt into the level's four chains by height,
and each chain runs out along its lower half and back along its upper half,
so that in the slice it starts and ends at the west edge, where its ports
are. At the top the flops behind each clock gate are then drawn together
within their chain, each group where its flops lie on average along it, so
that few shift paths run between two gated branches of the tree. The flops of
the other clock (the 38 ``cfg_clk`` flops of the top) join the chain that
passes nearest them, at that point, with a ``DLLx1_ASAP7_75t_R`` lockup latch
on the launching flop's clock at each change of clock. The chain thus starts
and ends on ``clk`` flops, and its scan ports are timed on ``clk``. A chain
never ends on a synchroniser's first stage. Each scan output port is moved from its tie cell
to the last flop's ``QN``.

The floorplan stage's ``remove_buffers`` leaves every constant output of one
value on a single tie net. Through the block's metal that net would join the
separate nets of those pins at the level above, which the top's LVS reported
as four shorts for each slice (``vret_data[32]``, ``[33]``, ``[73]`` and
``[112]``, in ``top-route-6``). Each such port therefore gets a tie cell of its
own beside its pin, on a net named after the port.

At the top the pins are then placed again by ``flow/vru/pins.tcl``, next to
the placed cells, including the ends of the chains. The same script moves the
register and gates that feed only the slices' ``rst_n`` pins to the middle of
those four pins. Synthesis merges the spine's per-slice reset registers with
the return buffer's ``l2_rready`` register, which the placer had pulled to the
north edge, 70 um from the slices' pins. The ports are then
buffered, ``repair_design`` runs with 10% margins on slew and capacitance and
a wire length limit of 60 um, ``repair_timing`` repairs setup, and
``repair_design`` runs again. The cells are legalised by
``detailed_placement`` and mirrored to shorten wires. The stage fails on an
illegal placement, an illegal macro, a supply pin on no net or an
unconstrained endpoint.

``repair_design`` judges slew without the wire's resistance, so long nets
such as the branches of the scan enable are split only by the wire length
limit.

The level's ``config.tcl`` sets ``scan_controls_free``, so the constraints
leave out the case analysis on ``scan_enable`` and ``scan_mode``. Repair then
buffers the enable's tree and sizes the shift paths, which case analysis
would hide. The placement reports hold both ports at 0, as the functional
mode does at sign-off.

Wire parasitics are estimated from the platform's layer values, except that
clock nets are estimated on M5, where the tree will be routed.

Views
~~~~~

The abstract LEF is written with ``write_abstract_lef
-bloat_occupied_layers``. Each corner's timing model is written by
``write_timing_model`` in a session that has only that corner loaded, since a
session with several corners gives the fast model the slow clock-to-output.
The views set ``::timing_view``, so the constraints leave out the driving
cell on ``clk``, which ``write_timing_model`` would otherwise add to every
arc. The scan ports are left free in the views, so a model covers the
functional and the shift paths.

An output driven by a tie cell has no arc in the model, and its load at the
top would be an unconstrained endpoint. The view gives such an output its
constant as a function, as a tie cell's view does. Before the tree is built
the model's clock tree paths are the clock gate driving every register
unbuffered (about 10 ns on the placed slice), which the top would take as the
slice's insertion delay, so they are set to 0 in a view of a database before
the tree.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed database and the flow's
settings to the floorplan and scan targets. It checks the routing and supply
layers, the aspect ratio within 10% of the plan's (1.3 for the slice and 1.6
for the unit), the slice's utilization (44 to 56% placed, 52 to 56% routed,
taps excluded), that every macro is placed in the core and clear of the
others, SRAMs in R0 or MY, the slices' orientations, every pin on its edge
and layer and within the spine or the west channel, the slice's pins in its
lower half, the channels at most 12 um, the return buffer in the north half
of the spine, and the keep-out (the common area of its M1 to M6
obstructions, at least 25 x 30 um) with its place, a placement blockage over
it and no instance in it. It traces every chain from its scan input to its scan output,
past buffers, inverters and lockup latches, and fails on a chain of 2,000
flops or more, a chain out of its numbering, a chain whose length differs
from the stitching report (``reports/5_scan_chains.txt``) or a scan flop on
no chain. At the top a slice's chains are counted from the slice's chain
report.

CI runs the check on the placed slice and on the top's power grid. ``make
signoff`` runs it on the final database of each level (``8_final.odb``),
since the tree, the route, hold repair and the eco all edit the scan paths
after placement.

A miss that stands in ``signoff/pending`` under ``LEVEL_ITEM`` is reported
as open and does not fail the check, and a listed row under which nothing
fails is an error. Only the chain length (``scan_chain_length``) can be
listed so far.

``tests/floorplan/run.sh`` writes copies of the database with one fault each
and requires the check to reject every one with the expected message. The
slice has six faults (an SRAM in R180, a pin on the north edge, a broken
chain, a chain one flop short of its stitched length, a pending row with
nothing failing under it, a boundary register 40 um from its pin) and the
top four (an SRAM in R180, ``u_slice_se`` in R0, a west pin outside the
channel, the keep-out open on M3).

On the placed databases of ``slice-route-6`` and ``top-trial-10`` the check
passes on both levels, the spine's four chains included (1,901 to 1,940
flops), and the slice's faults, ``far_register`` among them, were each
rejected. On the slice's final database the check gives the same results as
on its placed one, and every chain still holds its stitched length, although
3,740 of its 4,674 links now pass one buffer and 340 pass two to four, all
but six of them hold buffers.
The faults are written on a placed database, since on a routed one the
register behind ``link_data[0]`` stands behind more than the port buffer and
``far_register`` cannot be written.

Slice floorplan
---------------

Size
~~~~

The die is 115.668 x 89.64 um and the core 114.588 x 87.48 um (2,122 sites
by 324 rows, 10,024 um2), with a margin of 0.54 um on the east and west and
1.08 um on the north and south (``flow/vru_slice/config.tcl``). The routed
slice stands at 55.65% of this core (``slice-route-6``), and the size is
derived in Specification, Slice size.

Macros
~~~~~~

Macros are found by their master's name and taken in the order of their
instance names. Every origin stands on a multiple of 2.16 um in y, which is
both a row boundary and a position that puts every macro pin on an M4 track.
Each column is centred on the core's height. The banks stand in two columns of
``HASH_BANKS`` / 2, so the script places four or eight banks.

.. list-table::
   :header-rows: 1

   * - macros
     - orientation
     - x (um)
     - y of the lowest (um)
     - pitch (um)
   * - banks 0 and 1
     - MY, pins facing east
     - 69.228
     - 25.92
     - 17.28
   * - banks 2 and 3
     - R0, pins facing west
     - 103.410
     - 25.92
     - 17.28
   * - vertex lists 0 and 1
     - R0, pins facing west
     - 24.516
     - 8.64
     - 34.56

The two bank columns face each other across a channel of 28.1 um, which holds
the crossbar, the compare, the bypass and the replay queue, so that each
bank's read data reaches its comparator on a short wire. The east column is
flush with the core's east edge. The vertex lists stand 24 um from the core's
west edge with their pins towards it, and the band between them and the pins
holds the link, drain and return logic.

Pins
~~~~

All 350 signal pins are on the west edge, which faces the spine when the
slice stands in R0 (``u_slice_ne``). They are ordered by bus and bit from the
lower-left corner, the corner nearest the unit's centre: ``clk``,
``rst_n``, ``link_valid``, ``link_ready``, ``link_data``, ``sret_valid``,
``sret_ready``, ``sret_data``, ``vret_valid``, ``vret_ready``,
``vret_data``, ``scan_enable``, ``scan_mode``, ``scan_in`` and
``scan_out``. They alternate between M4 and M6 every 0.096 um from y =
2.172 um, so each layer has a pin every 0.192 um, and each pin stands on a
track of its own layer. The group ends at y = 35.7 um. The floorplan writes
the order with each pin's layer and centre to ``build/vru_slice/pin_order.txt``.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a pair (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails of the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - core straps
   * - M5
     - vertical
     - 0.12
     - 2.0, from 1.0 inside each macro
     - macro grid on the SRAMs' M4 rails
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - core straps and the slice's supply pins

The M4 rails of the SRAMs run across their full width, and the macro grid's
straps stand clear of both macro edges so that every crossing gets a via. The
top joins the M6 straps from M7. The slice has no via above M6, so the cut
pitch of the M6 to M7 vias belongs to the top's grid. The static drop inside
the slice is limited to 1% of the supply. It has not been analysed yet.

Slice constraints
-----------------

``constraints/vru_slice.func.sdc`` and ``constraints/vru_slice.shift.sdc``
serve all four slice instances. They are in ps and fF, and name ports and
library cells only, because the sign-off reads them on the flat layout in one
session for each mode and corner. The flow reads the functional file.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - ``clk``
     - 1,000 ps (``func``), 10,000 ps (``shift``)
     - the memory fabric clock, and the tester's shift clock
   * - uncertainty
     - 30 ps setup, 8 ps hold
     - the specification's
   * - derate
     - 0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on the
       register files' cells
     - on-chip variation, doubled where only a typical view exists
   * - ``scan_enable``, ``scan_mode``
     - 0 (``func``), 1 (``shift``)
     - case analysis of the mode
   * - input driver
     - ``BUFx4_ASAP7_75t_R`` on every input and on ``clk``
     - a spine buffer, and the last buffer of the top's tree, which the
       views leave off ``clk``
   * - output load
     - 3 fF
     - a spine buffer's input and a short wire
   * - input delay
     - 400 ps max, 20 ps min
     - the link and the ready inputs leave spine registers across the
       spine, and the nearest one is a clock-to-output and a buffer away
   * - output delay
     - 400 ps max, 0 ps min
     - ``sret`` and ``vret`` cross the spine into its connectivity and drain
       registers, which hold for less than the wire back to them

The port delays count from the mean clock arrival at the slice's registers
(``at_mean_arrival clk``). Before the tree that is the edge at ``clk``. After
it, the delays carry a reference register near the mean, and the file must be
read again once the tree is built (``set ::clock_tree_built 1``). The shift
mode keeps the functional budgets, since its chains use the same spine wires.

Clock tree
----------

The tree stage takes the register files' clock pins off the clock net before
``clock_tree_synthesis``, since the tree builder gives macros a tree of their
own, which clocked them well before the flops in earlier ASAP7 blocks. After
the tree each pin is hung on a ``BUFx12`` of its own, fed from the net of the
leaf buffer of the nearest flop on the same clock, or at the top (with
``macro_clock_advance``) from a higher net up to 100 ps ahead of that leaf.
Hardened slices stay on the tree, which reads their insertion delay from
their timing views. The tree is built from ``BUFx4`` to ``BUFx12`` with a
``BUFx16f`` root in the first threshold flavour and is routed on M5 and M6.
At the top a tree buffer more than 10 um (``clock_buffer_reach``) from the
middle of its sinks is moved there. The constraints are then read again with
``::clock_tree_built`` set, so that the clocks are propagated and the port
budgets take their reference register, and setup and hold are repaired. The
top's eco balances the routed tree across both levels (Stages).

Placed result
-------------

The figures are from the slice's first placement, ``make LEVEL=vru_slice
place`` with 4 threads (run ``slice-place-1``). They rest on the typical-only SRAM Liberty and on ideal
clocks, so the timing figures are estimates, and hold before the tree is
given for information only.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 25,428, of which 3,786 flops
   * - cells placed, taps excluded
     - 24,687, with 1,722 buffers
   * - taps
     - 1,723
   * - standard cell area after scan, placed
     - 3,321 um2, 3,531 um2
   * - macros
     - 970 um2 (4 x ``fakeregfile_32x46``, 2 x ``fakeregfile_128x64``)
   * - utilization of the 9,062 um2 core
     - 50.2%, or 49.7% without taps
   * - worst setup slack (SS)
     - +0.7 ps, ``link_valid`` to ``u_control.link_ready``
   * - worst hold slack (FF), before the tree
     - -11.4 ps, 110 endpoints, total -356.5 ps
   * - slew, capacitance and fanout violations
     - none
   * - SLVT cells
     - 0%
   * - scan chains 0 to 3
     - 947, 947, 947 and 945 flops

The hold endpoints are the write data inputs of the bank SRAMs, which are
left for the repair after the tree. The routed levels' figures are in the run
records.

Hand-off views
--------------

``make handoff`` copies the views of a routed level into
``build/handoff/LEVEL/`` and then reads them back in a fresh OpenROAD session
(``scripts/handoff_check.tcl``). The target depends on ``final`` and
``abstract``, so a stage whose inputs have changed is rebuilt first. The
folder is emptied before each copy.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - the routed layout (``8_final.gds``)
   * - ``LEVEL.odb``
     - the routed database (``8_final.odb``)
   * - ``LEVEL.v``
     - the routed netlist, without taps and fill (``8_final.v``)
   * - ``LEVEL.lef``
     - the abstract
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - the timing model of each corner, each written in a session with that
       corner alone
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the extracted parasitics of each corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode
   * - ``pin_order.rst``
     - the slice's pin table (slice only)
   * - ``check.txt``, ``check.log``
     - the report and the log of the read-back check

Pin table
~~~~~~~~~

``scripts/pin_order.tcl`` writes the pin table from the routed slice
database as a reStructuredText ``csv-table``, whose first line names the
script and the database. Each signal pin has one row, in order of its
offset, with its name, its layer, its edge in R0, its offset and its centre
in each of the four placements (um). The offset is the distance of the pin
centre along its edge from the inner corner, which is the lower-left corner
in R0. Every placement at the top (NE in R0, NW in MY, SE in MX and SW in
R180) turns that corner to the one nearest the unit's centre, so a pin's
offset is the same in all four. The centres are given in the slice's own
frame as placed. For a slice of width W and height H, a pin at (x, y) in R0
stands at (W - x, y) in MY, (x, H - y) in MX and (W - x, H - y) in R180.
The floorplan stage still writes its own ``pin_order.txt``, which the
hand-off does not copy.

Read-back check
~~~~~~~~~~~~~~~

The check loads the technology, cell and SRAM views of every corner in
``CORNERS`` through ``flow/setup.tcl``, so the top reads the slice's LEF and
Liberty from the same place as its flow stages (``build/vru_slice``, or
``SLICE_VIEWS``). It then reads the level's abstract and timing models, links
the netlist, and reads each corner's SPEF under the corner's name. It fails
on any of the following.

* A file that is missing or empty, or a GDS that does not begin with a
  HEADER record and end with ENDLIB.
* A warning or error while the abstract, a timing model, the netlist or a
  SPEF is read, or while the netlist is linked.
* An abstract without the block, a timing model without the cell, or signal
  pins that differ between the abstract, any timing model and the netlist's
  ports.
* An instance without a Liberty cell, or a hardened block in the netlist
  (the top's slices) without a timing model at some corner.
* A driver with loads whose net has no parasitics at some corner, or a
  partly annotated net, as ``report_parasitic_annotation`` gives them.
* At the slice, a pin that is missing from the pin table, or a row that
  names no pin of the abstract or differs from the abstract's layer, edge,
  offset or pin centre by more than 1.5 nm in any placement.
* A line of the annotation report or of the pin table that the check cannot
  parse.

The extraction writes no SPEF net for a net without wires. A driver without
loads (an unused input port, an SRAM read bit that the logic leaves unused,
or a constant slice output that the top does not use) therefore has no
parasitics, and the check counts such drivers instead of failing on them.
The GDS is checked for its first and last records only, and the database and
the constraints for their presence only.

``check.txt`` lists every file read, with its counts, and ends with
``result: pass`` or with the error that stopped the check. A session that
crashes leaves the report without a result line and exits non-zero.

``tests/handoff/run.sh`` (``make handoff-test``) copies the level's hand-off
folder to ``build/handoff-test/LEVEL/`` once for each case and damages one
file in each copy. The check must pass on the undamaged copy and fail with
the expected error on every damaged one.

.. list-table::
   :header-rows: 1

   * - case
     - damage
     - expected error
   * - ``spef``
     - the first ``*D_NET`` block removed from the TT SPEF
     - one net with loads and no parasitics at TT
   * - ``liberty``
     - the SS timing model cut in half
     - a syntax error while it is read
   * - ``missing``
     - the FF SPEF removed
     - missing file
   * - ``gds``
     - the GDS without its last four bytes
     - no ENDLIB record
   * - ``moved``
     - one pin of the table moved by 0.1 um in y (slice only)
     - pin away from the abstract's centre
   * - ``unparsed``
     - a line that is not a row added to the table (slice only)
     - unparsed line

Hand-off results
~~~~~~~~~~~~~~~~

The check was run on the databases of ``slice-route-5`` and
``top-eco-9f``, with the folders gathered by the target's own copy commands
and 4 threads. Make itself was not run, because it would have rerun stages
of both levels first. ``flow/cts.tcl`` and ``flow/eco.tcl`` have changed since
``slice-route-5`` was routed, so the slice would be rebuilt from its clock
tree onward. The top's abstract and timing models are older than its
``8_final.odb``, so make would write them again, and the copies that were
checked come from the top's previous final database.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vru_slice``
     - ``vru``
   * - instances
     - 29,665
     - 52,217, with 4 ``vru_slice`` and 8 ``fakeregfile_64x64``
   * - nets
     - 30,122
     - 54,225
   * - signal pins in the abstract, the timing models and the netlist
     - 350
     - 1,311
   * - nets annotated at SS, TT and FF each
     - 30,066
     - 54,132
   * - drivers without loads, not extracted
     - 56 SRAM read bits
     - 77 input ports and 16 constant slice outputs
   * - pins in the pin table
     - 350
     - none
   * - result
     - pass
     - pass

Every damaged copy was rejected with its expected error at both levels, and
both undamaged copies passed.
