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
`runs/runs.rst`. The top's RTL changed in commits 8a81add (8PSK soft values
in the bit labels of 3GPP TS 45.004), 60bce55, a0353fa, 6be7a04, defc584,
71eb11e and 3271e20 (the release rules), so the top's layouts up to t28 no
longer hold the design, and **the block is not signed off**. The last top
layout that reached the sign-off checks is t28 (s28), of the RTL before
8a81add, and it failed them. The last finished top layout is t36 (commit
6ef3b5f, the top RTL of 71eb11e, before 3271e20): it reached its final
database, GDS and views, and misses setup, hold and two antenna nets in the
sign-off checks run on it (s34). The top's figures below name t36 where it
was measured and t28 otherwise (see Open below).
The partition's RTL did not change. **The partition `eq_branch` is signed
off** on e12 (s27, s29), and its rebuilds from synthesis give the same
final timing (+0.041 ns setup at slow, +0.026 ns hold at fast): e14 on
commit 60bce55, whose recorded sign-off run s31 gave SIGNOFF PASS and is the
row in `runs/signoff.csv`, e15 on commit 708a8fb, whose sign-off run s32
gave SIGNOFF PASS with its figures within 2% of that row (DRC 4,569 s, LVS
clean), e16 on commit 6ef3b5f, whose sign-off run s33 gave SIGNOFF
PASS, and e17, with the partition files of e16, whose sign-off run s35
gave SIGNOFF PASS (DRC 8,180 s on 3 jobs).

