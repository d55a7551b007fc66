# Poteau-MEMC

`poteau_memc` is the motion-extrapolation engine of an AR display
controller. It estimates one motion vector per 8x8 luma block of each
rendered frame (2560x1440 per eye, both eyes, 60 Hz) and renders the frame
again half a frame later for the 120 Hz panel. It is a flat ASAP7 hard
macro with nine SRAM macros. The signed-off release is 1.1 (commit
2c44b98), 257.04 x 183.60 um at 1.0625 GHz at the slow corner. Release 2.0,
a 1.2 GHz speed grade of the same block that is signed off at both
frequencies, is in development at the head and is not signed off: its RTL
is frozen and its first full pass has run (see below).

![routed layout of run r21](runs/r21_layout_small.png)

## Releases

| Release | Commit | Content | State |
|---|---|---|---|
| 1.0 | c718b35 | the block as first handed off | signed off by r21, r22 and r26 |
| 1.1 | 2c44b98 | STATUS bit 1 (`size_invalid`), made as a functional ECO on 1.0's routed database | signed off by r26 (run commit 4c5e5db) |
| 2.0 | head | the 1.2 GHz grade: STATUS bit 1 in the RTL, pipeline for 833.33 ps, one layout signed off at 1.2 GHz and 1.0625 GHz | in development, not signed off; RTL frozen at da11619; layout r32: SIGNOFF PASS at 1.2 GHz, OPEN (die area) at 1.0625 GHz (r33) |

The repository carries no tags, so each release is named by its commit.
Releases 1.0 and 1.1 are rebuilt from their own commits, each in a new
checkout with `build/` linked to an empty folder:

    git checkout c718b35 && make signoff    # release 1.0
    git checkout 2c44b98 && make signoff    # release 1.1, with 1.0 as its base

At 2c44b98, `make signoff` builds 1.0 to its eco stage, applies the 1.1
ECO on that database and signs off both levels (`poteau_memc` and
`poteau_memc_eco1`). At the head, `make signoff` builds the one 2.0 layout
and signs it off as `poteau_memc` and `poteau_memc_fast`.

## Release 2.0, in development

Release 2.0 is a faster grade of the same block. It carries the function
of 1.1, is implemented at 1.2 GHz (833.33 ps) at SS with hold at FF, and
the same layout is signed off again at 1.0625 GHz against the limits of
1.0. The plan is section 13 of the specification, and its review is
section 7 of `doc/design_review.rst`.

| Level | Configuration | Limits | Core clock | Bench period |
|---|---|---|---|---|
| `poteau_memc` | `signoff/poteau_memc.toml` | `signoff/poteau_memc.limits.toml` | 941.18 ps, `constraints/func.sdc` | 0.941176 ns (`design.json`) |
| `poteau_memc_fast` | `signoff/poteau_memc_fast.toml` | `signoff/poteau_memc_fast.limits.toml` | 833.33 ps, `constraints/func_fast.sdc` | 0.833333 ns (`design_fast.json`) |

Both levels share `signoff/common.toml` and judge the same netlist,
database and GDS. The testbench in `tb/` and `tests/cases/` is locked: it
is release 1.1's, and 2.0 reaches the grade without changing a test. Open
items stand in `tb/pending`.

### State of 2.0

The RTL of 2.0 is frozen at the `rtl/` of commit da11619 (specification,
section 13.9), which differs from the first freeze, caa8fba, only in the
register-port handshake. It passes the locked bench at both periods, with
coverage and mutants, and the register-port reset sweeps of
`bench/reg_port_tb.sv` (`doc/verification.rst`, sections 5 and 6).

Run r32 (`runs/r32_reg_port.rst`), a `make signoff` of da11619 from an
empty build folder in one go, built its layout to GDS and views in 4 h 34
min. Run r33 (`runs/r33_signoff.rst`) is a whole `signoff run` of each
level on that layout, with the `tb/pending` of this tree:

| Level | Verdict (r33) |
|---|---|
| `poteau_memc_fast` (1.2 GHz) | SIGNOFF PASS, 28 passed |
| `poteau_memc` (1.0625 GHz) | SIGNOFF OPEN, 27 passed; open: goals (die area 49,439 um2 against 47,200, `tb/pending`) |

