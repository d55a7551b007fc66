# Poteau-MEMC

`poteau_memc` is the motion-extrapolation engine of an AR display
controller. It estimates one motion vector per 8x8 luma block of each
rendered frame (2560x1440 per eye, both eyes, 60 Hz) and renders the frame
again half a frame later for the 120 Hz panel. It is a flat ASAP7 hard
macro of 257.04 x 183.60 um with nine SRAM macros, clocked at 1.0625 GHz
at the slow corner.

![routed layout of run r18](runs/r18_layout_small.png)

## Release 1.0

Release 1.0 is not yet made, and the design is **not signed off**. No
`make signoff` has yet run from an empty build folder on the current
flow.

The latest routed layout is run r18 (`runs/r18_calibrated.rst`): r14e's
placement and tree, the global route stage of commit 8d7b66c, which
estimates with layer values fitted to r17's extraction (finding F6) and
takes the double-spaced rule off the clock gates' output stubs (finding
F5), and the power grid rebuilt with the SRAM halo of that commit. Its
detailed route ended at zero violations after 10 passes in 1 h 53 min.
Its routed database, before any eco stage, was signed off without
`--record`: `SIGNOFF FAIL`, with routing, LVS, DRC, hold at every corner
and mode, and IR drop (VDD 0.49%, VSS 0.47%) clean. Open: setup at SS
-25.4 ps on 70 endpoints, 20 data pins over the slew limit at SS, one
port register 58.6 ps early, and 3 clock pins at 67.4 ps at TT; "ir"
failed only on r17's pending row, removed since, and "record" because
`runs/signoff.csv` holds r07's figures. The tree and global
route stages of the commits since (trial r19, not routed) move that
port register into its window and end the global route at +4.1 ps.

## Targets and results

Each figure names its run (`runs/runs.rst`) and the commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock at SS, after routing | 941.18 ps, WNS >= 0 | -25.4 ps, 70 endpoints, TNS -0.481 ns before any eco stage (r17: -88.1 ps before and -55.9 ps after its eco stage); output ports met | r18, 8d7b66c (r14e) |
| hold at TT and FF, both modes | met | met, +2.7 ps at FF, +8.9 ps at TT, +15.4 ps at SS, before any eco stage | r18, 8d7b66c (r14e) |
| setup at global route before detailed routing | within about 20 ps | -23.5 ps after repair on the calibrated estimate; +4.1 ps with the second setup repair | r18, 8d7b66c (r14e); r19, 5227cb7 (r14e) |
| register skew at SS after routing | about 50 ps | 87.0 ps spread at SS, 62.9 ps at FF | r18, 8d7b66c (r14e) |
| mean insertion delay at SS | well below 480 ps | 394.1 ps at SS, 240.2 ps at FF | r18, 8d7b66c (r14e) |
| SRAM clock lead over the mean register | about 60 ps | 49.0 ps at SS, 32.0 ps at FF | r18, 8d7b66c (r14e) |
| port register skew | within 47.1 ps | 58.6 ps at SS (one register over; TT and FF within); -27.3 to +29.1 ps at global route with the register moved by the tree stage | r18, 8d7b66c (r14e); r19, 37215a0 (r14e) |
| clock pin slew | 60 ps | 67.4 ps at TT on 3 of 11,060 pins | r18, 8d7b66c (r14e) |
| router markers and shorts | none | none, route ended after 10 passes | r18, 8d7b66c (r14e) |
| data slew at SS | 280 ps | 20 pins over, worst 333 ps (3 at TT and FF) | r18, 8d7b66c (r14e) |
| port buffers | every signal port | sign-off check passes | r18, 8d7b66c (r14e) |
| die area | at most 47,200 um2 | 47,193 um2 (257.04 x 183.60 um) | r18, 8d7b66c (r14e) |
| outline aspect | 1.4 | 1.400 | r11, e76586a |
| starting utilisation | 54% | 53.6% at floorplan; 57.3% in the final layout | r11, e76586a; r18, 8d7b66c (r14e) |
| signal layers | M1 to M7 | M2 to M7 routed, M1 pins | r18, 8d7b66c (r14e) |
| SLVT share | at most 32% | 18.4% in the final layout (24.5% at synthesis) | r18, 8d7b66c (r14e); r11, e76586a |
| static IR drop per rail | at most 3% | VDD 0.49%, VSS 0.47% (r17: VDD 3.80%, the first rail above the south-west SRAM without vias for 38 um) | r18, 8d7b66c (r14e) |
| power, workload at TT | -- | 90.15 mW, SRAMs 68.25 mW | r18, 8d7b66c (r14e) |
| placed cells | about 50,000 (estimate) | 100,148 placed cells in the final layout, 105,712 instances after global route, 88,545 synthesised | r18, 8d7b66c (r14e); r11, e76586a |
| `make signoff` from an empty build | at most 5 h | not shown; r18's and r19's stage times with r11's synthesis add up to 4 h 16 min without an eco stage (section 8 of `runs/r18_calibrated.rst`) | r11, r18, r19 |
| CI | about 20 minutes | 26.3 minutes with synthesis cached (5 minutes at 4979a9f with the flow cached as well) | CI, 6d9b377 and 4979a9f |

