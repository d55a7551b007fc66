#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flow_stage.py   Run a flow stage when the content of its inputs changed
# ----------------------------------------------------------------------

import argparse
import glob
import hashlib
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
WORK = ROOT / "build" / "flow"
# A variant other than base keeps its databases and stamps apart, for a
# trial that starts from a copy of a base database.
VARIANT_NAME = os.environ.get("FLOW_VARIANT", "base")
VARIANT = pathlib.PurePath("asap7", "poteau_memc", VARIANT_NAME)
RESULTS = WORK / "results" / VARIANT
REPORTS = WORK / "reports" / VARIANT
LOGS = WORK / "logs" / VARIANT
STAMPS = WORK / "stamps" if VARIANT_NAME == "base" else WORK / "stamps" / VARIANT_NAME

NUM_CORES = os.environ.get("NUM_CORES", "4")
# Detailed routing scales with threads where the other stages hardly do,
# so it has its own pinned count.
ROUTE_CORES = os.environ.get("ROUTE_CORES", "12")
# Search-and-repair passes of the detailed router (see detail_route.tcl)
ROUTE_END_ITER = os.environ.get("ROUTE_END_ITER", "15")
# Late clock gates moved to earlier tree nets after global routing (1) or not (0)
GRT_MOVE_GATES = os.environ.get("GRT_MOVE_GATES", "1")
# GPL_MODE = quick (CI only) places without the timing-driven and
# routability-driven runs; the pins are placed as in the full stage.
GPL_MODE = os.environ.get("GPL_MODE", "full")
if GPL_MODE not in ("full", "quick"):
    sys.exit(f"flow: GPL_MODE must be full or quick, not {GPL_MODE!r}")
REFINE_LANES = os.environ.get("REFINE_LANES", "")

# The platform list is replaced on make's command line, because the
# platform's config.mk overwrites DONT_USE_CELLS.
DONT_USE = "*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

