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
`runs/runs.rst` and the last ones in `runs/eco_electrical.rst`. Nothing is
signed off. Both levels were built again from synthesis by `make` on a new
machine (runs e7 and t15), and the top's ECO stage ran again with its
electrical rounds repeated until no edit (t16). The partition's sign-off
run s12 is OPEN on its cell count and setup slack alone (DRC and LVS pass).
The top's sign-off run s14, which left out DRC, coverage and mutants, fails
on setup and on one scan path's hold at slow (2.3 ps); antennas, slew,
fanout and clock slew pass.

| target | limit | measured | run |
|---|---|---|---|
| 8PSK burst | 1,900 cycles | 1,798 | bench workload, s12, s14 |
| GMSK burst | 800 cycles | 650 | bench workload, s12, s14 |
| bench, gate simulation, mutants, coverage, partition | sign-off limits | pass | s12 |
| bench, gate simulation, mutants, coverage, top | sign-off limits | bench and gate simulation pass (s14); coverage and mutants pass (s11, CI) | s11, s14 |
| mutant survivors | a better test for each | 1 of 15 now caught, 13 unobservable at the ports, 1 open (`runs/mutants.rst`) | m1, m2 |
| cells, partition | 45,000 logic cells (1.5 x 30,000) | 55,906, **open** | s12 |
| cells, top | sign-off limit | pass | s14 |
| outline | 2:1 | 4,379.52 x 2,188.62 um (2.0010), routed | t16 |
| partition outline | 52% starting utilization | 2,174.88 x 846.72 um, 51.9% | e7, `make check-floorplan-budget` |
| channel between partitions | 30 um | 29.76 um | t16, `make check-floorplan-budget` |
| placed setup, slow, partition | about -0.36 ns | -0.466 ns, **open** | e7 (as e3 and e6) |
| placed setup, slow, top | about -0.36 ns | -0.143 ns | t15 (as t12) |
| setup, slow, extracted, partition | 0 ns | -0.748 ns (177 endpoints), **open** | s12 |
| hold, all corners and modes, partition | 0 ns | met (+0.041 ns) | s12 |
| setup, slow, extracted, top | 0 ns | -0.657 ns (279 endpoints), **open** | s14 |
| hold, all corners and modes, top | 0 ns | -0.0023 ns at slow on one scan path, both modes, **open**; fast met | s14 |
| fanout, top | 8 | pass | s14 |
| slew, top, slow | each pin's limit | pass | s14 |
| clock slew, top | 150 ps at typical | pass | s14 |
| antennas, top | the kit's ratios | pass (0 nets) | s14 |
| SRAM input slew, top | the pin's limit | pass | s14 |
| equivalence, structure, crossings, constraints, grid, IR drop, power, routing, both levels | clean | pass | s12, s14 |
| DRC and LVS, partition | clean | pass | s12 |
| LVS, top | clean | pass | s14 |
| DRC, top | clean | not run on t16 (left out of s14 for time), **open**; on t13, s11's DRC was cut off with 6 of its 9 decks ended clean | s14, s11 |
| global and detailed route, top | no overflow, no violations | 0 cells over capacity, 0 violations, 0 antenna nets | t16 |
| skew in the partition tree | 0.35 ns | 0.416 ns at slow, **open** | e7 final report |
| skew in the top tree | 0.35 ns | 0.516 ns on estimated wires after the tree; 0.693 ns at slow on extracted wires, **open** | t15, t16 |
| hold buffers | 8% of standard-cell area | partition 0.61%, top 0.02% named hold (1.90% of all cells added since the tree) | `make check-hold-area` on e7 and t16 |
| flat timing, both modes, slow and fast | 0 ns | setup -0.738 ns at slow in `func`; hold -0.002 ns at slow in both modes, **open**; fast passes | `make check-flat-timing` on s12 and s14 |
| flat clock tree, slow | insertion 5.1 ns, skew 0.70 ns | insertion 4.109 ns; skew 0.800 ns, **open** (partitions' port registers 0.40 to 0.43 ns after the top's; one soft-output SRAM 0.204 ns early against 0.2) | `make check-clock-tree` on s12 and s14 |
| flat clock tree, fast | insertion 5.1 ns, skew 0.70 ns | insertion 1.924 ns, skew 0.446 ns | `make check-clock-tree` on s12 and s14 |
| clock-arrival table | written at both corners | written | `make check-clock-arrival` on s12 and s14 |
| partition port budgets in four placements | budgets of the specification | fast passes; 12 figures over at slow, **open** | `make check-port-budgets` on s12 and s14 |
| scan shift through all 20 chains | every bit | pass (1,361 shift cycles, 5,867 bits) | `make check-scan-shift` on s12 and s14 |
| no control output unknown after reset | none unknown | pass | `make check-reset-x` on the synthesized netlists |

