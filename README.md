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
`runs/runs.rst` and the last ones in `runs/rebuild.rst` and
`runs/top_electrical_eco.rst`. Nothing is signed off. Both levels were
rebuilt from synthesis by `make` (runs e6 and t12), and the top was then
finished through its DRC ECO stage with the electrical repairs (t13). The
partition's sign-off run s9 is OPEN on its cell count and setup slack alone
(DRC and LVS pass). The top's sign-off run s11 fails on setup, 4 slew pins
at slow and 9 antenna nets; fanout, the scan enable's slew and clock slew
now pass, and hold passes at every corner.

| target | limit | measured | run |
|---|---|---|---|
| 8PSK burst | 1,900 cycles | 1,798 | bench workload, s9, s10 |
| GMSK burst | 800 cycles | 650 | bench workload, s9, s10 |
| bench, gate simulation, mutants, coverage, partition | sign-off limits | pass | s9 |
| bench, gate simulation, mutants, coverage, top | sign-off limits | pass | s11 |
| mutant survivors | a better test for each | 1 of 15 now caught, 13 unobservable at the ports, 1 open (`runs/mutants.rst`) | m1, m2 |
| cells, partition | 45,000 logic cells (1.5 x 30,000) | 55,906, **open** | s9 |
| cells, top | sign-off limit | pass | s11 |
| outline | 2:1 | 4,379.52 x 2,188.62 um (2.0010), routed | t12 |
| partition outline | 52% starting utilization | 2,174.88 x 846.72 um, 51.9% | e6, `make check-floorplan-budget` |
| channel between partitions | 30 um | 29.76 um | t12, `make check-floorplan-budget` |
| placed setup, slow, partition | about -0.36 ns | -0.466 ns, **open** | e6 (as e3) |
| placed setup, slow, top | about -0.36 ns | -0.143 ns | t12 |
| setup, slow, extracted, partition | 0 ns | -0.748 ns (177 endpoints), **open** | s9 |
| hold, all corners and modes, partition | 0 ns | met (+0.041 ns) | s9 |
| setup, slow, extracted, top | 0 ns | -0.580 ns (331 endpoints), **open** | s11 |
| hold, all corners and modes, top | 0 ns | met | s11 |
| fanout, top | 8 | pass | s11 |
| slew, top, slow | each pin's limit | 4 pins at two weak drivers, worst 3.17 ns against 2.507, **open**; the scan enable passes | s11 |
| clock slew, top | 150 ps at typical | pass | s11 |
| antennas, top | the kit's ratios | 9 nets over, worst 315 against 200, **open** | s11 |
| SRAM input slew, top | the pin's limit | pass | s11 |
| equivalence, structure, crossings, constraints, grid, IR drop, power, routing, both levels | clean | pass | s9, s11 |
| DRC and LVS, partition | clean | pass | s9 |
| LVS, top | clean | pass | s11 |
| DRC, top | clean | unchecked on t13: the run was cut off with 6 of its 9 rule decks ended, each with 0 items, **open** | s11 |
| global and detailed route, top | no overflow, no violations | 0 cells over capacity, 0 violations; 9 antenna nets, **open** | t13 |
| skew in the partition tree | 0.35 ns | 0.416 ns at slow, **open** | e6 final report |
| skew in the top tree | 0.35 ns | 0.516 ns on estimated wires after the tree; 0.659 ns at slow on extracted wires, **open** | t12, t13 |
| hold buffers | 8% of standard-cell area | partition 0.61%, top 0.02% named hold (1.90% of all cells added since the tree) | `make check-hold-area` on e6 and t13 |
| flat timing, both modes, slow and fast | 0 ns | setup -0.738 ns at slow in `func`; hold -0.006 ns at slow and -0.009 ns at fast on the `soft_data` ports, **open**; `scan_shift` passes | `make check-flat-timing` on s9 and s11 |
| flat clock tree, slow | insertion 5.1 ns, skew 0.70 ns | insertion 4.106 ns; skew 0.872 ns, **open** (partitions' port registers 0.45 to 0.47 ns after the top's) | `make check-clock-tree` on s9 and s11 |
| flat clock tree, fast | insertion 5.1 ns, skew 0.70 ns | insertion 1.839 ns, skew 0.356 ns | `make check-clock-tree` on s9 and s11 |
| clock-arrival table | written at both corners | written | `make check-clock-arrival` on s9 and s11 |
| partition port budgets in four placements | budgets of the specification | fast passes; 11 figures over at slow, **open** | `make check-port-budgets` on s9 and s11 |
| scan shift through all 20 chains | every bit | pass (1,361 shift cycles) | `make check-scan-shift` on s9 and s11 |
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
on the partition's views. At the top, the DRC ECO stage repairs fanout,
slew and clock slew by rules read on the extracted wires and routes every
signal wire again (`flow/redonda_eq/drc_eco.tcl`). `make signoff` builds both levels to GDS and runs
the sign-off command and the own checks, and `make pictures` writes the
routed pictures in `runs/`. CI (`make ci`) runs the model tests, the bench,
mutants and coverage at both levels, the partition through placement with
its floorplan and scan check, and `signoff --early` on both levels.