Release 2.0 is not signed off: its nominal level is open on the die area.
The first full pass of caa8fba (runs r29 to r31, `runs/r30_first_pass.rst`)
is kept for its history. The table gives r32's figures; r33's sign-off
of the same layout measured the same figures.

![routed layout of run r32](runs/r32_layout_small.png)

| Target | Specification or aim | Measured | Run |
|---|---|---|---|
| core clock after routing, SS, 1.2 GHz | 833.33 ps, WNS >= 0 | +0.6 ps (TT +133.0, FF +191.7 ps), TNS 0 in every mode and corner | r32 |
| core clock after routing, SS, 1.0625 GHz | 941.18 ps, WNS >= 0 | +71.8 ps (TT +181.5, FF +240.3 ps), TNS 0 | r32 |
| hold at FF, both levels | WNS >= 0 | +3.2 ps (SS +20.9, TT +11.8 ps) after 71 cells one threshold slower | r32 |
| clock slew at TT | at most 60 ps | 54.0 ps on 13,666 register pins | r32 |
| register skew | about 50 ps at SS | 66.2 ps at SS, 41.9 ps at FF; mean insertion 419.1 / 255.1 ps | r32 |
| port skew at SS | at most 41.7 ps | 26.1 ps | r32 |
| router, DRC, LVS | 0 | 0 violations, 0 shorts, 0 opens, 0 DRC faults (103 of 513 windows) | r32 |
| IR drop, VDD / VSS | at most 3% | 0.61% / 0.50% at 1.2 GHz, 0.54% / 0.45% at 1.0625 GHz | r32 |
| power, workload at TT | -- | 105.61 mW at 1.2 GHz, 93.69 mW at 1.0625 GHz | r32 |
| cycles per block, sustained workload | at most 45 | 45 at both periods | r32 |
| outline | 1.4 wide as tall, 54% | 263.088 x 187.920 um (1.400), 53.2% at floorplan | r29 |
| die area, nominal level's goal | at most 47,200 um2 (1.0's) | 49,439 um2, listed in `tb/pending` | r32 |
| utilisation, SLVT share | SLVT at most 32% | 56.1%, 23.8% at the final layout | r32 |
| flops | -- | 13,666 (1.1: 11,060) | r32 |
| `make signoff` from an empty build | at most 5 h 30 min | 4 h 34 min (03:40:44 to 08:14:36) | r32 |
| CI | about 20 minutes | 11 min 0 s, a local `.ci/run` of 1574c98 in a new clone with an empty HOME, beside r32 | CI, 1574c98 |

### Open in 2.0

* The outline's die area (49,439 um2) is over the nominal level's locked
  goal of 47,200 um2, which is 1.0's (`tb/pending`). The fast level has no
  die-area goal yet.
* Clock slew: r32 meets 60 ps at TT (54.0 ps), but r30 and r31 missed on
  the leaves of the `u_render.u_entry_one` and `u_entry_zero` clock gates
  with the same flow. No flow stage bounds a leaf's span or repairs clock
  slew, so a later run can miss again.
* Margins: the fast grade closes at +0.6 ps of setup (a search path) and
  +3.2 ps of hold; the register skew at SS (66.2 ps) is over the 50 ps aim.
* Sign-off's RTL comparison rests on 20,000 random cycles for 2 of its
  43,278 compare points (`doc/verification.rst`, section 7).
* The register port loses a write that a core reset clears when
  `core_rst_n` rises 2 or more cfg_clk cycles after the host lowered
  `reg_req`, and may lose it when the reset ends sooner after that
  (interface specification, section 4.3).

### What changed from 1.1

* STATUS bit 1 moved from the 1.1 ECO patch into `rtl/memc_regs.v`.
* The search gets one more SAD stage (winner from cycle 22), the
  refinement reads its patch a cycle later into the luma macros' free
  cycle 28 and registers the half-pel samples in each lane (final vector
  at 38), and the renderer registers its step decode, samples, products
  and RGB write port, so a pixel beat leaves two cycles later. The slot,
  the fill positions, the vector port's timing and every output bit are
  unchanged.
