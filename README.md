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
`runs/runs.rst`. Nothing is signed off. The partition's sign-off run s3
fails setup alone (its DRC decks were still running when this was written),
and the top has not had one.

| target | limit | measured | run |
|---|---|---|---|
| 8PSK burst | 1,900 cycles | 1,798 | bench workload, RTL freeze |
| GMSK burst | 800 cycles | 650 | bench workload, RTL freeze |
| bench, gate simulation, mutants, coverage, partition | sign-off limits | pass | s3 |
| mutants and coverage, top | sign-off limits | pass | CI trial of 2d29966 |
| cells, partition | 45,000 logic cells (1.5 x 30,000) | 55,906, **open** | s3 |
| cells, top | 42,000 logic cells (1.5 x 28,000) | passes (39,989 in all) | size check, RTL of commit 38c9e7c |
| outline | 2:1 | 4,253.76 x 2,128.14 um (1.9988) | t6 |
| partition outline | 52% starting utilization | 2,111.52 x 870.03 um, 51.8% | p5 |
| channel between partitions | 30 um | 29.76 um | t6 |
| placed setup, slow, partition | about -0.36 ns | -0.569 ns, **open** (-0.248 ns in p4, before the last RTL change) | p5 |
| placed setup, slow, top | about -0.36 ns | -0.056 ns | t6 |
| setup, slow, extracted, partition | 0 ns | -0.704 ns, **open** | s3 |
| hold, all corners and modes, partition | 0 ns | met | s3 |
| equivalence, RTL comparison, structure, crossings, partition | clean | pass | s3 |
| electrical, clocks, sdc, routing, antennas, grid, IR drop, LVS, partition | sign-off limits | pass | s3 |
| skew in the partition tree | 0.35 ns | 0.374 ns, **open** | e2 |
| skew in the top tree, placed | 0.35 ns | 0.485 to 0.700 ns, **open** | c5, t6 tree |
| top routing, flat timing, flat insertion and skew, clock-arrival table, port budgets in four placements, scan shift | limits of the specification | not measured yet | none |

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
- The partition misses setup by 0.704 ns at slow in sign-off (s3). The
  square of two 11-bit magnitudes and their sum in one cycle is the
  limiting path.
- The top is placed (t6) and has a clock tree, but is not routed. Its tree
  misses the 0.35 ns skew budget (0.485 to 0.700 ns), hold repair after the
  tree costs up to 2.3 ns of setup, and its global route was still removing
  overflow when it was stopped.
- The own checks that need a routed top (flat timing, clock tree, clock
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
