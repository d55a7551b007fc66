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
# Release 1.1, an ECO on release 1.0's routed database
# ======================================================================

# The patched copy of the sources, rebuilt on every call
ECO1_SRC  = build/eco1/src
ECO1_FLOW = FLOW_VARIANT=eco1 RTL_FILES="$(sort $(wildcard $(CURDIR)/$(ECO1_SRC)/rtl/*.v))"
ECO1_DB   = $(CURDIR)/build/flow/results/asap7/poteau_memc/eco1/6_final.odb

.PHONY: eco1-src eco1-synth eco1 eco1-views

# The copy is replaced only when its content changed, since CI reads it
# from jobs that run beside the 1.1 synthesis.
eco1-src:
	rm -rf $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new
	cp -r rtl tb $(ECO1_SRC).new/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC).new < eco/poteau_memc_eco1.patch
	if diff -r -q $(ECO1_SRC).new $(ECO1_SRC) >/dev/null 2>&1; then \
	    rm -rf $(ECO1_SRC).new; \
	else \
	    rm -rf $(ECO1_SRC) && mv $(ECO1_SRC).new $(ECO1_SRC); \
	fi

eco1-synth: eco1-src
	$(ECO1_FLOW) $(STAGE) synth
	$(ECO1_FLOW) $(STAGE) netlist

# The ECO alone, from 1.0's database after its eco stage
eco1: eco1-synth eco
	$(ECO1_FLOW) $(STAGE) eco1
	$(ECO1_FLOW) $(STAGE) finish
	$(ECO1_FLOW) $(STAGE) gds

eco1-views: eco1
	$(ECO1_FLOW) VIEWS_DB=$(ECO1_DB) VIEWS_DIR=$(CURDIR)/build/views_eco1 $(STAGE) views

# ======================================================================
# Sign-off of both releases
# ======================================================================

# Release 1.0 to its eco stage first. Then 1.0's views, sign-off and own
# checks run beside the ECO, and 1.1's after it, with summaries in
# build/signoff_own/summary.txt and build/signoff_own_eco1/summary.txt.
.PHONY: signoff signoff-base signoff-eco1

# -k lets one level's sign-off run to its end when the other fails.
signoff:
	$(MAKE) eco eco1-synth
	$(MAKE) -k -j 2 signoff-base signoff-eco1

signoff-base: views
	bash scripts/signoff_all.sh

signoff-eco1: eco1-views
	SIGNOFF_LEVEL=eco1 bash scripts/signoff_all.sh

# ======================================================================
# Continuous integration
# ======================================================================

ci:
	bash scripts/ci.sh
