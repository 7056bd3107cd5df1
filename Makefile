# Derwent-DTF implementation flow (OpenROAD-flow-scripts)

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
DESIGN_JSON ?= $(CURDIR)/design.json
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS after the design config, so the list is given here.
# DFFHQx4 has no scan twin, and the scan swap only knows DFFHQN.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(DESIGN_JSON) \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

# Routing and the final stage run with jemalloc where the machine has it. With
# the C library's allocator, detailed routing at 12 threads grew to 49 GB by
# 60 % of its first pass and was killed on this 47 GB machine (route-7); with
# jemalloc the same pass held 14 GB at 20 %, against 40 GB before.
DTF_MALLOC ?= $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
ROUTE_ENV = $(if $(DTF_MALLOC),LD_PRELOAD=$(DTF_MALLOC))

RESULTS = $(FLOW_WORK)/results/asap7/dtf/base
LOGS = $(FLOW_WORK)/logs/asap7/dtf/base
REPORTS = $(FLOW_WORK)/reports/asap7/dtf/base

.PHONY: synth floorplan place cts route route-resume route-detail route-detail-resume eco eco-route final picture ci-place check-place check-floorplan report-place clean-flow

# Each stage is asked for after the one before it, and is redone only when
# the content of its inputs changed (scripts/stage_stamp.py), hooks included.
# The stock makefile has no rule for 2_1_floorplan.sdc, which 2_floorplan.sdc
# needs, so on a clean tree the first floorplan step is asked for by its
# database first.
STAMP = python3 scripts/stage_stamp.py --results $(RESULTS)

synth:
	$(STAMP) check synth
	$(ORFS) synth
	$(STAMP) save synth

floorplan: synth
	$(STAMP) check floorplan
	$(ORFS) $(RESULTS)/2_1_floorplan.odb
	$(ORFS) floorplan
	$(STAMP) save floorplan

place: floorplan
	$(STAMP) check place
	$(ORFS) place
	$(STAMP) save place

cts: place
	$(STAMP) check cts
	$(ORFS) cts
	$(STAMP) save cts

route: cts
	$(STAMP) check route
	$(ROUTE_ENV) $(ORFS) route
	$(STAMP) save route

# The route stage again from its unrepaired global route, which route_post.tcl
# saves (flow/route_resume.tcl), then detailed routing: for a change of the
# repairs alone, or a session that stopped after global routing
route-resume:
	test -f $(RESULTS)/5_1_grt_unrepaired.odb
	rm -f $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl RUN_LOG_NAME_STEM=5_1_grt_resume
	test -f $(RESULTS)/5_1_grt.odb -a -f $(RESULTS)/5_1_grt.sdc
	$(ROUTE_ENV) $(ORFS) route
	$(STAMP) save route

# Detailed routing alone, from the stage's kept global route (5_1_grt.odb),
# for a session that stopped in detailed routing. Like route-resume it
# trusts the kept database to come from the current route scripts and
# settings; it is touched so that the stock makefile does not route it
# again for a newer checkout of route_pre.tcl.
route-detail:
	test -f $(RESULTS)/5_1_grt.odb -a -f $(RESULTS)/5_1_grt.sdc
	touch $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc
	$(ROUTE_ENV) $(ORFS) route
	$(STAMP) save route