SLOW_LIBS = sorted(
    str(path)
    for tag in ("LVT", "RVT", "SLVT")
    for path in (PLATFORM / "lib" / "NLDM").glob(f"asap7sc7p5t_*_{tag}_SS_nldm_2*.lib*")
)
MACRO_NAMES = ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")
MACRO_LIBS = [str(PLATFORM / "lib" / "NLDM" / f"{name}.lib") for name in MACRO_NAMES]
LEFS = [str(PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
LEFS += [str(PLATFORM / "lef" / f"{name}.lef") for name in MACRO_NAMES]


def rtl_files():
    given = os.environ.get("RTL_FILES")
    if given:
        return given.split()
    return sorted(glob.glob(str(ROOT / "rtl" / "*.v")))


def sdc_file():
    return os.environ.get("FLOW_SDC", str(ROOT / "constraints" / "func_fast.sdc"))


def openroad(script, threads=None):
    return ["openroad", "-exit", "-no_splash", "-threads", threads or NUM_CORES, str(ROOT / "flow" / script)]


def orfs_make(*targets):
    return [
        "make", "-f", str(FLOW_HOME / "Makefile"),
        f"DESIGN_CONFIG={ROOT / 'flow' / 'config.mk'}",
        f"WORK_HOME={WORK}",
        f"NUM_CORES={NUM_CORES}",
        f"DONT_USE_CELLS={DONT_USE}",
        f"REFINE_LANES={REFINE_LANES}",
        f"RTL_FILES={' '.join(rtl_files())}",
        f"FLOW_SDC={sdc_file()}",
        *targets,
    ]


def skew_commands(database, parasitics):
    """Clock skew and insertion delay, one session for each corner."""
    return [
        ["env", f"SKEW_DB={database}", f"SKEW_CORNER={corner}", f"SKEW_PARASITICS={parasitics}",
         "openroad", "-exit", "-no_splash", "-threads", NUM_CORES,
         str(ROOT / "scripts" / "report_clock_skew.tcl")]
        for corner in ("slow", "fast")
    ]


def views_database():
    return os.environ.get("VIEWS_DB", str(RESULTS / "6_final.odb"))


VIEWS = pathlib.Path(os.environ.get("VIEWS_DIR", str(ROOT / "build" / "views")))
VIEW_FILES = ["poteau_memc.lef", "poteau_memc_ss.lib", "poteau_memc_ff.lib", "poteau_memc.v",
              "poteau_memc_ss.spef", "poteau_memc_ff.spef", "poteau_memc.sdc"]


def views_commands():
    """Liberty and SPEF one corner a session, then LEF, netlist and SDC."""
    places = [f"VIEWS_DB={views_database()}", f"VIEWS_DIR={VIEWS}"]
    timing = [
        ["env", *places, f"VIEWS_CORNER={corner}", *openroad("views_timing.tcl")]
        for corner in ("slow", "fast")
    ]
    return [
        *timing,
        ["env", *places, *openroad("views_abstract.tcl")],
        [sys.executable, str(ROOT / "scripts" / "check_views.py"), str(VIEWS)],
    ]


def extract_command(database, spef):
    return ["env", f"EXTRACT_DB={RESULTS / database}", f"EXTRACT_SPEF={RESULTS / spef}",
            "openroad", "-exit", "-no_splash", "-threads", NUM_CORES,
            str(ROOT / "scripts" / "extract_spef.tcl")]


def eco_commands():
    """Extraction, repair, routing, then extraction and figures again."""
    return [
        extract_command("5_route.odb", "5_route.spef"),
        openroad("eco.tcl"),
        openroad("eco_route.tcl", ROUTE_CORES),
        extract_command("5_3_eco.odb", "5_3_eco.spef"),
        openroad("eco_report.tcl"),
    ]


def synth_commands():
    return [orfs_make("do-yosys-canonicalize", "do-yosys")]


def netlist_commands():
    flatten = ["yosys", "-q", "-c", str(ROOT / "flow" / "synth_flatten.tcl")]
    cells = [sys.executable, str(ROOT / "scripts" / "flow_cells.py"), str(RESULTS / "1_synth.v"),
             "--lef", *LEFS, "--report", str(REPORTS / "1_synth_cells.rpt")]
    return [flatten, cells]


STAGES = {
    "synth": {
        "inputs": lambda: rtl_files() + [sdc_file(), "flow/config.mk", "flow/synth_units.tcl"],
        "settings": lambda: [DONT_USE, REFINE_LANES, NUM_CORES],
        "tools": [["yosys", "-V"]],
        "outputs": ["1_2_yosys.v"],
        "commands": synth_commands,
    },
    "netlist": {
        "inputs": lambda: [RESULTS / "1_2_yosys.v", "flow/synth_flatten.tcl", "scripts/flow_cells.py"],
        "tools": [["yosys", "-V"]],
        "outputs": ["1_synth.v"],
        "commands": netlist_commands,
    },
    "floorplan": {
        "inputs": lambda: [RESULTS / "1_synth.v", "flow/floorplan.tcl", "flow/pins.tcl", "flow/platform.tcl"],
        "outputs": ["2_1_floorplan.odb"],
        "commands": lambda: [openroad("floorplan.tcl")],
    },
    "pdn": {
        "inputs": lambda: [RESULTS / "2_1_floorplan.odb", "flow/pdn.tcl", "flow/platform.tcl"],
        "outputs": ["2_2_pdn.odb"],
        "commands": lambda: [openroad("pdn.tcl")],
    },
    "scan": {
        "inputs": lambda: [RESULTS / "2_2_pdn.odb", "flow/scan.tcl", "flow/platform.tcl"],
        "outputs": ["2_3_scan.odb"],
        "commands": lambda: [openroad("scan.tcl")],
    },
    "gpl": {
        "inputs": lambda: [RESULTS / "2_3_scan.odb", sdc_file(), "flow/global_place.tcl", "flow/pass_stages.tcl",
                           "flow/pins.tcl", "flow/platform.tcl"],
        "settings": lambda: [NUM_CORES] + ([GPL_MODE] if GPL_MODE != "full" else []),
        "outputs": ["3_1_gpl.odb"],
        "commands": lambda: [openroad("global_place.tcl")],
    },
    "stitch": {
        "inputs": lambda: [RESULTS / "3_1_gpl.odb", "flow/scan_stitch.tcl", "flow/gate_groups.tcl",
                           "flow/platform.tcl"],
        "outputs": ["3_2_stitch.odb"],
        "commands": lambda: [openroad("scan_stitch.tcl")],
    },
    "place": {
        "inputs": lambda: [RESULTS / "3_2_stitch.odb", sdc_file(), "flow/detail_place.tcl",
                           "flow/report_place.tcl", "flow/fences.tcl", "flow/platform.tcl", "scripts/flow_cells.py",
                           "scripts/flow_image.py"],
        "outputs": ["3_place.odb", "3_place.def", "3_place.v"],
        "commands": lambda: [
            openroad("detail_place.tcl"),
            openroad("report_place.tcl"),
            ["env", f"IMAGE_DEF={RESULTS / '3_place.def'}", f"IMAGE_PNG={REPORTS / '3_place.png'}",
             "klayout", "-zz", "-r", str(ROOT / "scripts" / "flow_image.py")],
            [sys.executable, str(ROOT / "scripts" / "flow_cells.py"), str(RESULTS / "3_place.v"),
             "--lef", *LEFS, "--report", str(REPORTS / "3_place_cells.rpt")],
        ],
    },
    "cts": {
        "inputs": lambda: [RESULTS / "3_place.odb", sdc_file(), "flow/cts.tcl", "flow/cts_hold.tcl",
                           "flow/clock_taps.tcl", "flow/report_cts.tcl", "flow/platform.tcl",
                           "flow/corners.tcl", "scripts/report_clock_skew.tcl"],
        "outputs": ["4_1_cts.odb", "4_cts.odb"],
        "commands": lambda: [
            openroad("cts.tcl"),
            openroad("cts_hold.tcl"),
            openroad("report_cts.tcl"),
            *skew_commands(RESULTS / "4_cts.odb", "placement"),
        ],
    },
    "grt": {
        "inputs": lambda: [RESULTS / "4_cts.odb", sdc_file(), "flow/global_route.tcl", "flow/grt_repair.tcl",
                           "flow/grt_common.tcl", "flow/platform.tcl", "flow/corners.tcl", "flow/clock_taps.tcl",
                           "scripts/congestion_image.py", "scripts/report_clock_skew.tcl"],
        "settings": lambda: [NUM_CORES, GRT_MOVE_GATES],
        "outputs": ["5_grt.odb"],
        "commands": lambda: [
            # Routing, then the repairs in a session of their own (grt_repair.tcl)
            openroad("global_route.tcl"),
            openroad("grt_repair.tcl"),
            [sys.executable, str(ROOT / "scripts" / "congestion_image.py"), str(RESULTS / "5_grt.guide"),
             str(REPORTS / "5_grt_congestion.png")],
            *skew_commands(RESULTS / "5_grt.odb", "global_routing"),
        ],
    },
    "route": {
        "inputs": lambda: [RESULTS / "5_grt.odb", "flow/detail_route.tcl", "flow/platform.tcl"],
        "settings": lambda: [ROUTE_CORES, ROUTE_END_ITER],
        "outputs": ["5_route.odb"],
        "commands": lambda: [openroad("detail_route.tcl", ROUTE_CORES)],
    },
    "eco": {
        "inputs": lambda: [RESULTS / "5_route.odb", sdc_file(), "flow/eco.tcl", "flow/eco_route.tcl",
                           "flow/eco_figures.tcl", "flow/eco_vt.tcl", "flow/eco_report.tcl", "flow/platform.tcl",
                           "flow/corners.tcl", "scripts/extract_spef.tcl"],
        "settings": lambda: [NUM_CORES, ROUTE_CORES, ROUTE_END_ITER],
        "outputs": ["5_3_eco.odb"],
        "commands": eco_commands,
    },
    "finish": {
        "inputs": lambda: [RESULTS / "5_3_eco.odb", "flow/finish.tcl", "flow/platform.tcl",
                           "scripts/flow_image.py"],
        "outputs": ["6_final.odb", "6_final.def", "6_final.v"],
        "commands": lambda: [
            openroad("finish.tcl"),
            ["env", f"IMAGE_DEF={RESULTS / '6_final.def'}", f"IMAGE_PNG={REPORTS / '6_final.png'}",
             "klayout", "-zz", "-r", str(ROOT / "scripts" / "flow_image.py")],
        ],
    },
    "gds": {
        "inputs": lambda: [RESULTS / "6_final.def", "flow/config.mk"],
        "outputs": ["6_final.gds"],
        "tools": [["klayout", "-v"]],
        "commands": lambda: [orfs_make("do-gds")],
    },
    # The hand-off views leave the results folder, so their outputs are
    # absolute paths. VIEWS_PARASITICS = placement serves unrouted trials only.
    "views": {
        "inputs": lambda: [views_database(), sdc_file(), "flow/views_timing.tcl", "flow/views_abstract.tcl",
                           "flow/platform.tcl", "flow/corners.tcl", "scripts/check_views.py"],
        "settings": lambda: [NUM_CORES, os.environ.get("VIEWS_PARASITICS", "extraction")],
        "outputs": [str(VIEWS / name) for name in VIEW_FILES],
        "commands": views_commands,
    },
}
ORDER = list(STAGES)


def digest(stage):
    spec = STAGES[stage]
    hasher = hashlib.sha256()
    for name in spec["inputs"]():
        path = pathlib.Path(name)
        if not path.is_absolute():
            path = ROOT / path
        if not path.is_file():
            sys.exit(f"flow: {stage} needs {path}, which does not exist")
        hasher.update(str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path).encode())
        hasher.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in spec.get("settings", lambda: [NUM_CORES])():
        hasher.update(setting.encode())
    for tool in spec.get("tools", [["openroad", "-version"]]):
        version = subprocess.run(tool, capture_output=True, text=True, check=True).stdout
        hasher.update(version.encode())
    return hasher.hexdigest()


def run(stage, force):
    spec = STAGES[stage]
    stamp = STAMPS / f"{stage}.sha256"
    wanted = digest(stage)
    outputs_there = all((RESULTS / name).is_file() for name in spec["outputs"])
    if not force and outputs_there and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"flow: {stage} is up to date")
        return

    for folder in (RESULTS, REPORTS, LOGS, STAMPS):
        folder.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)

    environment = dict(os.environ,
                       FLOW_HOME=str(FLOW_HOME), FLOW_DIR=str(RESULTS), REPORTS_DIR=str(REPORTS),
                       FLOW_SDC=sdc_file(), NUM_CORES=NUM_CORES, ROUTE_CORES=ROUTE_CORES,
                       ROUTE_END_ITER=ROUTE_END_ITER, GRT_MOVE_GATES=GRT_MOVE_GATES, GPL_MODE=GPL_MODE,
                       REFINE_LANES=REFINE_LANES,
                       FLOW_LIBS=" ".join(SLOW_LIBS + MACRO_LIBS), TMPDIR="/tmp")
    log_path = LOGS / f"{stage}.log"
    start = time.time()
    with open(log_path, "w") as log:
        for command in spec["commands"]():
            log.write("$ " + " ".join(command) + "\n")
            log.flush()
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT)
            if result.returncode != 0:
                sys.exit(f"flow: {stage} failed with exit {result.returncode}, see {log_path}")
    elapsed = time.time() - start

    missing = [name for name in spec["outputs"] if not (RESULTS / name).is_file()]
    if missing:
        sys.exit(f"flow: {stage} left no {', '.join(missing)}, see {log_path}")
    stamp.write_text(wanted + "\n")
    with open(LOGS / "times.txt", "a") as times:
        times.write(f"{stage:<10} {elapsed:8.1f} s  {time.strftime('%Y-%m-%d %H:%M:%S')}\n")
    print(f"flow: {stage} done in {elapsed:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=ORDER)
    parser.add_argument("--force", action="store_true", help="rerun from the previous database")
    args = parser.parse_args()
    run(args.stage, args.force)


if __name__ == "__main__":
    main()