Both levels were built again from synthesis by `make` on the committed
files: the partition (e6) equals e5 from the route on, with 0 router
violations and 0 antenna nets, DRC and LVS clean in sign-off; the top (t12)
with 0 global-route cells over capacity, 0 router violations and 0 antenna
nets, GDS and views written. The top's DRC ECO stage then made 12 cells
and one resize (t13), routed with 0 cells over capacity and 0 router
violations. The routed outline is 4,379.52 x 2,188.62 um.

Open, as of the commit that carries this README:

- The partition has 55,906 logic cells against the 45,000 that the planned
  30,000 allow. Eight metric units are the fewest that keep the 8-cycle loop,
  so the planned size needs correcting (listed in `signoff/pending`).
- The partition misses setup by 0.748 ns at slow in sign-off (s9). The
  worst path, in a metric unit's square, is 40 cells deep and has 0.30 ns
  of skew against it, since the metric units' gated branch of the tree
  arrives early. Its placed slack (-0.466 ns) misses the aim of about
  -0.36 ns; placing without sg13g2_buf_1 (probe pb-1) gave -0.575 ns.
- The top misses setup by 0.580 ns in sign-off (s11), on the ACS, with its
  tree spread over 0.659 ns at slow once extracted (budget 0.35 ns). The
  flat tree and port budgets follow from it (below).
- The top's DRC ECO stage routes every signal wire again but repairs no
  antenna, so 9 nets break the antenna ratio (s11). The same reroute
  lengthened two weak drivers' wires, whose 4 pins slew up to 3.17 ns
  against 2.507 ns. A version of the stage that repairs both after its
  route stopped in diode placement (DPL-0036, fill already placed) and was
  not adopted (`runs/top_electrical_eco.rst`).
- The top's DRC is unchecked on t13. Run s11's DRC was cut off by a restart
  of the machine after 6 of its 9 rule decks (front, back, wells and three
  of the extra decks) had ended with 0 items each. Its LVS passes (s11).
- The flat checks on s9 and s11: setup misses by 0.738 ns at slow, hold by
  0.009 ns at fast on the `soft_data` ports, the flat tree spreads over
  0.872 ns at slow with the partitions' port registers 0.45 to 0.47 ns after
  the top's, and 11 port-budget figures are over at slow, mostly the
  partitions' `rx_ready` and `est_res_valid` outputs. All are listed in
  `signoff/pending`.
- Of the mutants that survived sign-off, one now fails a new test, 13 are
  judged unobservable at the ports (by reading the RTL, not by proof) and
  one, a table builder's early ready, is open (`runs/mutants.rst`). The new
  `reset_trellis` run has not run against the mutants or at gate level.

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