* `pix_tready` reaches only eight flops: the pixel skid buffer reads its
  two entries through a pointer. The vector store works from local copies
  of the slot positions and frame size.
* Every SRAM macro asserts that it is never read and written on the same
  edge.
* The register port keeps its request up until the host lowers
  `reg_req`, so a write that a core reset clears after the core performed
  it is performed again if `reg_req` is still high when the reset ends,
  and starts a request only while `reg_req` is
  high, so a cfg reset can no longer take another access's fields
  (interface specification, section 4.3; `bench/reg_port_tb.sv`).
* The 1.1 ECO stage, patch and sign-off level left the head. The route of
  changed nets (`eco/eco_route_*`) stays in the tree for a later ECO. It
  ran at commit 2c44b98 (release 1.1), and neither the head's build nor
  CI uses it.


## Release 1.1

Release 1.1 of `poteau_memc` is commit 2c44b98, and it is **signed
off**. The files and targets named in this section are those of that
commit. Run r26 (`runs/r26_release11.rst`), a `make signoff` of commit
4c5e5db in a new checkout, gave `SIGNOFF PASS poteau_memc_eco1: 29 passed` (antenna,
rebuilt, levels, faults and record not applicable) and `SIGNOFF PASS
poteau_memc: 28 passed`, and every own check passed on both final
layouts. On its results, `signoff run signoff/poteau_memc_eco1.toml
--release` gave `SIGNOFF PASS poteau_memc_eco1: 30 passed` (the record
compared, 17 of 17 figures) and 1.0's `--release` gave `SIGNOFF PASS
poteau_memc: 29 passed`. Its build folder was a copy of run r23's, which
had built every 1.0 stage of c718b35 from an empty folder, so every 1.0
stage was up to date and the run took 1 h 29 min: the 1.1 synthesis, the ECO, 1.1's
views, and both levels' sign-off and own checks. From 4c5e5db to 2c44b98
only documents, records and `runs/signoff.csv` (as r26's `--record`
wrote it) changed. Release 1.0 is commit c718b35.

### What changed from 1.0

* STATUS bit 1 (`size_invalid`) reads 1 while FRAME_SIZE holds a size
  outside the legal range (width_blocks a multiple of 4 from 32 to 320,
  height_blocks from 2 to 180), and 0 otherwise. Processing is unchanged,
  and the bit has no side effect (interface specification, sections 4.2
  and 4.3).
* The bit is decoded from the FRAME_SIZE register in front of the read
  multiplexer, so no register, port, clock or clock gate is added. In the
  netlist only the input of `u_regs.u_read_data.q[1]` changes, a cone of
  33 cells in place of four gates (specification, section 12).
* The RTL and testbench change is `eco/poteau_memc_eco1.patch`, applied by
  `make eco1-src` to a copy in `build/eco1/src`. The `regs` run of the
  bench goes on into the size flag's checks, which `+test=size_status`
  also runs alone, and `eco/check_size_mutants.sh` catches seven planted
  faults of the flag.
* The ECO stage (`make eco1`) copies the changed cone into 1.0's routed
  database by register name, removes the gates that no longer drive
  anything, places the new cells with every other cell locked and routes
  only the nets whose pins changed, with every other wire held. The
  router does not check corner spacing against held wires, so the route
  is checked with the router's DRC against the patched database and
  repaired in rounds (specification, section 12.3). It is signed off by
  `signoff/poteau_memc_eco1.toml` (level `poteau_memc_eco1`) against the
  same limits, with a `[frozen]` table that holds ports, pins, pin order,
  outline, placement and clock tree to 1.0.
* The hand-off views are in `build/views_eco1`, and the pins, outline and
  clock tree of the LEF are those of 1.0 (`doc/release_notes.rst`,
  section 6).

### Targets of 1.1

Each figure is from run r26 at commit 4c5e5db. The 1.0 figures of the
same run are in its record, section 5.

| Target | Specification or goal | Measured |
|---|---|---|
| core clock at SS, after routing | 941.18 ps, WNS >= 0 | +3.1 ps (1.0 in r26: +3.1 ps); TT +144.1, FF +211.2 ps; shift +4,089.1 ps at SS; TNS 0 in every mode and corner |
| hold at SS, TT and FF, both modes | met | +15.9, +9.0 and +2.8 ps in both modes (as 1.0); TNS 0 |
| cells added by the ECO | at most 40 | 33 |
| cells removed | at most 10 | 4 (the gates of the old STATUS bit 1 input) |
| start cells moved or resized | none | 0 and 0 |
| nets routed again | at most 200 (0.2% of about 101,700) | 85 by sign-off's count: the 69 nets that the route script routed, the 4 nets of the removed gates, and 6 `scan_out` nets that the finish stage renames, as in 1.0, under both names |
| ECO stage, 1.0's database to 1.1's views | at most 1 h | 2,803 s (eco1 2,164, finish 49, gds 24, views 566) |
| ECO and both levels' views and sign-off after 1.0's eco stage | at most 1 h 30 min | 1 h 29 min (`make signoff` with every 1.0 stage up to date) |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged; the four removed gates listed under `except` |
| router markers and shorts | none | none; LVS 0 shorts, 0 of 101,732 nets open |
| DRC | none | 0 on the 99 windows that sign-off drew; the flow's deck on clips around the 23 places of the route's repair markers found none |
| static IR drop per rail | at most 3% | VDD 0.49%, VSS 0.50% |
| register skew at SS after routing | about 50 ps | 62.3 ps at SS, 49.2 ps at FF (as 1.0 in r26) |
| power, workload at TT | -- | 90.18 mW (1.0: 90.18 mW) |
| placed cells, utilisation, SLVT share | SLVT at most 32% | 100,470; 57.4%; 18.8% |
| views | `check_views.py` passes | 28 ports, 1,516 bits agree in LEF, both Liberty files and the netlist |

### Open in 1.1

* `make signoff` of both levels from an empty build folder in one run has
  not been made. r23 built 1.0's stages from empty (5 h 07 min to its eco
  stage), and r26 took the rest (1 h 29 min), about 6 h 36 min together.
  Run r27 started one from empty beside r26 and was stopped 18 minutes
  into its detailed route, which could not end within the session; its build folder holds every stage to
  the global route, whose figures equal r21's (+3.9 ps setup, +7.5 ps
  hold, 106,095 instances).
* Register skew 62.3 ps at SS against the aim of about 50 ps (C1), the
  pass-through band's tracks not reserved (C5), and CI at 43.4 minutes
  against 20 (C11), as listed in finding E5.
* The ECO route's repair leaves four markers of the router's DRC at one
  via of `u_regs.eco1_net3`, on a line where the check reports many
  markers on 1.0's own route; the flow's deck finds nothing there.
* The ECO stage met its one-hour aim with 13 minutes to spare after
  three route rounds; each further round costs 5 to 6 minutes.
* In r26 the two levels' sign-offs did not overlap in time, so `make
  signoff` has not shown the memory of two whole sign-offs at once. Two
  `--release` runs side by side, beside a global route, ran out of the
  machine's 48 GB (r26's record, section 8).

## Release 1.0

Release 1.0 of `poteau_memc` is commit c718b35, and it is **signed off**.
Run r21 (`runs/r21_clean.rst`), a `make signoff` from an empty build
folder, gave `SIGNOFF PASS` (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable), every one of the project's
own checks passed, and it took 4 h 40 min from start to the end of those
checks. `signoff run signoff/poteau_memc.toml --release` on the same
results gave `SIGNOFF PASS poteau_memc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (the record compared, 17 of 17 figures). The run's stage inputs are those of commit
f94ad15, and at the release commit every stage of that build folder is
up to date (the record, section 9). Run r22, a `make signoff` from a new
checkout of c718b35 on another machine of the same kind, gave `SIGNOFF
PASS` again in 6 h 05 min (`runs/runs.rst`), and run r26 signed off r23's
rebuild of it beside 1.1 (`SIGNOFF PASS poteau_memc: 28 passed`, setup
+3.1 ps at SS, hold +2.8 ps at FF). The hand-off files and how
to build them are listed in `doc/release_notes.rst`, and
`doc/integration.rst` is the integration datasheet.

