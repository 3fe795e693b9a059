# Redonda-EQ

Redonda-EQ is a four-branch GSM/EDGE uplink equalizer for a base-station
baseband chip. Four branch partitions (`eq_branch`), one per receive antenna,
buffer a timeslot of samples, estimate the channel under the GMSK and 8PSK
hypotheses and compute branch metrics. The top (`redonda_eq`) picks the
modulation of each burst from the four residual energies, runs a 16-state
GMSK or 8-state 8PSK trellis with per-survivor decision feedback on the summed
metrics, and streams soft values to the channel decoder. It is built in IHP
SG13G2 for 140 MHz and carries 12 SRAMs.

![routed block, cells by unit](runs/redonda_eq_routed.png)

The picture shows run t18 with the supply grid hidden: the four partitions,
the band's cell groups, the four top SRAMs and, at the west end, the
blockage that keeps the loop logic at the centreline. The top's clock tree
is in `runs/redonda_eq_clock.png`.

## Targets

Every figure names the run that made it; the runs are described in
`runs/runs.rst` and the last ones in `runs/clock_levels.rst`. Nothing is
signed off. Both levels were rebuilt by `make` on commit 089a4e3 and before:
the partition as e9 and the top as t18, after the RTL changes of commit
dc3c7a8 (decision copies in the metric units, prefix adds in the ACS) and the
clock work of commits 419db6c and 541c1b4. The partition's sign-off run s18
left out the bench, gate simulation, coverage and mutants, which CI runs; the
top's run s20 left out those and DRC, power, IR drop and the RTL match, for
time. The top's DRC passed on t17 (s19) and was not run on t18.

| target | limit | measured | run |
|---|---|---|---|
| 8PSK burst | 1,900 cycles | 1,798 | bench workload, CI trial on 561f68d |
| GMSK burst | 800 cycles | 650 | bench workload, CI trial on 561f68d |
| bench, mutants, coverage, both levels | sign-off limits | pass | CI trial on 561f68d (27 min on 3 cores) |
| gate simulation | sign-off limits | not run on e9 or t18; passed on e8 and t17 (s16, s17) | s16, s17 |
| mutant survivors | a better test or a proof for each | 1 killed by a new test, 4 proved equal at the ports, 9 open (`runs/mutants.rst`) | m3 to m5 |
| cells, partition | 120,000 | 58,610 | s18 |
| cells, top | 70,000 | pass | s20 |
| outline, partition | 1,860,000 um2 | 2,183.04 x 850.50 um, 1,856,676 um2 | s18 |
| outline, block | 9,660,000 um2, 2:1 | 4,395.84 x 2,196.18 um, 9,654,056 um2 | s20 |
| channel between partitions | 30 um | 29.76 um | `make check-floorplan-budget` on t18 |
| setup, slow, extracted, partition | 0 ns | -0.184 ns (57 endpoints), **open** | s18 |
| hold, all corners and modes, partition | 0 ns | met (+0.029 ns) | s18 |
| setup, slow, extracted, top | 0 ns | -0.178 ns (65 endpoints), **open** | s20 |
| hold, all corners and modes, top | 0 ns | met (+0.023 ns) | s20 |
| clock slew, partition | 150 ps at typical | 174.69 ps on 3 pins, **open** | s18 |
| slew, top | kit and SRAM limits | 0.693 ns on one survivor SRAM address pin against 0.595, **open** | s20 |
| equivalence, structure, crossings, constraints, grid, routing, antennas, both levels | clean | pass | s18, s20 |
| DRC and LVS, partition | clean | pass | s18 |
| LVS, top | clean | pass | s20 |
| DRC, top | clean | pass on t17 (15,567 s, partitions as black boxes); not run on t18, **open** | s19 |
| route, top | no overflow, no violations | 0 cells over capacity, 0 violations, 0 antenna nets | t18 |
| skew in the partition tree | 0.35 ns | 0.454 ns at slow, **open** | e9 final report |
| skew in the top tree | 0.35 ns | 1.022 ns at slow with 4 outlying registers, 0.55 ns without, **open** | t18 final report |
| hold buffers | 8% of standard-cell area | partition 1.50%, top 1.75% (all buffers added since the tree) | `make check-hold-area` on e9 and t18 |
| flat timing, slow and fast, both modes | 0 ns | setup -0.178 ns at slow in `func`, **open**; hold met (+0.018 ns at fast) | `make checks` on s18 and s20 |
| flat clock tree, slow | insertion 5.1 ns, skew 0.70 ns | insertion 4.596 ns; skew 1.022 ns, **open**; levels 0.078 ns apart on the means | `make checks` on s18 and s20 |
| flat clock tree, fast | insertion 5.1 ns, skew 0.70 ns | insertion 2.086 ns, skew 0.479 ns | `make checks` on s18 and s20 |
| clock-arrival table | written at both corners | written | `make checks` on s18 and s20 |
| partition port budgets in four placements | budgets of the specification | 667 figures over at slow and 703 at fast, mostly `bm_data` on the hold side, **open** | `make checks` on s18 and s20 |
| block timing model against flat timing | 2% or 20 ps | insertion within 1 ps at slow and fast; fails on the `rst_n` arc and by 47 ps on `scan_in[5]` setup at slow, **open** (`runs/timing_model.rst`) | `make checks` on s20 |
| scan shift through all 20 chains | every bit | pass | `make checks` on s18 and s20 |
| no control output unknown after reset | none unknown | pass | `make checks` on e9 and t18 |