| target | limit | measured | run |
|---|---|---|---|
| 8PSK burst | 1,900 cycles | 1,798 | bench workload, b10 |
| GMSK burst | 800 cycles | 650 | bench workload, b10 |
| bench, mutants, coverage, both levels | sign-off limits | pass; top mutants 26 of 30 and 15 of 20 | s31 (partition), m29 (top, 0cd0342), CI trial ci14 on 59059fd (24 min on 7 cores) |
| gate simulation | sign-off limits | partition pass, 22 of 22 runs; top not run on the current RTL (22 of 22 on t28, earlier RTL) | s27, s28 |
| mutant survivors | a better test or a proof for each | 15 proved equal at their miters' ports (top 96 by `top_path_stale`), 3 killed (top 100 by the deeper `ties` case, and m27's control mutant 100 by `processed_clears_list`), 1 open: top 10 (numbered 9 up to m22), out of reach of any input by a bound found by reasoning and recomputed, with no proof or test (`runs/mutants.rst`); the configuration queue's shift with its partition test inverted, a fault outside the drawn set, fails the `config_behind` case (b13); `make formal` passed its 33 proofs in one run on 60bce55's RTL, and the six proofs that read the sequencer passed again on 3271e20 | m3 to m29, b13 |
| cells, partition | 120,000 | 64,287 | s27 |
| cells, top | 70,000 | pass on t28 (earlier RTL); 45,116 cell instances in the netlist of t37's synthesis of the current RTL | s28, t37 |
| outline, partition | 1,860,000 um2 | 2,183.04 x 850.50 um, 1,856,676 um2 | s27 |
| outline, block | 9,660,000 um2, 2:1 | 4,395.84 x 2,196.18 um, 9,654,056 um2 | s28 |
| channel between partitions, starting utilization | 30 um; 52% | 29.76 um; 56.2%, **miss**: the outline is a limit since freeze and the RTL has grown since it was solved (`signoff/pending`, utilization) | `make checks` c28, CI floorplan check ci7 on e14's placement |
| setup, slow, extracted, partition | 0 ns | met (+0.041 ns) | s27, s31 |
| hold, all corners and modes, partition | 0 ns | met (+0.026 ns at fast) | s27, s31 |
| setup, slow, extracted, top | 0 ns | -0.191 ns on 4 endpoints on t36 (current RTL), **miss**; met (+0.037 ns) on t28, earlier RTL | s34, s28 |
| hold, all corners and modes, top | 0 ns | -0.088 ns at slow, -0.049 at typical, -0.001 at fast on four scan inputs of the traceback on t36, **miss**; met (+0.020 ns at fast) on t28, earlier RTL | s34, s28 |
| clock slew, partition | 150 ps at typical | 85.08 ps | s27 |
| slew, top | kit and SRAM limits | pass on t28, earlier RTL | s28 |
| equivalence, structure, crossings, constraints, grid, both levels | clean | pass (top on t28, earlier RTL) | s27, s28 |
| routing rules, antennas, top | clean | routing rules clean on t36; 2 antenna nets, **open** (9,869 minimum-area and 3 spacing violations, 38 antenna nets on t28) | s34, s28 |
| DRC, LVS, power, IR drop and RTL match, partition | clean, drop 1.5% | pass; 25.46 mW at typical on the workload, drop 0.05% | s27 |
| LVS, top | clean | pass on t28, earlier RTL | s30 |
| DRC, top | clean | pass on t18 (8,700 s, partitions as black boxes), **open** on t19 | s21 |
| route, top | no overflow, no violations | 0 cells over capacity, 0 router violations, 2 antenna nets on t36 | t36 final report |
| skew in the partition tree | 0.35 ns | 0.410 ns at slow extracted, 0.293 ns after the tree, **open** | e12 final report, s27 |
| skew in the top tree | 0.35 ns | 0.490 ns at slow extracted, 0.281 ns at fast on t28 (earlier RTL), **open** | t28 final report |
| hold buffers | 8% of standard-cell area | partition 0.50% named hold, 1.33% counting every buffer added since the tree (e13), top 0.02% (12 hold buffers) on t28 | `checks/hold_area.py` on e13, `make checks` c28 on t28, earlier RTL |
| flat timing, slow and fast, both modes | 0 ns | met: setup +0.037 ns at slow in `func`, hold +0.020 ns at fast | `make checks` c28 on t28 (earlier RTL) and s29 |
| flat clock tree, slow | insertion 5.1 ns, skew 0.70 ns | insertion 4.394 ns, skew 0.490 ns | `make checks` c28 on t28, earlier RTL |
| flat clock tree, fast | insertion 5.1 ns, skew 0.70 ns | insertion 2.051 ns, skew 0.300 ns | `make checks` c28 on t28, earlier RTL |
| clock-arrival and port-budget tables | written from the layout handed off | the committed tables are from s18 and s20 on t18 and name no layout, so `make handoff` fails on them, **open** until the top has a signed-off layout | `checks/handoff_tables.py --verify` |
| partition port budgets in four placements | budgets of the specification | 6 figures over at slow (`est_res_valid` in all four placements, up to 5.278 ns against 4.284, `rx_ready` and one `est_ts_number` bit of u_branch0), none at fast, **open** | `make checks` c28 on t28, earlier RTL |
| block timing model against flat timing | 2% or 20 ps | fails on the `rst_n` arc, the minimum insertion at `clk` (2.456 ns modelled against 3.843 ns flat at slow) and by 60 ps on `scan_in[6]` setup at slow, **open** (`runs/timing_model.rst`) | `make checks` c28 on t28, earlier RTL |
| scan shift through all 20 chains | every bit | pass | `make checks` c28 on t28, earlier RTL |
| no control output unknown after reset | none unknown | pass | `make checks` c28 on t28, earlier RTL |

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
a reset of four edges or more. Two defects found at the block's ports
changed the top's RTL: commit 8a81add gives the 8PSK soft values the bit
labels of 3GPP TS 45.004 (8PSK modulation, symbol mapping, Table 1) in place
of a Gray code, and commit 60bce55 makes the sequencer try rule 2 before
rule 1 and hold a second bad timeslot while a partition may still close one
with the dropped number. Commits a0353fa and 6be7a04 let rule 2 also
release, in a partition that had not released the dropped number, an oldest
timeslot that was behind that number or bad, and commit defc584 replaces
that clause and the wait by a list of the last four dropped numbers, each
with the partitions that have released it. Commit 71eb11e makes rule 1
wait, while four numbers are listed, until every partition holds a
complete timeslot, and commit 3271e20 flags, when a number leaves the
list, the complete timeslots that a partition holds with it and has not
released, which rule 2 then releases (`runs/soft_labels_release.rst`,
`doc/interface.rst`). The outline is a
limit since freeze and the floorplan keeps e8's partition outline, so the
partition starts at 56.2%, over the requirements' 52%; the floorplan check
holds it to 52% within 2 points and passes only while `signoff/pending`
lists that figure.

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
`extract_parasitics` writes every extracted wire again without its
minimum-area patches, so each extraction in the ECO keeps a copy of each
wire and puts it back (`flow/corner_rc.tcl`). The partition routes every
signal net again after the ECO's first repair. At the top the ECO runs as
four stages, each with its own database: the first repair, with every
signal wire routed again (`eco_routed.odb`), the
electrical rounds with the antenna rounds at their end (`eco_rounds.odb`),
the antenna count with fill (`eco.odb`), and a closing stage
(`eco_closed.odb`, `flow/redonda_eq/eco_close.tcl`) that sizes once more for
setup, gives a register that still misses setup a short buffer chain on
its own clock pin where its hold and launch slack allow, adds delay cells
for the last hold misses and diodes beside the gates still over the
antenna ratio, and routes only the nets that it touched. The top's route
stage ends after its detailed route, and its antenna nets are repaired in
the rounds' stage. The top's placement holds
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
`signoff/pending` where it is a miss:

