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
`runs/runs.rst` and the last ones in `runs/routed_eco.rst` and
`runs/stream_slices.rst`. **The partition `eq_branch` is signed off**: the
recorded sign-off run s27 on commit 089eed7 gave SIGNOFF PASS on e12, the
partition built from synthesis on commit c90c700, whose ECO stage equals
that of 089eed7 (e13 rebuilt it on e12's route with every view unchanged),
and s29 on commit 71713bf gave SIGNOFF PASS again on e12 with its GDS as
streamed again.
The top is not signed off. Its rebuild on e12's views (t24, commit 089eed7)
was routed, its ECO saved its full route (t26), and t28 took it through the
electrical rounds to a final database and views on commit 65b75b9: sign-off
run s28 meets setup and hold at every corner and every electrical rule, and
fails on 9,869 minimum-area violations, which an extraction had caused by
writing the wires again without their patches (fixed in commit f6c1e0f,
not yet run to a final) and 38 antenna nets; its LVS and levels errors
on the partition's GDS as streamed again cleared once s29 had signed that
GDS off (s30). The own checks ran on t28 (c28); the top's DRC did not.

| target | limit | measured | run |
|---|---|---|---|
| 8PSK burst | 1,900 cycles | 1,798 | bench workload, s22 |
| GMSK burst | 800 cycles | 650 | bench workload, s22 |
| bench, mutants, coverage, both levels | sign-off limits | pass; top 26 of 30 and 15 of 20 on the RTL of 2b82849 with the deeper `ties` case | s27, m10a, m10b, m11b (top), CI trials ci5 on f2a552e (26 min on 3 cores) and ci6 on ae4d251 (15 min on 7 cores), each beside a layout run |
| gate simulation | sign-off limits | partition pass, 22 of 22 runs (s27; s26 failed one run on the top's check arming, fixed in 089eed7); top pass, 22 of 22 runs on t28 | s27, s28 |
| mutant survivors | a better test or a proof for each | 14 proved equal at their miters' ports, 2 killed, 2 open: top 9, out of reach of any input by a bound found by reasoning and recomputed, with no proof or test, and top 26, whose `top_soft_clock` timed out in m11f and m11g (`runs/mutants.rst`) | m3 to m11g |
| cells, partition | 120,000 | 64,287 | s27 |
| cells, top | 70,000 | pass | s28 |
| outline, partition | 1,860,000 um2 | 2,183.04 x 850.50 um, 1,856,676 um2 | s27 |
| outline, block | 9,660,000 um2, 2:1 | 4,395.84 x 2,196.18 um, 9,654,056 um2 | s28 |
| channel between partitions, starting utilization | 30 um; 60% or less (plan, Floorplan) | 29.76 um; 56.2%, which the own check still judges against 52% +-2 and fails, **open** | `make checks` c28 |
| setup, slow, extracted, partition | 0 ns | met (+0.041 ns) | s27 |
| hold, all corners and modes, partition | 0 ns | met (+0.026 ns at fast) | s27 |
| setup, slow, extracted, top | 0 ns | met (+0.037 ns, 21,191 endpoints) on t28 | s28 |
| hold, all corners and modes, top | 0 ns | met (+0.020 ns at fast) on t28 | s28 |
| clock slew, partition | 150 ps at typical | 85.08 ps | s27 |
| slew, top | kit and SRAM limits | pass on t28 | s28 |
| equivalence, structure, crossings, constraints, grid, both levels | clean | pass | s27, s28 |
| routing rules, antennas, top | clean | 9,869 minimum-area and 3 Metal2 spacing violations, 38 antenna nets on t28, **open** | s28 |
| DRC, LVS, power, IR drop and RTL match, partition | clean, drop 1.5% | pass; 25.46 mW at typical on the workload, drop 0.05% | s27 |
| LVS, top | clean | pass on t28 (s30, after s29; s28 had stopped on the partition's GDS as streamed again) | s30 |
| DRC, top | clean | pass on t18 (8,700 s, partitions as black boxes), **open** on t19 | s21 |
| route, top | no overflow, no violations | 0 cells over capacity, 0 router violations, 38 antenna nets on t28 | t28 final report |
| skew in the partition tree | 0.35 ns | 0.410 ns at slow extracted, 0.293 ns after the tree, **open** | e12 final report, s27 |
| skew in the top tree | 0.35 ns | 0.490 ns at slow extracted, 0.281 ns at fast, **open** | t28 final report |
| hold buffers | 8% of standard-cell area | partition 0.50% named hold, 1.33% counting every buffer added since the tree (e13), top 0.02% (12 hold buffers) on t28 | `checks/hold_area.py` on e13, `make checks` c28 on t28 |
| flat timing, slow and fast, both modes | 0 ns | met: setup +0.037 ns at slow in `func`, hold +0.020 ns at fast | `make checks` c28 on t28 and s29 |
| flat clock tree, slow | insertion 5.1 ns, skew 0.70 ns | insertion 4.394 ns, skew 0.490 ns | `make checks` c28 |
| flat clock tree, fast | insertion 5.1 ns, skew 0.70 ns | insertion 2.051 ns, skew 0.300 ns | `make checks` c28 |
| clock-arrival table | written at both corners | written | `make checks` c28 |
| partition port budgets in four placements | budgets of the specification | 6 figures over at slow (`est_res_valid` in all four placements, up to 5.278 ns against 4.284, `rx_ready` and one `est_ts_number` bit of u_branch0), none at fast, **open** | `make checks` c28 |
| block timing model against flat timing | 2% or 20 ps | fails on the `rst_n` arc, the minimum insertion at `clk` (2.456 ns modelled against 3.843 ns flat at slow) and by 60 ps on `scan_in[6]` setup at slow, **open** (`runs/timing_model.rst`) | `make checks` c28 |
| scan shift through all 20 chains | every bit | pass | `make checks` c28 |
| no control output unknown after reset | none unknown | pass | `make checks` c28 |

## Status

The RTL of both levels is full size with `METRIC_UNITS` = 8, and the bench
passes all its runs bit-exactly against the reference model.

**RTL freeze** is declared at commit eae72aa. Since then the RTL changed in
commits c44c296 (the metric unit's sums as full-adder rows and prefix sums),
dc3c7a8 (a decision copy for each half of each metric lane's select, and
the ACS add written as a prefix sum) and 437599e (carry-select sums with
kept segments for the ACS add, the metric units' differences and the
metric generator's feedback sum, and the known symbols' table rows looked
up once), each with its report reason and the arithmetic shown unchanged
in its commit (for 437599e by the proof `carry_select_sum` of `make
formal`). Commit 089eed7 changed only simulation checks, which now arm after
a reset of four edges or more. The outline is a limit since freeze and the floorplan keeps e8's
partition outline, so the partition's starting utilization follows the RTL
(56.2% on e10 and e12, held at 60% or less by the floorplan check).

`make` builds both levels through placement. `make views-eq_branch` takes
the partition through the clock tree, routing, the ECO stage, the DRC ECO
stage, GDS and its views; `make views-redonda_eq` takes the top through the
same stages on the partition's views. The tree stage balances gated branches
and free leaves to one target (`flow/eq_branch/cts.tcl`), and at the top pads
the loads of partition outputs to the partition's output budget
(`flow/redonda_eq/output_budgets.tcl`). The ECO stage of both levels sizes
cells for setup on its routed, extracted wires and repairs fanout, slew,
clock slew and hold there (`flow/electrical.tcl`); at the top it also
measures the level gap, the SRAM clock offsets, early leaves and the output
budgets and adds cells where they are off (`flow/redonda_eq/eco_rules.tcl`).
Both levels route every signal net again after the ECO's first repair, since
wires read back from the route stage's database did not serve the detailed
router (trials kw1 to kw3, `runs/routed_eco.rst`). At the top the ECO runs
as three stages, each with its own database: the first repair with the full
route (`eco_routed.odb`), the electrical rounds (`eco_rounds.odb`) and the
antenna count with fill (`eco.odb`). On t24 the single stage ran for over
5.5 hours on 8 threads and was stopped with nothing saved, so each part now
keeps what it has finished. `extract_parasitics` writes every extracted
wire again without its minimum-area patches, so the rounds' stage keeps a
copy of each wire during each extraction and puts it back (commit f6c1e0f);
the antenna rounds, with a diode beside each gate still over the ratio,
run at the end of the rounds' session (commit 71713bf), and the last stage
routes nothing. Neither commit has yet been run to a final database: t29
was stopped in its antenna rounds. The top's placement holds
each east stream slice beside its partition's rx pins
(`flow/redonda_eq/place.tcl`).
`make signoff` builds both levels to GDS and runs the sign-off command and
the own checks, `make handoff` gathers the hand-off set into `build/handoff`
(listed in `doc/integration.rst`), `make formal` runs the mutant proofs and
`make pictures` writes the pictures in `runs/`. CI (`make ci`) runs the
model tests, the bench, mutants and coverage at both levels, the partition
through placement with its floorplan and scan check, and `signoff --early`
on both levels.

Open, as of the commit that carries this README, each with its row in
`signoff/pending`:

- The top's layout on t28 (s28) meets setup (+0.037 ns at slow) and hold
  (+0.020 ns at fast), after three electrical rounds that sized 308 cells
  and added 46, but breaks the minimum-area rule at 9,869 places and has
  38 antenna nets. Both come from the ECO's structure: `extract_parasitics`
  writes the extracted wires again without the router's minimum-area
  patches, and the stage wrote its database after an extraction; the same
  rewriting made the wires read back by t26's, t27's and t28's later
  routes fail (DRT-1010, bursts of violations). Commit f6c1e0f puts the
  wires back after each extraction and keeps them in the first round's
  route, and commit 71713bf runs the antenna rounds in the rounds'
  session. t29 on these commits met setup in its rounds with the wires
  kept (+0.050 ns after the third round's sizing, no DRT-1010) and was
  stopped in its first antenna route for the end of the session, with
  nothing saved (`runs/runs.rst`).
- The partition's tree spreads over 0.410 ns once extracted (0.293 ns after
  the tree), and the top's over 0.490 ns at slow on t28, against the plan's
  0.35 ns, which is no sign-off bar; the flat skew, 0.490 ns at slow on t28
  (c28), is within its 0.70 ns.
- The partitions' `bm_data` outputs, which missed the hold-side budget on
  t18, meet it on t28 (c28), with the output-budget cells. `rx_ready` of
  u_branch0 still exceeds the output maximum by 0.355 ns, one
  `est_ts_number` bit of u_branch0 falls 7 ps under the hold-side budget,
  and `est_res_valid` exceeds the output maximum in all four placements.
- The block's timing model misses flat timing on the `rst_n` arc, the
  minimum insertion at `clk` and `scan_in[6]` setup (c28 on t28).
- The own floorplan check judges the partition's starting utilization
  against 52% +-2, not the plan's 60% or less, and fails at 56.2%.
- The top's DRC was not run after t18.
- Two mutant survivors are open (`runs/mutants.rst`): top 9 has neither a
  test nor a proof, and top 26's `top_soft_clock` timed out at 2,400 s in
  m11f and m11g. The other 32 of the 33 proofs pass on c34265b (m11f, run
  in groups by `formal/run.py`), so `make formal` fails.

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
