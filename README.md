# Redonda-EQ

Redonda-EQ is a four-branch GSM/EDGE uplink equalizer for a base-station
baseband chip. Four branch partitions (`eq_branch`), one per receive antenna,
buffer a timeslot of samples, estimate the channel under the GMSK and 8PSK
hypotheses and compute branch metrics. The top (`redonda_eq`) picks the
modulation of each burst from the four residual energies, runs a 16-state
GMSK or 8-state 8PSK trellis with per-survivor decision feedback on the summed
metrics, and streams soft values to the channel decoder. It is built in IHP
SG13G2 for 140 MHz and carries 12 SRAMs.

![routed block](runs/redonda_eq_routed.png)

## Targets

Every figure names the run that made it; the runs are described in
`runs/runs.rst` and the last ones in `runs/metric_unit_adders.rst`.
Nothing is signed off. The metric unit's sums were rebuilt from full-adder
rows and prefix sums (commit c44c296, after RTL freeze, for the placed and
final setup reports), and both levels were built again by `make`: the
partition as e8 and the top as t17. The partition's sign-off run s16 is
OPEN on its cell count and setup slack alone (DRC and LVS pass). The top's
sign-off run s17, which left out DRC, coverage and mutants, fails on setup
alone; its DRC ran clean on the previous layout, t16 (s15).

| target | limit | measured | run |
|---|---|---|---|
| 8PSK burst | 1,900 cycles | 1,798 | bench workload, s16, s17 |
| GMSK burst | 800 cycles | 650 | bench workload, s16, s17 |
| bench, gate simulation, mutants, coverage, partition | sign-off limits | pass | s16 |
| bench, gate simulation, mutants, coverage, top | sign-off limits | bench and gate simulation pass (s17); coverage and mutants pass (CI trial on a679463) | s17, CI |
| mutant survivors | a better test for each | 1 of 15 now caught, 13 unobservable at the ports, 1 open (`runs/mutants.rst`); the partition's 7 survivors unchanged in s16 | m1, m2, s16 |
| cells, partition | 45,000 logic cells (1.5 x 30,000) | 57,339, **open** | s16 |
| cells, top | sign-off limit | pass | s17 |
| outline | 2:1 | 4,395.84 x 2,196.18 um (2.0016), routed | t17 |
| partition outline | 52% starting utilization | 2,183.04 x 850.50 um, 51.9% of the core | e8 |
| channel between partitions | 30 um | 29.76 um | t17, `make check-floorplan-budget` |
| placed setup, slow, partition | about -0.36 ns | -0.044 ns | e8 (pe1 the same) |
| placed setup, slow, top | about -0.36 ns | -0.191 ns | t17 |
| setup, slow, extracted, partition | 0 ns | -0.219 ns (107 endpoints), **open** | s16 |
| hold, all corners and modes, partition | 0 ns | met (+0.047 ns) | s16 |
| setup, slow, extracted, top | 0 ns | -0.499 ns (208 endpoints), **open** | s17 |
| hold, all corners and modes, top | 0 ns | met | s17 |
| fanout, slew, clock slew, antennas, SRAM input slew, top | limits of the kit and the specification | pass | s17 |
| equivalence, structure, crossings, constraints, grid, IR drop, power, routing, both levels | clean | pass | s16, s17 |
| DRC and LVS, partition | clean | pass | s16 |
| LVS, top | clean | pass | s17 |
| DRC, top | clean | pass on t16 (862 rules, partitions as black boxes); not run on t17, **open** | s15 |
| global and detailed route, top | no overflow, no violations | 0 cells over capacity, 0 violations, 0 antenna nets | t17 |
| skew in the partition tree | 0.35 ns | 0.385 ns at slow, **open** | e8 final report |
| skew in the top tree | 0.35 ns | 0.440 ns on estimated wires after the tree; 0.655 ns at slow on extracted wires, **open** | t17 |
| hold buffers | 8% of standard-cell area | partition 1.48%, top 1.64% (all buffers added since the tree) | `make check-hold-area` on e8 and t17 |
| flat timing, both modes, slow and fast | 0 ns | setup -0.499 ns at slow in `func`; hold -0.012 ns at slow in both modes and under 0.001 ns at fast, on the output `soft_data[12]`, **open** | `make check-flat-timing` on s16 and s17 |
| flat clock tree, slow | insertion 5.1 ns, skew 0.70 ns | insertion 4.129 ns; skew 0.819 ns, **open** (partitions' port registers 0.47 to 0.50 ns after the top's; the survivor SRAMs 0.214 and 0.230 ns early against 0.2) | `make check-clock-tree` on s16 and s17 |
| flat clock tree, fast | insertion 5.1 ns, skew 0.70 ns | insertion 1.873 ns, skew 0.379 ns | `make check-clock-tree` on s16 and s17 |
| clock-arrival table | written at both corners | written | `make check-clock-arrival` on s16 and s17 |
| partition port budgets in four placements | budgets of the specification | fast passes; 10 figures over at slow, **open** | `make check-port-budgets` on s16 and s17 |
| scan shift through all 20 chains | every bit | pass (1,361 shift cycles, 5,867 bits) | `make check-scan-shift` on s16 and s17 |
| no control output unknown after reset | none unknown | pass (4,465 cycles, 25 control outputs, 0 unknown) | `make check-reset-x` on the synthesized netlists of e8 and t17 |

