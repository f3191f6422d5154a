Flat timing
===========

The unit is timed flat across both levels in OpenSTA, once for each corner
(SS, TT and FF), with only that corner's Liberty loaded. Each session reads
the routed netlists of the slice and the top, links ``vru``, and reads the
top's SPEF and then the slice's SPEF once for each of the four instances at
its own path. The top's functional constraints are read as after clock tree
synthesis, with clocks propagated, so that the port delays count from the
mean clock arrival as in the sign-off. The SPEF files are read again after the constraints, because
the timer applies the output loads that the SDC sets only to parasitics read
after them. ``make flat-timing`` runs the three sessions one after the other
on four threads, and ``make flat-timing-test`` runs the self-test.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - corners
     - limit
   * - setup WNS
     - SS
     - no negative slack
   * - hold WNS
     - SS, TT, FF
     - no negative slack
   * - latest ``clk`` arrival at any register or SRAM clock pin
     - SS
     - Specification (Clock tree)
   * - spread of those arrivals, latest minus earliest
     - SS, TT, FF
     - Specification (Clock tree)
   * - mean ``clk`` arrival at the unit's port registers
     - SS, TT, FF
     - Integration (Port timing), within 30 ps
   * - external delay at every slice pin in each of the four instances
     - SS, TT, FF
     - the slice's port budgets

The clock arrivals are the late arrivals of each register's active edge, and
of both clock pins of every register file, with the SDC's derate and its
driving cell on ``clk``. A mean arrival is taken
midway between the early and late arrival at each register, over the
flip-flops alone, as ``at_mean_arrival`` takes it in the sign-off, where the
register files are macros. The port registers are the flip-flops that
capture from, or launch to, the ``l2_*``, ``draw_*``, ``vtx_*`` and
``conn_*`` ports.

A session stops, and its corner counts as not run, when a file cannot be
read, a constraint warns, a report line cannot be parsed, or more than four
loaded nets have no parasitics. Nets driven by tie cells and drivers with no
load are listed but not counted.

Slice port budgets
------------------

Each slice pin's external delay is expressed against the mean clock arrival
at the flip-flops of that instance, the reference of the slice's budgets.

.. list-table::
   :header-rows: 1

   * - pin
     - max
     - min
   * - input
     - latest data arrival at the first cells inside the instance, less the
       mean
     - earliest data arrival there, less the mean
   * - output
     - mean plus the period, less the setup uncertainty, less the setup
       required time at the driver inside the instance
     - mean plus the hold uncertainty, less the hold required time at that
       driver

The required times at an output's driver come from the loads outside the
instance alone. Both figures include the short wire between the pin and the
cell inside, so they are pessimistic by a few picoseconds. Inputs held
constant in functional mode (``scan_enable`` and any tied link bit), inputs
that the slice does not read (``scan_mode``) and outputs that the top leaves
unloaded are listed as not timed. A
timed pin without a figure fails the check. The table gives, for each port
or bus, the budget, the worst actual over the four instances and all corners,
where it occurs and the margin.

The same table gives the limits of the slice's side of each pin, for the
rebudget. The latest limit is the external delay at which the worst path
through the pin inside the instance would have no setup slack left, and the
earliest limit the one at which it would have no hold slack left. For an
input, they are the setup and hold required times at the first cells inside,
less the mean. For an output, they are the mean plus the period less the
setup uncertainty less the latest arrival at the driver, and the mean plus
the hold uncertainty less the earliest arrival there. The worst over the
four instances and all corners is the lowest latest limit and the highest
earliest limit. ``scripts/rebudget.sh`` splits the room between the worst
actual and the limit of each port evenly, rounded down to 5 ps, and writes
the result as a table.

The slice constraint set also gives the clock latency at the slice's clock
pin. Each session reads the arrival of ``clk`` at the nearest cell behind
each of the four clock pins, since the pin's net also runs on to the clock
gate's tree at the slice's centre, and stops when the slice constraints give
no source latency. ``scripts/rebudget.sh`` writes the latest of those
arrivals over the four instances and all corners, rounded to 5 ps, as the new
latency.

Outputs
-------

.. list-table::
   :header-rows: 1

   * - file under ``build/flat``
     - content
   * - ``CORNER.log``
     - the session's log, with one ``FLAT`` line for each check
   * - ``CORNER/setup.rpt``, ``CORNER/hold.rpt``
     - the worst paths of each path group
   * - ``CORNER/boundary_INSTANCE.rpt``
     - the worst paths through the instance's input pins and through its
       output pins
   * - ``CORNER/clock_pins.tsv``
     - early, late and mean arrival of ``clk`` at every register and SRAM
       clock pin
   * - ``CORNER/unannotated.txt``
     - drivers without parasitics, by kind (missing, tie, unloaded)
   * - ``CORNER/ports.tsv``
     - every slice pin of every instance at that corner
   * - ``port_budgets.tsv``, ``port_budgets.txt``
     - budget against worst actual for each slice port
   * - ``CORNER/slice_clocks.tsv``, ``slice_clocks.tsv``
     - arrival of ``clk`` at each slice's clock pin against the slice
       constraint set's latency

The run exits with 0 when every check passes, 1 when a limit is violated and
2 when a corner did not run to its end.

Self-test
---------

The self-test runs the check at SS on its normal inputs, which must run to
the end, table every slice port and read the four slice clock pins, and
then on four bad inputs: a slice budget set 5 ps inside the worst actual of a
port that meets both its budgets, slice constraints without the clock
latency, a missing slice SPEF, and a slice SPEF cut after its first net. The
first must fail on that port and the other three must stop the session.

Not covered
-----------

Only the functional mode is timed, so the scan shift paths and the two scan
controls are left to the sign-off. The kit has one set of extraction rules,
so the three SPEF files of a level hold the same extraction. The register
files have a typical view alone, so every figure on a path through one is an
estimate. Outside OpenROAD, ``at_mean_arrival`` in the top's SDC also counts
the slices' flip-flops and the register files, so the top's own port delays
can count from another reference register than in the sign-off.