## Throughput

The bench figures come from `signoff run signoff/poteau_memc.toml --only
lock,design,bench,coverage,mutants` in CI at commit e76586a, whose RTL is
that of 5660f8f, and the frame-pair figures are derived from them at
1.0625 GHz.

| Figure | Requirement | Measured |
|---|---|---|
| cycles from one block's first search-window read to the next block's, sustained two-block-row workload | at most 45 | 45 (79,927 cycles in the run) |
| stall run, ready and valid withdrawn at random on 30% of cycles | pixels and vectors equal to the unstalled run | equal |
| both eyes' 115,200 blocks at 45 cycles | within 8.3 ms | 5,184,000 cycles, 4.88 ms |
| both eyes' 7,372,800 pixels at two per cycle | within 8.3 ms, overlapped by block row | 3,686,400 cycles, 3.47 ms |

## Open items

Each open item stands in `signoff/pending` with its figure and cause.

* Setup at SS misses by 25.4 ps on 70 endpoints on r18's extracted
  route, before any eco stage. With layer values fitted to r17's
  extraction (`scripts/fit_layer_rc.py`, finding F6) the global route
  stage's own summary now lands within 2 ps of the extraction (r17:
  90 ps off).
  The global route stage's second setup repair (5227cb7), which follows
  the hold repair, ended trial r19 at +4.1 ps on that estimate; it has
  not been routed.
* 20 data pins exceed 280 ps at SS (3 at TT and FF), worst 333 ps at the
  scan enable pins of two shadow-row clock gates; their net has not been
  read. One port register, `u_render.pixel_room`, is 58.6 ps early at SS
  against 47.1 ps, because the tree builder hung it on an upper tree
  net; the tree stage moves it since 37215a0 (r19: within the window at
  global route, not routed). Three clock pins of
  `u_vector_store.u_column_slot` reach 67.4 ps at TT against 60 ps: that
  gate's leaf net spans 101 x 52 um on one buffer. No fix yet.
* The eco stage: on r17 its whole-block route ended clean in 2 h 5 min.
  Its repair adds hold cells wherever hold is within 8 ps, so it always
  opens nets (97 hold cells on r18). A route that keeps the routed wires
  was tried on r18 with a fresh session per attempt: both attempts
  stopped on DRT-1231 in their third pass, about 40 minutes in, on pins
  of registers the repair had not touched, other pins each time
  (section 9 of its record).
* `make signoff` has not been shown within 5 hours: r18's and r19's
  stage times add up to 4 h 16 min without an eco stage, so the eco
  route must stay under about 40 minutes.
* The detailed route still spends its last passes at the shadow rows,
  whose 843 registers stand at 67% utilisation in 29 x 31 um (finding
  F5); padding them by `set_placement_padding` did not move the global
  placer.
* Register skew after routing is 87.0 ps at SS (aim about 50 ps);
  insertion delay is 394.1 ps.
* The integration datasheet's pin, supply, power and IR figures come
  from r18; its clock, interface budget and view timing figures still
  come from r07. `scripts/check_view_timing.py` fails on r17's and r18's
  sign-off runs ("no setup slack from fill_tuser"): it reads an input's
  setup from the endpoints whose worst path starts at that input, and no
  endpoint's worst path starts at `fill_tuser`. The script needs another
  way to time each port.
* The pass-through band's tracks are not reserved;
  `scripts/report_band.py` reports their use (r17: 30.9% of the band's
  M6 and 18.7% of its M4 track length for the 528 stage-to-stage paths,
  391 ps of setup slack at their stage 2 registers).