## Status

The RTL of both levels is full size with `METRIC_UNITS` = 8, and the bench
passes all its runs bit-exactly against the reference model.

**RTL freeze** is declared at commit eae72aa. The one RTL change since,
commit c44c296, rebuilt the metric unit's sums from full-adder rows and
prefix sums with the arithmetic unchanged; its reason, from the placed and
final reports of e7, is recorded in the commit. From there on an RTL change
needs a reason from a report, a review or a failing test, recorded in its
commit.

`make` builds both levels through placement. `make views-eq_branch` takes
the partition through the clock tree, routing, the ECO stage, the DRC ECO
stage, GDS and its views; `make views-redonda_eq` takes the top through the
same stages on the partition's views, without a DRC ECO stage. At the top,
the ECO stage repairs fanout, slew, clock slew and hold after its route, by
rules read on the extracted wires, and routes the nets that they touch again
until a round makes no edit (`flow/redonda_eq/eco.tcl`). `make signoff`
builds both levels to GDS and runs the sign-off command and the own checks,
and `make pictures` writes the routed pictures in `runs/`. CI (`make ci`)
runs the model tests, the bench, mutants and coverage at both levels, the
partition through placement with its floorplan and scan check, and
`signoff --early` on both levels.

Both levels were built again by `make` on the committed files after the
metric unit's change: the partition (e8) with 0 router violations and 0
antenna nets, DRC and LVS clean in sign-off (s16); the top (t17) with 0
global-route cells over capacity, 0 router violations and 0 antenna nets,
GDS and views written. The routed outline is 4,395.84 x 2,196.18 um.

Open, as of the commit that carries this README:

- The partition has 57,339 logic cells against the 45,000 that the planned
  30,000 allow. Eight metric units are the fewest that keep the 8-cycle loop,
  so the planned size needs correcting (listed in `signoff/pending`).
- The partition misses setup by 0.219 ns at slow in sign-off (s16), from a
  metric unit's decision register through the feedback select and the
  full-adder row, with 0.26 ns of skew against it: the metric units' gated
  branch of the tree arrives early.
- The top misses setup by 0.499 ns in sign-off (s17), on the ACS, with its
  tree spread over 0.655 ns at slow once extracted (budget 0.35 ns). The
  flat tree and port budgets follow from it (below).
- The top's DRC passed on t16 (s15, 3.1 hours) and was not run on t17.
- The flat checks on s16 and s17: setup misses by 0.499 ns at slow and hold
  by 0.012 ns at slow on the output `soft_data[12]`, the flat tree spreads
  over 0.819 ns at slow with the partitions' port registers 0.47 to 0.50 ns
  after the top's and the survivor SRAMs clocked 0.214 and 0.230 ns early
  (limit 0.2), and 10 port-budget figures are over at slow, mostly the
  partitions' `rx_ready` and `est_res_valid` outputs. All are listed in
  `signoff/pending`. The scan shift through all 20 chains and the
  four-state reset simulation pass.
- Of the mutants that survived sign-off, one now fails a new test, 13 are
  judged unobservable at the ports (by reading the RTL, not by proof) and
  one, a table builder's early ready, is open (`runs/mutants.rst`). The
  top's mutants with `reset_trellis` have run only in CI, whose survivors
  were not read.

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