- The top has no finished layout of its current RTL. t37 builds it from
  synthesis of 3271e20's top RTL on e17's views (12 threads): -0.075 ns
  placed, -0.047 ns and hold +0.038 ns after the tree, -0.606 ns at global
  route with no cell over capacity, and a detailed route at 0 violations
  with 31 antenna nets. Its ECO's first stage took setup from -1.396 ns on
  the route's extraction to -0.191 ns by sizing and was routing every
  signal wire again when this README was written; the rounds' stage, the
  closing stage, the final database and the sign-off checks have not run
  on it. The closing stage (`flow/redonda_eq/eco_close.tcl`) has run only on
  a copy of the partition's `eco.odb` of e17, where it found nothing to
  repair, and its useful-skew step only in a probe on that database with
  0.35 ns of added setup uncertainty (`runs/top_electrical_eco.rst`,
  "Closing stage").
- The last finished top layout, t36 (commit 6ef3b5f, the top RTL of
  71eb11e, before 3271e20), misses sign-off. It reached its final database,
  GDS and views at -0.191 ns setup at slow on four endpoints (the metric
  adder's `sum_data[178]` and three `write_data` bits of the traceback),
  hold -0.088 ns at slow on four scan inputs, and 2 antenna nets
  (`runs/top_electrical_eco.rst`, "t36"). The sign-off checks s34
  (routing, antenna, slack and electrical only) read the same setup and
  hold misses and 2 antenna nets, electrical clean and no routing rule
  broken; its full sign-off run (DRC, LVS and gate simulation among its
  checks) and its flat checks were not run. The top's earlier layout t28
  (s28, commit 65b75b9, RTL before 8a81add) met setup (+0.037 ns at slow)
  and hold (+0.020 ns at fast) but broke the minimum-area rule at 9,869
  places and had 38 antenna nets; the extraction now keeps the wires, and
  on t36 the routing check finds no minimum-area or spacing violation
  (s34).
- The hand-off tables in `doc/tables` and the clock figures in
  `doc/integration.rst` (Clock) come from earlier layouts (s17, s18 and
  s20 on t17 and t18), not from the layout that will be handed off. They
  are written again from the top's signed-off layout and its flat checks,
  and `make handoff` fails until then.
- The partition's tree spreads over 0.410 ns once extracted (0.293 ns after
  the tree), and the top's over 0.490 ns at slow on t28, against the plan's
  0.35 ns, which is no sign-off bar.
- On t28 (c28), `rx_ready` of u_branch0 exceeded the output maximum by
  0.355 ns, one `est_ts_number` bit of u_branch0 fell 7 ps under the
  hold-side budget, and `est_res_valid` exceeded the output maximum in all
  four placements. The block's timing model missed flat timing on the
  `rst_n` arc, the minimum insertion at `clk` and `scan_in[6]` setup.
- The partition starts at 56.2% utilization against the requirements' 52%
  (CI floorplan check, e14 and ci10), since its outline is a limit since
  freeze.
- The top's DRC was not run after t18.
- One mutant survivor, top 10 in m29's numbering, has neither a test nor a proof
  (`runs/mutants.rst`). `make formal` passed its 33 proofs in one run on
  60bce55's RTL (m12); on a0353fa, defc584, 71eb11e and 3271e20 only the
  six proofs that read the sequencer were run again (m13, m19, m23, m26),
  with their controls (m15, m20, m24, m28).
- The list's shift keeps the numbers below its lowest free slot, and no
  bench case takes that side (m29's coverage, `runs/mutants.rst`); a model
  test does.
- A partition that has not yet completed a number when it leaves the list
  is not waited for, and its timeslot is not flagged when it completes, so
  a stream several timeslots behind with a lost marker or a differing
  number can still complete a first transmission after its number left the
  list (found by reasoning, not tested; `runs/soft_labels_release.rst`).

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
