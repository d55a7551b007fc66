# ----------------------------------------------------------------------
# Makefile   Physical flow and CI entry of poteau_memc
# ----------------------------------------------------------------------

# Runs repeat exactly only at a fixed thread count: NUM_CORES for every
# stage but detailed routing, ROUTE_CORES for that (route and eco).
# REFINE_LANES, when given, overrides the RTL's lane count. ROUTE_END_ITER
# caps the detailed router's passes (see flow/detail_route.tcl).
NUM_CORES      ?= 4
ROUTE_CORES    ?= 12
ROUTE_END_ITER ?= 15
export NUM_CORES ROUTE_CORES ROUTE_END_ITER REFINE_LANES

STAGE = python3 scripts/flow_stage.py

.PHONY: synth floorplan pdn scan gpl stitch place ci

# ======================================================================
# Flow, results in build/flow/results/asap7/poteau_memc/base
# ======================================================================

# Each stage runs again only when the content of its inputs, scripts,
# settings or tools changed.
synth:
	$(STAGE) synth
	$(STAGE) netlist

floorplan: synth
	$(STAGE) floorplan

pdn: floorplan
	$(STAGE) pdn

scan: pdn
	$(STAGE) scan

gpl: scan
	$(STAGE) gpl

stitch: gpl
	$(STAGE) stitch

place: stitch
	$(STAGE) place

.PHONY: cts grt route eco finish gds

cts: place
	$(STAGE) cts

grt: cts
	$(STAGE) grt

route: grt
	$(STAGE) route

eco: route
	$(STAGE) eco

finish: eco
	$(STAGE) finish

gds: finish
	$(STAGE) gds

# Restart one stage from the previous database, for example make do-gpl
do-%:
	$(STAGE) --force $*

.PHONY: views

# Hand-off LEF, Liberty, netlist, SPEF and SDC in build/views
views: gds
	$(STAGE) views

# ======================================================================
# Sign-off of both speed grades
# ======================================================================

# One layout, signed off at 1.0625 GHz (poteau_memc) and then at 1.2 GHz
# (poteau_memc_fast). The own checks run once, beside the first level,
# with their summary in build/signoff_own/summary.txt. Releases 1.0 and
# 1.1 are rebuilt from their own commits (README).
.PHONY: signoff

signoff: views
	bash scripts/signoff_all.sh

# ======================================================================
# Continuous integration
# ======================================================================

ci:
	bash scripts/ci.sh