# Detailed routing again from the newest pass snapshot that
# flow/detail_route_pre.tcl had the router write, for a session that stopped
# in detailed routing (flow/route_detail_resume.tcl); DRT_SNAPSHOT names
# another one, relative to the results folder. Like route-detail it trusts
# the snapshot to come from the current global route.
DRT_SNAPSHOT ?= $(patsubst $(RESULTS)/%,%,$(firstword $(shell ls -t $(RESULTS)/drt_snapshots/*/drt_iter*.odb 2>/dev/null)))

route-detail-resume:
	test -n "$(DRT_SNAPSHOT)" -a -f "$(RESULTS)/$(DRT_SNAPSHOT)"
	test -f $(RESULTS)/5_1_grt.odb -a -f $(RESULTS)/5_1_grt.sdc
	touch $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc
	rm -f $(RESULTS)/5_2_route.odb $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc
	DTF_DRT_SNAPSHOT=$(DRT_SNAPSHOT) $(ROUTE_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_detail_resume.tcl \
		RUN_LOG_NAME_STEM=5_2_route_resume DTF_DRT_SNAPSHOT=$(DRT_SNAPSHOT)
	test -f $(RESULTS)/5_2_route.odb
	$(ROUTE_ENV) $(ORFS) route
	$(STAMP) save route

# Post-route ECO: repair and legalization (flow/eco.tcl), then the routing of
# the changed nets in a session of its own (flow/eco_route.tcl). Its database
# stands where the stock final stage's density-fill copy would (this platform
# has no density fill). The stock run target does not know these results, so
# each step runs only when the stamp check removed its result, and fails if
# the script left none.
# With DTF_ECO_STAGE = 0 in flow/config.mk both steps copy the routed database.
ECO_STAGE = $(shell sed -n 's/^export DTF_ECO_STAGE *= *//p' flow/config.mk)

eco: route
	$(STAMP) check eco
	test -f $(RESULTS)/eco_placed.odb || \
		if [ "$(ECO_STAGE)" = 0 ]; then cp $(RESULTS)/5_route.odb $(RESULTS)/eco_placed.odb; \
		else $(ROUTE_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
			$(ROUTE_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; fi
	test -f $(RESULTS)/eco_placed.odb
	$(STAMP) save eco

eco-route: eco
	$(STAMP) check eco_route
	test -f $(RESULTS)/6_1_fill.odb || \
		if [ "$(ECO_STAGE)" = 0 ]; then cp $(RESULTS)/eco_placed.odb $(RESULTS)/6_1_fill.odb && \
			cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc; \
		else $(ROUTE_ENV) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route; fi
	test -f $(RESULTS)/6_1_fill.odb -a -f $(RESULTS)/6_1_fill.sdc
	$(STAMP) save eco_route

final: eco-route
	$(STAMP) check final
	$(ROUTE_ENV) $(ORFS) finish
	$(STAMP) save final

# One stock target, with no stamps (orfs-cts, orfs-do-5_1_grt, ...)
orfs-%:
	$(ROUTE_ENV) $(ORFS) $*

# CI checks on the placed database
CHECKED_SDC = constraints/dtf_func.sdc constraints/dtf_shift.sdc constraints/dtf_flow.sdc

check-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_layout \
		DTF_CHECK_DB=$(RESULTS)/3_place.odb DTF_CHECK=layout
	for sdc in $(CHECKED_SDC); do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_$$(basename $$sdc .sdc) \
			DTF_CHECK_DB=$(RESULTS)/3_place.odb DTF_CHECK=$$sdc || exit 1; \
	done

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb \
		--report $(REPORTS)/check_floorplan.txt

# Slow-corner setup and the worst endpoints
report-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_place \
		DTF_REPORT_STAGE=3_place

# Placement picture: cells by unit, SRAMs and pins, without grid or wires
PICTURE_DB ?= $(RESULTS)/6_final.odb
PICTURE_FILE ?= build/layout.png
picture:
	openroad -python -exit scripts/layout_picture.py $(PICTURE_DB) $(PICTURE_FILE) 0.5

ci-place: place
	$(MAKE) --no-print-directory check-place check-floorplan

clean-flow:
	rm -rf $(FLOW_WORK)/results/asap7/dtf $(FLOW_WORK)/logs/asap7/dtf \
		$(FLOW_WORK)/reports/asap7/dtf $(FLOW_WORK)/objects/asap7/dtf

include scripts/fourstate/fourstate.mk
include scripts/ci.mk
include scripts/scan_flush/scan_flush.mk
include scripts/measure/measure.mk
include scripts/signoff.mk
include scripts/handoff/handoff.mk
include scripts/engines3/engines3.mk
include scripts/rtl_stitch/rtl_stitch.mk
include scripts/gatebench/gatebench.mk
