# Poteau-MEMC

`poteau_memc` is the motion-extrapolation engine of an AR display
controller. It estimates one motion vector per 8x8 luma block of each
rendered frame (2560x1440 per eye, both eyes, 60 Hz) and renders the frame
again half a frame later for the 120 Hz panel. It is a flat ASAP7 hard
macro of 257.04 x 183.60 um with nine SRAM macros, clocked at 1.0625 GHz
at the slow corner.

![routed layout of run r17](runs/r17_layout_small.png)

## Release 1.0

Release 1.0 is not yet made, and the design is **not signed off**. No
`make signoff` has yet run from an empty build folder on the current
flow. The first eco stage to end did so on r17's routed database (run by
hand with the flow's scripts): router clean, hold met, setup -55.9 ps at
SS on its extraction (section 5 of `runs/r17_route.rst`). Its sign-off
(section 7, without `--record`) leaves open only setup at SS (-55.9 ps,
166 endpoints), 58 data pins over the slew limit, VDD drop 3.80%, one
port register 55.1 ps early and 3 clock pins at 68.9 ps; routing, LVS,
DRC and hold pass.

The latest routed layout is run r17 (`runs/r17_route.rst`): the flow of
commit 1694071, with the pass-through fences kept and its pins spread
(findings F1 and F2 of the design review) and every global route
resistance-aware for the worst 10% of nets (finding F3, run r16). Its
routed database, before the eco stage, was signed off without
`--record`: `SIGNOFF FAIL`, with setup at SS missing by 88.1 ps, hold at
FF by 1.65 ps on two endpoints, static VDD drop at 3.74% against 3%, and
one router short and one cut-spacing marker left; 21 checks pass,
among them structure, equivalence, gate-level simulation, bench,
coverage, mutants, power and the goals. At its global route, after
repair, timing met at SS and FF (+1.6 ps setup, +8.0 ps hold); the
route lost 90 ps of it, for reasons not yet fully read (finding F6).

## Targets and results

