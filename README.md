# Itaipu-VRU

Itaipu-VRU is the index fetch and vertex reuse unit of one geometry front end
of a desktop GPU. It reads index buffers from the L2 over AXI4, unpacks 8-,
16- and 32-bit indices with primitive restart, and deals them in batches of up
to 96 to four hardened slices. Each slice removes repeated vertices with a
hashed table and gives every unique vertex a slot. The spine returns each
batch's vertex list and connectivity in order on its south edge. The unit is
built in the ASAP7 PDK at 1.0 GHz at the slow corner.

![routed unit after its eco (top-eco-20a on top-route-20), 309.5 x 193.4 um: four slices, the 76 um spine with the return buffer's eight register files at its north end, the keep-out south of centre and the west pins of the draw command and register port](runs/vru_route_20.png)

The design is **not signed off**. Every slice port is registered on both
sides, with credits on the slice interfaces, the links read straight from the
return buffer, and the spine's buffers sized to its scan budget (the revision
of the specification and its design review). The slice, with its root clock
buffer beside the clock pin, gives **SIGNOFF PASS** (`slice-route-8`,
115.668 x 89.64 um): setup +6.1 ps at SS and hold +7.5 ps, with a clk
insertion of 281.5 ps at SS against its 300 ps share (Run records, Clock
roots and L2 hold cells). The top (`top-route-20`, eco `top-eco-20a`,
309.496 x 193.44 um, 1.60 to 1, spine 76 um) gives **SIGNOFF PASS**
(29 checks pass), with setup +5.0 ps at SS and hold +2.3 ps at FF. Its register clock pins slew at up to
35.3 ps at TT against 60, since the tree stage shares each flattened clock
gate's registers out among the gate's leaves by distance (Run records, Clock
pin slew at TT). Flat timing of the two final databases gives setup
+0.5 ps at SS, hold +24.8, +14.4 and +2.3 ps at SS, TT and FF, and a clock
spread of 81.1 ps at SS against 100. It still fails on two of the project's
own limits, both in `signoff/pending`. The mean arrival at the unit's port
registers is 461.1, 342.8 and 277.9 ps against the 545, 408 and 335 ps that
the integration notes still give, and the slice ports, whose rebudget has not
been made, miss their first budget (`rst_n` at 441.1 ps against 400, and the
slices' clock pins reached at up to 231.2 ps at SS against the slice set's
220 ps).
The steps of `make signoff` were run one by one on these builds, not as one
`make signoff` from a clean checkout.
The unit retires a batch in 36.00 cycles on each slice, within the 40 that
the requirements give at four hash banks, because 32 would need more spine
storage than four chains hold. Each miss stands in `signoff/pending` with its
figure. The specification and the other documents are in `doc/`
(reStructuredText, starting at `doc/index.rst`), and the run records in
`runs/`.

RTL freeze is declared at commit 676dfd9. Coverage at that commit is 100% of
lines and branches at both levels by the sign-off command's coverage check
(`cov-top`, `cov-slice`). A later RTL change needs a reason from a report, a
review or a failing test. The release order of the slice's batch halves,
`l2_arvalid` during `rst_n` and the register port's fields under `cfg_rst_n`
were changed after it, each on a testbench run that failed before the change
(`release_order`, `arvalid_reset`, `register_reset_drop`).

## Targets and results