### Targets of 1.0

Each figure names its run (`runs/runs.rst`). Run r21 ran the flow files
of commit 21954da and the sign-off configuration of f94ad15 (its record,
section 1).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock at SS, after routing | 941.18 ps, WNS >= 0 | +3.0 ps after 62 threshold swaps (-16.3 ps on 6 endpoints before them); TT +139.2, FF +210.7 ps; TNS 0 in every mode and corner | r21, f94ad15 |
| hold at TT and FF, both modes | met | functional and shift alike: +0.4 ps at FF, +9.4 ps at TT, +18.4 ps at SS; TNS 0 | r21, f94ad15 |
| setup at global route before detailed routing | within about 20 ps | +3.9 ps after repair, hold +7.5 ps (+6.7 ps with the scan ports free), no slew miss | r21, f94ad15 |
| register skew at SS after routing | about 50 ps | 60.8 ps spread at SS, 47.4 ps at FF (r20: 63.4 and 49.5 ps) | r21, f94ad15 |
| mean insertion delay at SS | well below 480 ps | 394.4 ps at SS, 240.5 ps at FF | r21, f94ad15 |
| port register skew | within 47.1 ps | 29.0 ps at SS, 21.1 ps at TT, 16.7 ps at FF | r21, f94ad15 |
| clock pin slew | 60 ps | 58.6 ps at TT, none over | r21, f94ad15 |
| router markers and shorts | none | none, route ended after 8 passes in 1 h 48 min | r21, f94ad15 |
| data slew at SS | 280 ps | none over, worst 250.4 ps | r21, f94ad15 |
| port buffers | every signal port | sign-off check passes | r21, f94ad15 |
| die area | at most 47,200 um2 | 47,193 um2 (257.04 x 183.60 um) | r21, f94ad15 |
| outline aspect | 1.4 | 1.400 | r11, e76586a |
| starting utilisation | 54% | 53.6% at floorplan; 57.4% in the final layout | r11, e76586a; r21, f94ad15 |
| signal layers | M1 to M7 | M2 to M7 routed, M1 pins | r21, f94ad15 |
| SLVT share | at most 32% | 18.9% in the final layout | r21, f94ad15 |
| static IR drop per rail | at most 3% | VDD 0.50%, VSS 0.45% | r21, f94ad15 |
| power, workload at TT | -- | 90.17 mW, SRAMs 68.25 mW, clock 6.50 mW (estimates, SRAM models) | r21, f94ad15 |
| placed cells | about 50,000 (estimate) | 100,531 placed cells in the final layout, of them 1,763 clock tree buffers, 999 dummy loads and 1,361 hold cells; 106,095 instances after global route, 88,545 synthesised | r21, f94ad15 |
| `make signoff` from an empty build | at most 5 h | 4 h 40 min (09:04:52 to 13:44:49), eco stage kept the route | r21, f94ad15 |
| CI | about 20 minutes | 31.6 minutes at the landing of 0129e52 (26.3 minutes with synthesis cached at 6d9b377) | CI, 0129e52 and 6d9b377 |