## Status

The RTL of both levels is full size with `METRIC_UNITS` = 8, and the bench
passes all its runs bit-exactly against the reference model.

**RTL freeze** is declared at commit eae72aa. Since then the RTL changed in
commits c44c296 (the metric unit's sums as full-adder rows and prefix sums)
and dc3c7a8 (a decision copy for each half of each metric lane's select, and
the ACS add written as a prefix sum), each with its report reason and the
arithmetic shown unchanged in its commit. The outline is a limit since
freeze and the floorplan keeps e8's partition outline.

`make` builds both levels through placement. `make views-eq_branch` takes
the partition through the clock tree, routing, the ECO stage, the DRC ECO
stage, GDS and its views; `make views-redonda_eq` takes the top through the
same stages on the partition's views. At the top, the ECO stage measures the
level gap and the SRAM clock offsets on its routed, extracted wires and adds
clock stages, sizes cells for setup on those wires, and repairs fanout, slew,
clock slew and hold (`flow/redonda_eq/eco.tcl`). `make signoff` builds both
levels to GDS and runs the sign-off command and the own checks, `make
handoff` gathers the hand-off set into `build/handoff` (listed in
`doc/integration.rst`), `make formal` runs the mutant proofs and `make
pictures` writes the pictures in `runs/`. CI (`make ci`) runs the model
tests, the bench, mutants and coverage at both levels, the partition through
placement with its floorplan and scan check, and `signoff --early` on both
levels.

Open, as of the commit that carries this README, each with its row in
`signoff/pending`:

- Setup misses by 0.184 ns in the partition (s18), now in the metric
  generator's feedback-table sum, and by 0.178 ns at the top (s20), on the
  ACS add. Both sums map to carry chains: at the top the written-out prefix
  sum did not survive synthesis's area mapping.
- The partition's tree spreads over 0.454 ns once extracted, and three
  clock pins of its new decision copies slew 174.69 ps at typical. The top's
  tree holds four outlying registers (reset synchronizer early, two behind
  the ECO's clock repeaters late), so the flat skew is 1.022 ns at slow.
- The partitions' `bm_data` outputs miss the hold-side port budget now that
  the levels are aligned, while flat hold passes.
- One survivor SRAM address pin slews 0.693 ns at slow against 0.595 (s20).
- The block's timing model misses flat timing on the `rst_n` arc.
- The top's DRC was not run on t18, and neither level's gate simulation ran
  on the current layouts.
- Nine mutant survivors have neither a test nor a proof
  (`runs/mutants.rst`).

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
| `make handoff` | the hand-off set of both levels in `build/handoff` |
| `make formal` | the mutant proofs (SBY) |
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
