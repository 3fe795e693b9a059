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
`runs/runs.rst` and the last ones in `runs/rebuild.rst`. Nothing is signed
off. Both levels were rebuilt from synthesis by `make` (runs e6 and t12).
The partition's sign-off run s9 is OPEN on its cell count and setup slack
alone (DRC and LVS pass). The top's sign-off run s10 fails on setup, two
fanout pins, the scan enable's slew and 12 clock pins' slew at typical;
hold passes at every corner.

| target | limit | measured | run |
|---|---|---|---|
| 8PSK burst | 1,900 cycles | 1,798 | bench workload, s9, s10 |
| GMSK burst | 800 cycles | 650 | bench workload, s9, s10 |
| bench, gate simulation, mutants, coverage, partition | sign-off limits | pass | s9 |
| bench, gate simulation, mutants, coverage, top | sign-off limits | pass | s10 |
| cells, partition | 45,000 logic cells (1.5 x 30,000) | 55,906, **open** | s9 |
| cells, top | sign-off limit | pass | s10 |
| outline | 2:1 | 4,379.52 x 2,188.62 um (2.0010), routed | t12 |
| partition outline | 52% starting utilization | 2,174.88 x 846.72 um, 51.9% | e6, `make check-floorplan-budget` |
| channel between partitions | 30 um | 29.76 um | t12, `make check-floorplan-budget` |
| placed setup, slow, partition | about -0.36 ns | -0.466 ns, **open** | e6 (as e3) |
| placed setup, slow, top | about -0.36 ns | -0.143 ns | t12 |
| setup, slow, extracted, partition | 0 ns | -0.748 ns (177 endpoints), **open** | s9 |
| hold, all corners and modes, partition | 0 ns | met (+0.041 ns) | s9 |
| setup, slow, extracted, top | 0 ns | -0.657 ns (266 endpoints), **open** | s10 |
| hold, all corners and modes, top | 0 ns | met | s10 |
| fanout, top | 8 | 9 on two pins (`clock_twin_0`, `wire38261`), **open** | s10 |
| slew, top, slow | each pin's limit | 9 scan enable pins, worst 2.61 ns against 2.507, **open** | s10 |
| clock slew, top | 150 ps at typical | 319 ps, 12 of 4,929 pins over, **open** | s10 |
| SRAM input slew, top | the pin's limit | pass | s10 |
| equivalence, structure, crossings, constraints, grid, IR drop, power, routing, both levels | clean | pass | s9, s10 |
| DRC and LVS, partition | clean | pass | s9 |
| LVS, top | clean | pass | s10 |
| DRC, top | clean | not finished at this README (started in s10), **open**; s7 found M2.b and NW.b1 where the SRAM pairs abutted, which now stand 7.56 um apart | s10 |
| global and detailed route, top | no overflow, no violations | 0 cells over capacity, 0 violations, 0 antenna nets | t12 |
| skew in the partition tree | 0.35 ns | 0.416 ns at slow, **open** | e6 final report |
| skew in the top tree | 0.35 ns | 0.516 ns on estimated wires after the tree; 0.682 ns at slow on extracted wires, **open** | t12 |
| hold buffers | 8% of standard-cell area | partition 0.61%, top 0.02% named hold (1.87% of all cells added since the tree) | `make check-hold-area` on e6 and t12 |
| flat timing, both modes, slow and fast | 0 ns | setup -0.738 ns at slow in `func`, **open**; hold +0.023 ns at slow and +0.002 ns at fast; `scan_shift` passes | `make check-flat-timing` on s9 and s10 |
| flat clock tree, slow | insertion 5.1 ns, skew 0.70 ns | insertion 4.108 ns; skew 0.900 ns, **open** (partitions' port registers 0.35 to 0.38 ns after the top's) | `make check-clock-tree` on s9 and s10 |
| flat clock tree, fast | insertion 5.1 ns, skew 0.70 ns | insertion 1.820 ns, skew 0.339 ns | `make check-clock-tree` on s9 and s10 |
| clock-arrival table | written at both corners | written | `make check-clock-arrival` on s9 and s10 |
| partition port budgets in four placements | budgets of the specification | fast passes; 9 figures over at slow, **open** | `make check-port-budgets` on s9 and s10 |
| scan shift through all 20 chains | every bit | pass (1,361 shift cycles) | `make check-scan-shift` on s9 and s10 |
| no control output unknown after reset | none unknown | pass | `make check-reset-x` on the synthesized netlists |

## Status

The RTL of both levels is full size with `METRIC_UNITS` = 8, and the bench
passes all its runs bit-exactly against the reference model.

**RTL freeze** is declared at commit eae72aa, the last RTL change. From
there on an RTL change needs a reason from a report, a review or a failing
test, recorded in its commit.

`make` builds both levels through placement. `make views-eq_branch` takes
the partition through the clock tree, routing, the ECO stage, the DRC ECO
stage, GDS and its views; `make views-redonda_eq` does the same for the top
on the partition's views. `make signoff` builds both levels to GDS and runs
the sign-off command and the own checks, and `make pictures` writes the
routed pictures in `runs/`. CI (`make ci`) runs the model tests, the bench,
mutants and coverage at both levels, the partition through placement with
its floorplan and scan check, and `signoff --early` on both levels.

Both levels were built again from synthesis by `make` on the committed
files: the partition (e6) equals e5 from the route on, with 0 router
violations and 0 antenna nets, DRC and LVS clean in sign-off; the top (t12)
with 0 global-route cells over capacity, 0 router violations and 0 antenna
nets, GDS and views written. The routed outline is 4,379.52 x 2,188.62 um.

Open, as of the commit that carries this README:

- The partition has 55,906 logic cells against the 45,000 that the planned
  30,000 allow. Eight metric units are the fewest that keep the 8-cycle loop,
  so the planned size needs correcting (listed in `signoff/pending`).
- The partition misses setup by 0.748 ns at slow in sign-off (s9). The
  worst path, in a metric unit's square, is 40 cells deep and has 0.30 ns
  of skew against it, since the metric units' gated branch of the tree
  arrives early. Its placed slack (-0.466 ns) misses the aim of about
  -0.36 ns; placing without sg13g2_buf_1 (probe pb-1) gave -0.575 ns.
- The top misses setup by 0.657 ns in sign-off (s10), on the ACS, with its
  tree spread over 0.682 ns at slow once extracted (budget 0.35 ns). The
  flat tree and port budgets follow from it (below).
- At the top, the ECO stage's fanout split and one wire buffer leave two
  pins driving 9 loads against 8, the scan enable slews 2.61 ns against
  2.507 ns at the ends of its repeater string, and 12 clock pins slew up to
  319 ps at typical against 150 ps.
- The top's DRC had not finished when this README was written, so the top
  is unchecked for DRC on t12. Its LVS passes (s10).
- The flat checks on s9 and s10: setup misses by 0.738 ns at slow, the
  flat tree spreads over 0.900 ns at slow with the partitions' port
  registers 0.35 to 0.38 ns after the top's, one soft-output SRAM is clocked
  0.204 ns early against 0.2, and 9 port-budget figures are over at slow,
  mostly the partitions' `rx_ready` and `est_res_valid` outputs. Flat hold
  passes at both corners. All are listed in `signoff/pending`.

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