* Runs r18 and r19 started from r14e's placement and tree; no run has
  yet gone through every stage of the current flow, and the power grid
  fix was applied to r18 by hand after its global route.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration datasheet, release notes |
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | top-level testbench, SRAM and clock-gate models |
| `model/` | Python reference model, case generator and schedule check |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | ORFS synthesis settings and the Tcl stages after it |
| `scripts/` | flow stage driver, CI recipe, view and own checks |
| `signoff/` | sign-off configuration, the specification's limits and the pending misses |
| `runs/` | table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, KLayout with its Python module, Python 3 with
NumPy, ImageMagick for the small layout picture, and the `signoff` command,
which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts
as signed off.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It checks the reference model, runs `signoff run signoff/poteau_memc.toml
--only lock,design,bench,coverage,mutants`, repeats the bench with the RTL's
assertions on (the sign-off bench builds without them), runs the four-state
reset simulation, takes the flow through global placement, runs `signoff
run --early` on the placed database and holds it to the floorplan and scan
targets. The checks that read only the RTL run beside the flow, and the
three checks of the placed database run together. From an empty build
folder it took 24.7 minutes at commit e76586a, on a 15-core machine that
was running the synthesis and global placement of run r11 at the same
time. It stays above the 20-minute aim because synthesis (4 to 5.5
minutes, most of it ABC mapping the units one after another) and global
placement (15 to 17 minutes) run in sequence. Global placement spends
about 11 of its minutes in the first timing-driven repair and rebuffering
pass, and averages little more than one of its four threads, so more
threads would not shorten it. At commit 593059c, with the pass-through
stages placed by bit, CI took 36.8 minutes with synthesis from its cache,
beside two trial runs: global placement alone took 35 minutes there, as it
took 32 minutes in trials r14c and r14d, whose routability passes ran 12
rounds where r11's ran 7. At commit a23d977 it took 27.2 minutes, also
with synthesis cached and beside trials, and at 6d9b377 26.3 minutes,
with synthesis cached and a global route trial beside it. These runs
passed every step, with `FIGURE block_cycles` 45 and 79,927 cycles in
the workload run.

The release command, which rebuilds every result from committed files:

    make signoff

Other targets are listed below.

| Target | Does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner |
| `make floorplan`, `make pdn`, `make scan` | outline and macros, power grid, scan flops |
| `make gpl`, `make place` | global placement, then chains, port buffers and detailed placement |
| `make cts`, `make grt` | clock tree with setup repair at SS and hold repair at SS and FF, global route with repair |
| `make route` | detailed route, at most `ROUTE_END_ITER` passes (15 by default) |
| `make eco` | repair of setup, hold, slew and router markers on the routed database, the whole block routed again on the repair's guides (the routed database is kept when the repair opens no net), extraction and before-and-after figures |
| `make finish`, `make gds` | fill, decap, final database, DEF and netlist, then GDS |
| `make views` | hand-off LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views` |
| `make signoff` | everything to the views, then `signoff run signoff/poteau_memc.toml --record` and the own checks (scan shift on the final netlist with its self-test, four-state reset simulation, utilisation and SLVT share, clock skew and SRAM lead per corner), summary in `build/signoff_own/summary.txt` |
| `python3 model/make_cases.py --out tests/cases` | regenerate the cases from the model |
| `scripts/run_bench_assert.sh` | the twelve bench runs with the RTL's assertions on |
| `scripts/report_utilisation.sh DB`, `scripts/check_floorplan.sh DB` | utilisation and SLVT share, floorplan and scan targets |
| `python3 scripts/fit_layer_rc.py --def DEF --spef SPEF --run RUN --out FILE` | capacitance and resistance per um of each routing layer and resistance of each via, fitted to a routed layout's extraction, written as `set_layer_rc` commands |
| `python3 scripts/report_band.py --def DEF [--sta STA.tsv] [--run RUN] [--out FILE]` | the pass-through band on a routed DEF: routed length per layer of the 528 stage-to-stage paths and its share inside the band, track length and use in the band on M2, M4 and M6 by those nets and by all others, and with a sign-off run's `timing/func/SS/sta.tsv` the setup and hold slack of the stage 2 data pins; fails on a DEF without routed wires |
| `scripts/check_fences_selftest.sh DB` | the place stage's fence check on a placed database, then on three faults planted in it (a register out of its fence, a fence without its group, a group short of members), each of which it must catch |

A stage is rebuilt when the content of its inputs changes, and `make
do-STAGE` forces one. `FLOW_VARIANT=NAME python3 scripts/flow_stage.py
STAGE` runs a stage in a separate variant folder from a copied database.
`build/` should be a link to a cache folder outside the checkout. Every
stage runs at `NUM_CORES` threads (4), detailed routing and the eco route
at `ROUTE_CORES` (12), and results repeat exactly only at the same counts.
Detailed routing and the eco route each need about 30 to 40 GB of memory,
so nothing large should run beside them on a 48 GB machine.

On the current flow the stages took: synthesis 4.1 min (r11), global
placement 25.2 min at 3 threads (19.8 to 35.1 min at 4 before),
detailed placement 5.4 min, clock tree 13.5 min (r19), global route
53.0 min (r18; 68.3 min at 3 threads in r19), detailed route 1 h 53 min,
finish and GDS 0.7 min, views 6.1 min, sign-off with the own checks
about 34 min (r18), together about 4 h 16 min. The eco stage ended once,
on r17, run by hand, in about 2 h 20 min (section 8 of
`runs/r18_calibrated.rst`).

## Status

The RTL has not changed since commit 5660f8f. A later RTL change needs a
reason from a timing or layout report, a review finding or a failing test,
and is recorded in the run table. Four surviving mutants change no output
for a legal input (`doc/verification.rst`).