### Throughput

The bench figures come from `signoff run signoff/poteau_memc.toml --only
lock,design,bench,coverage,mutants` in CI at commit e76586a, whose RTL is
that of 5660f8f, and the frame-pair figures are derived from them at
1.0625 GHz. The sign-off run of r21 read the same workload figures
(`block_cycles` 45, 79,927 cycles), and its stall run passed the bench.

| Figure | Requirement | Measured |
|---|---|---|
| cycles from one block's first search-window read to the next block's, sustained two-block-row workload | at most 45 | 45 (79,927 cycles in the run) |
| stall run, ready and valid withdrawn at random on 30% of cycles | pixels and vectors equal to the unstalled run | equal |
| both eyes' 115,200 blocks at 45 cycles | within 8.3 ms | 5,184,000 cycles, 4.88 ms |
| both eyes' 7,372,800 pixels at two per cycle | within 8.3 ms, overlapped by block row | 3,686,400 cycles, 3.47 ms |

### Open in 1.0

Nothing of 1.0 fails sign-off. The items below are aims not yet reached
or weaknesses found in the runs.

* Register skew after routing is 60.8 ps at SS and 47.4 ps at FF, against
  an aim of about 50 ps at SS.
* Hold at FF has +0.4 ps left on its worst path, from `u_fill` to an SRAM
  data input, whose timing rests on the typical-only SRAM model.
