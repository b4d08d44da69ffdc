# ==============================================================================
# Makefile
# Implementation flow of cpr_slice
# ==============================================================================

DESIGN_CONFIG := $(CURDIR)/flow/config.mk
WORK_HOME     := $(CURDIR)/build/cpr_slice
RESULTS       := $(WORK_HOME)/results/asap7/cpr_slice/base

include flow/dont_use.mk

NUM_CORES ?= 8

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

STAMPS = python3 flow/stage_stamps.py

.PHONY: flow stamps synth floorplan place cts route finish ci-flow check-placed check-floorplan early pictures bumps clean-flow

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

# Each stage is kept by the content of its inputs (flow/stage_stamps.py), so
# a new checkout or a restored build folder redoes only what changed. ORFS
# does not track the project's hooks, which the stamps also cover.
flow: finish

stamps:
	mkdir -p $(RESULTS)
	$(STAMPS) check $(RESULTS)

synth: stamps
	$(ORFS) synth
	$(STAMPS) record $(RESULTS) synth

floorplan: synth
	$(ORFS) floorplan
	$(STAMPS) record $(RESULTS) floorplan

place: floorplan
	$(ORFS) place
	$(STAMPS) record $(RESULTS) place

cts: place
	$(ORFS) cts
	$(STAMPS) record $(RESULTS) cts

route: cts
	$(ORFS) route
	$(STAMPS) record $(RESULTS) route

finish: route
	$(ORFS) finish
	$(STAMPS) record $(RESULTS) finish

# ------------------------------------------------------------------------------
# Timing ECO on the routed database
# ------------------------------------------------------------------------------

# The delivered layout is the flow variant eco, in results/asap7/cpr_slice/eco:
# the routed database of the flow with the last setup misses mended by Vt
# swaps (flow/eco.tcl), which move no cell and change no wire, finished to
# GDS. The stage is kept by the content of its inputs like the flow's.
ECO_RESULTS := $(WORK_HOME)/results/asap7/cpr_slice/eco

ORFS_ECO = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=eco \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)'

ECO_START = rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) && \
	cp $(RESULTS)/1_synth.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc $(ECO_RESULTS)/

ECO_STEP = $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

.PHONY: eco eco-vt

eco-vt: route
	if ! $(STAMPS) current $(ECO_RESULTS) eco; then \
		$(ECO_START) && \
		$(ECO_STEP) RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract && \
		$(ECO_STEP) RUN_LOG_NAME_STEM=5_4_eco_vt ECO_STEP=vt && \
		$(ECO_STEP) RUN_LOG_NAME_STEM=5_4_eco_vt_apply ECO_STEP=vt_apply && \
		cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb && \
		$(ORFS_ECO) do-finish do-gds && \
		$(STAMPS) record $(ECO_RESULTS) eco; \
	fi

# An alternative to the Vt swaps that also repairs hold, by sizing and
# buffering, and routes every net again. It writes the same variant and
# leaves it unstamped, so that the next 'make eco-vt' replaces it.
eco: route
	$(ECO_START)
	$(ECO_STEP) RUN_LOG_NAME_STEM=5_4_eco_extract ECO_STEP=extract
	$(ECO_STEP) RUN_LOG_NAME_STEM=5_4_eco_repair ECO_STEP=repair
	cp $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish do-gds

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Builds every stage that is not current up to the delivered layout, the
# ECO included, then runs the sign-off command, the project's own checks and
# the hand-off views on it (flow/signoff.sh).
.PHONY: signoff

signoff: eco-vt
	VARIANT=eco NUM_CORES=$(NUM_CORES) sh flow/signoff.sh

# ------------------------------------------------------------------------------
# CI flow and checks
# ------------------------------------------------------------------------------

ci-flow: floorplan
	$(ORFS) 3_3_place_gp
	$(MAKE) check-placed PLACED_ODB=$(RESULTS)/3_3_place_gp.odb

# The checks take the detailed placement where it exists, and the global
# placement otherwise.
PLACED_ODB ?= $(lastword $(wildcard $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb))

check-placed:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
		CHECK_ODB=$(PLACED_ODB)

check-floorplan:
	openroad -python -no_splash -exit flow/check_floorplan.py $(PLACED_ODB)

early:
	signoff run signoff/cpr_slice.toml --early $(PLACED_ODB) --out build/signoff/early -j 4

# ------------------------------------------------------------------------------
# Pictures and generated views
# ------------------------------------------------------------------------------

PICTURE_NAME ?= $(basename $(notdir $(PLACED_ODB)))

pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(PLACED_ODB) PICTURE_DIR=runs PICTURE_NAME=$(PICTURE_NAME) \
		openroad -no_splash -exit -threads 4 flow/layout_picture.tcl

bumps:
	openroad -python -no_splash -exit flow/bumps.py $(RESULTS)/2_floorplan.odb flow/power_sources.toml

