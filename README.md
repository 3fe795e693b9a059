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
`runs/runs.rst` and the last ones in `runs/top_grown_band.rst`. Nothing is
signed off. The partition's sign-off run s6 is OPEN on its cell count and
setup slack alone (DRC and LVS pass). The top's sign-off run s7 fails on
setup, hold, clock slew, one SRAM input slew and, in the decks finished so
far, DRC where the SRAM pairs abut; its LVS passes.

| target | limit | measured | run |
|---|---|---|---|
| 8PSK burst | 1,900 cycles | 1,798 | bench workload, s6, s7 |
| GMSK burst | 800 cycles | 650 | bench workload, s6, s7 |
| bench, gate simulation, mutants, coverage, partition | sign-off limits | pass | s6 |
| bench, gate simulation, mutants, coverage, top | sign-off limits | pass | s7 |
| cells, partition | 45,000 logic cells (1.5 x 30,000) | 55,906, **open** | s6 |
| cells, top | sign-off limit | pass | s7 |
| outline | 2:1 | 4,379.52 x 2,188.62 um (2.0010), routed | t10 |
| partition outline | 52% starting utilization | 2,174.88 x 846.72 um, 51.9% | e4, `make check-floorplan-budget` |
| channel between partitions | 30 um | 29.76 um | t10, `make check-floorplan-budget` |
| placed setup, slow, partition | about -0.36 ns | -0.466 ns, **open** | e3 (as p6) |
| placed setup, slow, top | about -0.36 ns | -0.089 ns | t9, t10 |
| setup, slow, extracted, partition | 0 ns | -0.766 ns, **open** | s6 |
| hold, all corners and modes, partition | 0 ns | met (+0.046 ns) | s6 |
| setup, slow, extracted, top | 0 ns | -0.727 ns (864 endpoints), **open** | s7 |
| hold, fast, extracted, top | 0 ns | -0.023 ns (4 endpoints), **open** | s7 |
| clock slew, top | 150 ps at typical | 240 ps on 43 of 4,929 pins, **open** | s7 |
| SRAM input slew, top | the pin's limit | A_MEN of one survivor SRAM 0.613 ns against 0.595, **open** | s7 |
| equivalence, structure, crossings, constraints, grid, IR drop, power, routing, both levels | clean | pass | s6, s7 |
| DRC and LVS, partition | clean | pass | s6 |
| LVS, top | clean | pass | s7 |
| DRC, top | clean | not finished at this README; finished decks report 1,296 M2.b and 260 NW.b1 where the SRAM pairs abut, **open** | s7 |
| global and detailed route, top | no overflow, no violations | 0 cells over capacity, 0 violations, 0 antenna nets | t10 |
| skew in the partition tree | 0.35 ns | 0.393 ns, **open** | e4 |
| skew in the top tree | 0.35 ns | 0.309 ns on estimated wires after hold repair; 0.835 ns at slow on extracted wires, **open** | t10 |
| hold buffers | 8% of standard-cell area | partition 0.61%, top 0.03% named hold (2.66% of all cells added since the tree) | `make check-hold-area` on e4 and t10 |
| flat timing, both modes, slow and fast | 0 ns | setup -0.757 ns at slow; hold -0.125 ns at slow and -0.076 ns at fast, **open** | `make check-flat-timing` on s6 and s7 |
| flat clock tree, slow | insertion 5.1 ns, skew 0.70 ns | 4.322 ns; skew 1.253 ns, **open** (partitions' registers 0.6 ns after the top's) | `make check-clock-tree` on s6 and s7 |
| flat clock tree, fast | insertion 5.1 ns, skew 0.70 ns | 1.903 ns, 0.476 ns | `make check-clock-tree` on s6 and s7 |
| clock-arrival table | written at both corners | written | `make check-clock-arrival` on s6 and s7 |
| partition port budgets in four placements | budgets of the specification | fast passes; 37 figures over at slow, **open** | `make check-port-budgets` on s6 and s7 |
| scan shift through all 20 chains | every bit | pass (1,361 shift cycles) | `make check-scan-shift` on s6 and s7 |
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

Both levels are routed on the band sized for the top's growth: the
partition (e4) with 0 router violations and 0 antenna nets, DRC and LVS
clean in sign-off; the top (t10) with 0 global-route cells over capacity,
0 router violations and 0 antenna nets, GDS and views written.

Open, as of the commit that carries this README:

- The partition has 55,906 logic cells against the 45,000 that the planned
  30,000 allow. Eight metric units are the fewest that keep the 8-cycle loop,
  so the planned size needs correcting (listed in `signoff/pending`).
- The partition misses setup by 0.766 ns at slow in sign-off (s6). The
  limiting paths run from `decision_q` through strings of sg13g2_buf_1
  fanout buffers, about 0.6 ns each, into the square of two 11-bit
  magnitudes. Its placed slack (-0.466 ns) misses the aim of about
  -0.36 ns.
- The top misses setup by 0.727 ns and hold by 0.023 ns in sign-off (s7).
  Its tree balanced to 0.309 ns on estimated wires spreads over 0.835 ns
  at slow once extracted, since the leaf delay chains are cells and the
  trunk is wire; the worst setup path in the ACS has 0.41 ns of it. 43 clock
  pins slew over 150 ps at the typical corner, behind the chains of
  sg13g2_buf_2, and one survivor SRAM's A_MEN slews 0.613 ns against
  0.595 ns.
- The top's LVS passes (s7). Its DRC had not finished at this README, but
  the decks that had finished report 1,296 M2.b and 260 NW.b1 violations
  along the band's centreline, where each pair of survivor and soft-output
  SRAMs stands back to back with no gap: Metal2 shapes of the two SRAMs lie
  0.05 um apart and their N-wells 1.66 um apart. The top's floorplan needs
  a gap between the SRAMs of each pair.
- Flat timing misses setup (-0.757 ns) and hold (-0.125 ns at slow,
  -0.076 ns at fast), the flat tree spreads over 1.253 ns at slow, and 37
  port-budget figures are over at slow. All share the top tree's cause
  above. They are listed in `signoff/pending` with their figures.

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
