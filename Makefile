# ----------------------------------------------------------------------
# Makefile   Physical flow and CI entry of poteau_memc
# ----------------------------------------------------------------------

# Runs repeat exactly only at a fixed thread count. REFINE_LANES, when
# given, overrides the RTL's lane count.
NUM_CORES ?= 4
export NUM_CORES REFINE_LANES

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

.PHONY: cts grt

cts: place
	$(STAGE) cts

grt: cts
	$(STAGE) grt

# Restart one stage from the previous database, for example make do-gpl
do-%:
	$(STAGE) --force $*

# ======================================================================
# Continuous integration
# ======================================================================

ci:
	bash scripts/ci.sh
