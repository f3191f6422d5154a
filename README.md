# Itaipu-VRU

Itaipu-VRU is the index fetch and vertex reuse unit of one geometry front end
of a desktop GPU. It reads index buffers from the L2 over AXI4, unpacks 8-,
16- and 32-bit indices with primitive restart, and deals them in batches of up
to 96 to four hardened slices. Each slice removes repeated vertices with a
hashed table and gives every unique vertex a slot. The spine returns each
batch's vertex list and connectivity in order on its south edge. The unit is
built in the ASAP7 PDK at 1.0 GHz at the slow corner.

![routed unit, 322.3 x 184.8 um: four slices, the spine with the return buffer at its north end and the keep-out south of centre](runs/vru_route.png)

The design is **not signed off**, although each level passes the sign-off
command. The slice, with a tie cell for each constant output, is routed to
GDS (`slice-route-5`, SIGNOFF PASS), and a clean checkout rebuilds it byte
for byte and signs it off again. The top (100 um spine, unit 322.3 x 184.8
um) is routed against that slice (`top-route-9`) and repaired by an eco
that first balances the clock tree across both levels and then sizes cells
and adds hold and slew buffers on a fresh copy of the routed database, after
which every net is routed again (`top-eco-9f`, SIGNOFF PASS, setup +12.2 ps
and hold +2.5 ps). Flat timing across both levels meets the clock tree's
limits (latest arrival 588.7 ps, spread 98.4 ps at SS) and hold at every
corner, and misses setup into the slices' inputs (-16.2 ps at SS), the port
registers' mean arrival at SS and TT and eight slice port budgets. The
spine's scan chains are longer than the specification allows, and `make
signoff` has not yet run through from a clean checkout. Each miss stands in
`signoff/pending` with its figure. The specification and the other
documents are in `doc/` (reStructuredText, starting at `doc/index.rst`), and
the run records in `runs/`.

RTL freeze is declared at commit 759f9f7. Coverage at that commit is 100% of
lines and branches at both levels by the sign-off command's coverage check.
A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Timing figures rest on the register files' typical-only views and are
estimates. Placement figures have ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| clock, slow corner | 1.0 GHz, no negative slack routed | slice +0.4 ps setup at SS, +15.9 ps hold at FF; top +12.2 ps setup, +2.5 ps hold; flat -16.2 ps setup at SS, hold passes at every corner | `slice-route-5`; `top-eco-9f`; flat `top-eco-9f` with `slice-route-5` |
| slice batch time, strip-ordered list | at most 32 cycles (40 at 4 banks) | 24.17 cycles (slice bench), 28.00 on every slice in the unit | slice bench `workload`, `top-workload-2` |
| unit rate | about 12 indices a cycle | 13.71 | `top-workload-2` |
| `HASH_BANKS` | 4 to 8, nearest 24,000 cells a slice | 4 (25,434 cells; 29,505 at 8) | `slice-synth-hb4`, `slice-synth-hb8` |
| cells | slice about 24,000, spine about 16,000 | slice 25,424, spine 45,631 after synthesis | `slice-route-5`, `top-place-2` |
| scan chains | four a slice and four in the spine, under 2,000 flops each | slice 957 to 959; spine 3,410 to 3,448 (open) | `slice-route-5`, `top-route-9` |
| scan shift | every chain shifts at its stitched length | slice 4 of 4, top 20 of 20 | `slice-route-5`, `top-route-9` placement |
| slice utilization | 54% within 2 points, routed | 54.99% | `slice-route-5` |
| outline | slice about 1.3:1, unit about 1.6:1 | slice 110.052 x 85.32 um (9,390 um2), unit 322.264 x 184.8 um (59,554 um2, 1.74:1; spine 100 um, planned 70) | `slice-route-5`, `top-route-9` |
| channels between slices | at most 12 um | 11.69 um | `top-route-9` |
| keep-out | 25 x 30 um, no cells, no M1 to M6 | held, obstructions on each layer's tracks, 1.08 um placement halo (floorplan check) | `top-route-9` |
| I/O budgets | L2 550 ps, draw 400 ps, south 450 ps, register port 2.0 ns; slice ports 400 ps | in the SDC from the mean clock arrival; port-register arrival 503.7 ps at SS (545 +/- 30) and 376.6 ps at TT (408), open; 306.8 ps at FF (335); eight slice port groups over budget in flat timing (open) | `top-eco-9f` with `slice-route-5` |
| SLVT share | at most 35% a level | slice 0%, top 0% routed | `slice-route-5`, `top-eco-9f` |
| skew and insertion delay | 100 ps, 595 ps across both levels; slice share 250 ps | slice alone 229.6 ps insertion, 45.7 ps skew at SS (`slice-route-5`); flat latest arrival 588.7 ps at SS, spread 98.4, 90.2 and 83.2 ps at SS, TT and FF | `slice-route-5` alone; `top-eco-9f` with `slice-route-5` flat |
| static IR drop | 1% slice, 2% top | slice 0.86% VDD, 0.85% VSS; top 1.02% at worst | `slice-route-5`, `top-eco-9f` |
| coverage | 90% of lines and branches a level | slice 100% lines, 99.4% branches; top 100% lines and branches | `slice-route-5`, top bench with `scan_reset` |
| sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS (28 checks); top SIGNOFF PASS (28 checks) | `slice-route-5`, `top-eco-9f` |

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
