# Redonda-EQ

Redonda-EQ is a four-branch GSM/EDGE uplink equalizer for a base-station
baseband chip. Four branch partitions (`eq_branch`), one per receive antenna,
buffer a timeslot of samples, estimate the channel under the GMSK and 8PSK
hypotheses and compute branch metrics. The top (`redonda_eq`) picks the
modulation of each burst from the four residual energies, runs a 16-state
GMSK or 8-state 8PSK trellis with per-survivor decision feedback on the summed
metrics, and streams soft values to the channel decoder. It is built in IHP
SG13G2 for 140 MHz and carries 12 SRAMs.

![placed block](runs/redonda_eq_placed.png)

## Targets

Every figure names the run that made it; the runs are described in
`runs/runs.rst`. Nothing is signed off. The partition's sign-off run s4
is OPEN on its cell count and setup slack alone, and the top has not had a
sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| 8PSK burst | 1,900 cycles | 1,798 | bench workload, RTL freeze |
| GMSK burst | 800 cycles | 650 | bench workload, RTL freeze |
| bench, gate simulation, mutants, coverage, partition | sign-off limits | pass | s4 |
| mutants and coverage, top | sign-off limits | pass | CI trial of 3fd3d12 |
| cells, partition | 45,000 logic cells (1.5 x 30,000) | 55,906, **open** | s4 |
| cells, top | 42,000 logic cells (1.5 x 28,000) | passes (39,989 in all) | size check, RTL of commit 38c9e7c |
| outline | 2:1 | 4,253.76 x 2,128.14 um (1.9988) in t6 and t8; the floorplan of this commit derives 4,379.52 x 2,189.76 um (2.0), top not yet placed | t6, t8, floorplan stage |
| partition outline | 52% starting utilization | 2,111.52 x 870.03 um, 51.8% in p5; 2,174.88 x 846.72 um, 51.9% from the floorplan of this commit | p5, floorplan stage |
| channel between partitions | 30 um | 29.76 um | t6, t8 |
| placed setup, slow, partition | about -0.36 ns | -0.466 ns on the floorplan of this commit, **open** (-0.569 ns in p5, -0.248 ns in p4 before the last RTL change) | p6 |
| placed setup, slow, top | about -0.36 ns | -0.202 ns | t8 |
| setup, slow, extracted, partition | 0 ns | -0.704 ns, **open** | s4 |
| hold, all corners and modes, partition | 0 ns | met (+0.041 ns) | s4 |
| equivalence, RTL comparison, structure, crossings, partition | clean | pass | s4 |
| electrical, clocks, sdc, routing, antennas, grid, IR drop, DRC, LVS, partition | sign-off limits | pass | s4 |
| skew in the partition tree | 0.35 ns | 0.374 ns, **open** | e2 |
| skew in the top tree, placed | 0.35 ns | 0.364 ns, **open** | t8 |
| hold buffers, partition | 8% of standard-cell area | 0.48% (275 cells named hold) | `checks/hold_area.py` on e2 |
| hold buffers, top | 8% of standard-cell area | 1.81% after the tree | t8 |
| no control output unknown after reset | none unknown | pass | `make check-reset-x` on the synthesized netlists of 3fd3d12 |
| top global route | no overflow | 951 cells over capacity, **open** | t8 |
| top detailed route | no violations | 2,390 after round 7, not converging, stopped, **open** | t8 |
| flat timing, flat insertion and skew, clock-arrival table, port budgets in four placements, scan shift | limits of the specification | not run: no routed top from sign-off | none |

A preview of flat timing with ideal clocks (`make checks-preview` on the
partition of e2 and the top of t8, estimated parasitics) read -0.615 ns of
setup and +0.084 ns of hold at slow. It signs off nothing.

## Status

The RTL of both levels is full size with `METRIC_UNITS` = 8, and the bench
passes all ten runs bit-exactly against the reference model.

**RTL freeze** is declared at commit eae72aa, the last RTL change. From
there on an RTL change needs a reason from a report, a review or a failing
test, recorded in its commit.

`make` builds both levels through placement. `make views-eq_branch` takes
the partition through the clock tree, routing, the ECO stage, GDS and its
views, and `make signoff` builds both levels to GDS and runs the sign-off
command and the own checks. CI (`make ci`) runs the model tests, the bench,
mutants and coverage at both levels, the partition through placement with
its floorplan and scan check, and `signoff --early` on both levels.

Open, as of the commit that carries this README:

- The partition has 55,906 logic cells against the 45,000 that the planned
  30,000 allow. Eight metric units are the fewest that keep the 8-cycle loop,
  so the planned size needs correcting (listed in `signoff/pending`).
- The partition misses setup by 0.704 ns at slow in sign-off (s4). The
  square of two 11-bit magnitudes and their sum in one cycle is the
  limiting path. Mapped alone, that logic takes 4.8 ns at slow, so about
  2 ns of the path are wires, fanout buffers and the scan flops.
- In t8 the top's band was 388 um high, fixed by the 2:1 outline and the
  partition's size, and only Metal3 and Metal5 run horizontally in it. Its
  global route kept 951 cells over capacity at the block's centre, where
  the adder's inputs from the west and east partitions cross
  (`runs/top_route.rst`), and the detailed router stalled at about 2,400
  violations in that column. The band was sized for the top's synthesized
  area at 52%, and repair and the tree grow that area by 43%. The
  floorplan now sizes the band for the grown area (496 um, with a partition
  of 2,174.88 x 846.72 um). Every stage from the partition's floorplan on
  must be rebuilt on it. Only the partition's placement (p6) has run on
  it, and the other figures in this table come from the previous
  floorplan.
- The top has no routed database, GDS, views or sign-off run yet, so the
  own checks that need a routed top (flat timing, clock tree, clock
  arrival, port budgets, scan shift, floorplan budget) have not run. They
  are listed in `signoff/pending`.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, which judges every level
  (`signoff run signoff/redonda_eq.toml`). Only SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts at `$FLOW_HOME` (synthesis), OpenROAD and OpenSTA
  (the flow's own stages), Yosys with `read_slang`, Verilator, Icarus
  Verilog and KLayout.
- The IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`.
- Python 3 with pytest, for the reference model's tests.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, bench and mutants through `signoff`, the partition placed with its floorplan and scan check, `signoff --early` on both levels |
| `make` | both levels from synthesis through placement, with the floorplan check |
| `make views-eq_branch` | the partition to GDS and its abstract and timing views |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the own checks (`make checks`) |
| `python3 tests/cases/generate.py` | regenerates the bench cases from the reference model |

`build/` holds every result and may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `redonda_pkg.sv` holds `METRIC_UNITS` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and its unit tests |
| `tests/cases/` | bench cases, generated by `tests/cases/generate.py` |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS synthesis settings and the flow's own Tcl stages |
| `signoff/` | sign-off configuration per level, the locked limits and the open items |
| `doc/` | the plan (specification), the interface note and the design review |
| `runs/` | the run table, run records and layout pictures |