Each figure names its run (`runs/runs.rst`) and the commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock at SS, after routing | 941.18 ps, WNS >= 0 | -55.9 ps, 166 endpoints, TNS -1.99 ns after the eco stage (-88.1 ps before it; lane 2's pass register to stage 1); output ports met | r17 after eco, 1694071 |
| hold at TT and FF, both modes | met | met (+2.9 ps at FF after the eco stage; -1.65 ps before it) | r17 after eco, 1694071 |
| setup at global route before detailed routing | within about 20 ps | +1.6 ps after repair (-25.2 ps before it); hold +8.0 ps | r16, 1694071 |
| register skew at SS after routing | about 50 ps | 94.6 ps spread at SS, 68.1 ps at FF (86.8 ps at SS at global route) | r17 before eco, 1694071 |
| mean insertion delay at SS | well below 480 ps | 393.0 ps at SS, 239.6 ps at FF | r17 before eco, 1694071 |
| SRAM clock lead over the mean register | about 60 ps | 49.0 ps at SS, 32.0 ps at FF | r17 before eco, 1694071 |
| port register skew | within 47.1 ps | 55.1 ps at SS (one register over); TT and FF within | r17 after eco, 1694071 |
| clock pin slew | 60 ps | 68.9 ps at TT on 3 of 11,060 pins | r17 after eco, 1694071 |
| router markers and shorts | none | none after the eco stage's route (4 markers and 1 short before it) | r17 after eco, 1694071 |
| data slew at SS | 280 ps | 58 pins over, worst 350 ps (111 before the eco stage) | r17 after eco, 1694071 |
| port buffers | every signal port | sign-off check passes | r17, 1694071 |
| die area | at most 47,200 um2 | 47,193 um2 (257.04 x 183.60 um) | r17, 1694071 |
| outline aspect | 1.4 | 1.400 | r11, e76586a |
| starting utilisation | 54% | 53.6% at floorplan; 56.9% in the final layout | r11, e76586a; r17, 1694071 |
| signal layers | M1 to M7 | M2 to M7 routed, M1 pins | r17, 1694071 |
| SLVT share | at most 32% | 18.3% in the final layout (24.5% at synthesis) | r17, 1694071; r11, e76586a |
| static IR drop per rail | at most 3% | VDD 3.80% (at the west pass-through fence); VSS 0.50% before the eco stage | r17 after eco, 1694071 |
| power, workload at TT | -- | 90.03 mW, SRAMs 68.25 mW | r17 before eco, 1694071 |
| placed cells | about 50,000 (estimate) | 104,897 instances after global route, 88,545 synthesised | r16, 1694071; r11, e76586a |
| `make signoff` from an empty build | at most 5 h | not shown; the stages up to sign-off took 4 h 55 min in trials r14d, r14e, r16 and r17 without an eco stage (section 6 of `runs/r17_route.rst`) | r14 to r17 |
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

* Setup at SS after routing misses by 88.1 ps (run r17), though the
  global route met timing after its repair (run r16). The worst path is a
  broadcast buffer tree from lane 2's pass register to stage 1, whose
  buffers drive 20 to 36% more load extracted than estimated; over all
  nets the extracted wire capacitance is only 3.4% above the estimate.
  Fitted against r17's extraction (`scripts/fit_layer_rc.py`),
  capacitance per um is 8 to 39% above the platform's layer values on M4
  to M7, which is where resistance-aware global routing puts critical
  nets, while layer and via resistances match (finding F6). With the
  fitted capacitance and a resistance that lumps in the detailed route's
  vias, r16's global route reads -61.4 ps and 344 failing endpoints
  instead of +1.6 ps and none, close to the 342 endpoints extracted.
  Calibrated estimates are the next candidate, not yet run in the flow. The eco stage's repair met setup again on its
  own estimates, but its route has not run.
* The eco stage ended once, on r17, run by hand: its whole-block route
  reached zero violations after 10 passes in 2 h 5 min, hold met (+2.9
  ps at FF), and setup at SS improved from -88.1 to -55.9 ps (156
  endpoints), 58 slew pins left. With kept wires its route stops on
  DRT-1231 on pins of untouched registers (runs r15 and r17, finding F4),
  so the whole-block reroute stays, at the cost of a second detailed
  route.
* `make signoff` has not been shown within 5 hours: without an eco stage
  the stages took 4 h 55 min in trials r14 to r17, and the eco stage
  about 2 h 20 min more. The detailed route's tail (passes 4 to 15,
  75 minutes for 101 violations) is spent around one spot.
* The router's last markers, its one short and the one DRC marker sit
  where the eight `u_search.g_shadow[*]` row clock gates stand within
  4 um, each with a double-spaced root net (finding F5).
* Static VDD drop is 3.74% against 3%, at the west fence, where the 528
  stage 1 registers now stand together with their input buffers and hold
  cells (r11, with the registers spread, dropped 1.62%). Not yet read.
* Hold at FF misses by 1.65 ps on two scan paths, and 111 data pins and 3
  clock pins exceed their slew limits; the eco repair mends them on its
  own estimates, unrouted. One port register, `u_render.pixel_room`,
  is clocked 56.2 ps before the mean at SS against a window of 47.1 ps.
* Register skew after routing is 94.6 ps at SS (aim about 50 ps), set by
  a few early and late registers; insertion delay is 393.0 ps.
* The integration datasheet's pin, supply, power and IR figures come
  from r17; its clock, interface budget and view timing figures still
  come from r07. `scripts/check_view_timing.py` fails on r17's sign-off
  run ("no setup slack from fill_tuser"): it reads an input's setup from
  the endpoints whose worst path starts at that input, and on r17 no
  endpoint's worst path starts at `fill_tuser`. The script needs another
  way to time each port.
* The pass-through band's tracks are not reserved, and its track use is
  not reported.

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
| `make eco` | repair of setup, hold, slew and router markers on the routed database, incremental route, extraction and before-and-after figures |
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
placement 31.5 min, detailed placement 5.6 min (r14d), clock tree 17.2
min (r14e), global route 44.8 min (r16), detailed route 2 h 42 min,
finish, GDS and views 6.3 min, sign-off about 23 min (r17). The eco stage
has never ended (see the open items).

## Status

The RTL has not changed since commit 5660f8f. A later RTL change needs a
reason from a timing or layout report, a review finding or a failing test,
and is recorded in the run table. Four surviving mutants change no output
for a legal input (`doc/verification.rst`).