## Status

The RTL of both levels is full size with `METRIC_UNITS` = 8, and the bench
passes all its runs bit-exactly against the reference model.

**RTL freeze** is declared at commit eae72aa, the last RTL change. From
there on an RTL change needs a reason from a report, a review or a failing
test, recorded in its commit.

`make` builds both levels through placement. `make views-eq_branch` takes
the partition through the clock tree, routing, the ECO stage, the DRC ECO
stage, GDS and its views; `make views-redonda_eq` takes the top through the
same stages on the partition's views, without a DRC ECO stage. At the top,
the ECO stage repairs fanout, slew and clock slew after its route, by rules
read on the extracted wires, and routes the nets that they touch again
until a round makes no edit (`flow/redonda_eq/eco.tcl`). `make signoff`
builds both levels to GDS and runs the sign-off command and the own checks,
and `make pictures` writes the routed pictures in `runs/`. CI (`make ci`)
runs the model tests, the bench, mutants and coverage at both levels, the
partition through placement with its floorplan and scan check, and
`signoff --early` on both levels.

Both levels were built again from synthesis by `make` on the committed
files on a new machine: the partition (e7) equals e6, with 0 router
violations and 0 antenna nets, DRC and LVS clean in sign-off (s12); the top
(t15, then t16 from its ECO stage on) with 0 global-route cells over
capacity, 0 router violations and 0 antenna nets, GDS and views written.
The routed outline is 4,379.52 x 2,188.62 um.

Open, as of the commit that carries this README:

- The partition has 55,906 logic cells against the 45,000 that the planned
  30,000 allow. Eight metric units are the fewest that keep the 8-cycle loop,
  so the planned size needs correcting (listed in `signoff/pending`).
- The partition misses setup by 0.748 ns at slow in sign-off (s12, as s9). The
  worst path, in a metric unit's square, is 40 cells deep and has 0.30 ns
  of skew against it, since the metric units' gated branch of the tree
  arrives early. Its placed slack (-0.466 ns) misses the aim of about
  -0.36 ns; placing without sg13g2_buf_1 (probe pb-1) gave -0.575 ns.
- The top misses setup by 0.657 ns in sign-off (s14), on the ACS, with its
  tree spread over 0.693 ns at slow once extracted (budget 0.35 ns). The
  flat tree and port budgets follow from it (below). t13, whose separate
  DRC ECO stage routed every wire a second time, had read -0.580 ns.
- One scan path in the sequencer misses hold by 2.3 ps at slow in both
  modes (s14). The ECO stage repairs hold before its route, and its
  electrical rounds after the route read no hold.
- The top's DRC is unchecked: s14 left it out for lack of time, and s11's
  DRC on t13 was cut off by a restart of the machine after 6 of its 9 rule
  decks had ended with 0 items each. Its LVS passes (s14).
- The flat checks on s12 and s14: setup misses by 0.738 ns at slow and
  hold by 0.002 ns at slow on the sequencer's scan path, the flat tree
  spreads over 0.800 ns at slow with the partitions' port registers 0.40 to
  0.43 ns after the top's and one soft-output SRAM clocked 0.204 ns early
  (limit 0.2), and 12 port-budget figures are over at slow, mostly the
  partitions' `rx_ready` and `est_res_valid` outputs. All are listed in
  `signoff/pending`.
- Of the mutants that survived sign-off, one now fails a new test, 13 are
  judged unobservable at the ports (by reading the RTL, not by proof) and
  one, a table builder's early ready, is open (`runs/mutants.rst`). The
  `reset_trellis` run passes at gate level at both levels (s12, s14), and
  with it in the bench the partition's mutants left the same 7 survivors
  (s12). The top's mutants with it have run only in CI, whose survivors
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