# Static drop map of each rail at IR_SCALE times the workload power of the
# sign-off run, fed at the bump points of flow/power_sources.toml
# (flow/ir_map.tcl). It fails at 3% of VDD on either rail. The pictures go
# to runs/IR_NAME_vdd.png and _vss.png when IR_NAME is given, else to IR_DIR.
IR_ODB      ?= $(WORK_HOME)/results/asap7/cpr_slice/$(VARIANT)/6_final.odb
IR_SCALE    ?= 1.25
IR_DIR      ?= $(CURDIR)/build/ir_map
IR_ACTIVITY ?= build/signoff/cpr_slice/activity/activity.tcl
IR_PICTURE   = $(if $(IR_NAME),runs/$(IR_NAME),$(IR_DIR)/ir)

IR_ENV = IR_ODB=$(IR_ODB) IR_SPEF=$(basename $(IR_ODB)).spef IR_ACTIVITY=$(IR_ACTIVITY) \
	IR_SOURCES=flow/power_sources.toml IR_SCALE=$(IR_SCALE) IR_DIR=$(IR_DIR) IR_PICTURE=$(IR_PICTURE)

.PHONY: ir-map

ir-map:
	$(IR_ENV) IR_STEP=power openroad -no_splash -exit -threads 1 flow/ir_map.tcl
	status=0; for rail in VDD VSS; do \
		$(IR_ENV) IR_STEP=$$rail openroad -no_splash -exit -threads 1 flow/ir_map.tcl || status=1; \
	done; exit $$status

# Hand-off views of the routed block in build/views: GDS, netlist, SPEF and
# the flow's SDC of the final result, an SDC for each mode, an abstract LEF,
# and a Liberty timing model for each corner. Each corner and each mode is
# written in a session of its own (flow/views.tcl, flow/views_sdc.tcl), the
# models get their supply pins as pg_pin groups (flow/lib_pg_pins.py) and the
# LEF its supply straps clear of obstructions (flow/lef_supply_openings.py),
# and all are held to the netlist, the outline and the project's constraints
# (flow/check_views.py).
VIEW_DIR := $(CURDIR)/build/views
VARIANT  ?= eco
VIEW_RESULTS = $(WORK_HOME)/results/asap7/cpr_slice/$(VARIANT)
VIEW_RAW     = $(WORK_HOME)/objects/asap7/cpr_slice/$(VARIANT)/views
VIEW_SESSION = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) run VIEW_DIR=$(VIEW_DIR) VIEW_RAW=$(VIEW_RAW)

.PHONY: views

views:
	rm -rf $(VIEW_DIR) $(VIEW_RAW)
	mkdir -p $(VIEW_DIR) $(VIEW_RAW)
	for corner in slow fast; do \
		$(VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner || exit 1; \
	done
	for mode in func shift mbist; do \
		$(VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			VIEW_MODE=$$mode || exit 1; \
	done
	for corner in slow fast; do \
		python3 flow/lib_pg_pins.py $(VIEW_RAW)/cpr_slice_$$corner.lib $(VIEW_DIR)/cpr_slice_$$corner.lib || exit 1; \
	done
	python3 flow/lef_supply_openings.py $(VIEW_RAW)/cpr_slice.lef $(VIEW_DIR)/cpr_slice.lef
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/cpr_slice.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEW_DIR)/cpr_slice.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEW_DIR)/cpr_slice.spef
	cp $(VIEW_RESULTS)/6_final.sdc $(VIEW_DIR)/cpr_slice.sdc
	for view in gds v spef sdc lef; do test -s $(VIEW_DIR)/cpr_slice.$$view || exit 1; done
	for view in slow.lib fast.lib func.sdc shift.sdc mbist.sdc; do test -s $(VIEW_DIR)/cpr_slice_$$view || exit 1; done
	ls -l $(VIEW_DIR)
	python3 flow/check_views.py $(VIEW_DIR) flow/config.mk constraints

clean-flow:
	rm -rf $(WORK_HOME)

# ------------------------------------------------------------------------------
# Model, vectors and bench
# ------------------------------------------------------------------------------

.PHONY: ci model vectors bench mutants crossing-proof

model:
	python3 tests/model_check.py

vectors:
	python3 tests/gen_cases.py

bench:
	signoff run signoff/cpr_slice.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/cpr_slice.toml --only mutants,coverage --out build/signoff/mutants -j 4

crossing-proof:
	bash tests/crossing_checks/run.sh

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The checks of the design and bench come first, because they take minutes
# and the flow takes most of an hour.
ci:
	mkdir -p build
	python3 tests/model_check.py
	bash tests/crossing_checks/run.sh
	signoff run signoff/cpr_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 4
	$(MAKE) ci-flow
	$(MAKE) early PLACED_ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan PLACED_ODB=$(RESULTS)/3_3_place_gp.odb