Timing figures rest on the register files' typical-only views and are
estimates. Placement figures have ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| clock, slow corner | 1.0 GHz, no negative slack routed | slice +6.1 ps setup at SS, +7.5 ps hold (sign-off); top +5.0 ps setup at SS, +2.3 ps hold at FF (sign-off); flat +0.5 ps setup at SS, +2.3 ps hold at FF | `slice-route-8`, `top-eco-20a` |
| slice batch time, strip-ordered list | at most 32 cycles alone; 40 in the unit at 4 banks | 24.00 cycles (slice bench); 36.00 on every slice in the unit | slice bench `workload`; unit bench `workload` (`fn-top`) |
| unit rate | about 12 indices a cycle at 32 cycles a batch | 10.67 | unit bench `workload` (`fn-top`) |
| `HASH_BANKS` | 4 to 8, nearest 24,000 cells a slice | 4 (25,434 cells; 29,505 at 8, first design) | `slice-synth-hb4`, `slice-synth-hb8` |
| cells | slice about 24,000, spine about 16,000 | slice 27,654, spine 43,412 after synthesis | `slice-route-8`, `top-trial-10` |
| scan chains | four a slice and four in the spine, under 2,000 flops each | slice 1,168 to 1,170; spine 1,901 to 1,946 | `slice-route-8`, `top-eco-20a` final databases |
| scan shift | every chain shifts at its stitched length | slice 4 of 4, unit 20 of 20, each on its final database | `slice-route-8`, `top-eco-20a` (`make scan-sim SCAN_STAGE=8_final`, as `make signoff` runs it) |
| slice utilization | 54% within 2 points, routed | 55.39% | `slice-route-8` |
| outline | slice about 1.3:1 and at most 10,400 um2, unit about 1.6:1 and at most 60,000 um2 | slice 115.668 x 89.64 um (10,368.5 um2, 1.29:1), unit 309.496 x 193.44 um (59,869 um2, 1.60:1, spine 76 um) | `slice-route-8`, `top-route-20` |
| channels between slices | at most 12 um | 11.69 um | `top-eco-20a` (floorplan check) |
| keep-out | 25 x 30 um, no cells, no M1 to M6 | held (floorplan check) | `top-eco-20a` |
| boundary registers | every slice port registered beside its pin on both sides | slice 334 pins within 10 um; top's slice pins within 20 um (floorplan check on the final databases) | `slice-route-8`, `top-eco-20a` |
| I/O budgets | L2 550 ps, draw 400 ps, south 450 ps, register port 2.0 ns; slice ports 400 ps | in the SDC from the mean clock arrival; rebudget not yet made; every slice boundary path has slack (setup +107.5 ps at SS, hold +12.1 ps at FF at the worst) but `rst_n` (441.1 ps), the scan ports in `func`, the earliest slice outputs (down to -26.0 ps) and the minimum of `link_data` at FF (10.4 ps) miss the first budget; slice clock latency 220 ps in the set, 231.2 ps measured | `top-eco-20a` flat timing |
| SLVT share | at most 35% a level | slice 0%, top 0% | `slice-route-8`, `top-eco-20a` |
| skew and insertion delay | 100 ps, 595 ps across both levels; slice share 300 ps | slice alone 281.5 ps insertion, 49.9 ps skew at SS; flat: latest 533.5 ps, spread 81.1 ps at SS, 76.3 at TT, 71.4 at FF | `slice-route-8`, `top-eco-20a` flat timing |
| static IR drop | 1% slice, 2% top | slice 0.92%, top 1.07% | `slice-route-8`, `top-eco-20a` |
| coverage | 90% of lines and branches a level | 100% lines and branches at both levels | `cov-top`, `cov-slice` at 676dfd9 |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS (28 checks pass); top SIGNOFF PASS (29 checks pass); flat timing's port register arrivals and the slice port rebudget open in `signoff/pending`; register clock pin slew at TT 35.3 ps against 60 | `slice-route-8`, `top-eco-20a` |

Open misses stand in `signoff/pending` with their figures.

## Building and testing

The test command is

    make ci

which is what `.ci/run` calls. It runs, side by side, the function track
(the reference model's tests, `signoff run --only lock,design,bench,mutants`
for the slice and the top, the four-state reset simulation and its
self-test) and the flow track (the slice through placement with its views,
the top through its power grid, the floorplan check on both levels and on
its own bad databases, the scan shift simulation of the slice and its
self-test, and `signoff run --early` on both levels). It takes
about 15 minutes at `THREADS=4`.

Other targets: `make slice`, `make top` (through placement), the stages
`synth floorplan pdn scan place cts route eco final` with `LEVEL=vru_slice` or `LEVEL=vru`,
`make abstract` (LEF and Liberty views of a level), `make check-floorplan`,
`make early`, `make check-routed`, `make scan-sim`, `make xreset` and
`make model` (the Murphi protocol models,
outside CI). A stage reruns when the content of its inputs changes. Results
go to `build/`, which is never committed.

Tools needed, as installed on the build machine:

- `signoff`, the sign-off command; only its SIGNOFF PASS signs the design off
- Yosys with `read_slang`, OpenROAD and OpenSTA, with `FLOW_HOME` pointing
  at OpenROAD-flow-scripts for the ASAP7 platform files
- Verilator and Icarus Verilog 13
- Python 3 with pytest (`.ci/run` installs pytest when it is missing)
- Rumur, for `make model` only

## Repository

| folder | contents |
|---|---|
| `rtl/` | `common/` wrappers for SRAMs, clock gates and synchronisers; `slice/`; `spine/`; `vru.sv` |
| `tb/` | slice and top testbenches, the register files' own models |
| `model/` | Python reference model and its tests |
| `formal/` | Murphi models of the batch protocol and the bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | one Tcl script a stage, with the level settings in `flow/vru_slice/` and `flow/vru/` |
| `scripts/`, `tests/` | floorplan check and its bad inputs, four-state reset simulation |
| `signoff/` | sign-off configurations, locked limits and pending misses |
| `designs/` | design descriptions read by the sign-off command |
| `doc/`, `runs/` | documents and run records |