* Any eco repair that moves a pin still sends 1.0's eco stage into a
  whole-block route of about two hours (r17: 2 h 5 min), because a route
  of only the changed nets stopped on DRT-1231 (r11, r18, r20) or swept
  the whole die. `make signoff` stays within 5 hours only while the
  threshold swaps suffice, as they did in r21 (62 cells). The 1.1 ECO
  routes its changed nets alone (`eco/eco_route_nets.tcl`), and 1.0's
  eco stage is left as released.
* The detailed route spends its last passes at the shadow rows (finding
  F5): r21's last 38 violations lay there, and passes 5 and 6 took
  17.5 minutes on one or two threads.
* The place stage's `optimize_mirroring` does not repeat exactly: from
  the same database it mirrored 29,749 cells in r21 and 29,747 in r20,
  so runs differ slightly from that stage on.
* The pass-through band's tracks are not reserved;
  `scripts/report_band.py` reports their use (r17: 30.9% of the band's
  M6 and 18.7% of its M4 track length for the 528 stage-to-stage paths).
* `flow/clock_taps.tcl` walks a gate's clock tree twice in like ways
  (`registers_below` and `regroup_gated_leaves`).
* CI takes about 30 minutes against the 20-minute aim (section Commands).

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration datasheet, release notes |
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | top-level testbench, SRAM and clock-gate models (locked) |
| `bench/` | benches outside the locked one: register-port reset sweeps |
| `model/` | Python reference model, case generator and schedule check |
| `tests/cases/` | generated test inputs and expected outputs |
| `constraints/` | SDC by mode and grade (`func.sdc` at 1.0625 GHz, `func_fast.sdc` at 1.2 GHz, `shift.sdc`) |
| `flow/` | ORFS synthesis settings and the Tcl stages after it |
| `scripts/` | flow stage driver, CI recipe, view and own checks |
| `eco/` | route of changed nets on a routed database, run by the 1.1 ECO at 2c44b98 and used by neither the head's build nor CI |
| `signoff/` | sign-off configuration of both grades and their limits; the open items are in `tb/pending` |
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
--only lock,design,bench,coverage,mutants` and `signoff run
signoff/poteau_memc_fast.toml --only lock,design,bench`, repeats the bench
with the RTL's assertions on at both periods (the sign-off bench builds
without them), runs the four-state reset simulation and the register-port
reset sweeps, takes the flow through
a quick global placement, runs `signoff run --early` of both levels on the
placed database and holds it to the floorplan, scan and fence targets. The
quick placement (`GPL_MODE=quick`) leaves out the placer's timing-driven and
routability-driven runs; the floorplan, pins, fences and taps that these
checks read are placed as in the full stage. The checks that read only
the RTL run beside the flow, and the checks of the placed database after
it. A local run of `.ci/run` in a new clone with an empty HOME took 10 min
55 s at commit 5b9b744, beside a sign-off run; the flow to the quick
placement took 421 s of it. In release 1.1, with the full placement, it
took 43.4 to 57 minutes.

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
| `make eco` | repair on the routed database: first threshold-voltage swaps, which keep every wire (drivers of slew misses and setup paths to SLVT, hold paths one threshold slower); then the resizer only for what still misses, with the whole block routed again on the repair's guides; the route is kept when nothing else misses; extraction and before-and-after figures |
| `make finish`, `make gds` | fill, decap, final database, DEF and netlist, then GDS |
| `make views` | hand-off LEF, Liberty at SS and FF, netlist, SPEF and SDC in `build/views` |
| `make signoff` | the 2.0 layout to its views, then `signoff run signoff/poteau_memc.toml --record` beside the own checks (scan shift on the final netlist with its self-test, four-state reset simulation, utilisation and SLVT share, clock skew and SRAM lead per corner), then `signoff run signoff/poteau_memc_fast.toml --record`; summary in `build/signoff_own/summary.txt` |
| `python3 model/make_cases.py --out tests/cases` | regenerate the cases from the model |
| `scripts/run_bench_assert.sh` | the twelve bench runs with the RTL's assertions on, at both grades' periods |
| `scripts/run_reg_port_bench.sh [FILE]` | core and cfg resets swept across register accesses (`bench/reg_port_tb.sv`) at both periods with 4 and 8 lanes; FILE replaces `rtl/memc_regs.v` |
| `scripts/report_utilisation.sh DB`, `scripts/check_floorplan.sh DB` | utilisation and SLVT share, floorplan and scan targets |
| `python3 scripts/fit_layer_rc.py --def DEF --spef SPEF --run RUN --out FILE` | capacitance and resistance per um of each routing layer and resistance of each via, fitted to a routed layout's extraction, written as `set_layer_rc` commands |
| `python3 scripts/report_band.py --def DEF [--sta STA.tsv] [--run RUN] [--out FILE]` | the pass-through band on a routed DEF: routed length per layer of the 528 stage-to-stage paths and its share inside the band, track length and use in the band on M2, M4 and M6 by those nets and by all others, and with a sign-off run's `timing/func/SS/sta.tsv` the setup and hold slack of the stage 2 data pins; fails on a DEF without routed wires |
| `PORTS_DB=DB PORTS_SPEF=SPEF PORTS_SDC=SDC PORTS_CORNER=slow\|fast FLOW_DIR=DIR NUM_CORES=1 openroad -exit scripts/report_port_slacks.tcl` | worst setup (slow) or hold (fast) slack of every port bus of a routed database, with the bits below zero, timed and without a path; a report for the run records, not a check |
| `scripts/check_fences_selftest.sh DB` | the place stage's fence check on a placed database, then on three faults planted in it (a register out of its fence, a fence without its group, a group short of members), each of which it must catch |

A stage is rebuilt when the content of its inputs changes, and `make
do-STAGE` forces one. `FLOW_VARIANT=NAME python3 scripts/flow_stage.py
STAGE` runs a stage in a separate variant folder from a copied database.
`build/` should be a link to a cache folder outside the checkout. Every
stage runs at `NUM_CORES` threads (4), detailed routing and the eco route
at `ROUTE_CORES` (12), and results repeat exactly only at the same counts.
Detailed routing and the eco route each need about 30 to 40 GB of memory,
so nothing large should run beside them on a 48 GB machine. The 1.1 ECO's
route holds one database and peaked at 6.0 GB (r26).

On the 2.0 layout the stages took, in runs r29 and r30: synthesis 5.6
min, global placement 49.3 min, detailed placement 13.2 min, clock tree
19.3 min, global route 64.0 min, detailed route 77.5 min, the eco stage
7.7 min (threshold swaps, route kept), finish and GDS 0.8 min, views 5.9
min, the nominal level's sign-off beside the own checks 23.9 min and the
fast level's 21.1 min, 4 h 50 min in all. The flow's run-time changes
of run r31 (the scan pins off the placer's repairs, the tree's setup
repair without buffer removal, the global route's repairs in a session of
their own) brought global placement to 18.8 min, detailed placement to
8.1 min, the clock tree to 14.7 min and the global route to 36.6 min;
run r31, which ran every stage of the layout with them, adds up to 3 h 49
min (`runs/r30_first_pass.rst`, sections 7 and 8). Run r32, a `make
signoff` of da11619 from an empty build folder in one go, took 4 h 34
min with the CI run beside its global placement (`runs/r32_reg_port.rst`).
On a built layout, `make signoff` finds every stage up to date and signs
off both levels in about 64 min (run r33).
When the eco stage must route again, the whole-block route adds about 1 h
20 min.

## Status

The RTL of release 2.0 is frozen: it is the `rtl/` of commit da11619,
whose layout (run r32) passes sign-off at 1.2 GHz and is open at
1.0625 GHz on the die area alone (run r33; specification, section 13.9).
It changed the first freeze, caa8fba, only in the register-port
handshake, after two failing reset cases. Its pipeline was written into
the specification (section 13) and reviewed before the RTL changed, and the
locked bench passes at both periods. From the freeze on, an RTL change
needs a reason from a timing or layout report, a review finding or a
failing test, and is recorded in the run table. The RTL of release 1.0 is
that of commit c718b35, and release 1.1 changes it only through its ECO
patch at 2c44b98.
